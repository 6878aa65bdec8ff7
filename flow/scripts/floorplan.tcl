# Clock roots, shared tie cells and scan flops, before the power grid

# Release the clock root cells, which global_connect would skip while held
unset_dont_touch [get_cells u_clock.*.u_cell]

# Unused memory inputs and other constants share tie cells, at most eight
# loads to a cell (the kit's fanout limit). Loads are grouped by instance and
# pin position so that each group lies along one stretch of a memory edge.
proc share_tie_cells {master_name port_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set created 0
    foreach tie [$block getInsts] {
        if {[[$tie getMaster] getName] ne $master_name} {
            continue
        }
        set net [[$tie findITerm $port_name] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $tie} {
                continue
            }
            set offset [[[$iterm getMTerm] getBBox] xMin]
            lappend loads [list [[$iterm getInst] getName] $offset $iterm]
        }
        set loads [lsort -index 1 -integer $loads]
        set loads [lsort -index 0 $loads]
        for {set first 8} {$first < [llength $loads]} {incr first 8} {
            incr created
            set name "tie_share_${created}_[$tie getName]"
            set new_tie [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            [$new_tie findITerm $port_name] connect $new_net
            foreach load [lrange $loads $first [expr {$first + 7}]] {
                set iterm [lindex $load 2]
                $iterm disconnect
                $iterm connect $new_net
            }
        }
    }
    puts "share_tie_cells: $created extra $master_name cells"
}

share_tie_cells {*}$::env(TIEHI_CELL_AND_PORT)
share_tie_cells {*}$::env(TIELO_CELL_AND_PORT)

# Scan flops
# scan_replace must run before the grid is built, where it crashes on this kit.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
report_dft_config
