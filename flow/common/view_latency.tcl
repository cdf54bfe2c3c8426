# Clock latency inside a hardened block's timing view

# Internal latency of a slice view, early and late, for a rising edge at its
# clock pin with the given slew, from the rise tables of its clock-pin arcs
proc view_latency { path slew } {
  set file [open $path]
  set text [string map {" " "" "\t" "" "\\\n" ""} [read $file]]
  close $file
  set found {}
  foreach side { min max } {
    set at [string first "timing_type:${side}_clock_tree_path;" $text]
    if { $at < 0 } {
      error "$path has no ${side}_clock_tree_path arc"
    }
    if { ![regexp -start $at {cell_rise\(([A-Za-z0-9_]+)\)\{\s*values\("([^"]*)"\)} $text -> template values] } {
      error "$path: no rise table in its ${side}_clock_tree_path arc"
    }
    set values [split $values ,]
    if { $template eq "scalar" } {
      lappend found [lindex $values 0]
      continue
    }
    set at [string first "lu_table_template($template)" $text]
    if { $at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> index] } {
      error "$path: no index for the table template $template"
    }
    set index [split $index ,]
    if { [llength $index] != [llength $values] } {
      error "$path: the ${side}_clock_tree_path table does not match its template"
    }
    # Interpolate at the slew, holding the end values beyond the table
    set latency [lindex $values end]
    if { $slew <= [lindex $index 0] } {
      set latency [lindex $values 0]
    } else {
      for { set i 1 } { $i < [llength $index] } { incr i } {
        set low [lindex $index [expr { $i - 1 }]]
        set high [lindex $index $i]
        if { $slew <= $high } {
          set share [expr { ($slew - $low) / double($high - $low) }]
          set latency [expr { [lindex $values [expr { $i - 1 }]] * (1 - $share) + [lindex $values $i] * $share }]
          break
        }
      }
    }
    lappend found $latency
  }
  return $found
}
