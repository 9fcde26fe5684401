package acq_pkg;

  // array size
  localparam int CODE_PHASES = 40;
  localparam int PHASE_WIDTH = 6;
  localparam int GROUP_LIMIT = 16;
  localparam int GROUPS = (CODE_PHASES + GROUP_LIMIT - 1) / GROUP_LIMIT;
  localparam int GROUP_SIZE = (CODE_PHASES + GROUPS - 1) / GROUPS;

  // datapath widths
  localparam int SAMPLE_WIDTH = 8;
  localparam int ACC_WIDTH = 25;
  localparam int BEAT_WIDTH = 16;
  localparam int NCO_WIDTH = 32;
  localparam int TABLE_WIDTH = 5;
  localparam int LFSR_WIDTH = 14;

  // epoch and windows
  localparam int WINDOWS = 8;
  localparam int SLOT_WIDTH = 3;
  localparam int WINDOW_WIDTH = 17;
  localparam int WINDOW_RESET = 125000;
  localparam int SHIFT_WIDTH = 4;
  localparam int DUMP_SHIFT_RESET = 9;

  // elastic buffer and deskew
  localparam int WORD_WIDTH = 32;
  localparam int ENTRY_WIDTH = WORD_WIDTH + 1;
  localparam int FIFO_DEPTH = 16;
  localparam int POINTER_WIDTH = 5;
  localparam int READ_START_FILL = 8;
  localparam int DESKEW_WIDTH = 6;
  localparam int DESKEW_MAX = 32;

  // configuration addresses
  localparam logic [3:0] CFG_RUN = 4'd0;
  localparam logic [3:0] CFG_CARRIER_A = 4'd1;
  localparam logic [3:0] CFG_CARRIER_B = 4'd2;
  localparam logic [3:0] CFG_CODE_FREQ = 4'd3;
  localparam logic [3:0] CFG_G1_TAPS = 4'd4;
  localparam logic [3:0] CFG_G2_TAPS = 4'd5;
  localparam logic [3:0] CFG_G1_INIT = 4'd6;
  localparam logic [3:0] CFG_G2_INIT = 4'd7;
  localparam logic [3:0] CFG_CODE_LENGTH = 4'd8;
  localparam logic [3:0] CFG_DESKEW = 4'd9;
  localparam logic [3:0] CFG_WINDOW = 4'd10;
  localparam logic [3:0] CFG_DUMP_SHIFT = 4'd11;

endpackage
