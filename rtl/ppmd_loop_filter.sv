// Proportional-integral loop filter
module ppmd_loop_filter
  import ppmd_pkg::*;
(
  input  logic               loop_enable,
  input  logic [4:0]         kp_shift,
  input  logic [4:0]         ki_shift,
  input  logic               error_valid,
  input  logic signed [19:0] timing_error,
  input  logic               error_discard,
  input  logic               error_parity,
  output logic               correction_valid,
  output logic               correction_parity,
  output logic               correction_discarded,
  output logic signed [19:0] correction_phase,
  output logic signed [24:0] correction_step
);

  // scale the error into cp and ci
  logic signed [23:0] scaled;
  logic signed [23:0] phase_shifted;
  logic signed [23:0] step_shifted;
  logic signed [24:0] phase_negated;
  logic signed [19:0] phase_value;
  logic               zero;

  assign scaled = {timing_error, 4'd0};
  assign phase_shifted = scaled >>> kp_shift;
  assign step_shifted = scaled >>> ki_shift;
  assign phase_negated = -25'(phase_shifted);

  always_comb begin
    if (phase_negated > 25'sd524287) begin
      phase_value = 20'sd524287;
    end else if (phase_negated < -25'sd524288) begin
      phase_value = -20'sd524288;
    end else begin
      phase_value = phase_negated[19:0];
    end
  end

  // discarded symbols and a disabled loop give zero corrections
  assign zero = error_discard || !loop_enable;
  assign correction_valid = error_valid;
  assign correction_parity = error_parity;
  assign correction_discarded = error_discard;
  assign correction_phase = zero ? '0 : phase_value;
  assign correction_step = zero ? '0 : -25'(step_shifted);

endmodule
