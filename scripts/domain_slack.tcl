# Worst setup and hold slack of each clock domain pair of spr_slice at one corner and mode

source [file join [file dirname [info script]] load_corner.tcl]
set failures {}

# Pairs that must be timed
# The SDC cuts hold both ways between clk_ring and each core clock
# (set_false_path -hold), since setup there is bounded by set_max_delay
# -ignore_clock_latency through the handshake. No path runs from clk_quarter
# back into clk_core.
if {$mode eq "func"} {
    set setup_pairs {
        clk_core clk_core  clk_half clk_half  clk_quarter clk_quarter  clk_ring clk_ring
        clk_core clk_half  clk_half clk_core  clk_core clk_quarter
        clk_ring clk_core  clk_core clk_ring
    }
    set hold_pairs {
        clk_core clk_core  clk_half clk_half  clk_quarter clk_quarter  clk_ring clk_ring
        clk_core clk_half  clk_half clk_core  clk_core clk_quarter
    }
    set cut_pairs {}
    foreach core {clk_core clk_half clk_quarter} {
        lappend cut_pairs clk_ring $core $core clk_ring
    }
} else {
    set setup_pairs {clk_core clk_core}
    set hold_pairs {clk_core clk_core}
    set cut_pairs {}
}
foreach {launch capture} $setup_pairs {
    if {[llength [get_clocks -quiet $launch]] == 0 || [llength [get_clocks -quiet $capture]] == 0} {
        lappend failures "$launch to $capture: the clock is not defined"
    }
}

proc worst_path {launch capture side} {
    set worst {}
    foreach path_end [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
                          -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq {} || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc describe {path_end} {
    if {[$path_end is_path_delay]} {
        set kind "[$path_end min_max] delay"
    } elseif {[$path_end is_output_delay]} {
        set kind output
    } elseif {[$path_end is_gated_clock]} {
        set kind gating
    } else {
        set kind [$path_end check_role]
    }
    set start [get_full_name [[[$path_end path] start_path] pin]]
    return [list [format %.3f [sta::time_sta_ui [$path_end slack]]] $kind $start [get_full_name [$path_end pin]]]
}

# Pair slack
# A pair with a path on either side gets a row, and a side of it without a
# path must be cut by the SDC.
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
set rows {}
foreach launch $clock_names {
    foreach capture $clock_names {
        set row [list $launch $capture]
        set listed 0
        set missing {}
        foreach side {max min} expected [list $setup_pairs $hold_pairs] {
            set check [dict get {max setup min hold} $side]
            set needed 0
            foreach {from to} $expected {
                if {$from eq $launch && $to eq $capture} {
                    set needed 1
                }
            }
            set cut 0
            foreach {from to} $cut_pairs {
                if {$side eq "min" && $from eq $launch && $to eq $capture} {
                    set cut 1
                }
            }
            set worst [worst_path $launch $capture $side]
            if {$worst ne {}} {
                lappend row {*}[describe $worst]
                set listed 1
            } elseif {$cut} {
                lappend row "cut" "" "" ""
            } else {
                lappend row "not timed" "" "" ""
                if {$needed} {
                    lappend failures "$launch to $capture has no $check path"
                    set listed 1
                } else {
                    lappend missing "$launch to $capture has no $check path and no exception cuts it"
                }
            }
        }
        if {$listed} {
            lappend rows $row
            lappend failures {*}$missing
        }
    }
}

# Utilization
set block [ord::get_db_block]
set core_box [$block getCoreArea]
set dbu [expr {double([$block getDefUnits])}]
set core_area [expr {[$core_box dx] / $dbu * [$core_box dy] / $dbu}]
set macro_area 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set utilization [format "core %.0f um2, memories %.0f um2, %d standard cells %.0f um2, utilization %.1f%% with memories, %.1f%% of the free core" \
    $core_area $macro_area $cell_count $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# Tables
set name [regsub {_.*} $corner ""]_$mode
set csv [open $::env(SLACK_DIR)/$name.csv w]
foreach row $rows {
    lassign $row launch capture setup setup_kind setup_start setup_end hold hold_kind hold_start hold_end
    puts $csv [join [list $corner $mode $launch $capture $setup $setup_kind $setup_start $setup_end \
                         $hold $hold_kind $hold_start $hold_end] ,]
}
close $csv

set text [open $::env(SLACK_DIR)/$name.txt w]
foreach channel [list stdout $text] {
    puts $channel "spr_slice domain slack, $corner, $mode mode"
    puts $channel "database [file normalize $::env(TIMING_ODB)]"
    puts $channel [expr {$spef eq "" ? "parasitics estimated from placement" : "parasitics [file normalize $spef]"}]
    puts $channel $utilization
    puts $channel ""
    puts $channel [format "%-12s %-12s %9s %-10s %9s %-10s" launch capture setup check hold check]
    foreach row $rows {
        lassign $row launch capture setup setup_kind setup_start setup_end hold hold_kind hold_start hold_end
        puts $channel [format "%-12s %-12s %9s %-10s %9s %-10s" $launch $capture $setup $setup_kind $hold $hold_kind]
    }
    puts $channel ""
    foreach row $rows {
        lassign $row launch capture setup setup_kind setup_start setup_end hold hold_kind hold_start hold_end
        if {$setup_start ne ""} {
            puts $channel "$launch to $capture setup $setup from $setup_start to $setup_end"
        }
        if {$hold_start ne ""} {
            puts $channel "$launch to $capture hold $hold from $hold_start to $hold_end"
        }
    }
    puts $channel ""
    foreach failure $failures {
        puts $channel "FAIL $failure"
    }
    puts $channel "domain_slack: [llength $failures] pairs not timed"
}
close $text

if {[llength $failures]} {
    exit 1
}
