# Abstract, netlist, timing model or resolved SDC of spr_slice, one view a session

set folder $::env(HANDOFF_DIR)
set scripts [file dirname [file normalize [info script]]]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Clock arrivals past the first stage of a clock port's net
# Returns {{rise min} ns {rise max} ns {fall min} ns {fall max} ns}, keyed by
# the clock edge, at the outputs of the cells that the port drives, or at the
# pin itself where the load is a register or a memory.
proc first_stage_arrivals {port} {
    set found {}
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set sinks [sta::all_registers -clock_pins]
    foreach load [get_pins -quiet -of_objects [get_nets [$net getName]]] {
        if {[get_property $load direction] ne "input"} {
            continue
        }
        set points [list $load]
        if {$load ni $sinks} {
            set points [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        }
        foreach point $points {
            set vertex [lindex [$point vertices] 0]
            foreach edge {rise fall} {
                foreach side {min max} {
                    set paths [$vertex path_iterator $edge $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
                            continue
                        }
                        set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                        set time [expr {([$path arrival] - [[sta::find_clock $name] time $clock_edge]) * 1e9}]
                        set key [list $clock_edge $side]
                        if {![dict exists $found $key]} {
                            dict set found $key $time
                        } else {
                            dict set found $key [::tcl::mathfunc::$side $time [dict get $found $key]]
                        }
                    }
                    $paths finish
                }
            }
        }
    }
    return $found
}

# Early and late arrival of a clock's rising edge at a pin, in ns
proc rising_arrival {pin clock_name} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock_name} {
                continue
            }
            set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e9}]
            if {[dict exists $found $side]} {
                set time [::tcl::mathfunc::$side $time [dict get $found $side]]
            }
            dict set found $side $time
        }
        $paths finish
    }
    if {[dict size $found] != 2} {
        return {}
    }
    return [list [dict get $found min] [dict get $found max]]
}

# Capture latency of an output port's setup (max) or hold (min) check, in ns
proc capture_latency {port side} {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    if {![llength $ends]} {
        error "handoff_views: no $side check at $port"
    }
    return [expr {[[lindex $ends 0] target_clk_delay] * 1e9}]
}

# Worst setup and hold slack at every data port, in ns
proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_name $source]
        }
    }
    set out [open $file w]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_name $port]
        if {$name ni $clock_ports} {
            puts $out [format "%s %.4f %.4f" $name [get_property $port slack_max] [get_property $port slack_min]]
        }
    }
    close $out
}

