# Top power grid

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Cell rails and the mesh. Each net has an M9 strap every 25 um, so every bump
# of the 50 um bump pitch lands on one.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {10.8} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {8.4} -pitch {20.0} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {10.9} -pitch {25.0} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}

# Via stacks through M7 carry no M7 strap, and the deck wants V6 and V8 cuts wider apart
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: their M6 supply straps meet the M9 mesh
define_pdn_grid -name {slices} -voltage_domains {CORE} -macro -cells {lpm_slice} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid {slices} -layers {M6 M9} -cut_pitch {0.114 0.114}
