Slack by clock domain pair, run c26
===================================

Written by scripts/domain_slack.sh (``make domain-slack``, called by ``make signoff``) from the layout of run c26, a rebuild from an empty build folder whose ECO and later steps ran at commit d9cfa9a (flow variant ``base`` after its ECO, variant ``base_eco``).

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
     - 0.181
     - 2.375
     - 0.259
     - 0.071
   * - func
     - clk_core
     - clk_half
     - 4.953
     - 7.417
     - 0.294
     - 0.081
   * - func
     - clk_core
     - clk_quarter
     - 1.959
     - 2.950
     - 0.473
     - 0.149
   * - func
     - clk_core
     - clk_ring
     - 3.282
     - 7.150
     - cut
     - cut
   * - func
     - clk_half
     - clk_core
     - 3.280
     - 6.953
     - 0.288
     - 0.070
   * - func
     - clk_half
     - clk_half
     - 6.359
     - 8.427
     - 0.256
     - 0.049
   * - func
     - clk_quarter
     - clk_core
     - 4.690
     - 5.656
     - 0.374
     - 0.126
   * - func
     - clk_quarter
     - clk_quarter
     - 18.350
     - 20.164
     - 0.437
     - 0.148
   * - func
     - clk_ring
     - clk_core
     - 6.390
     - 8.258
     - cut
     - cut
   * - func
     - clk_ring
     - clk_ring
     - 23.065
     - 24.602
     - 0.329
     - 0.100
   * - shift
     - clk_core
     - clk_core
     - 4.245
     - 5.825
     - 0.192
     - 0.026

Core 5663884 um2, memories 1989323 um2, 69000 standard cells 1404311 um2, utilization 59.9% with memories, 38.2% of the free core.
