package hapuku_pkg;

  // sizing
  // The first full synthesis gave 39,806 cells with two sections per bus and
  // about 8,000 per section, so one section per bus lands nearest the
  // planned 31,500.
  localparam int EQ_SECTIONS = 1;
  localparam int STEMS = 8;
  localparam int BUSES = 2;
  localparam int FRAME_CYCLES = 12;

  // word widths
  localparam int TABLE_WIDTH = 32;
  localparam int SAMPLE_WIDTH = 24;
  localparam int GAIN_WIDTH = 18;
  localparam int COEF_WIDTH = 28;
  localparam int SHIFT_WIDTH = 4;
  localparam int COEFS_PER_BUS = 5;

  // ring packet and register map
  localparam int RING_WIDTH = 16;
  localparam int ADDR_WIDTH = 12;
  localparam int DATA_WIDTH = 32;
  localparam int FIFO_DEPTH = 4;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  localparam logic [1:0] STATUS_NONE = 2'b00;
  localparam logic [1:0] STATUS_ACCEPTED = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_QUEUED = 2'b11;

  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_CORE_RESET = 4'd1;
  localparam logic [3:0] REASON_FIFO_FULL = 4'd2;
  localparam logic [3:0] REASON_UNMUTED = 4'd3;
  localparam logic [3:0] REASON_UNMAPPED = 4'd4;
  localparam logic [3:0] REASON_READ_ONLY = 4'd5;

  localparam logic [11:0] ADDR_CONTROL = 12'h800;
  localparam logic [11:0] ADDR_STATUS = 12'h801;
  localparam logic [11:0] ADDR_EQ_COMMIT = 12'h802;
  localparam logic [11:0] ADDR_INFO = 12'h803;
  localparam logic [11:0] ADDR_GAIN_BASE = 12'h810;
  localparam logic [11:0] ADDR_XFADE_TARGET_BASE = 12'h820;
  localparam logic [11:0] ADDR_XFADE_STEP_BASE = 12'h830;
  localparam logic [11:0] ADDR_EQ_BASE = 12'h900;

  localparam logic [3:0] REVISION = 4'd0;

  // frame schedule: phases of the 12-cycle frame
  localparam int APPLY_PHASE = 4;
  localparam int EQ_INPUT_EDGE = 14;
  localparam int EQ_SECTION_CYCLES = 4;

  // frame schedule: edges after E0
  localparam int TABLE_READ_EDGE = 1;
  localparam int MIX_PRODUCT_EDGE = 5;
  localparam int MIX_ACCUMULATE_EDGE = 7;
  localparam int REQUANTIZER_EDGE = EQ_INPUT_EDGE + EQ_SECTION_CYCLES * EQ_SECTIONS;
  localparam int REQUANTIZER_CYCLES = 2;
  localparam int OUTPUT_EDGE = REQUANTIZER_EDGE + 1 + REQUANTIZER_CYCLES + 1;

  // tables and history
  localparam int TABLES = 8;
  localparam int TABLE_ENTRY_WIDTH = 8;
  localparam int HISTORY_LENGTH = TABLES * TABLE_ENTRY_WIDTH;

  // DSD silence, sent MSB first
  localparam logic [7:0] SILENCE_PATTERN = 8'h69;

endpackage
