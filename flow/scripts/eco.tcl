# Timing ECO on the routed database, one step of a round per session

set step $::env(ECO_STEP)
set project [file normalize [file join [file dirname [info script]] ../..]]
set kit $::env(PLATFORM_DIR)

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

    # Routing
    # Each changed net loses its wire and is marked by reconnecting a pin, so
    # that the incremental global route takes it.
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    set start [read_lines $::env(ECO_NETS).start]
    set names [split [string trim [read_lines $::env(ECO_NETS)]] "\n"]
    set names [lsort -unique [concat $names [nets_changed_since $start]]]

    # The detailed router also reroutes neighbours, and on run g3 it left 55
    # untouched clock nets of the wide rule open (split in the extraction, and
    # DRT-0206 in the next round). Every net of a non-default rule is
    # therefore routed again whole.
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend names [$net getName]
        }
    }
    set names [lsort -unique $names]

    # A net that a repair created is unknown to the incremental route, so it
    # is made again here, with the same name and pins.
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
    write_db $::env(ECO_OUT)
    exit
}

# Cells and memories of the corner
# The memories are characterised at other temperatures than the cells, so
# their views are found by the corner's role.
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

# Constraints and parasitics, read as sign-off reads them
# Only one corner is loaded. With two, the divided clocks took latencies of
# both corners, and the repair chased 0.98 ns of func hold and 1.8 ns of
# clk_half setup that sign-off does not see. The extraction is read again
# after the SDC because its mean-arrival queries fix the reduced net models.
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
# The extraction belongs to the round's input. A net that an earlier session
# split keeps its whole extracted wire on the driver's side, and a new net
# has none, which hid 1.35 ns of wire delay from the shift hold repair and
# 1.1 ns from the setup repair of run r2. Such nets, and every net that a
# repair changes, take placement estimates from the fitted layer parasitics.
# All other nets keep the extraction. The estimator must first run over the
# whole design, or a single net crashes it, so the extraction is read once
# more afterwards. Fill goes first, since a change to the database after the
# estimates stops the repair (EST-0104).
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

proc report_figures {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "eco: %s mode=%s corner=%s setup=%.4f tns=%.4f hold=%.4f slew=%d capacitance=%d fanout=%d" \
        $label $::mode $::corner [expr {$setup * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {$hold * 1e9}] [electrical_misses max_slew] [electrical_misses max_capacitance] \
        [electrical_misses max_fanout]]
}

if {$step eq "measure"} {
    report_figures measured
    report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    exit
}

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

# Nets that a step changed, for the routing step
proc record_nets {names} {
    set stream [open $::env(ECO_NETS) a]
    foreach name $names {
        puts $stream $name
    }
    close $stream
    puts "eco: [llength $names] nets to route again"
}

report_figures before

# The first session of a round keeps the pins of every net, against which
# later sessions and the routing step find what the round changed.
if {![file exists $::env(ECO_NETS).start]} {
    set stream [open $::env(ECO_NETS).start w]
    puts $stream [net_pins]
    close $stream
}
set_dont_use $::env(DONT_USE_CELLS)
set before [cell_state]

# Buffer chains
# Setup repair strings single-fanout buffers in series on a path and then
# leaves them there: r2's worst path ran through 30 of them, about 3.3 ns.
# A plain buffer goes if it drives nothing but one other buffer within
# ECO_CHAIN_SPAN um, so a chain keeps only its last stage. Staged drivers of
# long wires stay: removing every buffer that drives one buffer took out 987
# and repair_design put 457 back. Delay cells are hold fixes and stay.
proc plain_buffer {inst} {
    set cell [get_lib_cells -quiet [[$inst getMaster] getName]]
    expr {$cell ne "" && [get_property $cell is_buffer] && ![string match *dlygate* [get_name $cell]]
        && ![$inst isDoNotTouch] && [$inst getPlacementStatus] ne "FIRM"}
}

