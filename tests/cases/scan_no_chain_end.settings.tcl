source flow/srr_tile.settings.tcl

# every flop counted as a first synchronizer stage, so no chain has a flop to end on
set scan_no_end {*}
