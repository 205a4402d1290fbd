# square core
# The deeper banks make the array twice 336 um tall, so a core only as wide as the array and
# the standard 70, 80 and 70 um channels would come out tall and narrow. The side follows from
# the area at 52% with the scan twins counted, and the channels west of, between and east of
# the banks share what the banks leave of it in those proportions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set name [dict get $scan_twins $name]
  }
  set area [expr {$area + [master_area $name]}]
  if {[$master isBlock]} {
    set bank_width [expr {[$master getWidth] / double($dbu)}]
  }
}
set side [expr {sqrt($area / 0.52)}]
set spare [expr {$side - 2 * $bank_width}]
set channel [expr {$spare * 70.0 / 220.0}]
set middle [expr {$spare * 80.0 / 220.0}]
puts [format "square core of %.1f um, channels %.1f, %.1f and %.1f um" $side $channel $middle $channel]

# The lane region's east edge carries every wire between the lane logic and the core, and at
# 60% the router detoured clock nets there by up to 1 mm. The wider core leaves room for a
# region at 45%.
set lane_density 0.45

source flow/evb_port/floorplan.tcl

# released pin order
# The chip's top is planned on the released partition's pins, so each edge keeps the slots that
# the pin placer chose and takes its pins in the released order, with each bit that the deeper
# buffer adds to a bus next to the bus's former top bit. The throttle pin keeps its own place.
set order [open flow/evb_port_deep/pin_order.txt]
set edges {}
foreach line [split [string trim [read $order]] \n] {
  if {[string match #* $line]} continue
  dict lappend edges {*}$line
}
close $order
dict for {edge names} $edges {
  set slots {}
  foreach name $names {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend slots [list [expr {$edge eq "south" ? $x : $y}] $x $y [[$box getTechLayer] getName]]
  }
  foreach name $names slot [lsort -real -index 0 $slots] {
    lassign $slot along x y layer
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts "[llength $names] pins on the $edge edge in the released order"
}
