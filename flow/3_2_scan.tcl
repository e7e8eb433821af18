# ==============================================================================
#  3_2_scan.tcl
#  Scan chains stitched on the global placement
# ==============================================================================

source flow/libraries.tcl

read_db $env(RESULTS)/3_1_global_place.odb

source flow/scan_stitch.tcl

write_db  $env(RESULTS)/3_2_scan.odb
write_def $env(RESULTS)/3_2_scan.def
