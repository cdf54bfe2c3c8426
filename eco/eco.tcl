# Functional ECO of the routed top

foreach name { BASE_ODB POINTS SDC LIBS PLATFORM_DIR OUT_PREFIX } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco.tcl: $name is not set"
  }
}
foreach file [list $::env(BASE_ODB) $::env(POINTS) $::env(SDC)] {
  if { ![file exists $file] } { error "eco.tcl: missing $file" }
}

# Read the base layout
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(BASE_ODB)

# Tell the port budgets of the constraints that the tree is built, so that
# they take the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set rc_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
source $::env(POINTS)

set block [ord::get_db_block]
set db [ord::get_db]
set cell_vt R

# Time the base layout
proc report_slack { stage } {
  puts "eco.tcl: slack of the $stage layout"
  extract_parasitics -for_timing -ext_model_file $::rc_rules
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 3 -format end
}
report_slack base

# Record where every base cell stands
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# Take the fillers out, keeping their masters for the refill
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE_SPACER" } {
    dict set filler_masters [$master getName] 1
  }
}
set filler_masters [dict keys $filler_masters]
remove_fillers
puts "eco.tcl: fillers removed, their masters [join $filler_masters {, }]"

global_route -start_incremental

# Helpers for the edits
set added_insts {}
set touched_nets {}

proc find_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } { error "eco.tcl: no net $name in the base layout" }
  return $net
}

proc find_register { name } {
  set found {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if { $inst_name eq $name || [string equal -length [expr { [string length $name] + 1 }] $inst_name "$name\$"] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } { error "eco.tcl: [llength $found] registers named $name" }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "eco.tcl: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  error "eco.tcl: net [$net getName] has no driver"
}

proc net_of { net } {
  if { [string match "*_p_odb__dbNet" $net] } { return $net }
  set found [$::block findNet $net]
  if { $found eq "NULL" } { set found [odb::dbNet_create $::block $net] }
  return $found
}

proc touch { net } {
  if { [$net getWire] ne "NULL" || [llength [$net getITerms]] > 0 } {
    dict set ::touched_nets [$net getName] 1
  }
}

proc add_cell { name master_name connections } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } { error "eco.tcl: no master $master_name" }
  set inst [odb::dbInst_create $::block $master $name]
  if { $inst eq "NULL" } { error "eco.tcl: cannot create $name" }
  foreach { pin net } $connections {
    set net [net_of $net]
    touch $net
    [$inst findITerm $pin] connect $net
  }
  lappend ::added_insts $inst
  return $inst
}

proc cell { kind } { return ${kind}_ASAP7_75t_$::cell_vt }

# Find the registers that the ECO reads
set reset_n [pin_net [find_register {u_reset.core_reset_n}] QN]
set line_request_n [pin_net [find_register {u_update_core.line_request}] QN]
lassign $eco_line_grant line_grant_name line_grant_polarity
set line_grant [find_net $line_grant_name]
for { set i 0 } { $i < 3 } { incr i } {
  set line_bank_n($i) [pin_net [find_register "u_update_core.line_request_bank\\\[$i\\\]"] QN]
}
puts "eco.tcl: core reset [$reset_n getName], line request [$line_request_n getName],\
  line grant [$line_grant getName]"

# Choose where each grant is masked, before the edits change the timing
# A grant is forced to its masked value on whichever input pin has the most
# setup slack, searched back through plain gates, inverters and buffers while
# each net on the way has that gate as its only load. Masking such a pin masks
# the grant and every load of it, and keeps the mask off the grant's late
# inputs. A grant whose driver is no plain gate gets the mask behind its output.
set point_nets {}
foreach list [list $eco_any_roots $eco_grant_roots $eco_bank_copies] {
  foreach point $list {
    dict set point_nets [lindex $point end-1] 1
  }
}
dict set point_nets [lindex $eco_line_grant 0] 1

proc only_load { net iterm } {
  if { [llength [$net getBTerms]] > 0 } { return 0 }
  foreach other [$net getITerms] {
    if { $other ne $iterm && ![$other isOutputSignal] } { return 0 }
  }
  return 1
}

