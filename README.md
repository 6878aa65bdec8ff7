# Tucuman-SPR slice

`spr_slice` is the subpixel rendering slice of a VR micro-OLED display
driver. It resamples a frame rendered at 1280 x 1280 to the physical subpixel
positions of half of a 1024 x 1024 diamond panel, through a lens-distortion and
chromatic-aberration mesh and a separable 4 x 3 polyphase filter (`V_TAPS` = 3), and sends
four 10-bit subpixels per 27 MHz beat. It is one flat IHP SG13G2 block with
nine single-port SRAMs, running at 108 MHz (`clk_core`) with 54 and 27 MHz
clocks gated from it on the block and a 20 MHz configuration ring, in a
functional and a scan shift mode.

![Routed layout](runs/final.png)

The design is **not signed off**. Its final database is run `c3`, release
1.1, built by `make signoff` from a clean checkout that was brought to the
ECO's last fix before the ECO began (flow variant `base`, ECO variant
`base_eco`), and rebuilt with equal figures by run `c4` from a clean
checkout of the release commit. The main branch has since changed the clock
tree, and its own clean rebuild, run `c6`, is described under *After release
1.1*. The whole sign-off of it ends in SIGNOFF OPEN: every
timing, electrical, physical and logic check passes, and the one open item is
the mutant score, 25 of 30 against 26, listed in signoff/pending. The
project's own scripts pass on the same database.

## Targets and results

Figures are release 1.1's and come from run `c3` (RTL at 99313a6, flow at
f19c4f4, ECO at 3d12396): its whole sign-off with `--record` (runs/signoff.csv
as committed in 8225c6d) and the project's scripts as `make signoff` ran
them. The main branch's figures are under *After release 1.1*. Bench figures are sign-off's
bench on the same RTL.

| target | limit | measured | source |
| --- | --- | --- | --- |
| line_start to last beat (`bench_line_cycles`) | at most 1100 cycles | 1041 | sign-off bench, `workload` |
| line_start to first beat (`bench_first_beat_cycles`) | at most 24 cycles | 21 | sign-off bench, `workload` and `phases` |
| throughput | 1,024 subpixels a line | 256 beats a line, no gap with the steepest supported mesh | bench `workload` |
| div_sync mid-line, phases realigned, latency bounded | every offset | clk_half on edge n+2, clk_quarter on n+4, first beats 20 to 23 cycles | bench `div_sync`, record *div_sync realignment in RTL simulation* |
| slack per clock-domain pair | both corners, both modes | every pair timed, none negative | `make domain-slack`, record *Slack by clock domain pair, run c3* |
| setup, func, slow corner | not negative | +0.037 ns | `c3`, sign-off |
| hold, both modes, every corner | not negative | +0.041 ns (shift, fast) | `c3`, sign-off |
| insertion delay per functional clock, slow | at most 2.7 ns | 2.185 ns latest in func and in shift | `c3`, `make clock-report` |
| insertion delay per functional clock, fast | at most 2.7 ns | 1.015 ns latest in func and in shift | `c3`, `make clock-report` |
| clk_core skew, func, slow | at most 0.6 ns | 0.516 ns | `c3`, `make clock-report` |
| clk_core skew, shift, slow | at most 0.6 ns | 0.516 ns, no ECO clock delays | `c3`, `make clock-report` |
| divided clocks against clk_core, slow | at most 0.6 ns | 0.502 ns (clk_half), 0.408 ns (clk_quarter) | `c3`, `make clock-report` |
| clock pin slew at typical | at most 150 ps | 81.2 ps | `c3`, sign-off |
| slew, load and fanout | Liberty and SDC limits | no pin over | `c3`, sign-off |
| DRC, LVS, antennas | clean | pass (main rules) | `c3`, sign-off |
| IR drop per rail | at most 3% | 0.084% | `c3`, sign-off |
| power | at most 53.5 mW (release 1.1) | 51.6 mW on the workload at typical | `c3`, sign-off |
| equivalence with synthesis and with the RTL | proved | pass, with 144 filter compare points checked by 20,000 random cycles rather than proved | `c3`, sign-off |
| core utilization and regional density | 53% outline, 65% after growth | 58.1% at placement, worst region 0.54 (0.65 after growth) | `c3`, `make check-floorplan` |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | sign-off coverage |
| mutants caught | 26 of 30 | 25 of 30 | sign-off mutants |
| scan chains | eight, shifted through | eight chains of 11,021 flops, no mismatch | `c3`, `make scan-shift` |
| control outputs after reset | never unknown | no unknown output | `c3`, `make reset-xcheck` |
| hand-off views | written and consistent | every port within 0.1 ps of the block's constraints, latencies within 1 ps of the clock report | `c3`, `make handoff-check` |
| cell count | about 54,000 logic cells (limit 64,000); at most 69,500 in the layout (release 1.1) | 54,266 at synthesis, 68,483 in the layout | `c3`, sign-off size |
| cell area | at most 1,415,000 um2 (release 1.1) | 1,388,644 um2 | `c3`, sign-off |

