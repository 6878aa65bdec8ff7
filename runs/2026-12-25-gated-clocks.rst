Gated divided clocks, reset tree and the second full pass
=========================================================

Runs ``g1``, ``g2`` and ``g3`` take the RTL and flow changes that followed
the first full pass (run ``r2``) to a routed layout. Figures are at the slow
corner with 5% OCV unless a corner is named. Up to global route they are the
flow's own (fitted wire loads, one session with both corners), and from the
routed layout on they come from the extraction, one corner to a session.

What changed
------------

RTL (commits 55996c6 to 99313a6):

- clk_half and clk_quarter are clock gates on the clk_core tree, enabled
  from divider flops, and the root delay cells and the clk_core, clk_half and
  clk_quarter bypass muxes are gone. The divider keeps only the ``div_sync``
  sample, the offset and the two enable flops (k-induction proof against the
  old divider, ``make divider-equiv``). The gates' test enable is ``scan_en``.
- The memory-logic reset reaches each unit through a leaf flop of its own
  (ten leaves), in place of one net across the strip.
- No register with an asynchronous reset feeds a memory request register
  (``make check-memory-resets``); the last one was the writer's word strobe.
- The window takes only writer words of the current frame, which the new
  ``frame_cut`` bench run showed failing at two offsets.
- The filter's final 33-bit add is split into three segment sums, one stage
  ahead of the rounding and clamp.

Flow: clock pins above the gap column west of green, memory ties shared by
up to seven neighbouring pins, memory-input registers placed 12 and 14 rows
behind the read-data rows, the own clock tree (record *Own clock tree on the gated divided clocks*),
removal of repair's rebuffer chains before the repair after legalization,
and synthesis that names every flip-flop after its bit.

Stages
------

.. list-table:: Setup at the slow corner through the stages
   :header-rows: 1

   * - run, RTL
     - placement (ns)
     - clock tree (ns)
     - global route (ns)
     - routed, extracted (ns)
   * - ``g1``, before the frame and filter fixes
     - -0.292
     - own tree only on copies (g1c to g1g)
     - -0.691 (g1g)
     - not routed
   * - ``g2``, 4283aca
     - -1.547
     - -2.324
     - -1.830, TNS -22.4
     - not routed
   * - ``g3``, 99313a6
     - -0.921, TNS -5.9
     - +0.002
     - -0.018, no overflow
     - -0.875, TNS -16.1

On ``g2`` every path over -0.05 ns at global route ended at
``u_filter.subpixel_value``. The path ran from ``u_filter.total_sum`` through
the 33-bit carry-propagate add, which synthesis maps as a ripple chain of
about 25 levels, and a chain of up to 50 single-load rebuffer cells that setup
repair strung on it (6 ns). Removing the chains before the last placement
repair took placement from -1.99 to -1.55 ns, but the path itself was too
long, so the RTL split the add. On ``g3`` the worst global-route paths are
the column sums and the lane miss flags, within 0.05 ns.

Regional density
----------------

The 50 um region at (2460, 661) um that read 0.61 in ``r2`` lies under the
green even memory and is cut by its halo, so it has only 36 um of rows. It
held 14 flip-flops (the memory's read-data and input registers and the window
hold words) and 10 buffers, 1,090 um2 on 1,800 um2 of rows, and no tie cell.
The input registers launch on the falling edge and now stand 12 and 14 rows
further in. On ``g1`` a region under blue read 0.67, with 22 repair buffers
(421 um2) that came after the spreading. On ``g3`` the worst region of the
detailed placement is 0.54, 0.65 after the growth allowance, which meets the
0.65 target (scripts/check_floorplan.py).

Clock tree of ``g3``
--------------------

scripts/clock_report.sh, latest and skew with the derates:

.. list-table:: g3 clock tree, slow corner
   :header-rows: 1

   * - database
     - clk_core earliest to latest (ns)
     - clk_core skew (ns)
     - clk_half, clk_quarter skew (ns)
     - clk_ring skew (ns)
     - shift, clk_core skew (ns)
   * - tree stage, estimates
     - 1.629 to 2.170
     - 0.541
     - 0.426, 0.265
     - 0.573
     - 0.709
   * - routed, extracted
     - 1.638 to 2.236
     - 0.598
     - 0.366, 0.265
     - 0.591
     - 0.664
   * - after the ECO, extracted
     - 1.657 to 2.224
     - 0.567
     - 0.348, 0.269
     - 0.564
     - 0.619

