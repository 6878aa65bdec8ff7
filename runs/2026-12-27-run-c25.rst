Open wide-rule nets in the ECO's routing, trials t8 to t10 and run c25
=====================================================================

Trial ``t7`` had run one ECO round of 52796d1, which routes again only the
wide-rule clock nets that a repair touched, on run ``c19``'s routed
database, and read no tree pin over 150 ps at the second round's input
(record *Clock-path slew of the repaired RTL's tree, runs c18 to c21*). This
record takes that ECO through all its rounds and then through ``make
signoff``, in run ``c25``. Every trial here runs ``make eco`` in ``c19``'s build folder on
its routed database (``c19`` is a clean checkout of 3658141; the flow up to
routing has not changed since, so that database is also what a clean run of
the later commits routes). Routing uses eight threads throughout.

Trial t8: the flow of f33ab47
-----------------------------

Rounds 1 and 2 repeated ``t7``: 491 nets routed again in round 1, and at
round 2's input setup -0.120 ns (TNS -0.26 ns), hold +0.005 ns (shift,
fast) and no tree pin over. Round 2 routed 47 nets again. The detailed
router ended with 0 violations and then stopped on its connectivity check::

   Error: clock_tree_net_332 8 pin not visited #guides = 50
   Error: checkConnectivity break, net clock_tree_net_4109
   [ERROR DRT-0206] checkConnectivity error.

85 nets were open, all of them wide-rule clock nets, none in the round's
list of nets to route again and none with a pin or cell that the round's
repairs had changed (compared on the databases before and after the
repairs). The global route's guides of these nets were the same as in the
routed database of the flow; their wires were not: round 1's detailed
router had rerouted parts of them. Shapes that meet no guide of their layer
were found in 55 of the 85 nets after round 1 and in 23 before it, and in 54
and 30 of the other 249 wide-rule nets. The guides that the router had used
for those parts were not saved (``DRT-0245 skipped writing guide updates to
database``). With this flow ``make eco`` ends after round 2 on round 1's
result, which misses setup; run ``c22``, a ``make signoff`` of f33ab47 from a
clean checkout started at the same time, was stopped in its detailed routing
for that reason.

Trial t9: routing the open nets again (cb8a3b2)
-----------------------------------------------

Commit cb8a3b2 reads the open nets from the routing log, adds them to the
round's list, so that they lose their wire and are routed again from the
global route, and runs the routing step again, at most twice. In ``t9``
round 2's routing left 85 nets open, its first retry 4, and its second
routed; round 3's routing left 4 open and its retry routed. The ECO's
measurements at each round's input:

.. list-table::
   :header-rows: 1

   * - round input
     - setup, func slow (ns)
     - TNS (ns)
     - hold, worst (ns)
     - tree pins over 150 ps, slow
     - clk_core arrival, shift slow (ns)
   * - 1 (routed)
     - -0.374
     - -1.29
     - +0.012 (shift, fast)
     - 2
     - 1.694 to 2.239
   * - 2
     - -0.120
     - -0.26
     - +0.005 (shift, fast)
     - 0
     - 1.376 to 1.903
   * - 3
     - +0.057
     - 0
     - -0.017 (shift, fast)
     - 0
     - 1.524 to 2.225
   * - 4 (final)
     - -0.080
     - -0.14
     - +0.009 (shift, fast)
     - 10
     - not measured

The nets routed again from scratch took the latest clk_core arrival from
1.903 to 2.225 ns. Round 3's clock delay step then put 221 buffers ahead of
early registers, and two of them drive their registers with over 150 ps of
slew at the slow corner, in func and in shift; the project's clock report
on the final database::

   OVER clk_core slew 0.185 ns at clock_delay_57/X against 0.150
   OVER clk_core slew 0.185 ns at u_position.g_next[1].upper[10]$_DFF_P_/CLK against 0.150
   OVER clk_core slew 0.170 ns at clock_delay_101/X against 0.150
   clock tree pins 22976, worst slew 0.185 ns at u_position.g_next[1].upper[10]$_DFF_P_/CLK
   clock_report: 20 over limit

Run ``c23``, a ``make signoff`` of cb8a3b2 from a clean checkout, was
stopped in its detailed routing when ``t9`` ended this way, since its ECO
would repeat ``t9``'s.

Trial t10: guide updates saved with the wires (ed91ba3)
-------------------------------------------------------

