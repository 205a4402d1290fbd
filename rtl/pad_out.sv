module pad_out (
  input  logic from_core,
  output wire  pad
);

  sg13g2_IOPadOut16mA u_cell (
    .c2p(from_core),
    .pad(pad)
  );

endmodule
