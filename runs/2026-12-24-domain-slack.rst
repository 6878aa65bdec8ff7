Slack by clock domain pair, run r2
==================================

Written by scripts/domain_slack.sh (make domain-slack) from the layout of run r2 after the ECO (flow variant base_eco).


Worst setup and hold slack in ns for each pair of launch and capture clocks,
from ``build/flow/results/ihp-sg13g2/spr_slice/base_eco/6_final.odb`` with parasitics extracted from the routing.
Port budgets count as the clock of their delay. Hold is cut between clk_ring
and clk_core, where the handshake is bounded by a maximum delay.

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
     - -1.543
     - 2.393
     - 0.050
     - 0.028
   * - func
     - clk_core
     - clk_half
     - 1.333
     - 3.315
     - 3.714
     - 1.636
   * - func
     - clk_core
     - clk_quarter
     - 1.358
     - 5.270
     - 3.975
     - 1.832
   * - func
     - clk_core
     - clk_ring
     - 3.749
     - 7.338
     - cut
     - cut
   * - func
     - clk_half
     - clk_core
     - -0.004
     - 5.941
     - 0.810
     - 0.143
   * - func
     - clk_half
     - clk_half
     - 5.320
     - 7.947
     - 0.218
     - 0.053
   * - func
     - clk_half
     - clk_quarter
     - 10.482
     - 14.673
     - 5.043
     - 2.033
   * - func
     - clk_half
     - clk_ring
     - 6.419
     - 8.178
     - 
     - 
   * - func
     - clk_quarter
     - clk_core
     - 2.798
     - 5.080
     - 1.721
     - 0.548
   * - func
     - clk_quarter
     - clk_half
     - 11.208
     - 15.191
     - 4.846
     - 2.063
   * - func
     - clk_quarter
     - clk_quarter
     - 18.192
     - 20.102
     - 0.419
     - 0.157
   * - func
     - clk_ring
     - clk_core
     - 6.921
     - 8.370
     - cut
     - cut
   * - func
     - clk_ring
     - clk_half
     - 8.517
     - 8.962
     - 
     - 
   * - func
     - clk_ring
     - clk_ring
     - 23.638
     - 24.791
     - 0.377
     - 0.110
   * - shift
     - clk_core
     - clk_core
     - 4.264
     - 5.860
     - -0.427
     - -0.238

Core 5663884 um2, memories 1989323 um2, 72102 standard cells 1443646 um2, utilization 60.6% with memories, 39.3% of the free core.
