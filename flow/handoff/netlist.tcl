# Netlist with supply connections for the chip's LVS and power checks

source $::env(FLOW_DIR)/handoff/read_level.tcl

# Fill cells hold no devices and connect only to the rails, so they are left
# out. Antenna diodes and tie cells stay, because LVS sees their devices.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(NETLIST)
