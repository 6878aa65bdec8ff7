# Branch matching below the trunk taps, ahead of the memory and root steps

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
worst_slack -max

# Register clock pins below a net, through buffers and nested clock gates
proc branch_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[branch_sinks $output]
            }
        } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
            lappend found {*}[branch_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isSequential]} {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc mean_arrival {pin_names} {
    set sum 0.0
    set count 0
    foreach name $pin_names {
        set pin [sta::find_pin $name]
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path ne "" && $path ne "NULL"} {
            set sum [expr {$sum + [$path arrival]}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count * 1e9 : 0.0}]
}

# Branches of each trunk
# A branch is a tap net, whose registers are matched at its output, or a
# clock gate on the trunk, matched at its clock pin. Within one clock the
# earlier branches get buffers up to the latest branch mean, at the slow
# corner, which the late arrivals of this session follow. We use buffers
# rather than delay cells because the leaf walk of the memory step passes
# only buffers, and buffers track the tree across corners.
set steps {sg13g2_buf_2 0.12}
set added 0
foreach clock {clk_core clk_half clk_quarter clk_ring} {
    set branches {}
    foreach inst [$block getInsts] {
        if {![string match ${clock}_trunk* [$inst getName]]} {
            continue
        }
        set output [[$inst findITerm X] getNet]
        if {[$output getName] in $::tap_nets} {
            lappend branches [list net [$output getName] [branch_sinks $output]]
        }
        foreach iterm [$output getITerms] {
            set load [$iterm getInst]
            if {![$iterm isOutputSignal] && [string match sg13g2_*lgcp* [[$load getMaster] getName]]} {
                lappend branches [list gate [$load getName] [branch_sinks [[$load findITerm GCLK] getNet]]]
            }
        }
    }
    set means {}
    foreach branch $branches {
        lappend means [mean_arrival [lindex $branch 2]]
    }
    set target [tcl::mathfunc::max {*}$means]
    foreach branch $branches mean $means {
        lassign $branch kind name
        set gap [expr {$target - $mean}]
        foreach {cell delay} $steps {
            while {$gap > 0.6 * $delay && $gap > 0.06} {
                incr added
                if {$kind eq "net"} {
                    set net $name
                    set driver [[[$block findNet $net] getFirstOutput] getInst]
                    insert_buffer -net $net -buffer_cell $cell -location [lmap value [$driver getLocation] {expr {$value / double([$block getDefUnits])}}] \
                        -buffer_name branch_match_$added -net_name branch_match_net_$added
                } else {
                    set clock_pin [[$block findInst $name] findITerm CLK]
                    set net [[$clock_pin getNet] getName]
                    insert_buffer -net $net -load_pins [sta::find_pin $name/CLK] -buffer_cell $cell \
                        -location [lmap value [[$block findInst $name] getLocation] {expr {$value / double([$block getDefUnits])}}] \
                        -buffer_name branch_match_$added -net_name branch_match_net_$added
                }
                set gap [expr {$gap - $delay}]
            }
        }
    }
    puts [format "clock_trunk_post: %s %d branches, means %.3f to %.3f ns" $clock [llength $branches] \
        [tcl::mathfunc::min {*}$means] $target]
}
puts "clock_trunk_post: $added matching cells"
estimate_parasitics -placement

# Root matching
# The shallower trees get buffers after their bypass mux until their mean
# register arrival at the slow corner meets the deepest, in two rounds from a
# session with the slow corner alone, since this one reads divided clocks
# early. The matching of the hook below then has no gap left to fill.
proc slow_means {} {
    set database $::env(RESULTS_DIR)/4_1_cts_trunk.odb
    write_db $database
    set script [file join [file dirname [info script]] clock_means.tcl]
    set output [exec env SPR_MATCH_DB=$database openroad -no_splash -exit -threads 4 $script 2>@1]
    file delete $database
    set means {}
    foreach line [split $output "\n"] {
        if {[regexp {^mean (\S+) (\S+)$} $line -> clock value]} {
            dict set means $clock $value
        }
    }
    return $means
}
for {set round 0} {$round < 2} {incr round} {
    set means [slow_means]
    set target [tcl::mathfunc::max {*}[dict values $means]]
    dict for {clock mean} $means {
        set mux_inst [$block findInst u_clock.u_[string range $clock 4 end]_mux.u_cell]
        set location [lmap value [$mux_inst getLocation] {expr {$value / double([$block getDefUnits])}}]
        set count [expr {int(round(($target - $mean) / 0.12))}]
        for {set index 0} {$index < $count} {incr index} {
            incr added
            insert_buffer -net [[[$mux_inst findITerm X] getNet] getName] -buffer_cell sg13g2_buf_2 -location $location \
                -buffer_name root_match_$added -net_name root_match_net_$added
        }
        puts [format "clock_trunk_post: round %d %s mean %.3f ns, target %.3f ns, %d buffers" $round $clock $mean $target $count]
    }
    estimate_parasitics -placement
}

source [file join [file dirname [info script]] cts.tcl]
