# Timing ECO on the routed database, one mode in each session
# ECO_STEP func: electrical, setup and hold repair in func mode
# ECO_STEP shift: hold repair in shift mode
# ECO_STEP route: routing of every net that the repairs changed, and fill

set step $::env(ECO_STEP)
set project [file normalize [file join [file dirname [info script]] ../..]]
set kit $::env(PLATFORM_DIR)

# Slow and fast corners
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -corner slow $::env(SPR_MEMORY_LIBS)/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $::env(SPR_MEMORY_LIBS)/${master}_fast_1p32V_m55C.lib
}
read_db $::env(ECO_IN)
set block [ord::get_db_block]

# Parasitics
# The extraction of the routed input, as sign-off makes it. Nets that a step
# adds are only extracted after routing. The repair stopped (EST-0104) with
# placement estimates, alone or mixed with the extraction.
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner slow $::env(ECO_SPEF_DIR)/slow_1p08V_125C.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

# Constraints of the step's mode, read as sign-off reads them
set ::env(SIGNOFF_MODE) [expr {$step eq "shift" ? "shift" : "func"}]
set ::clock_tree_built 1
set working [pwd]
cd $project
source constraints/spr_slice.sdc
cd $working
set_dont_use $::env(DONT_USE_CELLS)

# Cells before the repair
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

# Nets of the cells that are new, resized or moved since a state
proc changed_nets {before} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] 1
            }
        }
    }
    return [dict keys $nets]
}

# Pins of every signal net
# A removed buffer leaves its loads on the driver's net without moving any
# cell, so the routing step also compares each net's pins with the start.
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set names [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Legalize only the cells that the repair added or resized
proc place_changed {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

proc report_slack {label} {
    puts "eco: $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

# Nets that a step changed, for the routing step
proc record_nets {names} {
    set stream [open $::env(ECO_NETS) a]
    foreach name $names {
        puts $stream $name
    }
    close $stream
    puts "eco: [llength $names] nets to route again"
}

report_slack "$step before"

if {$step eq "func"} {
    set stream [open $::env(ECO_NETS).start w]
    puts $stream [net_pins]
    close $stream

    # Electrical, setup and hold repair
    remove_fillers
    set before [cell_state]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    place_changed $before
    record_nets [changed_nets $before]
    report_slack "func after"
    write_db $::env(ECO_OUT)
    exit
}

if {$step eq "shift"} {
    # Shift hold
    # The flow times only the functional mode, where the divided and ring
    # trees are separate clocks, so the chains' hold between trees is first
    # seen here. The buffers go on SCD inputs, which only add to func hold.
    set before [cell_state]
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    place_changed $before
    record_nets [changed_nets $before]
    report_slack "shift after"
    write_db $::env(ECO_OUT)
    exit
}

# Routing
# Each changed net loses its wire and is marked by reconnecting a pin, so
# that the incremental global route takes it.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set stream [open $::env(ECO_NETS)]
set names [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $::env(ECO_NETS).start]
set start [read $stream]
close $stream
dict for {name pins} [net_pins] {
    if {![dict exists $start $name] || [dict get $start $name] ne $pins} {
        lappend names $name
    }
}
set names [lsort -unique $names]
# A net that an earlier step created is unknown to the incremental route, so
# it is made again here, with the same name and pins.
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set iterms [$net getITerms]
    if {![dict exists $start $name] && [llength [$net getBTerms]] == 0} {
        set type [$net getSigType]
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
        set net [odb::dbNet_create $block $name]
        $net setSigType $type
        foreach iterm $iterms {
            $iterm connect $net
        }
    } elseif {[llength $iterms]} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1

# Rerouted long nets can break the antenna rule again, and each repair
# reroutes.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] global_connect.tcl]
report_slack "after routing, before extraction"

write_db $::env(ECO_OUT)
