# Mean register clock arrival of every clock at the slow corner alone

read_db $::env(SPR_MATCH_DB)
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(SPR_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach clock {clk_core clk_half clk_quarter clk_ring} {
    puts "mean $clock [mean_clock_arrival $clock]"
}