Commit ed91ba3 runs the ECO's detailed router with ``-save_guide_updates``,
so that guides that the router moved are kept with the wires. Trial ``t10``
(``make eco`` of ed91ba3 on ``c19``'s routed database) read the same
figures as ``t9`` at round 2's input (setup -0.120 ns, hold +0.005 ns, no
tree pin over), and round 2's routing left the same 85 nets open, then 4;
round 3's input matched ``t9``'s within 0.002 ns, and its clock delay step
again put 221 buffers in. It was stopped in round 3's routing, and with it
run ``c24``, a ``make signoff`` of ed91ba3 from a clean checkout, during its
detailed routing: its ECO would repeat ``t10``'s.

Where the open nets come from
-----------------------------

Three routing steps on ``t10``'s round 1 result, each with nothing to route
again (no repair, an empty list, four threads for the first two, eight for
the third):

- as committed: the detailed router found 272 violations in the first
  iteration, cleared them, and left the same 85 wide-rule nets open. The
  nets are open in the wires that round 1's router wrote, not made open by
  the round's repairs (sign-off's LVS check confirms such opens on ``c25``,
  below).
- with the wide rule's spacing on Metal1 to Metal3 and the top metals (0 in
  the database) raised to each layer's own: the same 85 nets open.
- with the 85 nets' wires removed and their global route kept: those 85
  routed, and 4 others were left open (the 4 that ``t9``'s first retry
  left).

Among the 85 are spine nets of the clk_core tree (``clock_tree_net_2601``,
``2602``, ``2647``, ``2663`` to ``2669``, ``2690``, ``2945``). ``t9`` routed
them again from a new global route, which in this placement gives spine nets
longer paths (as in trial ``t6``), hence its later clock arrivals. Since the round 2 input of these trials had
those 85 nets open, its clk_core arrivals (1.376 to 1.903 ns) were read with
partial parasitics; the later arrivals of round 3 are mostly those nets
whole again, not slower routes. Commit
37d3b5f keeps each open net's global route, so that the detailed router
routes it afresh along the guides that the flow's own routing used. Run
``c25`` below shows that this does not change the result: its round 3 input
and clock arrivals equal ``t10``'s, so the later arrivals do not come from a
new global route. What in the afresh routing of these nets, or in round 2's
repairs, makes clk_core 0.32 ns later was not traced.

Run c25
-------

Run ``c25`` is one ``make signoff`` of 37d3b5f in ``c19``'s clone and
build folder (``c19`` being a clean checkout of 3658141 with an empty build
folder). No commit since 3658141 changes an input of the stages up to
routing, and make rebuilt none of them: it merged the GDS of variant
``base`` again and went on to the ECO, sign-off and the project's scripts.
Routing used eight threads.

.. list-table::
   :header-rows: 1

   * - round input
     - setup, func slow (ns)
     - TNS (ns)
     - hold, worst (ns)
     - tree pins over 150 ps, slow
     - nets left open by the round's routing
   * - 1 (routed)
     - -0.374
     - -1.29
     - +0.012 (shift, fast)
     - 2
     - none
   * - 2
     - -0.120
     - -0.26
     - +0.005 (shift, fast)
     - 0
     - 85, then 4, then none
   * - 3
     - +0.056
     - 0
     - -0.016 (shift, fast)
     - 0
     - 3, then none
   * - 4 (final)
     - -0.107
     - -0.20
     - +0.019 (shift, fast)
     - 10
     - not routed

Rounds 1 to 3 read as in ``t10`` (round 3's clock delay step again put 221
buffers in, with clk_core at 1.524 to 2.225 ns). Round 3's routing left 3
nets open where ``t9``'s left 4, and round 4 reads setup -0.107 ns where
``t9`` read -0.080 ns; the ECO ends with ``eco: timing still misses after 3
rounds``.

