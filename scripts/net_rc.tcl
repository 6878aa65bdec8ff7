# Wire length per layer and extracted wire capacitance of every routed net
# NET_RC_ODB, NET_RC_SPEF (slow corner), NET_RC_CSV

set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $kit/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(NET_RC_ODB)
read_spef $::env(NET_RC_SPEF)

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend layers [$layer getName]
    }
}
set stream [open $::env(NET_RC_CSV) w]
puts $stream "net,type,cap_pf,[join $layers ,]"
foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {CLOCK SIGNAL} || [$db_net getWire] eq "NULL"} {
        continue
    }
    set lengths [drt::route_layer_lengths [$db_net getWire]]
    set row {}
    set index 0
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] > 0} {
            lappend row [ord::dbu_to_microns [lindex $lengths $index]]
        }
        incr index
    }
    set cap [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]
    puts $stream "[get_full_name $net],$type,$cap,[join $row ,]"
}
close $stream
