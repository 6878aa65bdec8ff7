# Timing ECO on the routed database, one step of a round per session

set step $::env(ECO_STEP)
set project [file normalize [file join [file dirname [info script]] ../..]]
set kit $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] weak_drivers.tcl]

# Pins of every signal net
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

# Nets that are new or have other pins than at the start of the round
proc nets_changed_since {start} {
    set names {}
    dict for {name pins} [net_pins] {
        if {![dict exists $start $name] || [dict get $start $name] ne $pins} {
            lappend names $name
        }
    }
    return $names
}

proc read_lines {path} {
    if {![file exists $path]} {
        return {}
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

if {$step eq "route"} {
    read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_db $::env(ECO_IN)
    set block [ord::get_db_block]

    # Nets to route again
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set start [read_lines $::env(ECO_NETS).start]
    set names [split [string trim [read_lines $::env(ECO_NETS)]] "\n"]
    set names [lsort -unique [concat $names [nets_changed_since $start]]]

    # A net of the wide rule takes a new global route only when a repair
    # touched it: new global routes for all of them in every round gave spine
    # nets longer and more resistive paths each round on the placement of
    # c19, up to 0.196 ns of slew.
    set names [lsort -unique $names]

    # Each net loses its wire and a pin is reconnected, so that the
    # incremental route takes it. A net that a repair created is made again,
    # since that route does not know it.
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

    # Routing
    # The detailed router's guide updates, where it leaves a net's global
    # route, are saved with the wires, so that the guides of every net hold
    # its wire.
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

    # Every other net loses its wire but keeps its global route, so that the
    # detailed router routes the whole block afresh along the same guides,
    # as the flow's routing does. A wide-rule net whose wire the router
    # changes in place is written open (trial t8: 85 nets), and wide-rule
    # nets routed afresh among the other nets' kept wires took longer paths:
    # spine pins of clk_core rose over 150 ps in each round of trial t12,
    # and setup and hold drifted from round to round.
    set cleared 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: $cleared more nets routed afresh along their guides"

    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
        -droute_end_iter 64 -verbose 1 -save_guide_updates

    # Antenna repair
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas
        detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
            -droute_end_iter 64 -verbose 1 -save_guide_updates
    }
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

    # Fill and supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    source [file join [file dirname [info script]] global_connect.tcl]
    write_db $::env(ECO_OUT)
    exit
}

# Cells and memories of the corner
# Memory views are found by the corner's role, since they are characterised
# at other temperatures than the cells.
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
regexp {^(slow|typ|fast)_} $corner -> role
read_liberty $kit/lib/sg13g2_stdcell_$corner.lib
read_db $::env(ECO_IN)
set block [ord::get_db_block]
set memory_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_masters [[$inst getMaster] getName]
    }
}
foreach master [lsort -unique $memory_masters] {
    set views [glob -nocomplain $::env(SPR_MEMORY_LIBS)/${master}_${role}_*.lib]
    if {[llength $views] != 1} {
        error "eco: no single $role view of $master in $::env(SPR_MEMORY_LIBS)"
    }
    read_liberty [lindex $views 0]
}

# Constraints and parasitics as sign-off reads them
# One corner only, because with two the divided clocks took the latencies of
# both (0.98 ns of func hold that sign-off does not see). The extraction is
# read again after the SDC to fix the reduced net models.
set spef $::env(ECO_SPEF_DIR)/$corner.spef
read_spef $spef
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {slow slow typ typical fast fast} $role]
set ::clock_tree_built 1
set working [pwd]
cd $project
source constraints/spr_slice.sdc
cd $working
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef

# Estimates for nets that the round has changed
# Split and new nets take placement estimates, because their extraction hid
# 1.35 ns of wire delay from the repairs of run r2. The estimator runs over
# the whole design first, since a single net crashes it, and after the fill
# is removed (EST-0104).
if {$step eq "repair"} {
    remove_fillers
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
    read_spef $spef
    if {[file exists $::env(ECO_NETS).start]} {
        set estimated [nets_changed_since [read_lines $::env(ECO_NETS).start]]
        foreach name $estimated {
            set net [get_nets -quiet $name]
            if {$net ne ""} {
                est::estimate_parasitic_net $net
            }
        }
        puts "eco: [llength $estimated] nets changed in this round take estimates"
    }
}