Sign-off inside ``make signoff`` ran on that final database::

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 97 of 69071 loaded nets have no or partial parasitics (unrouted or open?): clk_core_entry_net10597, clk_ring_entry_net10598, clock_tree_net_85, ...
   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.10686 ns (at least 0), u_fetch.g_color[1].u_lane.candidate_rows[88]$_DFF_P_/Q to u_fetch.g_color[1].u_lane.u_current_gate.u_cell/GATE; 3 of 23794 endpoints miss, by 0.199
   FAIL  routing      4 of 7 items passed
           fail opens: 97 of 69071 signal nets open: clock_tree_net_203 (clock_tree_208/A on Metal1 at 2488.323 636.725 um does not reach clock_tree_205/A), ...
           fail rules/Min_Area/Metal4: 81 ... clk_core_entry_net10597 at 2146.080 1070.580 um, ...
           fail rules/Min_Area/Metal5: 64 ... clock_tree_net_1010 at 4584.960 500.220 um, ...
   FAIL  lvs          10 of 11 items passed
           fail opens: 97 opens: clk_core_entry_net10597 is in 2 pieces, the smallest with clk_core_entry10597/X (2150.16, 1071.63), ...
   FAIL  record       15 of 17 items passed
   SIGNOFF FAIL spr_slice (not signed off): 25 passed; failed: routing, lvs, parasitics, slack, record; not applicable: frozen, rebuilt, levels, faults

The project's clock report on the same database (run by hand on the ECO's
result, before ``make signoff`` reached it) finds 10 pins over at the slow
corner in func and in shift, with clk_core at 1.477 to 2.047 ns (0.570 ns
of skew)::

   OVER clk_core slew 0.170 ns at clock_delay_100/X against 0.150
   OVER clk_core slew 0.185 ns at clock_delay_56/X against 0.150
   clock tree pins 22976, worst slew 0.185 ns at u_position.g_next[1].upper[10]$_DFF_P_/CLK
   clock_report: 20 over limit

The 97 open nets are wide-rule clock nets, the same kind that the ECO's
router leaves open in its next round: the wires that the ECO's router writes
for a wide-rule net that it changed in place are open, although its own
connectivity check passes in that session. A net that it routes from
scratch in the session is written whole: run ``c17``, whose ECO routed every
wide-rule net again from a new global route in each round, passed the
routing and LVS checks. The timing figures of the ECO's rounds and of
sign-off's slack check were read with those nets' partial parasitics.

Routing every wide-rule net afresh along its kept guides
--------------------------------------------------------

Commit 06be2c4 makes the ECO's routing step remove the wire of every
wide-rule net that it does not route again, keeping its global route, so
that the detailed router routes all of them from scratch along the guides of
the flow's own routing, as run ``c17`` did with new global routes.
Trial ``t11`` ran that routing step once, on ``c25``'s round 3 input (the
round's repairs done, 486 nets to route again, 334 wide-rule nets cleared):
detailed routing ended with 0 violations and no open net. The project's
clock report on its result::

   clk_core                11064      9   5935     1.701     2.302     2.020     0.600   (slow, shift)
   clk_core                10340      9   5495     1.728     2.302     2.022     0.574   (slow, func)
   clock tree pins 22976, worst slew 0.185 ns at u_position.g_next[1].upper[10]$_DFF_P_/CLK
   clock tree pins over 0.150 ns of slew: 10

A further routing step of 37d3b5f's flow on ``t11``'s result, with nothing
cleared and nothing to route, read those wires back and ended detailed
routing with 0 violations and no open net, so the wires that ``t11`` wrote
are whole as the router reads them; that step then stopped at antenna
repair, whose diode found no legal site among the filler cells that this
input still held (the ECO's repair steps remove them first), and wrote no
database. Sign-off did not run on ``t11``'s result.

With every wide-rule net whole, clk_core arrives 0.255 ns later at its
latest register than ``c25``'s partial parasitics said, the skew in shift
reaches the 0.6 ns limit, and the 10 pins of the two clock delay buffers
that round 3 added stay over: those buffers (``sg13g2_buf_2`` for up to
four registers) are sized by count, not by slew, and no later round checks
them. These are the causes the next layout has to meet.

What was not run
----------------

The router's source was not traced: that it writes open wires for a
wide-rule net that it changes in place rests on sign-off's routing and LVS
checks of ``c25`` and on the routing steps above. The figures of trials
``t7`` to ``t10`` and of ``c25``'s ECO rounds were read with partial
parasitics on open nets. Trials ``t8`` to ``t11`` ran only the ECO or one
routing step and, for ``t9`` and ``t11``, the project's clock report;
sign-off and the other project scripts did not run on them. The whole ECO
with 06be2c4 has not been run. Of ``c25``'s ``make signoff``, the project's
scripts after sign-off were still running when this record was written;
their results are not given here.
