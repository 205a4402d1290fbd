module free_space (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] held,
  input  logic [13:0] busy_on,
  input  logic [13:0] busy_off,
  output logic [13:0] free,
  output logic        busy
);

  logic [11:0] capture_q [4];
  logic [13:0] free_q;
  logic        busy_q;
  logic [13:0] held_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        capture_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        capture_q[i] <= held[i*12 +: 12];
      end
    end
  end

  assign held_sum = 14'(capture_q[0]) + 14'(capture_q[1]) + 14'(capture_q[2]) + 14'(capture_q[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= 14'(evb_pkg::B);
    end else begin
      free_q <= 14'(evb_pkg::B) - held_sum;
    end
  end

  // busy hysteresis, raising wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (free_q < busy_on) begin
      busy_q <= 1'b1;
    end else if (free_q >= busy_off) begin
      busy_q <= 1'b0;
    end
  end

  assign free = free_q;
  assign busy = busy_q;

endmodule
