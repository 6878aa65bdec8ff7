First full pass to GDS
======================

Two runs took the frozen RTL (5d111a7) through routing and streaming. Run
``base`` used the flow of af0261b. Its whole sign-off run showed that the
flow's parasitic estimates were far too light, and run ``r2`` repeated the
flow with the fixes below and then the timing ECO (``make eco``). The
figures in this record come from those runs, and those of r2 from the
flow at f8e9b12. Sign-off figures are from
``signoff run signoff/spr_slice.toml``, own figures from the project's
scripts on the same database.

.. image:: final.png

What the first routed layout showed
-----------------------------------

``base`` routed with no violations in 30 minutes on 8 threads and passed
LVS, DRC (main and extra rules, 74 minutes of DRC), IR drop, antennas,
power grid, gate simulation and equivalence. The flow's own report at global
route said setup +0.002 ns and hold +0.034 ns. Sign-off disagreed:

.. list-table:: Sign-off of ``base`` (6_final, commit 9c31c2b)
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup, func, slow
     - -2.249 ns, 415 endpoints, TNS -185.3 ns
     - loads 1.3 times the flow's estimate on long nets (rows_written to the fetch lanes)
   * - hold, shift, slow
     - -0.422 ns, 125 endpoints
     - the flow times func only, where chains between trees cross clocks
   * - setup, shift, slow
     - -2.906 ns
     - rst_n bounded at the func period in shift, where the synchronizers are bypassed
   * - slew, capacitance, fanout
     - 194, 83 and 56 pins
     - same estimates; eight memory pins on one tie cell; gated branches of 16 and 32 loads on one tree buffer
   * - port skew of clk_core
     - 3.30 ns at u_clock.u_divider.sync_sample
     - the div_sync sampling flop stood at the root, 3.3 ns ahead of the tree
   * - clock pin slew at typical
     - 314 ps, 14 pins
     - ring tree and leaves with long wires
   * - rtl
     - 2,372 registers not proved
     - see below

We fitted wire capacitance per layer to the slow-corner extraction of
``base`` (scripts/net_rc.tcl, scripts/fit_layer_rc.py, 36,014 nets). The
extraction is 1.32 times the kit's estimate over all wire, and Metal5 is 2.3
times. The fitted values are in flow/scripts/set_rc.tcl, which every stage
now reads.

Changes for ``r2``
------------------

- Layer capacitances from the fit, and repair_design with 20% slew and load
  margins.
- A tie cell for each memory pin (1,890 tie-high and 1,230 tie-low cells
  more).
- Tree buffers with more than eight loads are cloned after the tree, so a
  branch keeps its depth (50 clones).
- The div_sync sampling flop joins the clk_core tree.
- Root cells are held FIRM once legal, and protected against cloning by
  timing repair. In one try without that, placement repair cloned the ring
  bypass mux and the ring tree was never built.
- Memory clock pins go only onto true leaves of the register tree. Before,
  three memories hung on the root's delay chain.
- The reset bound is the 40 ns test period in shift.
- The func bound between clk_ring and every other clock now covers clk_half
  and clk_quarter too, where scan chains step into the ring node.
- The timing ECO on the routed database: func repair against the extracted
  parasitics, hold repair in shift mode, incremental routing, fill.
- DRC leaves out the kit's extra rules, as a release does above 10,000
  cells. They passed on ``base``.

Timing through the stages of ``r2``
-----------------------------------

.. list-table:: Flow sessions, both corners loaded, slow-corner setup
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold (ns)
     - time (s)
   * - placement
     - -1.354
     - -40.2
     - ideal clocks
     - 1,214
   * - clock tree
     - -1.319
     - -38.0
     - +0.050
     - 489
   * - global route (no overflow)
     - -0.940
     - -22.6
     - +0.050
     - 931
   * - detailed route (extracted, before the ECO)
     - -0.78
     - -18.85
     - -0.47 (both corners in one session)
     - 2,421
   * - ECO repair, in its session
     - -0.30
     - -2.43
     - +0.05 in shift, -0.28 in func (both corners in one session)
     - under 200 for both repair steps
   * - after the ECO's routing (sign-off, extracted)
     - -1.543
     - -30.39
     - +0.028 in func, -0.427 in shift (2 endpoints)
     - about 1,100 for the routing step

The worst paths at every stage run through the filter's column sums
(u_filter.columns_q, u_filter.subpixel_value). With the heavier wires the
placed design now reads -1.35 ns, against -0.36 ns for the same RTL under the
kit's estimate (run ``be2``). The placed-timing bar of the trial netlist was
judged with that lighter estimate.

Clock trees
-----------

