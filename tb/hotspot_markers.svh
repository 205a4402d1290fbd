  // Hot spot with frame markers, a measurement for the specification's hot-spot table.
  // scripts/hotspot_markers.py pastes this text into a copy of the chip bench; the bench that
  // sign-off runs does not hold it.
  //
  // The markers of all lanes lie in one word slot, or with +skewed at the bench's skews, and each
  // lane's clock phase is drawn over a whole word slot. Each burst sends fragments of one length
  // from all four lanes at full rate to one output until every throttle has risen. It starts once
  // the switch is empty and every fragment delivered, a drawn number of word slots after word 0
  // of a marker period, into a drawn output. The lengths follow a sequence that holds every
  // ordered pair of 32, 48 and 64 words. With +pairs, a burst of 32 words is followed by one of
  // 64 words into the same output, started 3 to 20 slots after a marker. A burst is timed from the
  // core clock edge that writes its first head word into a bank of any partition to the edge on
  // which the first partition's throttle register rises.
  int hm_edge = 0;
  int hm_last_dest = 0;
  int hm_dest = -1;
  int hm_head_edge = -1;
  int hm_rise_edge = -1;
  bit [3:0] hm_heads = 4'b0;
  bit [3:0] hm_rises = 4'b0;
  bit [3:0] hm_turn = 4'b0;

  always @(posedge core_clk) hm_edge++;

  // Sampled between edges: a head write seen now is made on the next edge, and a throttle
  // register seen at 1 now rose on the last edge or before.
  always @(negedge core_clk) begin
    bit [3:0] heads;
    bit [3:0] registers;
    if (hm_dest >= 0) begin
      heads[0] = dut.u_port0.u_queues.bank_write[hm_dest] && dut.u_port0.u_queues.write_first;
      heads[1] = dut.u_port1.u_queues.bank_write[hm_dest] && dut.u_port1.u_queues.write_first;
      heads[2] = dut.u_port2.u_queues.bank_write[hm_dest] && dut.u_port2.u_queues.write_first;
      heads[3] = dut.u_port3.u_queues.bank_write[hm_dest] && dut.u_port3.u_queues.write_first;
      registers = {dut.u_port3.u_admission.throttle_q, dut.u_port2.u_admission.throttle_q,
                   dut.u_port1.u_admission.throttle_q, dut.u_port0.u_admission.throttle_q};
      if (hm_head_edge < 0 && registers != 4'b0) begin
        error("hot spot: a throttle register is high before the burst's first head write");
      end
      if (hm_head_edge < 0 && heads != 4'b0) begin
        hm_head_edge = hm_edge + 1;
        hm_heads = heads;
        case (hm_dest)
          0: hm_turn = dut.g_output[0].u_path.u_arbiter.turn_q;
          1: hm_turn = dut.g_output[1].u_path.u_arbiter.turn_q;
          2: hm_turn = dut.g_output[2].u_path.u_arbiter.turn_q;
          default: hm_turn = dut.g_output[3].u_path.u_arbiter.turn_q;
        endcase
      end
      if (hm_head_edge >= 0 && hm_rise_edge < 0 && registers != 4'b0) begin
        hm_rise_edge = hm_edge;
        hm_rises = registers;
      end
    end
  end

  function int hm_queued_words();
    int words;
    words = 0;
    for (int source = 0; source < 4; source++) begin
      for (int d = 0; d < 4; d++) words += model.queue_high(source, d);
    end
    return words;
  endfunction

  task automatic run_hotspot_markers();
    // every ordered pair of lengths once in ten bursts
    int lengths [10] = '{32, 32, 48, 32, 64, 48, 48, 64, 64, 32};
    int bursts;
    if (!$value$plusargs("bursts=%d", bursts)) bursts = 10;

    // without markers once the lanes are live, for the full-rate column
    if ($test$plusargs("no_markers")) foreach (lane_source[i]) lane_source[i].skew = -1;

    for (int burst = 0; burst < bursts; burst++) begin
      int length;
      int dest;
      int offset;
      int start;
      int rises [4];
      bit feeding;
      length = lengths[burst % 10];
      dest = random.range(0, 3);
      offset = random.range(0, MARKER_PERIOD - 1);
      if ($test$plusargs("pairs")) begin
        length = burst % 2 == 0 ? 32 : 64;
        if (burst % 2 == 1) begin
          dest = hm_last_dest;
          offset = random.range(3, 20);
        end
      end
      hm_last_dest = dest;

      // an empty switch, then the chosen slot after lane 0's marker is its next word slot
      while (sending() || throttle !== 4'b0 || undelivered() > 0 || hm_queued_words() > 0) wait_cycles(1);
      wait_cycles(200);
      while ((lane_tick[0] / 4 + 1) % MARKER_PERIOD != offset || lane_tick[0] % 4 != 2) wait_cycles(1);

      hm_head_edge = -1;
      hm_rise_edge = -1;
      hm_dest = dest;
      rises = throttle_rises;
      start = cycle;
      do begin
        feeding = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (throttle_rises[lane] != rises[lane]) begin
            lane_source[lane].pending.delete();
          end else begin
            feeding = 1;
            if (lane_source[lane].pending.size() == 0) void'(add_fragment(lane, dest, 0, length));
          end
        end
        wait_cycles(1);
      end while (feeding && cycle < start + 20000);
      hm_dest = -1;
      if (feeding || hm_head_edge < 0 || hm_rise_edge < 0) begin
        error($sformatf("hot spot of %0d words into output %0d: not every lane was throttled", length, dest));
      end else begin
        $display("HOTSPOT burst %0d length %0d output %0d slot %0d heads %b turn %b head_edge %0d rise_edge %0d rises %b cycles %0d",
                 burst, length, dest, offset, hm_heads, hm_turn, hm_head_edge, hm_rise_edge, hm_rises,
                 hm_rise_edge - hm_head_edge);
      end
      while (sending()) wait_cycles(1);
    end
    drain(40000);
  endtask

