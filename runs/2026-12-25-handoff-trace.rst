Hand-off budget and excepted endpoints, runs rc1 and c3
=======================================================

Release 1.1 (run ``c3``) has the RTL, constraints and placement of release 1.0
(run ``rc1``), yet two figures moved between them. These are the hold slack of
``pix_ready`` in the standalone hand-off SDC and sign-off's
``excepted_endpoints``. Both were traced on each run's final database
(``base_eco/6_final.odb``) with its hand-off parasitics, at the slow corner,
one corner and mode per OpenROAD session on one thread. Nothing in the flow or
the constraints was changed. ``$RESULTS`` and ``$HANDOFF`` below stand for a
run's results folder and hand-off folder, and the scratch scripts are not in
the repository.

pix_ready hold at the slow corner
---------------------------------

::

    TIMING_ODB=$RESULTS/6_final.odb TIMING_SPEF=$HANDOFF/parasitics/slow_1p08V_125C.spef SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_MODE=func openroad -threads 1 (source scripts/load_corner.tcl; report_checks -path_delay min -to pix_ready -format full_clock_expanded)
    openroad -threads 1 (read_db, read_spef, read_sdc $HANDOFF/spr_slice_func_slow_1p08V_125C.sdc; report_checks -path_delay min -to pix_ready -format full_clock_expanded)

In ``rc1`` the path from ``u_writer.pix_ready$_DFF_PN0_`` to the port passes
three hold cells, and in ``c3`` the flop drives the port buffer directly::

    rc1   2.1334 ^ hold12073/A (sg13g2_dlygate4sd3_1)      c3   2.2651 v u_writer.pix_ready$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
          3.9103 ^ hold12074/X (sg13g2_dlygate4sd3_1)           2.6935 v output154/X (sg13g2_buf_1)
          4.4273 ^ pix_ready (out)                              2.7096 v pix_ready (out)

=======================================================  ========  ========
func, slow corner (ns)                                   ``rc1``   ``c3``
=======================================================  ========  ========
``set_output_delay -min`` in the standalone SDC          -0.2145   -0.2403
clk_half source latency at ``u_half_gate.u_cell/GCLK``   1.7657    1.7652
reference register's clock pin, early                    1.9802    2.0055
data required time                                       1.9454    1.9700
data arrival time                                        4.4273    2.7096
hold slack, standalone SDC and block SDC                 2.4819    0.7396
setup slack                                              7.5467    9.4283
hold slack at the fast corner, hand-off port log         0.9710    0.2359
=======================================================  ========  ========

From ``rc1`` to ``c3`` the hold slack fell by 1.742 ns because the data
arrival fell by 1.718 ns. In ``rc1`` the three ``sg13g2_dlygate4sd3_1`` cells
(``hold12073``, ``hold11615``, ``hold12074``) add 1.776 ns at slow, and
``c3``'s hold repair, which runs one corner at a time, put none on this path.
The required time moved by only 0.025 ns between the runs. The two standalone
SDCs differ only in their header and resolved port delays, with the same clock
definitions and no clock latency, and each run's standalone SDC gives the same
slack as the block's referenced one (``rc1`` 2.4819 and 2.4820). So this is a
real change of the layout's margin at the port, and the budget and its
reference are unchanged. At the fast corner, where hold is signed off, ``c3``
keeps 0.236 ns.

Excepted endpoints
------------------

Sign-off's exceptions check writes one ``covers`` row for each exception line
in ``timing/<mode>/slow_1p08V_125C/audit.tsv`` of its output, for example
``covers set_max_delay .../constraints/spr_slice.sdc:152 15`` in ``c3`` func.
In all five sign-off outputs of ``rc1``, ``c2`` and ``c3``, the rows of both
modes add up to ``excepted_endpoints``. So the figure counts endpoint pins,
once for each exception line (``set_max_delay`` and ``set_false_path -hold``)
and each mode, and not registers. Every row was reproduced with a session of
the project's own in each mode::

    TIMING_ODB=$RESULTS/6_final.odb TIMING_SPEF=$HANDOFF/parasitics/slow_1p08V_125C.spef SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_MODE=func|shift openroad -threads 1 (source scripts/load_corner.tcl; find_timing_paths -from [get_ports {rst_n ring_rst_n}] -path_delay max -group_path_count 200000 -endpoint_path_count 1)

The ring rows use ``-from [get_clocks clk_ring] -to`` the core clocks and the
reverse, and unique endpoint pins are counted.

============================================  =========  =========  =========
endpoint pins at the slow corner              ``rc1``    ``c2``     ``c3``
============================================  =========  =========  =========
reset inputs, func (lines 152, 153)           14         15         15
clk_ring to core clocks, func (165, 166)      181        181        181
core clocks to clk_ring, func (167, 168)      167        167        167
reset inputs, shift (152, 153)                551        560        548
sum, sign-off's ``excepted_endpoints``        1826       1846       1822
antenna diode pins, func and shift            3 and 19   4 and 28   4 and 16
============================================  =========  =========  =========

Every difference is an antenna diode (``sg13g2_antennanp``). The register and
gate pins are the same in the three runs, 11 in func (eight synchronizer
``RESET_B`` pins, the memory reset's first stage and two gate inputs) and 532
in shift (276 ``RESET_B`` and 256 ``D``). A diode's ``A`` pin has no timing
arc, so a path from ``rst_n`` or ``ring_rst_n`` ends there and the
``set_max_delay`` makes it an endpoint. Without diodes every run would read
1,782.

``c2`` ran a third repair round that ``c3`` did not need (record *Clean
rebuild of release 1.1*). Its round-3 func repair at slow reported ``Found 1
fanout violations`` and ``Inserted 2 buffers in 9 nets``, which in the final
database are ``fanout11395`` and ``fanout11396`` under ``fanout11387``, a
reset fanout net that only shift reaches from the ports. Its route then logged
``Inserted 12 diodes``, which are ``ANTENNA_529`` to ``ANTENNA_540`` on
``net11387`` and ``net11395``. In ``c3`` ``fanout11387`` drives the eight
gates and ``ANTENNA_525`` to ``ANTENNA_528`` itself. ``rc1`` was routed with
its own tree and hold buffers, and its diodes on these nets differ in name and
number (one on ``ring_rst_n`` against two in ``c3``).

What was not traced
-------------------

- The hold rows (``set_false_path -hold``) were not enumerated. Their counts
  equal the ``set_max_delay`` rows in sign-off's own output.
- The rule that sign-off sums its rows comes from the figures matching in five
  outputs, not from sign-off's documentation.
- The stage that inserted ``rc1``'s hold cells and diodes was not traced.
  Typical and fast corners and shift mode were not rerun for ``pix_ready``.
- ``fanout11388`` drives only four diodes in ``c2`` and ``c3``, as
  ``fanout11396`` does in ``c2``. Whether sign-off's fanout check counts diode
  pins (``fanout11387`` in ``c3`` has 8 gates and 4 diodes against
  ``set_max_fanout 8``) was not checked.
