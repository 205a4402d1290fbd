set design $::env(FLOW_BLOCK)
source flow/$design/setup.tcl
source flow/lib/kit.tcl
read_def $::env(FLOW_INPUT)

# cells, macros, pins and regions at about 420 pixels across, without the supply grid and fill
set block [ord::get_db_block]
set width_um [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width_um / 420.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(FLOW_IMAGE)
