// Slot labels and strobe store
module ppmd_slot_assembly
  import ppmd_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_reset,
  input  logic                               flush,
  input  logic                               scan_en,
  input  logic                               active,
  input  logic                               symbol_start,
  input  logic [2:0]                         cycle_index,
  input  logic                               start_framed,
  input  logic                               start_discard,
  input  logic                               start_accumulate,
  input  logic                               start_last,
  input  logic                               start_follows,
  input  logic                               start_parity,
  input  logic [2*SLOTS_PER_CYCLE-1:0][7:0]  interpolant,
  output logic                               slot_valid,
  output logic [2:0]                         slot_group,
  output logic                               slot_framed,
  output logic                               slot_discard,
  output logic                               slot_accumulate,
  output logic                               slot_last,
  output logic                               slot_follows,
  output logic                               slot_parity,
  output logic [SLOTS_PER_CYCLE-1:0][7:0]    strobe,
  output logic signed [15:0][10:0]           level_store,
  output logic signed [15:0][8:0]            slope_store,
  output logic signed [10:0]                 level_last,
  output logic signed [8:0]                  slope_last
);

  localparam int FARROW_DELAY = 3;
  localparam int DATA_GROUPS = 16 / SLOTS_PER_CYCLE;

  // hold the flags of the running symbol
  logic [5:0] flags_start;
  logic [5:0] flags_held;
  logic [5:0] flags_now;

  assign flags_start = {start_framed, start_discard, start_accumulate, start_last, start_follows, start_parity};
  assign flags_now = symbol_start ? flags_start : flags_held;

  always_ff @(posedge core_clk) begin
    if (symbol_start) begin
      flags_held <= flags_start;
    end
  end

  // follow the Farrow latency
  logic [FARROW_DELAY-1:0]      valid_delay;
  logic [FARROW_DELAY-1:0][2:0] group_delay;
  logic [FARROW_DELAY-1:0][5:0] flags_delay;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[FARROW_DELAY-2:0], active};
    end
  end

  always_ff @(posedge core_clk) begin
    group_delay <= {group_delay[FARROW_DELAY-2:0], cycle_index};
    flags_delay <= {flags_delay[FARROW_DELAY-2:0], flags_now};
  end

  assign slot_valid = valid_delay[FARROW_DELAY-1];
  assign slot_group = group_delay[FARROW_DELAY-1];
  assign {slot_framed, slot_discard, slot_accumulate, slot_last, slot_follows, slot_parity} = flags_delay[FARROW_DELAY-1];
  assign strobe = interpolant[SLOTS_PER_CYCLE-1:0];

  // Form the detector terms of each pulse edge as the strobes arrive. Edge k
  // lies between strobes k and k + 1, so the first edge of a group closes the
  // previous group's last strobe.
  logic [7:0]                             previous_strobe;
  logic [7:0]                             previous_midpoint;
  logic [SLOTS_PER_CYCLE-1:0][7:0]        midpoint;
  logic signed [SLOTS_PER_CYCLE-1:0][10:0] edge_level;
  logic signed [SLOTS_PER_CYCLE-1:0][8:0]  edge_slope;

  assign midpoint = interpolant[2*SLOTS_PER_CYCLE-1:SLOTS_PER_CYCLE];

  always_ff @(posedge core_clk) begin
    previous_strobe <= strobe[SLOTS_PER_CYCLE-1];
    previous_midpoint <= midpoint[SLOTS_PER_CYCLE-1];
  end

  always_comb begin
    for (int j = 0; j < SLOTS_PER_CYCLE; j++) begin
      logic [7:0] left;
      logic [7:0] middle;
      left = j == 0 ? previous_strobe : strobe[j-1];
      middle = j == 0 ? previous_midpoint : midpoint[j-1];
      edge_level[j] = 11'({middle, 1'b0}) - 11'(left) - 11'(strobe[j]);
      edge_slope[j] = 9'(strobe[j]) - 9'(left);
    end
  end

  assign level_last = edge_level[0];
  assign slope_last = edge_slope[0];

  // keep edges 0 to 15 for the detector, by the group that closes them
  for (genvar g = 0; g <= DATA_GROUPS; g++) begin : gen_store
    localparam int FIRST = g == 0 ? 1 : 0;
    localparam int LAST = g == DATA_GROUPS ? 0 : SLOTS_PER_CYCLE - 1;
    localparam int BASE = SLOTS_PER_CYCLE * g - 1;

    logic                             store_clk;
    logic signed [LAST:FIRST][10:0]   level_group;
    logic signed [LAST:FIRST][8:0]    slope_group;

    ppmd_clock_gate u_store_gate (
      .clk         (core_clk),
      .enable      (slot_valid && slot_group == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      level_group <= edge_level[LAST:FIRST];
      slope_group <= edge_slope[LAST:FIRST];
    end

    assign level_store[BASE+LAST:BASE+FIRST] = level_group;
    assign slope_store[BASE+LAST:BASE+FIRST] = slope_group;
  end

endmodule
