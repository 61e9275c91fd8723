// Pulse slot decision
module ppmd_decision
  import ppmd_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            flush,
  input  logic                            scan_en,
  input  logic                            slot_valid,
  input  logic [2:0]                      slot_group,
  input  logic                            slot_discard,
  input  logic                            slot_parity,
  input  logic [SLOTS_PER_CYCLE-1:0][7:0] equalized,
  output logic                            decision_valid,
  output logic [3:0]                      decision,
  output logic                            decision_discard,
  output logic                            decision_parity
);

  localparam int LAST_GROUP = 16 / SLOTS_PER_CYCLE - 1;

  // find the largest of the group, lowest slot on a tie
  logic [7:0] low_value;
  logic [1:0] low_slot;
  logic [7:0] high_value;
  logic [1:0] high_slot;
  logic [7:0] group_value;
  logic [1:0] group_slot;

  always_comb begin
    if (equalized[1] > equalized[0]) begin
      low_value = equalized[1];
      low_slot = 2'd1;
    end else begin
      low_value = equalized[0];
      low_slot = 2'd0;
    end
    if (equalized[3] > equalized[2]) begin
      high_value = equalized[3];
      high_slot = 2'd3;
    end else begin
      high_value = equalized[2];
      high_slot = 2'd2;
    end
    if (high_value > low_value) begin
      group_value = high_value;
      group_slot = high_slot;
    end else begin
      group_value = low_value;
      group_slot = low_slot;
    end
  end

  // keep the running maximum over the data slots
  logic       data_group;
  logic       take_group;
  logic [7:0] best_value;
  logic [3:0] best_slot;
  logic [3:0] next_slot;

  assign data_group = slot_valid && slot_group <= 3'(LAST_GROUP);
  assign take_group = slot_group == 3'd0 || group_value > best_value;
  assign next_slot = take_group ? {slot_group[1:0], group_slot} : best_slot;

  logic best_clk;

  ppmd_clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      (data_group),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (take_group) begin
      best_value <= group_value;
      best_slot <= {slot_group[1:0], group_slot};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      decision_valid <= 1'b0;
    end else begin
      decision_valid <= data_group && slot_group == 3'(LAST_GROUP);
    end
  end

  always_ff @(posedge core_clk) begin
    if (data_group && slot_group == 3'(LAST_GROUP)) begin
      decision <= next_slot;
      decision_discard <= slot_discard;
      decision_parity <= slot_parity;
    end
  end

endmodule
