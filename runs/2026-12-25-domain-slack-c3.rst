Slack by clock domain pair, run c3
==================================

Written by scripts/domain_slack.sh (``make domain-slack``, called by ``make signoff``) from the layout of run c3, release 1.1, the clean rebuild of flow variant ``base`` after its ECO (variant ``base_eco``), at commit 3d12396 with the flow stages up to GDS from f19c4f4.

Worst setup and hold slack in ns for each pair of launch and capture clocks,
from ``build/flow/results/ihp-sg13g2/spr_slice/base_eco/6_final.odb`` with parasitics extracted from the routing.
Port budgets count as the clock of their delay. Between clk_ring and the core
clocks (clk_core, clk_half, clk_quarter) hold is cut by set_false_path -hold
in both directions, and setup is checked against the handshake's
set_max_delay -ignore_clock_latency bound.

.. list-table::
   :header-rows: 1

   * - mode
     - launch
     - capture
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - func
     - clk_core
     - clk_core
     - 0.037
     - 2.451
     - 0.253
     - 0.043
   * - func
     - clk_core
     - clk_half
     - 2.807
     - 3.616
     - 0.330
     - 0.106
   * - func
     - clk_core
     - clk_quarter
     - 5.033
     - 6.983
     - 0.448
     - 0.148
   * - func
     - clk_core
     - clk_ring
     - 5.022
     - 7.683
     - cut
     - cut
   * - func
     - clk_half
     - clk_core
     - 1.873
     - 6.471
     - 0.398
     - 0.128
   * - func
     - clk_half
     - clk_half
     - 6.265
     - 8.351
     - 0.268
     - 0.043
   * - func
     - clk_quarter
     - clk_core
     - 4.511
     - 5.603
     - 0.439
     - 0.153
   * - func
     - clk_quarter
     - clk_quarter
     - 18.027
     - 20.056
     - 0.470
     - 0.159
   * - func
     - clk_quarter
     - clk_ring
     - 7.495
     - 8.660
     - cut
     - cut
   * - func
     - clk_ring
     - clk_core
     - 6.763
     - 8.340
     - cut
     - cut
   * - func
     - clk_ring
     - clk_half
     - 8.357
     - 8.917
     - cut
     - cut
   * - func
     - clk_ring
     - clk_quarter
     - 7.518
     - 8.674
     - cut
     - cut
   * - func
     - clk_ring
     - clk_ring
     - 23.779
     - 24.863
     - 0.313
     - 0.117
   * - shift
     - clk_core
     - clk_core
     - 4.323
     - 5.901
     - 0.229
     - 0.041

Core 5663884 um2, memories 1989323 um2, 68483 standard cells 1388644 um2, utilization 59.6% with memories, 37.8% of the free core.
