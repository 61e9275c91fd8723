// Tail equalizer
module ppmd_equalizer
  import ppmd_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_reset,
  input  logic                            flush,
  input  logic                            scan_en,
  input  logic                            eq_enable,
  input  logic [7:0][7:0]                 taps,
  input  logic                            decision_valid,
  input  logic [3:0]                      decision,
  input  logic                            slot_valid,
  input  logic [2:0]                      slot_group,
  input  logic                            slot_follows,
  input  logic                            slot_framed,
  input  logic                            slot_parity,
  input  logic [SLOTS_PER_CYCLE-1:0][7:0] strobe,
  output logic [SLOTS_PER_CYCLE-1:0][7:0] equalized,
  output logic                            out_valid,
  output logic [2:0]                      out_group,
  output logic                            out_framed,
  output logic                            out_parity,
  output logic [SLOTS_PER_CYCLE-1:0][7:0] out_strobe,
  output logic [19:0][7:0]                out_store
);

  localparam int TAIL_SLOTS = 3;
  localparam int EQUALIZER_LATENCY_LIMIT = 5;

  // Take the tail for slots 0 to 2 from tap 20 - d' + k. The decision register
  // still holds the previous symbol's slot here, because this symbol decides
  // only in its cycle 6.
  logic [TAIL_SLOTS-1:0][7:0] tail_next;
  logic [TAIL_SLOTS-1:0][7:0] tail;

  always_comb begin
    for (int k = 0; k < TAIL_SLOTS; k++) begin
      tail_next[k] = '0;
      if (eq_enable && 5'(decision) + 5'(7 - k) >= 5'd20) begin
        tail_next[k] = taps[3'(5'(k) + 5'd20 - 5'(decision))];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    tail <= tail_next;
  end

  // subtract the tail from the first group of a symbol that follows in the run
  logic subtract;
  logic [8:0] difference [TAIL_SLOTS];

  assign subtract = slot_group == 3'd0 && slot_follows;

  always_comb begin
    equalized = strobe;
    for (int k = 0; k < TAIL_SLOTS; k++) begin
      difference[k] = {1'b0, strobe[k]} - {1'b0, tail[k]};
      if (subtract) begin
        equalized[k] = difference[k][8] ? 8'd0 : difference[k][7:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= slot_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    out_group <= slot_group;
    out_framed <= slot_framed;
    out_parity <= slot_parity;
    out_strobe <= equalized;
  end

  // keep the equalized symbol for the pulse window
  for (genvar g = 0; g < 5; g++) begin : gen_store
    logic                            store_clk;
    logic [SLOTS_PER_CYCLE-1:0][7:0] store_group;

    ppmd_clock_gate u_store_gate (
      .clk         (core_clk),
      .enable      (slot_valid && slot_group == 3'(g)),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      store_group <= equalized;
    end

    assign out_store[SLOTS_PER_CYCLE*g +: SLOTS_PER_CYCLE] = store_group;
  end

  // check the equalizer latency from the decision of the previous symbol
  logic       decided;
  logic [3:0] since_decision;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      decided <= 1'b0;
      since_decision <= '0;
    end else if (decision_valid) begin
      decided <= 1'b1;
      since_decision <= 4'd2;
    end else if (since_decision != 4'd15) begin
      since_decision <= since_decision + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset && !flush && slot_valid && subtract) begin
      assert (decided && !decision_valid && since_decision <= 4'(EQUALIZER_LATENCY_LIMIT))
        else $error("equalizer latency %0d cycles, decided %0b", since_decision, decided);
    end
  end

endmodule
