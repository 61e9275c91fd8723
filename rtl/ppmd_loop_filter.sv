// Proportional-integral loop filter
module ppmd_loop_filter
  import ppmd_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                flush,
  input  logic                scan_en,
  input  logic                loop_enable,
  input  logic [4:0]          kp_shift,
  input  logic [4:0]          ki_shift,
  input  logic                error_valid,
  input  logic signed [19:0]  timing_error,
  input  logic                error_discard,
  input  logic                error_parity,
  input  logic                symbol_start,
  input  logic                symbol_parity,
  output logic                correction_ready,
  output logic                correction_discarded,
  output logic signed [19:0]  correction_phase,
  output logic signed [24:0]  correction_step
);

  // scale the error into cp and ci
  logic signed [23:0] scaled;
  logic signed [23:0] phase_shifted;
  logic signed [23:0] step_shifted;
  logic signed [24:0] phase_negated;
  logic signed [19:0] phase_value;
  logic signed [24:0] step_value;
  logic               zero;

  assign scaled = {timing_error, 4'd0};
  assign phase_shifted = scaled >>> kp_shift;
  assign step_shifted = scaled >>> ki_shift;
  assign phase_negated = -25'(phase_shifted);
  assign zero = error_discard || !loop_enable;

  always_comb begin
    if (phase_negated > 25'sd524287) begin
      phase_value = 20'sd524287;
    end else if (phase_negated < -25'sd524288) begin
      phase_value = -20'sd524288;
    end else begin
      phase_value = phase_negated[19:0];
    end
  end

  assign step_value = -25'(step_shifted);

  // hold one correction per symbol parity until the symbol two later starts
  logic [1:0]       filled;
  logic [1:0]       discarded;
  logic [1:0][19:0] phase_slot;
  logic [1:0][24:0] step_slot;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      filled <= '0;
      discarded <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (error_valid && error_parity == 1'(p)) begin
          filled[p] <= 1'b1;
          discarded[p] <= error_discard;
        end else if (symbol_start && symbol_parity == 1'(p)) begin
          filled[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_slot
    logic        slot_clk;
    logic [19:0] phase_held;
    logic [24:0] step_held;

    ppmd_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (error_valid && error_parity == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      phase_held <= zero ? '0 : phase_value;
      step_held <= zero ? '0 : step_value;
    end

    assign phase_slot[p] = phase_held;
    assign step_slot[p] = step_held;
  end

  assign correction_ready = filled[symbol_parity];
  assign correction_discarded = discarded[symbol_parity];
  assign correction_phase = phase_slot[symbol_parity];
  assign correction_step = step_slot[symbol_parity];

  // check that no correction is overwritten before it is taken
  always_ff @(posedge core_clk) begin
    if (!core_reset && !flush && error_valid) begin
      assert (!filled[error_parity])
        else $error("loop correction of parity %0d overwritten", error_parity);
    end
  end

endmodule
