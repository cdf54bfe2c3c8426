# Mean clock arrival at the top's own registers

# The top's sign-off times the slices by their views, so its port budgets
# count from the mean arrival at the top's registers alone. Flat timing sees
# every slice register too, whose mean is several ps earlier at the fast
# corner, so it takes the reference from the top's registers in the same way.
proc at_mean_arrival { clock } {
  # Arrivals through the built tree
  set_propagated_clock [get_clocks $clock]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [string first / [get_full_name $cell]] >= 0 } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
      continue
    }
    lappend arrivals [list [get_full_name $pin] [expr { ($early + $late) / 2.0 }] $pin]
  }
  if { [llength $arrivals] == 0 } {
    error "at_mean_arrival: no register of the top is clocked by $clock"
  }
  set total 0.0
  foreach entry $arrivals {
    set total [expr { $total + [lindex $entry 1] }]
  }
  set mean [expr { $total / [llength $arrivals] }]
  set ranked {}
  foreach entry [lsort -index 0 $arrivals] {
    lappend ranked [list [expr { abs([lindex $entry 1] - $mean) }] {*}$entry]
  }
  set chosen [lindex [lsort -real -index 0 $ranked] 0]
  puts [format "at_mean_arrival: %s from %d top registers, mean %.1f, reference %s" \
    $clock [llength $arrivals] $mean [lindex $chosen 1]]
  return [list -clock $clock -reference_pin [lindex $chosen 3]]
}
