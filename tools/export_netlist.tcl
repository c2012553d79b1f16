# Layout database to a netlist for the equivalence check

read_db $::env(LAYOUT_ODB)

# Leave out the tap cells, which have no function.
set taps {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]]} {
      lappend taps [$cell getName]
    }
  }
}
write_verilog -remove_cells $taps $::env(LAYOUT_NETLIST)
