module clock_forward (
  input  logic clk,
  output logic clk_delayed
);

  logic [2:0] stage;

  // 2.3 ns at the slow corner and 1.0 ns at the fast one, rising, into the pad input
  sg13g2_dlygate4sd3_1 u_delay0 (
    .A(clk),
    .X(stage[0])
  );

  sg13g2_dlygate4sd3_1 u_delay1 (
    .A(stage[0]),
    .X(stage[1])
  );

  sg13g2_dlygate4sd3_1 u_delay2 (
    .A(stage[1]),
    .X(stage[2])
  );

  sg13g2_dlygate4sd2_1 u_delay3 (
    .A(stage[2]),
    .X(clk_delayed)
  );

endmodule
