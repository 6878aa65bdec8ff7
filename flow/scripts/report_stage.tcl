# Timing, clocks and size of one stage of spr_slice at one corner

# Divided clocks take the wrong latency with several corners loaded, so each
# corner gets a session of its own. Routed databases are extracted with the
# flow's rules, earlier ones estimated.
set results $::env(FLOW_RESULTS)
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cell_view memory_view

read_db $results/$stage.odb
read_liberty $kit/lib/sg13g2_stdcell_$cell_view.lib
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
    read_liberty build/flow/lib/${master}_$memory_view.lib
}
set ::clock_tree_built [expr {![string match 3_* $stage]}]
read_sdc constraints/spr_slice.sdc
source [file join [file dirname [info script]] set_rc.tcl]
if {[string match 5_1_* $stage]} {
    estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match 6_* $stage]} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

# Slack per check and clock
foreach check {max min} {
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
        incr failing
    }
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
    puts [format "summary %s %s %s worst %.3f ns total %.2f ns failing %d" $stage $corner \
        [expr {$check eq "max" ? "setup" : "hold"}] $worst $total $failing]
    foreach clock [lsort [lmap clock [all_clocks] {sta::get_name $clock}]] {
        set paths [find_timing_paths -path_delay $check -path_group $clock -group_path_count 1]
        if {[llength $paths]} {
            puts [format "summary %s %s %s %s %.3f ns" $stage $corner \
                [expr {$check eq "max" ? "setup" : "hold"}] $clock [sta::time_sta_ui [[lindex $paths 0] slack]]]
        }
    }
}

# Clock arrival at the sinks, memories included
# A falling-edge register's clock pin rises half a period after the edge.
if {$::clock_tree_built} {
    set domains {}
    foreach clock [get_clocks *] {
        set name [sta::get_name $clock]
        set half_period [expr {[get_property $clock period] / 2.0}]
        set arrivals {}
        foreach {edge offset} [list -rise_clock 0.0 -fall_clock $half_period] {
            foreach pin [all_registers $edge $name -clock_pins] {
                foreach side {max min} {
                    set value [get_property $pin arrival_${side}_rise]
                    if {$value ne "" && abs($value) < 1e20} {
                        lappend arrivals [expr {$value - $offset}]
                    }
                }
            }
        }
        if {![llength $arrivals]} {
            puts "clock $stage $corner $name no sinks"
            continue
        }
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts [format "clock %s %s %s sinks %d earliest %.3f latest %.3f mean %.3f skew %.3f ns, register mean %.3f ns" \
            $stage $corner $name [expr {[llength $arrivals] / 2}] $low $high $mean [expr {$high - $low}] \
            [mean_clock_arrival $name]]
    }
}

# Size
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDefUnits]
puts [format "size %s cells %d area %.0f um2" $stage $cells [expr {$area / $dbu / $dbu}]]
report_design_area

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