# Input pins of a net's driver that force the net to value, each with the
# value that forces it
proc forcing_inputs { net value } {
  set driver [driver_of $net]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if { [regexp {^(AND|OR|NAND|NOR)[2-5]x} $master -> kind] } {
    set output_value [expr { $kind in { AND NOR } ? 0 : 1 }]
    if { $value != $output_value } { return {} }
    set input_value [expr { $kind in { AND NAND } ? 0 : 1 }]
  } elseif { [regexp {^(INV|BUF)x} $master -> kind] } {
    set input_value [expr { $kind eq "INV" ? !$value : $value }]
  } else {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      lappend found [list $iterm $input_value]
    }
  }
  return $found
}

proc pin_slack { iterm } {
  set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
  if { ![string is double -strict $slack] } { return "" }
  return $slack
}

proc best_mask_pin { net value depth } {
  set best {}
  foreach entry [forcing_inputs $net $value] {
    lassign $entry iterm input_value
    set slack [pin_slack $iterm]
    if { $slack ne "" && ($best eq {} || $slack > [lindex $best 2]) } {
      set best [list $iterm $input_value $slack]
    }
    set source [$iterm getNet]
    if { $depth > 1 && ![dict exists $::point_nets [$source getName]] && [only_load $source $iterm] } {
      set deeper [best_mask_pin $source $input_value [expr { $depth - 1 }]]
      if { $deeper ne {} && ($best eq {} || [lindex $deeper 2] > [lindex $best 2]) } {
        set best $deeper
      }
    }
  }
  return $best
}

set grant_inputs {}
foreach point $eco_grant_roots {
  lassign $point slice net_name polarity
  set best [best_mask_pin [find_net $net_name] [expr { !$polarity }] 4]
  if { $best ne {} } {
    dict set grant_inputs $net_name $best
  }
}

# Choose the copy of each slice's bank bit that the compare takes
# The copies come with the most loaded first and the slice's own output last.
# The first copy with 15 ps of setup slack or more is taken, so that the
# compare's load does not slow the grants, which some copies feed. If none
# has, the slice's output is taken by a buffer at the slice's pin, where the
# added load costs the least.
set copy_margin 15.0
set bank_taps {}
foreach copy $eco_bank_copies {
  lassign $copy s i net_name polarity
  set slack [pin_slack [driver_of [find_net $net_name]]]
  if { $slack eq "" } { set slack 1e9 }
  dict lappend bank_taps "$s $i" [list $net_name $polarity $slack]
}
dict for { key copies } $bank_taps {
  set taken ""
  foreach copy $copies {
    if { [lindex $copy 2] >= $copy_margin } {
      set taken $copy
      break
    }
  }
  if { $taken eq "" } {
    set taken [lindex $copies end]
  }
  dict set bank_taps $key $taken
  puts "eco.tcl: slice [lindex $key 0] bank bit [lindex $key 1] taken from [lindex $taken 0],\
    [format %.1f [lindex $taken 2]] ps of slack"
}

# Count the cycles that the line write waits
# The enable and the carries meet in the last gate before each register, so
# that the late line grant passes two gates.
if { $line_grant_polarity } {
  add_cell eco_wait_ready_n_gate [cell OR2x2] [list A $reset_n B $line_request_n Y eco_wait_ready_n]
  add_cell eco_wait_enable_gate NOR2x1_ASAP7_75t_SL [list A $line_grant B eco_wait_ready_n Y eco_wait_enable]
} else {
  add_cell eco_wait_ready_gate [cell NOR2x1] [list A $reset_n B $line_request_n Y eco_wait_ready]
  add_cell eco_wait_enable_gate AND2x2_ASAP7_75t_SL [list A $line_grant B eco_wait_ready Y eco_wait_enable]
}
add_cell eco_count_next_0_gate AND2x2_ASAP7_75t_SL {A eco_wait_enable B eco_wait_count_n_0 Y eco_count_next_0}
add_cell eco_count_sum_1_gate [cell XOR2x1] {A eco_wait_count_n_0 B eco_wait_count_n_1 Y eco_count_sum_1}
add_cell eco_count_next_1_gate AND2x2_ASAP7_75t_SL {A eco_wait_enable B eco_count_sum_1 Y eco_count_next_1}
add_cell eco_count_carry_2_gate [cell NOR2x1] {A eco_wait_count_n_0 B eco_wait_count_n_1 Y eco_count_carry_2}
add_cell eco_count_sum_2_gate [cell XNOR2x1] {A eco_wait_count_n_2 B eco_count_carry_2 Y eco_count_sum_2}
add_cell eco_count_next_2_gate AND2x2_ASAP7_75t_SL {A eco_wait_enable B eco_count_sum_2 Y eco_count_next_2}
add_cell eco_count_carry_3_gate [cell NOR3x1] \
  {A eco_wait_count_n_0 B eco_wait_count_n_1 C eco_wait_count_n_2 Y eco_count_carry_3}
