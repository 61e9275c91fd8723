// Register file

module ppmd_registers
  import ppmd_pkg::*;
(
  input  logic            core_clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [7:0]      access_address,
  input  logic [31:0]     access_write_data,
  output logic [31:0]     access_read_data,
  output logic            eq_enable,
  output logic            loop_enable,
  output logic [4:0]      kp_shift,
  output logic [4:0]      ki_shift,
  output logic [23:0]     nco_step,
  output logic [3:0]      frame_log2,
  output logic [7:0]      metric_gain,
  output logic [12:0]     am_period,
  input  logic            deskew_locked,
  input  logic            frame_locked,
  input  logic            store_full,
  input  logic            buffer_empty,
  input  logic [3:0]      lane_overflow,
  input  logic            symbol_written,
  input  logic            symbol_dropped,
  input  logic            lock_lost,
  input  logic            frame_lost,
  input  logic [23:0]     step_now,
  input  logic [4:0]      frame_offset,
  input  logic [15:0]     baseline,
  input  logic [7:0][7:0] taps
);

  // Write strobes
  logic write_strobe;
  logic write_control;
  logic write_am_period;
  logic write_loop_gain;
  logic write_nco_step;
  logic write_frame_log2;
  logic write_metric_gain;

  assign write_strobe = access_valid && access_write;
  assign write_control = write_strobe && access_address == ADDRESS_CONTROL;
  assign write_am_period = write_strobe && access_address == ADDRESS_AM_PERIOD;
  assign write_loop_gain = write_strobe && access_address == ADDRESS_LOOP_GAIN;
  assign write_nco_step = write_strobe && access_address == ADDRESS_NCO_STEP;
  assign write_frame_log2 = write_strobe && access_address == ADDRESS_FRAME_LOG2;
  assign write_metric_gain = write_strobe && access_address == ADDRESS_METRIC_GAIN;

  // Narrow registers
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      eq_enable <= EQ_ENABLE_RESET;
      loop_enable <= LOOP_ENABLE_RESET;
    end else if (write_control) begin
      eq_enable <= access_write_data[0];
      loop_enable <= access_write_data[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_log2 <= FRAME_LOG2_RESET;
    end else if (write_frame_log2) begin
      frame_log2 <= access_write_data[3:0];
    end
  end

  // Wide registers behind clock gates
  logic am_period_clk;
  logic loop_gain_clk;
  logic nco_step_clk;
  logic metric_gain_clk;

  ppmd_clock_gate u_am_period_gate (
    .clk(core_clk),
    .enable(write_am_period || core_reset),
    .test_enable(scan_en),
    .gated_clk(am_period_clk)
  );

  ppmd_clock_gate u_loop_gain_gate (
    .clk(core_clk),
    .enable(write_loop_gain || core_reset),
    .test_enable(scan_en),
    .gated_clk(loop_gain_clk)
  );

  ppmd_clock_gate u_nco_step_gate (
    .clk(core_clk),
    .enable(write_nco_step || core_reset),
    .test_enable(scan_en),
    .gated_clk(nco_step_clk)
  );

  ppmd_clock_gate u_metric_gain_gate (
    .clk(core_clk),
    .enable(write_metric_gain || core_reset),
    .test_enable(scan_en),
    .gated_clk(metric_gain_clk)
  );

  always_ff @(posedge am_period_clk) begin
    if (core_reset) begin
      am_period <= AM_PERIOD_RESET;
    end else begin
      am_period <= access_write_data[12:0];
    end
  end

  always_ff @(posedge loop_gain_clk) begin
    if (core_reset) begin
      kp_shift <= KP_SHIFT_RESET;
      ki_shift <= KI_SHIFT_RESET;
    end else begin
      kp_shift <= access_write_data[4:0];
      ki_shift <= access_write_data[12:8];
    end
  end

  always_ff @(posedge nco_step_clk) begin
    if (core_reset) begin
      nco_step <= NCO_STEP_RESET;
    end else begin
      nco_step <= access_write_data[23:0];
    end
  end

  always_ff @(posedge metric_gain_clk) begin
    if (core_reset) begin
      metric_gain <= METRIC_GAIN_RESET;
    end else begin
      metric_gain <= access_write_data[7:0];
    end
  end

  // Event counters, wrapping
  logic [31:0] symbol_count;
  logic [31:0] drop_count;
  logic [31:0] lock_loss_count;
  logic        symbol_count_clk;
  logic        drop_count_clk;
  logic        lock_loss_count_clk;

  ppmd_clock_gate u_symbol_count_gate (
    .clk(core_clk),
    .enable(symbol_written || core_reset),
    .test_enable(scan_en),
    .gated_clk(symbol_count_clk)
  );

  ppmd_clock_gate u_drop_count_gate (
    .clk(core_clk),
    .enable(symbol_dropped || core_reset),
    .test_enable(scan_en),
    .gated_clk(drop_count_clk)
  );

  ppmd_clock_gate u_lock_loss_count_gate (
    .clk(core_clk),
    .enable(lock_lost || core_reset),
    .test_enable(scan_en),
    .gated_clk(lock_loss_count_clk)
  );

  always_ff @(posedge symbol_count_clk) begin
    if (core_reset) begin
      symbol_count <= '0;
    end else begin
      symbol_count <= symbol_count + 32'd1;
    end
  end

  always_ff @(posedge drop_count_clk) begin
    if (core_reset) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge lock_loss_count_clk) begin
    if (core_reset) begin
      lock_loss_count <= '0;
    end else begin
      lock_loss_count <= lock_loss_count + 32'd1;
    end
  end

  // Frame loss counter, stopping at all ones
  logic [15:0] frame_loss_count;
  logic        frame_loss_count_clk;

  ppmd_clock_gate u_frame_loss_count_gate (
    .clk(core_clk),
    .enable((frame_lost && frame_loss_count != 16'hFFFF) || core_reset),
    .test_enable(scan_en),
    .gated_clk(frame_loss_count_clk)
  );

  always_ff @(posedge frame_loss_count_clk) begin
    if (core_reset) begin
      frame_loss_count <= '0;
    end else begin
      frame_loss_count <= frame_loss_count + 16'd1;
    end
  end

  // Read multiplexer
  logic       tap_selected;
  logic [7:0] tap_value;

  assign tap_selected = access_address[7:3] == ADDRESS_TAP0[7:3];
  assign tap_value = taps[access_address[2:0]];

  always_comb begin
    access_read_data = '0;
    case (access_address)
      ADDRESS_ID: access_read_data = ID_VALUE;
      ADDRESS_CONTROL: access_read_data[1:0] = {loop_enable, eq_enable};
      ADDRESS_AM_PERIOD: access_read_data[12:0] = am_period;
      ADDRESS_LOOP_GAIN: access_read_data[12:0] = {ki_shift, 3'b000, kp_shift};
      ADDRESS_NCO_STEP: access_read_data[23:0] = nco_step;
      ADDRESS_FRAME_LOG2: access_read_data[3:0] = frame_log2;
      ADDRESS_METRIC_GAIN: access_read_data[7:0] = metric_gain;
      ADDRESS_STATUS: access_read_data[7:0] = {lane_overflow, buffer_empty, store_full, frame_locked, deskew_locked};
      ADDRESS_SYMBOL_COUNT: access_read_data = symbol_count;
      ADDRESS_DROP_COUNT: access_read_data = drop_count;
      ADDRESS_LOCK_LOSS_COUNT: access_read_data = lock_loss_count;
      ADDRESS_STEP_NOW: access_read_data[23:0] = step_now;
      ADDRESS_FRAME_OFFSET: access_read_data[4:0] = frame_offset;
      ADDRESS_BASELINE: access_read_data[15:0] = baseline;
      ADDRESS_FRAME_LOSS: access_read_data[15:0] = frame_loss_count;
      default: begin
        if (tap_selected) begin
          access_read_data[7:0] = tap_value;
        end
      end
    endcase
  end

endmodule
