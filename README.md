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

The design is **not signed off**. Its final database is run `rc1`, a rebuild
from a clean checkout (flow variant `base`, ECO variant `base_eco`), which
one `make signoff` from a clean checkout of the release commit repeated
exactly (run `rc2`).
The whole sign-off of it, `signoff run signoff/spr_slice.toml -D layout=base_eco`, ends in
SIGNOFF OPEN. Every timing, electrical, physical and logic check passes,
and the one open item is the mutant score, 25 of 30 against 26, listed in
signoff/pending. The project's own scripts pass on the same database.

## Targets and results

Figures come from run `rc1` (RTL at 99313a6, flow stages up to GDS at
2d53bd5, ECO and scripts at 17ca707): its whole sign-off with `--record`
(runs/signoff.csv) and the project's scripts as `make signoff` ran them. Bench figures are
sign-off's bench on the same RTL.

| target | limit | measured | source |
| --- | --- | --- | --- |
| line_start to last beat (`bench_line_cycles`) | at most 1100 cycles | 1041 | sign-off bench, `workload` |
| line_start to first beat (`bench_first_beat_cycles`) | at most 24 cycles | 21 | sign-off bench, `workload` and `phases` |
| throughput | 1,024 subpixels a line | 256 beats a line, no gap with the steepest supported mesh | bench `workload` |
| div_sync mid-line, phases realigned, latency bounded | every offset | clk_half on edge n+2, clk_quarter on n+4, first beats 20 to 23 cycles | bench `div_sync`, record *div_sync realignment in RTL simulation* |
| slack per clock-domain pair | both corners, both modes | every pair timed, none negative | `make domain-slack`, record *Slack by clock domain pair, run rc1* |
| setup, func, slow corner | not negative | +0.068 ns | `rc1`, sign-off |
| hold, both modes, every corner | not negative | +0.040 ns (shift, fast) | `rc1`, sign-off |
| insertion delay per functional clock, slow | at most 2.7 ns | 2.236 ns latest in func, 2.277 ns in shift | `rc1`, `make clock-report` |
| insertion delay per functional clock, fast | at most 2.7 ns | 1.036 ns latest in func, 1.107 ns in shift | `rc1`, `make clock-report` |
| clk_core skew, func, slow | at most 0.6 ns | 0.533 ns | `rc1`, `make clock-report` |
| clk_core skew, shift, slow | at most 0.6 ns | 0.574 ns | `rc1`, `make clock-report` |
| divided clocks against clk_core, slow | at most 0.6 ns | 0.506 ns (clk_half), 0.427 ns (clk_quarter) | `rc1`, `make clock-report` |
| clock pin slew at typical | at most 150 ps | 75.0 ps | `rc1`, sign-off |
| slew, load and fanout | Liberty and SDC limits | no pin over | `rc1`, sign-off |
| DRC, LVS, antennas | clean | pass (main rules) | `rc1`, sign-off |
| IR drop per rail | at most 3% | 0.151% on VDD, 0.081% on VSS | `rc1`, sign-off |
| power | recorded | 54.7 mW on the workload at typical | `rc1`, sign-off |
| equivalence with synthesis and with the RTL | proved | pass, with 151 filter compare points checked by 20,000 random cycles rather than proved | `rc1`, sign-off |
| core utilization and regional density | 53% outline, 65% after growth | 58.1% at placement, worst region 0.54 (0.65 after growth) | `rc1`, `make check-floorplan` |
| coverage | 90% of lines and branches | 100% and 100%, one reasoned exclusion | sign-off coverage |
| mutants caught | 26 of 30 | 25 of 30 | sign-off mutants |
| scan chains | eight, shifted through | eight chains of 11,021 flops, no mismatch | `rc1`, `make scan-shift` |
| control outputs after reset | never unknown | no unknown output | `rc1`, `make reset-xcheck` |
| hand-off views | written and consistent | every port within 0.1 ps of the block's constraints, latencies within 1 ps of the clock report | `rc1`, `make handoff-check` |
| cell count | about 54,000 logic cells (limit 64,000) | 54,266 at synthesis, 71,652 in the layout | `rc1`, sign-off size |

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
- The flow inserts about 2,100 hold buffers on scan inputs after the clock
  tree (run `g3`, reproduced by `rc1`), because with both corners in one
  session the divided clocks take the slow corner's latency at the fast one.
  One corner at a time the tree has no such hold miss.
- The ring tree spreads 0.561 ns in shift at the slow corner. The clk_core
  skew in shift is met by clock delays that the ECO adds in front of the
  earliest registers, not by the tree builder.
- In shift, the constraints' hold exception from `rst_n` and `ring_rst_n`
  rests on the test protocol, which holds both resets high while `scan_en` is
  high. No check enforces it. In func mode `make check-reset-inputs` shows
  that the two inputs reach only reset synchronizers.
- The fetch unit's `line_abort` branch cannot be reached and is excluded
  from coverage with its reason.

## Release 1.0

Release 1.0 of `spr_slice` is the slice described above, handed over as GDS
with the memories merged, a LEF abstract, Liberty models for each mode and
corner with the clock latencies as built, the netlist, SPEF at each corner,
standalone SDC files for each mode and corner, and the pin order
(`make handoff`, doc/integration.rst).

Its sign-off verdict is SIGNOFF OPEN, so the block is not signed off. The
layout of run `rc1` meets every timing, electrical, physical and logic check
in both modes at every corner (setup +0.068 ns, hold +0.040 ns, clk_core skew
0.574 ns in shift), and the project's scripts pass on it. The mutant score,
25 of 30 against 26, is open with its reasons in signoff/pending, and
`signoff run --release` was therefore not run.

The release commit is a1c3a33. `make signoff` in a fresh clone of it, with
an empty build folder, ran end to end in 121 minutes (run `rc2`) and gave the
same database and figures as `rc1` and SIGNOFF OPEN with only the mutants
open. Both runs are recorded in *Clean rebuild and sign-off, run rc1* under
runs/. Later commits change records and documents only.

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
if any of them fails. For run `rc2` it took 121 minutes, with placement on
four threads and routing on eight. A flow variant other than `base` is chosen with
`FLOW_VARIANT=NAME`, and sign-off then reads `-D layout=NAME_eco`.

## Test command

```
make check
```

This regenerates the test cases and compares them with the committed ones,
runs the two reset checks and the divider proof with their bad cases, runs
`signoff` on the lock, design, testbench, coverage and mutants beside the
flow, takes the flow through global placement with its constraint, macro and
supply checks on a legalized copy, runs `signoff --early` on the global
placement, and runs the floorplan check and its bad case. CI runs the same
command through `.ci/run` (about 5 minutes).
