# the tree builder puts two buffers between each clock mux and its root clock gate, then pads the
# ungated registers with delay buffers to match, so two of each are taken out to save about 50 ps of insertion
proc bypass_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "Clock buffer $name is missing, so the root trim no longer matches the tree."
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

foreach domain {core rx tx} {
  foreach name [list clkbuf_1_0__f_${domain}_root_clk clkbuf_0_${domain}_root_clk delaybuf_0_${domain}_clk delaybuf_1_${domain}_clk] {
    bypass_buffer $name
  }
}

# port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(PCS_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
