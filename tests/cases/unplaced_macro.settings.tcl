source tests/cases/illegal_macro/settings.tcl

# the second memory left to the placer
set macro_places {u_ram0 2.0 5.0 R0}
