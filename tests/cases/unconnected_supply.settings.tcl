source flow/srr_tile.settings.tcl

# a pin pattern that no cell's supply pin has
set supply_connections {VDD {^VDDX$} power VSS {^VSS$} ground}
