// Numerically controlled oscillator
module ppmd_nco
  import ppmd_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_reset,
  input  logic                              flush,
  input  logic                              scan_en,
  input  logic [23:0]                       nco_step,
  input  logic                              advancing,
  input  logic                              start_ready,
  input  logic                              align_step_ready,
  input  logic                              symbol_start,
  input  logic                              symbol_parity,
  input  logic                              correction_valid,
  input  logic                              correction_parity,
  input  logic                              correction_discarded,
  input  logic signed [19:0]                correction_phase,
  input  logic signed [24:0]                correction_step,
  output logic [3:0]                        pop_plus_one,
  output logic [2*SLOTS_PER_CYCLE-1:0][3:0] basepoint,
  output logic [2*SLOTS_PER_CYCLE-1:0][7:0] mu,
  output logic [23:0]                       step_now
);

  localparam int PHASE_FRACTION = 20;
  localparam int LOOP_LATENCY_LIMIT = 11;

  logic [PHASE_FRACTION-1:0] phase_fraction;
  logic [23:0]               step;

  assign step_now = step;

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
        if (correction_valid && correction_parity == 1'(p)) begin
          filled[p] <= 1'b1;
          discarded[p] <= correction_discarded;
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
      .enable      (correction_valid && correction_parity == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      phase_held <= correction_phase;
      step_held <= correction_step;
    end

    assign phase_slot[p] = phase_held;
    assign step_slot[p] = step_held;
  end

  // Advance the phase by selecting one of three sums formed in the previous
  // cycle, so that no adder sits in front of the pop, the window shift and the
  // window's level tests. Flush stays off this path, because it clears the
  // phase and the window state anyway.
  logic [23:0] plus_steps;
  logic [23:0] plus_align;
  logic [23:0] plus_correction;
  logic [23:0] step_corrected;
  logic        take;
  logic [23:0] advance;

  assign take = start_ready && filled[symbol_parity];

  always_comb begin
    if (align_step_ready) begin
      advance = plus_align;
    end else if (take) begin
      advance = plus_correction;
    end else begin
      advance = plus_steps;
    end
  end

  // pop is the integer part less one, held at 0 in idle cycles
  assign pop_plus_one = advancing ? advance[23:20] : 4'd1;

  logic [PHASE_FRACTION-1:0] phase_next;
  logic                      phase_clk;

  always_comb begin
    if (core_reset || flush) begin
      phase_next = '0;
    end else if (advancing) begin
      phase_next = advance[PHASE_FRACTION-1:0];
    end else begin
      phase_next = phase_fraction;
    end
  end

  ppmd_clock_gate u_phase_gate (
    .clk         (core_clk),
    .enable      (advancing || flush || core_reset),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_fraction <= phase_next;
  end

  // the step takes the clamped correction at the start of the symbol two later
  logic        take_step;
  logic [23:0] step_next;
  logic        step_clk;

  assign take_step = symbol_start && filled[symbol_parity];

  always_comb begin
    if (core_reset) begin
      step_next = NCO_STEP_RESET;
    end else if (take_step) begin
      step_next = step_corrected;
    end else begin
      step_next = step;
    end
  end

  ppmd_clock_gate u_step_gate (
    .clk         (core_clk),
    .enable      (take_step || core_reset),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step <= step_next;
  end

  // Find the correction that the next start will take. A correction that
  // arrives in this cycle is taken straight from the loop filter, because the
  // next start can follow in the very next cycle.
  logic               next_parity;
  logic               pending;
  logic signed [19:0] pending_phase;
  logic signed [24:0] pending_step;

  assign next_parity = (core_reset || flush) ? 1'b0 : symbol_parity ^ symbol_start;

  always_comb begin
    if (core_reset || flush) begin
      pending = 1'b0;
      pending_phase = '0;
      pending_step = '0;
    end else if (correction_valid && correction_parity == next_parity) begin
      pending = 1'b1;
      pending_phase = correction_phase;
      pending_step = correction_step;
    end else begin
      pending = filled[next_parity];
      pending_phase = phase_slot[next_parity];
      pending_step = step_slot[next_parity];
    end
  end

  // Form the next cycle's sums. The two clamp tests are sums of their own
  // rather than compares after the sum, to keep one adder deep.
  logic [23:0] phase_base;
  logic [23:0] step_sum;
  logic [23:0] step_low;
  logic [23:0] step_high;
  logic        below_low;
  logic        above_high;

  assign phase_base = {4'd1, phase_next};
  assign step_sum = step_next + 24'(pending_step);
  assign step_low = nco_step - 24'd4096;
  assign step_high = nco_step + 24'd4095;
  assign below_low = $signed(27'(step_next) + 27'(pending_step) - 27'(nco_step) + 27'sd4096) < 0;
  assign above_high = $signed(27'(nco_step) + 27'sd4095 - 27'(step_next) - 27'(pending_step)) < 0;

  always_ff @(posedge core_clk) begin
    plus_steps <= phase_base + {step_next[21:0], 2'b00};
    plus_align <= phase_base + {step_next[21:0], 2'b00} + step_next;
    plus_correction <= phase_base + {step_next[21:0], 2'b00} + (pending ? 24'(pending_phase) : 24'd0);
    if (below_low) begin
      step_corrected <= step_low;
    end else if (above_high) begin
      step_corrected <= step_high;
    end else begin
      step_corrected <= step_sum;
    end
  end

  // Place the next cycle's interpolants from the next phase and step, so that
  // the Farrow sample select starts from flip-flops.
  logic [23:0]                        half_step_next;
  logic [2*SLOTS_PER_CYCLE-1:0][23:0] position_next;

  assign half_step_next = step_next >> 1;

  always_comb begin
    for (int k = 0; k < SLOTS_PER_CYCLE; k++) begin
      position_next[k] = phase_base + 24'(k) * step_next;
      position_next[SLOTS_PER_CYCLE + k] = phase_base + 24'(k) * step_next + half_step_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2 * SLOTS_PER_CYCLE; k++) begin
      basepoint[k] <= position_next[k][23:20];
      mu[k] <= position_next[k][19:12];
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
    if (!core_reset && !flush && symbol_start && started[symbol_parity] && !discarded[symbol_parity]) begin
      assert (filled[symbol_parity] && since_start[symbol_parity] <= 4'(LOOP_LATENCY_LIMIT))
        else $error("loop latency %0d cycles, correction ready %0b", since_start[symbol_parity], filled[symbol_parity]);
    end
    if (!core_reset && !flush && correction_valid) begin
      assert (!filled[correction_parity])
        else $error("loop correction of parity %0d overwritten", correction_parity);
    end
  end

endmodule
