// Shared constants

package ppmd_pkg;

  // stream shape
  localparam int SLOTS_PER_CYCLE = 4;
  localparam int LANES = 4;
  localparam int LANE_WIDTH = 32;
  localparam int SAMPLE_WIDTH = 8;
  localparam int SAMPLES_PER_WORD = LANE_WIDTH / SAMPLE_WIDTH;
  localparam int SAMPLES_PER_CYCLE = 8;
  localparam logic [31:0] MARKER_BASE = 32'hA55AC300;

  // sample window and symbol sequence
  localparam int CYCLES_PER_SYMBOL = 5;
  localparam int WINDOW_SAMPLES = 96;
  localparam int WINDOW_TAPS = 12;
  localparam int APPEND_LIMIT = 88;
  localparam int START_LEVEL = 48;
  localparam int PREFERRED_LEVEL = 72;
  localparam int ALIGN_LEVEL = 24;

  // buffers
  localparam int LANE_BUFFER_DEPTH = 16;
  localparam int DESKEW_HOLD_CYCLES = 20;
  localparam int SYMBOL_WIDTH = 128;
  localparam int SYMBOL_BUFFER_DEPTH = 1024;
  localparam int SYMBOL_BANKS = 4;

  // register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_AM_PERIOD = 8'h02;
  localparam logic [7:0] ADDRESS_LOOP_GAIN = 8'h03;
  localparam logic [7:0] ADDRESS_NCO_STEP = 8'h04;
  localparam logic [7:0] ADDRESS_FRAME_LOG2 = 8'h05;
  localparam logic [7:0] ADDRESS_METRIC_GAIN = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_SYMBOL_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h0A;
  localparam logic [7:0] ADDRESS_LOCK_LOSS_COUNT = 8'h0B;
  localparam logic [7:0] ADDRESS_STEP_NOW = 8'h0C;
  localparam logic [7:0] ADDRESS_FRAME_OFFSET = 8'h0D;
  localparam logic [7:0] ADDRESS_BASELINE = 8'h0E;
  localparam logic [7:0] ADDRESS_FRAME_LOSS = 8'h0F;
  localparam logic [7:0] ADDRESS_TAP0 = 8'h10;

  // register reset values
  localparam logic [31:0] ID_VALUE = 32'h50504D44;
  localparam logic EQ_ENABLE_RESET = 1'b1;
  localparam logic LOOP_ENABLE_RESET = 1'b1;
  localparam logic [12:0] AM_PERIOD_RESET = 13'd4096;
  localparam logic [4:0] KP_SHIFT_RESET = 5'd3;
  localparam logic [4:0] KI_SHIFT_RESET = 5'd13;
  localparam logic [23:0] NCO_STEP_RESET = 24'h200000;
  localparam logic [3:0] FRAME_LOG2_RESET = 4'd8;
  localparam logic [7:0] METRIC_GAIN_RESET = 8'd16;

endpackage