proc chained_buffers {span} {
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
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
        if {abs($x - $load_x) + abs($y - $load_y) <= $span * $micron} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# Long nets over the slew or load limit after the electrical repair
# repair_design buffers a net by its own estimate of the wire, and left a
# 490 um two-pin net of r2 at 3.3 ns of extracted slew against 2.5 ns. Each
# such net gets a buffer halfway between its driver and the centre of its
# loads. The buffer is made in the database directly, since insert_buffer
# crashed after the repairs.
proc split_nets {buffer} {
    set nets {}
    foreach kind {max_slew max_capacitance} {
        foreach name [violating_pins $kind] {
            set pin [get_pins -quiet $name]
            if {$pin ne ""} {
                set net [[sta::sta_to_db_pin $pin] getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    dict for {name net} $nets {
        set driver ""
        set loads {}
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } elseif {$found} {
                lappend loads $iterm
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$driver eq "" || $count == 0} {
            continue
        }
        set x [expr {([lindex $driver 0] + $sum_x / $count) / 2.0 / $micron}]
        set y [expr {([lindex $driver 1] + $sum_y / $count) / 2.0 / $micron}]
        set number 1
        while {[$block findInst split_buffer_$number] ne "NULL" || [$block findNet split_net_$number] ne "NULL"} {
            incr number
        }
        set inst [odb::dbInst_create $block $master split_buffer_$number]
        set output_net [odb::dbNet_create $block split_net_$number]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output_net
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            [$inst findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $output_net}]
        }
        $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
        $inst setPlacementStatus PLACED
        puts "eco: $name split at $x $y"
    }
}

# Weak drivers of long wires
# Setup repair here only sizes cells, and some gates have no stronger size in
# the kit (a221oi, nand4, nor4, o21ai). On run g3 such gates drove 28 to 92 fF
# of wire on every failing path after the first round, 0.8 to 1.56 ns a
# stage, and the repair left them. Each such driver on a path within
# ECO_ISOLATE_SLACK of its limit, whose output slew exceeds ECO_ISOLATE_SLEW,
# gets a buffer beside it that takes all its loads, so that the gate sees one
# pin and the buffer drives the wire. They are found after the electrical
# repair and before the setup repair, and the buffers are made in the
# database last.
proc has_stronger_size {cell_name} {
    if {![regexp {^(.*)_([0-9]+)$} $cell_name -> base drive]} {
        return 1
    }
    foreach cell [get_lib_cells -quiet ${base}_*] {
        if {[regexp {_([0-9]+)$} [get_name $cell] -> other] && $other > $drive} {
            return 1
        }
    }
    return 0
}

proc weak_drivers {slack_limit slew_limit} {
    set names {}
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $slack_limit]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [sta::Pin_is_top_level_port $pin]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            set lib_cell [get_lib_cells -quiet $cell]
            if {$lib_cell eq "" || [get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
                || [has_stronger_size $cell]} {
                continue
            }
            if {[get_property $pin slew_max] * 1.0 > $slew_limit} {
                dict set names [get_full_name $inst] 1
            }
        }
    }
    return [dict keys $names]
}

proc isolate_drivers {names buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set number 1
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set iterm } else continue
        }]
        if {[llength $loads] == 0} {
            continue
        }
        while {[$block findInst isolate_buffer_$number] ne "NULL" || [$block findNet isolate_net_$number] ne "NULL"} {
            incr number
        }
        set buffer_inst [odb::dbInst_create $block $master isolate_buffer_$number]
        set output_net [odb::dbNet_create $block isolate_net_$number]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output_net
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            [$buffer_inst findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $output_net}]
        }
        $buffer_inst setLocation {*}[$inst getLocation]
        $buffer_inst setPlacementStatus PLACED
        puts "eco: $name ([[$inst getMaster] getName]) isolated by isolate_buffer_$number, [llength $loads] loads"
    }
}

# Electrical and setup repair at the slow corner
# Setup keeps a margin for the wire that routing gives the estimated nets.
# It only sizes cells: new buffers put wire on nets that only an estimate
# knows, which read 0.18 to 0.35 ns better in the session than extracted
# after routing. Pin swapping and buffer removal stay off. They crashed
# sessions that had no global router loaded, and have not been tried since.
if {$mode eq "func" && $role eq "slow"} {
    set chained [chained_buffers $::env(ECO_CHAIN_SPAN)]
    puts "eco: [llength $chained] chained buffers removed"
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
}

