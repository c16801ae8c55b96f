source flow/srr_tile.settings.tcl

# a scan twin that the library does not have
set scan_map {{^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx9_ASAP7_75t_\2}}
