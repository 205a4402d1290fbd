module deskew_release (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] aligned,
  input  logic [3:0] marker,
  output logic [3:0] live,
  output logic [3:0] release_pulse,
  output logic [3:0] drop_pulse
);

  localparam int WINDOW_CYCLES = 84;
  localparam int BLANK_CYCLES = 3;

  logic [3:0] live_q;
  logic [3:0] release_q;
  logic [3:0] drop_q;
  logic       window_open_q;
  logic [6:0] window_count_q;
  logic [1:0] blank_q [4];
  logic [6:0] wait_q [4];

  logic [3:0] blanked;
  logic [3:0] waiting;
  logic [3:0] held;
  logic [3:0] live_now;
  logic       open_window;
  logic       window_active;
  logic       all_held;
  logic       window_timeout;
  logic       window_end;
  logic [3:0] wait_expired;
  logic [3:0] release_next;
  logic [3:0] drop_next;
  logic [3:0] live_next;

  // markers that count this cycle
  for (genvar i = 0; i < 4; i++) begin : g_lane_state
    assign blanked[i] = blank_q[i] != 2'd0;
    assign wait_expired[i] = wait_q[i] == 7'(WINDOW_CYCLES - 1);
  end

  // A marker at the head of a lane that has lost its alignment still waits for a window, so that
  // the release or the drop removes it. It takes part in the release only if the lane is aligned
  // again by then.
  assign waiting = marker & ~blanked;
  assign held = waiting & aligned;
  assign live_now = live_q & aligned;

  // window open and end
  assign open_window = !window_open_q && ((|(held & live_now)) || (live_now == 4'b0000 && held != 4'b0000));
  assign window_active = window_open_q || open_window;
  assign all_held = (held | ~aligned) == 4'b1111;
  assign window_timeout = window_open_q && window_count_q == 7'd0;
  assign window_end = window_active && (all_held || window_timeout);

  // A marker of a lane outside the live set that finds no window waits one window length
  // before it is dropped, because a lane whose markers lead the live lanes would otherwise
  // never meet an open window and could not rejoin.
  assign release_next = window_end ? held : 4'b0000;
  assign drop_next = window_end ? (waiting & ~aligned) : window_active ? 4'b0000 : (waiting & ~live_now & wait_expired);
  assign live_next = window_end ? held : live_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= 4'b0000;
      release_q <= 4'b0000;
      drop_q <= 4'b0000;
      window_open_q <= 1'b0;
      window_count_q <= 7'd0;
    end else begin
      live_q <= live_next;
      release_q <= release_next;
      drop_q <= drop_next;
      window_open_q <= window_active && !window_end;
      if (open_window) begin
        window_count_q <= 7'(WINDOW_CYCLES - 2);
      end else if (window_count_q != 7'd0) begin
        window_count_q <= window_count_q - 7'd1;
      end
    end
  end

  // per lane blanking and wait counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        blank_q[i] <= 2'd0;
        wait_q[i] <= 7'd0;
      end
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (release_next[i] || drop_next[i]) begin
          blank_q[i] <= 2'(BLANK_CYCLES);
        end else if (blank_q[i] != 2'd0) begin
          blank_q[i] <= blank_q[i] - 2'd1;
        end
        if (waiting[i] && !live_now[i] && !window_active && !wait_expired[i]) begin
          wait_q[i] <= wait_q[i] + 7'd1;
        end else begin
          wait_q[i] <= 7'd0;
        end
      end
    end
  end

  assign live = live_q;
  assign release_pulse = release_q;
  assign drop_pulse = drop_q;

endmodule
