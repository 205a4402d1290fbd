module fifo_reset_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic clear,
  output logic ready
);

  logic peer_request_seen;
  logic peer_acknowledge_seen;
  logic request_q;
  logic acknowledge_q;
  logic done_q;

  sync_bit #(.STAGES(2)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_request),
    .q(peer_request_seen)
  );

  sync_bit #(.STAGES(2)) u_acknowledge_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(peer_acknowledge),
    .q(peer_acknowledge_seen)
  );

  // own reset: request, see the acknowledge rise, drop the request, see it fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b1;
      done_q <= 1'b0;
    end else begin
      if (request_q && peer_acknowledge_seen) begin
        request_q <= 1'b0;
      end
      if (!request_q && !peer_acknowledge_seen) begin
        done_q <= 1'b1;
      end
    end
  end

  // peer reset: echo its request while clearing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= peer_request_seen;
    end
  end

  assign request = request_q;
  assign acknowledge = acknowledge_q;
  assign clear = peer_request_seen;
  assign ready = done_q && !peer_request_seen && !acknowledge_q;

endmodule
