Cell count against V_TAPS
=========================

The plan sizes the slice at about 32,000 cells, and ``V_TAPS`` (3 to 5) is
the knob that moves size most. We synthesized the full RTL at each value with
Yosys (``synth -flatten -booth``, ``dfflibmap`` and ``abc`` on the typical
library) and counted the mapped cells, buffers included.

.. list-table::
   :header-rows: 1

   * - V_TAPS
     - mapped cells
     - cell area (um2)
   * - 3
     - 38,116
     - 839,925
   * - 4
     - 43,257
     - 938,997
   * - 5
     - 58,143
     - 1,304,050

Run: a plain Yosys synthesis of commit a88b139 with ``read_slang -G V_TAPS=N``
(the script was not kept, so this table is not rebuilt by make). Three taps
come nearest to 32,000, so ``V_TAPS`` is 3. Even so the count was about 19%
over the plan, and the pipeline stages added for timing since then took the
flow's logic count to 50,497 (run ``trial3``, commit fea1ccb). Most of the excess is in the fetch lanes
(row caches, tap queues and the 16-pixel extraction muxes, about 15,600 cells
at three taps against 7,000 planned) and in the position generator (7,200
against 4,000). The count that sign-off reads (``logic_cells`` of the flow's
netlist) and the placed count are recorded with each flow run.
