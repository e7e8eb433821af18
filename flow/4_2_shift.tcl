# ==============================================================================
#  4_2_shift.tcl
#  Repair in the scan shift mode
# ==============================================================================

set mode      shift
set stage_in  4_1_cts
set stage_out 4_2_shift

source flow/mode_repair.tcl
