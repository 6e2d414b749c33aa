read_db $::env(SIM_DATABASE)

# Fill, decap and tap cells have no signal pins and no function, so they are
# left out of the netlist, as the flow leaves them out of its final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SIM_NETLIST)
