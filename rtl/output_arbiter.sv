module output_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [3:0]  ready,
  input  logic [27:0] length,
  input  logic [31:0] quantum,
  output logic        grant,
  output logic [1:0]  grant_source,
  output logic [6:0]  grant_length
);

  logic [3:0] turn_q;
  logic       fresh_q;
  logic [8:0] deficit_q [4];
  logic       grant_q;
  logic [1:0] grant_source_q;
  logic [6:0] grant_length_q;

  logic [3:0] fits_each;
  logic [8:0] deficit_added [4];
  logic [8:0] deficit_spent [4];
  logic       decide;
  logic       turn_ready;
  logic       fits;
  logic       advance;
  logic [1:0] turn_index;
  logic [6:0] turn_length;
  logic [3:0] next_turn;

  // Every queue compares its own deficit, so only a one-hot select follows the compare.
  for (genvar i = 0; i < 4; i++) begin : g_queue
    assign fits_each[i] = ready[i] && 9'(length[i*7 +: 7]) <= deficit_q[i];
    assign deficit_added[i] = deficit_q[i] + 9'(quantum[i*8 +: 8]);
    assign deficit_spent[i] = deficit_q[i] - 9'(length[i*7 +: 7]);
  end

  always_comb begin
    turn_index = 2'd0;
    turn_length = 7'd0;
    for (int i = 0; i < 4; i++) begin
      if (turn_q[i]) begin
        turn_index = 2'(i);
        turn_length = length[i*7 +: 7];
      end
    end
  end

  assign decide = request && !grant_q;
  assign turn_ready = |(ready & turn_q);
  assign fits = |(fits_each & turn_q);
  assign advance = !turn_ready || (!fresh_q && !fits);

  // next queue with a fragment after the one on turn, else the same one, else the next
  always_comb begin
    next_turn = {turn_q[2:0], turn_q[3]};
    if (ready[turn_index]) begin
      next_turn = turn_q;
    end
    for (int step = 3; step >= 1; step--) begin
      if (ready[2'(turn_index + 2'(step))]) begin
        next_turn = 4'b0001 << (2'(turn_index + 2'(step)));
      end
    end
  end

  // A turn takes one cycle to add the quantum, then grants while the head fragment fits.
  // The grant is registered, so nothing is decided in the cycle it is presented.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= 4'b0001;
      fresh_q <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        deficit_q[i] <= 9'd0;
      end
    end else if (decide) begin
      for (int i = 0; i < 4; i++) begin
        if (turn_q[i]) begin
          if (!ready[i]) begin
            deficit_q[i] <= 9'd0;
          end else if (fresh_q) begin
            deficit_q[i] <= deficit_added[i];
          end else if (fits_each[i]) begin
            deficit_q[i] <= deficit_spent[i];
          end
        end
      end
      if (advance) begin
        turn_q <= next_turn;
        fresh_q <= 1'b1;
      end else begin
        fresh_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      grant_source_q <= 2'd0;
      grant_length_q <= 7'd0;
    end else begin
      grant_q <= decide && !advance && !fresh_q;
      grant_source_q <= turn_index;
      grant_length_q <= turn_length;
    end
  end

  assign grant = grant_q;
  assign grant_source = grant_source_q;
  assign grant_length = grant_length_q;

endmodule
