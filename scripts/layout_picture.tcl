# Layout picture of a level

# Check the settings
foreach name {PLATFORM_DIR DEF PNG WIDTH} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "layout_picture: $name is not set"
  }
}
if { ![gui::enabled] } {
  error "layout_picture: run openroad with -gui, since the display controls and highlights need the GUI"
}

# Read the kit, the block views and the layout
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
if { [info exists ::env(BLOCK_LEFS)] } {
  foreach view $::env(BLOCK_LEFS) {
    read_lef $view
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Draw the clock nets, the macro outlines and the fences alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Clock" visible true
foreach layer {M8 V8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Regions" visible true

# Highlight the clock nets, the trunk in yellow and the rest in cyan
set trunk_patterns [expr { [info exists ::env(TRUNK_NETS)] ? $::env(TRUNK_NETS) : {} }]
set trunk_nets 0
set tree_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set name [$net getName]
  set on_trunk 0
  foreach pattern $trunk_patterns {
    if { [string match $pattern $name] } {
      set on_trunk 1
    }
  }
  if { $on_trunk } {
    gui::highlight_net $name 1
    incr trunk_nets
  } else {
    gui::highlight_net $name 2
    incr tree_nets
  }
}
puts "layout_picture: $trunk_nets trunk nets and $tree_nets other clock nets highlighted"
if { [llength $trunk_patterns] && $trunk_nets == 0 } {
  error "layout_picture: no clock net matches $trunk_patterns"
}

# Name the fences, on the side of the box away from the die edge
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    set y [expr { [$box yMax] / double($dbu) }]
    if { [$box xMin] < $middle } {
      set position [list [expr { [$box xMin] / double($dbu) }] $y]
      set anchor "bottom left"
    } else {
      set position [list [expr { [$box xMax] / double($dbu) }] $y]
      set anchor "bottom right"
    }
    add_label -position $position -anchor $anchor -color white [$region getName]
  }
}

# Frame the die, with room above it for the title
set left [expr { [$die xMin] / double($dbu) }]
set bottom [expr { [$die yMin] / double($dbu) }]
set right [expr { [$die xMax] / double($dbu) }]
set top [expr { [$die yMax] / double($dbu) }]
set margin [expr { 0.01 * ($right - $left + $top - $bottom) }]
set area [list [expr { $left - $margin }] [expr { $bottom - $margin }] \
  [expr { $right + $margin }] [expr { $top + 4 * $margin }]]
if { [info exists ::env(TITLE)] } {
  add_label -position [list $left [expr { $top + 2 * $margin }]] -anchor "left center" -color white \
    -size [expr { max(12, $::env(WIDTH) / 60) }] "$::env(TITLE) (scripts/layout_picture.tcl)"
}

# Fit the view first, or the image is not written. A failed write is only a
# warning, so the file is checked as well.
file delete $::env(PNG)
gui::fit
save_image -area $area -width $::env(WIDTH) $::env(PNG)
if { ![file exists $::env(PNG)] } {
  error "layout_picture: no image written to $::env(PNG)"
}
puts "layout_picture: wrote $::env(PNG), [file size $::env(PNG)] bytes"
