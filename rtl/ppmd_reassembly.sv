// Word set to sample reassembly

module ppmd_reassembly (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         locked,
  input  logic [127:0] set_data,
  input  logic         set_valid,
  output logic         set_ready,
  output logic [63:0]  sample_data,
  output logic         sample_valid,
  input  logic         sample_ready
);

  // Queue of three halves, head first
  // The third half lets set_ready come from a flop and still pass one set
  // every two cycles with no bubble.
  logic [1:0]  count;
  logic [63:0] second;
  logic [63:0] third;
  logic        pop;
  logic        push;

  assign sample_valid = count != 2'd0;
  assign pop = sample_valid && sample_ready;
  assign push = set_valid && set_ready;

  // Half loads
  logic head_load;
  logic second_load;
  logic third_load;
  logic push_to_head;

  assign push_to_head = push && (count == 2'd0 || pop);
  assign head_load = push_to_head || (pop && count[1]);
  assign second_load = push || (pop && count == 2'd3);
  assign third_load = push && !push_to_head;

  logic head_clk;
  logic second_clk;
  logic third_clk;

  ppmd_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  ppmd_clock_gate u_second_gate (
    .clk(core_clk),
    .enable(second_load),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  ppmd_clock_gate u_third_gate (
    .clk(core_clk),
    .enable(third_load),
    .test_enable(scan_en),
    .gated_clk(third_clk)
  );

  always_ff @(posedge head_clk) begin
    if (push_to_head) begin
      sample_data <= set_data[63:0];
    end else begin
      sample_data <= second;
    end
  end

  always_ff @(posedge second_clk) begin
    if (push_to_head) begin
      second <= set_data[127:64];
    end else if (push) begin
      second <= set_data[63:0];
    end else begin
      second <= third;
    end
  end

  always_ff @(posedge third_clk) begin
    third <= set_data[127:64];
  end

  // Occupancy, dropped when lock ends
  logic [1:0] count_next;

  assign count_next = count - {1'b0, pop} + {push, 1'b0};

  always_ff @(posedge core_clk) begin
    if (core_reset || !locked) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !locked) begin
      set_ready <= 1'b0;
    end else begin
      set_ready <= !count_next[1];
    end
  end

  // A set is taken only with room for both halves
  always_ff @(posedge core_clk) begin
    if (!core_reset && locked) begin
      assert (!push || !count[1]);
    end
  end

endmodule
