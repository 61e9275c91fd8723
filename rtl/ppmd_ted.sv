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
  input  logic signed [15:0][10:0]        level_store,
  input  logic signed [15:0][8:0]         slope_store,
  input  logic signed [10:0]              level_last,
  input  logic signed [8:0]               slope_last,
  input  logic                            slot_valid,
  input  logic [2:0]                      slot_group,
  input  logic [4:0]                      kp_shift,
  input  logic [4:0]                      ki_shift,
  output logic                            error_valid,
  output logic signed [23:0]              phase_shifted,
  output logic signed [23:0]              step_shifted,
  output logic                            error_discard,
  output logic                            error_parity
);

  // Select the edges before and after the decided slot. Edge 15 closes with
  // strobe 16, which is still at the Farrow output in this cycle.
  logic signed [10:0] lead_level;
  logic signed [8:0]  lead_slope;
  logic signed [10:0] trail_level;
  logic signed [8:0]  trail_slope;

  always_comb begin
    if (decision == 4'd0) begin
      lead_level = '0;
      lead_slope = '0;
    end else begin
      lead_level = level_store[4'(decision - 4'd1)];
      lead_slope = slope_store[4'(decision - 4'd1)];
    end
    if (decision == 4'd15) begin
      trail_level = level_last;
      trail_slope = slope_last;
    end else begin
      trail_level = level_store[decision];
      trail_slope = slope_store[decision];
    end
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

  // Form the products and their sum, and scale it by 16 / 2^KP and 16 / 2^KI
  // here, which leaves the loop filter and the NCO's step clamp without a
  // shifter in front.
  logic signed [19:0] error_next;
  logic signed [23:0] scaled;
  logic               error_clk;

  assign error_next = 20'(lead_level_q) * 20'(lead_slope_q) + 20'(trail_level_q) * 20'(trail_slope_q);
  assign scaled = {error_next, 4'd0};

  ppmd_clock_gate u_error_gate (
    .clk         (core_clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    phase_shifted <= scaled >>> kp_shift;
    step_shifted <= scaled >>> ki_shift;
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
