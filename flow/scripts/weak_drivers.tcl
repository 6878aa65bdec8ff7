# Weak drivers of long wires
# Some gates have no stronger size in the kit (a221oi, nand4, nor4, o21ai),
# so sizing cannot speed them, and on run rc1 such gates drove up to 92 fF of
# routed wire on every path that missed before the ECO. Each one on a path
# within the slack limit whose output slew exceeds the slew limit gets a
# buffer beside it that takes all its loads.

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

proc weak_drivers {slack_limit slew_limit path_count} {
    set names {}
    set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
        -slack_max $slack_limit]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [sta::Pin_is_top_level_port $pin]} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            set cell [get_property $inst ref_name]
            set lib_cell [lindex [get_lib_cells -quiet $cell] 0]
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

# Weak fanout buffers
# Electrical repair meets the fanout limit with the smallest buffer that stays
# within the kit's 2.5 ns slew limit, so a buf_1 can drive 0.2 pF at 1.2 ns.
# Such a buffer within the slack limit is sized up.
proc weak_buffers {slack_limit slew_limit} {
    set candidates {}
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [[$inst getMaster] getName]
        if {![dict exists $candidates $cell]} {
            set lib_cell [lindex [get_lib_cells -quiet $cell] 0]
            dict set candidates $cell [expr {$lib_cell ne "" && [get_property $lib_cell is_buffer]
                && [has_stronger_size $cell]}]
        }
        set output [$inst getFirstOutput]
        if {![dict get $candidates $cell] || $output eq "NULL" || [$output getNet] eq "NULL"
            || [[$output getNet] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $slack_limit && [get_property $pin slew_max] * 1.0 > $slew_limit} {
            lappend names [$inst getName]
        }
    }
    return $names
}

# One size up for each buffer
proc size_up {names label} {
    foreach name $names {
        set inst [get_cells $name]
        set before [get_property $inst ref_name]
        regexp {^(.*)_([0-9]+)$} $before -> base drive
        set sizes {}
        foreach cell [get_lib_cells ${base}_*] {
            if {[regexp {_([0-9]+)$} [get_name $cell] -> size] && $size > $drive} {
                lappend sizes $size
            }
        }
        set after ${base}_[lindex [lsort -integer $sizes] 0]
        replace_cell $inst $after
        puts "$label: $name sized from $before to $after"
    }
}

# Buffer in the database for the loads of a net
# insert_buffer crashed after the ECO's repairs, so the buffer is made directly.
proc add_buffer {master inst_prefix net_prefix net loads x y {type ""}} {
    set block [ord::get_db_block]
    set number 1
    while {[$block findInst ${inst_prefix}_$number] ne "NULL" || [$block findNet ${net_prefix}_$number] ne "NULL"} {
        incr number
    }
    set inst [odb::dbInst_create $block $master ${inst_prefix}_$number]
    set output_net [odb::dbNet_create $block ${net_prefix}_$number]
    if {$type ne ""} {
        $output_net setSigType $type
    }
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
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return ${inst_prefix}_$number
}

# A buffer on each gate for all its loads
proc isolate_drivers {names buffer prefix label} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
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
        set buffer_name [add_buffer $master ${prefix}_buffer ${prefix}_net $net $loads {*}[$inst getLocation]]
        puts "$label: $name ([[$inst getMaster] getName]) isolated by $buffer_name, [llength $loads] loads"
    }
}
