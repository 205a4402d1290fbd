# the first spare group by name taken out
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] { set name [$inst getName]; if {![string match spare_* $name]} continue; set name }]]
regexp {^spare_(.+)_\d+$} [lindex $names 0] -> group
foreach inst [$block getInsts] {
  if {[string match spare_${group}_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "overlay: spare group $group taken out"
