`timescale 1ns / 1ps

module tb_mauke_evb;
  import evb_model::*;

  localparam int DESCRIPTORS = evb_pkg::N_DESC;
  localparam int MARKER_PERIOD = 48;
  localparam real LANE_PERIOD = 12.475;
  localparam real STOP_AFTER_NS = 1000.0;

  // a pin disagreeing with a sure model state for this long is an error
  localparam int PIN_SLACK_CYCLES = 24;

  // uncertainty band around a lane state change, in core cycles
  localparam int BAND_CYCLES = 18;

  // after a transmit reset the first byte is sampled with this rising edge of tx_clk, and with
  // a later one where a core reset came inside the transmit reset
  localparam int FIRST_BYTE_EDGE = 20;
  localparam int FIRST_BYTE_EDGE_CORE = 24;

  // words of a cut fragment cleared uncounted: buffer entries, its read register and the serializer
  localparam int TX_CLEARED_WORDS = evb_pkg::TX_DEPTH + 2;

  // pins
  logic core_clk;
  logic core_rst_n;
  logic tx_clk;
  logic tx_rst_n;
  logic scan_en;
  logic test_mode;
  logic [3:0] in_clk;
  logic [3:0] in_rst_n;
  logic [3:0] in_ctrl;
  logic [7:0] in_data [4];
  wire [3:0] throttle;
  wire [3:0] out_clk;
  wire [3:0] out_ctrl;
  wire [7:0] out_data [4];
  wire busy;

  mauke_evb dut (
    .in0_clk(in_clk[0]),
    .in0_rst_n(in_rst_n[0]),
    .in0_data(in_data[0]),
    .in0_ctrl(in_ctrl[0]),
    .in0_throttle(throttle[0]),
    .in1_clk(in_clk[1]),
    .in1_rst_n(in_rst_n[1]),
    .in1_data(in_data[1]),
    .in1_ctrl(in_ctrl[1]),
    .in1_throttle(throttle[1]),
    .in2_clk(in_clk[2]),
    .in2_rst_n(in_rst_n[2]),
    .in2_data(in_data[2]),
    .in2_ctrl(in_ctrl[2]),
    .in2_throttle(throttle[2]),
    .in3_clk(in_clk[3]),
    .in3_rst_n(in_rst_n[3]),
    .in3_data(in_data[3]),
    .in3_ctrl(in_ctrl[3]),
    .in3_throttle(throttle[3]),
    .out0_clk(out_clk[0]),
    .out0_data(out_data[0]),
    .out0_ctrl(out_ctrl[0]),
    .out1_clk(out_clk[1]),
    .out1_data(out_data[1]),
    .out1_ctrl(out_ctrl[1]),
    .out2_clk(out_clk[2]),
    .out2_data(out_data[2]),
    .out2_ctrl(out_ctrl[2]),
    .out3_clk(out_clk[3]),
    .out3_data(out_data[3]),
    .out3_ctrl(out_ctrl[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .busy(busy),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // front end of one input lane
  class front_end;
    int lane;
    int skew;
    fragment pending[$];
    fragment current;
    int index = 0;
    bit [31:0] config_words[$];
    bit obey_throttle = 1;
    real stop_after = STOP_AFTER_NS;
    int skip_marker_at = -1;
    int idle_at = -1;

    // a code error in the fragment word this many slots after a marker, once
    int error_after_marker = -1;
    int since_marker = 0;
    bit stopped = 0;
    int slots_fragment = 0;
    int slots_stopped = 0;
    int slots_other = 0;
    int stops = 0;
    int stops_mid_fragment = 0;

    // The chosen word stays in members, because Verilator was seen to lose a class handle
    // returned through an output argument.
    word_kind_t kind = WORD_IDLE;
    fragment frag;
    int frag_index = 0;
    bit [31:0] data = IDLE_DATA;
    bit [3:0] code = CODE_SYNC;

    function new(int lane, int skew);
      this.lane = lane;
      this.skew = skew;
    endfunction

    function bit busy_sending();
      return current != null || pending.size() > 0;
    endfunction

    function void send_idle();
      kind = WORD_IDLE;
      data = IDLE_DATA;
      code = CODE_SYNC;
    endfunction

    function void next_word(int word_number, logic throttle_pin, real rise_time, real now);
      bit stop_now;
      frag = null;
      frag_index = 0;

      // frame marker at a fixed period, counting every word
      if (word_number % MARKER_PERIOD == skew && word_number != skip_marker_at) begin
        kind = WORD_MARKER;
        data = MARKER_DATA;
        code = CODE_SYNC;
        since_marker = 0;
        return;
      end
      since_marker++;
      if (word_number == idle_at) begin
        slots_other++;
        send_idle();
        return;
      end

      if (config_words.size() > 0) begin
        kind = WORD_CONFIG;
        data = config_words.pop_front();
        code = CODE_CONFIG;
        return;
      end

      // stop fragment words a fixed time after the throttle rises
      stop_now = obey_throttle && throttle_pin === 1'b1 && now - rise_time >= stop_after;
      if (stop_now && !stopped) begin
        stops++;
        if (current != null) stops_mid_fragment++;
      end
      stopped = stop_now;
      if (stopped) begin
        slots_stopped++;
        send_idle();
        return;
      end

      if (current == null && pending.size() > 0) begin
        current = pending.pop_front();
        index = 0;
      end
      if (current == null) begin
        slots_other++;
        send_idle();
        return;
      end

      if (index == current.config_at && !current.config_sent) begin
        current.config_sent = 1;
        slots_other++;
        kind = WORD_CONFIG;
        data = current.config_word;
        code = CODE_CONFIG;
        return;
      end

      slots_fragment++;
      frag = current;
      frag_index = index;
      data = current.data[index];
      code = current.code[index];
      if (since_marker == error_after_marker) begin
        code = 4'b0010;
        error_after_marker = -1;
      end
      case (code)
        CODE_HEAD: kind = WORD_HEAD;
        CODE_BODY: kind = WORD_BODY;
        CODE_TAIL: kind = WORD_TAIL;
        default: kind = WORD_ERROR;
      endcase
      index++;
      if (index == current.data.size()) current = null;
    endfunction
  endclass

  evb_reference model;
  random_source random;
  front_end lane_source [4];
  fragment sent [4][$];
  string test_name;
  int cycle = 0;
  int errors = 0;
  string first_error;

  real throttle_rise [4] = '{default: 0.0};
  fragment watch_fragment;
  int watch_index = 0;
  real watch_time = 0.0;

  // clocks
  real core_period = 8.316;
  real lane_phase [4] = '{default: 0.0};
  real input_delay [4] = '{default: 0.0};
  bit lane_stopped [4] = '{default: 0};
  int lane_tick [4] = '{default: 0};

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.316;
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  real tx_edge_time = 0.0;
  int tx_rises = 0;

  initial begin
    tx_clk = 0;
    #(3.1);
    forever begin
      tx_rises++;
      tx_clk = 1;
      tx_edge_time = $realtime;
      #(6.237);
      tx_clk = 0;
      tx_edge_time = $realtime;
      #(6.238);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    int tick = 0;
    bit [31:0] data = IDLE_DATA;
    bit [3:0] code = CODE_SYNC;

    // The receiver leaves its reset on the second lane clock edge after the pin rises and takes
    // each byte on the edge after the one that sent it, so the bytes it takes are marked here.
    bit [1:0] release_stages = 2'b00;
    bit [3:0] taken = 4'b0000;

    always @(negedge in_rst_n[lane]) begin
      release_stages = 2'b00;
      taken = 4'b0000;
    end

    // forwarded clock, which counts its periods while stopped
    initial begin
      in_clk[lane] = 0;
      lane_tick[lane] = 0;
      #(0.001);
      #(lane_phase[lane]);
      forever begin
        in_clk[lane] = !lane_stopped[lane];
        #(6.237);
        in_clk[lane] = 0;
        #(6.238);
        lane_tick[lane]++;
      end
    end

    // byte and flag after each rising edge, first byte first
    always @(posedge in_clk[lane]) begin
      tick = lane_tick[lane];
      if (release_stages[1] && tick % 4 != 0) taken[4 - tick % 4] = 1'b1;
      release_stages = {release_stages[0], in_rst_n[lane] === 1'b1};
      #(input_delay[lane]);
      if (tick % 4 == 0) begin
        lane_source[lane].next_word(tick / 4, throttle[lane], throttle_rise[lane], $realtime);
        data = lane_source[lane].data;
        code = lane_source[lane].code;
        taken = 4'b0000;
      end
      in_data[lane] = data[31 - 8 * (tick % 4) -: 8];
      in_ctrl[lane] = code[3 - tick % 4];

      // the last byte is taken on the next edge unless a reset comes first, which drops the word
      if (tick % 4 == 3) begin
        word_sent(lane, lane_source[lane].kind, lane_source[lane].frag, lane_source[lane].frag_index, data, code,
                  {taken[3:1], release_stages[1]});
      end
    end
  end

  function void word_sent(int lane, word_kind_t kind, fragment frag, int frag_index, bit [31:0] data, bit [3:0] code,
                         bit [3:0] taken);
    if (frag != null) begin
      if (frag_index == 0) frag.head_sent = cycle;
      frag.words_sent++;
      if (frag_index == frag.data.size() - 1) frag.tail_sent = cycle;
      if (frag == watch_fragment && frag_index == watch_index) watch_time = $realtime;
    end
    model.lane_word(lane, kind, frag, frag_index, data, code, taken);
  endfunction

  // messages
  function void error(string text);
    errors++;
    if (errors == 1) first_error = text;
    if (errors <= 20) $display("error: %0t ns cycle %0d: %s", $realtime, cycle, text);
    if (errors == 20) begin
      $display("BENCH FAIL %s (stopped after 20 errors)", first_error);
      $finish;
    end
  endfunction

  function void info(string text);
    $display("%0t ns cycle %0d: %s", $realtime, cycle, text);
  endfunction

  // output monitors and scoreboard
  bit check_outputs = 0;
  bit out_locked [4] = '{default: 0};
  int out_bytes [4] = '{default: 0};
  bit [31:0] out_word [4] = '{default: 0};
  bit [3:0] out_code [4] = '{default: 0};
  fragment out_fragment [4];
  int out_index [4] = '{default: 0};
  int out_start [4] = '{default: 0};
  int last_serial [4][4] = '{default: '{default: -1}};
  int delivered [4][4] = '{default: '{default: 0}};
  int delivered_words [4][4] = '{default: '{default: 0}};
  int output_word_count [4] = '{default: 0};
  int window_start = -1;
  int window_end = -1;
  bit rate_window = 0;
  int window_words = 0;
  int window_output_words [4] = '{default: 0};
  int disturb_cycle = -1000000;
  real core_reset_time = -1.0;
  int core_release_cycle = -1;
  bit [31:0] status_words[$];
  int status_count = 0;
  fragment out_order [4][$];

  // first transfer after a transmit reset
  bit release_exact = 0;
  int release_edge = FIRST_BYTE_EDGE;
  int exact_edge = FIRST_BYTE_EDGE;
  int release_rise = 0;
  bit first_byte_pending [4] = '{default: 0};
  bit first_byte_exact [4] = '{default: 0};

  always @(posedge tx_rst_n) begin
    release_rise = tx_rises;
    for (int d = 0; d < 4; d++) begin
      first_byte_pending[d] = 1;
      first_byte_exact[d] = release_exact && fragment_waits(d);
    end
    exact_edge = release_edge;
    release_exact = 0;
    release_edge = FIRST_BYTE_EDGE;
  end

  // a complete fragment for output d that has been stored for a while
  function bit fragment_waits(int d);
    for (int i = 0; i < 4; i++) begin
      foreach (model.stored[i][d][k]) begin
        fragment frag;
        frag = model.stored[i][d][k];
        if (frag.verdict == EXPECT_DELIVER && frag.output_words == 0 && frag.arrivals.size() == frag.stated_length
            && frag.arrivals[frag.arrivals.size() - 1] < cycle - 40) return 1;
      end
    end
    return 0;
  endfunction

  function void first_byte(int d);
    int edge_number;
    edge_number = tx_rises - release_rise;
    first_byte_pending[d] = 0;
    if (first_byte_exact[d] && edge_number != exact_edge) begin
      error($sformatf("output %0d sends its first byte after the transmit reset with tx_clk edge %0d, expected %0d", d,
                      edge_number, exact_edge));
    end else if (edge_number < FIRST_BYTE_EDGE) begin
      error($sformatf("output %0d sends its first byte after the transmit reset with tx_clk edge %0d, expected at least %0d",
                      d, edge_number, FIRST_BYTE_EDGE));
    end
  endfunction

  for (genvar d = 0; d < 4; d++) begin : g_output
    always @(posedge out_clk[d]) output_byte(d, out_data[d], out_ctrl[d]);
  end

  // scan pads in test mode
  real test_mode_fall = -1.0e9;

  always @(negedge test_mode) test_mode_fall = $realtime;

  // In test mode bit 0 of every output and bit 1 of output 0 carry scan outputs, so those bits
  // are taken as idle where the rest of the byte is idle. Keep the mask a core period past the
  // fall of test_mode, because in a netlist the pad mux follows test_mode with some delay.
  function logic [7:0] scan_bits(int d);
    if (test_mode !== 1'b1 && $realtime - test_mode_fall > core_period) return 8'h00;
    return d == 0 ? 8'h03 : 8'h01;
  endfunction

  function void output_byte(int d, logic [7:0] data, logic ctrl);
    logic [7:0] shared;
    if (!check_outputs) return;
    shared = scan_bits(d);
    if ($isunknown({data & ~shared, ctrl})) begin
      error($sformatf("output %0d byte is unknown", d));
      return;
    end
    if (ctrl && (data & ~shared) == (8'hBC & ~shared)) data = 8'hBC;
    if (tx_rst_n === 1'b0) begin
      if (!(ctrl && data == 8'hBC) && cycle - disturb_cycle > 4) begin
        error($sformatf("output %0d sends %0b/%02h during the transmit reset", d, ctrl, data));
      end
      out_locked[d] = 0;
      return;
    end
    if (!out_locked[d]) begin
      if (ctrl && data == 8'hBC) return;
      if (first_byte_pending[d]) first_byte(d);
      out_locked[d] = 1;
      out_bytes[d] = 0;
    end
    out_word[d] = {out_word[d][23:0], data};
    out_code[d] = {out_code[d][2:0], ctrl};
    out_bytes[d]++;
    if (out_bytes[d] == 4) begin
      out_bytes[d] = 0;
      output_word(d, out_word[d], out_code[d]);
    end
  endfunction

  function bit cut_allowed(int d);
    return disturb_cycle >= out_start[d] - 12;
  endfunction

  function void cut_fragment(int d, string what);
    fragment frag;
    frag = out_fragment[d];
    out_fragment[d] = null;
    if (!cut_allowed(d)) begin
      error($sformatf("output %0d: %s cut after %0d of %0d words by %s", d, frag.name(), out_index[d],
                      frag.stated_length, what));
      return;
    end
    frag.cut = 1;
    if (frag.verdict == EXPECT_DELIVER) frag.verdict = EXPECT_EITHER;
    model.output_dropped(frag);
  endfunction

  function void output_word(int d, bit [31:0] data, bit [3:0] code);
    fragment frag;
    int source;
    int serial;
    if (rate_window && code != CODE_SYNC) begin
      window_words++;
      window_output_words[d]++;
    end
    case (code)
      CODE_SYNC: begin
        if (data != IDLE_DATA) begin
          error($sformatf("output %0d sends %08h with code 1111", d, data));
          return;
        end
        if (out_fragment[d] != null) cut_fragment(d, "an idle word");
      end
      CODE_CONFIG: begin
        if (out_fragment[d] != null) error($sformatf("output %0d: status word inside %s", d, out_fragment[d].name()));
        if (d != 0) error($sformatf("status word %08h on output %0d", data, d));
        if (data[23:16] != 0) error($sformatf("status word %08h has nonzero bits 23:16", data));
        status_words.push_back(data);
        status_count++;
        output_word_count[d]++;
      end
      CODE_HEAD: begin
        if (out_fragment[d] != null) cut_fragment(d, "a new head");
        output_word_count[d]++;
        source = data[27:26];
        serial = data[25:7];
        if (data[31:30] != d) begin
          error($sformatf("output %0d: head %08h is for output %0d", d, data, data[31:30]));
          return;
        end
        if (data[28] != 0 || serial >= sent[source].size() || sent[source][serial].data[0] != data) begin
          error($sformatf("output %0d: head %08h was never sent", d, data));
          return;
        end
        frag = sent[source][serial];
        if (frag.output_words > 0) begin
          error($sformatf("output %0d: %s delivered twice", d, frag.name()));
          return;
        end
        if (serial <= last_serial[source][d]) begin
          error($sformatf("output %0d: %s after fragment %0d.%0d", d, frag.name(), source, last_serial[source][d]));
        end
        last_serial[source][d] = serial;

        // after a core reset only words sent after its release can come out
        if (core_reset_time >= 0.0 && $realtime - core_reset_time > 75.0 && frag.head_sent < core_release_cycle) begin
          error($sformatf("output %0d: %s sent before the core reset came out after it", d, frag.name()));
        end
        if (frag.verdict == EXPECT_LOSE && frag.reason == "queued at a core reset" && $realtime - core_reset_time < 75.0) begin
          frag.verdict = EXPECT_EITHER;
        end
        frag.output_words = 1;
        frag.first_output = cycle;
        out_order[d].push_back(frag);
        out_fragment[d] = frag;
        out_index[d] = 1;
        out_start[d] = cycle;
        model.output_word(frag, 0);
      end
      CODE_BODY, CODE_TAIL: begin
        frag = out_fragment[d];
        output_word_count[d]++;
        if (frag == null) begin
          error($sformatf("output %0d: word %08h code %04b outside a fragment", d, data, code));
          return;
        end
        if (out_index[d] >= frag.stated_length || data != frag.data[out_index[d]]
            || code != (out_index[d] == frag.stated_length - 1 ? CODE_TAIL : CODE_BODY)) begin
          error($sformatf("output %0d: word %0d of %s is %08h/%04b, expected %08h", d, out_index[d], frag.name(),
                          data, code, out_index[d] < frag.data.size() ? frag.data[out_index[d]] : 0));
          out_fragment[d] = null;
          return;
        end
        out_index[d]++;
        frag.output_words++;
        model.output_word(frag, code == CODE_TAIL);
        if (code == CODE_TAIL) begin
          frag.complete = 1;
          delivered[frag.source][d]++;
          delivered_words[frag.source][d] += frag.stated_length;
          out_fragment[d] = null;
        end
      end
      default: error($sformatf("output %0d: word %08h with code %04b", d, data, code));
    endcase
  endfunction

  // throttle and busy against the model
  bit check_pins = 0;
  int throttle_rises [4] = '{default: 0};
  int busy_rises = 0;
  int throttle_wrong [4] = '{default: 0};
  int busy_wrong = 0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_throttle
    always @(posedge throttle[lane]) begin
      throttle_rise[lane] = $realtime;
      if (check_pins) throttle_rises[lane]++;
    end
  end

  always @(posedge busy) begin
    if (check_pins) busy_rises++;
  end

  // The forwarded clocks lag tx_clk by under 2.4 ns, so a quarter period after a tx_clk edge
  // they equal it. Core clock edges fall at three phases 2.08 ns apart in every tx_clk phase,
  // so both levels are sampled within six phases.
  always @(posedge core_clk) begin
    cycle++;
    model.step(cycle);
    if (check_pins) pin_checks();
    if (check_outputs && $realtime - tx_edge_time >= 3.1 && out_clk !== {4{tx_clk}}) begin
      error($sformatf("forwarded clocks %b %0.1f ns after tx_clk went to %b", out_clk, $realtime - tx_edge_time, tx_clk));
    end
  end

  int core_reset_cycles = 0;
  int trace_lane = -1;

  function void pin_checks();
    if (core_rst_n !== 1'b1) begin
      core_reset_cycles++;
      if (core_reset_cycles > 1 && (throttle !== 4'b0 || busy !== 1'b0)) begin
        error($sformatf("throttle %b busy %b during the core reset", throttle, busy));
      end
      return;
    end
    core_reset_cycles = 0;
    if ($isunknown({throttle, busy})) begin
      error($sformatf("throttle %b busy %b unknown", throttle, busy));
      return;
    end
    if (trace_lane >= 0 && cycle % 4 == 0) begin
      info($sformatf("trace lane %0d: throttle %0d, queues %0d %0d %0d %0d (low %0d %0d %0d %0d), descriptors %0d %0d %0d %0d, F %0d..%0d",
                     trace_lane, throttle[trace_lane], model.queue_high(trace_lane, 0), model.queue_high(trace_lane, 1),
                     model.queue_high(trace_lane, 2), model.queue_high(trace_lane, 3), model.queue_low(trace_lane, 0),
                     model.queue_low(trace_lane, 1), model.queue_low(trace_lane, 2), model.queue_low(trace_lane, 3),
                     model.used_high(trace_lane, 0), model.used_high(trace_lane, 1), model.used_high(trace_lane, 2),
                     model.used_high(trace_lane, 3), model.free_low(), model.free_high()));
    end
    for (int lane = 0; lane < 4; lane++) begin
      int expected;
      expected = model.throttle_state(lane, throttle[lane]);
      if (expected >= 0 && expected != throttle[lane]) throttle_wrong[lane]++;
      else throttle_wrong[lane] = 0;
      if (throttle_wrong[lane] == PIN_SLACK_CYCLES) begin
        error($sformatf("in%0d_throttle is %0d, the model has it %0d (held %0d..%0d words, F %0d..%0d)", lane,
                        throttle[lane], expected, model.held_low(lane), model.held_high(lane), model.free_low(),
                        model.free_high()));
      end
    end
    begin
      int expected;
      expected = model.busy_state(busy);
      if (expected >= 0 && expected != busy) busy_wrong++;
      else busy_wrong = 0;
      if (busy_wrong == PIN_SLACK_CYCLES) begin
        error($sformatf("busy is %0d, the model has it %0d (F %0d..%0d)", busy, expected, model.free_low(),
                        model.free_high()));
      end
    end
  endfunction

  // stimulus helpers
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function fragment add_fragment(int lane, int dest, bit monitoring, int length);
    fragment frag;
    frag = new(lane, sent[lane].size(), dest, monitoring, length);
    frag.fill();
    sent[lane].push_back(frag);
    lane_source[lane].pending.push_back(frag);
    return frag;
  endfunction

  function int pick_length(int shortest, int longest);
    int roll;
    roll = random.range(0, 99);
    if (roll < 15) return shortest;
    if (roll < 30) return longest;
    return random.range(shortest, longest);
  endfunction

  // events of four fragments to one output, each to the output offered the fewest words so far,
  // as a DAQ that balances its outputs assigns them; every 32nd to 29th event before the end of a
  // block of 32 go to one output as a burst
  int burst_events = 4;
  longint offered_words [4] = '{default: 0};

  function void add_events(int events, int shortest, int longest, int monitoring_percent);
    int lengths [4];
    int total;
    int dest;
    int burst;
    for (int event_number = 0; event_number < events; event_number++) begin
      total = 0;
      foreach (lengths[lane]) begin
        lengths[lane] = pick_length(shortest, longest);
        total += lengths[lane];
      end
      dest = random.range(0, 3);
      for (int d = 0; d < 4; d++) if (offered_words[d] < offered_words[dest]) dest = d;
      if (event_number % 32 == 32 - burst_events) burst = dest;
      if (event_number % 32 >= 32 - burst_events) dest = burst;
      offered_words[dest] += total;
      for (int lane = 0; lane < 4; lane++) begin
        void'(add_fragment(lane, dest, random.chance(monitoring_percent), lengths[lane]));
      end
    end
  endfunction

  // events all to the output offered the fewest words so far
  localparam int TAIL_BURST = 12;

  function void add_burst(int events, int shortest, int longest, int monitoring_percent);
    int dest;
    int length;
    dest = 0;
    for (int d = 1; d < 4; d++) if (offered_words[d] < offered_words[dest]) dest = d;
    for (int event_number = 0; event_number < events; event_number++) begin
      for (int lane = 0; lane < 4; lane++) begin
        length = pick_length(shortest, longest);
        offered_words[dest] += length;
        void'(add_fragment(lane, dest, random.chance(monitoring_percent), length));
      end
    end
  endfunction

  function bit sending();
    foreach (lane_source[i]) if (lane_source[i].busy_sending()) return 1;
    return 0;
  endfunction

  task automatic wait_sent(int limit);
    int deadline;
    deadline = cycle + limit;
    while (sending() && cycle < deadline) wait_cycles(16);
    if (sending()) error("front ends still hold fragments at the end of the test phase");
  endtask

  function int undelivered();
    int count;
    count = 0;
    foreach (sent[lane]) begin
      foreach (sent[lane][k]) begin
        if (sent[lane][k].verdict == EXPECT_DELIVER && !sent[lane][k].complete) count++;
      end
    end
    return count;
  endfunction

  // wait until every fragment the model expects has left
  task automatic drain(int limit);
    int deadline;
    int last_progress;
    int last_count;
    wait_sent(limit);
    deadline = cycle + limit;
    last_progress = cycle;
    last_count = -1;
    while (cycle < deadline && cycle - last_progress < 2000) begin
      int count;
      wait_cycles(32);
      count = undelivered();
      if (count == 0 && model.pending[0].size() == 0 && cycle - last_progress > 200) break;
      if (count != last_count) begin
        last_count = count;
        last_progress = cycle;
      end
    end
  endtask

  // wait for fragments that the model left open either way, until no output word comes for a while
  task automatic wait_outputs_idle(int limit);
    int deadline;
    int last_count;
    int quiet_since;
    deadline = cycle + limit;
    last_count = -1;
    quiet_since = cycle;
    while (cycle < deadline && cycle - quiet_since < 200) begin
      int count;
      wait_cycles(16);
      count = output_word_count[0] + output_word_count[1] + output_word_count[2] + output_word_count[3];
      if (count != last_count) begin
        last_count = count;
        quiet_since = cycle;
      end
    end
  endtask

  task automatic write_register(int address, int value, int lane = 0);
    lane_source[lane].config_words.push_back({address[7:0], 8'h00, value[15:0]});
    while (lane_source[lane].config_words.size() > 0) wait_cycles(1);
    wait_cycles(120);
  endtask

  task automatic write_registers(int addresses[$], int values[$], int lane = 0);
    foreach (addresses[k]) lane_source[lane].config_words.push_back({addresses[k][7:0], 8'h00, values[k][15:0]});
    while (lane_source[lane].config_words.size() > 0) wait_cycles(1);
    wait_cycles(120);
  endtask

  task automatic read_register(int address, output int value);
    int deadline;
    status_words.delete();
    lane_source[0].config_words.push_back({address[7:0], 8'h00, 16'h0000});
    deadline = cycle + 3000;
    while (status_words.size() == 0 && cycle < deadline) wait_cycles(1);
    if (status_words.size() == 0) begin
      error($sformatf("no status word for read %02h", address));
      value = -1;
      return;
    end
    if (status_words[0][31:24] != address) begin
      error($sformatf("status word %08h answers read %02h", status_words[0], address));
    end
    value = status_words[0][15:0];
    status_words.delete();
  endtask

  task automatic expect_register(int address, int expected, string what);
    int value;
    read_register(address, value);
    if (value != expected) error($sformatf("read %02h (%s) gives %0d, expected %0d", address, what, value, expected));
  endtask

  task automatic check_counter(int lane, int number, int expected, int tolerance);
    int value;
    int low;
    int high;
    low = expected - tolerance;
    high = expected + tolerance;
    read_register(ADDR_COUNTER + 4 * lane + number, value);
    if (value < low || value > high) begin
      error($sformatf("counter %0d of input %0d is %0d, the model has %0d to %0d", number, lane, value, low, high));
    end else begin
      info($sformatf("counter %0d of input %0d is %0d (model %0d to %0d)", number, lane, value, low, high));
    end
  endtask

  // counts of one case, judged as the rise over the values read before it
  int counts_before [4][4];

  function string counter_name(int number);
    case (number)
      COUNT_CODE: return "code errors";
      COUNT_DESKEW: return "discarded words";
      COUNT_DISCARD: return "refused fragments";
      default: return "aborted fragments";
    endcase
  endfunction

  task automatic read_count(int lane, int number);
    read_register(ADDR_COUNTER + 4 * lane + number, counts_before[lane][number]);
  endtask

  task automatic expect_count(int lane, int number, int rise, string what);
    int value;
    read_register(ADDR_COUNTER + 4 * lane + number, value);
    if (value - counts_before[lane][number] != rise) begin
      error($sformatf("%s: counter %0d (%s) of input %0d rose by %0d, expected %0d", what, number, counter_name(number),
                      lane, value - counts_before[lane][number], rise));
    end else begin
      info($sformatf("%s: counter %0d (%s) of input %0d rose by %0d", what, number, counter_name(number), lane, rise));
    end
  endtask

  // the front end of the lane has chosen word number word
  task automatic wait_lane_word(int lane, int word);
    if (lane_tick[lane] > 4 * word + 1) error($sformatf("lane %0d is past word %0d, which a test waits for", lane, word));
    while (lane_tick[lane] < 4 * word + 1) @(posedge in_clk[lane]);
  endtask

  function int marker_after(int lane, int word);
    int next;
    next = word + 1;
    while (next % MARKER_PERIOD != lane_source[lane].skew) next++;
    return next;
  endfunction

  task automatic wait_complete(fragment frags[$], int limit);
    int deadline;
    bit done;
    deadline = cycle + limit;
    do begin
      wait_cycles(16);
      done = 1;
      foreach (frags[k]) done &= frags[k].complete;
    end while (!done && cycle < deadline);
  endtask

  function void expect_delivered(fragment frags[$], string what, string expected);
    foreach (frags[k]) begin
      if (!frags[k].complete) begin
        error($sformatf("%s: %s not delivered (%0d words out), expected %s", what, frags[k].name(), frags[k].output_words,
                        expected));
      end
    end
  endfunction

  function void expect_discarded(fragment frags[$], string what, string expected);
    foreach (frags[k]) begin
      if (frags[k].output_words > 0) begin
        error($sformatf("%s: %s delivered from cycle %0d, expected %s", what, frags[k].name(), frags[k].first_output,
                        expected));
      end
    end
  endfunction

  // resets
  task automatic pulse_core_reset(int cycles);
    #(1.0);
    info("core reset asserted");
    core_rst_n = 0;
    core_reset_time = $realtime;
    core_release_cycle = 1 << 30;
    disturb_cycle = cycle;
    model.core_reset(1);
    wait_cycles(cycles);
    #(1.0);
    core_rst_n = 1;
    core_release_cycle = cycle;
    model.core_reset(0);
    info("core reset released");
  endtask

  task automatic pulse_lane_reset(int lane, int lane_cycles);
    info($sformatf("lane %0d reset asserted", lane));
    in_rst_n[lane] = 0;
    model.lane_reset(lane, 1);
    repeat (lane_cycles) @(posedge in_clk[lane]);
    #(2.0);
    in_rst_n[lane] = 1;
    model.lane_reset(lane, 0);
    info($sformatf("lane %0d reset released", lane));
  endtask

  int tx_allowance [4] = '{default: 0};
  int tx_drop_low [4] = '{default: 0};
  int tx_drop_high [4] = '{default: 0};
  int tx_reset_cycle = -1000000;

  task automatic pulse_tx_reset(int tx_cycles);
    fragment cut [4];
    int seen [4];
    info("transmit reset asserted");
    foreach (cut[d]) begin
      cut[d] = out_fragment[d];
      seen[d] = out_index[d];
    end
    tx_rst_n = 0;
    disturb_cycle = cycle;
    tx_reset_cycle = cycle;
    model.transmit_reset();
    foreach (cut[d]) begin
      tx_allowance[d]++;
      if (cut[d] != null) begin
        tx_drop_high[d] += cut[d].stated_length - seen[d];
        tx_drop_low[d] += cut[d].stated_length - seen[d] - TX_CLEARED_WORDS;
      end
    end
    repeat (tx_cycles) @(posedge tx_clk);
    #(2.0);
    tx_rst_n = 1;
    info("transmit reset released");
  endtask

  // start of every run
  task automatic bring_up();

    // a falling edge on every reset pin before the first clock edge, whatever the start state
    core_rst_n = 1;
    tx_rst_n = 1;
    in_rst_n = 4'b1111;
    #(1.0);
    core_rst_n = 0;
    tx_rst_n = 0;
    in_rst_n = 4'b0;
    scan_en = 0;
    test_mode = 0;
    in_ctrl = 4'b1111;
    foreach (in_data[i]) in_data[i] = 8'hBC;
    model.core_reset(1);
    for (int lane = 0; lane < 4; lane++) model.lane_reset(lane, 1);
    wait_cycles(12);
    tx_rst_n = 1;
    #(1.3);
    core_rst_n = 1;
    model.core_reset(0);
    wait_cycles(3);
    check_outputs = 1;
    check_pins = 1;
    for (int lane = 0; lane < 4; lane++) begin
      wait_cycles(random.range(1, 5));
      in_rst_n[lane] = 1;
      model.lane_reset(lane, 0);
    end
    wait_cycles((2 * MARKER_PERIOD + 16) * WORD_CYCLES);
    foreach (model.live[i]) begin
      if (!model.live[i]) error($sformatf("lane %0d not in the model's live set after start", i));
    end
  endtask

  // final verdicts and figures
  int lost_fragments = 0;
  bit workload_figures = 0;

  task automatic finish_run();
    int delivered_count;
    int lose_count;
    int either_count;
    int allowance [4];
    allowance = tx_allowance;
    lost_fragments = 0;
    delivered_count = 0;
    lose_count = 0;
    either_count = 0;
    foreach (out_fragment[d]) begin
      if (out_fragment[d] != null) error($sformatf("output %0d still inside %s at the end", d, out_fragment[d].name()));
    end
    foreach (sent[lane]) begin
      foreach (sent[lane][k]) begin
        fragment frag;
        frag = sent[lane][k];
        model.settle_band(frag, BAND_CYCLES);
        if (frag.complete) begin
          delivered_count++;
          if (frag.verdict == EXPECT_LOSE) begin
            error($sformatf("%s delivered from cycle %0d, expected lost (%s)", frag.name(), frag.first_output,
                            frag.reason));
          end
          continue;
        end
        if (frag.verdict == EXPECT_DELIVER && allowance[frag.dest] > 0 && frag.output_words == 0
            && frag.tail_sent >= 0 && frag.tail_sent + LANE_LATENCY <= tx_reset_cycle) begin
          allowance[frag.dest]--;
          frag.verdict = EXPECT_EITHER;
          frag.reason = "granted at a transmit reset";
        end
        case (frag.verdict)
          EXPECT_DELIVER, EXPECT_OPEN: begin
            if (frag.words_sent == frag.data.size() && frag.verdict == EXPECT_DELIVER) begin
              lost_fragments++;
              error($sformatf("%s lost (sent at cycle %0d..%0d, %0d words seen)", frag.name(), frag.head_sent,
                              frag.tail_sent, frag.output_words));
            end
          end
          EXPECT_LOSE: lose_count++;
          default: either_count++;
        endcase
      end
    end
    if ($test$plusargs("model_log")) begin
      foreach (model.log[k]) $display("model: %s", model.log[k]);
      foreach (sent[lane, k]) begin
        $display("sent: %s cycles %0d..%0d, %0d words out from cycle %0d, %s (%s)", sent[lane][k].name(),
                 sent[lane][k].head_sent, sent[lane][k].tail_sent, sent[lane][k].output_words,
                 sent[lane][k].first_output, sent[lane][k].verdict.name(), sent[lane][k].reason);
      end
    end
    info($sformatf("%0d fragments delivered, %0d lost as expected, %0d either way, %0d lost", delivered_count,
                   lose_count, either_count, lost_fragments));
    if (workload_figures) begin
      real rate;
      rate = 0.0;
      if (window_end > window_start && window_start >= 0) begin
        rate = 100.0 * real'(window_words) * WORD_CYCLES / (4.0 * real'(window_end - window_start));
      end
      $display("FIGURE lost_fragments %0d", lost_fragments);
      $display("FIGURE output_rate_pct %0.1f", rate);
      $display("FIGURE cycles %0d", cycle);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end
    $finish;
  endtask

  // runs
  task automatic run_workload();
    int low_mark;
    int events;
    int shortest;
    workload_figures = 1;
    if (!$value$plusargs("events=%d", events)) events = 80;
    void'($value$plusargs("burst=%d", burst_events));
    shortest = RESET_SHORTEST;
    if ($value$plusargs("d_low=%d", low_mark)) write_register(ADDR_D_LOW, low_mark);
    info($sformatf("workload: %0d events, fragments %0d to %0d words", events, shortest, L_MAX));
    add_events(events, shortest, L_MAX, 12);

    // a long burst to one output after the window, which must stop the front ends and lose nothing
    add_burst(TAIL_BURST, shortest, L_MAX, 12);

    // measure after the first block of events, once the queues hold their working backlog, up to
    // the first front end running dry
    while (lane_source[0].pending.size() > events - 32) begin
      wait_cycles(8);
    end
    window_start = cycle;
    rate_window = 1;
    foreach (lane_source[i]) begin
      lane_source[i].slots_fragment = 0;
      lane_source[i].slots_stopped = 0;
      lane_source[i].slots_other = 0;
    end
    while (lane_source[0].pending.size() > TAIL_BURST) begin
      wait_cycles(8);
    end
    window_end = cycle;
    rate_window = 0;
    for (int lane = 0; lane < 4; lane++) begin
      info($sformatf("lane %0d: %0d throttle rises, %0d stops, %0d mid-fragment", lane, throttle_rises[lane],
                     lane_source[lane].stops, lane_source[lane].stops_mid_fragment));
      info($sformatf("lane %0d in the window: %0d fragment words, %0d stopped, %0d other; output %0d sent %0d words",
                     lane, lane_source[lane].slots_fragment, lane_source[lane].slots_stopped,
                     lane_source[lane].slots_other, lane, window_output_words[lane]));
    end
    drain(40000);
    if (throttle_rises[0] + throttle_rises[1] + throttle_rises[2] + throttle_rises[3] == 0) begin
      error("the burst after the window stopped no front end");
    end
  endtask

  task automatic run_reset_core();
    fragment late;
    add_events(16, 8, L_MAX, 10);
    write_register(ADDR_K_NORM, 1);
    write_register(ADDR_QUANTUM + 1, 100);
    wait_cycles(1500);
    pulse_core_reset(40);

    // the lanes rejoin at the first common release
    wait_cycles((MARKER_PERIOD + 20) * WORD_CYCLES);
    expect_register(ADDR_READ + ADDR_K_NORM, 2, "k_norm after the core reset");
    expect_register(ADDR_READ + ADDR_QUANTUM + 1, 64, "quantum_1 after the core reset");
    expect_register(ADDR_READ + ADDR_D_LOW, d_low_reset(DESCRIPTORS), "d_low after the core reset");

    // A core reset while every lane clock stands still. The core side of each elastic buffer
    // must wait for its lane side to clear, which needs the lane clock.
    for (int lane = 0; lane < 4; lane++) begin
      while (!(lane_tick[lane] % 4 == 3 && in_clk[lane] == 1'b0)) #(0.5);
      lane_stopped[lane] = 1;
    end
    info("lane clocks stopped");
    pulse_core_reset(6);
    wait_cycles(60);
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_tick[lane] % 4 != 3) #(0.5);
      lane_stopped[lane] = 0;
    end
    info("lane clocks restarted");
    wait_cycles((MARKER_PERIOD + 20) * WORD_CYCLES);
    add_events(8, 8, L_MAX, 10);
    drain(20000);
    for (int lane = 0; lane < 4; lane++) begin
      check_counter(lane, COUNT_CODE, model.counter[lane][COUNT_CODE], 0);
      check_counter(lane, COUNT_DESKEW, model.counter[lane][COUNT_DESKEW], 1);
      check_counter(lane, COUNT_ABORT, model.counter[lane][COUNT_ABORT], 1);
    end
  endtask

  // A lane reset released in one lane cycle of an idle word, with idle words up to the lane's
  // next marker. The lane must join at that marker, with no code error and no word discarded.
  task automatic reset_in_idle_words(int lane, int phase);
    string what;
    int marker;
    fragment frame[$];
    what = $sformatf("lane %0d released in lane cycle %0d of an idle word", lane, phase);
    read_count(lane, COUNT_CODE);
    read_count(lane, COUNT_DESKEW);
    marker = marker_after(lane, lane_tick[lane] / 4 + 12);
    wait_lane_word(lane, marker - 10);
    #(2.0);
    pulse_lane_reset(lane, 15 + phase);
    wait_lane_word(lane, marker);
    for (int k = 0; k < 3; k++) frame.push_back(add_fragment(lane, (lane + k) % 4, 0, 12 + 2 * k));
    wait_complete(frame, 2000);
    expect_delivered(frame, what, $sformatf("the lane to join at its marker of word %0d after the idle words", marker));
    expect_count(lane, COUNT_CODE, 0, what);
    expect_count(lane, COUNT_DESKEW, 0, what);
    if (!model.live[lane]) error($sformatf("%s: the lane has not rejoined in the model", what));
  endtask

  // A lane reset in traffic without idle words, released ahead of a tail that ends in the byte
  // of the sync word after it: the marker for FB, one idle word for BC. The lane must count no
  // code error and join at the first marker after the sync word.
  task automatic reset_before_sync(int lane, bit [7:0] last_byte);
    string what;
    int first;
    int sync;
    int join_at;
    int lengths_before[$];
    int lengths_between[$];
    int dest;
    fragment frag;
    fragment lost[$];
    fragment kept[$];
    read_count(lane, COUNT_CODE);
    first = marker_after(lane, lane_tick[lane] / 4 + 2);
    if (last_byte == 8'hFB) begin
      sync = first + 2 * MARKER_PERIOD;
      join_at = sync + MARKER_PERIOD;
      lengths_before = '{40, 30, 24};
      lengths_between = '{30, 17};
      what = $sformatf("lane %0d reset in traffic, a tail ending in FB ahead of its marker of word %0d", lane, sync);
    end else begin
      sync = first + 2 * MARKER_PERIOD - 17;
      join_at = first + 2 * MARKER_PERIOD;
      lengths_before = '{40, 37};
      lengths_between = '{16};
      lane_source[lane].idle_at = sync;
      what = $sformatf("lane %0d reset in traffic, a tail ending in BC ahead of an idle word at word %0d", lane, sync);
    end

    // every word slot from the marker before up to the sync word holds a fragment word
    wait_lane_word(lane, first);
    dest = 0;
    foreach (lengths_before[k]) frag = add_fragment(lane, dest++ % 4, 0, lengths_before[k]);
    frag.data[frag.data.size() - 1][7:0] = last_byte;
    foreach (lengths_between[k]) lost.push_back(add_fragment(lane, dest++ % 4, 0, lengths_between[k]));
    kept.push_back(add_fragment(lane, dest++ % 4, 0, 30));
    kept.push_back(add_fragment(lane, dest++ % 4, 0, 17));

    wait_lane_word(lane, sync - 30);
    #(2.0);
    pulse_lane_reset(lane, 24);
    wait_complete(kept, 3000);
    lane_source[lane].idle_at = -1;
    expect_discarded(lost, what, $sformatf("it discarded ahead of the lane's marker of word %0d", join_at));
    expect_delivered(kept, what, $sformatf("the lane to join at its marker of word %0d", join_at));
    expect_count(lane, COUNT_CODE, 0, what);
  endtask

  // A lane reset in traffic without idle words, released 10 to 20 word slots before its marker
  // M, with a flagged FB one byte off the true boundary at the next marker M + P: the last byte of
  // the tail right before M + P (tail_fb), or else the first byte of the head right after M, of a
  // 64-word fragment that runs past M + P. The lane must take its boundary at M + P and join
  // there, so that a fragment sent after M + P is delivered, with no code error counted.
  task automatic reset_next_marker(int lane, bit tail_fb);
    string what;
    int first;
    int marker;
    int join_at;
    fragment frag;
    fragment lost[$];
    fragment kept[$];
    read_count(lane, COUNT_CODE);
    first = marker_after(lane, lane_tick[lane] / 4 + 2);
    marker = first + MARKER_PERIOD;
    join_at = marker + MARKER_PERIOD;
    if (tail_fb) begin
      what = $sformatf("lane %0d reset in traffic, a tail ending in FB ahead of its marker of word %0d", lane, join_at);
    end else begin
      what = $sformatf("lane %0d reset in traffic, a head starting with FB after its marker of word %0d", lane, marker);
    end

    // every word slot from the marker before M up to the kept fragments holds a fragment word
    wait_lane_word(lane, first);
    void'(add_fragment(lane, 0, 0, 30));
    void'(add_fragment(lane, 1, 0, MARKER_PERIOD - 31));
    if (tail_fb) begin
      lost.push_back(add_fragment(lane, 2, 0, 30));
      frag = add_fragment(lane, 3, 0, MARKER_PERIOD - 31);
      frag.data[frag.data.size() - 1][7:0] = 8'hFB;
      lost.push_back(frag);
    end else begin
      // destination 3, class 1, event bits 21:17 = 11011: the head's first byte is FB
      frag = add_fragment(lane, 3, 1, L_MAX);
      frag.data[0][28:24] = 5'b11011;
      lost.push_back(frag);
    end
    kept.push_back(add_fragment(lane, 0, 0, 12));
    kept.push_back(add_fragment(lane, 1, 0, 20));

    wait_lane_word(lane, marker - 21);
    #(2.0);
    pulse_lane_reset(lane, 24);
    if (lane_tick[lane] / 4 < marker - 20 || lane_tick[lane] / 4 > marker - 10) begin
      error($sformatf("%s: the reset was released at word %0d, not 10 to 20 words before the marker", what,
                      lane_tick[lane] / 4));
    end
    wait_complete(kept, 3000);
    expect_discarded(lost, what, $sformatf("it discarded ahead of the lane's marker of word %0d", join_at));
    expect_delivered(kept, what, $sformatf("the lane to join at its marker of word %0d", join_at));
    expect_count(lane, COUNT_CODE, 0, what);
    if (!model.live[lane]) error($sformatf("%s: the lane is not live in the model", what));
  endtask

  // A lane reset released inside idle words, whose marker M after them is followed by a flagged
  // byte: the first byte FB of a head with length field 0, which is discarded whole and counted as
  // refused (fb_head), or else the first byte BC of an idle word inside a fragment whose head, four
  // words before M, starts with BC, so that the position one byte after the boundary is still a
  // candidate at M. The lane must take its boundary at M and deliver the fragments after it.
  task automatic reset_in_idle_next_byte(int lane, bit fb_head);
    string what;
    int marker;
    fragment frag;
    fragment kept[$];
    read_count(lane, COUNT_CODE);
    read_count(lane, COUNT_DISCARD);
    marker = marker_after(lane, lane_tick[lane] / 4 + 20);
    if (fb_head) begin
      what = $sformatf("lane %0d released in idle words, a head starting with FB after its marker of word %0d", lane,
                       marker);
    end else begin
      what = $sformatf("lane %0d released in idle words, an idle word after its marker of word %0d inside a fragment",
                       lane, marker);
    end
    wait_lane_word(lane, marker - 16);
    #(2.0);
    pulse_lane_reset(lane, 16);
    if (fb_head) begin
      // destination 3, class 1, event bits 21:17 = 11011: the head's first byte is FB
      wait_lane_word(lane, marker);
      frag = add_fragment(lane, 3, 1, 12);
      frag.data[0][28:24] = 5'b11011;
      frag.data[0][6:0] = 7'd0;
    end else begin
      // destination 2, class 1, event bits 21:17 = 11100: the head's first byte is BC
      wait_lane_word(lane, marker - 5);
      frag = add_fragment(lane, 2, 1, 12);
      frag.data[0][28:24] = 5'b11100;
      lane_source[lane].idle_at = marker + 1;
    end
    kept.push_back(add_fragment(lane, 0, 0, 12));
    kept.push_back(add_fragment(lane, 1, 0, 20));
    wait_complete(kept, 3000);
    lane_source[lane].idle_at = -1;
    expect_delivered(kept, what, $sformatf("the lane to join at its marker of word %0d", marker));
    expect_count(lane, COUNT_CODE, 0, what);
    if (fb_head) expect_count(lane, COUNT_DISCARD, 1, what);
    if (!model.live[lane]) error($sformatf("%s: the lane is not live in the model", what));
  endtask

  task automatic run_reset_lane();
    int order [4];
    int late;
    late = 0;
    foreach (lane_source[i]) if (lane_source[i].skew > lane_source[late].skew) late = i;
    order = '{(late + 1) % 4, (late + 2) % 4, (late + 3) % 4, late};
    add_events(28, 8, L_MAX, 10);
    wait_cycles(800);
    foreach (order[k]) begin
      info($sformatf("reset of lane %0d alone, marker skew %0d words", order[k], lane_source[order[k]].skew));
      pulse_lane_reset(order[k], 24 + random.range(0, 7));
      wait_cycles(3 * MARKER_PERIOD * WORD_CYCLES);
      if (!model.live[order[k]]) error($sformatf("lane %0d has not rejoined in the model", order[k]));
    end
    drain(20000);
    for (int lane = 0; lane < 4; lane++) begin
      check_counter(lane, COUNT_DESKEW, model.counter[lane][COUNT_DESKEW], 4);
      check_counter(lane, COUNT_ABORT, model.counter[lane][COUNT_ABORT], 1);
    end

    // word alignment after a reset, at each lane cycle of an idle word and at false boundaries
    for (int phase = 0; phase < 4; phase++) reset_in_idle_words(phase, phase);
    reset_before_sync(2, 8'hFB);
    reset_before_sync(1, 8'hBC);

    // a second candidate one byte off the true boundary at the marker after the lane's first
    reset_next_marker(3, 1);
    reset_next_marker(2, 0);

    // a flagged byte after the marker at which a lane released in idle words joins, on each lane
    for (int lane = 0; lane < 4; lane++) begin
      reset_in_idle_next_byte(lane, 1);
      reset_in_idle_next_byte(lane, 0);
    end
    drain(6000);
  endtask

  task automatic run_reset_tx();
    add_events(20, 8, L_MAX, 10);
    wait_cycles(2000);
    pulse_tx_reset(20);
    wait_cycles(1000);
    pulse_tx_reset(7);
    drain(20000);
    for (int d = 0; d < 4; d++) begin
      int value;
      read_register(ADDR_TX_DROP + d, value);
      if (value < tx_drop_low[d] || value > tx_drop_high[d] + tx_allowance[d] * L_MAX) begin
        error($sformatf("output %0d dropped %0d words in transmit resets, expected %0d to %0d", d, value,
                        tx_drop_low[d], tx_drop_high[d] + tx_allowance[d] * L_MAX));
      end else begin
        info($sformatf("output %0d dropped %0d words in transmit resets", d, value));
      end
    end

    // a reset that catches no fragment granted, so each output starts on its first word slot
    hold_tx_reset();
    add_events(2, 8, 20, 0);
    wait_sent(4000);
    wait_cycles(200);
    release_tx_reset();
    drain(4000);

    // A transmit reset on the head of a long fragment of each output, fed by one input that goes
    // on writing its queue. The rest of the fragment is popped at full rate and dropped, so pops
    // pile up behind the bank writes of that input.
    for (int k = 0; k < 6; k++) begin
      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, lane, 0, L_MAX));
    end
    for (int d = 0; d < 4; d++) begin
      int deadline;
      deadline = cycle + 4000;
      while (!(out_fragment[d] != null && out_index[d] == 1 && out_fragment[d].first_output > tx_reset_cycle)
             && cycle < deadline) begin
        @(posedge out_clk[d]);
      end
      if (cycle >= deadline) error($sformatf("output %0d sent no head", d));
      pulse_tx_reset(7);
    end
    drain(20000);

    // A core reset inside a held transmit reset. The write side of each transmit buffer then
    // waits for its own reset handshake as well, so every output starts on a later word slot.
    hold_tx_reset();
    wait_cycles(20);
    pulse_core_reset(6);
    wait_cycles((MARKER_PERIOD + 20) * WORD_CYCLES);
    for (int d = 0; d < 4; d++) void'(add_fragment(d, d, 0, 8));
    wait_sent(4000);
    wait_cycles(200);
    release_edge = FIRST_BYTE_EDGE_CORE;
    release_tx_reset();
    drain(4000);
  endtask

  // A code error on the word after the marker of the lane whose marker comes third, while the
  // window of that frame waits for the last lane. The lane must lose that marker and join at
  // its first marker after it aligns again, the next one where idle words come before it and
  // the one after that without them. The other lanes must lose nothing.
  task automatic error_after_held_marker(bit idle_words);
    int lane;
    int marker;
    int join_at;
    int total;
    int length;
    string what;
    fragment others[$];
    fragment lost[$];
    fragment kept[$];
    fragment all[$];
    foreach (lane_source[i]) if (lane_source[i].skew == 8) lane = i;
    what = $sformatf("code error after the marker of lane %0d, idle words before the next frame", lane);
    if (!idle_words) what = $sformatf("code error after the marker of lane %0d, no idle word before the next frame", lane);
    for (int i = 0; i < 4; i++) begin
      read_count(i, COUNT_DESKEW);
      read_count(i, COUNT_ABORT);
    end
    read_count(lane, COUNT_CODE);
    marker = marker_after(lane, lane_tick[lane] / 4 + 2) + MARKER_PERIOD;
    join_at = idle_words ? marker + MARKER_PERIOD : marker + 2 * MARKER_PERIOD;
    info($sformatf("%s: the error follows the marker of word %0d", what, marker));

    // The second fragment is open across the marker and takes the error on its eighth word. The
    // third ends seven words before the next marker, or on the word before it.
    wait_lane_word(lane, marker - MARKER_PERIOD);
    void'(add_fragment(lane, 0, 0, 40));
    void'(add_fragment(lane, 1, 0, 30));
    if (idle_words) begin
      void'(add_fragment(lane, 2, 0, 17));
    end else begin
      void'(add_fragment(lane, 2, 0, 24));
      lost.push_back(add_fragment(lane, 3, 0, 30));
      lost.push_back(add_fragment(lane, 0, 0, 17));
      kept.push_back(add_fragment(lane, 1, 0, 30));
    end
    for (int i = 0; i < 4; i++) begin
      if (i == lane) continue;
      total = 0;
      while (total < 3 * MARKER_PERIOD + 30) begin
        length = random.range(30, L_MAX);
        others.push_back(add_fragment(i, random.range(0, 3), 0, length));
        total += length;
      end
    end
    wait_lane_word(lane, marker - MARKER_PERIOD + 1);
    lane_source[lane].error_after_marker = 1;
    if (idle_words) begin
      wait_lane_word(lane, join_at);
      kept.push_back(add_fragment(lane, 1, 0, 30));
    end

    foreach (others[k]) all.push_back(others[k]);
    foreach (kept[k]) all.push_back(kept[k]);
    wait_complete(all, 6000);
    if (lane_source[lane].error_after_marker >= 0) error($sformatf("%s: lane %0d sent no code error", what, lane));
    expect_delivered(others, what, "every fragment of the other lanes delivered");
    expect_discarded(lost, what, $sformatf("it discarded ahead of the lane's marker of word %0d", join_at));
    expect_delivered(kept, what, $sformatf("the lane to join at its marker of word %0d", join_at));
    for (int i = 0; i < 4; i++) begin
      if (i == lane) continue;
      expect_count(i, COUNT_DESKEW, 0, what);
      expect_count(i, COUNT_ABORT, 0, what);
      if (!model.live[i]) error($sformatf("%s: lane %0d not live in the model", what, i));
    end
    expect_count(lane, COUNT_CODE, 1, what);
    expect_count(lane, COUNT_ABORT, 1, what);
  endtask

  task automatic run_deskew();
    int stopped_lane;
    int skipping_lane;
    stopped_lane = 2;
    skipping_lane = 1;
    add_events(26, 8, L_MAX, 10);
    wait_cycles(1200);

    // stopped forwarded clock for a whole number of words
    info($sformatf("lane %0d clock stopped", stopped_lane));
    while (!(lane_tick[stopped_lane] % 4 == 3 && in_clk[stopped_lane] == 1'b0)) #(0.5);
    lane_stopped[stopped_lane] = 1;
    wait_cycles(int'(2.5 * MARKER_PERIOD * WORD_CYCLES));
    while (lane_tick[stopped_lane] % 4 != 3) #(0.5);
    lane_stopped[stopped_lane] = 0;
    info($sformatf("lane %0d clock restarted", stopped_lane));
    wait_cycles(3 * MARKER_PERIOD * WORD_CYCLES);
    if (!model.live[stopped_lane]) error($sformatf("lane %0d has not rejoined in the model", stopped_lane));

    // one missing frame marker
    lane_source[skipping_lane].skip_marker_at = (lane_tick[skipping_lane] / 4 / MARKER_PERIOD + 1) * MARKER_PERIOD
                                                + lane_source[skipping_lane].skew;
    info($sformatf("lane %0d leaves out the marker of word %0d", skipping_lane,
                   lane_source[skipping_lane].skip_marker_at));
    wait_cycles(3 * MARKER_PERIOD * WORD_CYCLES);
    if (!model.live[skipping_lane]) error($sformatf("lane %0d has not rejoined in the model", skipping_lane));
    drain(20000);
    for (int lane = 0; lane < 4; lane++) begin
      check_counter(lane, COUNT_DESKEW, model.counter[lane][COUNT_DESKEW], 4);
    end

    // a lane unaligned with its marker at the head of its deskew buffer
    error_after_held_marker(1);
    error_after_held_marker(0);
    drain(6000);
  endtask

  // time the rise of in0_throttle from the last byte of a watched word
  task automatic timed_rise(string term, fragment frag, int index);
    real capture;
    real earliest;
    real latest;
    int rises_before;
    int deadline;
    watch_fragment = frag;
    watch_index = index;
    watch_time = -1.0;
    rises_before = throttle_rises[0];
    deadline = cycle + 3000;
    while (throttle_rises[0] == rises_before && cycle < deadline) wait_cycles(1);

    // The head is written 10 to 11 core cycles after the fourth lane clock edge that follows the
    // capture of its last byte. A pin within six cycles of the earliest write is within six of any.
    capture = watch_time - input_delay[0] + LANE_PERIOD;
    earliest = capture + 4 * LANE_PERIOD + 11 * core_period - 0.01;
    latest = capture + 4 * LANE_PERIOD + 16 * core_period;
    if (throttle_rises[0] == rises_before || watch_time < 0.0) begin
      error($sformatf("in0_throttle did not rise on the %s term", term));
    end else if (throttle_rise[0] < earliest || throttle_rise[0] > latest) begin
      error($sformatf("in0_throttle rose %0.1f ns after the capture of the word that raises the %s term, bound %0.1f to %0.1f ns",
                      throttle_rise[0] - capture, term, earliest - capture, latest - capture));
    end else begin
      info($sformatf("in0_throttle rose %0.1f ns after the capture of the word that raises the %s term (bound %0.1f to %0.1f ns)",
                     throttle_rise[0] - capture, term, earliest - capture, latest - capture));
    end
  endtask

  // release after a reset that caught no fragment granted
  task automatic release_tx_reset();
    release_exact = 1;
    tx_rst_n = 1;
  endtask

  task automatic hold_tx_reset();
    tx_rst_n = 0;
    disturb_cycle = cycle;
    tx_reset_cycle = cycle;
    model.transmit_reset();
  endtask

  // one word or head short of a throttle term, the pin must stay low
  task automatic expect_no_rise(string what);
    int rises_before;
    rises_before = throttle_rises[0];
    wait_sent(3000);
    wait_cycles(150);
    if (throttle_rises[0] != rises_before || throttle[0] !== 1'b0) begin
      error($sformatf("in0_throttle rose %s", what));
    end
  endtask

  task automatic run_throttle();
    fragment frag;
    fragment last;
    int deadline;
    int rises_before;

    // Lane 0 alone, so that its deskew adds no wait, and the transmit reset held, so that
    // no queue is read and the held words and descriptors are exact.
    for (int lane = 1; lane < 4; lane++) begin
      in_rst_n[lane] = 0;
      model.lane_reset(lane, 1);
    end
    wait_cycles(2 * MARKER_PERIOD * WORD_CYCLES);
    hold_tx_reset();

    // watermark term on the head that makes 30 held words
    write_register(ADDR_WM_LOW, 20);
    write_register(ADDR_WM_HIGH, 30);

    // a body word where the tail belongs ends the fragment, so no more than 29 words are ever held
    void'(add_faulty(0, 1, 30, 40, 39));
    expect_no_rise("on a fragment with no tail at its stated length of 30");

    void'(add_fragment(0, 1, 0, 29));
    expect_no_rise("one word short of the watermark term");
    frag = add_fragment(0, 1, 0, L_MAX);
    timed_rise("watermark", frag, 0);

    // the front end stops mid-fragment and is let go when the watermarks return
    deadline = cycle + 400;
    while (!lane_source[0].stopped && cycle < deadline) wait_cycles(1);
    if (!lane_source[0].stopped || lane_source[0].current != frag) error("lane 0 did not stop inside the fragment");
    wait_cycles(60);
    if (throttle[0] !== 1'b1) error("in0_throttle fell while the held words were above wm_high");

    // no raising term is left, but the held words are still above wm_low
    write_register(ADDR_WM_HIGH, 1024);
    if (throttle[0] !== 1'b1) error("in0_throttle fell while the held words were above wm_low");
    write_register(ADDR_WM_LOW, 768);
    if (throttle[0] !== 1'b0) error("in0_throttle still high after the watermarks were restored");
    release_tx_reset();
    wait_cycles(900);
    if (!frag.complete) error($sformatf("%s not delivered after the throttle fell", frag.name()));
    drain(3000);

    // a lane reset aborts the open fragment at once, which lets the throttle fall with nothing more sent
    hold_tx_reset();
    write_registers('{ADDR_WM_LOW, ADDR_WM_HIGH}, '{20, 30});
    frag = add_fragment(0, 1, 0, L_MAX);
    deadline = cycle + 1000;
    while (!lane_source[0].stopped && cycle < deadline) wait_cycles(1);
    if (!lane_source[0].stopped || lane_source[0].current != frag) error("lane 0 did not stop inside the fragment");
    lane_source[0].current = null;
    pulse_lane_reset(0, 8);
    wait_cycles(2 * MARKER_PERIOD * WORD_CYCLES);
    if (throttle[0] !== 1'b0) error("in0_throttle still high after a lane reset ended the open fragment");
    write_registers('{ADDR_WM_HIGH, ADDR_WM_LOW}, '{1024, 768});
    release_tx_reset();
    drain(3000);
    check_counter(0, COUNT_ABORT, model.counter[0][COUNT_ABORT], 0);

    // descriptor term on the head that leaves d_low - 1 descriptors free
    hold_tx_reset();
    wait_cycles(20);
    for (int k = 0; k < DESCRIPTORS - d_low_reset(DESCRIPTORS); k++) begin
      void'(add_fragment(0, 2, 0, min_length(DESCRIPTORS)));
    end
    expect_no_rise("one head short of the descriptor term");
    last = add_fragment(0, 2, 0, min_length(DESCRIPTORS));
    timed_rise("descriptor", last, 0);
    wait_cycles(100);
    release_tx_reset();
    drain(3000);
    if (throttle[0] !== 1'b0) error("in0_throttle still high after the queue drained");

    // fair-share term: with F >> 6 the 127th held word is the first over the share
    hold_tx_reset();
    write_register(ADDR_K_FAIR, 6);
    void'(add_fragment(0, 1, 0, L_MAX));
    void'(add_fragment(0, 1, 0, 126 - L_MAX));
    expect_no_rise("one word short of the fair-share term");
    last = add_fragment(0, 1, 0, 2);
    timed_rise("fair-share", last, 0);
    wait_cycles(100);
    release_tx_reset();
    write_register(ADDR_K_FAIR, 2);
    drain(3000);

    // the other lanes rejoin
    for (int lane = 1; lane < 4; lane++) begin
      in_rst_n[lane] = 1;
      model.lane_reset(lane, 0);
    end
    wait_cycles(3 * MARKER_PERIOD * WORD_CYCLES);

    // mid-fragment stops with the reset settings, every source to one output
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, 0, 0, L_MAX));
    end
    drain(12000);
    begin
      int mid;
      mid = 0;
      foreach (lane_source[i]) mid += lane_source[i].stops_mid_fragment;
      info($sformatf("%0d stops inside a fragment", mid));
      if (mid == 0) error("no front end was stopped inside a fragment");
    end

    // descriptor term with the shortest fragments aimed at one queue, d_low raised to cover them
    write_register(ADDR_D_LOW, d_low_for(min_length(DESCRIPTORS)));
    rises_before = throttle_rises[0] + throttle_rises[1] + throttle_rises[2] + throttle_rises[3];
    for (int k = 0; k < 30; k++) begin
      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, 2, 0, min_length(DESCRIPTORS)));
    end
    drain(12000);
    if (throttle_rises[0] + throttle_rises[1] + throttle_rises[2] + throttle_rises[3] == rises_before) begin
      error("no throttle rose for the shortest fragments");
    end
    for (int lane = 0; lane < 4; lane++) check_counter(lane, COUNT_DISCARD, 0, 0);
    write_register(ADDR_D_LOW, d_low_reset(DESCRIPTORS));
  endtask

  // The threshold and descriptor terms of one queue of every input, first one word and one head
  // short of them and then exactly at each, stepped by q_head and d_low. With k_mon at 7 the
  // threshold limit is BUFFER_WORDS / 128 - 1 for any 1 to 128 held words.
  localparam int TERM_FRAGMENTS = 9;
  localparam int TERM_LENGTH = 3;

  task automatic expect_throttles(logic [3:0] level, string what);
    if (throttle !== level) error($sformatf("throttle %b %s, expected %b", throttle, what, level));
  endtask

  task automatic check_queue_terms(int dest);
    int words;
    int limit;
    int free;
    words = TERM_FRAGMENTS * TERM_LENGTH;
    limit = BUFFER_WORDS / 128 - 1;
    free = DESCRIPTORS - TERM_FRAGMENTS;
    hold_tx_reset();
    write_registers('{ADDR_K_MON, ADDR_Q_HEAD, ADDR_D_LOW}, '{7, limit - words - 1, free});
    for (int k = 0; k < TERM_FRAGMENTS; k++) begin
      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, dest, 0, TERM_LENGTH));
    end
    wait_sent(3000);
    wait_cycles(150);
    expect_throttles(4'b0000, $sformatf("with queue %0d of every input one word short of the threshold term and one head short of the descriptor term", dest));
    write_register(ADDR_Q_HEAD, limit - words);
    expect_throttles(4'b1111, $sformatf("with queue %0d of every input at the threshold term", dest));
    write_register(ADDR_Q_HEAD, limit - words - 1);
    expect_throttles(4'b0000, $sformatf("with queue %0d of every input back one word short of the threshold term", dest));
    write_register(ADDR_D_LOW, free + 1);
    expect_throttles(4'b1111, $sformatf("with queue %0d of every input at the descriptor term", dest));
    release_tx_reset();
    drain(3000);
  endtask

  task automatic run_admission();
    int rises_before;
    int total_refused;
    register_set defaults;
    defaults = new();
    defaults.reset(DESCRIPTORS);

    // threshold and descriptor terms of every queue at their exact values
    for (int d = 0; d < 4; d++) check_queue_terms(d);
    write_registers('{ADDR_K_MON, ADDR_Q_HEAD, ADDR_D_LOW},
                    '{defaults.k_mon, defaults.q_head, defaults.d_low});

    // bank term alone: deep headroom, other terms out of reach
    write_register(ADDR_D_LOW, 0);
    write_register(ADDR_K_FAIR, 1);
    write_register(ADDR_WM_HIGH, 2048);
    write_register(ADDR_WM_LOW, 1536);
    write_register(ADDR_Q_HEAD, 400);
    rises_before = throttle_rises[0] + throttle_rises[1] + throttle_rises[2] + throttle_rises[3];
    for (int k = 0; k < 3; k++) begin
      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, 0, 0, L_MAX));
    end
    drain(12000);
    if (throttle_rises[0] + throttle_rises[1] + throttle_rises[2] + throttle_rises[3] == rises_before) begin
      error("no throttle rose on the bank term");
    end

    // threshold term on k_mon with monitoring fragments to one queue
    write_register(ADDR_Q_HEAD, 99);
    write_register(ADDR_K_NORM, 4);
    write_register(ADDR_K_MON, 5);
    rises_before = throttle_rises[0] + throttle_rises[1] + throttle_rises[2] + throttle_rises[3];
    for (int k = 0; k < 4; k++) begin
      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, 3, 1, 48));
    end
    drain(12000);
    if (throttle_rises[0] + throttle_rises[1] + throttle_rises[2] + throttle_rises[3] == rises_before) begin
      error("no throttle rose on the threshold term");
    end
    for (int lane = 0; lane < 4; lane++) check_counter(lane, COUNT_DISCARD, 0, 0);

    // front ends that ignore the throttle: monitoring heads over F >> k_mon are refused
    foreach (lane_source[i]) lane_source[i].obey_throttle = 0;
    for (int k = 0; k < 10; k++) begin
      for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, 1, k % 3 != 2, 40));
    end
    drain(16000);

    // The drain ends on the sure fragments, and a close call admitted late can still wait in
    // output 1's queue, so an undelivered fragment counts as refused only once the outputs are idle.
    wait_outputs_idle(8000);
    total_refused = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int refused;
      refused = 0;
      foreach (sent[lane][k]) begin
        if (!sent[lane][k].complete) begin
          refused++;
          if (!sent[lane][k].monitoring) error($sformatf("%s refused under F >> k_norm", sent[lane][k].name()));
        end
      end
      total_refused += refused;
      info($sformatf("lane %0d: %0d fragments refused", lane, refused));
      check_counter(lane, COUNT_DISCARD, refused, 0);
    end
    if (total_refused == 0) error("no monitoring head was refused over F >> k_mon");
  endtask

  // faults in a fragment
  function fragment add_faulty(int lane, int dest, int stated, int sent_words, int tail_at);
    fragment frag;
    frag = add_fragment(lane, dest, 0, stated);
    frag.data.delete();
    frag.code.delete();
    frag.data.push_back(frag.head_data());
    frag.code.push_back(CODE_HEAD);
    for (int index = 1; index < sent_words; index++) begin
      frag.data.push_back(body_data(lane, frag.serial, index));
      frag.code.push_back(index == tail_at ? CODE_TAIL : CODE_BODY);
    end
    return frag;
  endfunction

  // words after the release at which a code error still meets the backlog behind a marker
  localparam int ERROR_AFTER_RELEASE = 2;

  task automatic run_abort();
    fragment frag;
    int lane;
    lane = 1;
    add_events(6, 8, 40, 0);

    // configuration words after the head and before the tail on every lane
    for (int source = 0; source < 4; source++) begin
      frag = add_fragment(source, source, 0, 12);
      frag.config_at = 1;
      frag.config_word = 32'h2000_0000 + source;
      frag = add_fragment(source, 3 - source, 0, 9);
      frag.config_at = 8;
      frag.config_word = 32'h2100_0000 + source;
    end
    void'(add_faulty(lane, 0, 12, 11, 0));
    void'(add_fragment(lane, 0, 0, 10));
    void'(add_faulty(lane, 1, 16, 10, 9));
    void'(add_fragment(lane, 1, 0, 10));
    void'(add_faulty(lane, 2, 8, 12, 11));
    void'(add_fragment(lane, 2, 0, 10));
    void'(add_faulty(lane, 3, 1, 2, 1));
    void'(add_faulty(lane, 3, 0, 2, 1));
    void'(add_faulty(lane, 3, 65, 70, 69));
    void'(add_faulty(lane, 3, 127, 4, 3));
    void'(add_fragment(lane, 3, 0, 10));
    void'(add_faulty(3, 0, 20, 30, 29));
    void'(add_fragment(3, 0, 0, 12));

    // heads of illegal length on the other inputs as well
    for (int source = 0; source < 4; source++) begin
      if (source == lane) continue;
      void'(add_faulty(source, 3, 1, 2, 1));
      void'(add_faulty(source, 3, 0, 2, 1));
      void'(add_faulty(source, 3, 65, 70, 69));
      void'(add_faulty(source, 3, 127, 4, 3));
      void'(add_fragment(source, 3, 0, 10));
    end

    // a code error inside a fragment unaligns the lane, which ends the open fragment at once
    frag = add_fragment(2, 1, 0, 24);
    frag.code[12] = 4'b0010;
    wait_sent(20000);
    wait_cycles(200);
    check_counter(2, COUNT_ABORT, model.counter[2][COUNT_ABORT], 0);
    void'(add_fragment(2, 1, 0, 12));
    add_events(12, 8, 40, 0);
    drain(16000);

    // A code error shortly after the release on every input whose markers lead. The words behind
    // its marker waited for the release and pass the parser faster than admission takes them, so
    // the error word reaches a stalled parser and must still count once.
    begin
      int latest;
      latest = 0;
      foreach (lane_source[i]) if (lane_source[i].skew > latest) latest = lane_source[i].skew;
      for (int source = 0; source < 4; source++) begin
        if (lane_source[source].skew == latest) continue;
        lane_source[source].error_after_marker = latest - lane_source[source].skew + ERROR_AFTER_RELEASE;
        void'(add_fragment(source, source, 0, L_MAX));
        void'(add_fragment(source, source, 0, L_MAX));
        wait_sent(2000);
        if (lane_source[source].error_after_marker >= 0) error($sformatf("lane %0d sent no code error after a marker", source));
        void'(add_fragment(source, source, 0, 12));
        wait_cycles(3 * MARKER_PERIOD * WORD_CYCLES);
      end
      drain(6000);
    end

    // An abort at the top of a full bank, on every input. The next fragment must start where the
    // aborted one did, or it writes over the oldest fragment of its queue before that is read.
    hold_tx_reset();
    foreach (lane_source[i]) lane_source[i].obey_throttle = 0;
    for (int source = 0; source < 4; source++) begin
      for (int k = 0; k < BANK_WORDS / L_MAX - 1; k++) void'(add_fragment(source, source, 0, L_MAX));
      void'(add_faulty(source, source, L_MAX, L_MAX - 4, -1));
      void'(add_fragment(source, source, 0, L_MAX));
    end
    wait_sent(8 * BANK_WORDS);
    wait_cycles(200);
    release_tx_reset();
    drain(8 * BANK_WORDS);
    foreach (lane_source[i]) lane_source[i].obey_throttle = 1;
    for (int source = 0; source < 4; source++) begin
      check_counter(source, COUNT_CODE, model.counter[source][COUNT_CODE], 0);
      check_counter(source, COUNT_DISCARD, model.counter[source][COUNT_DISCARD], 0);
      check_counter(source, COUNT_ABORT, model.counter[source][COUNT_ABORT], 0);
    end
  endtask

  task automatic expect_busy(bit level, string what);
    if (busy !== level) error($sformatf("busy is %b %s, expected %0d", busy, what, level));
  endtask

  // Both thresholds one word either side of a known free space: busy rises only below busy_on
  // and falls only at busy_off or above.
  task automatic check_busy_thresholds(int free);
    write_registers('{ADDR_BUSY_ON, ADDR_BUSY_OFF, ADDR_BUSY_OFF, ADDR_BUSY_ON}, '{0, 0, 'h3FFF, free});
    expect_busy(0, $sformatf("with busy_on at the free space of %0d", free));
    write_register(ADDR_BUSY_ON, free + 1);
    expect_busy(1, $sformatf("with busy_on one above the free space of %0d", free));
    write_registers('{ADDR_BUSY_ON, ADDR_BUSY_OFF}, '{free, free + 1});
    expect_busy(1, $sformatf("with busy_off one above the free space of %0d", free));
    write_register(ADDR_BUSY_OFF, free);
    expect_busy(0, $sformatf("with busy_off at the free space of %0d", free));
  endtask

  task automatic run_registers();
    int rises_before;
    int addresses[$];
    int values[$];
    register_set expected;
    expected = new();
    expected.reset(DESCRIPTORS);
    addresses = '{ADDR_K_NORM, ADDR_K_MON, ADDR_K_FAIR, ADDR_WM_HIGH, ADDR_WM_LOW, ADDR_D_LOW, ADDR_Q_HEAD,
                  ADDR_BUSY_ON, ADDR_BUSY_OFF, ADDR_QUANTUM, ADDR_QUANTUM + 1, ADDR_QUANTUM + 2, ADDR_QUANTUM + 3};

    // reset values
    foreach (addresses[k]) begin
      expect_register(ADDR_READ + addresses[k], expected.read(addresses[k]),
                      $sformatf("reset value of %02h", addresses[k]));
    end
    expect_register(ADDR_READ + 'h09, 0, "unlisted address");
    expect_register('hE0, 0, "unlisted read address");

    // every field bit inverted from its reset value, and back
    foreach (addresses[k]) values.push_back(expected.read(addresses[k]) ^ expected.field_mask(addresses[k]));
    write_registers(addresses, values);
    foreach (addresses[k]) begin
      expect_register(ADDR_READ + addresses[k], values[k], $sformatf("inverted value of %02h", addresses[k]));
    end
    values.delete();
    foreach (addresses[k]) values.push_back(expected.read(addresses[k]));
    write_registers(addresses, values);

    // unlisted addresses and other lanes are ignored
    write_registers('{'h09, 'h20}, '{77, 55});
    expect_register(ADDR_READ + 'h09, 0, "write to an unlisted address");
    write_register(ADDR_K_NORM, 3, 1);
    write_register(ADDR_QUANTUM, 99, 3);
    expect_register(ADDR_READ + ADDR_K_NORM, 2, "k_norm after a write on lane 1");
    expect_register(ADDR_READ + ADDR_QUANTUM, 64, "quantum_0 after a write on lane 3");

    // a second read while the first waits for the end of a fragment on output 0 is dropped
    void'(add_fragment(1, 0, 0, L_MAX));
    while (out_fragment[0] == null) wait_cycles(1);
    status_words.delete();
    lane_source[0].config_words.push_back(32'h8100_0000);
    lane_source[0].config_words.push_back(32'h8200_0000);
    wait_cycles(800);
    if (status_words.size() != 1 || status_words[0][31:24] != 8'h81) begin
      error($sformatf("%0d status words for two reads in a row, expected only the first", status_words.size()));
    end

    // busy thresholds with an empty buffer, then with 37 words held behind the transmit reset
    check_busy_thresholds(evb_pkg::B);
    hold_tx_reset();
    for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, lane, 0, lane == 3 ? 10 : 9));
    wait_sent(2000);
    wait_cycles(200);
    check_busy_thresholds(evb_pkg::B - 37);
    write_registers('{ADDR_BUSY_ON, ADDR_BUSY_OFF}, '{8100, 8150});
    release_tx_reset();
    drain(3000);

    // busy from traffic, with configuration writes and reads in mid-traffic
    rises_before = busy_rises;
    add_events(8, 8, L_MAX, 20);
    wait_cycles(600);
    write_register(ADDR_K_NORM, 1);
    write_register(ADDR_QUANTUM + 1, 80);
    expect_register(ADDR_READ + ADDR_QUANTUM + 1, 80, "quantum_1 in mid-traffic");
    write_register(ADDR_K_NORM, 2);
    expect_register(ADDR_READ + ADDR_BUSY_ON, 8100, "busy_on in mid-traffic");
    for (int lane = 0; lane < 4; lane++) check_counter(lane, COUNT_DISCARD, model.counter[lane][COUNT_DISCARD], 0);
    drain(20000);
    if (busy_rises == rises_before) error("busy never rose with busy_on at 8100");
    if (busy !== 1'b0) error("busy still high with the buffer empty");
    for (int lane = 0; lane < 4; lane++) begin
      check_counter(lane, COUNT_CODE, 0, 0);
      check_counter(lane, COUNT_ABORT, 0, 0);
    end

    // In test mode the core reset pin clears throttle and busy at once. Scan stays in capture
    // and no scan output is read, so the check holds on a stitched netlist too.
    write_registers('{ADDR_D_LOW, ADDR_BUSY_ON}, '{'h1F, 'h3FFF});
    if (throttle !== 4'b1111 || busy !== 1'b1) error($sformatf("throttle %b busy %b before the test-mode reset", throttle, busy));
    test_mode = 1;
    wait_cycles(4);
    #(1.0);
    info("core reset asserted in test mode");
    core_rst_n = 0;
    core_reset_time = $realtime;
    core_release_cycle = 1 << 30;
    disturb_cycle = cycle;
    model.core_reset(1);
    @(posedge core_clk);
    if (throttle !== 4'b0000 || busy !== 1'b0) begin
      error($sformatf("throttle %b busy %b a cycle after core_rst_n fell in test mode", throttle, busy));
    end
    wait_cycles(4);
    test_mode = 0;
    wait_cycles(4);
    #(1.0);
    core_rst_n = 1;
    core_release_cycle = cycle;
    model.core_reset(0);
    wait_cycles(20);
  endtask

  // sources in the order served, for messages
  function string source_list(fragment order[$]);
    string text;
    text = "";
    foreach (order[k]) text = {text, $sformatf("%0d", order[k].source)};
    return text;
  endfunction

  function bit same_order(fragment expected[$], fragment seen[$]);
    if (expected.size() != seen.size()) return 0;
    foreach (expected[k]) if (expected[k] != seen[k]) return 0;
    return 1;
  endfunction

  task automatic check_order(int d, drr_model arbiter);
    int first;
    bit match;
    first = out_order[d].size() > 0 ? out_order[d][0].source : 0;
    match = 0;
    for (int start = 0; start < 4; start++) begin
      arbiter.serve(start);
      if (same_order(arbiter.served, out_order[d])) match = 1;
    end
    arbiter.serve(first);
    if (!match) begin
      error($sformatf("output %0d served sources %s, deficit round-robin from input %0d gives %s", d,
                      source_list(out_order[d]), first, source_list(arbiter.served)));
    end else begin
      info($sformatf("output %0d served sources %s as deficit round-robin", d, source_list(out_order[d])));
    end
  endtask

  // A round of two-word fragments was seen out within 116 cycles of its last tail. The bound
  // leaves room for the deskew wait of a lane whose markers lead.
  localparam int LAST_OUT_CYCLES = 400;

  task automatic run_drr();
    drr_model arbiter [4];
    int lengths[$];
    int quanta [2][4];

    // Every queue starts from its reset state, and its lengths walk each descriptor through both
    // values of the low address bits of its start.
    lengths = spread_lengths(DESCRIPTORS, 3);
    if (!spread_complete(lengths, DESCRIPTORS, 3)) error("fragment lengths leave descriptor start bits unvisited");
    quanta = '{'{5, 13, 20, 33}, '{70, 5, 13, 20}};
    write_register(ADDR_D_LOW, 0);

    // every queue full behind the transmit reset, then each output in exact turn order
    for (int round = 0; round < 2; round++) begin
      hold_tx_reset();
      write_registers('{ADDR_QUANTUM, ADDR_QUANTUM + 1, ADDR_QUANTUM + 2, ADDR_QUANTUM + 3},
                      '{quanta[round][0], quanta[round][1], quanta[round][2], quanta[round][3]});
      foreach (arbiter[d]) begin
        arbiter[d] = new();
        arbiter[d].quantum = quanta[round];
      end
      for (int k = 0; k < DESCRIPTORS; k++) begin
        for (int d = 0; d < 4; d++) begin
          for (int lane = 0; lane < 4; lane++) begin
            arbiter[d].waiting[lane].push_back(add_fragment(lane, d, 0, lengths[round * DESCRIPTORS + k]));
          end
        end
      end
      wait_sent(20000);
      wait_cycles(200);
      foreach (out_order[d]) out_order[d].delete();
      release_tx_reset();
      drain(20000);
      foreach (arbiter[d]) check_order(d, arbiter[d]);
    end

    // Every ring held full while its head goes round: each output takes one two-word fragment
    // of an input a turn, and the input sends four in that time.
    write_registers('{ADDR_QUANTUM, ADDR_QUANTUM + 1, ADDR_QUANTUM + 2, ADDR_QUANTUM + 3}, '{2, 2, 2, 2});
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < 88; k++) begin
        for (int lane = 0; lane < 4; lane++) void'(add_fragment(lane, d, 0, 2));
      end
      wait_sent(20000);
    end
    drain(20000);
    wait_outputs_idle(4000);

    // Every descriptor of every queue once as the last in its queue: each input sends one
    // fragment to each output a round, and a round starts only once the last is out.
    for (int round = 0; round < DESCRIPTORS; round++) begin
      fragment last [4][4];
      int deadline;
      bit all_out;
      for (int lane = 0; lane < 4; lane++) begin
        for (int d = 0; d < 4; d++) last[lane][d] = add_fragment(lane, d, 0, 2);
      end
      wait_sent(2000);
      deadline = cycle + LAST_OUT_CYCLES;
      do begin
        wait_cycles(4);
        all_out = 1;
        foreach (last[lane, d]) all_out &= last[lane][d].complete;
      end while (!all_out && cycle < deadline);
      foreach (last[lane, d]) begin
        if (!last[lane][d].complete) begin
          error($sformatf("%s not out %0d cycles after the last tail of its round, the last in its queue",
                          last[lane][d].name(), LAST_OUT_CYCLES));
        end
      end
    end
    write_registers('{ADDR_D_LOW, ADDR_QUANTUM, ADDR_QUANTUM + 1, ADDR_QUANTUM + 2, ADDR_QUANTUM + 3},
                    '{d_low_reset(DESCRIPTORS), 64, 64, 64, 64});
  endtask

  // watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 600.0;
    #(limit_us * 1000.0);
    error("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog after %0.0f us", limit_us);
    $finish;
  end

  initial begin
    int seed;
    int skews [4];
    $timeformat(-9, 1, "", 10);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("trace_lane=%d", trace_lane));
    random = new(seed);
    model = new(DESCRIPTORS);

    // marker skews of 0 to 12 words in random lane order, random clock phases
    skews = '{0, 4, 8, 12};
    for (int i = 3; i > 0; i--) begin
      int j;
      int keep;
      j = random.range(0, i);
      keep = skews[i];
      skews[i] = skews[j];
      skews[j] = keep;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_source[lane] = new(lane, skews[lane]);
      lane_phase[lane] = real'(random.range(0, 12474)) / 1000.0;
      input_delay[lane] = 5.0 + real'(random.range(0, 1800)) / 1000.0;
    end
    info($sformatf("test %s seed %0d, marker skews %0d %0d %0d %0d", test_name, seed, skews[0], skews[1], skews[2],
                   skews[3]));

    bring_up();
    case (test_name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_lane": run_reset_lane();
      "reset_tx": run_reset_tx();
      "deskew": run_deskew();
      "throttle": run_throttle();
      "admission": run_admission();
      "abort": run_abort();
      "registers": run_registers();
      "drr": run_drr();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
