# scan flops in place of plain ones, enables on scan_en
# The flops are rebuilt, so the constraints are read after the swap. The chain itself is
# stitched after the first global placement, when the flops have places.
set swapped [scan_swap $scan_twins scan_en]
puts "$swapped flops swapped to scan flops"

read_sdc $sdc_file

# end-of-stage checks, none before placement
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }
