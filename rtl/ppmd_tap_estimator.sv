// Tail tap and background estimator
module ppmd_tap_estimator
  import ppmd_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic             flush,
  input  logic             scan_en,
  input  logic             symbol_start,
  input  logic             symbol_parity,
  input  logic             out_valid,
  input  logic [2:0]       out_group,
  input  logic             out_framed,
  input  logic             out_parity,
  input  logic [19:0][7:0] out_store,
  input  logic [3:0]       decision,
  output logic [7:0][7:0]  taps,
  output logic [7:0][7:0]  taps_in_use,
  output logic [7:0]       base_in_use,
  output logic [15:0]      baseline,
  output logic             store_full
);

  localparam int WINDOW_STRIDE = 8;

  // form the record of a symbol once its last group is equalized
  logic         record_now;
  logic [159:0] store_bits;
  logic [63:0]  pulse_window;

  assign record_now = out_valid && out_group == 3'd4 && out_framed;
  assign store_bits = out_store;

  always_comb begin
    pulse_window = '0;
    for (int d = 0; d <= 12; d++) begin
      if (decision == 4'(d)) begin
        pulse_window = store_bits[8*d +: 8*WINDOW_STRIDE];
      end
    end
  end

  logic [1:0]       record_filled;
  logic [1:0]       record_store;
  logic [1:0]       record_background;
  logic [1:0][63:0] record_window;
  logic [1:0][7:0]  record_s19;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      record_filled <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (record_now && out_parity == 1'(p)) begin
          record_filled[p] <= 1'b1;
        end else if (symbol_start && symbol_parity == 1'(p)) begin
          record_filled[p] <= 1'b0;
        end
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_record
    logic        record_clk;
    logic        store_held;
    logic        background_held;
    logic [63:0] window_held;
    logic [7:0]  s19_held;

    ppmd_clock_gate u_record_gate (
      .clk         (core_clk),
      .enable      (record_now && out_parity == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      store_held <= decision <= 4'd12;
      background_held <= decision <= 4'd11;
      window_held <= pulse_window;
      s19_held <= out_store[19];
    end

    assign record_store[p] = store_held;
    assign record_background[p] = background_held;
    assign record_window[p] = window_held;
    assign record_s19[p] = s19_held;
  end

  // take the record of symbol j when symbol j + 2 starts
  logic take;
  logic write_window;
  logic add_window;

  assign take = symbol_start && record_filled[symbol_parity];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_window <= 1'b0;
      add_window <= 1'b0;
    end else begin
      write_window <= take && record_store[symbol_parity];
      add_window <= write_window;
    end
  end

  // Hold the taken window for the write and the add after it, so that the
  // sums start at a register rather than at a parity select. The record of
  // that parity is not written again until the next symbol of the parity ends.
  logic [63:0] write_data;
  logic        taken_clk;

  ppmd_clock_gate u_taken_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    write_data <= record_window[symbol_parity];
  end

  // pulse store: read the oldest window, then write the new one in its place
  logic [9:0]       window_count;
  logic             read_window;
  logic [3:0][63:0] read_data;
  logic [63:0]      oldest;

  assign read_window = take && record_store[symbol_parity] && store_full;

  logic [3:0]       bank_enable;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = (read_window || write_window) && window_count[9:8] == 2'(b);
    end
  end

  ppmd_sram_256x64 store0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (write_window),
    .address    (window_count[7:0]),
    .write_data (write_data),
    .read_data  (read_data[0]),
    .scan_en    (scan_en)
  );

  ppmd_sram_256x64 store1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (write_window),
    .address    (window_count[7:0]),
    .write_data (write_data),
    .read_data  (read_data[1]),
    .scan_en    (scan_en)
  );

  ppmd_sram_256x64 store2 (
    .clk        (core_clk),
    .enable     (bank_enable[2]),
    .write      (write_window),
    .address    (window_count[7:0]),
    .write_data (write_data),
    .read_data  (read_data[2]),
    .scan_en    (scan_en)
  );

  ppmd_sram_256x64 store3 (
    .clk        (core_clk),
    .enable     (bank_enable[3]),
    .write      (write_window),
    .address    (window_count[7:0]),
    .write_data (write_data),
    .read_data  (read_data[3]),
    .scan_en    (scan_en)
  );

  assign oldest = read_data[window_count[9:8]];

  // add up the stored windows
  logic [7:0][17:0] sums;
  logic             sums_clk;

  ppmd_clock_gate u_sums_gate (
    .clk         (core_clk),
    .enable      (add_window || core_reset),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    if (core_reset) begin
      sums <= '0;
      window_count <= '0;
      store_full <= 1'b0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        sums[j] <= sums[j] + 18'(write_data[8*j +: 8]) - (store_full ? 18'(oldest[8*j +: 8]) : 18'd0);
      end
      window_count <= window_count + 10'd1;
      if (window_count == 10'd1023) begin
        store_full <= 1'b1;
      end
    end
  end

  // follow the background level in s19 of records with the pulse in slots 0 to 11
  logic [15:0]        level;
  logic signed [16:0] level_difference;
  logic signed [16:0] level_step;
  logic               level_clk;

  assign level_difference = $signed(17'({record_s19[symbol_parity], 8'd0})) - $signed(17'(level));
  assign level_step = level_difference >>> 6;

  ppmd_clock_gate u_level_gate (
    .clk         (core_clk),
    .enable      ((take && record_background[symbol_parity]) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    if (core_reset) begin
      level <= '0;
    end else begin
      level <= 16'($signed(17'(level)) + level_step);
    end
  end

  assign baseline = level;

  // take the taps from the sums less the background
  logic [7:0] base;

  assign base = 8'((17'(level) + 17'd128) >> 8);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [7:0] mean;
      mean = 8'(sums[j] >> 10);
      if (store_full && mean > base) begin
        taps[j] = mean - base;
      end else begin
        taps[j] = '0;
      end
    end
  end

  // hold the taps and base that a symbol uses from its start
  logic use_clk;

  ppmd_clock_gate u_use_gate (
    .clk         (core_clk),
    .enable      (symbol_start || core_reset),
    .test_enable (scan_en),
    .gated_clk   (use_clk)
  );

  always_ff @(posedge use_clk) begin
    if (core_reset) begin
      taps_in_use <= '0;
      base_in_use <= '0;
    end else begin
      taps_in_use <= taps;
      base_in_use <= base;
    end
  end

  // check that no record is overwritten before it is taken
  always_ff @(posedge core_clk) begin
    if (!core_reset && !flush && record_now) begin
      assert (!record_filled[out_parity])
        else $error("pulse record of parity %0d overwritten", out_parity);
    end
  end

endmodule
