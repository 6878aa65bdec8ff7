First placement of the full RTL
===============================

The first flow run on the integrated RTL (commit e5ed09a, flow variant
``base``) reached detailed placement with every macro and pin where the
floorplan puts them, scan flops swapped in and the grid connected. Timing
after placement, at the slow corner with ideal clocks and estimated wires, was
far off:

.. code-block:: text

   Startpoint: u_registers.control_run$_DFFE_PN0P_
   Endpoint: u_coefficients.vertical_address_q[6]$_DFF_P_
                              -7.102   slack (VIOLATED)
   Startpoint: u_coefficients.vertical_far[11]$_DFF_P_
   Endpoint: u_filter.group_sums_q[122]$_DFF_P_
                              -3.534   slack (VIOLATED)
   Startpoint: u_window.u_ram_green_even.u_macro
   Endpoint: u_window.u_ram_green_even.read_data[3]$_DFF_P_
                               0.973   slack (MET)

The worst path (-13.18 ns, 44 stages, 18 of them buffers) ran from the run
bit of ``CONTROL`` through the fetch lanes' flush and advance logic into the
lane's input buffer. The run bit gates every lane, the merge, the position
generator and the coefficient addresses combinationally, and the lane's
request stage closes a loop from its tag compare through the read pick and
the advance back into its own current entry in one cycle. The second group
was the coefficient transport: the coefficient register sits at the far
memory and fans out straight into the multipliers, whose product and sum
share one stage. The memory read paths met once a hook pulled each read-data
register to its pin (it was -0.79 ns before).

We fixed these at the cause in the RTL: a registered line-start decision in
the fetch unit, a pipelined lane request stage, a coefficient register near
the filter and sliced product stages. The extra stages did not fit the old
first-beat latency, so ``D`` went from 16 to 20 cycles in two steps, which the
24-cycle bound allows. *Closing placed timing* follows the rest. The writer's slice bit, which
missed the clk_core to clk_half path by 0.57 ns through its fanout tree, got
a local copy in the writer.

.. list-table::
   :header-rows: 1

   * - figure
     - e5ed09a
   * - mapped cells (logic / synthesis buffers)
     - 57,600 / 58,400
   * - placed instances
     - 65,586
   * - core
     - 5230 x 1043 um, 57.0% placed
   * - WNS / TNS, slow, setup
     - -13.18 / -9,573 ns
   * - hold, fast
     - +0.11 ns (ideal clocks)
   * - worst density bin after 1.2 growth
     - 0.75 (limit 0.65)

The regional density check failed as well, because the placer crowds the band
along the memory pins and the east end while the columns beside green stay
nearly empty, and the netlist was about twice the planned size.
