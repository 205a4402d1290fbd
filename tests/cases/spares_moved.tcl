# the last spare group by name moved 200 um east
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] { set name [$inst getName]; if {![string match spare_* $name]} continue; set name }]]
regexp {^spare_(.+)_\d+$} [lindex $names end] -> group
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 200.0]}] $y
    $inst setPlacementStatus FIRM
  }
}
puts "overlay: spare group $group moved 200 um east"
