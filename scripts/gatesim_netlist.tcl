# Gate netlist for simulation

set database $::env(GATESIM_DB)
set netlist $::env(GATESIM_NETLIST)
if {![file exists $database]} {
  error "database $database is missing"
}

# Read the database alone, which holds every master that the netlist needs
read_db $database

# Leave out the cells without function
set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend removed $name
    }
  }
}
puts "Leaving out [llength $removed] fill, decap and tap masters"

# Write the netlist
file mkdir [file dirname $netlist]
write_verilog -remove_cells $removed $netlist
puts "Wrote $netlist"
