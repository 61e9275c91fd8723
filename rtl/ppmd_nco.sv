// Numerically controlled oscillator
module ppmd_nco
  import ppmd_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      flush,
  input  logic                      scan_en,
  input  logic [23:0]               nco_step,
  input  logic                      active,
  input  logic                      symbol_start,
  input  logic                      align_cycle,
  input  logic                      align_step,
  input  logic                      symbol_parity,
  input  logic                      correction_ready,
  input  logic                      correction_discarded,
  input  logic signed [19:0]        correction_phase,
  input  logic signed [24:0]        correction_step,
  output logic [3:0]                pop_plus_one,
  output logic [2*SLOTS_PER_CYCLE-1:0][3:0] basepoint,
  output logic [2*SLOTS_PER_CYCLE-1:0][7:0] mu,
  output logic [23:0]               step_now
);

  localparam int PHASE_FRACTION = 20;
  localparam int LOOP_LATENCY_LIMIT = 11;

  logic [PHASE_FRACTION-1:0] phase_fraction;
  logic [23:0]               step;
  logic [23:0]               phase;

  assign phase = {4'd1, phase_fraction};
  assign step_now = step;

  // place the interpolants
  logic [23:0] half_step;
  logic [2*SLOTS_PER_CYCLE-1:0][23:0] position;

  assign half_step = step >> 1;

  always_comb begin
    for (int k = 0; k < SLOTS_PER_CYCLE; k++) begin
      position[k] = phase + 24'(k) * step;
      position[SLOTS_PER_CYCLE + k] = phase + 24'(k) * step + half_step;
    end
  end

  always_comb begin
    for (int k = 0; k < 2 * SLOTS_PER_CYCLE; k++) begin
      basepoint[k] = position[k][23:20];
      mu[k] = position[k][19:12];
    end
  end

  // advance the phase
  logic        take_correction;
  logic [23:0] extra;
  logic [23:0] advance;

  assign take_correction = symbol_start && correction_ready;

  always_comb begin
    if (align_step) begin
      extra = step;
    end else if (take_correction) begin
      extra = 24'(correction_phase);
    end else begin
      extra = '0;
    end
  end

  assign advance = phase + {step[21:0], 2'b00} + extra;

  // pop is the integer part less one, held at 0 in idle cycles
  assign pop_plus_one = (active || align_cycle) ? advance[23:20] : 4'd1;

  logic phase_clk;

  ppmd_clock_gate u_phase_gate (
    .clk         (core_clk),
    .enable      (active || align_cycle || flush || core_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (core_reset || flush) begin
      phase_fraction <= '0;
    end else begin
      phase_fraction <= advance[PHASE_FRACTION-1:0];
    end
  end

  // Update the step with each correction taken. The two clamp tests are sums
  // of their own rather than compares after the sum, to keep one adder deep.
  logic [23:0] step_sum;
  logic [23:0] step_low;
  logic [23:0] step_high;
  logic        below_low;
  logic        above_high;
  logic [23:0] step_next;

  assign step_sum = step + 24'(correction_step);
  assign step_low = nco_step - 24'd4096;
  assign step_high = nco_step + 24'd4095;
  assign below_low = $signed(27'(step) + 27'(correction_step) - 27'(nco_step) + 27'sd4096) < 0;
  assign above_high = $signed(27'(nco_step) + 27'sd4095 - 27'(step) - 27'(correction_step)) < 0;

  always_comb begin
    if (below_low) begin
      step_next = step_low;
    end else if (above_high) begin
      step_next = step_high;
    end else begin
      step_next = step_sum;
    end
  end

  logic step_clk;

  ppmd_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (take_correction || core_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (core_reset) begin
      step <= NCO_STEP_RESET;
    end else begin
      step <= step_next;
    end
  end

  // check the loop latency of every correction that is taken
  logic [1:0]      started;
  logic [1:0][3:0] since_start;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      started <= '0;
      since_start <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (symbol_start && symbol_parity == 1'(p)) begin
          started[p] <= 1'b1;
          since_start[p] <= 4'd1;
        end else if (since_start[p] != 4'd15) begin
          since_start[p] <= since_start[p] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset && !flush && symbol_start && started[symbol_parity] && !correction_discarded) begin
      assert (correction_ready && since_start[symbol_parity] <= 4'(LOOP_LATENCY_LIMIT))
        else $error("loop latency %0d cycles, correction ready %0b", since_start[symbol_parity], correction_ready);
    end
  end

endmodule
