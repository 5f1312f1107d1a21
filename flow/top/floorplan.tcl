# Floorplan hook: partitions, then the top's scan flops
source [file join [file dirname [info script]] partitions.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
