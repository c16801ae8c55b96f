source flow/srr_top.settings.tcl

# macros without a keep-out
set macro_halo {0 0}