# Global router
# Where every net has a wire, repair_timing takes routed parasitics and
# reports each cell it touches to the global router, which a fresh session
# has not loaded. The first resize of round 2 crashed on that
# (grt::GlobalRouter::addDirtyNet), so such an input gets the router with its
# guides and an incremental start. That comes after the chain removal, whose
# net merges the router could not follow (GRT-0703). These routes serve only
# the estimates of changed nets and are never saved, so congestion in them may
# stand.
if {[design_is_routed]} {
    source $::env(FASTROUTE_TCL)
    if {![grt::have_routes]} {
        error "eco: $::env(ECO_IN) lacks global route guides"
    }
    global_route -start_incremental -allow_congestion
}

if {$mode eq "func" && $role eq "slow"} {
    # repair_design skips nets that case analysis holds constant, and
    # scan_mode reached 115 pins without a buffer (3.85 ns of slew, 7.2 ns
    # behind one gate it drives). The case is lifted for this repair only.
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    set_case_analysis 0 [get_ports scan_mode]
    set weak [weak_drivers $::env(ECO_ISOLATE_SLACK) $::env(ECO_ISOLATE_SLEW)]
    puts "eco: [llength $weak] weak drivers of long wires on near-failing paths"
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_pin_swap \
        -skip_buffer_removal -skip_gate_cloning -verbose
}

# Hold at every corner of both modes
# The flow times only the functional mode, where the divided and ring trees
# are separate clocks, so the chains' hold between trees is first seen in
# shift. Its buffers go on SCD inputs, which only add to func hold.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Early clock sinks
# In shift every tree carries clk_core, and on run g3 the ring tree's far
# branch (2.276 ns) and the earliest memory read registers (1.657 ns) stood
# 0.619 ns apart at the slow corner against the 0.6 ns limit. Registers whose
# early arrival lies more than ECO_SKEW_TARGET below the latest late arrival
# are moved, per leaf net, behind one more buffer placed among them, a
# stronger one for more than four registers so that the slow corner's clock
# slew stays near 150 ps. The memories keep their clock, since the read path
# binds.
proc clock_arrivals {clock_name} {
    set clock [sta::find_clock $clock_name]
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
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] || $name ne $clock_name} {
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
    return $arrivals
}

proc delay_early_sinks {clock_name target buffer strong_buffer} {
    set arrivals [clock_arrivals $clock_name]
    if {![llength $arrivals]} {
        error "eco: $clock_name reaches no register"
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 1}]]
    set limit [expr {$latest - $target}]
    puts [format "eco: %s sinks %d, earliest %.3f ns, latest %.3f ns, delayed below %.3f ns" \
        $clock_name [llength $arrivals] $earliest $latest $limit]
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
    set block [ord::get_db_block]
    set number 1
    dict for {name iterms} $groups {
        set net [$block findNet $name]
        set master [[ord::get_db] findMaster [expr {[llength $iterms] > 4 ? $strong_buffer : $buffer}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        while {[$block findInst clock_delay_$number] ne "NULL" || [$block findNet clock_delay_net_$number] ne "NULL"} {
            incr number
        }
        set inst [odb::dbInst_create $block $master clock_delay_$number]
        set output_net [odb::dbNet_create $block clock_delay_net_$number]
        $output_net setSigType CLOCK
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $output_net
        }
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL"} {
                continue
            }
            [$inst findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $output_net}]
        }
        $inst setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $inst setPlacementStatus PLACED
    }
    puts "eco: [dict size $groups] clock delay buffers"
}

# The split, the buffers of weak drivers and the clock delays go last, since
# no repair may follow an edit in the session.
if {$mode eq "func" && $role eq "slow"} {
    split_nets $::env(ECO_WIRE_BUFFER)
    isolate_drivers $weak $::env(ECO_WIRE_BUFFER)
}
if {$mode eq "shift" && $role eq "slow"} {
    delay_early_sinks clk_core $::env(ECO_SKEW_TARGET) sg13g2_buf_2 sg13g2_buf_4
}

place_changed $before
record_nets [changed_nets $before]
report_figures after
write_db $::env(ECO_OUT)
