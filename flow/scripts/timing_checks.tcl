# checks shared by the flow's stages

proc check_setup_list {option} {
  sta::redirect_string_begin
  check_setup -verbose $option
  return [lmap line [lrange [split [string trim [sta::redirect_string_end]] \n] 1 end] {string trim $line}]
}

proc on_block {pin} {
  set inst [[ord::get_db_block] findInst [file dirname $pin]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# loops, generated clocks, clock conflicts and outputs without a delay
proc check_timing_graph {context} {
  if {![check_setup -verbose -multiple_clock -loops -generated_clocks -no_output_delay]} {
    utl::error FLW 921 "check_setup finds unconstrained points $context."
  }
}

# a lane's view carries the clock pins of both modes, so those of the other mode are left unclocked
proc check_clocked {context} {
  foreach pin [check_setup_list -no_clock] {
    if {![on_block $pin]} {
      utl::error FLW 925 "Register pin $pin is unclocked $context."
    }
  }
}

# a lane's pins count as timed when this mode's clocks reach them, whatever arcs the other mode adds;
# scan pins are let go only before the chains are stitched
proc check_endpoints {context {unstitched 0}} {
  foreach pin [check_setup_list -unconstrained_endpoints] {
    if {$unstitched && ([string match */SI $pin] || [string match */SE $pin])} {
      continue
    }
    if {[on_block $pin]} {
      set slack [get_property [get_pins $pin] slack_max]
      if {[string is double -strict $slack] && abs($slack) < 1e20} {
        continue
      }
    }
    utl::error FLW 924 "Endpoint $pin is unconstrained $context."
  }
}

# inputs without a delay must be clocks, or asynchronous inputs that carry a bound
proc check_input_delays {context} {
  foreach port [check_setup_list -no_input_delay] {
    if {$port ni $::env(UNTIMED_INPUTS)} {
      utl::error FLW 922 "Input $port has no input delay $context."
    }
  }
}
