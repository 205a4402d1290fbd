package evb_pkg;

  // sizes
  localparam int N_PORTS = 4;
  localparam int N_DEST = 4;
  localparam int DEST_W = 2;
  localparam int N_DESC = 16;
  localparam int DESC_W = $clog2(N_DESC);
  localparam int DESC_COUNT_W = $clog2(N_DESC + 1);
  localparam int L_MAX = 64;
  localparam int LEN_W = 7;
  localparam int BANK_DEPTH = 512;
  localparam int BANK_AW = 9;
  localparam int QCOUNT_W = 10;
  localparam int HELD_W = 12;
  localparam int B = 8192;
  localparam int FREE_W = 14;
  localparam int H = 35;
  localparam int WORD_W = 32;

  // shortest fragment that the no-loss guarantee covers at the reset value of d_low
  // Writing d_low up to N_DESC - 3 covers fragments down to 3 words, at the cost of
  // throttling a queue from its fourth fragment on.
  localparam int L_MIN = 6;
  localparam int D_LOW_RESET = (H + L_MIN - 1) / L_MIN + 1;

  // buffers
  localparam int ELASTIC_DEPTH = 16;
  localparam int DESKEW_DEPTH = 16;
  localparam int TX_DEPTH = 8;

  // bank writes of one partition are spaced by at least this many cycles
  localparam int WRITE_GAP = 4;

  // lane word codes, first byte first
  localparam logic [3:0] CODE_HEAD = 4'b1000;
  localparam logic [3:0] CODE_BODY = 4'b0000;
  localparam logic [3:0] CODE_TAIL = 4'b0001;
  localparam logic [3:0] CODE_CONFIG = 4'b0100;
  localparam logic [3:0] CODE_SYNC = 4'b1111;
  localparam logic [31:0] IDLE_WORD = 32'hBCBC_BCBC;
  localparam logic [31:0] MARKER_WORD = 32'hFBFB_FBFB;
  localparam logic [7:0] IDLE_BYTE = 8'hBC;

  // elastic and deskew buffer entry types
  localparam int ENTRY_TYPE_W = 3;
  localparam logic [2:0] ENTRY_HEAD = 3'd0;
  localparam logic [2:0] ENTRY_BODY = 3'd1;
  localparam logic [2:0] ENTRY_TAIL = 3'd2;
  localparam logic [2:0] ENTRY_CONFIG = 3'd3;
  localparam logic [2:0] ENTRY_MARKER = 3'd4;
  localparam logic [2:0] ENTRY_CODE_ERROR = 3'd5;
  localparam logic [2:0] ENTRY_OVERFLOW = 3'd6;
  // core side only: the lane left the live set or was reset
  localparam logic [2:0] ENTRY_DOWN = 3'd7;
  localparam int ENTRY_W = ENTRY_TYPE_W + WORD_W;

  // transmit buffer entry types
  localparam int TX_TYPE_W = 2;
  localparam logic [1:0] TX_HEAD = 2'd0;
  localparam logic [1:0] TX_BODY = 2'd1;
  localparam logic [1:0] TX_TAIL = 2'd2;
  localparam logic [1:0] TX_STATUS = 2'd3;
  localparam int TX_ENTRY_W = TX_TYPE_W + WORD_W;

  // register addresses
  localparam logic [7:0] ADDR_K_NORM = 8'h00;
  localparam logic [7:0] ADDR_K_MON = 8'h01;
  localparam logic [7:0] ADDR_K_FAIR = 8'h02;
  localparam logic [7:0] ADDR_WM_HIGH = 8'h03;
  localparam logic [7:0] ADDR_WM_LOW = 8'h04;
  localparam logic [7:0] ADDR_D_LOW = 8'h05;
  localparam logic [7:0] ADDR_Q_HEAD = 8'h06;
  localparam logic [7:0] ADDR_BUSY_ON = 8'h07;
  localparam logic [7:0] ADDR_BUSY_OFF = 8'h08;
  localparam logic [7:0] ADDR_QUANTUM_0 = 8'h10;
  localparam logic [7:0] ADDR_READ_COUNTER = 8'hC0;
  localparam logic [7:0] ADDR_READ_TX_DROP = 8'hD0;

  // register reset values
  localparam logic [2:0] K_NORM_RESET = 3'd2;
  localparam logic [2:0] K_MON_RESET = 3'd3;
  localparam logic [2:0] K_FAIR_RESET = 3'd2;
  localparam logic [11:0] WM_HIGH_RESET = 12'd1024;
  localparam logic [11:0] WM_LOW_RESET = 12'd768;
  localparam logic [8:0] Q_HEAD_RESET = 9'd99;
  localparam logic [13:0] BUSY_ON_RESET = 14'd1024;
  localparam logic [13:0] BUSY_OFF_RESET = 14'd2048;
  localparam logic [7:0] QUANTUM_RESET = 8'd64;

  // port counters
  localparam int N_COUNTERS = 4;
  localparam int COUNTER_W = 16;

endpackage
