# Top power grid

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Cell rails and the mesh. M8 and M9 carry no signals, so they are filled
# densely. Each net has an M9 strap every 6.25 um, so every bump of the 50 um
# bump pitch lands on two or three of them.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.525} -pitch {6.25} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}

# Via stacks through M7 carry no M7 strap, and the deck wants V6 and V8 cuts
# wider apart. Two rows of cuts keep the stack's M6 pads 0.168 um tall, under
# the deck's 0.64 um limit, and leave 5 of the 9 M6 tracks of each gcell
# above a pad free, where four rows left 2 and global routing overflowed
# (runs/overflow.rst, trial O8).
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.114 0.114} -max_rows 2
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: M7 straps cross the slices' M6 supply straps and join them to the
# M8 and M9 mesh. Without them each slice's 176 mA reaches M9 only where an
# M9 strap crosses an M6 strap, and the drop over the slices was 4.8%.
define_pdn_grid -name {slices} -voltage_domains {CORE} -macro -cells {lpm_slice} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid {slices} -layer {M7} -width {0.544} -spacing {0.6} -pitch {10.8} -offset {1.0}
add_pdn_connect -grid {slices} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {slices} -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid {slices} -layers {M8 M9} -cut_pitch {0.114 0.114}
