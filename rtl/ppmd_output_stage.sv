// Soft metric output skid buffer

module ppmd_output_stage (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [127:0] sm_data,
  output logic         sm_valid,
  input  logic         sm_ready
);

  // Transfers
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         take_in;
  logic         take_out;
  logic         main_open;

  assign take_in = in_valid && in_ready;
  assign take_out = sm_valid && sm_ready;
  assign main_open = !sm_valid || take_out;

  // Main entry drives the port, the skid entry catches a symbol while it waits
  logic main_load;
  logic skid_load;

  assign main_load = main_open && (skid_valid || take_in);
  assign skid_load = take_in && !main_open;

  logic main_clk;
  logic skid_clk;

  ppmd_clock_gate u_main_gate (
    .clk(core_clk),
    .enable(main_load),
    .test_enable(scan_en),
    .gated_clk(main_clk)
  );

  ppmd_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      sm_data <= skid_data;
    end else begin
      sm_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // Entry flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sm_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_open) begin
        sm_valid <= skid_valid || take_in;
      end

      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (main_open) begin
        skid_valid <= 1'b0;
      end

      in_ready <= !(skid_load || (skid_valid && !main_open));
    end
  end

endmodule