add_cell eco_count_sum_3_gate [cell XNOR2x1] {A eco_wait_count_n_3 B eco_count_carry_3 Y eco_count_sum_3}
add_cell eco_count_next_3_gate AND2x2_ASAP7_75t_SL {A eco_wait_enable B eco_count_sum_3 Y eco_count_next_3}
add_cell eco_count_low_3_gate [cell OR3x1] \
  {A eco_wait_count_n_0 B eco_wait_count_n_1 C eco_wait_count_n_2 Y eco_count_low_3}
add_cell eco_count_full_gate [cell NOR2x1] {A eco_wait_count_n_3 B eco_count_low_3 Y eco_count_full}
add_cell eco_withhold_next_gate AND2x2_ASAP7_75t_SL {A eco_wait_enable B eco_count_full Y eco_withhold_next}

# Add the registers as scan flops, unplaced until the clock and chain are chosen
set registers {}
for { set i 0 } { $i < 4 } { incr i } {
  lappend registers [add_cell "u_update_core.wait_count\\\[$i\\\]\$_SDFF_PP0_" [cell SDFHx1] \
    [list D eco_count_next_$i QN eco_wait_count_n_$i]]
}
lappend registers [add_cell "u_update_core.withhold\$_SDFF_PP0_" [cell SDFHx1] \
  {D eco_withhold_next QN eco_withhold_n}]

# Buffer the withhold and the line bank for their loads across the allocators
# Each line bank bit is taken by one inverter that stays at its register, so
# that the register drives no new wire. The bank decodes and the slice
# compares get drivers of their own, because each group spreads over the
# whole allocator area and the compares lie on the side input of the grant
# masks.
add_cell eco_withhold_decode_gate BUFx4_ASAP7_75t_SL {A eco_withhold_n Y eco_withhold_decode_n}
add_cell eco_withhold_compare_gate BUFx4_ASAP7_75t_SL {A eco_withhold_n Y eco_withhold_compare_n}
set pinned {}
for { set i 0 } { $i < 3 } { incr i } {
  set inst [add_cell eco_line_bank_${i}_gate INVx4_ASAP7_75t_SL [list A $line_bank_n($i) Y eco_line_bank_$i]]
  lappend pinned [list $inst [driver_of $line_bank_n($i)]]
  add_cell eco_line_bank_n_${i}_gate INVx3_ASAP7_75t_SL [list A eco_line_bank_$i Y eco_line_bank_n_$i]
  add_cell eco_compare_bank_${i}_gate BUFx6f_ASAP7_75t_SL [list A eco_line_bank_$i Y eco_compare_bank_$i]
}

# Decode the withheld bank, low when withheld
for { set b 0 } { $b < 8 } { incr b } {
  set inputs [list A eco_withhold_decode_n]
  foreach i { 0 1 2 } pin { B C D } {
    lappend inputs $pin [expr { ($b >> $i) & 1 ? "eco_line_bank_n_$i" : "eco_line_bank_$i" }]
  }
  add_cell eco_withheld_n_${b}_gate OR4x2_ASAP7_75t_SL [concat $inputs [list Y eco_withheld_n_$b]]
}

