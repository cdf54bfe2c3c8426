# Lookup port and hold buffer ECO

# A lookup input reaches the slice through one port buffer. Where the routed
# top leaves that path short of hold at the fast corner or of setup at the
# slow one, the buffer takes another threshold flavor of the same size.
# Flavors share one footprint, so the routing stays as it is. The slow
# session records each flavor's setup slack, and the fast session picks the
# flavor that leaves the most of the smaller margin, then writes the
# database. The margins are small because the
# sessions read sign-off's own parasitics and constraints.

foreach name { ODB SPEF SDC LIBS CORNER_NAME TABLE } {
  if { ![info exists ::env($name)] } {
    error "hold_eco.tcl: $name is not set"
  }
}
set corner $::env(CORNER_NAME)
set hold_margin 0.2
set setup_margin 2.0
set flavors { SL L R }

# Load the routed top at one corner
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

# Find the port buffers in front of the slices' lookup inputs
set buffers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "lpm_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match lookup_req_* [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      if { $input eq "NULL" || [$input getNet] eq "NULL" } {
        continue
      }
      foreach port [[$input getNet] getBTerms] {
        if { [string match lookup*_req_* [$port getName]] } {
          lappend buffers [list [$buffer getName] [$port getName]]
        }
      }
    }
  }
}
puts [format "hold_eco: %d lookup port buffers at the %s corner" [llength $buffers] $corner]
if { [llength $buffers] == 0 } {
  error "hold_eco.tcl: no lookup port buffers found"
}

# Return the worst slack in ps through one port, or through a cell's output
# where the port is given as @
proc port_slack { port side { cell "" } } {
  if { $port eq "@" } {
    set paths [find_timing_paths -through [get_pins $cell/Y] -path_delay $side]
    if { [llength $paths] == 0 } {
      error "hold_eco.tcl: no $side path through $cell"
    }
    return [expr { [get_property [lindex $paths 0] slack] }]
  }
  set paths [find_timing_paths -from [get_ports $port] -path_delay $side]
  if { [llength $paths] == 0 } {
    error "hold_eco.tcl: no $side path from $port"
  }
  return [expr { [get_property [lindex $paths 0] slack] }]
}

# Name a buffer's master in another flavor
proc flavor_master { master flavor } {
  regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$flavor" name
  return $name
}

# Hold buffers of other flavors than SLVT on the paths short of setup
# Hold repair pads with RVT buffers, which a path that fails setup at the slow
# corner pays for 2.4 times over. Such a buffer joins the candidates, and the
# fast session keeps its new flavor only where hold holds its margin.
proc setup_hold_buffers { block setup_margin } {
  set found {}
  set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -sort_by_slack -slack_max $setup_margin]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } { continue }
      set name [get_full_name [get_property $pin instance]]
      set inst [$block findInst $name]
      if { $inst eq "NULL" || ![string match hold* $name] } { continue }
      if { ![regexp {^BUF.*_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]] } { continue }
      if { [lsearch -exact $found $name] < 0 } { lappend found $name }
    }
  }
  return $found
}

# Record setup at the slow corner for every flavor of every buffer
proc record_setup { block buffers flavors } {
  set table [open $::env(TABLE) w]
  foreach entry $buffers {
    lassign $entry name port
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    foreach flavor $flavors {
      replace_cell $name [flavor_master $master $flavor]
      puts $table [join [list $name $port $flavor [format %.2f [port_slack $port max $name]]] "\t"]
    }
    replace_cell $name $master
  }
  close $table
  puts "hold_eco: wrote $::env(TABLE)"
}

# Swap and save at the fast corner
proc swap_short { block buffers flavors hold_margin setup_margin } {

  # Read the slow corner's setup slack by buffer and flavor
  set setup [dict create]
  set table [open $::env(TABLE)]
  while { [gets $table line] >= 0 } {
    lassign [split $line "\t"] name port flavor slack
    dict set setup $name $flavor $slack
  }
  close $table

  # Give each buffer short of either margin the flavor that leaves the most
  # of the smaller margin. Where no flavor holds both margins, that flavor
  # still goes in: keeping the routed flavor left a path 10.4 ps short of
  # setup at SS where SLVT gave +1.0 ps of setup and +9.6 ps of hold (first
  # attempt at the fourth clean rebuild of 1.2), and two buffers on one path
  # each read their setup with the other one unchanged.
  set swapped 0
  foreach entry $buffers {
    lassign $entry name port
    if { ![dict exists $setup $name] } {
      error "hold_eco.tcl: the slow corner's table has no $name"
    }
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set flavor [regsub {^.*_ASAP7_75t_} $master ""]
    set hold [port_slack $port min $name]
    set slow [dict get $setup $name $flavor]
    if { $hold >= $hold_margin && $slow >= $setup_margin } {
      continue
    }
    set chosen ""
    set best -1e9
    foreach flavor $flavors {
      replace_cell $name [flavor_master $master $flavor]
      set flavor_hold [port_slack $port min $name]
      set flavor_setup [dict get $setup $name $flavor]
      puts [format "hold_eco: %s %s hold %.1f ps, setup %.1f ps" $name $flavor $flavor_hold $flavor_setup]
      set spare [expr { min($flavor_hold - $hold_margin, $flavor_setup - $setup_margin) }]
      if { $spare > $best } {
        set chosen $flavor
        set best $spare
        set chosen_hold $flavor_hold
        set chosen_setup $flavor_setup
      }
    }
    if { $best < 0 } {
      puts [format "hold_eco: %s (%s) no flavor holds both margins, the closest is %s" $name $port $chosen]
    }
    if { [flavor_master $master $chosen] eq $master } {
      replace_cell $name $master
      continue
    }
    replace_cell $name [flavor_master $master $chosen]
    puts [format "hold_eco: %s (%s) %s to %s, hold %.1f to %.1f ps, setup %.1f to %.1f ps" $name $port \
      $master [flavor_master $master $chosen] $hold $chosen_hold $slow $chosen_setup]
    incr swapped
  }
  puts "hold_eco: $swapped buffers swapped"

  # Save the database, then the DEF without routing obstructions and the
  # netlist without physical cells, as the flow's final stage writes them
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
}

# The slow session finds the hold buffers on paths short of setup, and the
# fast session takes the same list
set cell_list $::env(TABLE).cells
if { $corner eq "slow" } {
  set cells [setup_hold_buffers $block $setup_margin]
  set list_file [open $cell_list w]
  puts $list_file [join $cells "\n"]
  close $list_file
} else {
  if { ![file exists $cell_list] } {
    error "hold_eco.tcl: no list of hold buffers from the slow session in $cell_list"
  }
  set list_file [open $cell_list]
  set cells [lsearch -all -inline -not -exact [split [read $list_file] "\n"] ""]
  close $list_file
}
puts [format "hold_eco: %d hold buffers on paths short of setup at the %s corner" [llength $cells] $corner]
foreach name $cells {
  lappend buffers [list $name @]
}

if { $corner eq "slow" } {
  record_setup $block $buffers $flavors
} else {
  swap_short $block $buffers $flavors $hold_margin $setup_margin
}
