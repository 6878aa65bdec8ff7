# Tucuman-SPR slice

`spr_slice` is the subpixel rendering slice of a VR micro-OLED display
driver. It resamples a frame rendered at 1280 x 1280 to the physical subpixel
positions of half of a 1024 x 1024 diamond panel, through a lens-distortion and
chromatic-aberration mesh and a separable 4 x 3 polyphase filter (`V_TAPS` = 3), and sends
four 10-bit subpixels per 27 MHz beat. It is one flat IHP SG13G2 block with
nine single-port SRAMs, running at 108 MHz (`clk_core`) with on-block divided
54 and 27 MHz clocks and a 20 MHz configuration ring, in a functional and a
scan shift mode.

![Placed layout](runs/placed.png)

The design is **not signed off**. It is at the placed trial netlist: the RTL
is complete at full size and passes its testbench under sign-off, and the
flow reaches detailed placement. Clock trees, routing and the full sign-off
run come next.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| line_start to last beat (`bench_line_cycles`) | at most 1100 cycles | 1043 (worst 1048 with gaps) | bench `workload`, signoff bench at fea1ccb |
| line_start to first beat (`bench_first_beat_cycles`) | at most 24 cycles | 23 (D = 20, so 20 to 23) | bench `workload` and `phases` |
| throughput | 1,024 subpixels a line | 256 beats a line, no gap with the steepest supported mesh | bench `workload` |
| div_sync mid-line, phases realigned, latency bounded | requirement 8 | passes from every offset | bench `div_sync` |
| placed setup slack, slow corner, 9.259 ns | no worse than -0.46 ns | -0.79 ns (TNS -1.97 ns) | flow `trial3` at fea1ccb, runs/ |
| regional density after 1.2 growth | at most 0.65 | 0.63 | flow `trial3` |
| utilization | 53% at the floorplan | 57.3% placed, core 5343 x 1066 um | flow `trial3` |
| cell count | about 32,000 | 50,497 logic cells at synthesis, 58,715 placed | flow `trial3` |
| mutants caught | 26 of 30, 14 of 20 in control | 25 of 30 | signoff mutants |
| insertion delay, skew, IR drop, setup and hold per domain pair | requirements 5, 6, 8 | not run: no clock tree or routing yet | |

## What is open

- Placed timing misses its bar by 0.33 ns at the green lane's look-ahead tag
  compare and the position generator's slope products.
- The logic is about 58% over the planned 32,000 cells, even at three
  vertical taps, mostly in the fetch lanes and the position generator.
- The mutant draw catches 25 of 30, one short of its bar. Four survivors sit
  in redundant logic that changes no output, and one in the lane look-ahead
  has no test yet (signoff/pending).
- Scan chains are not stitched, and no clock tree, routing, GDS or full
  sign-off run exists yet, so requirement 8's slack table and the clock
  targets are not measured.
- A `frame_start` exactly at a row boundary on slice 1 can let a late edge-fill
  word of the cut row count row 0 of the new frame as written. No test covers
  it yet.
- The run bit and the line strobes that feed the memory request logic are
  cleared asynchronously by `rst_n`, so a falling reset right at a clock edge
  can still leave a request register metastable for half a period.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, top `spr_slice` |
| `tb/`, `model/`, `tests/cases/` | testbench, bit-exact reference model, generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs, run records and the layout picture |

## Tools

The build needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Python 3 with NumPy, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off tool:
only its `SIGNOFF PASS` counts as signed off.

## Test command

```
make check
```

This regenerates the test cases and compares them with the committed ones,
runs `signoff` on the lock, design, testbench and mutants, takes the flow
through placement with its constraint, macro and supply checks, runs
`signoff --early` on the placed database, and runs the floorplan check and
its bad case. CI runs the same command through `.ci/run`.