# Pins over an electrical limit
proc violating_pins {kind} {
    sta::redirect_string_begin
    report_check_types -$kind -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
            dict set pins $pin 1
        }
    }
    return [dict keys $pins]
}

# An antenna diode does not count as a fanout load, as in sign-off.
proc electrical_misses {kind} {
    set pins [violating_pins $kind]
    if {$kind ne "max_fanout"} {
        return [llength $pins]
    }
    set misses 0
    foreach pin $pins {
        set driver [get_pins -quiet $pin]
        if {$driver eq ""} {
            incr misses
            continue
        }
        set loads 0
        foreach iterm [[[sta::sta_to_db_pin $driver] getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
                incr loads
            }
        }
        if {$loads > 8} {
            incr misses
        }
    }
    return $misses
}

# Clock tree pins over a slew, with the cell that drives each
# The SDC's clock-path limit of 0.150 ns does not make the timer's slew
# violators: on run c9 five pins of one buf_2 net read 0.1506 ns in the
# clock report and none here. So the pins of every clock net are read one by
# one, from the same extraction as the clock report.
proc clock_slew_pins {limit} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set over {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $name]
            if {$pin ne "" && $pin ne "NULL" && [get_property $pin slew_max] > $limit} {
                lappend over [list $name $iterm]
            }
        }
        foreach entry $over {
            lappend pins [list {*}$entry $driver]
        }
    }
    return $pins
}

proc report_figures {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "eco: %s mode=%s corner=%s setup=%.4f tns=%.4f hold=%.4f slew=%d capacitance=%d fanout=%d clock_slew=%d" \
        $label $::mode $::corner [expr {$setup * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {$hold * 1e9}] [electrical_misses max_slew] [electrical_misses max_capacitance] \
        [electrical_misses max_fanout] [llength [clock_slew_pins $::env(ECO_CLOCK_SLEW)]]]
}

if {$step eq "measure"} {
    report_figures measured
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    exit
}

report_figures before

# Pins at the start of the round, kept by its first session
if {![file exists $::env(ECO_NETS).start]} {
    set stream [open $::env(ECO_NETS).start w]
    puts $stream [net_pins]
    close $stream
}

# Nets whose loads move to a copy of their driver
set ::rewired {}

# Cells before the repair
set_dont_use $::env(DONT_USE_CELLS)
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Buffer chains
# A plain buffer that drives only one other within ECO_CHAIN_SPAN um goes, so
# a chain left by setup repair keeps its last stage (r2's worst path ran
# through 30, about 3.3 ns).
proc plain_buffer {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    expr {$cell ne "" && [get_property $cell is_buffer] && ![string match *dlygate* [get_name $cell]]
        && ![$inst isDoNotTouch] && [$inst getPlacementStatus] ne "FIRM"}
}

if {$mode eq "func" && $role eq "slow"} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set chained {}
    foreach inst [$block getInsts] {
        if {![plain_buffer $inst]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $loads] != 1 || ![plain_buffer [[lindex $loads 0] getInst]]} {
            continue
        }
        lassign [$output getAvgXY] found x y
        lassign [[lindex $loads 0] getAvgXY] found load_x load_y
        if {abs($x - $load_x) + abs($y - $load_y) <= $::env(ECO_CHAIN_SPAN) * $micron} {
            lappend chained [$inst getName]
        }
    }
    puts "eco: [llength $chained] chained buffers removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

# Global router
# repair_timing on a routed input crashed without it
# (grt::GlobalRouter::addDirtyNet). It starts after the chain removal, which
# it cannot follow (GRT-0703), and is never saved, so congestion may stand.
if {[design_is_routed]} {
    source $::env(FASTROUTE_TCL)
    if {![grt::have_routes]} {
        error "eco: $::env(ECO_IN) lacks global route guides"
    }
    global_route -start_incremental -allow_congestion
}

