# Core outline from the netlist

source $::env(QUAD_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area as placed, with every flop already in its scan form,
# because utilization is counted with scan in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach inst [scan_candidates $block] {
  set plain [$inst getMaster]
  set scan [$db findMaster [dict get $::scan_twin [$plain getName]]]
  set cell_area [expr {$cell_area + double([$scan getWidth] - [$plain getWidth]) * [$plain getHeight] / $dbu / $dbu}]
}
# The flow gives every tied pin a tie cell of its own before this outline
# takes effect (every flop without a reset ties RESET_B high), so count them.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match "sg13g2_tie*" [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      set cell_area [expr {$cell_area + max($loads - 1, 0) * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
}

set ::quad_utilization 0.52
set core_area [expr {($cell_area + $macro_area) / $::quad_utilization}]

# The four partitions and the spine make the top about 1.52 : 1, with a
# 300 um spine between the columns and a 40 um channel between the rows:
#   2 * width + 300 = 1.52 * (2 * height + 40),  width * height = core_area
set ratio 1.52
set spine 300.0
set channel 40.0
set b [expr {$ratio * $channel - $spine}]
set height [expr {(-$b / 2.0 + sqrt($b * $b / 4.0 + 2.0 * $ratio * 2.0 * $core_area)) / (2.0 * $ratio)}]
set width [expr {$core_area / $height}]

# Both vote banks must fit side by side under the north edge.
set sram_width 685.49
set bank_gap 4.8
set width [expr {max($width, 2 * $sram_width + $bank_gap + 100.0)}]
set height [expr {$core_area / $width}]

# snap to sites and rows
set site_width 0.48
set row_height 3.78
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]

# A margin of one row and ten sites keeps the core on the track grid.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set core_ux [expr {$margin_x + $width}]
set core_uy [expr {$margin_y + $height}]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y $core_ux $core_uy]
set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_ux + $margin_x}] [expr {$core_uy + $margin_y}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "quad outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um at %.0f%%" \
  $cell_area $macro_area $width $height [expr {100 * $::quad_utilization}]]
