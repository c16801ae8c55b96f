# the top's settings with no wire counted as long, so that the patch puts its buffers beside the
# drivers of the long band wires and leaves their slew as it was
source flow/srr_top.settings.tcl
set slew_patch_long_wire 1.0e6
