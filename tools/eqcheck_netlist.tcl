set design $::env(FLOW_BLOCK)

source flow/$design/setup.tcl
source flow/lib/kit.tcl

read_def $::env(FLOW_INPUT)

# cells without signal pins carry no logic
set block [ord::get_db_block]
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {[$master isFiller] || $signal_pins == 0} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(NETLIST)

# The chain ends on the scan output, which the RTL ties low. The port is taken off a copy
# of the netlist, as it is off the reference.
foreach name $::env(REMOVE_PORTS) {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name not found"
  }
  $port disconnect
  odb::dbBTerm_destroy $port
}
write_verilog -remove_cells $physical $::env(CHECKED_NETLIST)
