# Hold buffers on the routed top

# An endpoint that the routed top leaves short of hold at the fast corner,
# with no cell on its path that the flavor ECO could slow down (a scan hop
# from one flop straight to the next, or a port straight into a slice), gets
# delay buffers in front of its pin. The new cells are placed beside the pin with every other cell held,
# and only the nets they touch are routed again.

foreach name { ODB SPEF SDC LIBS SLOW_LIBS SLOW_SPEF PLATFORM_DIR } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "hop_eco.tcl: $name is not set"
  }
}
set hold_margin 3.0

# Each buffer is tried in three flavors, the slowest first: RVT adds the most
# hold, SLVT the least setup for its hold, since an RVT cell is about twice
# as slow at SS as at FF and an SLVT cell about 1.6 times.
set buffer_cells { BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL }

# A slice input reads 4 to 6 ps less hold flat than through the slice's view,
# so its pin gets a wider margin. A buffer in front of a slice pin also costs
# setup, so a flavor goes in only where the pin's setup at the slow corner
# stays above 7 ps, and is taken out again where it leaves less; buffered
# blind, the south lookup inputs lost up to 25 ps of setup (first rebuild of
# 1.2). Where no flavor keeps 7 ps and the pin has less than hold_floor of
# hold, the fastest flavor that keeps setup_floor goes in, so that the pin
# holds at both corners with less than the margins; the log names each such
# pin. hold_floor covers the extraction after this ECO, which moved a south
# lookup pin's hold by 1.2 ps (T39: +0.6 ps here, -0.55 ps in the final
# timing).
set slice_margin 8.0
set setup_margin 7.0
set setup_floor 2.0
set hold_floor 2.0
set buffer_limit 4

# Load the routed top at both corners: hold is judged at the fast one and
# setup at the slow one
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc setup_at { pin } {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
}
proc hold_at { pin } {
  return [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
}

# Find the register pins short of hold
set short {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
  -sort_by_slack -slack_max $slice_margin] {
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  if { [get_property $pin is_port] } {
    puts "hop_eco: [get_full_name $pin] is a port, left to the flavor ECO"
    continue
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if { $inst eq "NULL" } {
    puts "hop_eco: [get_full_name $pin] has no instance at the top, left alone"
    continue
  }
  set margin [expr { [[$inst getMaster] isBlock] ? $slice_margin : $hold_margin }]
  if { $slack < $margin } {
    lappend short [list [get_full_name $pin] $slack $margin]
  }
}
puts "hop_eco: [llength $short] register and slice pins short of $hold_margin ps of hold ($slice_margin ps at a slice)"
if { [llength $short] == 0 } {
  # Nothing to mend: the database stays as the flavor ECO saved it
  exit 0
}

# Keep the fillers' masters, then free their rows
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    dict set filler_masters [$master getName] 1
  }
}
set filler_masters [dict keys $filler_masters]
remove_fillers
global_route -start_incremental

# Add buffers in front of each pin until its hold meets the margin
set dbu [$block getDbUnitsPerMicron]
set touched {}
set added 0

# Put one buffer of the given cell in front of a pin, beside it
proc add_hop { pin_name cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[$block findITerm $pin_name] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name hold_hop -net_name hold_hop]
  return [$block findInst [get_full_name $buffer]]
}

# Take a buffer out again, its load back on its input net
proc remove_hop { inst pin_name } {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set load [$block findITerm $pin_name]
  $load disconnect
  $load connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

foreach entry $short {
  lassign $entry pin_name slack margin
  set first [get_nets -of_objects [get_pins $pin_name]]
  lappend touched [get_full_name $first]
  for { set count 0 } { $count < $buffer_limit } { incr count } {
    # The slowest flavor that keeps the setup margin
    set kept ""
    set tried {}
    foreach cell $buffer_cells {
      set inst [add_hop $pin_name $cell]
      set setup [setup_at [get_pins $pin_name]]
      if { $setup >= $setup_margin } {
        set kept $inst
        break
      }
      lappend tried [format "%s %.1f" [regsub {^BUFx2_ASAP7_75t_} $cell ""] $setup]
      remove_hop $inst $pin_name
    }
    set fallback 0
    if { $kept eq "" } {
      set hold [hold_at [get_pins $pin_name]]
      if { $hold >= $hold_floor } {
        puts [format "hop_eco: %s, buffer %d would leave less than %.1f ps of setup (%s), left out; hold %.1f ps" \
          $pin_name [expr { $count + 1 }] $setup_margin [join $tried ", "] $hold]
        break
      }
      # Short of the hold floor: the fastest flavor that keeps the setup floor
      foreach cell [lreverse $buffer_cells] {
        set inst [add_hop $pin_name $cell]
        set setup [setup_at [get_pins $pin_name]]
        if { $setup >= $setup_floor } {
          set kept $inst
          set fallback 1
          break
        }
        remove_hop $inst $pin_name
      }
      if { $kept eq "" } {
        puts [format "hop_eco: %s, buffer %d would leave less than %.1f ps of setup in every flavor (%s), left out; hold %.1f ps" \
          $pin_name [expr { $count + 1 }] $setup_floor [join $tried ", "] $hold]
        break
      }
    }
    incr added
    foreach iterm [$kept getITerms] {
      if { [$iterm getNet] ne "NULL" } { lappend touched [[$iterm getNet] getName] }
    }
    set slack [hold_at [get_pins $pin_name]]
    puts [format "hop_eco: %s, %d buffers, the last %s%s, hold %.1f ps, setup %.1f ps" $pin_name [expr { $count + 1 }] \
      [[$kept getMaster] getName] [expr { $fallback ? " below the setup margin" : "" }] $slack $setup]
    if { $slack >= $margin || $fallback } { break }
  }
}

# Place the new cells with every other cell held
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![string match hold_hop* [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Route the touched nets again, then fill
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "hop_eco: $added buffers added, [llength [lsort -unique $touched]] nets routed again"
global_route -end_incremental
detailed_route -verbose 1
filler_placement $filler_masters
global_connect
check_placement

# Save the database, the DEF without routing obstructions and the netlist
# without physical cells, as the flavor ECO does
write_db $::env(ODB)
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def [file rootname $::env(ODB)].def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [llength [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]] == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(ODB)].v
