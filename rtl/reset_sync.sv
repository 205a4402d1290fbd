module reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_q;

  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // The raw pin drives the reset in test mode so that the tester controls it. A mux cell is
  // placed because a mux built of gates can pulse the reset when test_mode changes.
  sg13g2_mux2_1 u_test_mux (
    .A0(release_q[1]),
    .A1(rst_n_raw),
    .S(test_mode),
    .X(rst_n)
  );

endmodule
