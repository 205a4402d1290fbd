module port_counters
  import evb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [N_COUNTERS-1:0] events,
  input  logic [1:0]            select,
  output logic [COUNTER_W-1:0]  count
);

  logic [COUNTER_W-1:0] counter_q [N_COUNTERS];
  logic [COUNTER_W-1:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < N_COUNTERS; n++) begin
        counter_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n < N_COUNTERS; n++) begin
        if (events[n]) begin
          counter_q[n] <= counter_q[n] + COUNTER_W'(1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      count_q <= counter_q[select];
    end
  end

  assign count = count_q;

endmodule
