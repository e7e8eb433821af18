# ==============================================================================
#  4_cts.tcl
#  Functional mode repaired again after the test modes
# ==============================================================================

set mode      func
set stage_in  4_3_bist
set stage_out 4_cts

source flow/mode_repair.tcl
