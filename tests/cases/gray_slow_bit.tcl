# bit 3 of the write pointer leaves its register 2.5 ns late, as on a detour of one wire
foreach corner $kit_corner {
  set_assigned_delay -cell -scene $corner -from [get_pins {u_elastic.wr_gray_q[3]*/CLK}] -to [get_pins {u_elastic.wr_gray_q[3]*/Q}] 2.5
}
