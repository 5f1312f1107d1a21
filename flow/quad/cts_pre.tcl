# Memory clock pins leave the clock net while the register tree is built, and
# get a shorter branch of their own after it (cts_post.tcl).
set block [ord::get_db_block]
set ::quad_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(QUAD_SRAM)} {
    continue
  }
  foreach pin {A_CLK B_CLK A_BIST_CLK B_BIST_CLK} {
    set iterm [$inst findITerm $pin]
    dict lappend ::quad_sram_clocks [$inst getName] [list $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
