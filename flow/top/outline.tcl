# Top outline from the partition's abstract: tclsh outline.tcl die|core LEF
# Two partitions side by side with the spine between them, two rows with the
# channel between them, and a margin to the die edge for the pins.
set spine_width 300.0
set channel_height 40.0
set margin_x 10.08
set margin_y 11.34

lassign $argv which lef
set text [read [open $lef]]
if {![regexp {MACRO\s+rrf_quad\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> quad_width quad_height]} {
  error "outline.tcl: no SIZE of rrf_quad in $lef"
}

# core and margins on the site grid (0.48 x 3.78 um), so that the rows fill
# the core and the partitions sit flush with its edges
set core_width [expr {ceil((2 * $quad_width + $spine_width) / 0.48 - 1e-6) * 0.48}]
set core_height [expr {round((2 * $quad_height + $channel_height) / 3.78) * 3.78}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

switch $which {
  die {
    puts [format "0 0 %.2f %.2f" $die_width $die_height]
  }
  core {
    puts [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  }
  default {
    error "outline.tcl: die or core"
  }
}
