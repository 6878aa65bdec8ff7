Power by unit, runs rc1 and c3
==============================

Sign-off measures power on the bench's ``workload`` run at the typical
corner. For run ``rc1`` it read 54.71 mW, of which the clock network took
22.10 mW, the registers 28.49 mW, the combinational logic 3.86 mW and the
memories 0.26 mW. So nearly all of it sits in the clock and the registers,
and we split both by unit with scripts/power_by_unit.py (``make
power-by-unit``). The script reads sign-off's per-instance table, the final
netlist and the workload's activity. It charges each tree cell and clock gate
to the units of the register and memory clock pins below it, and it
reproduces sign-off's four groups exactly.

Where the power sits in rc1
---------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - registers (mW)
     - clock tree (mW)
     - combinational (mW)
     - total (mW)
   * - ``u_filter``
     - 824
     - 4.00
     - 2.28
     - 1.55
     - 7.83
   * - ``u_window``
     - 1,328
     - 3.95
     - 3.52
     - 0.09
     - 7.66
   * - ``u_position``
     - 1,863
     - 4.43
     - 2.60
     - 0.20
     - 7.23
   * - ``u_fetch`` lanes, each of three
     - 1,197 to 1,199
     - 3.02 to 3.05
     - 2.26 to 2.46
     - 0.13 to 0.20
     - 5.41 to 5.69
   * - ``u_coefficients``
     - 537
     - 2.48
     - 1.48
     - 0.02
     - 4.14
   * - ``u_writer``
     - 483
     - 1.10
     - 1.76
     - 0.41
     - 3.28
   * - all other units
     - 2,393
     - 3.43
     - 3.47
     - 1.08
     - 7.97
   * - total
     - 11,021
     - 28.49
     - 22.10
     - 3.86
     - 54.71

By cell, the tree's ``sg13g2_buf_4`` took 9.92 mW (2,076 cells), its
``buf_8`` 6.24 mW, the clock gates 2.00 mW, its ``buf_16`` 1.81 mW and the
ECO's 137 clock delay buffers 0.62 mW. The 2,224 leaf buffers drove 4.4 sinks
each on average. The 2,943 hold buffers took only 0.23 mW, since they sit on
scan inputs, which toggle with their data.

The workload is mostly idle. Its 140,876 clk_core cycles hold 18 lines, so a
register's Q stays unchanged on 97.4% of the edges that reach it, at about
43 fJ an edge. The filter, the coefficient pipeline and the common fetch
registers (1,647 registers) have no clock gate at all.

What we changed
---------------

Only the flow changed, since the RTL is frozen:

- Each tree stage takes the smallest buffer within 15 ps of the best delay
  (record *Ring tree, stage sizing and clock slew*). Most light leaves now get
  a ``buf_2`` in place of a ``buf_4``.
- The tree meets the shift skew itself, so the ECO adds no clock delay
  buffers.
- The tree stage no longer buys about 2,800 hold buffers for misses that
  sign-off does not see (record *Hold repair one corner at a time*).

Sign-off's power of run ``c3`` (release 1.1) on the same workload, against
``rc1``, by group and by clock cell (mW):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rc1``
     - ``c3``
   * - total
     - 54.71
     - 51.65
   * - clock network
     - 22.10
     - 19.30
   * - registers
     - 28.49
     - 28.45
   * - combinational
     - 3.86
     - 3.64
   * - memories
     - 0.26
     - 0.26
   * - tree ``buf_4`` (count)
     - 9.92 (2,076)
     - 7.94 (1,629)
   * - tree ``buf_8``
     - 6.24 (951)
     - 3.42 (486)
   * - tree ``buf_2``
     - 0.64 (209)
     - 3.51 (1,019)
   * - tree ``buf_16``
     - 1.81 (64)
     - 1.37 (41)
   * - tree ``buf_1``
     - 0.36 (163)
     - 0.58 (303)
   * - ECO clock delay buffers
     - 0.62 (137)
     - none
   * - clock gates
     - 2.00 (742)
     - 1.97 (742)

Nearly all of the 3.06 mW came from the clock network. About 950 tree
buffers are a size smaller under the new stage sizing, and the tree's own
buffers take 2.1 mW less (18.97 to 16.83 mW). The ECO's clock delays took
another 0.6 mW. Most units' share of the tree fell by 9 to 17%, for example
the window's from 3.52 to 2.91 mW and the filter's from 2.28 to 1.95 mW,
while the ring's rose from 0.16 to 0.18 mW with its extra stage. The
register power stayed, since every register is still clocked as before.

What was not done
-----------------

Clock gating in the RTL was not attempted. It would change frozen RTL and
bring the bench, coverage, mutants, equivalence and crossings round again.
The estimates from rc1's figures are an upper bound of 26.8 mW for stopping
every edge that leaves Q unchanged, about 2.6 mW for the 723 registers that
share a hold enable in groups of eight or more (mostly the packer, the fetch
lanes and the writer), and about 6.5 mW plus part of their tree for the
filter, coefficient and common fetch pipelines if each were gated by a line
enable. The last figure assumes that those pipelines hold nothing live
between lines, which was not checked in the RTL. No power run was made with
any of these changes. The activity covers the whole workload, so a window over
the lines alone was not measured either.
