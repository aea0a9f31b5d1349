# scan flop swap on the synthesized netlist, before any constraint refers to the flops
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)

# SDFH has two pins more than DFFHQN and swapMaster refuses that, so each flop is rebuilt under its own name
set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set name [$inst getName]

  # reset synchronizers stay out of the chains
  if {[string match *release_stage* $name] || [string match *assert_stage* $name]} {
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  incr swapped
}

utl::info FLW 901 "Swapped $swapped flops for scan flops."
write_verilog $::env(RESULTS_DIR)/1_2_yosys.v
