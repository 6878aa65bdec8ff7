Closing placed timing
=====================

After the first placement (-13.18 ns, see *First placement of the full RTL*)
we worked in three RTL rounds and two flow changes. Every figure is worst
setup slack at the slow corner after detailed placement, with scan flops,
clock gates, 5% OCV and 0.278 ns of uncertainty, ideal clocks and estimated
wires. All ten bench runs passed after each round.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - WNS (ns)
     - TNS (ns)
     - logic cells
   * - first placement
     - e5ed09a
     - -13.18
     - -9,573
     - 57,600
   * - round one: registered line-start decision, coefficient near
       register, sliced multiplies, D from 16 to 20
     - fc2cfdf
     - -7.51
     - -1,036
     - about 46,000
   * - lean synthesis (booth, ABC on the Liberty script, shared ties)
       and region spreading
     - ef884ef
     - -3.93
     - -357
     - 47,177
   * - round three: lane misses one cycle ahead, packer clear off its data,
       setup repair after placement and after spreading
     - fea1ccb
     - -0.79
     - -1.97
     - 50,497

The stock synthesis was half of the early trouble. ABC's area script and the
Kogge-Stone adder map gave 117,305 cells of which 58,225 were logic, and our
own script with ``booth`` gave 40,634 (38,467 logic) on the same RTL. Round
two's filter work moved its worst path off the filter entirely, but the
figures swung by up to 1.5 ns between runs whose only change was placement,
so we froze a copy of the flow to compare RTL variants.

The last run's report (``trial3``, flow of fea1ccb):

.. code-block:: text

   summary slow setup worst -0.787 ns total -1.97 ns failing 22
   summary fast hold worst 0.106 ns total 0.00 ns failing 0
   u_fetch.g_color[1].u_lane.miss_held[2][0]$_DFF_P_/D   8.30   9.09   -0.79
   u_position.product_low_x[17]$_DFF_P_/D                8.57   8.83   -0.26
   u_position.product_low_y[10]$_DFF_P_/D                8.64   8.80   -0.16
   PASS density: worst 50 um bin 0.53, 0.63 after x1.2 growth, limit 0.65

The target of -0.46 ns is missed by 0.33 ns. What is left is the green lane's
look-ahead tag compare and the position generator's slope products. The
look-ahead cost about 3,000 cells a lane, which took the logic count to
50,497 against a planned 32,000. A smaller variant that registers the miss
vector and takes two cycles only on a miss was not tried. Hold with ideal
clocks is clean at both corners; it means little before the clock tree.