At the fast corner after the ECO clk_core runs from 0.787 to 1.025 ns (skew
0.238) and every domain meets both limits in both modes. The insertion delay
of every functional clock is within 2.7 ns at both corners and in both modes
(2.276 ns at most, a ring register in shift). In shift at the slow corner the
ring registers arrive last, 0.619 ns after the earliest clk_core register (a
memory input register at 1.657 ns), so the clk_core skew and the core-to-ring
spread are 19 ps over 0.6 ns. Before the ECO the same two items and the ring
tree's own spread (0.622 ns) were over. The
flow still inserts about 2,100 hold buffers after the tree: with both corners
in one session the divided clocks take the slow corner's latency at the fast
one too, and one corner at a time the same tree has no hold miss. The
buffers sit on scan inputs.

ECO
---

``make eco FLOW_VARIANT=g3 ECO_ROUNDS=1`` (flow at fa0bb4e) measured the
routed layout at -0.875 ns of setup (TNS -16.11 ns, 51 endpoints), shift hold
at -0.105 ns at fast, and 133 pins over the slow slew limit. The slew misses
were all behind ``scan_mode``, which case analysis holds constant, so
repair_design had left its 115 pins and a gate behind it (7.2 ns) without
buffers. The repair now lifts that case for the electrical repair.

.. code-block:: text

   eco: measured func slow_1p08V_125C setup -0.8751 tns -16.1083 hold 0.2110 slew 133 capacitance 2 fanout 0
   eco: after func slow_1p08V_125C setup 0.0375 tns 0.0000 hold 0.2110 slew 0 capacitance 0 fanout 0
   eco: measured func slow_1p08V_125C setup -0.3153 tns -1.9539 hold 0.2322 slew 0 capacitance 0 fanout 0

The first try of the loop (three rounds) left 55 clock nets of the wide rule
open after round 1's incremental route, none of which the round had changed:
sign-off's extraction split them into two or three parts, and round 2's
routing stopped with DRT-0206 on another one. That layout's clock report read
1.425 to 1.988 ns, because the open wire was missing from the extraction. The
route step now routes every net of the wide rule again whole, and a round
whose routing fails leaves the last routed result. The second try ran one
round: the extraction of its result has no split net among 71,311, hold and
every electrical limit are met at every corner, and setup misses by 0.315 ns
on the lanes' miss flags. The repair session read +0.04 ns for the same
result, 0.35 ns from the extraction: the session sizes cells only, and the
worst remaining path has a drive-1 gate (a221oi_1) driving 92 fF of routed
wire at 1.8 ns of slew, which sizing cannot mend.

Sign-off
--------

``signoff run signoff/spr_slice.toml -D layout=g3_eco --record`` on the
layout after the ECO ends in SIGNOFF OPEN: 27 checks pass, and only setup
(pending) and the mutant score (pending, 25 of 30 against 26) are open.

.. code-block:: text

   FAIL setup/func/slow_1p08V_125C: -0.31533 ns, u_window.rows_written[5] to u_fetch.g_color[0].u_lane.miss_held[1][1]
   PASS electrical, parasitics, clocks, crossings, equiv, rtl, gatesim, power (54.29 mW), ir (0.152% on VDD), drc, lvs
   SIGNOFF OPEN spr_slice (not signed off): 27 passed; open: mutants, slack

.. list-table:: Sign-off items, r2 against g3
   :header-rows: 1

   * - item
     - ``r2`` after its ECO
     - ``g3`` after its ECO
   * - setup, func, slow
     - -1.543 ns, 46 endpoints
     - -0.315 ns, TNS -1.95 ns
   * - hold, worst of both modes and corners
     - -0.427 ns (shift slow)
     - +0.036 ns (shift fast)
   * - slew over the limit
     - 2 pins
     - none
   * - clock pin slew at typical
     - 167 ps on 8 pins
     - within 150 ps
   * - rtl
     - 2,372 registers not proved
     - pass (151 filter points on random runs)
   * - clk_core insertion at slow, latest
     - 5.12 ns
     - 2.224 ns in func, 2.276 ns in shift
   * - clk_core skew at slow
     - 1.56 ns
     - 0.567 ns in func, 0.619 ns in shift

The project's scripts on the same database: floorplan check 28 of 28, scan
shift PASS (8 chains, 11,021 flops), four-state reset check PASS, clock report
2 items over (shift at slow), slack per domain pair written
(record *Slack by clock domain pair, run g3*), hand-off views written and their
cross-check 2 mismatches (``pix_ready`` setup and hold slack of the hand-off
SDC 5.1 and 5.2 ps above the block's, against 5 ps).

Not run: ``make signoff`` from a clean checkout (the layout was built stage by
stage in this build, from the committed scripts), the kit's extra DRC rules,
and a second ECO round with the fixed route step.
