# Timing of the placed spr_slice at the slow and fast corners

set results $::env(FLOW_RESULTS)
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $results/3_place.odb
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]] {
    read_liberty -corner slow build/flow/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast build/flow/lib/${master}_fast_1p32V_m55C.lib
}
read_sdc constraints/spr_slice.sdc
source $kit/setRC.tcl
estimate_parasitics -placement

# Summary per corner
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -scenes $corner -path_delay max -group_path_count 1 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 1 -format end
}

# Worst paths
report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded -digits 3
report_clock_min_period
report_design_area
