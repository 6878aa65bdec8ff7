# Tucuman-SPR slice

`spr_slice` is the subpixel rendering slice of a VR micro-OLED display
driver. It resamples a frame rendered at 1280 x 1280 to the physical subpixel
positions of half of a 1024 x 1024 diamond panel, through a lens-distortion and
chromatic-aberration mesh and a separable 4 x 3 polyphase filter, and sends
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
RESULTS_TABLE

## What is open

OPEN_LIST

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
