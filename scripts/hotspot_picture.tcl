# Window of a layout around a congestion hotspot

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach view $::env(BLOCK_LEFS) {
  read_lef $view
}
read_def $::env(DEF)

# Draw only a window of the die when AREA gives one in um, with the layers
# that LAYERS names, supply wires only with SUPPLY set, and the box of each
# MARKS entry outlined by rulers
if { [info exists ::env(AREA)] && $::env(AREA) ne "" } {
  # Stop rather than draw every layer, since display settings and rulers take
  # effect only when openroad runs with -gui
  if { ([info exists ::env(LAYERS)] || [info exists ::env(MARKS)]) && ![gui::enabled] } {
    error "layout_picture: LAYERS and MARKS need openroad -gui"
  }
  if { [info exists ::env(LAYERS)] } {
    gui::set_display_controls "Layers/*" visible false
    foreach layer $::env(LAYERS) {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Misc/Instances/Names" visible false
    if { ![info exists ::env(SUPPLY)] } {
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
    }
  }
  if { [info exists ::env(MARKS)] } {
    foreach box $::env(MARKS) {
      lassign $box x1 y1 x2 y2
      gui::add_ruler $x1 $y1 $x2 $y1
      gui::add_ruler $x2 $y1 $x2 $y2
      gui::add_ruler $x2 $y2 $x1 $y2
      gui::add_ruler $x1 $y2 $x1 $y1
    }
  }
  save_image -area $::env(AREA) -resolution $::env(RESOLUTION) $::env(PNG)
} else {
  save_image -resolution $::env(RESOLUTION) $::env(PNG)
}
puts "layout_picture: wrote $::env(PNG)"
