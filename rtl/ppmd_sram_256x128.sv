// 256x128 SRAM wrapper

module ppmd_sram_256x128 (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,
  input  logic         scan_en
);

  logic [127:0] macro_data;
  logic         read_pending;
  logic         read_clk;

  fakeram_256x128 u_sram (
    .clk(clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  // Track a read into the next cycle
  always_ff @(posedge clk) begin
    read_pending <= enable && !write;
  end

  // Capture the macro output, valid only in the cycle after the read
  ppmd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
