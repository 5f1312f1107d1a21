# Muscatel-RRF top level, function mode
set rrf_mode func
source [file join [file dirname [info script]] rrf_top.sdc]
