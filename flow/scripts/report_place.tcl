# Timing of the placed spr_slice at the slow and fast corners

set results $::env(FLOW_RESULTS)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $results/3_place.odb
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
    read_liberty -corner slow build/flow/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast build/flow/lib/${master}_fast_1p32V_m55C.lib
}
read_sdc constraints/spr_slice.sdc
source [file join [file dirname [info script]] set_rc.tcl]
estimate_parasitics -placement

# Summary per corner and clock
# Path lists are read at once because the next search frees them. Totals
# count each failing endpoint once, at its worst path.
foreach corner {slow fast} {
    foreach check {max min} {
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
            incr failing
        }
        set worst 1e9
        foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
        puts [format "summary %s %s worst %.3f ns total %.2f ns failing %d" $corner \
            [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $failing]
    }
}
foreach clock {clk_core clk_half clk_quarter clk_ring} {
    set paths [find_timing_paths -path_delay max -scenes slow -path_group $clock -group_path_count 1]
    if {[llength $paths]} {
        puts [format "summary slow setup %s %.3f ns" $clock [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
}

# Worst setup endpoints and paths
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance input_pin fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3
report_design_area
