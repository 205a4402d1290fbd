# scan flops in place of plain ones, enables on scan_en
# The flops are rebuilt, so the constraints are read after the swap. The chain itself is
# stitched after the first global placement, when the flops have places.
set swapped [scan_swap $scan_twins scan_en]
puts "$swapped flops swapped to scan flops"

read_sdc $sdc_file

# nothing is judged before placement, with no places and no buffers yet
check_run {}
