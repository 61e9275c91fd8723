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
  output logic [15:0][7:0]                   strobe_store,
  output logic [15:0][7:0]                   midpoint_store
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

  // keep the data slots of the symbol for the detector
  for (genvar g = 0; g < DATA_GROUPS; g++) begin : gen_store
    logic                            store_clk;
    logic [SLOTS_PER_CYCLE-1:0][7:0] strobe_group;
    logic [SLOTS_PER_CYCLE-1:0][7:0] midpoint_group;

    ppmd_clock_gate u_store_gate (
      .clk         (core_clk),
      .enable      (slot_valid && slot_group == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      strobe_group <= strobe;
      midpoint_group <= interpolant[2*SLOTS_PER_CYCLE-1:SLOTS_PER_CYCLE];
    end

    assign strobe_store[SLOTS_PER_CYCLE*g +: SLOTS_PER_CYCLE] = strobe_group;
    assign midpoint_store[SLOTS_PER_CYCLE*g +: SLOTS_PER_CYCLE] = midpoint_group;
  end

endmodule
