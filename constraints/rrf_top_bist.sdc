# Muscatel-RRF top level, memory BIST on the functional clock
set rrf_mode bist
source [file join [file dirname [info script]] rrf_top.sdc]
