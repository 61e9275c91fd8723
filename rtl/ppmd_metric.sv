// Soft metric
module ppmd_metric
  import ppmd_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            flush,
  input  logic                            scan_en,
  input  logic [7:0]                      metric_gain,
  input  logic [7:0]                      base_in_use,
  input  logic                            out_valid,
  input  logic [2:0]                      out_group,
  input  logic                            out_framed,
  input  logic [SLOTS_PER_CYCLE-1:0][7:0] out_strobe,
  output logic [127:0]                    symbol_data,
  output logic                            symbol_valid
);

  localparam int LAST_GROUP = 16 / SLOTS_PER_CYCLE - 1;

  // Precompute base * gain from the symbol's base, and hold it and the gain
  // past the start of the next symbol, so that one symbol sees one gain.
  logic        data_group;
  logic [15:0] offset_in_use;
  logic [7:0]  gain_in_use;
  logic [15:0] offset_held;
  logic [7:0]  gain_held;
  logic [15:0] offset;
  logic [7:0]  gain;
  logic        held_clk;

  assign data_group = out_valid && out_group <= 3'(LAST_GROUP);

  always_ff @(posedge core_clk) begin
    offset_in_use <= 16'(base_in_use) * 16'(metric_gain);
    gain_in_use <= metric_gain;
  end

  ppmd_clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (data_group && out_group == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    offset_held <= offset_in_use;
    gain_held <= gain_in_use;
  end

  assign offset = out_group == 3'd0 ? offset_in_use : offset_held;
  assign gain = out_group == 3'd0 ? gain_in_use : gain_held;

  // Scale each slot, then clamp in the next cycle. The metric feeds only the
  // symbol buffer, so the extra stage costs no loop latency.
  logic signed [SLOTS_PER_CYCLE-1:0][13:0] scaled;
  logic                                    scaled_valid;
  logic [2:0]                              scaled_group;
  logic                                    scaled_framed;

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < SLOTS_PER_CYCLE; k++) begin
      scaled[k] <= 14'(($signed(18'(out_strobe[k]) * 18'(gain)) - $signed(18'(offset))) >>> 4);
    end
    scaled_group <= out_group;
    scaled_framed <= out_framed;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= data_group;
    end
  end

  logic [SLOTS_PER_CYCLE-1:0][7:0] metric;

  always_comb begin
    for (int k = 0; k < SLOTS_PER_CYCLE; k++) begin
      if ($signed(scaled[k]) < 0) begin
        metric[k] = 8'd0;
      end else if ($signed(scaled[k]) > 14'sd255) begin
        metric[k] = 8'd255;
      end else begin
        metric[k] = 8'(scaled[k]);
      end
    end
  end

  // assemble the symbol, slot k in bits 8k + 7 to 8k
  for (genvar g = 0; g <= LAST_GROUP; g++) begin : gen_group
    logic                            group_clk;
    logic [SLOTS_PER_CYCLE-1:0][7:0] group_metric;

    ppmd_clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (scaled_valid && scaled_group == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_metric <= metric;
    end

    assign symbol_data[32*g +: 32] = group_metric;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      symbol_valid <= 1'b0;
    end else begin
      symbol_valid <= scaled_valid && scaled_group == 3'(LAST_GROUP) && scaled_framed;
    end
  end

endmodule
