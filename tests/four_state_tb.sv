// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam int MAX_WORDS = 65536;
  localparam int ACCESS_LIMIT = 40;
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] STATUS = 8'h08;
  localparam logic [7:0] STEP_NOW = 8'h0C;

  // ports
  logic core_clk = 1'b0;
  logic hk_clk = 1'b0;
  logic [3:0] lane_clk = 4'b0000;
  logic core_rst_n = 1'b0;
  logic hk_rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;
  logic [31:0] lane_data [4];
  logic [3:0] lane_valid = 4'b0000;
  logic [127:0] sm_data;
  logic sm_valid;
  logic sm_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [12:0] scan_in = 13'h0;
  logic [12:0] scan_out;

  // bookkeeping
  string case_folder = "tests/cases/markers";
  logic [32:0] words [4 * MAX_WORDS];
  int word_total = 0;
  int word_index [4] = '{0, 0, 0, 0};
  bit playing = 0;
  bit watching = 0;
  bit reading = 0;
  int checks = 0;
  int unknown = 0;
  int unknown_by_signal [4] = '{0, 0, 0, 0};
  string signal_names [4] = '{"sm_valid", "scan_out", "reg_ack", "reg_rdata"};
  int errors = 0;
  int symbols = 0;
  int unknown_symbols = 0;

  // clocks: core 1.0 ns, lanes 2.0 ns at their own phases, hk 10 ns
  always #0.5 core_clk = !core_clk;
  initial begin
    #0.25;
    forever #5.0 hk_clk = !hk_clk;
  end
  for (genvar lane = 0; lane < 4; lane++) begin : lane_clock
    initial begin
      #(0.3 + 0.4 * lane);
      forever #1.0 lane_clk[lane] = !lane_clk[lane];
    end
  end

  ppmd dut (
    .lane0_clk(lane_clk[0]),
    .lane0_rst_n(lane_rst_n[0]),
    .lane0_data(lane_data[0]),
    .lane0_valid(lane_valid[0]),
    .lane1_clk(lane_clk[1]),
    .lane1_rst_n(lane_rst_n[1]),
    .lane1_data(lane_data[1]),
    .lane1_valid(lane_valid[1]),
    .lane2_clk(lane_clk[2]),
    .lane2_rst_n(lane_rst_n[2]),
    .lane2_data(lane_data[2]),
    .lane2_valid(lane_valid[2]),
    .lane3_clk(lane_clk[3]),
    .lane3_rst_n(lane_rst_n[3]),
    .lane3_data(lane_data[3]),
    .lane3_valid(lane_valid[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .sm_data(sm_data),
    .sm_valid(sm_valid),
    .sm_ready(sm_ready),
    .hk_clk(hk_clk),
    .hk_rst_n(hk_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // print at once, so that the run shows its progress through a pipe
  task automatic say(input string line);
    $display("%s", line);
    $fflush();
  endtask

  // count unknown outputs, and report the first of each
  task automatic unknown_seen(input int signal, input string value);
    unknown++;
    if (unknown_by_signal[signal] == 0) say($sformatf("FAIL %0.1f ns: %s is %s", $realtime, signal_names[signal], value));
    unknown_by_signal[signal]++;
  endtask

  // core-side outputs
  always @(negedge core_clk) begin
    if (watching) begin
      checks++;
      if ($isunknown(sm_valid)) unknown_seen(0, $sformatf("%b", sm_valid));
      if ($isunknown(scan_out)) unknown_seen(1, $sformatf("%b", scan_out));
      if (sm_valid === 1'b1 && sm_ready) begin
        symbols++;
        if ($isunknown(sm_data)) unknown_symbols++;
      end
    end
  end

  // hk-side outputs
  always @(negedge hk_clk) begin
    if (watching) begin
      checks++;
      if ($isunknown(reg_ack)) unknown_seen(2, $sformatf("%b", reg_ack));
      if (reading && reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown_seen(3, $sformatf("%h", reg_rdata));
    end
  end

  // lane words from the case files, one a lane cycle while playing
  for (genvar lane = 0; lane < 4; lane++) begin : lane_source
    always @(negedge lane_clk[lane]) begin
      if (playing && word_index[lane] < word_total) begin
        lane_valid[lane] <= words[lane * MAX_WORDS + word_index[lane]][32];
        lane_data[lane] <= words[lane * MAX_WORDS + word_index[lane]][31:0];
        word_index[lane] <= word_index[lane] + 1;
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_data[lane] <= 32'h0;
      end
    end
  end

  // Start a read, optionally in the same hk cycle as a reset release, and
  // check the acknowledge and the data it returns.
  task automatic read_register(input logic [7:0] address, input string after);
    int cycles;
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACCESS_LIMIT) begin
      @(negedge hk_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      say($sformatf("FAIL read of %02x after %s: no acknowledge in %0d hk cycles (reg_ack %b)", address, after, cycles, reg_ack));
      errors++;
    end else begin
      reading = 1;
      say($sformatf("read %02x after %s: %08x in %0d hk cycles", address, after, reg_rdata, cycles));
    end
    reg_req = 1'b0;
    cycles = 0;
    while (reg_ack !== 1'b0 && cycles < ACCESS_LIMIT) begin
      @(negedge hk_clk);
      cycles++;
    end
    if (reg_ack !== 1'b0) begin
      say($sformatf("FAIL read of %02x after %s: reg_ack stays %b", address, after, reg_ack));
      errors++;
    end
    reading = 0;
  endtask

  // Assert a reset at a time that is on no clock edge, hold it for 20 cycles of
  // its clock, and release it off the edge too. Lanes are 0 to 3, the core 4
  // and hk 5.
  task automatic pulse_reset(input int domain, input real period_ns);
    string name;
    if (domain < 4) name = $sformatf("lane%0d_rst_n", domain);
    else if (domain == 4) name = "core_rst_n";
    else name = "hk_rst_n";
    #(0.37 * period_ns);
    say($sformatf("%0.1f ns: %s asserted", $realtime, name));
    if (domain < 4) lane_rst_n[domain] = 1'b0;
    else if (domain == 4) core_rst_n = 1'b0;
    else hk_rst_n = 1'b0;
    #(20.13 * period_ns);
    if (domain < 4) lane_rst_n[domain] = 1'b1;
    else if (domain == 4) core_rst_n = 1'b1;
    else hk_rst_n = 1'b1;
    say($sformatf("%0.1f ns: %s released", $realtime, name));
  endtask

  // load the lane words
  initial begin
    int handle;
    int count;
    logic [32:0] word;

    void'($value$plusargs("case=%s", case_folder));
    for (int lane = 0; lane < 4; lane++) begin
      lane_data[lane] = 32'h0;
      handle = $fopen($sformatf("%s/lane%0d.hex", case_folder, lane), "r");
      count = 0;
      while (handle != 0 && count < MAX_WORDS && $fscanf(handle, "%h\n", word) == 1) begin
        words[lane * MAX_WORDS + count] = word;
        count++;
      end
      if (handle != 0) $fclose(handle);
      if (count == 0 || (lane > 0 && count != word_total)) begin
        say($sformatf("FAIL %s/lane%0d.hex holds %0d words", case_folder, lane, count));
        $finish;
      end
      word_total = count;
    end
  end

  // sequence
  initial begin
    say($sformatf("case %s", case_folder));

    // Power-on: every reset low from time zero. A build with NO_CORE_RESET
    // leaves the core reset unapplied, which must show as unknown outputs.
`ifdef NO_CORE_RESET
    core_rst_n = 1'b1;
    say("core_rst_n is left unapplied");
`endif
    #200.3;
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    @(negedge hk_clk);
    hk_rst_n = 1'b1;
    say($sformatf("%0.1f ns: power-on resets released", $realtime));
    repeat (4) @(negedge hk_clk);
    watching = 1;
    read_register(ID, "power-on reset");
    read_register(STEP_NOW, "power-on reset");

    // traffic
    playing = 1;
    say($sformatf("%0.1f ns: lanes playing %0d words", $realtime, word_total));
    #1500.0;
    read_register(STATUS, "lock");

    // core reset in mid-traffic, then a read in the first cycle after it
    pulse_reset(4, 1.0);
    @(negedge hk_clk);
    read_register(STATUS, "core reset");
    #500.0;

    // hk reset, with a request raised as it ends
    @(negedge hk_clk);
    pulse_reset(5, 10.0);
    read_register(ID, "hk reset");
    #300.0;

    // each lane reset alone
    for (int lane = 0; lane < 4; lane++) begin
      pulse_reset(lane, 2.0);
      #400.0;
      read_register(STATUS, $sformatf("lane%0d reset", lane));
    end

    // every reset together, as at power-on but from a running state
    core_rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    hk_rst_n = 1'b0;
    say($sformatf("%0.1f ns: all resets asserted", $realtime));
    #200.3;
    core_rst_n = 1'b1;
    lane_rst_n = 4'b1111;
    hk_rst_n = 1'b1;
    say($sformatf("%0.1f ns: all resets released", $realtime));
    read_register(ID, "all resets");
    #500.0;

    // result
    say($sformatf("%0d output checks, %0d unknown, %0d access errors", checks, unknown, errors));
    for (int signal = 0; signal < 4; signal++)
      if (unknown_by_signal[signal] > 0) say($sformatf("%s unknown in %0d checks", signal_names[signal], unknown_by_signal[signal]));
    say($sformatf("%0d symbols taken, %0d with unknown sm_data", symbols, unknown_symbols));
    if (unknown == 0 && unknown_symbols == 0 && errors == 0 && checks > 0) say("FOUR-STATE PASS");
    else say("FOUR-STATE FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #100000.0;
    say($sformatf("FAIL watchdog at %0.1f ns", $realtime));
    say("FOUR-STATE FAIL");
    $finish;
  end

endmodule
