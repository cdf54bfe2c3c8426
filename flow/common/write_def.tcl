# Database to DEF

foreach name { ODB DEF } {
  if { ![info exists ::env($name)] } { error "write_def.tcl: $name is not set" }
}
if { ![file exists $::env(ODB)] } { error "write_def.tcl: missing $::env(ODB)" }
read_db $::env(ODB)
write_def $::env(DEF)
puts "write_def.tcl: wrote $::env(DEF)"
