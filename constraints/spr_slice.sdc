# spr_slice constraints for the func and shift modes

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "spr_slice.sdc: unknown mode $mode"
}

# Clock roots
# clk_half and clk_quarter are clk_core pulses passed by clock gates on the
# clk_core tree. The flow may clone a gate for each region of the strip, and
# every copy carries the same clock.
set core_root [get_ports clk_core]
set half_root [get_pins -quiet u_clock.u_half_gate.u_cell*/GCLK]
set quarter_root [get_pins -quiet u_clock.u_quarter_gate.u_cell*/GCLK]
if {[llength $half_root] == 0 || [llength $quarter_root] == 0} {
    error "spr_slice.sdc: divided clock gates not found"
}

# clk_core
if {$mode eq "func"} {
    create_clock -name clk_core -period 9.259 $core_root
    set_clock_uncertainty -setup 0.278 [get_clocks clk_core]
} else {
    create_clock -name clk_core -period 40.0 $core_root
    set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_half and clk_quarter
# Each gate passes one clk_core high phase in every two or four periods. In
# shift the test enable holds the gates open and clk_core runs through them.
if {$mode eq "func"} {
    create_generated_clock -name clk_half -source $core_root -edges {1 2 5} $half_root
    set_clock_uncertainty -setup 0.556 [get_clocks clk_half]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_half]

    create_generated_clock -name clk_quarter -source $core_root -edges {1 2 9} $quarter_root
    set_clock_uncertainty -setup 1.111 [get_clocks clk_quarter]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_quarter]
}

# clk_ring
if {$mode eq "func"} {
    create_clock -name clk_ring -period 50.0 [get_ports clk_ring]
    set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
    set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Clock-path slew
set_max_transition 0.150 -clock_path [all_clocks]

# Test mode
# scan_mode selects clk_core at the ring clock's mux and bypasses the reset
# synchronizers, so it is held per mode. scan_en opens every clock gate in
# shift.
set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_mode]

# The timer's clock network ignores case analysis, so clk_core would also be
# seen on every clk_ring register through the ring mux's shift input. That arc
# is cut by name in func, where scan_mode already holds it off.
if {$mode eq "func"} {
    set_disable_timing -from A1 -to X [get_cells u_clock.u_ring_mux.u_cell]
}

# The flow leaves scan_en free so that the shift paths get hold repair in the
# functional run. Sign-off holds it per mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

set pixel_inputs [get_ports {pix_data[*] pix_valid}]
set strobe_inputs [get_ports {line_start frame_start div_sync}]
set subpixel_outputs [get_ports {out_data[*] out_valid out_line}]
set test_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set reset_inputs [get_ports {rst_n ring_rst_n}]

if {$mode eq "func"} {
    # Pixel input on clk_half
    set half_arrival [at_mean_arrival clk_half]
    set_input_delay {*}$half_arrival -max 8.3 $pixel_inputs
    set_input_delay {*}$half_arrival -min 0.0 $pixel_inputs
    set_output_delay {*}$half_arrival -max 7.4 [get_ports pix_ready]
    set_output_delay {*}$half_arrival -min 0.0 [get_ports pix_ready]

    # Strobes on clk_core
    set core_arrival [at_mean_arrival clk_core]
    set_input_delay {*}$core_arrival -max 4.2 $strobe_inputs
    set_input_delay {*}$core_arrival -min 0.0 $strobe_inputs

    # Subpixel output on clk_quarter
    set quarter_arrival [at_mean_arrival clk_quarter]
    set_output_delay {*}$quarter_arrival -max 14.8 $subpixel_outputs
    set_output_delay {*}$quarter_arrival -min 0.0 $subpixel_outputs

    # Ring on clk_ring
    set ring_arrival [at_mean_arrival clk_ring]
    set_input_delay {*}$ring_arrival -max 22.5 [get_ports {ring_in[*]}]
    set_input_delay {*}$ring_arrival -min 0.0 [get_ports {ring_in[*]}]
    set_output_delay {*}$ring_arrival -max 22.5 [get_ports {ring_out[*]}]
    set_output_delay {*}$ring_arrival -min 0.0 [get_ports {ring_out[*]}]

    # Test ports
    # Scan ports get 30% of the mode's clk_core period each way, except
    # scan_in. Its SCD setup arcs have no scan_en condition, so they stay timed
    # in func, where the falling-edge chain heads leave it half a period. We
    # give it 1.0 ns so that the chain heads need no exception.
    set_input_delay {*}$core_arrival -max 2.8 [get_ports {scan_mode scan_en}]
    set_input_delay {*}$core_arrival -max 1.0 [get_ports {scan_in[*]}]
    set_input_delay {*}$core_arrival -min 0.0 $test_inputs
    set_output_delay {*}$core_arrival -max 2.8 [get_ports {scan_out[*]}]
    set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]
} else {
    # Every data port on clk_core
    # In shift every register runs on clk_core, so each data port gets 30% of
    # the 40 ns period on the tester's clock.
    set core_arrival [at_mean_arrival clk_core]
    set shift_inputs [concat $pixel_inputs $strobe_inputs $test_inputs [get_ports {ring_in[*]}]]
    set shift_outputs [concat $subpixel_outputs [get_ports {pix_ready ring_out[*] scan_out[*]}]]
    set_input_delay {*}$core_arrival -max 12.0 $shift_inputs
    set_input_delay {*}$core_arrival -min 0.0 $shift_inputs
    set_output_delay {*}$core_arrival -max 12.0 $shift_outputs
    set_output_delay {*}$core_arrival -min 0.0 $shift_outputs
}

# Asynchronous resets
# rst_n and ring_rst_n are asserted asynchronously and released through a
# synchronizer in each domain. We bound the assertion to one clk_core period
# so that every domain enters reset in the same cycle, and drop the removal
# check because the release is synchronized. In shift the synchronizers are
# bypassed and every register runs on the 40 ns test clock, so the bound is
# that period.
set reset_bound [expr {$mode eq "func" ? 9.259 : 40.0}]
set_input_delay -clock clk_core 0.0 $reset_inputs
set_max_delay $reset_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Ring crossings
# Commands cross by a four-phase request and acknowledge through two-flop
# synchronizers, and the held command, address and data are the qualified
# data. They must settle within one clk_core period of the request, the
# shortest time between a change and its use on the far side. Hold is not
# meaningful on these paths. The divided clocks have no functional path to
# the ring, but a scan chain can step between their registers and the ring
# node's, and those SCD arcs stay timed in func, so they get the same bound.
if {$mode eq "func"} {
    set core_clocks [get_clocks {clk_core clk_half clk_quarter}]
    set_max_delay 9.259 -ignore_clock_latency -from [get_clocks clk_ring] -to $core_clocks
    set_false_path -hold -from [get_clocks clk_ring] -to $core_clocks
    set_max_delay 9.259 -ignore_clock_latency -from $core_clocks -to [get_clocks clk_ring]
    set_false_path -hold -from $core_clocks -to [get_clocks clk_ring]
}

# Scan enable in the flow
# With scan_en free, the flow would time its 10,845 enable pins at the
# functional period and spend setup repair on them. Sign-off holds scan_en
# constant in both modes, so only its hold matters here, for the shift paths.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_false_path -setup -from [get_ports scan_en]
}
