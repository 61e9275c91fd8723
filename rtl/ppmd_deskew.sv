// Lane deskew on alignment markers

module ppmd_deskew
  import ppmd_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             flush,
  input  logic [12:0]      am_period,
  input  logic [3:0][31:0] lane_word,
  input  logic [3:0]       lane_available,
  input  logic [3:0]       lane_in_reset,
  output logic [3:0]       lane_read,
  output logic [127:0]     set_data,
  output logic             set_valid,
  input  logic             set_ready,
  output logic             locked,
  output logic             lock_lost
);

  // Marker at each lane head
  logic [3:0] is_marker;
  logic [3:0] holding;
  logic       all_holding;
  logic       all_available;
  logic       any_in_reset;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_marker
    assign is_marker[lane] = lane_word[lane] == (MARKER_BASE | 32'(lane));
  end

  assign holding = lane_available & is_marker;
  assign all_holding = &holding;
  assign all_available = &lane_available;
  assign any_in_reset = |lane_in_reset;

  // Discard up to the marker in search, and give up a marker held too long
  // A lane gives up its marker AM_PERIOD core cycles (the register's value, read
  // at once), at most DESKEW_HOLD_CYCLES, after the marker reached the head of its
  // buffer. That outlasts the allowed skew, so the last lane still finds the others
  // holding the same marker, and ends before a lagging lane holds its next marker.
  // A hold that a write has already outrun ends at once: the count is compared with
  // the limit by order, not equality, so it never runs on past a lowered limit.
  // Limpkin-PPMD specification, Deskew and reassembly: when search fills a buffer.
  logic [4:0]      hold_last;
  logic [3:0][4:0] hold_count;
  logic [3:0]      hold_over;
  logic [3:0]      search_read;
  logic            flush_wait;
  logic            gain;

  assign hold_last = am_period < 13'(DESKEW_HOLD_CYCLES) ? 5'(am_period - 13'd1)
                                                         : 5'(DESKEW_HOLD_CYCLES - 1);

  for (genvar lane = 0; lane < 4; lane++) begin : gen_hold
    assign hold_over[lane] = hold_count[lane] >= hold_last;

    always_ff @(posedge core_clk) begin
      if (core_reset || locked || !holding[lane] || lane_read[lane]) begin
        hold_count[lane] <= '0;
      end else begin
        hold_count[lane] <= hold_count[lane] + 5'd1;
      end
    end
  end

  assign search_read = lane_available & (~is_marker | hold_over | {4{all_holding}});
  assign gain = !locked && !flush_wait && all_holding && !any_in_reset;

  // Read whole word sets in lock, and check each dropped marker set a cycle later
  logic marker_due;
  logic check_pending;
  logic markers_good;
  logic set_possible;
  logic data_read;
  logic marker_drop;
  logic lose;

  assign set_possible = locked && all_available && !check_pending && !any_in_reset;
  assign set_valid = set_possible && !marker_due;
  assign marker_drop = set_possible && marker_due;
  assign data_read = set_valid && set_ready;
  assign set_data = lane_word;
  assign lose = locked && (any_in_reset || (check_pending && !markers_good));

  assign lane_read = locked ? {4{data_read || marker_drop}} : search_read;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      locked <= 1'b0;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= lose;
      if (gain) begin
        locked <= 1'b1;
      end else if (lose) begin
        locked <= 1'b0;
      end
    end
  end

  // Search on after a loss, but lock again only once the core has flushed
  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      flush_wait <= 1'b0;
    end else if (lose) begin
      flush_wait <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !locked) begin
      check_pending <= 1'b0;
      markers_good <= 1'b0;
    end else begin
      check_pending <= marker_drop;
      if (marker_drop) begin
        markers_good <= &is_marker;
      end
    end
  end

  // Marker period, taken when lock is gained
  logic [12:0] period_minus_one;
  logic        period_clk;

  ppmd_clock_gate u_period_gate (
    .clk(core_clk),
    .enable(gain || core_reset),
    .test_enable(scan_en),
    .gated_clk(period_clk)
  );

  always_ff @(posedge period_clk) begin
    if (core_reset) begin
      period_minus_one <= AM_PERIOD_RESET - 13'd1;
    end else begin
      period_minus_one <= am_period - 13'd1;
    end
  end

  // Word sets left before the next marker
  logic [12:0] sets_left;
  logic        count_clk;

  ppmd_clock_gate u_count_gate (
    .clk(core_clk),
    .enable(gain || data_read || marker_drop || core_reset),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (core_reset) begin
      sets_left <= '0;
      marker_due <= 1'b0;
    end else if (gain) begin
      sets_left <= am_period - 13'd1;
      marker_due <= am_period == 13'd1;
    end else if (marker_drop) begin
      sets_left <= period_minus_one;
      marker_due <= period_minus_one == 13'd0;
    end else begin
      sets_left <= sets_left - 13'd1;
      marker_due <= sets_left == 13'd1;
    end
  end

  // Read only what is there
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert ((lane_read & ~lane_available) == 4'd0);
    end
  end

endmodule
