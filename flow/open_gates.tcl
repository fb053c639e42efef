# Clock gates held open for shift-mode timing
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so with scan_en held at 1 every
# register behind a clock gate would be left unclocked, and out of the mean clock arrival that the port
# budgets start from. Holding the gates' SE at 0 before the shift constraints are read lets the clock
# pass them as it does in shift mode, with ENA left free.
proc open_clock_gates {} {
  set pins {}
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "SE"} { lappend pins $pin }
    }
  }
  if {[llength $pins]} { set_case_analysis 0 $pins }
  return [llength $pins]
}

# Count clock-gate enables held at 1
proc held_clock_gates {} {
  set held 0
  foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] in {ENA SE} && [sta::pin_sim_logic_value $pin] eq "1"} { incr held }
    }
  }
  return $held
}
