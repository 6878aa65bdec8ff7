Scan chains and the first clock tree
====================================

Runs ``be1`` (RTL 42fa242, no chains) and ``be2`` (RTL 5d111a7, constraints
da0587d, chains stitched, outline fixed) took the placed design into clock
tree synthesis. ``be1`` also went through global route. Neither reached
detailed routing by the time of this record, so no GDS and no whole sign-off
run exist yet.

Scan chains
-----------

The stitching script puts the 10,845 scan flops on eight chains of 1,355 and
1,356 flops. The 561 falling-edge flops stand at the chain heads, and no chain
ends on a synchronizer stage. With the first constraints, the flow timed
``scan_en`` at the functional period and spent its setup repair on 10,845
enable pins. Placed WNS fell from -0.77 to about -2.97 ns (run ``sc1``). Sign-off holds
``scan_en`` constant in both modes, so the flow now cuts setup from it and
keeps hold. scan_in gets 1.0 ns in func, because its SCD arcs stay timed
there.

The shift simulation passes on a stitched placed netlist. Every chain's
marker arrives after its own length, and 15,092 shift cycles give no mismatch.
With one SCD pin tied low it fails at chain 3. The four-state reset
simulation passes on the same netlist and fails with the out_valid reset pin
left open. Neither has run on a netlist with a clock tree.

Clock tree
----------

The tree builder first balanced the divider flops on the clk_core port net
against the whole clk_core tree, with about 30 delay buffers ahead of each
divider. While the trees are built, each clock is now defined at its bypass
mux, and the hook after the tree reads the constraints again. Memory clock
pins are taken off before the tree and hung on leaves of the register tree
after it.

.. list-table:: Clock tree of ``be2`` at the slow corner (flow session)
   :header-rows: 1

   * - clock
     - mean insertion (ns)
     - skew in domain (ns)
   * - clk_core
     - 4.57
     - 4.79 (divider flops at 0.51 ns included)
   * - clk_half
     - 4.66
     - 0.75
   * - clk_quarter
     - 4.79
     - 0.57
   * - clk_ring
     - 4.88
     - 0.80

At the fast corner the mean insertion is 2.07 to 2.18 ns. The project's clock
report on ``be1``'s tree (no chains, buffers every 300 um) found 37 items over
their limits, among them a clk_core skew of 1.07 ns and a worst clock-pin slew
of 1.30 ns. The clock-path slew is not limited by the SDC.

The insertion delay misses the 2.7 ns target by about 1.9 ns. The trunk runs
2.6 mm each way along the strip, and the flow's estimate puts clock wires on
the lower layers at 2.49 ohm/um. The next run (``base``, started after
dd26028) routes clock nets on Metal4 and Metal5, estimates them on Metal5
during the tree, and places trunk buffers every 600 um. Its tree gives a clk_core mean insertion
of 3.88 ns at the slow corner in the flow session, against 4.57 ns in
``be2``, and the divided and ring trees are matched to it within 0.42 ns.
That is still 1.2 ns over the target, and this tree is worse for hold:
hold repair at the tree stage stopped at -0.66 ns with 40 buffers kept, which
leaves -0.73 ns and 719 failing endpoints at the fast corner, mostly scan
inputs of clk_half writer and packer flops. The divider flops are clocked
about 3.4 ns ahead of the clk_core mean at slow, which also costs -0.53 ns on
the div_sync path. The 300 um tree of ``be2`` met hold with 2,613 buffers.
About 1 ns of the insertion is the root stage, and the rest is the tool's
binary tree along the strip and the balancing of 56 clock gates, so the next
attempt is a trunk of our own. The run had not reached detailed routing when
this record was written. It then did, and the repair at global route took
hold to +0.034 ns with setup at +0.002 ns in the flow's session, so the tree
stage's hold misses did not stand. The whole sign-off run that followed is in
the record of the first full pass.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage of ``be2``
     - setup WNS slow (ns)
     - TNS (ns)
     - hold WNS fast (ns)
     - cells
   * - placement
     - -0.359
     - -0.70
     - +0.118 (ideal clocks)
     - 61,809
   * - clock tree
     - -0.673
     - -1.62
     - +0.046
     - 68,597 (2,613 hold buffers)
   * - global route (1,715 s, 2.37 GB, no overflow, antennas 412 to 0)
     - -0.468
     - -0.99
     - -0.124
     - 69,229

Not run: detailed routing, fill, GDS, the whole sign-off run in either mode,
the per-domain slack script on a routed database, and the hand-off views.