# Compare each slice's bank with the withheld one, low on a match
# A copy short of the margin gains one short pin and no wire
dict for { key taken } $bank_taps {
  lassign $key s i
  lassign $taken net_name polarity slack
  set bit [find_net $net_name]
  if { $slack < $copy_margin } {
    set tap [add_cell eco_bank_tap_${s}_${i}_gate HB1xp67_ASAP7_75t_SL [list A $bit Y eco_bank_tap_${s}_$i]]
    lappend pinned [list $tap [driver_of $bit]]
    set bit eco_bank_tap_${s}_$i
  }
  add_cell eco_bank_differs_${s}_${i}_gate [expr { $polarity ? "XOR2x2" : "XNOR2x2" }]_ASAP7_75t_SL \
    [list A $bit B eco_compare_bank_$i Y eco_bank_differs_${s}_$i]
}
for { set s 0 } { $s < 8 } { incr s } {
  add_cell eco_selected_n_${s}_gate OR4x2_ASAP7_75t_SL [list A eco_withhold_compare_n B eco_bank_differs_${s}_0 \
    C eco_bank_differs_${s}_1 D eco_bank_differs_${s}_2 Y eco_selected_n_$s]
}

# Put a mask behind the driver of one point, or on the input chosen above
# The mask then takes over a net, so every load and buffer behind it sees the
# masked value. It is an AND of the low mask where the point's sense meets an
# AND, and an OR of the high mask otherwise.
proc mask_high { mask_n } {
  if { [$::block findNet ${mask_n}_high] eq "NULL" } {
    add_cell ${mask_n}_high_gate INVx2_ASAP7_75t_SL [list A $mask_n Y ${mask_n}_high]
  }
  return ${mask_n}_high
}

proc mask_point { name net_name polarity mask_n size } {
  set net [find_net $net_name]
  set driver [driver_of $net]
  if { [dict exists $::grant_inputs $net_name] } {
    lassign [dict get $::grant_inputs $net_name] input value slack
    set source [$input getNet]
    set masked [odb::dbNet_create $::block ${name}_in]
    touch $source
    $input disconnect
    $input connect $masked
    if { $value } {
      set inst [add_cell $name OR2x2_ASAP7_75t_SL [list A $source B [mask_high $mask_n] Y $masked]]
    } else {
      set inst [add_cell $name AND2x2_ASAP7_75t_SL [list A $source B $mask_n Y $masked]]
    }
    lappend ::pinned [list $inst $input]
    puts "eco.tcl: masked $net_name by $mask_n on [[$input getInst] getName]/[[$input getMTerm] getName],\
      [format %.1f $slack] ps of slack"
    return
  }
  set raw [odb::dbNet_create $::block ${name}_raw]
  $driver disconnect
  $driver connect $raw
  touch $net
  if { $polarity } {
    add_cell $name AND2${size}_ASAP7_75t_SL [list A $raw B $mask_n Y $net]
  } else {
    add_cell $name OR2${size}_ASAP7_75t_SL [list A $raw B [mask_high $mask_n] Y $net]
  }
  puts "eco.tcl: masked $net_name by $mask_n behind [[$driver getInst] getName]"
}

# Mask each bank's any_request and each slice's grant
# The masks are SLVT and as strong as the strongest drivers of these points,
# because they sit on the allocation loop.
set count 0
foreach point $eco_any_roots {
  lassign $point bank net polarity
  mask_point eco_any_mask_[incr count] $net $polarity eco_withheld_n_$bank x4
}
set count 0
foreach point $eco_grant_roots {
  lassign $point slice net polarity
  mask_point eco_grant_mask_[incr count] $net $polarity eco_selected_n_$slice x6
}

# Place each new cell at the mean of the pins it joins
proc pin_center { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

proc place_near_pins { inst } {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } { continue }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || ![$other_inst isPlaced] } { continue }
      lassign [pin_center $other] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
  }
  if { $count == 0 } { return 0 }
  $inst setLocation [expr { round($sum_x / $count) }] [expr { round($sum_y / $count) }]
  $inst setPlacementStatus PLACED
  return 1
}

