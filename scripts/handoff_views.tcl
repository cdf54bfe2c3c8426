# Hand-off views of a routed top, one corner

proc stop { message } {
  puts "FAIL: $message"
  exit 1
}

foreach name { REVISION CORNER_NAME ODB SDC SPEF LIBS PLATFORM_DIR OUT_DIR WORK_DIR } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
if { ![info exists ::env(LPM_VIEWS)] } {
  stop "LPM_VIEWS is not set, so the view would carry the driving cell"
}
foreach path [concat $::env(ODB) $::env(SDC) $::env(SPEF) $::env(LIBS)] {
  if { ![file readable $path] } {
    stop "missing input $path"
  }
}
set revision $::env(REVISION)
set corner $::env(CORNER_NAME)
set out $::env(OUT_DIR)
set work $::env(WORK_DIR)
set start [clock seconds]
proc elapsed {} {
  return "[expr { [clock seconds] - $::start }] s"
}

# Load one corner only, so the view keeps its own clock-to-output times
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
puts "handoff_views: $revision $corner: database read, [elapsed]"

# Time through the built tree, ports counted from its mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Time on sign-off's extraction of the final layout, which the set hands on.
# The flow's own extraction reads the clock trunk about 70 ps faster.
file copy -force $::env(SPEF) $out/lpm_top_$corner.spef
read_spef $out/lpm_top_$corner.spef
puts "handoff_views: $revision $corner: parasitics read from $::env(SPEF), [elapsed]"

# Drop the clocks' source latency from the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${revision}_$corner -cell_name lpm_top $out/lpm_top_$corner.lib
puts "handoff_views: $revision $corner: timing model written, [elapsed]"

# Abstract and supply straps once, from the slow session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $work/lpm_top.raw.lef
  set straps [open $work/lpm_top.straps w]
  set block [ord::get_db_block]
  puts $straps "units [$block getDefUnits]"
  foreach name { VDD VSS } {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      stop "the database has no $name net"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if { $layer in { M8 M9 } } {
          puts $straps "$name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  close $straps
  puts "handoff_views: $revision: raw abstract and supply straps written, [elapsed]"
}
puts "handoff_views: $revision $corner: done, [elapsed]"