## What is open

- **Mutants.** 25 of 30 drawn mutants are caught, one short of the bar. The
  five survivors change no port output within the specification's limits,
  each with its reasoning in signoff/pending. Mutant 29's RTL gave the same
  port traces as the design in all twelve bench runs, and mutant 5's did at
  the specified ring rate with either reset in each cycle of a handshake.
- The testbench runs the ring clock at 20 ns, faster than its 50 ns, except in
  `workload`. At 2 ns, in the `errors` run's back-to-back writes, a
  minimum-length ring reset is shorter than the core's handshake, and the
  design then reports a wrong last-finished address. The bench does not check
  that case, which lies outside the specification.
- At the slow corner, 12 clock-tree pins of release 1.1's layout read more
  than 150 ps of slew (worst 0.194 ns, none at the fast corner), on long
  tree nets without the wide rule, the entry net and one column driver. The
  main branch fixes them in the tree and states the limit in the
  constraints (run `c6`: none over, worst 0.144 ns), but is not released
  (*After release 1.1*; record *Clock-path slew on the routed tree*).
- The routed layout still reads -0.713 ns of setup before the ECO (-0.986 ns
  on the main branch's run `c6`), and the ECO needs its rounds to close it. The worst path runs through fanout
  buffers of the smallest size that the estimates before routing read as
  fast enough (record *Weak drivers buffered before routing*).
- Clock gating in the RTL, which holds most of the remaining power, was not
  attempted (record *Power by unit, runs rc1 and c3*).
- At the slow corner the hold slack of `pix_ready` fell from 2.48 ns (rc1)
  to 0.74 ns (c3), because rc1's hold repair had put three delay cells
  (1.78 ns) on that path and c3's one-corner sessions put none; its budget
  and reference did not move, and at the fast corner it keeps 0.24 ns.
  Sign-off's excepted endpoints (1,826 in rc1, 1,822 in c3) count endpoint
  pins, and the difference is antenna diodes on the reset nets only (record
  *Hand-off budget and excepted endpoints, runs rc1 and c3*).
- In shift, the constraints' hold exception from `rst_n` and `ring_rst_n`
  rests on the test protocol, which holds both resets high while `scan_en` is
  high. No check enforces it. In func mode `make check-reset-inputs` shows
  that the two inputs reach only reset synchronizers.
- The fetch unit's `line_abort` branch cannot be reached and is excluded
  from coverage with its reason.

## Release 1.1

Release 1.1 is the same RTL (99313a6) and the same placement as 1.0, with
area and power recovered in the flow:

- Hold is repaired after the tree in four sessions of one corner and mode
  each. The tree and global-route stages, which load both corners, had bought
  about 2,800 hold buffers for misses that sign-off does not see (record *Hold
  repair one corner at a time*).
- The ring tree is built in two halves around the middle of its registers,
  and the tree meets the shift skew itself, so the ECO adds no clock delay
  buffers. Each tree stage takes the smallest buffer within 15 ps of the best
  delay (record *Ring tree, stage sizing and clock slew*).
- Gates with no stronger size that drive long wires are buffered before
  routing (record *Weak drivers buffered before routing*).
- The ECO sizes up an output port's buffer over its load limit.

| figure | 1.0 (`rc1`) | 1.1 (`c3`) | target of 1.1 |
| --- | --- | --- | --- |
| standard cells in the layout, fill and taps aside | 71,652 | 68,483 | at most 69,500 |
| hold buffers in the layout | 2,943 | 39 | reported; each repairs a real miss at the fast corner within the 0.05 ns margin |
| cell area (sign-off `cell_area_um2`) | 1,448,377 um2 | 1,388,644 um2 | at most 1,415,000 um2 |
| power on the workload at typical | 54.7 mW | 51.6 mW | at most 53.5 mW |
| setup, func, slow | +0.068 ns | +0.037 ns | not negative |
| worst hold | +0.040 ns | +0.041 ns | not negative |
| clk_core skew in shift, slow | 0.574 ns after 137 ECO clock delays | 0.516 ns, none | at most 0.6 ns |

Every target of the table is met, and every check that 1.0 met is met by
1.1 (record *Clean rebuild of release 1.1*).

Its verdict is SIGNOFF OPEN, with the mutant score as the one open item, so
the block is not signed off. Release 1.1 is commit 8225c6d: its flow,
constraints and RTL are those of 3d12396, and later commits up to 8225c6d
change records, documents and the layout of flow/scripts/clock_tree.tcl
(procs used once inlined, shorter comments), whose tree on rc1's placement is
byte-identical to 3d12396's. Run `c4`, a fresh clone of 8225c6d with an
empty build folder, ran `make signoff` end to end in 123 minutes: sign-off
ended in SIGNOFF OPEN with 29 checks passed (the record check among them)
and only the mutants open, every project script that `make signoff` runs
passed, and every sign-off figure equals run `c3`'s (record *Clean rebuild of
release 1.1*).

