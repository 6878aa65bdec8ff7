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

The design is **not signed off**. The current release is 1.1 (commit
8225c6d, final database of run `c3`, rebuilt with equal figures by run `c4`),
whose whole sign-off ends in SIGNOFF OPEN with the mutant score (25 of 30
against 26) as its one open item.

The main branch has since added clock gates to the datapath RTL, measures
power over the workload's lines, and sizes weak fanout buffers before
routing. Run `c9`, a clean `make signoff` of that design, lowers power over
the lines from 88.27 to 80.85 mW and over the whole workload from 52.27 to
37.02 mW. Its sign-off failed only the record, which still held run `c6`'s
figures, and the whole sign-off run again on its database with `--record`
(which wrote runs/signoff.csv) ends in SIGNOFF PASS, the mutant score now
reading 26 of 30. Two of the project's own checks fail on `c9`, though: the
regional density at one memory's pins and the slew of one clock-tree net
(signoff/pending). So the design is not signed off and the main branch is
not a release. The release notes give its figures.

## Targets and results

Figures are release 1.1's and come from run `c3` (RTL at 99313a6, flow at
f19c4f4, ECO at 3d12396): its whole sign-off with `--record` (runs/signoff.csv
as committed in 8225c6d) and the project's scripts as `make signoff` ran
them. Bench figures are sign-off's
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

- **Mutants.** Release 1.1 catches 25 of 30 drawn mutants, one short of the
  bar. On the main branch's RTL the draw catches 26 of 30 (20 of 20 in
  control logic). Its four survivors change no port output within the
  specification's limits: the slot wrap bit is constant at `V_TAPS` = 3,
  bit 38 of the vertical coefficient word is masked on every read, the
  ring's acknowledge guard reloads only values held while the handshake is
  open, and the red lane's `same_word` compare is masked by the duplicate-tap
  flag.
- **Power over the lines.** The aim of 10% below run `c6` over the
  workload's lines (79.44 mW) is missed: 80.85 mW in `c9`, 80.93 mW in `c7`
  and 81.34 mW in `a2`, which also gated the lanes' row cache tags. What is
  left is mostly data: the filter's multipliers, the coefficient memory reads
  for every subpixel, and registers whose values repeat (record *Power over
  the lines and clock gates in the RTL*). A third attempt was not run.
- **Regional density and clock slew on the main branch.** On `c7` and `c9`
  one 50 um region at the blue even memory's pins reads 0.78 after growth
  against 0.65, and five pins of one `buf_2` tree net read 0.151 to 0.152 ns
  against 150 ps at the slow corner. The fixes tried were taken back: a
  wider placement spreading made run `c10`'s global route fail to converge,
  and a tighter tree sizing (run `c11`) moved the slew miss to the ring
  mux's output (signoff/pending). Release
  1.1's own layout has 12 tree pins over 150 ps (worst 0.194 ns), which the
  main branch's tree fixed from run `c6` on (record *Clock-path slew on the
  routed tree*).
- **Setup before the ECO.** The aim is -0.3 ns. Sizing weak fanout buffers
  at the tree stage brought `c6`'s placement from -0.986 to -0.336 ns (run
  `ft`) and the gated RTL from -0.915 ns (`c7`) to -0.536 ns (`c9`), with one
  ECO round of repairs. The worst path left runs through an `a221oi_1` on a
  long wire (record *Weak fanout buffers sized before routing, run ft*).
- The testbench runs the ring clock at 20 ns, not 50 ns, except in
  `workload`. At 2 ns, with the back-to-back writes of the `errors` run, a
  minimum-length ring reset is shorter than the core's handshake and the
  design reports a wrong last-finished address. That case lies outside the
  specification and is not checked.
- At the slow corner the hold slack of `pix_ready` fell from 2.48 ns (rc1) to
  0.74 ns (c3), because rc1's hold repair had put three delay cells
  (1.78 ns) on that path and c3's one-corner sessions put none. Its budget
  and reference are unchanged, and at fast it keeps 0.24 ns (record
  *Hand-off budget and excepted endpoints, runs rc1 and c3*).
- In shift, the hold exception from `rst_n` and `ring_rst_n` rests on the
  test protocol holding both resets high while `scan_en` is high, and no
  check enforces it. In func, `make check-reset-inputs` shows that both
  inputs reach only reset synchronizers.
- The fetch unit's `line_abort` branch cannot be reached and is excluded from
  coverage with its reason.
- `make lint` fails as committed, because Verilator cannot read the kit's
  cell models (their primitives have no instance names).

The release notes, with what changed in each release, its figures and how to
rebuild it, are in *Release notes* under doc/.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, release notes (`releases.rst`) |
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
