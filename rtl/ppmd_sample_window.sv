// Sample window and symbol sequencer
module ppmd_sample_window
  import ppmd_pkg::*;
(
  input  logic                           core_clk,
  input  logic                           core_reset,
  input  logic                           flush,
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
  output logic                           align_cycle,
  output logic                           align_step,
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

  // decide at the symbol boundary
  logic at_boundary;
  logic start_blocked;
  logic idle;

  assign at_boundary = !running && align_remaining == 3'd0;
  // The first symbol of a run and after the alignment waits for the preferred
  // level, else late word sets just after lock can force two idles at one boundary.
  assign start_blocked = count < 7'(START_LEVEL) || (count < 7'(PREFERRED_LEVEL) && (first_of_run || (!idled_here && !idled_previous)));
  assign symbol_start = !flush && at_boundary && !start_blocked;
  assign align_cycle = !flush && !running && align_remaining != 3'd0 && count >= 7'(ALIGN_LEVEL);
  assign align_step = align_cycle && steps_remaining != 2'd0;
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

  assign sample_ready = !flush && count <= 7'(APPEND_LIMIT);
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

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      count <= '0;
    end else begin
      count <= count + (append ? 7'd8 : 7'd0) - 7'(pop);
    end
  end

  assign window = buffer[WINDOW_TAPS-1:0];

  // Step through the symbol and alignment cycles. A cycle that waits for
  // samples during the alignment counts as an idle cycle at that boundary.
  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      running <= 1'b0;
      running_index <= '0;
      idled_here <= 1'b0;
      idled_previous <= 1'b0;
      first_of_run <= 1'b1;
      align_remaining <= '0;
      steps_remaining <= '0;
      parity <= 1'b0;
      in_run <= 1'b0;
    end else begin
      if (symbol_start) begin
        running <= 1'b1;
        running_index <= 3'd1;
        idled_previous <= idled_here;
        idled_here <= 1'b0;
        first_of_run <= 1'b0;
        parity <= !parity;
        in_run <= 1'b1;
      end else if (running && running_index == 3'(CYCLES_PER_SYMBOL - 1)) begin
        running <= 1'b0;
        if (align_request) begin
          align_remaining <= align_cycles;
          steps_remaining <= align_steps;
        end
      end else if (running) begin
        running_index <= running_index + 3'd1;
      end

      if (align_cycle) begin
        align_remaining <= align_remaining - 3'd1;
        first_of_run <= 1'b1;
        in_run <= 1'b0;
        if (steps_remaining != 2'd0) begin
          steps_remaining <= steps_remaining - 2'd1;
        end
      end

      if (idle) begin
        idled_here <= 1'b1;
      end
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
