Clock-path slew on the routed tree
==================================

The plan's Clocks section budgets 150 ps of slew on every clock-tree pin. The
final layout of run ``c3`` read 12 pins over it at the slow corner (worst
0.194 ns at ``clock_tree_1826/A``), so the limit stood in no constraint.

Causes
------

Each net was read twice on ``c3``: routed, with its extracted parasitics, and
with placement estimates on the tree that the script builds on ``c3``'s own
placement (the same tree, cell for cell).

.. list-table::
   :header-rows: 1

   * - nets
     - driver and loads
     - half perimeter
     - estimated slew
     - routed slew
   * - four halfway repeaters of the ring halves
     - ``buf_8``, one load, no wide rule
     - 654 to 702 um
     - 0.123 to 0.132 ns
     - 0.181 to 0.194 ns
   * - ``clk_core`` entry
     - ``buf_16``, two spine buffers
     - 1,068 um
     - 0.135 ns
     - 0.155 ns
   * - east column driver ``clock_tree_3169``
     - ``buf_16``, eight loads
     - 868 um
     - 0.138 ns
     - 0.156 ns

The estimates take every clock wire at the resistance of the double-width
rule (``set_wire_rc -clock`` in flow/scripts/set_rc.tcl), but the script gave
the rule only to the spine and the upper local nets. The repeater nets routed
at single width on Metal4 and Metal5 and read half as much again as
estimated, where the nets on the rule read within 15% of it. The entry net
stayed just under the 1,100 um repeater spacing. A column driver's net runs
the strip's whole height (loads from y = 281 to 942 um for a driver on the
spine at 546 um), and with four columns a quarter each driver had eight
loads; all sixteen read 0.13 to 0.14 ns estimated.

Trials on c3's placement
------------------------

Each trial rebuilt only the tree on ``c3``'s placed database and was read
with placement estimates at the slow corner. The clock power is OpenSTA's
clock group at the typical corner with its default activity, which serves
only to compare trials.

.. list-table::
   :header-rows: 1

   * - trial
     - shift skew (ns)
     - worst estimated slew (ns)
     - tree buffers
     - clock power (mW)
   * - tree of ``c3``
     - 0.525
     - 0.147
     - 3,476
     - 21.3
   * - halfway repeaters as ``buf_16`` on the wide rule
     - 0.525
     - 0.162
     - 3,476
     - 21.4
   * - and each column driver split into a north and a south driver
     - 0.566
     - 0.162
     - 3,820
     - 22.2
   * - wide rule on every tree net over 300 um, column driver at its loads'
       box middle
     - 0.526
     - 0.147
     - 3,484
     - 21.4
   * - wide rule on every tree net over 300 um, repeaters every 1,000 um,
       eight or sixteen columns a quarter (run ``c5``'s tree)
     - 0.536
     - 0.143
     - 3,802
     - 22.0

A ``buf_16`` repeater loads the ring half's 1,190 um net with a larger pin,
which took its own loads to 0.162 ns. Split column drivers took more buffers
and skew and left single-load nets of 500 um on ``buf_8``. Moving the column
driver did not shorten its net. With eight columns a quarter every column
driver net reads under 0.128 ns estimated, and the entry net is cut in two.

Routed result
-------------

Run ``c5`` took ``c3``'s placement (byte-identical to ``rc1``'s) and ran the
stages from the tree to detailed routing with the last trial's tree, and the
project's clock report read its routed database (``5_route.odb``, before the
ECO) with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - ``c2`` and ``c3``, before the ECO
     - ``c5``, before the ECO
   * - tree pins over 150 ps
     - 15 (worst 0.194 ns)
     - 0 (worst 0.148 ns at ``clock_tree_1828/A``)
   * - clk_core skew in shift
     - 0.515 ns
     - 0.538 ns
   * - clk_core latest insertion
     - 2.193 ns
     - 2.214 ns
   * - ring tree in shift
     - 1.699 to 2.193 ns
     - 1.749 to 2.182 ns

The worst pin of ``c5`` is the load of a ring repeater net of 706 um, now on
the rule (0.191 ns in ``c3``), so the margin there is 2 ps.

Limit in the constraints
------------------------

constraints/spr_slice.sdc now sets ``set_max_transition 0.150 -clock_path
[all_clocks]``. The clock report reads that limit from the SDC and fails on
any tree pin over it. Run on ``c3``'s final layout, which has the old tree,
it failed as it should::

    OVER clk_core slew 0.194 ns at clock_tree_1826/A against 0.150
    clock-path slew limit of clk_core 0.150 ns: 12 pins over
    clock_report: 23 over limit

(12 pins in shift, and 4 on clk_core and 8 on clk_ring in func; the report
lists ten pins a clock and counts the rest as one item). On ``c5`` it reads
0 pins over for every clock in both modes at both corners.

Clean rebuild, run c6
---------------------

.. image:: final-c6.png
   :alt: Final layout of run c6


Run ``c6``, a fresh clone of 812590a with an empty build folder, ran ``make
signoff`` end to end in 130 minutes. Its tree and global route equal ``c5``'s.
The ECO met at the start of its round 3, as ``c3``'s did, with no clock delay
buffers. Every project script passed, with the clock report reading the new
limit. Sign-off failed on one item of the record check::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1870, recorded as 1822 (within 0.02)
    SIGNOFF FAIL spr_slice (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The figure counts endpoint pins under the reset and ring exceptions (record
*Hand-off budget and excepted endpoints, runs rc1 and c3*). Listed with the
same script on both layouts, the registers and gates are the same, and only
the antenna diodes on the reset nets differ: 4 in func and 16 in shift on
``c3``, 3 and 41 on ``c6``. The whole sign-off was run again on ``c6``'s
database with ``--record``, which wrote runs/signoff.csv and ended in
SIGNOFF OPEN with 28 checks passed and only the mutants open. Its figures
equal those of the run inside ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure, sign-off unless noted
     - ``c4`` (release 1.1)
     - ``c6``
   * - standard cells in the layout
     - 68,483
     - 68,882
   * - tree buffers, hold buffers
     - 3,476, 39
     - 3,802, 32
   * - cell area
     - 1,388,644 um2
     - 1,391,687 um2
   * - power on the workload at typical (clock network)
     - 51.65 mW (19.30)
     - 52.27 mW (19.93)
   * - setup, func, slow
     - +0.037 ns
     - +0.061 ns
   * - worst hold (shift, fast)
     - +0.041 ns
     - +0.032 ns
   * - routed setup before the ECO, func, slow
     - -0.713 ns
     - -0.986 ns
   * - clk_core skew, func and shift, slow (clock report)
     - 0.516 ns
     - 0.541 ns
   * - latest clk_core insertion, slow (clock report)
     - 2.185 ns
     - 2.222 ns
   * - tree pins over 150 ps at slow (clock report)
     - 12, worst 0.194 ns
     - 0, worst 0.144 ns
   * - clock pin slew at typical
     - 81.2 ps
     - 80.1 ps
   * - IR drop
     - 0.084%
     - 0.066%
   * - excepted endpoints
     - 1,822
     - 1,870

Every figure stays within its limit and release 1.1's targets (69,500 cells,
1,415,000 um2, 53.5 mW). The tree costs 0.62 mW and 326 buffers, and the
routed setup before the ECO is 0.27 ns worse: the worst path is the same
kind as ``c3``'s, through ``buf_1`` fanout buffers and a weak gate on a long
wire, with the launch clock 0.22 ns later than the capture clock.
