source flow/srr_tile.settings.tcl

# the core sized for a utilization over the tile's target
set floorplan_utilization 0.62