# Put each pinned cell on the pin that it serves, and the others among their pins
set pinned_insts {}
foreach entry $pinned {
  lassign $entry inst target
  lassign [pin_center $target] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend pinned_insts $inst
}
for { set pass 0 } { $pass < 4 } { incr pass } {
  foreach inst $added_insts {
    if { [lsearch -exact $pinned_insts $inst] < 0 } {
      place_near_pins $inst
    }
  }
}
foreach inst $added_insts {
  if { ![$inst isPlaced] } { error "eco.tcl: no place for [$inst getName]" }
}

# Trace a clock net back to its port
# A net behind a clock gate has no root here, so the new flops, which load on
# every edge, only join leaves of the free tree.
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver $iterm }
    }
    if { $driver eq "" } { return "" }
    if { [string match "ICG*" [[[$driver getInst] getMaster] getName]] } { return "" }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } { set input [$iterm getNet] }
    }
    if { $input eq "" } { return "" }
    set net $input
  }
  return ""
}

# Scan flops of the core clock, nearest first
proc core_scan_flops { x y } {
  set flops {}
  foreach inst [$::block getInsts] {
    if { [lsearch -exact $::added_insts $inst] >= 0 } { continue }
    if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
    set clock [[$inst findITerm CLK] getNet]
    set enable [[$inst findITerm SE] getNet]
    if { $clock eq "NULL" || $enable eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL" } { continue }
    if { ![string match clknet_* [$clock getName]] } { continue }
    lassign [$inst getLocation] fx fy
    lappend flops [list [expr { abs($fx - $x) + abs($fy - $y) }] $inst]
  }
  set core {}
  foreach entry [lsort -real -index 0 $flops] {
    set inst [lindex $entry 1]
    if { [clock_root [[$inst findITerm CLK] getNet]] eq "clk" } {
      lappend core $inst
      if { [llength $core] >= 20 } { break }
    }
  }
  return $core
}

# Clock each new flop from the leaf of its nearest core flop
foreach register $registers {
  lassign [$register getLocation] x y
  set neighbour [lindex [core_scan_flops $x $y] 0]
  if { $neighbour eq "" } { error "eco.tcl: no core scan flop near [$register getName]" }
  set leaf [pin_net $neighbour CLK]
  touch $leaf
  [$register findITerm CLK] connect $leaf
  puts "eco.tcl: [$register getName] on [$leaf getName], beside [$neighbour getName]"
}

# Splice the new flops into the chain ahead of the nearest core flop
lassign [[lindex $registers 0] getLocation] x y
set anchor [lindex [core_scan_flops $x $y] 0]
set scan_enable [pin_net $anchor SE]
set scan_in [pin_net $anchor SI]
touch $scan_in
touch $scan_enable
[$anchor findITerm SI] disconnect
foreach register $registers {
  [$register findITerm SE] connect $scan_enable
  [$register findITerm SI] connect $scan_in
  set scan_in [pin_net $register QN]
}
[$anchor findITerm SI] connect $scan_in
puts "eco.tcl: new flops ahead of [$anchor getName] in its chain, scan enable [$scan_enable getName]"

# Legalize the new cells while the base cells stay put
foreach inst [$block getInsts] {
  if { [lsearch -exact $added_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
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

# Count what moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $base_places $name] && [lindex [dict get $base_places $name] 0] ne [$inst getLocation] } {
    incr moved
  }
}
puts "eco.tcl: [llength $added_insts] cells added, $moved base cells moved"

# Reroute every net whose pins changed
foreach name [dict keys $touched_nets] {
  set net [find_net $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco.tcl: [dict size $touched_nets] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_PREFIX)_route_drc.rpt -verbose 1

# Fill and join the supplies
filler_placement $filler_masters
global_connect
check_placement

report_slack eco

# Write the layout, and the netlist without fillers and taps
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni { POWER GROUND } } { incr signals }
    }
    if { $signals == 0 } { lappend physical [$master getName] }
  }
}
write_db $::env(OUT_PREFIX).odb
write_def $::env(OUT_PREFIX).def
write_verilog -remove_cells $physical $::env(OUT_PREFIX).v
puts "eco.tcl: wrote $::env(OUT_PREFIX).odb, .def and .v"
