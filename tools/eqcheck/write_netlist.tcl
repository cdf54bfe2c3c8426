# Verilog netlist of a placed database

foreach name { ODB NETLIST } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "write_netlist.tcl: $name is not set"
  }
}
if { ![file exists $::env(ODB)] } { error "write_netlist.tcl: missing database $::env(ODB)" }

puts "reading $::env(ODB)"
read_db $::env(ODB)

puts "writing $::env(NETLIST)"
write_verilog $::env(NETLIST)
