include = "signoff/spr_slice.limits.toml"
design = "design.json"

# The layout after the timing ECO (make eco), and the synthesis it started
# from. A flow variant other than base is named with -D layout=NAME_eco.
[vars]
layout = "base_eco"

[files]
synth = "build/flow/results/ihp-sg13g2/spr_slice/$layout/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/spr_slice/$layout/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/spr_slice/$layout/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spr_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spr_slice.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Shift mode runs every data port on clk_core at 40 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_2"
load_ff = 15

# Scan ports in func, where only the chain heads and tails see them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_2"
load_ff = 15

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"

# From the first line_start of the workload's line sequence to the end of its
# last output beat, read from the run by scripts/workload_window.sh. The memory
# load and the window fill before the lines leave the core idle, and a frame
# spends nearly all of its clk_core cycles in lines.
from_ns = 1113881.77
to_ns = 1296728.73

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a two-flop reset synchronizer in each domain, and the memory logic's copy is asserted synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_request", "u_registers.command_acknowledge", "u_registers.command_done", "u_clock.u_core_reset.rst_n_out"]
modes = ["func"]
reason = "four-phase request and acknowledge between clk_ring and clk_core, the core's completion toggle, and the core's reset state seen by the ring node, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_write", "u_ring.command_address", "u_ring.command_data", "u_registers.response_data", "u_registers.finished_address"]
modes = ["func"]
reason = "the held command is taken on the synchronized request and does not change while its handshake is open, and the read result and finished address are recorded on a change of the synchronized completion toggle and do not change again before the next command's handshake"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode scan_mode bypasses the reset synchronizers, so the tester drives both resets directly and holds them inactive while it shifts"

# Coverage
[[coverage.exclude]]
module = "spr_fetch"
text = ["end else if (line_abort) begin"]
reason = "line control raises line_abort only together with line_go, frame_go or a cleared run, and the branches above take each of those first"

# The kit's extra rules take over an hour on this die and a release leaves
# them out above 10,000 cells. They passed on the first routed layout (run
# base, 74 minutes of DRC).
[decks]
extra_rules = false
