Hold repair one corner at a time
================================

The layout of run ``rc1`` holds 2,943 hold buffers (``sg13g2_dlygate4sd3_1``,
48,058 um2). The tree stage put in 2,864 of them, global route 58 and the ECO
21. Sign-off, which loads one corner at a time, read the tree of the same
placement without them and found almost nothing to mend, so we looked at what
the flow's sessions see.

Cause
-----

The tree and global-route stages of the flow load the slow and the fast
corner together. In such a session the divided clocks take the slow corner's
latency up to their gates at the fast corner too. A hold check at the fast
corner then sets a fast launch against a slow capture. Here is the worst
hold path of the tree stage's two-corner session on the database of run
``x1`` (rc1's placement and tree, before any hold repair), at its fast
corner::

    Startpoint: pix_data[94] (input port clocked by clk_half)
    Endpoint: u_writer.beat_data[94]$_DFF_P_
    Corner: fast
       0.070    0.753 ^ u_clock.u_half_gate.u_cell/GCLK (sg13g2_slgcp_1)
       0.104    0.916 v input97/X (sg13g2_buf_1)
                0.921   data arrival time
       0.053    0.053 ^ clk_core (in)
       0.181    0.234 ^ clk_core_entry10166/X (sg13g2_buf_16)
       0.238    0.471 ^ clock_tree_1816/X (sg13g2_buf_16)
       ...
       0.173    1.917 ^ u_clock.u_half_gate.u_cell_part37/GCLK (sg13g2_slgcp_1)
       0.074    1.991 ^ clock_tree_1662/X (sg13g2_buf_4)
       0.000    2.042   clock reconvergence pessimism
      -0.103    1.939   library hold time
               -1.018   slack (VIOLATED)

The capture path carries slow-corner stage delays up to the clk_half gate
(0.181 ns at the entry buffer) and fast ones after it (0.074 ns), while the
launch is fast throughout. Loaded alone, the fast corner gives the same
capture path 0.884 ns at the gate and the path meets by 0.058 ns::

       0.070    0.094 ^ clk_core_entry10166/X (sg13g2_buf_16)
       ...
       0.072    0.884 ^ u_clock.u_half_gate.u_cell_part37/GCLK (sg13g2_slgcp_1)
      -0.042    0.966   clock reconvergence pessimism
                0.058   slack (MET)

The two-corner session reads a worst hold of -1.018 ns and a hold TNS of
-659 ns on that database, against -0.032 ns and -0.053 ns with the fast
corner alone. The flow cannot give a generated clock a latency per corner in
one session, so we load the corners one at a time instead.

Fix
---

Both multi-corner stages now repair setup only. The tree stage calls
``repair_timing -setup``, and the global-route hook
(flow/scripts/global_route.tcl) wraps the flow's repair helper with
``-setup``. Four sessions after the tree (flow/scripts/hold.tcl, started by
``make cts``) then load one corner and one mode each, as sign-off does, and
repair hold with the 0.05 ns margin: func and shift at the fast corner, shift
at the slow corner, and func at the slow corner last, where setup is repaired
again before hold. The ECO keeps its own hold repair in the same four
sessions on the routed layout.

Results
-------

Hold buffers (``hold*``, all ``sg13g2_dlygate4sd3_1``) at each stage, in
the layouts of run ``rc1`` and of run ``c3``, release 1.1, which built the
whole flow with this change from a clean checkout (run ``c2`` gave a routed
database equal to ``c3``'s byte for byte):

.. list-table::
   :header-rows: 1

   * - stage
     - ``rc1``
     - ``c3``
   * - after the tree stage and its hold sessions
     - 2,864
     - 24
   * - after global route
     - 2,922
     - 24
   * - routed, before the ECO
     - 2,922
     - 24
   * - final layout, after the ECO
     - 2,943 (48,058 um2)
     - 39 (637 um2)

The 24 buffers came from the fast sessions (4 in func, 20 in shift), where
the tree's own skew left a real miss within the 0.05 ns margin. The ECO added
15 on the extracted layout. Worst hold from the whole sign-off of each
layout, one corner and mode at a time (ns):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - ``rc1``
     - ``c3``
   * - func, slow
     - +0.230
     - +0.253
   * - func, typical
     - +0.128
     - +0.122
   * - func, fast
     - +0.057
     - +0.043
   * - shift, slow
     - +0.230
     - +0.229
   * - shift, typical
     - +0.128
     - +0.119
   * - shift, fast
     - +0.040
     - +0.041

Run ``x1`` tried the change first on ``rc1``'s placement and tree, with 27
hold buffers after the tree and none added by global route.
