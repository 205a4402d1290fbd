package evb_model;

  // sizes from the interface
  localparam int N_LANES = 4;
  localparam int L_MAX = 64;
  localparam int BUFFER_WORDS = 8192;
  localparam int BANK_WORDS = 512;
  localparam int HEADROOM = 35;
  localparam int WINDOW_CYCLES = 84;
  localparam int DESKEW_DEPTH = 16;
  localparam int ELASTIC_DEPTH = 16;
  localparam int WORD_CYCLES = 6;

  // lane word to deskew buffer in core cycles, before any deskew wait
  localparam int LANE_LATENCY = 12;

  // words of one output that can sit between its queue and the pins
  localparam int IN_FLIGHT_WORDS = 12;

  // The deskew buffer may drain a backlog slower than the model, which forwards a word a cycle,
  // so lower bounds count only words the model stored this many cycles ago.
  localparam int DESKEW_LAG = 72;

  // lane codes
  localparam bit [3:0] CODE_HEAD = 4'b1000;
  localparam bit [3:0] CODE_BODY = 4'b0000;
  localparam bit [3:0] CODE_TAIL = 4'b0001;
  localparam bit [3:0] CODE_CONFIG = 4'b0100;
  localparam bit [3:0] CODE_SYNC = 4'b1111;
  localparam bit [31:0] IDLE_DATA = 32'hBCBC_BCBC;
  localparam bit [31:0] MARKER_DATA = 32'hFBFB_FBFB;

  // register map
  localparam int ADDR_K_NORM = 'h00;
  localparam int ADDR_K_MON = 'h01;
  localparam int ADDR_K_FAIR = 'h02;
  localparam int ADDR_WM_HIGH = 'h03;
  localparam int ADDR_WM_LOW = 'h04;
  localparam int ADDR_D_LOW = 'h05;
  localparam int ADDR_Q_HEAD = 'h06;
  localparam int ADDR_BUSY_ON = 'h07;
  localparam int ADDR_BUSY_OFF = 'h08;
  localparam int ADDR_QUANTUM = 'h10;
  localparam int ADDR_READ = 'h80;
  localparam int ADDR_COUNTER = 'hC0;
  localparam int ADDR_TX_DROP = 'hD0;

  // counters of an input
  localparam int COUNT_CODE = 0;
  localparam int COUNT_DESKEW = 1;
  localparam int COUNT_DISCARD = 2;
  localparam int COUNT_ABORT = 3;

  typedef enum int {
    WORD_HEAD,
    WORD_BODY,
    WORD_TAIL,
    WORD_CONFIG,
    WORD_MARKER,
    WORD_IDLE,
    WORD_ERROR,
    WORD_ALIGNED,
    WORD_UNALIGNED,
    WORD_NO_CANDIDATE
  } word_kind_t;

  typedef enum int {
    EXPECT_OPEN,
    EXPECT_DELIVER,
    EXPECT_LOSE,
    EXPECT_EITHER
  } expect_t;

  // shortest fragment covered at the reset value of d_low
  localparam int RESET_SHORTEST = 6;

  // shortest fragment that any legal d_low covers
  function automatic int min_length(int descriptors);
    return (HEADROOM + descriptors - 3) / (descriptors - 2);
  endfunction

  // d_low that covers fragments of the given length
  function automatic int d_low_for(int shortest);
    return (HEADROOM + shortest - 1) / shortest + 1;
  endfunction

  function automatic int d_low_reset(int descriptors);
    return d_low_for(RESET_SHORTEST);
  endfunction

  typedef int int_queue_t[$];

  // Fragment lengths for one queue from its reset state, two fragments per descriptor. Each
  // length is the shortest that gives the next descriptor a start address with the most
  // address bit values that it has not held yet, over the low bits given.
  function automatic int_queue_t spread_lengths(int descriptors, int bits);
    int_queue_t lengths;
    bit seen [2][32][9];
    int address;
    address = 0;
    for (int b = 0; b < bits; b++) seen[0][0][b] = 1;
    for (int n = 1; n < 2 * descriptors; n++) begin
      int best;
      int best_gain;
      best = 2;
      best_gain = -1;
      for (int length = 2; length <= L_MAX; length++) begin
        int start;
        int gain;
        start = (address + length) % BANK_WORDS;
        gain = 0;
        for (int b = 0; b < bits; b++) if (!seen[(start >> b) & 1][n % descriptors][b]) gain++;
        if (gain > best_gain) begin
          best_gain = gain;
          best = length;
        end
      end
      lengths.push_back(best);
      address = (address + best) % BANK_WORDS;
      for (int b = 0; b < bits; b++) seen[(address >> b) & 1][n % descriptors][b] = 1;
    end
    lengths.push_back(2);
    return lengths;
  endfunction

  // start addresses that the lengths give every descriptor, checked for both values of each bit
  function automatic bit spread_complete(int_queue_t lengths, int descriptors, int bits);
    bit seen [2][32][9];
    int address;
    address = 0;
    foreach (lengths[n]) begin
      for (int b = 0; b < bits; b++) seen[(address >> b) & 1][n % descriptors][b] = 1;
      address = (address + lengths[n]) % BANK_WORDS;
    end
    for (int k = 0; k < descriptors; k++) begin
      for (int b = 0; b < bits; b++) if (!seen[0][k][b] || !seen[1][k][b]) return 0;
    end
    return 1;
  endfunction

  function automatic bit [31:0] body_data(int source, int serial, int index);
    bit [31:0] mixed;
    mixed = {source[1:0], serial[18:0], index[10:0]};
    mixed = mixed ^ (mixed >> 13) ^ 32'h6A09_E667;
    mixed = mixed * 32'h9E37_79B1;
    return mixed ^ (mixed >> 16);
  endfunction

  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class fragment;
    int source;
    int serial;
    int dest;
    bit monitoring;
    int stated_length;
    bit [31:0] data[$];
    bit [3:0] code[$];

    // a configuration word sent before word config_at
    int config_at = -1;
    bit [31:0] config_word = 0;
    bit config_sent = 0;

    // lane side
    int head_sent = -1;
    int tail_sent = -1;
    int words_sent = 0;

    // model verdict
    expect_t verdict = EXPECT_OPEN;
    string reason;
    bit counted_low = 0;
    bit in_queue = 0;
    int arrivals[$];
    int popped = 0;
    int low_index = 0;
    int admitted_at = 0;

    // output side
    int output_words = 0;
    int first_output = -1;
    bit complete = 0;
    bit cut = 0;

    function new(int source, int serial, int dest, bit monitoring, int length);
      this.source = source;
      this.serial = serial;
      this.dest = dest;
      this.monitoring = monitoring;
      this.stated_length = length;
    endfunction

    function bit [31:0] head_data();
      return {dest[1:0], monitoring, 1'b0, source[1:0], serial[18:0], stated_length[6:0]};
    endfunction

    // words exactly as stated
    function void fill();
      data.delete();
      code.delete();
      data.push_back(head_data());
      code.push_back(CODE_HEAD);
      for (int index = 1; index < stated_length; index++) begin
        data.push_back(body_data(source, serial, index));
        code.push_back(index == stated_length - 1 ? CODE_TAIL : CODE_BODY);
      end
    endfunction

    function string name();
      string text;
      text = $sformatf("fragment %0d.%0d (dest %0d, %0d words", source, serial, dest, stated_length);
      if (monitoring) text = {text, ", monitoring"};
      return {text, ")"};
    endfunction

    function int words_high();
      return arrivals.size() - popped;
    endfunction

    function int words_low(int now);
      int words;
      if (!counted_low) return 0;
      while (low_index < arrivals.size() && arrivals[low_index] <= now - DESKEW_LAG) low_index++;
      words = low_index - popped;
      return words < 0 ? 0 : words;
    endfunction

    function void settle(expect_t outcome, string why);
      if (verdict == EXPECT_OPEN || verdict == EXPECT_DELIVER) begin
        verdict = outcome;
        reason = why;
      end else if (verdict == EXPECT_EITHER && outcome == EXPECT_LOSE) begin
        reason = why;
      end
    endfunction
  endclass

  class register_set;
    int k_norm;
    int k_mon;
    int k_fair;
    int wm_high;
    int wm_low;
    int d_low;
    int q_head;
    int busy_on;
    int busy_off;
    int quantum[N_LANES];

    function void reset(int descriptors);
      k_norm = 2;
      k_mon = 3;
      k_fair = 2;
      wm_high = 1024;
      wm_low = 768;
      d_low = d_low_reset(descriptors);
      q_head = 99;
      busy_on = 1024;
      busy_off = 2048;
      foreach (quantum[i]) quantum[i] = 64;
    endfunction

    function bit write(int address, int value);
      case (address)
        ADDR_K_NORM: k_norm = value & 'h7;
        ADDR_K_MON: k_mon = value & 'h7;
        ADDR_K_FAIR: k_fair = value & 'h7;
        ADDR_WM_HIGH: wm_high = value & 'hFFF;
        ADDR_WM_LOW: wm_low = value & 'hFFF;
        ADDR_D_LOW: d_low = value & 'h1F;
        ADDR_Q_HEAD: q_head = value & 'h1FF;
        ADDR_BUSY_ON: busy_on = value & 'h3FFF;
        ADDR_BUSY_OFF: busy_off = value & 'h3FFF;
        ADDR_QUANTUM + 0: quantum[0] = value & 'hFF;
        ADDR_QUANTUM + 1: quantum[1] = value & 'hFF;
        ADDR_QUANTUM + 2: quantum[2] = value & 'hFF;
        ADDR_QUANTUM + 3: quantum[3] = value & 'hFF;
        default: return 0;
      endcase
      return 1;
    endfunction

    function int read(int address);
      case (address)
        ADDR_K_NORM: return k_norm;
        ADDR_K_MON: return k_mon;
        ADDR_K_FAIR: return k_fair;
        ADDR_WM_HIGH: return wm_high;
        ADDR_WM_LOW: return wm_low;
        ADDR_D_LOW: return d_low;
        ADDR_Q_HEAD: return q_head;
        ADDR_BUSY_ON: return busy_on;
        ADDR_BUSY_OFF: return busy_off;
        ADDR_QUANTUM + 0: return quantum[0];
        ADDR_QUANTUM + 1: return quantum[1];
        ADDR_QUANTUM + 2: return quantum[2];
        ADDR_QUANTUM + 3: return quantum[3];
        default: return 0;
      endcase
    endfunction

    function int field_mask(int address);
      case (address)
        ADDR_K_NORM, ADDR_K_MON, ADDR_K_FAIR: return 'h7;
        ADDR_WM_HIGH, ADDR_WM_LOW: return 'hFFF;
        ADDR_D_LOW: return 'h1F;
        ADDR_Q_HEAD: return 'h1FF;
        ADDR_BUSY_ON, ADDR_BUSY_OFF: return 'h3FFF;
        ADDR_QUANTUM + 0, ADDR_QUANTUM + 1, ADDR_QUANTUM + 2, ADDR_QUANTUM + 3: return 'hFF;
        default: return 0;
      endcase
    endfunction

    function register_set copy();
      register_set other;
      other = new();
      other.k_norm = k_norm;
      other.k_mon = k_mon;
      other.k_fair = k_fair;
      other.wm_high = wm_high;
      other.wm_low = wm_low;
      other.d_low = d_low;
      other.q_head = q_head;
      other.busy_on = busy_on;
      other.busy_off = busy_off;
      other.quantum = quantum;
      return other;
    endfunction
  endclass

  class lane_entry;
    word_kind_t kind;
    fragment frag;
    int index;
    bit [31:0] data;
    int arrival;
  endclass

  // deficit round-robin of one output over queues that are full before it starts
  class drr_model;
    int quantum[N_LANES];
    fragment waiting[N_LANES][$];
    fragment served[$];

    function void serve(int first);
      fragment left[N_LANES][$];
      int deficit[N_LANES];
      int total;
      int turn;
      served.delete();
      total = 0;
      foreach (waiting[i]) begin
        left[i] = waiting[i];
        deficit[i] = 0;
        total += waiting[i].size();
      end
      turn = first;
      for (int turns = 0; served.size() < total && turns < 64 * total + 64; turns++) begin
        if (left[turn].size() > 0) begin
          deficit[turn] += quantum[turn];
          while (left[turn].size() > 0 && left[turn][0].stated_length <= deficit[turn]) begin
            deficit[turn] -= left[turn][0].stated_length;
            served.push_back(left[turn].pop_front());
          end
        end
        if (left[turn].size() == 0) deficit[turn] = 0;
        turn = (turn + 1) % N_LANES;
      end
    endfunction
  endclass

  // the switch at transaction level, stepped once a core cycle
  class evb_reference;
    int descriptors = 0;
    int cycle = 0;
    register_set regs;
    register_set old_regs;
    int write_cycle = 0;

    // receivers
    bit lane_in_reset[N_LANES] = '{default: 0};
    bit lane_aligned[N_LANES] = '{default: 0};
    bit core_in_reset = 0;
    lane_entry pending[N_LANES][$];

    // word alignment search, byte by byte, with positions counted from the sent word's first byte
    bit [31:0] window_data[N_LANES] = '{default: 0};
    bit [3:0] window_code[N_LANES] = '{default: 0};
    int window_bytes[N_LANES] = '{default: 0};
    bit candidate[N_LANES][4];
    bit locked[N_LANES] = '{default: 0};
    int boundary[N_LANES] = '{default: 0};

    // a marker on a candidate position, taken unless the next byte makes the window one byte
    // later a marker on a candidate position too
    int held_position[N_LANES] = '{default: -1};
    int held_cycle[N_LANES] = '{default: 0};

    // deskew
    bit aligned[N_LANES] = '{default: 0};
    bit live[N_LANES] = '{default: 0};
    lane_entry deskew[N_LANES][$];
    bit window_open = 0;
    int window_start = 0;
    int marker_wait[N_LANES] = '{default: 0};

    // admission and queues
    fragment open_fragment[N_LANES];
    int open_index[N_LANES] = '{default: 0};
    fragment stored[N_LANES][N_LANES][$];

    // counters as the switch should show them
    int counter[N_LANES][4];
    int deskew_drops[N_LANES] = '{default: 0};

    // cycles where a lane's fate changes, for the uncertainty band
    int events[N_LANES][$];
    string log[$];

    function new(int descriptors);
      this.descriptors = descriptors;
      regs = new();
      regs.reset(descriptors);
      old_regs = regs.copy();
      write_cycle = -1000;
      reset_core_state();
      foreach (lane_aligned[i]) lane_aligned[i] = 0;
    endfunction

    function void note(int lane, string text);
      events[lane].push_back(cycle);
      log.push_back($sformatf("cycle %0d lane %0d: %s", cycle, lane, text));
    endfunction

    function void reset_core_state();
      window_open = 0;
      window_start = 0;
      foreach (live[i]) begin
        live[i] = 0;
        aligned[i] = 0;
        marker_wait[i] = -1;
        deskew[i].delete();
        open_fragment[i] = null;
        open_index[i] = 0;
        deskew_drops[i] = 0;
        for (int n = 0; n < 4; n++) counter[i][n] = 0;
        for (int d = 0; d < N_LANES; d++) stored[i][d].delete();
      end
    endfunction

    function word_kind_t word_kind(bit [31:0] data, bit [3:0] code);
      case (code)
        CODE_HEAD: return WORD_HEAD;
        CODE_BODY: return WORD_BODY;
        CODE_TAIL: return WORD_TAIL;
        CODE_CONFIG: return data[23:16] == 0 ? WORD_CONFIG : WORD_ERROR;
        CODE_SYNC: begin
          if (data == MARKER_DATA) return WORD_MARKER;
          if (data == IDLE_DATA) return WORD_IDLE;
          return WORD_ERROR;
        end
        default: return WORD_ERROR;
      endcase
    endfunction

    function void restart_search(int lane);
      window_bytes[lane] = 0;
      locked[lane] = 0;
      held_position[lane] = -1;
      for (int p = 0; p < 4; p++) begin
        candidate[lane][p] = 0;
      end
    endfunction

    // lane side, at the cycle the last byte of a word is driven; taken marks the bytes that the
    // receiver captures out of its reset, first byte in bit 3
    function void lane_word(int lane, word_kind_t kind, fragment frag, int index, bit [31:0] data, bit [3:0] code,
                            bit [3:0] taken);
      bit passed;
      if (lane_in_reset[lane] || taken == 0) begin
        restart_search(lane);
        drop(frag, "sent while the lane was in reset");
        return;
      end
      passed = 0;
      for (int k = 0; k < 4; k++) begin
        if (!taken[3 - k]) restart_search(lane);
        else passed = lane_byte(lane, k, data[31 - 8 * k -: 8], code[3 - k], frag, index);
      end
      if (!passed && kind != WORD_ERROR) drop(frag, "sent before the lane was aligned");
    endfunction

    // One byte into the search or the aligned lane, as byte k of the sent word. Returns 1 where
    // the sent word ends and was taken as a word of the lane.
    function bit lane_byte(int lane, int k, bit [7:0] data, bit flag, fragment frag, int index);
      word_kind_t kind;
      int position;
      int count;
      bit take;
      bit was_aligned;
      window_data[lane] = {window_data[lane][23:0], data};
      window_code[lane] = {window_code[lane][2:0], flag};
      window_bytes[lane]++;
      if (window_bytes[lane] < 4) return 0;
      kind = word_kind(window_data[lane], window_code[lane]);
      position = (k + 1) % 4;
      if (position != 0) frag = null;

      // aligned: every word at the boundary goes on, a code error ends the alignment
      if (locked[lane]) begin
        if (position != boundary[lane]) return 0;
        if (kind == WORD_ERROR) begin
          lane_aligned[lane] = 0;
          push(lane, WORD_UNALIGNED, null, 0, 0);
          restart_search(lane);
          return 0;
        end
        if (kind != WORD_IDLE) push(lane, kind, frag, index, window_data[lane]);
        return position == 0;
      end

      // The boundary at a marker on a position that was a candidate before it, decided with the
      // byte after the marker: where that byte makes this window a marker on a candidate position
      // as well, the boundary is left to this window.
      if (held_position[lane] >= 0) begin
        if (!(kind == WORD_MARKER && candidate[lane][position])) begin
          locked[lane] = 1;
          boundary[lane] = held_position[lane];
          if (boundary[lane] != 0) note(lane, "aligned at a false byte boundary");
          push_at(lane, WORD_MARKER, null, 0, MARKER_DATA, held_cycle[lane]);
          held_position[lane] = -1;
          return 0;
        end
        held_position[lane] = -1;
      end

      // candidates
      take = kind == WORD_MARKER && candidate[lane][position];
      if (kind == WORD_ERROR) begin
        candidate[lane][position] = 0;
      end else if (kind == WORD_IDLE || kind == WORD_MARKER) begin
        candidate[lane][position] = 1;
      end
      count = 0;
      for (int p = 0; p < 4; p++) begin
        if (candidate[lane][p]) count++;
      end
      was_aligned = lane_aligned[lane];
      lane_aligned[lane] = count > 0;
      if (lane_aligned[lane] && !was_aligned) push(lane, WORD_ALIGNED, null, 0, 0);
      if (!lane_aligned[lane] && was_aligned) push(lane, WORD_NO_CANDIDATE, null, 0, 0);

      // the marker that takes the boundary is the lane's first word
      if (take) begin
        held_position[lane] = position;
        held_cycle[lane] = cycle;
      end
      return 0;
    endfunction

    function void push(int lane, word_kind_t kind, fragment frag, int index, bit [31:0] data);
      push_at(lane, kind, frag, index, data, cycle);
    endfunction

    function void push_at(int lane, word_kind_t kind, fragment frag, int index, bit [31:0] data, int at);
      lane_entry entry;
      entry = new();
      entry.kind = kind;
      entry.frag = frag;
      entry.index = index;
      entry.data = data;
      entry.arrival = at + LANE_LATENCY;
      pending[lane].push_back(entry);
    endfunction

    function void drop(fragment frag, string why);
      if (frag != null) frag.settle(EXPECT_LOSE, why);
    endfunction

    function void lane_reset(int lane, bit asserted);
      lane_in_reset[lane] = asserted;
      note(lane, asserted ? "lane reset asserted" : "lane reset released");
      if (!asserted) return;
      lane_aligned[lane] = 0;
      restart_search(lane);
      foreach (pending[lane][k]) drop(pending[lane][k].frag, "in the elastic buffer at a lane reset");
      pending[lane].delete();
      aligned[lane] = 0;
      leave(lane, "lane reset");
      foreach (deskew[lane][k]) drop(deskew[lane][k].frag, "in the deskew buffer at a lane reset");
      deskew[lane].delete();
    endfunction

    function void core_reset(bit asserted);
      core_in_reset = asserted;
      foreach (live[i]) note(i, asserted ? "core reset asserted" : "core reset released");
      if (!asserted) begin
        foreach (aligned[i]) aligned[i] = lane_aligned[i];
        return;
      end
      foreach (pending[i]) begin
        foreach (pending[i][k]) drop(pending[i][k].frag, "in flight at a core reset");
        pending[i].delete();
        foreach (deskew[i][k]) drop(deskew[i][k].frag, "in the deskew buffer at a core reset");
        if (open_fragment[i] != null) drop(open_fragment[i], "open at a core reset");
        for (int d = 0; d < N_LANES; d++) begin
          foreach (stored[i][d][k]) begin
            if (stored[i][d][k].output_words == 0) drop(stored[i][d][k], "queued at a core reset");
            stored[i][d][k].in_queue = 0;
          end
        end
      end
      reset_core_state();
      regs.reset(descriptors);
      old_regs = regs.copy();
    endfunction

    // queue bounds: the model stores words no later than the switch and sees pops late
    function int queue_high(int source, int dest);
      int words;
      words = 0;
      foreach (stored[source][dest][k]) words += stored[source][dest][k].words_high();
      return words;
    endfunction

    function int queue_low(int source, int dest);
      int words;
      words = -IN_FLIGHT_WORDS;
      foreach (stored[source][dest][k]) words += stored[source][dest][k].words_low(cycle);
      return words < 0 ? 0 : words;
    endfunction

    function int used_high(int source, int dest);
      return stored[source][dest].size();
    endfunction

    function int used_low(int source, int dest);
      int count;
      int words;
      count = 0;
      words = 0;
      foreach (stored[source][dest][k]) begin
        fragment frag;
        frag = stored[source][dest][k];
        words += frag.words_high();
        if (words <= IN_FLIGHT_WORDS) continue;
        if (frag.counted_low && frag.admitted_at <= cycle - DESKEW_LAG) count++;
      end
      return count;
    endfunction

    function int held_high(int source);
      int total;
      total = 0;
      for (int d = 0; d < N_LANES; d++) total += queue_high(source, d);
      return total;
    endfunction

    function int held_low(int source);
      int total;
      total = 0;
      for (int d = 0; d < N_LANES; d++) total += queue_low(source, d);
      return total;
    endfunction

    // free space bounds as the partitions see it, a few cycles late
    function int free_low();
      int total;
      total = 0;
      for (int i = 0; i < N_LANES; i++) total += held_high(i);
      return BUFFER_WORDS - total - 8;
    endfunction

    function int free_high();
      int total;
      total = 0;
      for (int i = 0; i < N_LANES; i++) total += held_low(i);
      return BUFFER_WORDS - total;
    endfunction

    // admission of a head: sure accept, sure discard or either
    function expect_t judge(fragment frag, int length);
      bit accept_all;
      bit reject_all;
      int source;
      int dest;
      source = frag.source;
      dest = frag.dest;
      accept_all = 1;
      reject_all = 1;
      for (int pass = 0; pass < 2; pass++) begin
        register_set r;
        int k;
        bit sure;
        bit never;
        r = pass == 0 ? regs : old_regs;
        if (pass == 1 && cycle - write_cycle > 16) break;
        k = frag.monitoring ? r.k_mon : r.k_norm;
        sure = queue_high(source, dest) < (free_low() >>> k)
               && used_high(source, dest) < descriptors
               && BANK_WORDS - queue_high(source, dest) >= length;
        never = queue_low(source, dest) >= (free_high() >>> k)
                || used_low(source, dest) >= descriptors
                || BANK_WORDS - queue_low(source, dest) < length;
        accept_all &= sure;
        reject_all &= never;
      end
      if (accept_all) return EXPECT_DELIVER;
      if (reject_all) return EXPECT_LOSE;
      return EXPECT_EITHER;
    endfunction

    // one core cycle
    function void step(int now);
      cycle = now;
      for (int lane = 0; lane < N_LANES; lane++) arrive(lane);
      deskew_rules();
      for (int lane = 0; lane < N_LANES; lane++) deskew_head(lane);
    endfunction

    function void arrive(int lane);
      while (pending[lane].size() > 0 && pending[lane][0].arrival <= cycle) begin
        lane_entry entry;
        entry = pending[lane].pop_front();
        if (core_in_reset) begin
          drop(entry.frag, "reached the core during a core reset");
          continue;
        end
        case (entry.kind)
          WORD_ALIGNED: begin
            aligned[lane] = 1;
            note(lane, "aligned");
          end
          WORD_UNALIGNED: begin
            aligned[lane] = 0;
            counter[lane][COUNT_CODE]++;
            leave(lane, "code error");
          end
          WORD_NO_CANDIDATE: begin
            aligned[lane] = 0;
            note(lane, "no candidate boundary left");
          end
          default: begin
            if (deskew[lane].size() >= DESKEW_DEPTH + ELASTIC_DEPTH) begin
              note(lane, "deskew overflow in the model");
              drop(entry.frag, "deskew overflow");
            end else begin
              deskew[lane].push_back(entry);
            end
          end
        endcase
      end
    endfunction

    function bit marker_at_head(int lane);
      return deskew[lane].size() > 0 && deskew[lane][0].kind == WORD_MARKER;
    endfunction

    function void leave(int lane, string why);
      if (live[lane]) note(lane, {"left the live set: ", why});
      live[lane] = 0;
      if (open_fragment[lane] != null) abort(lane, why);
    endfunction

    function void deskew_rules();
      bit any_live;
      bit opener;
      any_live = 0;
      foreach (live[i]) any_live |= live[i];

      // open a window
      if (!window_open) begin
        opener = 0;
        foreach (live[i]) begin
          if (aligned[i] && marker_at_head(i) && (live[i] || !any_live)) opener = 1;
        end
        if (opener) begin
          window_open = 1;
          window_start = cycle;
        end
      end

      // Release at the last marker of an aligned lane or at the end of the window. A lane that
      // lost its alignment with its marker at the head loses the marker here unless aligned again.
      if (window_open) begin
        bit all_markers;
        all_markers = 1;
        foreach (live[i]) begin
          if (aligned[i] && !marker_at_head(i)) all_markers = 0;
        end
        if (all_markers || cycle - window_start >= WINDOW_CYCLES) begin
          foreach (live[i]) begin
            if (aligned[i] && marker_at_head(i)) begin
              void'(deskew[i].pop_front());
              if (!live[i]) note(i, "joined at a release");
              live[i] = 1;
            end else if (marker_at_head(i)) begin
              void'(deskew[i].pop_front());
              note(i, "marker dropped at a release, the lane unaligned");
            end else if (live[i]) begin
              leave(i, "no marker by the end of the window");
            end
          end
          window_open = 0;
        end
      end

      // A marker of a lane out of the live set that finds no window waits one window length
      // before it is dropped, so that a lane whose markers lead the live lanes can rejoin.
      foreach (live[i]) begin
        if (!window_open && !live[i] && marker_at_head(i)) begin
          if (marker_wait[i] < 0) marker_wait[i] = cycle;
          if (cycle - marker_wait[i] >= WINDOW_CYCLES) begin
            void'(deskew[i].pop_front());
            note(i, "marker dropped");
            marker_wait[i] = -1;
          end
        end else begin
          marker_wait[i] = -1;
        end
      end
    endfunction

    function void deskew_head(int lane);
      lane_entry entry;
      if (deskew[lane].size() == 0 || deskew[lane][0].kind == WORD_MARKER) return;
      entry = deskew[lane].pop_front();
      if (!live[lane]) begin
        counter[lane][COUNT_DESKEW]++;
        deskew_drops[lane]++;
        drop(entry.frag, "discarded by the deskew buffer while the lane was not live");
        return;
      end
      admit(lane, entry);
    endfunction

    function void admit(int lane, lane_entry entry);
      fragment frag;
      frag = open_fragment[lane];
      case (entry.kind)
        WORD_CONFIG: begin
          if (lane == 0 && entry.data[31] == 0) begin
            register_set previous;
            previous = regs.copy();
            if (regs.write(entry.data[31:24], entry.data[15:0])) begin
              old_regs = previous;
              write_cycle = cycle;
            end
          end
        end
        WORD_HEAD: begin
          int length;
          expect_t outcome;
          if (frag != null) abort(lane, "a new head arrived");
          length = entry.data[6:0];
          if (entry.frag == null) return;
          if (length < 2 || length > L_MAX) begin
            counter[lane][COUNT_DISCARD]++;
            drop(entry.frag, "malformed length");
            return;
          end
          outcome = judge(entry.frag, length);
          if (outcome == EXPECT_LOSE) begin
            counter[lane][COUNT_DISCARD]++;
            drop(entry.frag, "refused by admission");
            return;
          end
          if (outcome == EXPECT_EITHER) begin
            entry.frag.settle(EXPECT_EITHER, "admission too close to call");
            note(lane, "admission too close to call");
          end
          open_fragment[lane] = entry.frag;
          open_index[lane] = 0;
          entry.frag.counted_low = outcome == EXPECT_DELIVER;
          entry.frag.in_queue = 1;
          entry.frag.admitted_at = cycle;
          entry.frag.arrivals.push_back(cycle);
          stored[lane][entry.frag.dest].push_back(entry.frag);
        end
        WORD_BODY, WORD_TAIL: begin
          int index;
          if (frag == null) begin
            drop(entry.frag, "word without an open fragment");
            return;
          end
          index = open_index[lane] + 1;
          if (entry.frag != frag) begin
            abort(lane, "a word of another fragment arrived");
            drop(entry.frag, "word without an open fragment");
            return;
          end
          if (entry.kind == WORD_TAIL && index < frag.stated_length - 1) begin
            abort(lane, "tail before the stated length");
            return;
          end
          if (index == frag.stated_length - 1 && entry.kind != WORD_TAIL) begin
            abort(lane, "no tail at the stated length");
            return;
          end
          open_index[lane] = index;
          frag.arrivals.push_back(cycle);
          if (entry.kind == WORD_TAIL) begin
            frag.settle(EXPECT_DELIVER, "complete");
            open_fragment[lane] = null;
          end
        end
        default: ;
      endcase
    endfunction

    function void abort(int lane, string why);
      fragment frag;
      frag = open_fragment[lane];
      open_fragment[lane] = null;
      if (frag == null) return;
      counter[lane][COUNT_ABORT]++;
      frag.settle(EXPECT_LOSE, {"aborted: ", why});
      unstore(frag);
    endfunction

    function void unstore(fragment frag);
      int source;
      int dest;
      source = frag.source;
      dest = frag.dest;
      if (!frag.in_queue) return;
      frag.in_queue = 0;
      foreach (stored[source][dest][k]) begin
        if (stored[source][dest][k] == frag) begin
          stored[source][dest].delete(k);
          break;
        end
      end
    endfunction

    // a word of frag reached the output pins
    function void output_word(fragment frag, bit last);
      int source;
      int dest;
      source = frag.source;
      dest = frag.dest;
      if (!frag.in_queue) return;

      // fragments of the same queue ahead of this one were dropped
      while (stored[source][dest].size() > 0 && stored[source][dest][0] != frag) unstore(stored[source][dest][0]);

      if (frag.popped < frag.arrivals.size()) frag.popped++;
      if (last) unstore(frag);
    endfunction

    // a fragment that the outputs will never finish
    function void output_dropped(fragment frag);
      unstore(frag);
    endfunction

    // after a transmit reset the first fragments of every queue may be gone
    function void transmit_reset();
      foreach (stored[i, d]) begin
        for (int k = 0; k < 2 && k < stored[i][d].size(); k++) stored[i][d][k].counted_low = 0;
      end
    endfunction

    // throttle of one input from the bounds (1 sure raised, 0 sure clear, -1 unknown)
    function int throttle_state(int source, bit current);
      bit raise_sure;
      bit raise_possible;
      int free_h;
      int free_l;
      free_h = free_high();
      free_l = free_low();
      raise_sure = held_low(source) >= regs.wm_high
                   || held_low(source) > (free_h >>> regs.k_fair);
      raise_possible = held_high(source) >= regs.wm_high
                       || held_high(source) > (free_l >>> regs.k_fair);
      for (int d = 0; d < N_LANES; d++) begin
        int low;
        int high;
        low = queue_low(source, d);
        high = queue_high(source, d);
        raise_sure |= descriptors - used_low(source, d) < regs.d_low;
        raise_sure |= low >= BANK_WORDS - regs.q_head;
        raise_sure |= low + regs.q_head >= (free_h >>> regs.k_mon);
        raise_possible |= descriptors - used_high(source, d) < regs.d_low;
        raise_possible |= high >= BANK_WORDS - regs.q_head;
        raise_possible |= high + regs.q_head >= (free_l >>> regs.k_mon);
      end
      if (cycle - write_cycle < 16) return -1;
      if (raise_sure) return 1;
      if (!raise_possible && held_high(source) < regs.wm_low) return 0;
      if (!raise_possible && current == 0) return 0;
      if (held_low(source) >= regs.wm_low && current == 1) return 1;
      return -1;
    endfunction

    // busy from the bounds (1 sure high, 0 sure low, -1 unknown)
    function int busy_state(bit current);
      if (cycle - write_cycle < 16) return -1;
      if (free_high() < regs.busy_on) return 1;
      if (free_low() >= regs.busy_off) return 0;
      if (current == 0 && free_low() >= regs.busy_on) return 0;
      if (current == 1 && free_high() < regs.busy_off) return 1;
      return -1;
    endfunction

    // widen verdicts near the cycles where a lane changed state
    function void settle_band(fragment frag, int margin);
      int first;
      int last;
      if (frag.head_sent < 0) return;
      first = frag.head_sent + LANE_LATENCY - margin;
      last = (frag.tail_sent < 0 ? cycle : frag.tail_sent) + LANE_LATENCY + DESKEW_LAG + margin;
      foreach (events[frag.source][k]) begin
        if (events[frag.source][k] >= first && events[frag.source][k] <= last) begin
          if (frag.verdict != EXPECT_EITHER) begin
            frag.verdict = EXPECT_EITHER;
            frag.reason = {frag.reason, ", near a lane state change"};
          end
          return;
        end
      end
    endfunction
  endclass

endpackage
