Regional density and clock-tree slew, runs t1, t2 and c12
=========================================================

Runs ``c7`` and ``c9`` failed two of the project's own checks. The floorplan
check read one 50 um region at the blue even memory's read-data pins at
0.65, 0.78 after the 1.2 growth against 0.65, and the clock report read five
pins of one ``buf_2`` tree net at 0.151 ns against 150 ps at the slow corner.
Run ``c10``'s wider spreading and run ``c11``'s tighter tree sizing were taken
back (record *Power over the lines and clock gates in the RTL* and the run
index). This record gives the causes found on ``c9``'s databases, the two
fixes, their trials and the clean run ``c12``.

Density at the memory pins
--------------------------

The floorplan check on each of ``c9``'s placement databases::

    3_3_place_gp       PASS density: worst 50 um bin 0.52 at (3810, 461) um, 0.63 after x1.2 growth
    3_4_place_resized  FAIL density: worst 50 um bin 0.62 at (3760, 661) um, 0.75 after x1.2 growth
    3_5_place_dp       FAIL density: worst 50 um bin 0.65 at (3760, 661) um, 0.78 after x1.2 growth

Electrical repair in the resize step put eleven ``buf_8`` wire and slew
buffers (260 um2) into the region, on the decoded read-data nets of the red
fetch lane, whose loads lie far from the memory. The region lies in the row
band next to the memory's keep-out, and the densities of the regions around
it, read before the detailed placement's spreading, were all near 0.5::

    j=13:  0.47 0.52 0.52 0.51 0.54 0.51 0.63 0.54 0.48 0.51 0.50 0.46 0.43
    j=12:  0.43 0.49 0.47 0.52 0.52 0.53 0.53 0.53 0.54 0.54 0.43 0.42 0.45
    j=11:  0.55 0.50 0.54 0.51 0.54 0.49 0.48 0.49 0.46 0.47 0.41 0.41 0.42

The spreading moves cells only into regions under its limit less 0.02, and
its passes ran at limits of 0.44 and 0.46, so no region three regions around
had room, and each legalization raised the region again (0.63, then 0.70,
then 0.65). Passes on ``c9``'s resized database, each followed by a detailed
placement, then the check:

.. list-table::
   :header-rows: 1

   * - passes (limit, radius in regions)
     - worst after growth
   * - 0.44, 0.46, 0.46 at 3 (as ``c9``)
     - 0.78
   * - as ``c9``, then 0.46 at 6 twice
     - 0.69
   * - 0.44, 0.46 at 3, then 0.50 and 0.52 at 3
     - 0.65 (fails by rounding)
   * - the same, each moved cell taken in turn over the target's rows
     - 0.65 (0.54 before growth, passes)
   * - 0.44, 0.46 at 3, then 0.50 three times
     - 0.66
   * - all at 6 (as ``c10``)
     - 0.64

The flow now ends the detailed placement's spreading with passes at 0.50 and
0.52, places each moved cell on the next row and column of its target region
in turn rather than all at one spot, and spreads once more at 0.52 after the
repair that follows (586711b). The radius stays three regions, since ``c10``'s
six did not converge in global route.

Trial ``t1`` redid placement, tree and global route from ``c9``'s synthesis
and floorplan with that flow:

.. list-table::
   :header-rows: 1

   * - figure
     - ``c9``
     - ``t1``
   * - worst 50 um region after growth (floorplan check on 3_place)
     - 0.78 at (3760, 661) um, fails
     - 0.64 at (3560, 411) um, passes
   * - setup after the placement's repair, estimated
     - -0.844 ns, TNS -26.9 ns
     - -0.922 ns, TNS -36.1 ns
   * - global route wirelength
     - 10,345,543 um
     - 10,538,258 um
   * - global route overflow at the end
     - 0
     - 0
   * - setup after the global-route repair, estimated
     - +0.005 ns, TNS -4.9 ns
     - -0.129 ns, TNS -5.7 ns

Clock-tree slew
---------------

The net is ``clock_tree_net_912``: a ``buf_2`` below the clock gate of the
blue lane's first waiting record, driving three ``buf_2`` and a ``buf_4``
over 93 um. The tree sized it for 0.106 ns of estimated slew. After routing,
sign-off's extraction gives the net 0.0323 pF, of which about half is
coupling, against the tree's 0.2 fF/um, and the clock report reads::

    OVER clk_core slew 0.150 ns at clock_tree_912/X against 0.150
    OVER clk_core slew 0.151 ns at clock_tree_916/A against 0.150

The ECO read the same 0.1506 ns from the same extraction, but the SDC's
clock-path limit does not make the timer's slew violators, so its rounds
never saw the miss. The ECO now counts clock-net pins over 0.150 ns in each
measurement (``clock_slew=``), its judgement fails on any, and each slow
repair session sizes up the buffer or mux that drives a pin over 0.145 ns
(39c762b; eco-judge-check rejects the bad case ``clock_slew_miss``).

