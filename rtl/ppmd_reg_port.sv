// Register port handshake

module ppmd_reg_port (
  input  logic        hk_clk,
  input  logic        hk_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // Core acknowledge seen from hk_clk
  logic core_ack;
  logic ack_hk;

  ppmd_sync u_ack_sync (
    .clk(hk_clk),
    .reset(hk_reset),
    .d(core_ack),
    .q(ack_hk)
  );

  // Four-phase handshake, hk side
  logic request_level;
  logic take;
  logic finish;

  assign take = reg_req && !request_level && !reg_ack && !ack_hk;
  assign finish = request_level && !reg_ack && ack_hk;

  always_ff @(posedge hk_clk) begin
    if (hk_reset) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request_level <= 1'b1;
      end else if (request_level && reg_ack && !reg_req) begin
        request_level <= 1'b0;
      end

      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!request_level && reg_ack && !ack_hk) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held request, stable while the core side uses it
  logic held_clk;

  ppmd_clock_gate u_held_gate (
    .clk(hk_clk),
    .enable(take || hk_reset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (hk_reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_write_data <= '0;
    end else begin
      access_write <= reg_write;
      access_address <= reg_addr;
      access_write_data <= reg_wdata;
    end
  end

  // hk reset and request seen from core_clk
  logic hk_reset_core;
  logic request_core;

  ppmd_sync u_port_reset_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d(hk_reset),
    .q(hk_reset_core)
  );

  ppmd_sync u_request_sync (
    .clk(core_clk),
    .reset(hk_reset_core),
    .d(request_level),
    .q(request_core)
  );

  // Perform each request once, and only out of core reset
  // The acknowledge and the held read data ignore the core reset, so an
  // access that the core has acknowledged completes with the value read.
  logic access_open;

  assign access_open = request_core && !core_ack && !hk_reset_core;
  assign access_valid = access_open && !core_reset;

  always_ff @(posedge core_clk) begin
    if (hk_reset_core) begin
      core_ack <= 1'b0;
    end else if (access_valid) begin
      core_ack <= 1'b1;
    end else if (!request_core) begin
      core_ack <= 1'b0;
    end
  end

  logic [31:0] read_data_held;
  logic        read_clk;

  // Load the read data at every edge at which the acknowledge can rise
  // The core reset asserts asynchronously and is left out here, so the
  // acknowledge and this load can never take it at different edges.
  ppmd_clock_gate u_read_gate (
    .clk(core_clk),
    .enable((access_open && !access_write) || hk_reset_core),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (hk_reset_core) begin
      read_data_held <= '0;
    end else begin
      read_data_held <= access_read_data;
    end
  end

  // Read data at the port
  logic rdata_clk;

  ppmd_clock_gate u_rdata_gate (
    .clk(hk_clk),
    .enable((finish && !access_write) || hk_reset),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (hk_reset) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data_held;
    end
  end

endmodule
