# Muscatel-RRF top level, scan shift and capture at the tester's 25 MHz
set rrf_mode shift
source [file join [file dirname [info script]] rrf_top.sdc]
