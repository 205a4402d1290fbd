module pad_in (
  input  wire  pad,
  output logic to_core
);

  // the cell's pad terminal is bidirectional in the kit model
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad(pad_net),
    .p2c(to_core)
  );

endmodule
