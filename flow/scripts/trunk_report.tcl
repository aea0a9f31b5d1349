# the tile's clock trees and timing for one mode from a saved database, with placement parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/scripts/tree_report.tcl
source $::env(PROJECT_DIR)/flow/scripts/trunk_clock.tcl
read_db $::env(PCS_DB)

set ::clock_tree_built 1
read_sdc $::env(PCS_MODE_SDC)
set mode [string map {pcs_tile_ ""} [file rootname [file tail $::env(PCS_MODE_SDC)]]]

# an ICG held open by scan_en passes no edge in OpenSTA, so shift mode frees the enable to time the gated registers,
# and drops its own paths because it stays high through the shift
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set sinks [trunk_top_sinks]
set out [open $::env(PCS_REPORT) a]
puts $out "== $mode mode, [file tail $::env(PCS_DB)], placement parasitics"
if {$mode eq "shift"} {
  trunk_block_report $out scan_clk scan_clk - - $sinks
} else {
  trunk_cfg_report $out [trunk_block_report $out core_clk core_clk 600 100 $sinks] $sinks
}
close $out
write_tree_report $::env(PCS_REPORT) "$mode mode, [file tail $::env(PCS_DB)], timing" {}

# largest leaf and worst clock slew at the registers
set largest 0
set largest_driver ""
set worst 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  if {$registers > $largest} {
    set largest $registers
    set largest_driver $driver
  }
}
set out [open $::env(PCS_REPORT) a]
puts $out [format "largest leaf: %d register clock pins on %s" $largest $largest_driver]
puts $out [format "worst clock slew at a register: %.1f ps at %s" $worst $worst_pin]
close $out