.. list-table:: clk_core at the tree stage, slow corner, func (scripts/clock_report.sh, placement estimates)
   :header-rows: 1

   * - run
     - structure
     - latest (ns)
     - mean (ns)
     - skew (ns)
     - items over limit
   * - ``be2``
     - tool's tree, 300 um spans, flow session
     - not read
     - 4.57
     - 4.79 (divider flops included)
     - not run
   * - ``base``
     - tool's tree, Metal4 and Metal5, 600 um spans
     - 4.56
     - 3.88
     - 1.62
     - 31
   * - ``r2``
     - as ``base`` with the root fixes
     - 4.46
     - 3.83
     - 1.19
     - 32
   * - ``r2``, own trunks
     - own trunks (make trunk-cts on the placement of ``r2``)
     - 3.81
     - 3.39
     - 0.75
     - 18

The third structure (flow/scripts/clock_trunk.tcl and clock_trunk_post.tcl)
builds a balanced binary trunk of sg13g2_buf_16 along the band middle from
each bypass mux, 32 taps for clk_core, clones the large clock gates per trunk
span and lets the tree builder do only the local trees. On the placement of
``r2`` it halved the clk_core skew, brought clk_quarter and clk_ring within
0.6 ns at both corners and held hold at +0.050 ns. Global route of it had no
overflow, setup -0.837 ns and hold +0.050 ns, against -0.940 ns for ``r2``.
It still misses 2.7 ns of insertion by 1.1 ns at the slow corner. The latest
path spends 0.98 ns in the root stage (pin, entry buffer, delay cell, mux),
1.33 ns in the trunk, 0.65 ns in a clock gate and 0.52 ns in the gated tree.
The trunk has not been detailed-routed or signed off, so it is not the flow's
tree yet.

Sign-off of ``r2``
------------------

The whole run (``signoff run signoff/spr_slice.toml --record``) on the
layout after the ECO (flow variant ``base_eco``):

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure
   * - slack, setup func slow
     - fail
     - -1.543 ns, 46 endpoints, TNS -30.39 ns, from the memory-logic reset (u_clock.u_memory_reset.data_out) to the lanes' underrun flags
   * - slack, hold
     - fail in shift only
     - -0.427 ns at slow, 2 endpoints, a chain step into u_clock.u_memory_reset.data_out; func hold +0.028 ns at fast
   * - electrical
     - fail
     - 2 pins over the slow slew limit (wire3306/A 3.43 ns, _80431_/Y 3.32 ns against 2.51)
   * - clocks
     - fail
     - clock pin slew at typical 167 ps against 150 ps, 8 of 10,970 pins; port skew now passes
   * - rtl
     - fail
     - 2,372 of 11,027 registers and 84 memory inputs not proved, as on ``base``; see below
   * - DRC, LVS
     - pass
     - main rules in 1,087 s, LVS in 1,189 s
   * - mutants
     - open
     - 24 of 30 (signoff/pending)
   * - everything else
     - pass
     - parasitics, placement, routing, antenna, grid, power, IR drop, gate simulation, equivalence, crossings, constraints, coverage

The ECO's repair session read -0.30 ns of setup, and the extraction after
its routing reads -1.54 ns. Nets that the repair added had no extracted
parasitics in that session, which is the likely cause, but the paths were
not traced further and a second ECO round was not run. The repair session
also reported +0.05 ns of shift hold, and the two misses that sign-off still
finds have not been traced either. A first routing of the ECO left 677 new
nets unrouted, because the incremental router did not know nets made in an
earlier session. The routing step now makes such nets again, and the
parasitics check passes.

The project's clock report on the same layout (build/clocks/report) puts
clk_core at 3.56 to 5.12 ns (mean 4.32 ns, skew 1.56 ns) at the slow corner
in func, and 1.43 to 2.01 ns (skew 0.58 ns) at the fast corner, where every
domain is within its limits. It counts 27 items over their limits, all at
the slow corner. The slack of every pair of clock domains is in
the record *Slack by clock domain pair, run r2*. The core holds 72,102 standard cells of
1.444 mm2 beside 1.989 mm2 of memories, 60.6% of the core area, or 39.3% of
the core free of memories.

The rtl check
-------------

On ``base`` and again on ``r2``, sign-off's comparison of the final netlist
with the RTL left 2,372 of 11,027 registers and 84 memory inputs not proved. All registers are
in the fetch lanes (waiting, candidates, miss_held) and the memory inputs are
the mesh memory's data. Synthesis names some lane registers after alias
wires (candidates, candidate_high) that the RTL does not register. The gate
simulation of the same netlist passes every bench run. We have not found the
cause, and the item stays open.

Not run
-------

- Detailed routing and sign-off of the trunk variant.
- A hand-off of the trunk's timing views.
- A second ECO round on the routed result of the first.

runs/signoff.csv holds the figures of this whole run, written by
``signoff run --record``.
