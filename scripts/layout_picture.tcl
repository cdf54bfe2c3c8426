# Layout picture of a level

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

save_image -resolution $::env(RESOLUTION) $::env(PNG)
puts "layout_picture: wrote $::env(PNG)"
