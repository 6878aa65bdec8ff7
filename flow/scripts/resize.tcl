# Setup repair after placement
# The placed netlist still lacks the buffering of its long nets and high
# fanouts, so we repair setup here, ahead of the clock tree, and the figures
# after placement read what the tree starts from.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 50 -skip_last_gasp

source [file join [file dirname [info script]] global_connect.tcl]
