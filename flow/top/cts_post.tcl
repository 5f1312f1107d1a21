# Port budgets against the built tree, then timing repair
# The SDC counts the port delays from the mean clock arrival, which exists
# only now, so it is read again before the repair that the flow skipped.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# Hold margin at the outputs
# A chip that times the block by its Liberty view gets no credit for the clock
# path that an output register shares with the chip's own flops, and reads the
# outputs' hold about 0.1 ns worse than flat timing. The flow keeps that much
# more hold at every output than the budget asks.
set_output_delay {*}[at_mean_arrival clk] -min -0.1 [all_outputs]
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

# test_mode wires
# Repair leaves a net under case analysis alone, so the test_mode wires into
# the partitions kept the slew that their length gave them (1.2 ns at the
# slow corner). Their design rules are repaired with the case lifted, which
# changes no timing.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports test_mode]

detailed_placement
check_placement -verbose