switch $::env(HANDOFF_VIEW) {
    layout {
        read_liberty $kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_db $::env(TIMING_ODB)
        write_abstract_lef $folder/spr_slice.lef
        write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
            $folder/spr_slice.v

        # Pin order
        set ::env(PIN_LIST_ODB) $::env(TIMING_ODB)
        set ::env(PIN_LIST_OUT) $folder/pins.csv
        source $scripts/write_pin_list.tcl

        # Memory masters and their instance counts, for the GDS check
        set counts {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock]} {
                dict incr counts [$master getName]
            }
        }
        set list [open $folder/logs/memories.txt w]
        dict for {master count} $counts {
            puts $list "$master $count"
        }
        close $list
    }
    model {
        # The model is written without the SDC's port drivers, because
        # write_timing_model would add the driver's delay to every arc and to
        # the clock latencies, and the chip's own driver replaces it.
        set ::driver_calls {}
        rename ::set_driving_cell ::handoff_set_driving_cell
        proc ::set_driving_cell {args} {
            lappend ::driver_calls $args
        }
        source $scripts/load_corner.tcl
        write_timing_model -library_name spr_slice_${mode}_$corner -cell_name spr_slice \
            $folder/spr_slice_${mode}_$corner.lib

        # Driver delay at each clock port
        # The clock report counts its latencies from the ideal clock edge
        # ahead of the SDC's driver, so the cross-check needs the driver's
        # share. It is the change of the clock arrival past the first stage
        # when the driver is put back, with the SDC's derates. The first stage
        # is included because the driver's slow edge lengthens its delay.
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                set name [get_name $source]
                if {[llength [get_ports -quiet $name]]} {
                    lappend clock_ports $name
                }
            }
        }
        set clock_ports [lsort -unique $clock_ports]
        worst_slack -max
        set without {}
        foreach port $clock_ports {
            dict set without $port [first_stage_arrivals $port]
        }
        foreach call $::driver_calls {
            set ports {}
            foreach port [get_ports -quiet [lindex $call end]] {
                if {[get_name $port] in $clock_ports} {
                    lappend ports $port
                }
            }
            if {[llength $ports]} {
                ::handoff_set_driving_cell {*}[lrange $call 0 end-1] $ports
            }
        }
        worst_slack -max
        set table [open $folder/logs/clock_ports_${mode}_$corner.txt w]
        puts $table "# port clock_edge early_ns late_ns: driver delay at the clock port"
        foreach port $clock_ports {
            set with [first_stage_arrivals $port]
            foreach edge {rise fall} {
                set row [list $port $edge]
                foreach side {min max} {
                    set key [list $edge $side]
                    if {![dict exists $with $key] || ![dict exists $without $port $key]} {
                        error "handoff_views: no clock arrival past the first stage of $port"
                    }
                    lappend row [format %.4f [expr {[dict get $with $key] - [dict get $without $port $key]}]]
                }
                puts $table [join $row " "]
            }
        }
        close $table
    }
    constraints {
        source $scripts/load_corner.tcl

        # Source latency of each generated clock
        # A port delay without a reference pin counts from the clock's own
        # source. That is the ideal edge for a clock on a port, but for a
        # generated clock it lies after the source latency up to its pin.
        worst_slack -max
        set sources {}
        foreach clock [all_clocks] {
            if {[$clock is_virtual]} {
                continue
            }
            set name [get_name $clock]
            dict set sources $name {0.0 0.0}
            if {[get_property $clock is_generated]} {
                set pin [lindex [get_property $clock sources] 0]
                set latency [rising_arrival $pin $name]
                if {[llength $latency] != 2} {
                    error "handoff_views: no source latency of $name at [get_full_name $pin]"
                }
                dict set sources $name $latency
            }
        }

        # Reference pins to numbers
        # An input budget moves by the reference register's late arrival for
        # -max and its early one for -min, less the source's. For an output
        # budget the timer captures at a latency between the two, so that
        # latency is read from the port's own check.
        set raw $folder/logs/spr_slice_${mode}_$corner.raw.sdc
        write_sdc -no_timestamp $raw
        set source [open $raw]
        set lines [split [read $source] "\n"]
        close $source
        set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]+)\}\](.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$}
        set resolved {}
        set references {}
        foreach line $lines {
            if {[regexp $pattern $line -> command value clock middle reference rest]} {
                if {![dict exists $sources $clock]} {
                    error "handoff_views: no clock $clock"
                }
                if {![dict exists $references $reference]} {
                    set arrival [rising_arrival [get_pins $reference] $clock]
                    if {[llength $arrival] != 2} {
                        error "handoff_views: $clock does not reach $reference"
                    }
                    dict set references $reference [list $clock {*}$arrival]
                }
                set side [expr {[string match "* -min *" "$middle "] ? 0 : 1}]
                if {$command eq "set_input_delay"} {
                    set offset [expr {[lindex [dict get $references $reference] [expr {$side + 1}]] -
                                      [lindex [dict get $sources $clock] $side]}]
                } else {
                    if {![regexp {\[get_ports \{([^\}]+)\}\]} $rest -> port]} {
                        error "handoff_views: no port in $line"
                    }
                    set offset [expr {[capture_latency [lindex $port 0] [expr {$side ? "max" : "min"}]] -
                                      [lindex [dict get $sources $clock] [expr {1 - $side}]]}]
                }
                set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
                set value [format %.4f [expr {$value + $sign * $offset}]]
                set line "$command $value -clock \[get_clocks {$clock}\]$middle$rest"
            } elseif {[string match *-reference_pin* $line]} {
                error "handoff_views: reference pin left in: $line"
            }
            lappend resolved $line
        }

        set out [open $folder/spr_slice_${mode}_$corner.sdc w]
        puts $out "# spr_slice, $mode mode, $corner, written by scripts/handoff_views.tcl from [file tail [file dirname $::env(TIMING_ODB)]]/[file tail $::env(TIMING_ODB)]"
        puts $out "# Port budgets resolved from these reference registers, early and late arrival less the"
        puts $out "# clock's source latency (ns):"
        dict for {reference entry} $references {
            lassign $entry clock early late
            lassign [dict get $sources $clock] source_early source_late
            puts $out [format "#   %-12s %8.4f %8.4f  %s" $clock [expr {$early - $source_early}] [expr {$late - $source_late}] $reference]
        }
        puts $out [join $resolved "\n"]
        close $out
        write_port_slacks $folder/logs/port_slacks_${mode}_$corner.block.txt
    }
    readback {
        # The resolved SDC read alone, for the port slacks it gives
        set corner $::env(SIGNOFF_CORNER)
        set mode $::env(SIGNOFF_MODE)
        regexp {^(slow|typ|fast)_} $corner -> role
        read_liberty $kit/lib/sg13g2_stdcell_$corner.lib
        read_db $::env(TIMING_ODB)
        set memory_masters {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend memory_masters [[$inst getMaster] getName]
            }
        }
        foreach master [lsort -unique $memory_masters] {
            read_liberty [lindex [glob $kit/lib/${master}_${role}_*.lib] 0]
        }
        read_spef $::env(TIMING_SPEF)
        read_sdc $folder/spr_slice_${mode}_$corner.sdc
        set_operating_conditions -analysis_type on_chip_variation
        set ::sta_recovery_removal_checks_enabled 1
        set ::sta_gated_clock_checks_enabled 1
        write_port_slacks $folder/logs/port_slacks_${mode}_$corner.handoff.txt
    }
}
