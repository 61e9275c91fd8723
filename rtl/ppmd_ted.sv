// Timing error detector
module ppmd_ted
  import ppmd_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            flush,
  input  logic                            scan_en,
  input  logic                            decision_valid,
  input  logic [3:0]                      decision,
  input  logic                            decision_discard,
  input  logic                            decision_parity,
  input  logic [15:0][7:0]                strobe_store,
  input  logic [15:0][7:0]                midpoint_store,
  input  logic                            slot_valid,
  input  logic [2:0]                      slot_group,
  input  logic [7:0]                      next_strobe,
  output logic                            error_valid,
  output logic signed [19:0]              timing_error,
  output logic                            error_discard,
  output logic                            error_parity
);

  // Select the operands at the decided slot. Strobe 16 is taken from the
  // Farrow output, because it reaches the store only after this cycle.
  logic [7:0] strobe_before;
  logic [7:0] strobe_at;
  logic [7:0] strobe_after;
  logic [7:0] midpoint_before;
  logic [7:0] midpoint_at;

  assign strobe_before = strobe_store[4'(decision - 4'd1)];
  assign strobe_at = strobe_store[decision];
  assign strobe_after = decision == 4'd15 ? next_strobe : strobe_store[4'(decision + 4'd1)];
  assign midpoint_before = midpoint_store[4'(decision - 4'd1)];
  assign midpoint_at = midpoint_store[decision];

  logic signed [10:0] lead_level;
  logic signed [8:0]  lead_slope;
  logic signed [10:0] trail_level;
  logic signed [8:0]  trail_slope;

  always_comb begin
    if (decision == 4'd0) begin
      lead_level = '0;
      lead_slope = '0;
    end else begin
      lead_level = 11'({midpoint_before, 1'b0}) - 11'(strobe_before) - 11'(strobe_at);
      lead_slope = 9'(strobe_at) - 9'(strobe_before);
    end
    trail_level = 11'({midpoint_at, 1'b0}) - 11'(strobe_at) - 11'(strobe_after);
    trail_slope = 9'(strobe_after) - 9'(strobe_at);
  end

  logic               operand_valid;
  logic               operand_discard;
  logic               operand_parity;
  logic signed [10:0] lead_level_q;
  logic signed [8:0]  lead_slope_q;
  logic signed [10:0] trail_level_q;
  logic signed [8:0]  trail_slope_q;
  logic               operand_clk;

  ppmd_clock_gate u_operand_gate (
    .clk         (core_clk),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    lead_level_q <= lead_level;
    lead_slope_q <= lead_slope;
    trail_level_q <= trail_level;
    trail_slope_q <= trail_slope;
    operand_discard <= decision_discard;
    operand_parity <= decision_parity;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      operand_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      operand_valid <= decision_valid;
      error_valid <= operand_valid;
    end
  end

  // form the products and their sum
  logic signed [19:0] error_next;
  logic               error_clk;

  assign error_next = 20'(lead_level_q) * 20'(lead_slope_q) + 20'(trail_level_q) * 20'(trail_slope_q);

  ppmd_clock_gate u_error_gate (
    .clk         (core_clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    timing_error <= error_next;
    error_discard <= operand_discard;
    error_parity <= operand_parity;
  end

  // check that strobe 16 is at the Farrow output in the select cycle
  always_ff @(posedge core_clk) begin
    if (!core_reset && !flush && decision_valid) begin
      assert (slot_valid && slot_group == 3'd4)
        else $error("strobe 16 missing at the detector operand select");
    end
  end

endmodule
