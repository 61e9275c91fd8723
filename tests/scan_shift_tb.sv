// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int MAX_CYCLES = 65536;

  // ports
  logic core_clk;
  logic hk_clk;
  logic [3:0] lane_clk;
  logic [127:0] sm_data;
  logic sm_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // patterns and trace
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_path;
  string trace_path;
  int cycles = 0;
  int trace;
  logic [CHAINS-1:0] last;

  // Every domain shifts at 100 MHz. The rising edges are staggered by 0.5 ns
  // in chain order (core, lanes 0 to 3, hk), so that a chain that passes into
  // a domain with a later edge loses a bit.
  logic [5:0] clocks = '0;
  for (genvar domain = 0; domain < 6; domain++) begin : clock_source
    initial begin
      #(1.0 + 0.5 * domain);
      forever begin
        clocks[domain] = 1'b1;
        #5.0;
        clocks[domain] = 1'b0;
        #5.0;
      end
    end
  end
  assign core_clk = clocks[0];
  assign lane_clk = clocks[4:1];
  assign hk_clk = clocks[5];

  ppmd dut (
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(1'b1),
    .lane0_data(32'h0),
    .lane0_valid(1'b0),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(1'b1),
    .lane1_data(32'h0),
    .lane1_valid(1'b0),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(1'b1),
    .lane2_data(32'h0),
    .lane2_valid(1'b0),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(1'b1),
    .lane3_data(32'h0),
    .lane3_valid(1'b0),
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .sm_data(sm_data),
    .sm_valid(sm_valid),
    .sm_ready(1'b0),
    .hk_clk(hk_clk),
    .hk_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'h00),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift: sample every scan_out and present the next scan_in bits 7 ns into
  // each cycle, after the last rising edge
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_path) || !$value$plusargs("trace=%s", trace_path) ||
        !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("FAIL give +patterns=FILE +trace=FILE +cycles=N (1 to %0d)", MAX_CYCLES);
      $finish;
    end
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) pattern[cycle] = 'x;
    $readmemb(pattern_path, pattern, 0, cycles - 1);

    // Icarus misreads $isunknown of a memory word, so the word is copied first.
    last = pattern[cycles - 1];
    if ($isunknown(last)) begin
      $display("FAIL %s holds fewer than %0d patterns", pattern_path, cycles);
      $finish;
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("FAIL cannot write %s", trace_path);
      $finish;
    end
    #7.0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 500 == 0) begin
        $display("shift cycle %0d of %0d", cycle, cycles);
        $fflush();
      end
      #10.0;
    end
    $fclose(trace);
    $display("SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
