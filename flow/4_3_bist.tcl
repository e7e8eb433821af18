# ==============================================================================
#  4_3_bist.tcl
#  Repair in the memory BIST mode
# ==============================================================================

set mode      bist
set stage_in  4_2_shift
set stage_out 4_3_bist

source flow/mode_repair.tcl
