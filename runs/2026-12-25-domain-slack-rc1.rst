Slack by clock domain pair, run rc1
===================================

Written by scripts/domain_slack.sh (``make domain-slack``, called by ``make signoff``) from the layout of run rc1, the clean rebuild of flow variant ``base`` after its ECO (variant ``base_eco``), at commit 17ca707 with the flow stages up to GDS from 2d53bd5.

The first version of this table left the hold cells of clk_quarter to
clk_ring, clk_ring to clk_half and clk_ring to clk_quarter blank. The script
listed only the clk_core crossings as cut, while the SDC cuts hold between
clk_ring and all three core clocks (``set_false_path -hold``), so these
pairs, which have a setup path but no hold path, got an empty cell. The script
now takes every pair that the SDC cuts, and it fails on a side without a path
that no exception cuts and on any empty cell of the table. We ran it again at
commit be63601, directly on the kept copy of rc1's final database with rc1's
own extraction. Only the six cells changed, and every other figure equals the
first version.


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
     - 0.068
     - 2.415
     - 0.230
     - 0.057
   * - func
     - clk_core
     - clk_half
     - 1.354
     - 3.600
     - 2.511
     - 0.985
   * - func
     - clk_core
     - clk_quarter
     - 2.277
     - 5.849
     - 2.609
     - 1.080
   * - func
     - clk_core
     - clk_ring
     - 5.066
     - 7.689
     - cut
     - cut
   * - func
     - clk_half
     - clk_core
     - 1.025
     - 6.215
     - 0.954
     - 0.275
   * - func
     - clk_half
     - clk_half
     - 1.465
     - 6.319
     - 0.468
     - 0.166
   * - func
     - clk_quarter
     - clk_core
     - 4.753
     - 5.679
     - 1.126
     - 0.364
   * - func
     - clk_quarter
     - clk_quarter
     - 15.946
     - 19.076
     - 0.504
     - 0.175
   * - func
     - clk_quarter
     - clk_ring
     - 7.846
     - 8.692
     - cut
     - cut
   * - func
     - clk_ring
     - clk_core
     - 6.784
     - 8.345
     - cut
     - cut
   * - func
     - clk_ring
     - clk_half
     - 8.366
     - 8.919
     - cut
     - cut
   * - func
     - clk_ring
     - clk_quarter
     - 7.904
     - 8.783
     - cut
     - cut
   * - func
     - clk_ring
     - clk_ring
     - 23.553
     - 24.650
     - 0.409
     - 0.087
   * - shift
     - clk_core
     - clk_core
     - 4.166
     - 5.865
     - 0.230
     - 0.040

Core 5663884 um2, memories 1989323 um2, 71652 standard cells 1448377 um2, utilization 60.7% with memories, 39.4% of the free core.