## After release 1.1

Commit 812590a changes the clock tree: every tree net longer than 300 um
takes the wide rule, each quarter of the spine feeds eight or sixteen
columns, and a repeater splits any tree wire over 1,000 um. The constraints
now limit clock-path slew to 150 ps, which the clock report reads. Run `c6`,
a fresh clone of 812590a, ran `make signoff` end to end in 130 minutes.
Every project script passed, and sign-off failed only on the record check:
its excepted endpoint count read 1,870 against the recorded 1,822 (2%
allowed). The count includes antenna diodes on the reset nets, and those
differ (44 against 20) while the registers and gates are the same. The whole
sign-off was run again on the same database with `--record`, which wrote
runs/signoff.csv and ended in SIGNOFF OPEN with only the mutants open
(record *Clock-path slew on the routed tree*).

| figure | 1.1 (`c3`, `c4`) | main (`c6`) |
| --- | --- | --- |
| standard cells in the layout, fill and taps aside | 68,483 | 68,882 |
| cell area | 1,388,644 um2 | 1,391,687 um2 |
| power on the workload at typical | 51.6 mW | 52.3 mW |
| setup, func, slow | +0.037 ns | +0.061 ns |
| worst hold (shift, fast) | +0.041 ns | +0.032 ns |
| clk_core skew, func and shift, slow | 0.516 ns | 0.541 ns |
| latest clk_core insertion, slow | 2.185 ns | 2.222 ns |
| tree pins over 150 ps of slew, slow | 12 (worst 0.194 ns) | none (worst 0.144 ns) |

The main branch meets every target of release 1.1 and every limit of 1.0.
It is not a release: no `make signoff` of it has yet passed in one run
against its own record.

## Release 1.0

Release 1.0 is commit a1c3a33, whose final database was run `rc1` (54.7 mW,
71,652 cells, 1,448,377 um2, setup +0.068 ns, hold +0.040 ns). It rebuilds
from a clean clone of that commit with `make signoff`, which took 121 minutes
for run `rc2` and gave the same database and figures as `rc1` (record *Clean
rebuild and sign-off, run rc1*).

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, top `spr_slice` |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks, clock tree and ECO |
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
pair, scan shift, reset check, hand-off views and their cross-check), and fails
if any of them fails. For run `c3` it took 132 minutes, with placement on
four threads and routing on eight. A flow variant other than `base` is chosen with
`FLOW_VARIANT=NAME`, and sign-off then reads `-D layout=NAME_eco`.

## Test command

```
make check
```

This regenerates the test cases and compares them with the committed ones,
runs the two reset checks, the divider proof and the power-by-unit table
with their bad cases, runs
`signoff` on the lock, design, testbench, coverage and mutants beside the
flow, takes the flow through global placement with its constraint, macro and
supply checks on a legalized copy, runs `signoff --early` on the global
placement, and runs the floorplan check and its bad case. CI runs the same
command through `.ci/run` (about 5 minutes).
