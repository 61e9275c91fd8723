// Frame search, lock check and alignment
module ppmd_framer
  import ppmd_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            flush,
  input  logic                            scan_en,
  input  logic                            locked,
  input  logic [3:0]                      frame_log2,
  input  logic                            symbol_start,
  output logic                            start_framed,
  output logic                            start_discard,
  output logic                            start_accumulate,
  output logic                            start_last,
  input  logic                            slot_valid,
  input  logic [2:0]                      slot_group,
  input  logic                            slot_framed,
  input  logic                            slot_accumulate,
  input  logic                            slot_last,
  input  logic [SLOTS_PER_CYCLE-1:0][7:0] strobe,
  output logic                            align_request,
  output logic [2:0]                      align_cycles,
  output logic [1:0]                      align_steps,
  output logic                            frame_locked,
  output logic                            frame_lost,
  output logic [4:0]                      frame_offset
);

  localparam int LABELS = 20;
  localparam int GROUPS = LABELS / SLOTS_PER_CYCLE;
  localparam int COUNT_WIDTH = 11;
  localparam int CHECK_SYMBOLS = 256;
  localparam int CHECK_MARGIN = 1;
  localparam int GUARD_WINDOW = 16;

  localparam logic [1:0] PHASE_SEARCH = 2'd0;
  localparam logic [1:0] PHASE_DISCARD = 2'd1;
  localparam logic [1:0] PHASE_LOCK = 2'd2;

  logic restart;

  assign restart = core_reset || flush;

  // sequence the symbol starts
  logic [3:0]  search_log2;
  logic [15:0] symbols;
  logic [1:0]  phase;
  logic [15:0] position;
  logic [1:0]  discards_left;
  logic        drop_pending;
  logic        drop;
  logic        leaving;

  assign symbols = 16'd1 << search_log2;

  // A lock that the check drops keeps e + 1 and e + 2 framed, because both
  // may start before the result is known, and leaves at the third start.
  assign leaving = phase == PHASE_LOCK && drop_pending && position[7:0] == 8'd2;

  always_comb begin
    start_framed = 1'b0;
    start_discard = 1'b0;
    start_accumulate = 1'b0;
    start_last = 1'b0;
    case (phase)
      PHASE_SEARCH: begin
        start_accumulate = 1'b1;
        start_last = position == symbols - 16'd1;
      end
      PHASE_DISCARD: begin
        start_discard = 1'b1;
      end
      default: begin
        start_framed = !leaving;
        start_discard = leaving;
        start_accumulate = !leaving;
        start_last = !leaving && position[7:0] == 8'(CHECK_SYMBOLS - 1);
      end
    endcase
  end

  // Take FRAME_LOG2 in every cycle without deskew lock, so that the search
  // runs with the value in force when deskew gains lock, also after a flush.
  always_ff @(posedge core_clk) begin
    if (!locked) begin
      search_log2 <= frame_log2;
    end
  end

  logic position_clk;

  ppmd_clock_gate u_position_gate (
    .clk         (core_clk),
    .enable      (symbol_start || restart),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (restart) begin
      position <= '0;
    end else if (phase == PHASE_SEARCH) begin
      position <= start_last ? 16'd0 : position + 16'd1;
    end else if (phase == PHASE_LOCK) begin
      position <= leaving ? 16'd0 : {8'd0, position[7:0] + 8'd1};
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      phase <= PHASE_SEARCH;
      discards_left <= '0;
      align_request <= 1'b0;
      drop_pending <= 1'b0;
    end else if (symbol_start) begin
      align_request <= 1'b0;
      case (phase)
        PHASE_SEARCH: begin
          if (start_last) begin
            phase <= PHASE_DISCARD;
            discards_left <= 2'd2;
          end
        end
        PHASE_DISCARD: begin
          discards_left <= discards_left - 2'd1;
          if (discards_left == 2'd1) begin
            phase <= PHASE_LOCK;
            align_request <= 1'b1;
          end
        end
        default: begin
          if (leaving) begin
            phase <= PHASE_DISCARD;
            discards_left <= 2'd1;
            drop_pending <= 1'b0;
          end
        end
      endcase
    end
    if (!restart && drop) begin
      drop_pending <= 1'b1;
    end
  end

  // report lock from the first framed start until a drop or a restart
  always_ff @(posedge core_clk) begin
    if (restart) begin
      frame_locked <= 1'b0;
    end else if (drop) begin
      frame_locked <= 1'b0;
    end else if (symbol_start && align_request) begin
      frame_locked <= 1'b1;
    end
  end

  // find the largest strobe of the group, lowest label on a tie
  logic [7:0] low_value;
  logic [1:0] low_slot;
  logic [7:0] high_value;
  logic [1:0] high_slot;
  logic [7:0] group_value;
  logic [1:0] group_slot;

  always_comb begin
    if (strobe[1] > strobe[0]) begin
      low_value = strobe[1];
      low_slot = 2'd1;
    end else begin
      low_value = strobe[0];
      low_slot = 2'd0;
    end
    if (strobe[3] > strobe[2]) begin
      high_value = strobe[3];
      high_slot = 2'd3;
    end else begin
      high_value = strobe[2];
      high_slot = 2'd2;
    end
    if (high_value > low_value) begin
      group_value = high_value;
      group_slot = high_slot;
    end else begin
      group_value = low_value;
      group_slot = low_slot;
    end
  end

  // Keep the running maximum over all 20 labels with the flags of its
  // symbol. After group 4 the registers hold the hit until the next
  // symbol's group 0, which comes no earlier than the cycle that counts it.
  logic       take_group;
  logic [7:0] best_value;
  logic [4:0] best_label;
  logic       best_framed;
  logic       best_accumulate;
  logic       best_last;
  logic       best_clk;

  assign take_group = slot_group == 3'd0 || group_value > best_value;

  ppmd_clock_gate u_best_gate (
    .clk         (core_clk),
    .enable      (slot_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (take_group) begin
      best_value <= group_value;
      best_label <= {slot_group[2:0], group_slot};
    end
    best_framed <= slot_framed;
    best_accumulate <= slot_accumulate;
    best_last <= slot_last;
  end

  logic hit_valid;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= slot_valid && slot_group == 3'(GROUPS - 1);
    end
  end

  // After a drop, skip the hits of e + 1 and e + 2, which start framed but
  // belong to neither the old lock's check nor the new one.
  logic [1:0] skip_left;
  logic       counted;

  assign counted = hit_valid && best_accumulate && skip_left == 2'd0;

  always_ff @(posedge core_clk) begin
    if (restart) begin
      skip_left <= '0;
    end else if (drop) begin
      skip_left <= 2'd2;
    end else if (hit_valid && best_accumulate && skip_left != 2'd0) begin
      skip_left <= skip_left - 2'd1;
    end
  end

  // add the hit to the four windows that hold its label
  logic [LABELS-1:0] label_hit;
  logic [LABELS-1:0] window_hit;

  always_comb begin
    for (int label = 0; label < LABELS; label++) begin
      label_hit[label] = best_label == 5'(label);
    end
    for (int g = 0; g < LABELS; g++) begin
      window_hit[g] = label_hit[g] || label_hit[(g + 1) % LABELS]
                   || label_hit[(g + 2) % LABELS] || label_hit[(g + 3) % LABELS];
    end
  end

  // Clear the counts in the cycle that the tree takes them, so that the
  // first hit of the next count lands on zero.
  logic [2:0]                         evaluate;
  logic [2:0]                         evaluate_check;
  logic [LABELS-1:0][COUNT_WIDTH-1:0] counts;
  logic                               counts_clk;

  ppmd_clock_gate u_counts_gate (
    .clk         (core_clk),
    .enable      (counted || evaluate[0] || restart),
    .test_enable (scan_en),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    if (restart || evaluate[0]) begin
      counts <= '0;
    end else begin
      for (int g = 0; g < LABELS; g++) begin
        counts[g] <= counts[g] + COUNT_WIDTH'(window_hit[g]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (restart) begin
      evaluate <= '0;
    end else begin
      evaluate <= {evaluate[1:0], counted && best_last};
    end
    evaluate_check <= {evaluate_check[1:0], best_framed};
  end

  // find the smallest window, lowest g on a tie, in three stages
  logic [9:0][COUNT_WIDTH-1:0]  pair_count;
  logic [9:0][4:0]              pair_index;
  logic [4:0][COUNT_WIDTH-1:0]  quad_count;
  logic [4:0][4:0]              quad_index;
  logic [4:0][COUNT_WIDTH-1:0]  stage1_count;
  logic [4:0][4:0]              stage1_index;
  logic [COUNT_WIDTH-1:0]       stage1_limit;
  logic                         stage1_reachable;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      if (counts[2*i+1] < counts[2*i]) begin
        pair_count[i] = counts[2*i+1];
        pair_index[i] = 5'(2 * i + 1);
      end else begin
        pair_count[i] = counts[2*i];
        pair_index[i] = 5'(2 * i);
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (pair_count[2*i+1] < pair_count[2*i]) begin
        quad_count[i] = pair_count[2*i+1];
        quad_index[i] = pair_index[2*i+1];
      end else begin
        quad_count[i] = pair_count[2*i];
        quad_index[i] = pair_index[2*i];
      end
    end
  end

  // The drop test H16 >= Hmin + 1 becomes Hmin <= H16 - 1, with the
  // subtraction formed here beside the first stage.
  always_ff @(posedge core_clk) begin
    stage1_count <= quad_count;
    stage1_index <= quad_index;
    stage1_limit <= counts[GUARD_WINDOW] - COUNT_WIDTH'(CHECK_MARGIN);
    stage1_reachable <= counts[GUARD_WINDOW] >= COUNT_WIDTH'(CHECK_MARGIN);
  end

  logic [COUNT_WIDTH-1:0]      low_count;
  logic [4:0]                  low_index;
  logic [COUNT_WIDTH-1:0]      high_count;
  logic [4:0]                  high_index;
  logic [1:0][COUNT_WIDTH-1:0] stage2_count;
  logic [1:0][4:0]             stage2_index;
  logic [COUNT_WIDTH-1:0]      stage2_limit;
  logic                        stage2_reachable;

  always_comb begin
    if (stage1_count[1] < stage1_count[0]) begin
      low_count = stage1_count[1];
      low_index = stage1_index[1];
    end else begin
      low_count = stage1_count[0];
      low_index = stage1_index[0];
    end
    if (stage1_count[3] < stage1_count[2]) begin
      high_count = stage1_count[3];
      high_index = stage1_index[3];
    end else begin
      high_count = stage1_count[2];
      high_index = stage1_index[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (high_count < low_count) begin
      stage2_count[0] <= high_count;
      stage2_index[0] <= high_index;
    end else begin
      stage2_count[0] <= low_count;
      stage2_index[0] <= low_index;
    end
    stage2_count[1] <= stage1_count[4];
    stage2_index[1] <= stage1_index[4];
    stage2_limit <= stage1_limit;
    stage2_reachable <= stage1_reachable;
  end

  // offset o = (g + 4) mod 20, A = q if q >= r else q + 5
  logic [4:0] best_index;
  logic [4:0] offset;
  logic [2:0] offset_quarter;
  logic [1:0] offset_remainder;
  logic [2:0] cycles;
  logic       guard_high;

  assign best_index = stage2_count[1] < stage2_count[0] ? stage2_index[1] : stage2_index[0];
  assign offset = best_index >= 5'd16 ? best_index - 5'd16 : best_index + 5'd4;
  assign offset_quarter = offset[4:2];
  assign offset_remainder = offset[1:0];
  assign cycles = offset_quarter >= 3'(offset_remainder) ? offset_quarter : offset_quarter + 3'd5;

  // the guard window exceeds the smallest by the margin if either finalist does
  assign guard_high = stage2_reachable && (stage2_count[0] <= stage2_limit || stage2_count[1] <= stage2_limit);
  assign drop = evaluate[2] && evaluate_check[2] && guard_high;

  logic       result_clk;
  logic [4:0] result_offset;

  ppmd_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (evaluate[2] || core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (core_reset) begin
      result_offset <= '0;
      align_cycles <= '0;
      align_steps <= '0;
    end else begin
      result_offset <= offset;
      align_cycles <= cycles;
      align_steps <= offset_remainder;
    end
  end

  // Count the drop for FRAME_LOSS. A flush leaves the pulse alone, so that
  // a drop found on the last symbol before it is still counted.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_lost <= 1'b0;
    end else begin
      frame_lost <= drop;
    end
  end

  // report the offset of the last frame lock
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_offset <= '0;
    end else if (symbol_start && align_request) begin
      frame_offset <= result_offset;
    end
  end

  // check that each result comes before the sequence needs it
  logic evaluated;

  always_ff @(posedge core_clk) begin
    if (restart || (symbol_start && align_request)) begin
      evaluated <= 1'b0;
    end else if (evaluate[2]) begin
      evaluated <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!restart && symbol_start && phase == PHASE_DISCARD && discards_left == 2'd1) begin
      assert (evaluated || evaluate != 3'd0)
        else $error("frame search not under way when the last discarded symbol starts");
    end
    if (!restart && drop) begin
      assert (phase == PHASE_LOCK && !align_request && position[7:0] <= 8'd2 && !(symbol_start && position[7:0] == 8'd2))
        else $error("lock check result after symbol e + 3 started, position %0d", position[7:0]);
    end
    if (!restart && counted) begin
      assert (evaluate[0] == 1'b0)
        else $error("frame hit counted while the counts are cleared");
    end
    if (!core_reset && flush) begin
      assert (!slot_valid && !hit_valid && evaluate[1:0] == 2'd0)
        else $error("flush before the lock check of the last symbol");
    end
  end

endmodule