# Electrical and setup repair at the slow corner
if {$mode eq "func" && $role eq "slow"} {
    # repair_design skips nets held constant by case analysis, and scan_mode
    # reached 115 pins unbuffered, so its case is lifted for this repair.
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports scan_mode]

    # Weak drivers of long wires
    # Gates without a stronger size in the kit (a221oi, nand4, nor4, o21ai)
    # drove 28 to 92 fF of wire on run g3's failing paths. Each one with a slow
    # output on a near-failing path gets a buffer for its loads at the end.
    set weak [weak_drivers $::env(ECO_ISOLATE_SLACK) $::env(ECO_ISOLATE_SLEW) 2000]
    puts "eco: [llength $weak] weak drivers of long wires on near-failing paths"

    # Setup repair only sizes cells, since new buffers read 0.18 to 0.35 ns
    # better here than after routing. Pin swapping and buffer removal crashed.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_pin_swap \
        -skip_buffer_removal -skip_gate_cloning -verbose
}

# Hold at every corner of both modes
# Hold between the trees is first seen in shift, and its buffers go on SCD
# inputs, which only add to func hold.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Long nets over the slew or load limit
# Each gets a buffer halfway to its loads, because repair_design left a
# 490 um net of r2 at 3.3 ns of extracted slew. The edits go last, since no
# repair may follow an edit in a session.
if {$mode eq "func" && $role eq "slow"} {
    set long_nets {}
    foreach kind {max_slew max_capacitance} {
        foreach name [violating_pins $kind] {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set long_nets [$net getName] $net
                }
            }
        }
    }
    set wire_buffer [[ord::get_db] findMaster $::env(ECO_WIRE_BUFFER)]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    dict for {name net} $long_nets {
        set driver ""
        set driver_inst ""
        set loads {}
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
                set driver_inst [$iterm getInst]
            } elseif {$found} {
                lappend loads $iterm
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        # An output port's buffer drives the port alone and has no load to
        # split for, so it takes the wire buffer's size instead. On run c2
        # the out_data[30] buffer drove 0.32 pF through three rounds.
        if {$count == 0 && $driver_inst ne "" && [llength [$net getBTerms]] > 0
            && [plain_buffer $driver_inst] && [$driver_inst getMaster] ne $wire_buffer} {
            puts "eco: [$driver_inst getName] ([[$driver_inst getMaster] getName]) sized to $::env(ECO_WIRE_BUFFER) for port $name"
            $driver_inst swapMaster $wire_buffer
            continue
        }
        if {$driver eq "" || $count == 0} {
            continue
        }
        set x [expr {([lindex $driver 0] + $sum_x / $count) / 2.0 / $micron}]
        set y [expr {([lindex $driver 1] + $sum_y / $count) / 2.0 / $micron}]
        add_buffer $wire_buffer split_buffer split_net $net $loads [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        puts "eco: $name split at $x $y"
    }

    # Weak drivers, each buffer placed on its gate
    isolate_drivers $weak $::env(ECO_WIRE_BUFFER) isolate eco
}

