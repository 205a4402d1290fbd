module scan_out_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic scan,
  output logic to_pad
);

  // kept as a cell so that chain stitching finds the scan input pin by name
  sg13g2_mux2_1 u_cell (
    .A0(functional),
    .A1(scan),
    .S(test_mode),
    .X(to_pad)
  );

endmodule
