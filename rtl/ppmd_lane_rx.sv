// Lane receive buffer

module ppmd_lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_mode,
  input  logic        scan_en,
  output logic [31:0] word,
  output logic        word_available,
  input  logic        word_read,
  output logic        in_reset,
  output logic        overflow
);

  // Lane reset
  logic lane_reset;

  ppmd_reset_sync u_lane_reset_sync (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .scan_mode(scan_mode),
    .reset(lane_reset)
  );

  // Core side state seen from the lane clock
  logic request;
  logic request_lane;
  logic core_reset_lane;

  ppmd_sync #(
    .WIDTH(2)
  ) u_hold_sync (
    .clk(lane_clk),
    .reset(1'b0),
    .d({request, core_reset}),
    .q({request_lane, core_reset_lane})
  );

  logic write_hold;

  assign write_hold = lane_reset || request_lane || core_reset_lane;

  // Capture the lane input
  logic [31:0] capture_data;
  logic        capture_valid;

  always_ff @(posedge lane_clk) begin
    capture_data <= lane_data;
  end

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lane_valid;
    end
  end

  // Read pointer seen from the lane clock
  logic [4:0] read_gray;
  logic [4:0] read_gray_lane;

  ppmd_sync #(
    .WIDTH(5)
  ) u_read_gray_sync (
    .clk(lane_clk),
    .reset(write_hold),
    .d(read_gray),
    .q(read_gray_lane)
  );

  // Write pointer
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] write_gray;
  logic       write_full;
  logic       write_accept;
  logic       word_lost;

  assign write_pointer_next = write_pointer + 5'd1;
  assign write_full = write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]};
  assign write_accept = capture_valid && !write_hold && !write_full;
  assign word_lost = capture_valid && !write_hold && write_full;

  always_ff @(posedge lane_clk) begin
    if (write_hold) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Buffer words, one clock gate each
  logic [15:0][31:0] buffer_words;

  for (genvar index = 0; index < 16; index++) begin : gen_word
    logic        word_clk;
    logic [31:0] stored;

    ppmd_clock_gate u_word_gate (
      .clk(lane_clk),
      .enable(write_accept && write_pointer[3:0] == 4'(index)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= capture_data;
    end

    assign buffer_words[index] = stored;
  end

  // Confirm a core request once this side is held
  logic write_ack;
  logic overflow_lane;

  always_ff @(posedge lane_clk) begin
    write_ack <= request_lane && !lane_reset && !core_reset_lane;
  end

  always_ff @(posedge lane_clk) begin
    if (write_hold) begin
      overflow_lane <= 1'b0;
    end else if (word_lost) begin
      overflow_lane <= 1'b1;
    end
  end

  // Lane side state seen from the core clock
  logic lane_reset_core;
  logic ack_core;
  logic overflow_core;

  ppmd_sync #(
    .WIDTH(3)
  ) u_lane_state_sync (
    .clk(core_clk),
    .reset(1'b0),
    .d({lane_reset, write_ack, overflow_lane}),
    .q({lane_reset_core, ack_core, overflow_core})
  );

  // Restart handshake
  // The core half leaves reset only on an acknowledge raised after its own
  // request, because a stopped lane clock leaves the write side unreset.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      in_reset <= 1'b1;
      request <= 1'b0;
    end else if (!in_reset) begin
      if (lane_reset_core) begin
        in_reset <= 1'b1;
      end
    end else if (!request) begin
      if (!ack_core) begin
        request <= 1'b1;
      end
    end else if (ack_core && !lane_reset_core) begin
      in_reset <= 1'b0;
      request <= 1'b0;
    end
  end

  // Write pointer seen from the core clock
  logic [4:0] write_gray_core;
  logic [4:0] write_count_core;
  logic [4:0] write_pointer_core;

  ppmd_sync #(
    .WIDTH(5)
  ) u_write_gray_sync (
    .clk(core_clk),
    .reset(in_reset),
    .d(write_gray),
    .q(write_gray_core)
  );

  assign write_count_core[4] = write_gray_core[4];
  assign write_count_core[3] = write_count_core[4] ^ write_gray_core[3];
  assign write_count_core[2] = write_count_core[3] ^ write_gray_core[2];
  assign write_count_core[1] = write_count_core[2] ^ write_gray_core[1];
  assign write_count_core[0] = write_count_core[1] ^ write_gray_core[0];

  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      write_pointer_core <= '0;
    end else begin
      write_pointer_core <= write_count_core;
    end
  end

  // Read and prefetch pointers
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] fetch_pointer;
  logic       fetch;

  assign read_pointer_next = read_pointer + 5'd1;
  assign fetch = fetch_pointer != write_pointer_core && (!word_available || word_read);

  always_ff @(posedge core_clk) begin
    if (in_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      fetch_pointer <= '0;
      word_available <= 1'b0;
    end else begin
      if (word_read) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end

      if (fetch) begin
        fetch_pointer <= fetch_pointer + 5'd1;
        word_available <= 1'b1;
      end else if (word_read) begin
        word_available <= 1'b0;
      end
    end
  end

  // One-hot copy of the prefetch pointer
  // The binary pointer would drive every select of the 16-to-1 word
  // multiplexer, which is too much fanout for one core cycle.
  logic [15:0] fetch_select;
  logic        select_clk;

  ppmd_clock_gate u_select_gate (
    .clk(core_clk),
    .enable(fetch || in_reset),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (in_reset) begin
      fetch_select <= 16'd1;
    end else begin
      fetch_select <= {fetch_select[14:0], fetch_select[15]};
    end
  end

  // Head word
  logic [31:0] head_next;
  logic        head_clk;

  always_comb begin
    head_next = '0;
    for (int index = 0; index < 16; index++) begin
      head_next = head_next | (buffer_words[index] & {32{fetch_select[index]}});
    end
  end

  ppmd_clock_gate u_head_gate (
    .clk(core_clk),
    .enable(fetch),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    word <= head_next;
  end

  // Overflow seen from the core clock
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      overflow <= 1'b0;
    end else if (overflow_core && !in_reset) begin
      overflow <= 1'b1;
    end
  end

  // Pop only a word that is there
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!word_read || word_available);
    end
  end

endmodule
