# the top's settings with a slew limit far under the library's, so that hundreds of nets ask for
# the patch
source flow/srr_top.settings.tcl
set slew_patch_limit 100
