// Symbol buffer over four SRAM banks

module ppmd_symbol_buffer
  import ppmd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [127:0] symbol_data,
  input  logic         symbol_valid,
  output logic [127:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic         symbol_written,
  output logic         symbol_dropped,
  output logic         empty
);

  // Occupancy
  // A symbol counts as held in the macros until the output stage takes it,
  // so the up to four symbols read ahead into the wrappers keep their rows.
  logic [10:0] stored;
  logic        full;
  logic [2:0]  prefetched;
  logic [9:0]  write_index;
  logic [9:0]  fetch_index;
  logic [1:0]  head_bank;
  logic        handover;

  // Write or drop the arriving symbol
  logic accept;
  logic drop;

  assign accept = symbol_valid && !full && !core_reset;
  assign drop = symbol_valid && full && !core_reset;

  // Read ahead, the write wins a bank conflict
  logic has_unread;
  logic conflict;
  logic issue;

  assign has_unread = stored != {8'd0, prefetched};
  assign conflict = accept && write_index[1:0] == fetch_index[1:0];
  assign issue = has_unread && prefetched != 3'd4 && !conflict && !core_reset;

  // Macro inputs, all from flops
  logic [3:0]       bank_enable;
  logic [3:0]       bank_write;
  logic [3:0][7:0]  bank_address;
  logic [127:0]     write_data;
  logic [3:0][127:0] bank_data;

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (core_reset) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_enable[bank] <= (accept && write_index[1:0] == 2'(bank)) || (issue && fetch_index[1:0] == 2'(bank));
        bank_write[bank] <= accept && write_index[1:0] == 2'(bank);
      end

      if (accept && write_index[1:0] == 2'(bank)) begin
        bank_address[bank] <= write_index[9:2];
      end else begin
        bank_address[bank] <= fetch_index[9:2];
      end
    end
  end

  logic write_data_clk;

  ppmd_clock_gate u_write_data_gate (
    .clk(core_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= symbol_data;
  end

  // Banks
  ppmd_sram_256x128 bank0 (
    .clk(core_clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(bank_data[0]),
    .scan_en(scan_en)
  );

  ppmd_sram_256x128 bank1 (
    .clk(core_clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(bank_data[1]),
    .scan_en(scan_en)
  );

  ppmd_sram_256x128 bank2 (
    .clk(core_clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data),
    .read_data(bank_data[2]),
    .scan_en(scan_en)
  );

  ppmd_sram_256x128 bank3 (
    .clk(core_clk),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data),
    .read_data(bank_data[3]),
    .scan_en(scan_en)
  );

  // Track reads until the wrapper holds the data
  logic [3:0] read_sent;
  logic [3:0] read_returning;
  logic [3:0] parked;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_sent <= '0;
      read_returning <= '0;
      parked <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        read_sent[bank] <= issue && fetch_index[1:0] == 2'(bank);
        parked[bank] <= (parked[bank] && !(handover && head_bank == 2'(bank))) || read_returning[bank];
      end
      read_returning <= read_sent;
    end
  end

  // Head symbol to the output stage
  assign out_valid = parked[head_bank];
  assign out_data = bank_data[head_bank];
  assign handover = out_valid && out_ready;

  // Pointers and counts
  logic index_clk;
  logic fetch_clk;
  logic stored_clk;

  ppmd_clock_gate u_index_gate (
    .clk(core_clk),
    .enable(accept || core_reset),
    .test_enable(scan_en),
    .gated_clk(index_clk)
  );

  ppmd_clock_gate u_fetch_gate (
    .clk(core_clk),
    .enable(issue || core_reset),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  ppmd_clock_gate u_stored_gate (
    .clk(core_clk),
    .enable(accept || handover || core_reset),
    .test_enable(scan_en),
    .gated_clk(stored_clk)
  );

  always_ff @(posedge index_clk) begin
    if (core_reset) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 10'd1;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (core_reset) begin
      fetch_index <= '0;
    end else begin
      fetch_index <= fetch_index + 10'd1;
    end
  end

  logic [10:0] stored_next;

  always_comb begin
    if (accept && !handover) begin
      stored_next = stored + 11'd1;
    end else if (handover && !accept) begin
      stored_next = stored - 11'd1;
    end else begin
      stored_next = stored;
    end
  end

  always_ff @(posedge stored_clk) begin
    if (core_reset) begin
      stored <= '0;
      full <= 1'b0;
      empty <= 1'b1;
    end else begin
      stored <= stored_next;
      full <= stored_next == 11'(SYMBOL_BUFFER_DEPTH);
      empty <= stored_next == 11'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      prefetched <= '0;
      head_bank <= '0;
    end else begin
      prefetched <= prefetched + {2'd0, issue} - {2'd0, handover};
      if (handover) begin
        head_bank <= head_bank + 2'd1;
      end
    end
  end

  // Event pulses
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      symbol_written <= 1'b0;
      symbol_dropped <= 1'b0;
    end else begin
      symbol_written <= accept;
      symbol_dropped <= drop;
    end
  end

  // Bookkeeping limits
  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (stored <= 11'(SYMBOL_BUFFER_DEPTH));
      assert (prefetched <= 3'd4);
      assert (!(accept && issue && write_index[1:0] == fetch_index[1:0]));
    end
  end

endmodule
