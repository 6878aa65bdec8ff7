# Tucuman-SPR slice

`spr_slice` is the subpixel rendering slice of a VR micro-OLED display
driver. It resamples a frame rendered at 1280 x 1280 to the physical subpixel
positions of half of a 1024 x 1024 diamond panel, through a lens-distortion and
chromatic-aberration mesh and a separable 4 x 3 polyphase filter (`V_TAPS` = 3), and sends
four 10-bit subpixels per 27 MHz beat. It is one flat IHP SG13G2 block with
nine single-port SRAMs, running at 108 MHz (`clk_core`) with 54 and 27 MHz
clocks gated from it on the block and a 20 MHz configuration ring, in a
functional and a scan shift mode.

![Routed layout of run c26](runs/final-c26.png)

The main branch is release 1.2's design with four repairs of what it does at
its ports: the line writer restarts correctly after any `frame_start`, the
first beat leaves within 24 cycles of `line_start` also when `div_sync`
stretches clk_quarter, the last finished command is reported after a ring
reset, and a COLLECT answer never mixes two commands (RTL at bf78482, record
*Frame restart, first beat under div_sync and ring completion*). Its layout
is run `c26`: one `make signoff` from a clean checkout with an empty build
folder, whose ECO, sign-off and project scripts ran at d9cfa9a (record
*Whole-block routing in the ECO, trial t12 and run c26*). The ECO now routes
the whole block afresh along the kept guides in each round, and met every
timing figure at its third round's measurement. Sign-off's own checks pass
on its final database: SIGNOFF PASS with 30 checks on a run against the
figures recorded from it (the run inside `make signoff` failed only its
record check, because the excepted-endpoint count moved from run `c17`'s
1,864 to 1,848). A second `make signoff` in the same build folder with
those figures committed (run `c27`, of 6cdb3c8; make rebuilt no stage up to
routing) ran the ECO again to the same final database, byte for byte, and
its sign-off ended in SIGNOFF PASS with 30 checks; that `make signoff`
passed end to end. In both runs every project script passes, the clock
report included: no clock-tree pin is over 150 ps at any corner or mode.

Release 1.2 (commit ea4873d, run `c15`) is the last release, and it has the
four defects above.

## Targets and results

Figures come from run `c26`: its whole sign-off and the project's scripts as
`make signoff` ran them. Bench figures are sign-off's bench on the same RTL
with the testbench of the landing commit.

| target | limit | measured | source |
| --- | --- | --- | --- |
| line_start to last beat (`bench_line_cycles`) | at most 1100 cycles | 1041 | sign-off bench, `workload` |
| line_start to first beat (`bench_first_beat_cycles`) | at most 24 cycles | 21 | sign-off bench, `workload` |
| line_start to first beat over every run, div_sync stretches included (`bench_max_first_beat_cycles`) | at most 24 cycles | 24 | sign-off bench, `div_sync` |
| throughput | 1,024 subpixels a line | 256 beats a line, no gap with the steepest supported mesh at `V_TAPS` = 3 | bench `workload` |
| div_sync mid-line, phases realigned, latency bounded | every offset | clk_half on edge n+2, clk_quarter on n+4; one div_sync on each edge from e0 to e0 + 23 in each clk_quarter phase, first beats 18 to 24 cycles | bench `div_sync`, record *Frame restart, first beat under div_sync and ring completion* |
| slack per clock-domain pair | both corners, both modes | every pair timed, none negative: worst setup +0.181 ns (clk_core, func, slow), worst hold +0.026 ns (clk_core, shift, fast) | `c26`, `make domain-slack`, record *Slack by clock domain pair, run c26* |
| setup, func, slow corner | not negative | +0.181 ns | `c26`, sign-off |
| setup before the ECO, func, slow (aim of 1.2) | at least -0.3 ns | -0.374 ns, **missed**; met after two ECO rounds of repairs | `c26`, ECO measurement |
| hold, both modes, every corner | not negative | +0.026 ns (shift, fast) | `c26`, sign-off |
| insertion delay per functional clock, slow | at most 2.7 ns | 2.236 ns latest in func and in shift | `c26`, `make clock-report` |
| insertion delay per functional clock, fast | at most 2.7 ns | 1.030 ns latest in func and in shift | `c26`, `make clock-report` |
| clk_core skew, func and shift, slow | at most 0.6 ns | 0.506 ns in func, 0.558 ns in shift | `c26`, `make clock-report` |
| divided clocks against clk_core, slow | at most 0.6 ns | 0.468 ns (clk_half), 0.469 ns (clk_quarter) | `c26`, `make clock-report` |
| tree pins over 150 ps of slew | none, at every corner and mode | none: worst 0.143 ns at slow, 0.085 ns at fast | `c26`, `make clock-report` |
| clock pin slew at typical | at most 150 ps | 88.6 ps | `c26`, sign-off |
| slew, load and fanout | Liberty and SDC limits | no pin over | `c26`, sign-off |
| DRC, LVS, antennas | clean | pass (main rules) | `c26`, sign-off |
| IR drop per rail | at most 3% | 0.084% | `c26`, sign-off |
| power over the lines at typical (1.2) | at most 79.44 mW, 10% below run `c6` | 83.63 mW, **missed** (three attempts, see below) | `c26`, sign-off |
| power over the whole workload at typical (1.2) | at most 51.65 mW | 38.68 mW | `c26`, `make power-whole` |
| equivalence with synthesis and with the RTL | proved | pass, filter compare points checked by random cycles rather than proved | `c26`, sign-off |
| core utilization and regional density | 53% outline, 65% after growth | 58.0% at placement, worst region 0.54 (0.65 after growth) | `c26`, `make check-floorplan` |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | sign-off coverage |
| mutants caught | 26 of 30, 20 of 20 in control logic | 27 of 30, 20 of 20 | sign-off mutants |
| scan chains | eight, shifted through | eight chains of 11,055 flops, no mismatch | `c26`, `make scan-shift` |
| control outputs after reset | never unknown | no unknown output | `c26`, `make reset-xcheck` |
| hand-off views | written and consistent | pins, constraints and clock latencies agree with the clock report | `c26`, `make handoff-check` |
| cell count | about 54,000 logic cells (limit 64,000); at most 69,500 in the layout (1.2) | 53,115 at synthesis, 69,000 in the layout | `c26`, sign-off size |
| cell area | at most 1,415,000 um2 (1.2) | 1,404,311 um2 | `c26`, sign-off |

