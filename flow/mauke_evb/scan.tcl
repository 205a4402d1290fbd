# scan flops in place of plain ones, enables on the scan_en pad
# The partitions are hardened with their own chains, so only the top's flops are swapped here.
# The chain is stitched after the first global placement, when the flops have places.
set swapped [scan_swap $scan_twins scan_en]
puts "$swapped flops swapped to scan flops"

read_sdc $sdc_file

# stage hook of the tool
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }
