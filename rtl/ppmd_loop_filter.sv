// Proportional-integral loop filter
module ppmd_loop_filter
  import ppmd_pkg::*;
(
  input  logic               loop_enable,
  input  logic               error_valid,
  input  logic signed [23:0] phase_shifted,
  input  logic signed [23:0] step_shifted,
  input  logic               error_discard,
  input  logic               error_parity,
  output logic               correction_valid,
  output logic               correction_parity,
  output logic               correction_discarded,
  output logic signed [19:0] correction_phase,
  output logic signed [23:0] step_decrement
);

  // Form cp and -ci from the error scaled by the detector. The step decrement
  // is -ci, so that the NCO subtracts it and no negation sits in front of the
  // clamp. The clamp of cp tests the scaled error against constants beside
  // the negation.
  logic               above_range;
  logic               below_range;
  logic signed [19:0] phase_value;
  logic               zero;

  assign above_range = phase_shifted < -24'sd524287;
  assign below_range = phase_shifted > 24'sd524288;

  always_comb begin
    if (above_range) begin
      phase_value = 20'sd524287;
    end else if (below_range) begin
      phase_value = -20'sd524288;
    end else begin
      phase_value = -phase_shifted[19:0];
    end
  end

  // discarded symbols and a disabled loop give zero corrections
  assign zero = error_discard || !loop_enable;
  assign correction_valid = error_valid;
  assign correction_parity = error_parity;
  assign correction_discarded = error_discard;
  assign correction_phase = zero ? '0 : phase_value;
  assign step_decrement = zero ? '0 : step_shifted;

endmodule
