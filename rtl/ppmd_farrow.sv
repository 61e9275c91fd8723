// Piecewise-parabolic Farrow interpolator
module ppmd_farrow
  import ppmd_pkg::*;
(
  input  logic                        core_clk,
  input  logic [WINDOW_TAPS-1:0][7:0] window,
  input  logic [3:0]                  basepoint,
  input  logic [7:0]                  mu,
  output logic [7:0]                  sample
);

  // select the four samples around the basepoint
  logic [3:0][7:0] selected;

  always_comb begin
    case (basepoint)
      4'd1:    selected = window[3:0];
      4'd2:    selected = window[4:1];
      4'd3:    selected = window[5:2];
      4'd4:    selected = window[6:3];
      4'd5:    selected = window[7:4];
      4'd6:    selected = window[8:5];
      4'd7:    selected = window[9:6];
      4'd8:    selected = window[10:7];
      default: selected = window[11:8];
    endcase
  end

  // form v1 and v2 from the selected samples as they are registered
  logic signed [10:0] v1_next;
  logic signed [10:0] v2_next;

  assign v1_next = 11'(3 * 11'(selected[2])) - 11'(selected[0]) - 11'(selected[1]) - 11'(selected[3]);
  assign v2_next = 11'(selected[0]) - 11'(selected[1]) - 11'(selected[2]) + 11'(selected[3]);

  logic signed [10:0] v1;
  logic signed [10:0] v2;
  logic [7:0]         x0_0;
  logic [7:0]         mu_0;

  always_ff @(posedge core_clk) begin
    v1 <= v1_next;
    v2 <= v2_next;
    x0_0 <= selected[1];
    mu_0 <= mu;
  end

  // stage 1: a = v1 * 256 + v2 * mu
  logic signed [18:0] a_next;

  assign a_next = 19'(v1) * 19'sd256 + 19'(v2) * $signed({11'd0, mu_0});

  logic signed [18:0] a;
  logic [7:0]         x0_1;
  logic [7:0]         mu_1;

  always_ff @(posedge core_clk) begin
    a <= a_next;
    x0_1 <= x0_0;
    mu_1 <= mu_0;
  end

  // stage 2: y = x0 + ((a * mu + 65536) >>> 17), clamped
  logic signed [27:0] sum;
  logic signed [10:0] y;
  logic [7:0]         y_clamped;

  assign sum = 28'(a) * $signed({20'd0, mu_1}) + 28'sd65536 + $signed({3'd0, x0_1, 17'd0});
  assign y = 11'(sum >>> 17);

  always_comb begin
    if (y < 0) begin
      y_clamped = 8'd0;
    end else if (y > 11'sd255) begin
      y_clamped = 8'd255;
    end else begin
      y_clamped = y[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    sample <= y_clamped;
  end

endmodule
