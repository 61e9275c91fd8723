// PPM slot demodulator
module ppmd
  import ppmd_pkg::*;
(
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [31:0]  lane0_data,
  input  logic         lane0_valid,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [31:0]  lane1_data,
  input  logic         lane1_valid,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [31:0]  lane2_data,
  input  logic         lane2_valid,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [31:0]  lane3_data,
  input  logic         lane3_valid,
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [127:0] sm_data,
  output logic         sm_valid,
  input  logic         sm_ready,
  input  logic         hk_clk,
  input  logic         hk_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chains are stitched after placement, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [12:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [12:0]  scan_out
);

  assign scan_out = '0;

  // resets
  logic core_reset;
  logic hk_reset;

  ppmd_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  ppmd_reset_sync u_hk_reset_sync (
    .clk       (hk_clk),
    .rst_n     (hk_rst_n),
    .scan_mode (scan_mode),
    .reset     (hk_reset)
  );

  // register port and register file
  logic            eq_enable;
  logic            loop_enable;
  logic [4:0]      kp_shift;
  logic [4:0]      ki_shift;
  logic [23:0]     nco_step;
  logic [3:0]      frame_log2;
  logic [7:0]      metric_gain;
  logic [12:0]     am_period;
  logic            locked;
  logic            lock_lost;
  logic            frame_lost;
  logic [3:0]      lane_overflow;
  logic            frame_locked;
  logic            store_full;
  logic            buffer_empty;
  logic            symbol_written;
  logic            symbol_dropped;
  logic [23:0]     step_now;
  logic [4:0]      frame_offset;
  logic [15:0]     baseline;
  logic [7:0][7:0] taps;
  logic            access_valid;
  logic            access_write;
  logic [7:0]      access_address;
  logic [31:0]     access_write_data;
  logic [31:0]     access_read_data;

  ppmd_reg_port u_reg_port (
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
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  ppmd_registers u_registers (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .eq_enable         (eq_enable),
    .loop_enable       (loop_enable),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .nco_step          (nco_step),
    .frame_log2        (frame_log2),
    .metric_gain       (metric_gain),
    .am_period         (am_period),
    .deskew_locked     (locked),
    .frame_locked      (frame_locked),
    .store_full        (store_full),
    .buffer_empty      (buffer_empty),
    .lane_overflow     (lane_overflow),
    .symbol_written    (symbol_written),
    .symbol_dropped    (symbol_dropped),
    .lock_lost         (lock_lost),
    .frame_lost        (frame_lost),
    .step_now          (step_now),
    .frame_offset      (frame_offset),
    .baseline          (baseline),
    .taps              (taps)
  );

  // lane receive
  logic [3:0][31:0] lane_word;
  logic [3:0]       lane_available;
  logic [3:0]       lane_read;
  logic [3:0]       lane_in_reset;

  ppmd_lane_rx u_lane_rx0 (
    .lane_clk       (lane0_clk),
    .lane_rst_n     (lane0_rst_n),
    .lane_data      (lane0_data),
    .lane_valid     (lane0_valid),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .word           (lane_word[0]),
    .word_available (lane_available[0]),
    .word_read      (lane_read[0]),
    .in_reset       (lane_in_reset[0]),
    .overflow       (lane_overflow[0])
  );

  ppmd_lane_rx u_lane_rx1 (
    .lane_clk       (lane1_clk),
    .lane_rst_n     (lane1_rst_n),
    .lane_data      (lane1_data),
    .lane_valid     (lane1_valid),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .word           (lane_word[1]),
    .word_available (lane_available[1]),
    .word_read      (lane_read[1]),
    .in_reset       (lane_in_reset[1]),
    .overflow       (lane_overflow[1])
  );

  ppmd_lane_rx u_lane_rx2 (
    .lane_clk       (lane2_clk),
    .lane_rst_n     (lane2_rst_n),
    .lane_data      (lane2_data),
    .lane_valid     (lane2_valid),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .word           (lane_word[2]),
    .word_available (lane_available[2]),
    .word_read      (lane_read[2]),
    .in_reset       (lane_in_reset[2]),
    .overflow       (lane_overflow[2])
  );

  ppmd_lane_rx u_lane_rx3 (
    .lane_clk       (lane3_clk),
    .lane_rst_n     (lane3_rst_n),
    .lane_data      (lane3_data),
    .lane_valid     (lane3_valid),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .word           (lane_word[3]),
    .word_available (lane_available[3]),
    .word_read      (lane_read[3]),
    .in_reset       (lane_in_reset[3]),
    .overflow       (lane_overflow[3])
  );

  // deskew and reassembly
  logic         flush;
  logic [127:0] set_data;
  logic         set_valid;
  logic         set_ready;
  logic [63:0]  sample_data;
  logic         sample_valid;
  logic         sample_ready;

  ppmd_deskew u_deskew (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .am_period      (am_period),
    .lane_word      (lane_word),
    .lane_available (lane_available),
    .lane_in_reset  (lane_in_reset),
    .lane_read      (lane_read),
    .set_data       (set_data),
    .set_valid      (set_valid),
    .set_ready      (set_ready),
    .locked         (locked),
    .lock_lost      (lock_lost)
  );

  ppmd_reassembly u_reassembly (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .locked       (locked),
    .set_data     (set_data),
    .set_valid    (set_valid),
    .set_ready    (set_ready),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_ready (sample_ready)
  );

  // sample window, which times the flush after a loss of deskew lock, and NCO
  logic [3:0]                       pop_plus_one;
  logic                             align_request;
  logic [2:0]                       align_cycles;
  logic [1:0]                       align_steps;
  logic                             active;
  logic                             symbol_start;
  logic [2:0]                       cycle_index;
  logic                             advancing;
  logic                             start_ready;
  logic                             start_ready_next;
  logic                             align_step_ready;
  logic                             symbol_parity;
  logic                             follows_in_run;
  logic [WINDOW_TAPS-1:0][7:0]      window;
  logic [2*SLOTS_PER_CYCLE-1:0][3:0] basepoint;
  logic [2*SLOTS_PER_CYCLE-1:0][7:0] mu;
  logic [2*SLOTS_PER_CYCLE-1:0][7:0] interpolant;
  logic                             correction_valid;
  logic                             correction_parity;
  logic                             correction_discarded;
  logic signed [19:0]               correction_phase;
  logic signed [23:0]               step_decrement;

  ppmd_sample_window u_sample_window (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .locked           (locked),
    .flush            (flush),
    .sample_data      (sample_data),
    .sample_valid     (sample_valid),
    .sample_ready     (sample_ready),
    .pop_plus_one     (pop_plus_one),
    .align_request    (align_request),
    .align_cycles     (align_cycles),
    .align_steps      (align_steps),
    .active           (active),
    .symbol_start     (symbol_start),
    .cycle_index      (cycle_index),
    .advancing        (advancing),
    .start_ready      (start_ready),
    .start_ready_next (start_ready_next),
    .align_step_ready (align_step_ready),
    .symbol_parity    (symbol_parity),
    .follows_in_run   (follows_in_run),
    .window           (window)
  );

  ppmd_nco u_nco (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .flush                (flush),
    .scan_en              (scan_en),
    .nco_step             (nco_step),
    .advancing            (advancing),
    .start_ready          (start_ready),
    .start_ready_next     (start_ready_next),
    .align_step_ready     (align_step_ready),
    .symbol_start         (symbol_start),
    .symbol_parity        (symbol_parity),
    .correction_valid     (correction_valid),
    .correction_parity    (correction_parity),
    .correction_discarded (correction_discarded),
    .correction_phase     (correction_phase),
    .step_decrement       (step_decrement),
    .pop_plus_one         (pop_plus_one),
    .basepoint            (basepoint),
    .mu                   (mu),
    .step_now             (step_now)
  );


  // Farrow bank: 0 to 3 strobes, 4 to 7 midpoints
  ppmd_farrow u_farrow0 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[0]),
    .mu        (mu[0]),
    .sample    (interpolant[0])
  );

  ppmd_farrow u_farrow1 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[1]),
    .mu        (mu[1]),
    .sample    (interpolant[1])
  );

  ppmd_farrow u_farrow2 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[2]),
    .mu        (mu[2]),
    .sample    (interpolant[2])
  );

  ppmd_farrow u_farrow3 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[3]),
    .mu        (mu[3]),
    .sample    (interpolant[3])
  );

  ppmd_farrow u_farrow4 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[4]),
    .mu        (mu[4]),
    .sample    (interpolant[4])
  );

  ppmd_farrow u_farrow5 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[5]),
    .mu        (mu[5]),
    .sample    (interpolant[5])
  );

  ppmd_farrow u_farrow6 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[6]),
    .mu        (mu[6]),
    .sample    (interpolant[6])
  );

  ppmd_farrow u_farrow7 (
    .core_clk  (core_clk),
    .window    (window),
    .basepoint (basepoint[7]),
    .mu        (mu[7]),
    .sample    (interpolant[7])
  );

  // slot labels and frame search
  logic                            start_framed;
  logic                            start_discard;
  logic                            start_accumulate;
  logic                            start_last;
  logic                            slot_valid;
  logic [2:0]                      slot_group;
  logic                            slot_framed;
  logic                            slot_discard;
  logic                            slot_accumulate;
  logic                            slot_last;
  logic                            slot_follows;
  logic                            slot_parity;
  logic [SLOTS_PER_CYCLE-1:0][7:0] strobe;
  logic signed [15:0][10:0]        level_store;
  logic signed [15:0][8:0]         slope_store;
  logic signed [10:0]              level_last;
  logic signed [8:0]               slope_last;

  ppmd_slot_assembly u_slot_assembly (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .flush            (flush),
    .scan_en          (scan_en),
    .active           (active),
    .symbol_start     (symbol_start),
    .cycle_index      (cycle_index),
    .start_framed     (start_framed),
    .start_discard    (start_discard),
    .start_accumulate (start_accumulate),
    .start_last       (start_last),
    .start_follows    (follows_in_run),
    .start_parity     (symbol_parity),
    .interpolant      (interpolant),
    .slot_valid       (slot_valid),
    .slot_group       (slot_group),
    .slot_framed      (slot_framed),
    .slot_discard     (slot_discard),
    .slot_accumulate  (slot_accumulate),
    .slot_last        (slot_last),
    .slot_follows     (slot_follows),
    .slot_parity      (slot_parity),
    .strobe           (strobe),
    .level_store      (level_store),
    .slope_store      (slope_store),
    .level_last       (level_last),
    .slope_last       (slope_last)
  );

  ppmd_framer u_framer (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .flush            (flush),
    .scan_en          (scan_en),
    .locked           (locked),
    .frame_log2       (frame_log2),
    .symbol_start     (symbol_start),
    .start_framed     (start_framed),
    .start_discard    (start_discard),
    .start_accumulate (start_accumulate),
    .start_last       (start_last),
    .slot_valid       (slot_valid),
    .slot_group       (slot_group),
    .slot_framed      (slot_framed),
    .slot_accumulate  (slot_accumulate),
    .slot_last        (slot_last),
    .strobe           (strobe),
    .align_request    (align_request),
    .align_cycles     (align_cycles),
    .align_steps      (align_steps),
    .frame_locked     (frame_locked),
    .frame_lost       (frame_lost),
    .frame_offset     (frame_offset)
  );

  // equalizer and decision
  logic [7:0][7:0]                 taps_in_use;
  logic [7:0]                      base_in_use;
  logic [SLOTS_PER_CYCLE-1:0][7:0] equalized;
  logic                            decision_valid;
  logic [3:0]                      decision;
  logic                            decision_discard;
  logic                            decision_parity;
  logic                            out_valid;
  logic [2:0]                      out_group;
  logic                            out_framed;
  logic                            out_parity;
  logic [SLOTS_PER_CYCLE-1:0][7:0] out_strobe;
  logic [19:0][7:0]                out_store;

  ppmd_equalizer u_equalizer (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .flush          (flush),
    .scan_en        (scan_en),
    .eq_enable      (eq_enable),
    .taps           (taps_in_use),
    .decision_valid (decision_valid),
    .decision       (decision),
    .slot_valid     (slot_valid),
    .slot_group     (slot_group),
    .slot_follows   (slot_follows),
    .slot_framed    (slot_framed),
    .slot_parity    (slot_parity),
    .strobe         (strobe),
    .equalized      (equalized),
    .out_valid      (out_valid),
    .out_group      (out_group),
    .out_framed     (out_framed),
    .out_parity     (out_parity),
    .out_strobe     (out_strobe),
    .out_store      (out_store)
  );

  ppmd_decision u_decision (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .flush            (flush),
    .scan_en          (scan_en),
    .slot_valid       (slot_valid),
    .slot_group       (slot_group),
    .slot_discard     (slot_discard),
    .slot_parity      (slot_parity),
    .equalized        (equalized),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .decision_discard (decision_discard),
    .decision_parity  (decision_parity)
  );

  // timing loop
  logic               error_valid;
  logic signed [23:0] phase_shifted;
  logic signed [23:0] step_shifted;
  logic               error_discard;
  logic               error_parity;

  ppmd_ted u_ted (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .flush            (flush),
    .scan_en          (scan_en),
    .decision_valid   (decision_valid),
    .decision         (decision),
    .decision_discard (decision_discard),
    .decision_parity  (decision_parity),
    .level_store      (level_store),
    .slope_store      (slope_store),
    .level_last       (level_last),
    .slope_last       (slope_last),
    .slot_valid       (slot_valid),
    .slot_group       (slot_group),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .error_valid      (error_valid),
    .phase_shifted    (phase_shifted),
    .step_shifted     (step_shifted),
    .error_discard    (error_discard),
    .error_parity     (error_parity)
  );

  ppmd_loop_filter u_loop_filter (
    .loop_enable          (loop_enable),
    .error_valid          (error_valid),
    .phase_shifted        (phase_shifted),
    .step_shifted         (step_shifted),
    .error_discard        (error_discard),
    .error_parity         (error_parity),
    .correction_valid     (correction_valid),
    .correction_parity    (correction_parity),
    .correction_discarded (correction_discarded),
    .correction_phase     (correction_phase),
    .step_decrement       (step_decrement)
  );


  // tap estimator and metric
  logic [127:0] symbol_data;
  logic         symbol_valid;

  ppmd_tap_estimator u_tap_estimator (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .flush         (flush),
    .scan_en       (scan_en),
    .symbol_start  (symbol_start),
    .symbol_parity (symbol_parity),
    .out_valid     (out_valid),
    .out_group     (out_group),
    .out_framed    (out_framed),
    .out_parity    (out_parity),
    .out_store     (out_store),
    .decision      (decision),
    .taps          (taps),
    .taps_in_use   (taps_in_use),
    .base_in_use   (base_in_use),
    .baseline      (baseline),
    .store_full    (store_full)
  );

  ppmd_metric u_metric (
    .core_clk     (core_clk),
    .core_reset   (core_reset),
    .flush        (flush),
    .scan_en      (scan_en),
    .metric_gain  (metric_gain),
    .base_in_use  (base_in_use),
    .out_valid    (out_valid),
    .out_group    (out_group),
    .out_framed   (out_framed),
    .out_strobe   (out_strobe),
    .symbol_data  (symbol_data),
    .symbol_valid (symbol_valid)
  );

  // symbol buffer and output
  logic [127:0] buffered_data;
  logic         buffered_valid;
  logic         buffered_ready;

  ppmd_symbol_buffer u_symbol_buffer (
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .symbol_data    (symbol_data),
    .symbol_valid   (symbol_valid),
    .out_data       (buffered_data),
    .out_valid      (buffered_valid),
    .out_ready      (buffered_ready),
    .symbol_written (symbol_written),
    .symbol_dropped (symbol_dropped),
    .empty          (buffer_empty)
  );

  ppmd_output_stage u_output_stage (
    .core_clk   (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .in_data    (buffered_data),
    .in_valid   (buffered_valid),
    .in_ready   (buffered_ready),
    .sm_data    (sm_data),
    .sm_valid   (sm_valid),
    .sm_ready   (sm_ready)
  );

endmodule
