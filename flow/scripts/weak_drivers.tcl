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

proc weak_drivers {slack_limit slew_limit} {
    set names {}
    set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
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

proc isolate_drivers {names buffer prefix} {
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
        while {[$block findInst ${prefix}_buffer_$number] ne "NULL" || [$block findNet ${prefix}_net_$number] ne "NULL"} {
            incr number
        }
        set buffer_inst [odb::dbInst_create $block $master ${prefix}_buffer_$number]
        set output_net [odb::dbNet_create $block ${prefix}_net_$number]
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
        puts "$prefix: $name ([[$inst getMaster] getName]) isolated by ${prefix}_buffer_$number, [llength $loads] loads"
    }
}
