# Power grid of spr_slice

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins. TopMetal2 belongs to the chip
# and stays empty, so the grid has no ring.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Memory grid
# The memories' supply pins run upright on Metal4, so Metal5 straps cross
# them and reach the TopMetal1 straps above.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $memory_masters} {
        lappend memory_masters [$master getName]
    }
}
define_pdn_grid -macro -name memory -voltage_domains CORE -cells $memory_masters -halo 2.0
add_pdn_stripe -grid memory -layer Metal5 -width 1.8 -pitch 30.24 -offset 8.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
