// Register port core reset race testbench

`timescale 1ps / 1ps

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latched;

endmodule

module reset_race_tb;

  localparam int CORE_HALF = 500;
  localparam int HK_HALF = 5000;
  localparam int ACK_TIMEOUT = 300;

  // clocks
  logic core_clk = 1'b0;
  logic hk_clk = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;

  initial begin
    #3300;
    forever #(HK_HALF) hk_clk = !hk_clk;
  end

  // port under test
  logic        hk_reset = 1'b1;
  logic        core_reset = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  wire  [`BRANCHES-1:0] branch_early;
  logic [`BRANCHES-1:0] branch_late;

  ppmd_reg_port dut (
    .hk_clk            (hk_clk),
    .hk_reset          (hk_reset),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (1'b0),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .branch_early      (branch_early),
    .branch_late       (branch_late)
  );

  // Delay one branch of the core reset
  // The copy of the late branch is a transport delay, so a pulse shorter than
  // the delay still arrives. Every other branch follows its net at once.
  int late_branch = -1;
  int late_delay = 100;
  int lead = 50;
  logic configured = 1'b0;

  for (genvar index = 0; index < `BRANCHES; index++) begin : gen_branch
    always begin
      wait (configured);
      if (index == late_branch) begin
        branch_late[index] <= #(late_delay) branch_early[index];
      end else begin
        branch_late[index] = branch_early[index];
      end
      @(branch_early[index]);
    end
  end

  // Register file
  // A register reads 0xA5A500 and its address once written, and 0x5A5A00 and its
  // address after a core reset, so the testbench can tell which it returned.
  logic written = 1'b0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      written <= 1'b0;
    end
  end

  assign access_read_data = {written ? 16'ha5a5 : 16'h5a5a, 8'h00, access_address};

  // Read a register through the handshake
  task automatic read_register(input logic [7:0] address, output logic [31:0] data, output logic answered);
    @(posedge hk_clk);
    #1000;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = address;
    answered = 1'b0;
    for (int cycle = 0; cycle < ACK_TIMEOUT && !answered; cycle++) begin
      @(posedge hk_clk);
      #1000;
      answered = reg_ack === 1'b1;
    end
    data = reg_rdata;
    reg_req = 1'b0;
    for (int cycle = 0; cycle < ACK_TIMEOUT && reg_ack !== 1'b0; cycle++) begin
      @(posedge hk_clk);
      #1000;
    end
  endtask

  // Check one read
  string failure = "";

  task automatic check_read(input logic [7:0] address, input logic [31:0] data, input logic answered,
                            input logic [31:0] first, input logic [31:0] second);
    if (!answered) begin
      $display("read of %h: no acknowledge within %0d hk cycles", address, ACK_TIMEOUT);
      if (failure == "") failure = $sformatf("read of %h: no acknowledge", address);
    end else if (data === first || data === second) begin
      $display("read of %h: reg_rdata %h", address, data);
    end else begin
      $display("read of %h: reg_rdata %h (expected %h or %h)", address, data, first, second);
      if (failure == "") failure = $sformatf("read of %h: reg_rdata %h (expected %h or %h)", address, data, first,
                                             second);
    end
  endtask

  // Assert the core reset just ahead of the edge that performs a read
  // The edge is found from the port's own access_valid, so the testbench does not
  // depend on the port's internals. Release follows a core edge, as the reset
  // synchronizer releases it.

  task automatic reset_at_access(input logic [7:0] address);
    wait (access_valid === 1'b1 && access_address === address);
    @(negedge core_clk);
    #(CORE_HALF - lead);
    core_reset = 1'b1;
    $display("core reset asserted at %0t ps, %0d ps before the core edge that performs the read of %h",
             $time, lead, address);
    repeat (20) @(posedge core_clk);
    #20;
    core_reset = 1'b0;
  endtask

  // Test sequence
  logic [31:0] data;
  logic        answered;

  initial begin
    void'($value$plusargs("branch=%d", late_branch));
    void'($value$plusargs("delay=%d", late_delay));
    void'($value$plusargs("lead=%d", lead));
    configured = 1'b1;
    if (late_branch >= `BRANCHES) begin
      $display("RESULT FAIL branch %0d does not exist", late_branch);
      $finish;
    end

    // leave both resets
    repeat (4) @(posedge hk_clk);
    #100;
    hk_reset = 1'b0;
    repeat (4) @(posedge core_clk);
    #20;
    core_reset = 1'b0;
    repeat (8) @(posedge hk_clk);
    written = 1'b1;

    // complete a read of 0x10
    read_register(8'h10, data, answered);
    check_read(8'h10, data, answered, 32'ha5a50010, 32'ha5a50010);

    // read 0x20 with the core reset at its core edge
    fork
      reset_at_access(8'h20);
      begin
        read_register(8'h20, data, answered);
        check_read(8'h20, data, answered, 32'ha5a50020, 32'h5a5a0020);
      end
    join

    // read 0x30 after the reset
    read_register(8'h30, data, answered);
    check_read(8'h30, data, answered, 32'h5a5a0030, 32'h5a5a0030);

    if (failure == "") begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL %s", failure);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5_000_000;
    $display("RESULT FAIL simulation timed out at %0t ps", $time);
    $finish;
  end

endmodule
