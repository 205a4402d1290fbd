set partition_master evb_port_deep

# sign-off's wire capacitance factors of the slow, typical and fast corners
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}
source flow/mauke_evb/setup.tcl

# spare cell groups
source flow/lib/spares.tcl
