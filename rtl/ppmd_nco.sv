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
  logic [1:0]       discarded;
  logic [1:0][19:0] phase_slot;
  logic [1:0][23:0] decrement_slot;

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
  // it here. Flush stays off this path, because it clears the phase and the
  // window state anyway.
  logic [23:0] plus_steps;
  logic [23:0] plus_align;
  logic        take;
  logic [23:0] base;
  logic [23:0] addend;

  assign take = start_ready && filled[symbol_parity];
  assign base = align_step_ready ? plus_align : plus_steps;
  assign addend = take ? 24'($signed(phase_slot[symbol_parity])) : 24'd0;

  // The correction moves the integer part by the fraction's carry less its
  // sign, -1 to +1, so the pop waits only for the fraction's carry.
  logic [PHASE_FRACTION:0] fraction_sum;
  logic signed [1:0]       integer_step;
  logic [3:0]              advance_integer;

  assign fraction_sum = {1'b0, base[PHASE_FRACTION-1:0]} + {1'b0, addend[PHASE_FRACTION-1:0]};
  assign integer_step = $signed({1'b0, fraction_sum[PHASE_FRACTION]}) - $signed({1'b0, addend[23]});
  assign advance_integer = base[23:20] + 4'($signed(integer_step));

  // pop is the integer part less one, held at 0 in idle cycles
  assign pop_plus_one = advancing ? advance_integer : 4'd1;

  logic                      restart;
  logic [PHASE_FRACTION-1:0] phase_next;
  logic                      phase_clk;

  assign restart = core_reset || flush;

  always_comb begin
    if (restart) begin
      phase_next = '0;
    end else if (advancing) begin
      phase_next = fraction_sum[PHASE_FRACTION-1:0];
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

  // Form the next cycle's sums {1, next phase} + M from the advance operands
  // and M, then set the integer part, so that no adder waits for the advance.
  // Reset and flush are left out, because the window idles for several
  // cycles after either, and the sums are formed again in every cycle.
  logic [23:0]           next_step;
  logic [23:0]           next_base;
  logic [23:0]           next_addend;
  logic signed [1:0]     next_integer_step;
  logic [SUMS-1:0][23:0] multiple;
  logic [SUMS-1:0][23:0] next_sum;

  assign next_step = take ? step_corrected : step;

  always_comb begin
    if (advancing) begin
      next_base = base;
      next_addend = addend;
      next_integer_step = integer_step;
    end else begin
      next_base = {4'd1, phase_fraction};
      next_addend = '0;
      next_integer_step = '0;
    end
  end

  // strobes k T, midpoints k T + T / 2, then 4 T and 5 T
  always_comb begin
    for (int k = 0; k < SLOTS_PER_CYCLE; k++) begin
      multiple[k] = 24'(k) * next_step;
      multiple[SLOTS_PER_CYCLE + k] = 24'(k) * next_step + (next_step >> 1);
    end
    multiple[SUMS-2] = {next_step[21:0], 2'b00};
    multiple[SUMS-1] = {next_step[21:0], 2'b00} + next_step;
  end

  // The integer part is the total's less the advance's, plus one. The
  // advance's is the base's moved by the late integer step, taken last.
  always_comb begin
    for (int i = 0; i < SUMS; i++) begin
      logic [23:0] total;
      logic [3:0]  fixed;
      total = next_base + next_addend + multiple[i];
      fixed = total[23:20] - next_base[23:20] + 4'd1;
      next_sum[i] = {fixed - 4'($signed(next_integer_step)), total[19:0]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2 * SLOTS_PER_CYCLE; k++) begin
      basepoint[k] <= next_sum[k][23:20];
      mu[k] <= next_sum[k][19:12];
    end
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