Trial ``t2`` ran the new ECO on ``c9``'s routed database::

    eco: measured mode=func corner=slow_1p08V_125C setup=-0.5361 ... clock_slew=8
    eco: clock pin clock_tree_916/A over 0.145 ns, clock_tree_912 sized from sg13g2_buf_2 to sg13g2_buf_4
    eco: clock pin u_clock.u_ring_mux.u_cell/A1 over 0.145 ns, driver clock_tree_2383 (sg13g2_buf_16) has no larger size
    eco: measured mode=func corner=slow_1p08V_125C setup=0.1685 ... clock_slew=0
    eco: round 2 input meets

``make clock-report`` on its final database: 0 pins over 150 ps at either
corner in either mode, worst 0.148 ns at the ring mux's shift input, clk_core
skew 0.532 ns and latest insertion 2.249 ns at slow (``c9``: 5 over, 0.530 and
2.246 ns). The ring mux's shift input is driven by a spine ``buf_16``, which
the ECO cannot size further; it read 0.148 ns on ``c9`` as well.

Run c12
-------

Run ``c12`` was a clean clone of 39c762b (both fixes) under ``make
signoff``. Its placement equals ``t1``'s (same database checksum), and the
floorplan check passes with 0.64 after growth. Before the ECO it read, with
sign-off's extraction::

    eco: measured mode=func corner=slow_1p08V_125C setup=-0.2850 tns=-0.8854 hold=0.2273 slew=247 capacitance=5 fanout=0 clock_slew=5

so setup before the ECO met the aim of -0.3 ns for the first time (``c9``
-0.536 ns). The five clock pins over 150 ps were new ones that no larger
size mends, read on the same extraction:

.. list-table::
   :header-rows: 1

   * - pin
     - slew, slow
     - cause
   * - ``clock_tree_1963/A`` and the gate output that drives it
     - 0.209 ns
     - a ``slgcp_1`` clone of the red lane's first waiting-record gate,
       which legalization left 97 um from the ``buf_8`` after it (both start
       on one spot, in the crowded band at the north memories' pins)
   * - ring mux shift input ``A1``
     - 0.158 ns
     - it hangs on a spine edge 1,190 um from that edge's ``buf_16``
   * - ring mux output and ``clock_tree_2312/A``
     - 0.164 ns
     - the timer carries the shift input's slew to the output in func too

The ECO now moves the buffer after a gate next to the gate, and gives any
other clock pin over the target that an unsizable driver reaches a ``buf_8``
of its own halfway to it (e5fb832). ``c12`` was stopped in its first ECO
round to run that ECO on its routed database (trial ``t4``).

Trial t4 and the release run
----------------------------

Trial ``t4`` ran ``make eco`` of e5fb832 on ``c12``'s routed database. Its
first round mended the two drivers::

    eco: clock pin clock_tree_1963/A over 0.145 ns, clock_tree_1963 moved next to its gate u_fetch.g_color\[0\].u_lane.g_waiting\[0\].u_gate.u_cell_part15
    eco: clock pin u_clock.u_ring_mux.u_cell/A1 over 0.145 ns, clock_slew_1 put halfway from clock_tree_2379 (sg13g2_buf_16)

and the rounds read, func at the slow corner:

.. list-table::
   :header-rows: 1

   * - round input
     - setup / TNS
     - clock pins over 150 ps
   * - 1 (routed)
     - -0.285 / -0.885 ns
     - 5
   * - 2
     - -0.174 / -0.366 ns
     - 0
   * - 3
     - +0.026 / 0 ns, meets
     - 0

Round 1's shift session also gave 95 early registers a clock delay buffer
(the skew step of the ECO). ``make clock-report`` on the final database: no
tree pin over 150 ps at either corner in either mode (worst 0.144 ns at
slow), clk_core 1.706 to 2.252 ns at slow in func and in shift (skew 0.546
ns), clk_half and clk_quarter within 0.483 and 0.475 ns of it. Whole
sign-off with ``--record`` on ``t4``: SIGNOFF PASS with 29 checks, which wrote
runs/signoff.csv (ea4873d).

Run ``c14``, a clean clone of e5fb832, repeated ``c12`` up to the ECO's first
measurement figure for figure and was stopped there, so that run ``c15``, a
clean clone of ea4873d (the same flow with ``t4``'s record), could run
``make signoff`` with the record in place.
``c15`` repeated ``t4``'s routed setup, ECO edits and rounds and every
recorded figure, and ended in SIGNOFF PASS with the record compared in the
same run (record *Release 1.2, run c15*).
