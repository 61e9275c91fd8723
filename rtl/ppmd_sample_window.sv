// Sample window and symbol sequencer
module ppmd_sample_window
  import ppmd_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_reset,
  input  logic                           locked,
  output logic                           flush,
  input  logic [63:0]                    sample_data,
  input  logic                           sample_valid,
  output logic                           sample_ready,
  input  logic [3:0]                     pop_plus_one,
  input  logic                           align_request,
  input  logic [2:0]                     align_cycles,
  input  logic [1:0]                     align_steps,
  output logic                           active,
  output logic                           symbol_start,
  output logic [2:0]                     cycle_index,
  output logic                           advancing,
  output logic                           start_ready,
  output logic                           start_ready_next,
  output logic                           align_step_ready,
  output logic                           symbol_parity,
  output logic                           follows_in_run,
  output logic [WINDOW_TAPS-1:0][7:0]    window
);

  logic [WINDOW_SAMPLES-1:0][7:0] buffer;
  logic [6:0]                     count;
  logic                           running;
  logic [2:0]                     running_index;
  logic                           idled_here;
  logic                           idled_previous;
  logic                           first_of_run;
  logic [2:0]                     align_remaining;
  logic [1:0]                     steps_remaining;
  logic                           parity;
  logic                           in_run;

  // Take this cycle's decisions from registers. They are evaluated one cycle
  // early on the next state, so that no count compare sits in front of the
  // NCO adder and the window shift. The NCO gets its own advancing and
  // alignment step registers rather than gates on start_ready and
  // align_ready, which drive most of the core.
  logic align_ready;
  logic align_cycle;
  logic idle;

  assign symbol_start = start_ready;
  assign align_cycle = align_ready;
  assign active = running || symbol_start;
  assign cycle_index = running ? running_index : 3'd0;
  assign idle = !active && !align_cycle;
  assign symbol_parity = parity;
  assign follows_in_run = in_run;

  // append and pop
  logic                           append;
  logic [7:0][7:0]                rotated;
  logic [WINDOW_SAMPLES-1:0][7:0] appended;
  logic [WINDOW_SAMPLES-1:0][7:0] shifted;
  logic [3:0]                     pop;

  assign sample_ready = count <= 7'(APPEND_LIMIT);
  assign append = sample_valid && sample_ready;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rotated[k] = sample_data[8 * ((k - int'(count)) & 7) +: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_SAMPLES; i++) begin
      if (append && 7'(i) >= count && 7'(i) < count + 7'd8) begin
        appended[i] = rotated[i % 8];
      end else begin
        appended[i] = buffer[i];
      end
    end
  end

  // Shift by pop + 1 from one position up, which keeps a decrement off the
  // path from the NCO adder to the window.
  assign shifted = (8 * WINDOW_SAMPLES)'({appended, 8'd0} >> {pop_plus_one, 3'b000});
  assign pop = pop_plus_one - 4'd1;

  // hold the window
  always_ff @(posedge core_clk) begin
    buffer <= shifted;
  end

  assign window = buffer[WINDOW_TAPS-1:0];

  // Step through the symbol and alignment cycles. A cycle that waits for
  // samples during the alignment counts as an idle cycle at that boundary.
  logic [6:0] count_next;
  logic       running_next;
  logic [2:0] running_index_next;
  logic       idled_here_next;
  logic       idled_previous_next;
  logic       first_of_run_next;
  logic [2:0] align_remaining_next;
  logic [1:0] steps_remaining_next;
  logic       parity_next;
  logic       in_run_next;

  always_comb begin
    count_next = count + (append ? 7'd8 : 7'd0) - 7'(pop);
    running_next = running;
    running_index_next = running_index;
    idled_here_next = idled_here;
    idled_previous_next = idled_previous;
    first_of_run_next = first_of_run;
    align_remaining_next = align_remaining;
    steps_remaining_next = steps_remaining;
    parity_next = parity;
    in_run_next = in_run;

    if (symbol_start) begin
      running_next = 1'b1;
      running_index_next = 3'd1;
      idled_previous_next = idled_here;
      idled_here_next = 1'b0;
      first_of_run_next = 1'b0;
      parity_next = !parity;
      in_run_next = 1'b1;
    end else if (running && running_index == 3'(CYCLES_PER_SYMBOL - 1)) begin
      running_next = 1'b0;
      if (align_request) begin
        align_remaining_next = align_cycles;
        steps_remaining_next = align_steps;
      end
    end else if (running) begin
      running_index_next = running_index + 3'd1;
    end

    if (align_cycle) begin
      align_remaining_next = align_remaining - 3'd1;
      first_of_run_next = 1'b1;
      in_run_next = 1'b0;
      if (steps_remaining != 2'd0) begin
        steps_remaining_next = steps_remaining - 2'd1;
      end
    end

    if (idle) begin
      idled_here_next = 1'b1;
    end
  end

  // The first symbol of a run and after the alignment waits for the preferred
  // level, else late word sets just after lock can force two idles at one
  // boundary. Each level test compares the late pop with a margin formed from
  // the held count, rather than waiting for the new count.
  logic signed [7:0] filled;
  logic signed [7:0] start_margin;
  logic signed [7:0] preferred_margin;
  logic signed [7:0] align_margin;
  logic signed [7:0] pop_signed;
  logic              below_start;
  logic              below_preferred;
  logic              below_align;
  logic              start_blocked_next;
  logic              align_ready_next;

  assign filled = $signed({1'b0, count}) + (append ? 8'sd8 : 8'sd0);
  assign start_margin = filled - 8'(START_LEVEL);
  assign preferred_margin = filled - 8'(PREFERRED_LEVEL);
  assign align_margin = filled - 8'(ALIGN_LEVEL);
  assign pop_signed = $signed({4'd0, pop});
  assign below_start = pop_signed > start_margin;
  assign below_preferred = pop_signed > preferred_margin;
  assign below_align = pop_signed > align_margin;
  assign start_blocked_next = below_start
                           || (below_preferred && (first_of_run_next || (!idled_here_next && !idled_previous_next)));
  assign start_ready_next = locked && !running_next && align_remaining_next == 3'd0 && !start_blocked_next;
  assign align_ready_next = locked && !running_next && align_remaining_next != 3'd0 && !below_align;

  // Flush a fixed time after deskew loses lock. No symbol or alignment cycle
  // starts after the cycle of the loss, and a symbol that starts in that
  // cycle has its lock check result 11 cycles later, after its write to the
  // symbol buffer.
  localparam int DRAIN_CYCLES = 12;

  logic [4:0] drain;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drain <= '0;
      flush <= 1'b0;
    end else begin
      flush <= !locked && drain == 5'd1;
      if (locked) begin
        drain <= 5'(DRAIN_CYCLES);
      end else if (drain != 5'd0) begin
        drain <= drain - 5'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      count <= '0;
      running <= 1'b0;
      running_index <= '0;
      idled_here <= 1'b0;
      idled_previous <= 1'b0;
      first_of_run <= 1'b1;
      align_remaining <= '0;
      steps_remaining <= '0;
      parity <= 1'b0;
      in_run <= 1'b0;
      start_ready <= 1'b0;
      align_ready <= 1'b0;
      advancing <= 1'b0;
      align_step_ready <= 1'b0;
    end else begin
      count <= count_next;
      running <= running_next;
      running_index <= running_index_next;
      idled_here <= idled_here_next;
      idled_previous <= idled_previous_next;
      first_of_run <= first_of_run_next;
      align_remaining <= align_remaining_next;
      steps_remaining <= steps_remaining_next;
      parity <= parity_next;
      in_run <= in_run_next;
      start_ready <= start_ready_next;
      align_ready <= align_ready_next;
      advancing <= running_next || start_ready_next || align_ready_next;
      align_step_ready <= align_ready_next && steps_remaining_next != 2'd0;
    end
  end

  // check that pops stay inside the window
  always_ff @(posedge core_clk) begin
    if (!core_reset && !flush) begin
      assert (7'(pop) <= count)
        else $error("window pop %0d with %0d samples held", pop, count);
      assert (!active || count >= 7'(WINDOW_TAPS))
        else $error("window active with %0d samples held", count);
    end
  end

endmodule