## What is open

- **Power over the lines.** The aim of 10% below run `c6` (79.44 mW) is
  missed by three attempts: the datapath clock gates (`c9`, 80.85 mW), the
  same with the lane row-cache tags and read addresses gated (`a2`,
  81.34 mW), and local tree stages that may take a smaller buffer (`c13`,
  79.61 mW, not on the main branch: 16 ps of skew margin left). Release 1.2
  reads 81.46 mW, 7.7% below `c6`, and run `c26` 83.63 mW, 5.3% below. What limits it is mostly data: the
  registers (31.3 mW in sign-off's sequential group), the filter's multipliers and the
  coefficient memory reads (records *Power over the lines and clock gates in
  the RTL* and *Clock-tree sizing for power over the lines, trials t3 and run
  c13*).
- **Surviving mutants.** Three of the 30 drawn mutants survive; the bar of
  26 caught is met.
  They change no port output within the specification's limits: the slot
  wrap bit is constant at `V_TAPS` = 3, bit 38 of the vertical coefficient
  word is masked on every read, and the red lane's `same_word` compare is
  masked by the duplicate-tap flag.
- **Margins.** Hold at the fast corner in shift is +0.026 ns and setup at
  the slow corner +0.181 ns after the ECO. Setup before the ECO read
  -0.374 ns in `c26`, against the aim of -0.3 ns that release 1.2 met. The
  slowest clock-tree pin reads 0.143 ns at the slow corner against the
  150 ps limit, and clk_core's skew in shift 0.558 ns against 0.6 ns.
- The line after an overrun leaves its first beat within the specification's
  bound in every simulated case, but the number of gap beats such a line can
  hold is not bounded by a check.
- The testbench runs the ring clock at 20 ns, not 50 ns, except in
  `workload` and in the ring-reset and COLLECT checks of `reset_ring` and
  `errors`.
- In shift, the hold exception from `rst_n` and `ring_rst_n` rests on the
  test protocol holding both resets high while `scan_en` is high, and no
  check enforces it. In func, `make check-reset-inputs` shows that both
  inputs reach only reset synchronizers.
- Sign-off does not run the kit's extra DRC rules or its density rules on a
  design of over 10,000 cells, counts power without glitches (activity from
  a run without cell delays), and takes IR drop as static with ideal supplies
  at the TopMetal1 pins; none of these was run on release 1.2's layout or
  on run `c26`'s.
- The fetch unit's `line_abort` branch cannot be reached and is excluded from
  coverage with its reason.

The release notes, with what changed in each release, its figures and how to
rebuild it, are in *Release notes* under doc/.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, release notes (`releases.rst`) |
| `rtl/` | SystemVerilog, one module per file, top `spr_slice` |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, clock tree and ECO; `flow/trials/eco_spine_split.patch` is trial `t5`'s ECO patch, which the build and CI do not use and which applies with `git apply` to the flow of bf78482 |
| `scripts/` | the project's own checks and hand-off views |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The build needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3 with
NumPy, the IHP SG13G2 PDK in `$PDK_ROOT`, and the `signoff` command, which is
the project's sign-off tool: only its `SIGNOFF PASS` counts as signed off.

## Full rebuild

`make signoff` builds the layout from a clean checkout to GDS, runs the ECO
rounds (`make eco`), the whole `signoff` run and the project's own scripts (floorplan check, clock report, slack per domain
pair, scan shift, reset check, hand-off views and their cross-check, and
power over the whole workload), and fails
if any of them fails. For run `c26` it took 186 minutes, with placement on
four threads and routing on eight. A flow variant other than `base` is chosen with
`FLOW_VARIANT=NAME`, and sign-off then reads `-D layout=NAME_eco`.

## Test command

```
make check
```

This lints the RTL, regenerates the test cases and compares them with the
committed ones, runs the two reset checks, the divider proof and the
power-by-unit table with their bad cases, runs
`signoff` on the lock, design, testbench, coverage and mutants beside the
flow, takes the flow through global placement with its constraint, macro and
supply checks on a legalized copy, runs `signoff --early` on the global
placement, and runs the floorplan check and its bad case. CI runs the same
command through `.ci/run` (about 5 minutes).
