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
  input  logic                              start_ready_next,
  input  logic                              align_step_ready,
  input  logic                              symbol_start,
  input  logic                              symbol_parity,
  input  logic                              correction_valid,
  input  logic                              correction_parity,
  input  logic                              correction_discarded,
  input  logic signed [19:0]                correction_phase,
  input  logic signed [23:0]                step_decrement,
  output logic [3:0]                        pop_plus_one,
  output logic [2*SLOTS_PER_CYCLE-1:0][3:0] basepoint,
  output logic [2*SLOTS_PER_CYCLE-1:0][7:0] mu,
  output logic [23:0]                       step_now
);

  localparam int PHASE_FRACTION = 20;
  localparam int LOOP_LATENCY_LIMIT = 11;
  localparam int SUMS = 2 * SLOTS_PER_CYCLE + 2;

  logic [PHASE_FRACTION-1:0] phase_fraction;
  logic [23:0]               step;

  assign step_now = step;

  // hold one correction per symbol parity until the symbol two later starts
  logic [1:0]       filled;
  logic [1:0]       filled_next;
  logic [1:0]       discarded;
  logic [1:0][19:0] phase_slot;
  logic [1:0][23:0] decrement_slot;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (correction_valid && correction_parity == 1'(p)) begin
        filled_next[p] = 1'b1;
      end else if (symbol_start && symbol_parity == 1'(p)) begin
        filled_next[p] = 1'b0;
      end else begin
        filled_next[p] = filled[p];
      end
    end
  end

  // Register whether the next start takes a correction, so that the sums
  // select on a register of their own rather than on start_ready.
  logic take;
  logic parity_next;

  assign parity_next = symbol_parity ^ symbol_start;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      filled <= '0;
      discarded <= '0;
      take <= 1'b0;
    end else begin
      filled <= filled_next;
      take <= start_ready_next && filled_next[parity_next];
      for (int p = 0; p < 2; p++) begin
        if (correction_valid && correction_parity == 1'(p)) begin
          discarded[p] <= correction_discarded;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_slot
    logic        slot_clk;
    logic [19:0] phase_held;
    logic [23:0] decrement_held;

    ppmd_clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      (correction_valid && correction_parity == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      phase_held <= correction_phase;
      decrement_held <= step_decrement;
    end

    assign phase_slot[p] = phase_held;
    assign decrement_slot[p] = decrement_held;
  end

  // Advance the phase from a sum held since the previous cycle, P + 4T or
  // P + 5T for an alignment step. Only a start that takes a correction adds
  // it here. A start never falls in an alignment cycle, so the correction is
  // added to P + 4T alone. Flush stays off this path, because it clears the
  // phase and the window state anyway.
  logic [23:0]               plus_steps;
  logic [23:0]               plus_align;
  logic [23:0]               base;
  logic [PHASE_FRACTION-1:0] correction;

  assign base = align_step_ready ? plus_align : plus_steps;
  assign correction = phase_slot[symbol_parity];

  // The correction moves the integer part by the fraction's carry less its
  // sign, -1 to +1, so the pop waits only for the fraction's carry.
  logic [PHASE_FRACTION:0] corrected_fraction;
  logic signed [1:0]       taken_integer_step;
  logic [3:0]              advance_taken;
  logic [3:0]              advance_integer;

  assign corrected_fraction = {1'b0, plus_steps[PHASE_FRACTION-1:0]} + {1'b0, correction};
  assign taken_integer_step = $signed({1'b0, corrected_fraction[PHASE_FRACTION]}) - $signed({1'b0, correction[PHASE_FRACTION-1]});
  assign advance_taken = plus_steps[23:20] + 4'($signed(taken_integer_step));
  assign advance_integer = take ? advance_taken : base[23:20];

  // pop is the integer part less one, held at 0 in idle cycles
  assign pop_plus_one = advancing ? advance_integer : 4'd1;

  logic                      restart;
  logic [PHASE_FRACTION-1:0] phase_next;
  logic                      phase_clk;

  assign restart = core_reset || flush;

  always_comb begin
    if (restart) begin
      phase_next = '0;
    end else if (advancing && take) begin
      phase_next = corrected_fraction[PHASE_FRACTION-1:0];
    end else if (advancing) begin
      phase_next = base[PHASE_FRACTION-1:0];
    end else begin
      phase_next = phase_fraction;
    end
  end

  ppmd_clock_gate u_phase_gate (
    .clk         (core_clk),
    .enable      (advancing || restart),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    phase_fraction <= phase_next;
  end

  // the step takes the clamped correction at the start of the symbol two later
  logic        take_step;
  logic [23:0] step_corrected;
  logic [23:0] step_next;
  logic        step_clk;

  assign take_step = !flush && take;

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

  // Form the next cycle's sums {1, next phase} + M for both outcomes of the
  // start, with the current step and with the corrected one, and select with
  // take last. The integer part is M's plus the fraction's carry plus one, so
  // only the phase fraction enters the adders. Reset and flush are left out,
  // because the window idles for several cycles after either, and the sums
  // are formed again in every cycle.
  logic [23:0]               next_step;
  logic [PHASE_FRACTION-1:0] plain_fraction;
  logic [SUMS-1:0][23:0]     step_multiple;
  logic [SUMS-1:0][23:0]     corrected_multiple;
  logic [SUMS-1:0][23:0]     plain_sum;
  logic [SUMS-1:0][23:0]     taken_sum;
  logic [SUMS-1:0][23:0]     next_sum;

  assign next_step = take ? step_corrected : step;
  assign plain_fraction = advancing ? base[PHASE_FRACTION-1:0] : phase_fraction;

  // strobes k T, midpoints k T + T / 2, then 4 T and 5 T
  function automatic logic [SUMS-1:0][23:0] multiples(logic [23:0] slot_step);
    for (int k = 0; k < SLOTS_PER_CYCLE; k++) begin
      multiples[k] = 24'(k) * slot_step;
      multiples[SLOTS_PER_CYCLE + k] = 24'(k) * slot_step + (slot_step >> 1);
    end
    multiples[SUMS-2] = {slot_step[21:0], 2'b00};
    multiples[SUMS-1] = {slot_step[21:0], 2'b00} + slot_step;
  endfunction

  assign step_multiple = multiples(step);
  assign corrected_multiple = multiples(step_corrected);

  always_comb begin
    for (int i = 0; i < SUMS; i++) begin
      logic [23:0]             plain_multiple;
      logic [23:0]             taken_multiple;
      logic [PHASE_FRACTION:0] plain_total;
      logic [PHASE_FRACTION:0] taken_total;
      plain_multiple = step_multiple[i];
      taken_multiple = corrected_multiple[i];
      plain_total = {1'b0, plain_fraction} + {1'b0, plain_multiple[19:0]};
      taken_total = {1'b0, corrected_fraction[PHASE_FRACTION-1:0]} + {1'b0, taken_multiple[19:0]};
      plain_sum[i] = {plain_multiple[23:20] + 4'd1 + 4'(plain_total[PHASE_FRACTION]), plain_total[19:0]};
      taken_sum[i] = {taken_multiple[23:20] + 4'd1 + 4'(taken_total[PHASE_FRACTION]), taken_total[19:0]};
      next_sum[i] = take ? taken_sum[i] : plain_sum[i];
    end
  end

  // split each interpolant sum
  logic [2*SLOTS_PER_CYCLE-1:0][3:0] basepoint_next;
  logic [2*SLOTS_PER_CYCLE-1:0][7:0] mu_next;

  for (genvar k = 0; k < 2 * SLOTS_PER_CYCLE; k++) begin : gen_interpolant
    assign basepoint_next[k] = next_sum[k][23:20];
    assign mu_next[k] = next_sum[k][19:12];
  end

  always_ff @(posedge core_clk) begin
    basepoint <= basepoint_next;
    mu <= mu_next;
    plus_steps <= next_sum[SUMS-2];
    plus_align <= next_sum[SUMS-1];
  end

  // Find the correction that the next start will take. A correction that
  // arrives in this cycle is taken straight from the loop filter, because the
  // next start can follow in the very next cycle.
  logic               next_parity;
  logic signed [23:0] pending_decrement;

  // Flush is left out here too: it empties both slots, and the clamp is formed
  // afresh in every cycle before the next correction can be taken.
  assign next_parity = symbol_parity ^ start_ready;

  always_comb begin
    if (correction_valid && correction_parity == next_parity) begin
      pending_decrement = step_decrement;
    end else begin
      pending_decrement = decrement_slot[next_parity];
    end
  end

  // Clamp T - decrement to NCO_STEP - 4096 to NCO_STEP + 4095. The two tests
  // are sums of their own rather than compares after the difference.
  logic [23:0] step_difference;
  logic [23:0] step_low;
  logic [23:0] step_high;
  logic        below_low;
  logic        above_high;

  assign step_difference = next_step - pending_decrement;
  assign step_low = nco_step - 24'd4096;
  assign step_high = nco_step + 24'd4095;
  assign below_low = $signed(27'(next_step) - 27'(pending_decrement) - 27'(nco_step) + 27'sd4096) < 0;
  assign above_high = $signed(27'(nco_step) + 27'sd4095 - 27'(next_step) + 27'(pending_decrement)) < 0;

  always_ff @(posedge core_clk) begin
    if (below_low) begin
      step_corrected <= step_low;
    end else if (above_high) begin
      step_corrected <= step_high;
    end else begin
      step_corrected <= step_difference;
    end
  end

  // check that a start never coincides with an alignment step
  always_ff @(posedge core_clk) begin
    if (!restart) begin
      assert (!(take && align_step_ready))
        else $error("NCO takes a correction in an alignment step");
      assert (take == (start_ready && filled[symbol_parity]))
        else $error("NCO take register disagrees with the start");
    end
  end

  // check that no cycle advances right after a restart, when the sums are stale
  logic restarted;

  always_ff @(posedge core_clk) begin
    restarted <= restart;
  end

  always_ff @(posedge core_clk) begin
    if (!restart && restarted) begin
      assert (!advancing)
        else $error("NCO advances in the first cycle after a restart");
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
