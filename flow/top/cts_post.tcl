# Port budgets against the built tree, then timing repair
# The SDC counts the port delays from the mean clock arrival, which exists
# only now, so it is read again before the repair that the flow skipped.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper

# Port buffers
# Repair can fold an input port's buffer into the gate behind it. Every signal
# input but the clock then gets a buffer again, so that no port meets logic
# directly.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell]} {
      set direct 1
    }
  }
  if {$direct} {
    puts "port buffer on [$bterm getName]"
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name port_buffer
  }
}

detailed_placement
check_placement -verbose