# Clock tree drivers near the clock-path slew limit
# A pin over ECO_CLOCK_SLEW_TARGET at the slow corner is mended at its
# driver. A buffer or mux takes the next size: routed local nets carry about
# 0.35 fF/um with coupling against the tree's estimate of 0.2, so a few
# buffers sized for 120 ps read just over 150 (run c9: one buf_2 net at
# 0.1506 ns). A clock gate has no larger size, and legalization can leave
# the buffer after it far away (run c12: 97 um to a buf_8, 0.209 ns), so that
# buffer moves next to its gate. Any other pin that a driver without a larger
# size reaches gets a buffer of its own halfway to it (run c12: the ring
# mux's shift input, 1,190 um from its buf_16 on the spine, 0.158 ns).
if {$role eq "slow"} {
    set larger {
        sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
        sg13g2_buf_8 sg13g2_buf_16 sg13g2_mux2_1 sg13g2_mux2_2
    }
    set mended {}
    set split {}
    foreach entry [clock_slew_pins $::env(ECO_CLOCK_SLEW_TARGET)] {
        lassign $entry name iterm driver
        if {$driver eq "" || [dict exists $mended [$driver getName]]} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {[dict exists $larger $master]} {
            $driver swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            dict set mended [$driver getName] 1
            puts "eco: clock pin $name over $::env(ECO_CLOCK_SLEW_TARGET) ns, [$driver getName] sized from $master to [dict get $larger $master]"
            continue
        }
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[string match sg13g2_*lgcp* $master] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lassign [$driver getLocation] x y
            $load setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
            dict set mended [$driver getName] 1
            puts "eco: clock pin $name over $::env(ECO_CLOCK_SLEW_TARGET) ns, [$load getName] moved next to its gate [$driver getName]"
            continue
        }
        if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
            if {$master eq "sg13g2_buf_16"} {
                dict set split [$driver getName] $name
            } else {
                puts "eco: clock pin $name over $::env(ECO_CLOCK_SLEW_TARGET) ns, driver [$driver getName] ($master) has no larger size"
            }
            continue
        }
        lassign [[$driver getFirstOutput] getAvgXY] found from_x from_y
        lassign [$iterm getAvgXY] found to_x to_y
        set buffer [add_buffer [[ord::get_db] findMaster sg13g2_buf_8] clock_slew clock_slew_net [$iterm getNet] \
            [list $iterm] [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}] CLOCK]
        dict set mended [$driver getName] 1
        puts "eco: clock pin $name over $::env(ECO_CLOCK_SLEW_TARGET) ns, $buffer put halfway from [$driver getName] ($master)"
    }

    # A buf_16 whose buffer loads read over the target gets a copy beside it
    # on the same input, which takes the half of its loads on the far side of
    # their middle along the wider axis. No branch gains a stage, and the net
    # above gains only a pin, where copies placed among their loads (trial
    # t5) lengthened it past the limit. The tree build splits such nets by
    # its model, and this mends one that routing left over it.
    dict for {name pin} $split {
        set driver [$block findInst $name]
        set output [[$driver findITerm X] getNet]
        set loads {}
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list $iterm $x $y]
            }
        }
        if {[llength $loads] < 2} {
            puts "eco: clock pin $pin over $::env(ECO_CLOCK_SLEW_TARGET) ns, driver $name (sg13g2_buf_16) has one load"
            continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set far [lmap load [lrange $sorted $half end] {lindex $load 0}]
        set copy [add_buffer [$driver getMaster] clock_split clock_split_net [[$driver findITerm A] getNet] \
            $far {*}[$driver getLocation] CLOCK]
        set rule [$output getNonDefaultRule]
        if {$rule ne "NULL"} {
            [[[$block findInst $copy] findITerm X] getNet] setNonDefaultRule $rule
        }
        lappend ::rewired [$output getName]
        dict set mended $name 1
        puts "eco: clock pin $pin over $::env(ECO_CLOCK_SLEW_TARGET) ns, [llength $far] of the [llength $loads] loads of $name (sg13g2_buf_16) moved to its copy $copy"
    }
    puts "eco: [dict size $mended] clock drivers mended for slew"
}

