Clean rebuild of release 1.1
============================

Run ``c3`` is the final database of release 1.1. A fresh clone of commit
f19c4f4, with an empty build folder, ran ``make signoff``. The flow stages up
to GDS took 59 minutes (placement on four threads, routing on eight), while
run ``c2`` shared the machine. Before its ECO began, the clone was brought to 3d12396, which
changes only flow/scripts/eco.tcl, no input of the stages already built. The
ECO, the whole sign-off and the project's scripts then ran in the same
``make signoff``. RTL, constraints and placement are those of release 1.0,
and the placed database equals ``rc1``'s byte for byte.

Run ``c2``, a fresh clone of ef27f90 with the same flow up to routing, gave a
routed database equal to ``c3``'s byte for byte. Its ECO, without the port
buffer sizing, kept ``output135`` (the ``out_data[30]`` buffer,
``sg13g2_buf_1``) at 316.6 fF against its 300 fF limit through three rounds,
and its sign-off failed on that pin::

    FAIL  electrical   17 of 19 items passed, 256 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output135/X 316.6 fF (at most 300)

The buffer drives the port alone, 390 um from the die edge, so the ECO's
long-net split found no load to split for. The ECO now sizes such a buffer
to its wire buffer (3d12396). In ``c3`` it took ``sg13g2_buf_4`` in the first
round, and every check met at the start of round 3.

ECO rounds of c3
----------------

.. list-table::
   :header-rows: 1

   * - round input
     - func setup, slow (ns)
     - TNS (ns)
     - worst hold (ns)
     - slew, load misses
   * - 1, routed layout
     - -0.713
     - -9.08
     - +0.015 (shift, fast)
     - 136, 2
   * - 2
     - -0.144
     - -0.29
     - met
     - 3, 1
   * - 3
     - +0.037
     - 0
     - met
     - 0, 0

The two repair rounds removed 35 chained buffers, put a buffer beside 45
weak drivers and added no clock delay buffer, and the final layout holds 15
hold buffers more than the routed one. The worst hold at the start of round
2 was +0.018 ns, below the 0.05 ns margin, and the repair raised it.

Sign-off
--------

The sign-off inside ``make signoff`` ended in SIGNOFF FAIL with 28 checks
passed, the mutants open, and one failure: ``record``, because
runs/signoff.csv still held ``rc1``'s figures::

    FAIL  record       14 of 17 items passed, 0 s
            fail cell_area_um2: 1.3886e+06, recorded as 1.4484e+06 (within 2.9e+04)
            fail excepted_endpoints: 1822, recorded as 1826 (within 0.02)
            fail power_mw: 51.646, recorded as 54.71 (within 1.09)

The whole sign-off was then run again on the same database with
``--record``, which wrote runs/signoff.csv, and ended in SIGNOFF OPEN: 28 checks passed, the mutants open, and the
record written rather than compared. Its figures equal those of the first
run.
The excepted endpoints are the registers that the reset and ring crossing
exceptions cover. They read 1,846 in ``c2`` and 1,822 in ``c3`` against
1,826 in ``rc1``, with the same constraints. The differences are antenna
diodes on the reset nets (record *Hand-off budget and excepted endpoints, runs
rc1 and c3*).

The project's scripts passed on ``c3``: floorplan check 28 of 28 (worst
region 0.54, 0.65 after growth), clock report 0 over limit, every clock
domain pair timed, scan shift through 11,021 flops on eight chains, the
four-state reset check, the hand-off views and their cross-check.

Rebuild from a clean checkout, run c4
-------------------------------------

Run ``c4``, a fresh clone of 8225c6d (the release commit: flow, constraints
and RTL of 3d12396, with the clock tree script restyled) with an empty build
folder, ran ``make signoff`` end to end in 123 minutes, on a machine that
also ran other work from its 20th minute. Sign-off compared its figures with
runs/signoff.csv, which holds ``c3``'s::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN spr_slice (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Every project script of ``make signoff`` passed and the make ended with exit
0. Its routed setup before the ECO was -0.7126 ns, as in ``c3``, the ECO met
at the start of its round 3, and every figure of sign-off's report (cells,
area, power by group, slack per mode and corner, clock pin slew, IR drop,
wire and vias, DRC) equals ``c3``'s.

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rc1`` (1.0)
     - ``c3`` (1.1)
     - limit or target of 1.1
   * - standard cells in the layout
     - 71,652
     - 68,483
     - at most 69,500
   * - hold buffers in the layout
     - 2,943
     - 39
     - reported
   * - cell area
     - 1,448,377 um2
     - 1,388,644 um2
     - at most 1,415,000 um2
   * - power on the workload, typical
     - 54.71 mW
     - 51.65 mW
     - at most 53.5 mW
   * - clock network power
     - 22.10 mW
     - 19.30 mW
     -
   * - setup, func, slow
     - +0.068 ns
     - +0.037 ns
     - not negative
   * - worst hold (shift, fast)
     - +0.040 ns
     - +0.041 ns
     - not negative
   * - clk_core skew, func and shift, slow
     - 0.533 and 0.574 ns
     - 0.516 and 0.516 ns
     - at most 0.6 ns
   * - latest insertion, slow
     - 2.277 ns
     - 2.185 ns
     - at most 2.7 ns
   * - divided clocks against clk_core, slow
     - 0.506 ns
     - 0.502 ns
     - at most 0.6 ns
   * - clock pin slew at typical
     - 75.0 ps
     - 81.2 ps
     - at most 150 ps
   * - tree pins over 150 ps at slow
     - 22, worst 0.459 ns
     - 12, worst 0.194 ns
     - plan's budget, not a sign-off limit
   * - IR drop
     - 0.151%
     - 0.084%
     - at most 3%
   * - routed wire, vias
     - 8,934,290 um, 622,860
     - 8,812,132 um, 604,760
     -
   * - ECO clock delay buffers
     - 137
     - 0
     -

Every check that 1.0 met is met by 1.1. The setup margin is 31 ps smaller
and the clock pin slew at typical 6 ps higher, both within their limits.
