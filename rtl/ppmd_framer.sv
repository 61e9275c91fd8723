// Frame search and alignment
module ppmd_framer
  import ppmd_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            flush,
  input  logic                            scan_en,
  input  logic [3:0]                      frame_log2,
  input  logic                            symbol_start,
  output logic                            start_framed,
  output logic                            start_discard,
  output logic                            start_accumulate,
  output logic                            start_last,
  input  logic                            slot_valid,
  input  logic [2:0]                      slot_group,
  input  logic                            slot_accumulate,
  input  logic                            slot_last,
  input  logic [SLOTS_PER_CYCLE-1:0][7:0] strobe,
  output logic                            align_request,
  output logic [2:0]                      align_cycles,
  output logic [1:0]                      align_steps,
  output logic                            frame_locked,
  output logic [4:0]                      frame_offset
);

  localparam int LABELS = 20;
  localparam int GROUPS = LABELS / SLOTS_PER_CYCLE;

  // count symbols since the restart
  logic [3:0]  search_log2;
  logic [15:0] symbols;
  logic [16:0] started;

  assign symbols = 16'd1 << search_log2;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      search_log2 <= frame_log2;
      started <= '0;
    end else if (symbol_start && started != 17'(symbols) + 17'd3) begin
      started <= started + 17'd1;
    end
  end

  assign start_accumulate = started < 17'(symbols);
  assign start_last = started == 17'(symbols) - 17'd1;
  assign start_discard = started == 17'(symbols) || started == 17'(symbols) + 17'd1;
  assign start_framed = started >= 17'(symbols) + 17'd2;
  assign align_request = started == 17'(symbols) + 17'd2;
  assign frame_locked = started == 17'(symbols) + 17'd3;

  // add up the group
  logic [3:0][9:0] prefix;
  logic [3:0][9:0] suffix;

  assign prefix[0] = 10'(strobe[0]);
  assign prefix[1] = prefix[0] + 10'(strobe[1]);
  assign prefix[2] = prefix[1] + 10'(strobe[2]);
  assign prefix[3] = prefix[2] + 10'(strobe[3]);
  assign suffix[3] = 10'(strobe[3]);
  assign suffix[2] = suffix[3] + 10'(strobe[2]);
  assign suffix[1] = suffix[2] + 10'(strobe[1]);
  assign suffix[0] = suffix[1] + 10'(strobe[0]);

  // window energies: window g covers labels g to g + 3, mod 20
  logic [LABELS-1:0][19:0] energy;
  logic [LABELS-1:0][9:0]  energy_add;
  logic [2:0]              previous_group;

  assign previous_group = slot_group == 3'd0 ? 3'(GROUPS - 1) : slot_group - 3'd1;

  always_comb begin
    for (int g = 0; g < LABELS; g++) begin
      if (3'(g / 4) == slot_group) begin
        energy_add[g] = suffix[g % 4];
      end else if (3'(g / 4) == previous_group && g % 4 != 0) begin
        energy_add[g] = prefix[g % 4 - 1];
      end else begin
        energy_add[g] = '0;
      end
    end
  end

  logic energy_clk;

  ppmd_clock_gate u_energy_gate (
    .clk         (core_clk),
    .enable      ((slot_valid && slot_accumulate) || flush || core_reset),
    .test_enable (scan_en),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    if (core_reset || flush) begin
      energy <= '0;
    end else begin
      for (int g = 0; g < LABELS; g++) begin
        energy[g] <= energy[g] + 20'(energy_add[g]);
      end
    end
  end

  // find the smallest window, lowest g on a tie, in three stages
  logic [2:0] search;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      search <= '0;
    end else begin
      search <= {search[1:0], slot_valid && slot_last && slot_group == 3'(GROUPS - 1)};
    end
  end

  logic [9:0][19:0] pair_energy;
  logic [9:0][4:0]  pair_index;
  logic [4:0][19:0] quad_energy;
  logic [4:0][4:0]  quad_index;
  logic [4:0][19:0] stage1_energy;
  logic [4:0][4:0]  stage1_index;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      if (energy[2*i+1] < energy[2*i]) begin
        pair_energy[i] = energy[2*i+1];
        pair_index[i] = 5'(2 * i + 1);
      end else begin
        pair_energy[i] = energy[2*i];
        pair_index[i] = 5'(2 * i);
      end
    end
    for (int i = 0; i < 5; i++) begin
      if (pair_energy[2*i+1] < pair_energy[2*i]) begin
        quad_energy[i] = pair_energy[2*i+1];
        quad_index[i] = pair_index[2*i+1];
      end else begin
        quad_energy[i] = pair_energy[2*i];
        quad_index[i] = pair_index[2*i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_energy <= quad_energy;
    stage1_index <= quad_index;
  end

  logic [19:0]      low_energy;
  logic [4:0]       low_index;
  logic [19:0]      high_energy;
  logic [4:0]       high_index;
  logic [1:0][19:0] stage2_energy;
  logic [1:0][4:0]  stage2_index;

  always_comb begin
    if (stage1_energy[1] < stage1_energy[0]) begin
      low_energy = stage1_energy[1];
      low_index = stage1_index[1];
    end else begin
      low_energy = stage1_energy[0];
      low_index = stage1_index[0];
    end
    if (stage1_energy[3] < stage1_energy[2]) begin
      high_energy = stage1_energy[3];
      high_index = stage1_index[3];
    end else begin
      high_energy = stage1_energy[2];
      high_index = stage1_index[2];
    end
  end

  always_ff @(posedge core_clk) begin
    if (high_energy < low_energy) begin
      stage2_energy[0] <= high_energy;
      stage2_index[0] <= high_index;
    end else begin
      stage2_energy[0] <= low_energy;
      stage2_index[0] <= low_index;
    end
    stage2_energy[1] <= stage1_energy[4];
    stage2_index[1] <= stage1_index[4];
  end

  // offset o = (g + 4) mod 20, A = q if q >= r else q + 5
  logic [4:0] best_index;
  logic [4:0] offset;
  logic [2:0] offset_quarter;
  logic [1:0] offset_remainder;
  logic [2:0] cycles;

  assign best_index = stage2_energy[1] < stage2_energy[0] ? stage2_index[1] : stage2_index[0];
  assign offset = best_index >= 5'd16 ? best_index - 5'd16 : best_index + 5'd4;
  assign offset_quarter = offset[4:2];
  assign offset_remainder = offset[1:0];
  assign cycles = offset_quarter >= 3'(offset_remainder) ? offset_quarter : offset_quarter + 3'd5;

  logic       result_clk;
  logic [4:0] result_offset;

  ppmd_clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (search[2] || core_reset),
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

  // report the offset of the last frame lock
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_offset <= '0;
    end else if (symbol_start && align_request) begin
      frame_offset <= result_offset;
    end
  end

  // check that the search ends before the alignment needs it
  logic searched;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      searched <= 1'b0;
    end else if (search[2]) begin
      searched <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset && !flush && symbol_start && started == 17'(symbols) + 17'd1) begin
      assert (searched || search != 3'd0)
        else $error("frame search not under way when the last discarded symbol starts");
    end
  end

endmodule