# Early clock sinks in shift
# Registers more than ECO_SKEW_TARGET earlier than the latest sink move behind
# one more buffer per leaf net, because on run g3 the sinks of clk_core
# spread 0.619 ns against the 0.6 ns limit. The memories keep their clock,
# since their read path binds.
# Each buffer takes the smallest size whose estimated slew at its loads is
# within ECO_CLOCK_DELAY_SLEW. Chosen by load count alone, two buf_2 of run
# c25's last round read 0.170 and 0.185 ns at the slow corner, and no later
# round repaired them; on that layout the estimate read 0.87 to 1.14
# times the extracted slew over all 221 such nets.
proc net_slew {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne "" && $pin ne "NULL"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}
if {$mode eq "shift" && $role eq "slow"} {
    set clock [sta::find_clock clk_core]
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge rise
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set arc_edge [$edges next]
            if {[$arc_edge role] eq "Reg Clk to Q"} {
                set edge [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
                break
            }
        }
        $edges finish
        set found {}
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne "clk_core"} {
                    continue
                }
                set time [expr {([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
                if {[dict exists $found $side]} {
                    set time [::tcl::mathfunc::$side $time [dict get $found $side]]
                }
                dict set found $side $time
            }
            $paths finish
        }
        if {[dict size $found] == 2} {
            lappend arrivals [list $pin [dict get $found min] [dict get $found max]]
        }
    }
    if {![llength $arrivals]} {
        error "eco: clk_core reaches no register"
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
    set limit [expr {$latest - $::env(ECO_SKEW_TARGET)}]
    puts [format "eco: %s sinks %d, earliest %.3f ns, latest %.3f ns, delayed below %.3f ns" \
        clk_core [llength $arrivals] $earliest $latest $limit]

    set groups {}
    foreach entry $arrivals {
        lassign $entry pin early late
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {$early >= $limit || [$master isBlock] || [string match *lgcp* [$master getName]]} {
            continue
        }
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    dict for {name iterms} $groups {
        set master [[ord::get_db] findMaster [expr {[llength $iterms] > 4 ? "sg13g2_buf_4" : "sg13g2_buf_2"}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [add_buffer $master clock_delay clock_delay_net [$block findNet $name] $iterms \
            [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}] CLOCK]
        set inst [$block findInst $buffer]
        set output [[$inst findITerm X] getNet]
        est::estimate_parasitic_net [get_nets $name]
        est::estimate_parasitic_net [get_nets [$output getName]]
        set slew [net_slew $output]
        foreach size {sg13g2_buf_4 sg13g2_buf_8} {
            if {$slew <= $::env(ECO_CLOCK_DELAY_SLEW) || [[$inst getMaster] getName] eq $size
                || ($size eq "sg13g2_buf_4" && [[$inst getMaster] getName] eq "sg13g2_buf_8")} {
                continue
            }
            set from [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $size]
            set estimate $slew
            set slew [net_slew $output]
            puts [format "eco: %s sized from %s to %s for %d loads, estimated slew %.3f ns, now %.3f ns" \
                $buffer $from $size [llength $iterms] $estimate $slew]
        }
        if {$slew > $::env(ECO_CLOCK_DELAY_SLEW)} {
            puts [format "eco: %s (%s) estimated slew %.3f ns over %.3f ns at the largest size" \
                $buffer [[$inst getMaster] getName] $slew $::env(ECO_CLOCK_DELAY_SLEW)]
        }
    }
    puts "eco: [dict size $groups] clock delay buffers"
}

# Legalize only the cells that the repair added, resized or moved
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
# A new cell that the repair put outside the core or on a memory starts at
# the nearest point beside it, so that legalization finds a site within its
# search (run c19, round 2: a hold buffer at a north port above the blue even
# memory, 250 um from the nearest row, stopped legalization with DPL-0036).
set core [$block getCoreArea]
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memories [$inst getBBox]
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    foreach box $memories {
        if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
            set sides {}
            if {[$box xMin] - $width >= [$core xMin]} {
                lappend sides [list [expr {$x + $width - [$box xMin]}] [expr {[$box xMin] - $width}] $y]
            }
            if {[$box xMax] + $width <= [$core xMax]} {
                lappend sides [list [expr {[$box xMax] - $x}] [$box xMax] $y]
            }
            if {[$box yMin] - $height >= [$core yMin]} {
                lappend sides [list [expr {$y + $height - [$box yMin]}] $x [expr {[$box yMin] - $height}]]
            }
            if {[$box yMax] + $height <= [$core yMax]} {
                lappend sides [list [expr {[$box yMax] - $y}] $x [$box yMax]]
            }
            lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
        }
    }
    if {[list $x $y] ne [$inst getLocation]} {
        puts "eco: [$inst getName] starts at $x $y, from [$inst getLocation] outside the core or on a memory"
        $inst setLocation $x $y
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells, and nets that lost loads to a copy
# of their driver, for the routing step
set changed {}
foreach name $::rewired {
    dict set changed $name 1
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] 1
        }
    }
}
set stream [open $::env(ECO_NETS) a]
foreach name [dict keys $changed] {
    puts $stream $name
}
close $stream
puts "eco: [dict size $changed] nets to route again"

report_figures after
write_db $::env(ECO_OUT)
