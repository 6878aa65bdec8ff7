Slack by clock domain pair, run c17
===================================

Written by scripts/domain_slack.sh (``make domain-slack``, called by ``make signoff``) from the layout of run c17, the clean rebuild of commit bf78482 (flow variant ``base`` after its ECO, variant ``base_eco``).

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
     - 0.097
     - 2.418
     - 0.251
     - 0.061
   * - func
     - clk_core
     - clk_half
     - 2.823
     - 6.780
     - 0.324
     - 0.093
   * - func
     - clk_core
     - clk_quarter
     - 2.016
     - 2.969
     - 0.494
     - 0.167
   * - func
     - clk_core
     - clk_ring
     - 3.350
     - 7.170
     - cut
     - cut
   * - func
     - clk_half
     - clk_core
     - 2.968
     - 6.855
     - 0.283
     - 0.052
   * - func
     - clk_half
     - clk_half
     - 6.439
     - 8.458
     - 0.301
     - 0.066
   * - func
     - clk_quarter
     - clk_core
     - 4.476
     - 5.572
     - 0.369
     - 0.122
   * - func
     - clk_quarter
     - clk_quarter
     - 18.470
     - 20.188
     - 0.432
     - 0.147
   * - func
     - clk_ring
     - clk_core
     - 6.365
     - 8.046
     - cut
     - cut
   * - func
     - clk_ring
     - clk_ring
     - 23.367
     - 24.711
     - 0.276
     - 0.072
   * - shift
     - clk_core
     - clk_core
     - 4.272
     - 5.866
     - 0.210
     - 0.017

Core 5663884 um2, memories 1989323 um2, 68942 standard cells 1403284 um2, utilization 59.9% with memories, 38.2% of the free core.
