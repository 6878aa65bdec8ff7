Slack by clock domain pair, run c15
===================================

Written by scripts/domain_slack.sh (``make domain-slack``, called by ``make signoff``) from the layout of run c15, release 1.2, the clean rebuild of commit ea4873d (flow variant ``base`` after its ECO, variant ``base_eco``).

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
     - 0.026
     - 2.194
     - 0.225
     - 0.056
   * - func
     - clk_core
     - clk_half
     - 5.003
     - 7.301
     - 0.381
     - 0.126
   * - func
     - clk_core
     - clk_quarter
     - 5.575
     - 7.210
     - 0.408
     - 0.146
   * - func
     - clk_core
     - clk_ring
     - 6.104
     - 8.116
     - cut
     - cut
   * - func
     - clk_half
     - clk_core
     - 4.051
     - 7.166
     - 0.375
     - 0.110
   * - func
     - clk_half
     - clk_half
     - 6.021
     - 8.296
     - 0.219
     - 0.018
   * - func
     - clk_quarter
     - clk_core
     - 4.432
     - 5.574
     - 0.487
     - 0.166
   * - func
     - clk_quarter
     - clk_quarter
     - 18.336
     - 20.119
     - 0.350
     - 0.122
   * - func
     - clk_quarter
     - clk_ring
     - 8.585
     - 8.986
     - cut
     - cut
   * - func
     - clk_ring
     - clk_core
     - 7.278
     - 8.551
     - cut
     - cut
   * - func
     - clk_ring
     - clk_quarter
     - 8.304
     - 8.895
     - cut
     - cut
   * - func
     - clk_ring
     - clk_ring
     - 23.388
     - 24.782
     - 0.355
     - 0.091
   * - shift
     - clk_core
     - clk_core
     - 3.698
     - 5.643
     - 0.197
     - 0.009

Core 5663884 um2, memories 1989323 um2, 67811 standard cells 1384857 um2, utilization 59.6% with memories, 37.7% of the free core.
