// Radix-2 SRT quotient steps on both lanes of the divider, with their stage register.
module gapfit_divider_stage
  import mmtp_pkg::*;
#(
  parameter int HIGH_STEP = 14,
  parameter int STEPS = 3,
  parameter int DATA_BITS = 1
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             in_valid,
  input  logic [DATA_BITS-1:0]             in_data,
  input  logic [D_BITS-2:0]                in_divisor,
  input  logic [1:0][D_BITS+2:0]           in_sum,
  input  logic [1:0][D_BITS+2:0]           in_carry,
  input  logic [1:0][Q_BITS-3:0]           in_pending,     // dividend bits below the window
  input  logic [1:0][Q_BITS-2:0]           in_plus,
  input  logic [1:0][Q_BITS-2:0]           in_minus,
  input  logic [1:0]                       in_negative,    // sign of the quotient
  input  logic [1:0]                       in_saturated,

  output logic                             out_valid,
  output logic [DATA_BITS-1:0]             out_data,
  output logic [D_BITS-2:0]                out_divisor,
  output logic [1:0][D_BITS+2:0]           out_sum,
  output logic [1:0][D_BITS+2:0]           out_carry,
  output logic [1:0][Q_BITS-3:0]           out_pending,
  output logic [1:0][Q_BITS-2:0]           out_plus,
  output logic [1:0][Q_BITS-2:0]           out_minus,
  output logic [1:0]                       out_negative,
  output logic [1:0]                       out_saturated
);

  localparam int LANES = 2;                       // 0 slope, 1 intercept
  localparam int WINDOW_BITS = D_BITS + 3;
  localparam int LOW_STEP = HIGH_STEP - STEPS + 1;
  localparam logic [Q_BITS-3:0] UNREACHED = (LOW_STEP > 1) ? (Q_BITS-2)'((1 << (LOW_STEP - 1)) - 1) : '0;

  wire [1:0][WINDOW_BITS-1:0] next_sum;
  wire [1:0][WINDOW_BITS-1:0] next_carry;
  wire [1:0][Q_BITS-2:0]      next_plus;
  wire [1:0][Q_BITS-2:0]      next_minus;

  // estimate after one step
  function automatic logic [3:0] next_estimate(
    input logic [WINDOW_BITS-1:0] sum,
    input logic [WINDOW_BITS-1:0] carry,
    input logic [WINDOW_BITS-1:0] addend
  );
    logic [WINDOW_BITS-1:0] bits;
    logic [WINDOW_BITS-1:0] majority;

    bits = sum ^ carry ^ addend;
    majority = (sum & carry) | (sum & addend) | (carry & addend);
    return bits[WINDOW_BITS-2:WINDOW_BITS-5] + majority[WINDOW_BITS-3:WINDOW_BITS-6];
  endfunction

  // QUOTIENT STEPS
  // The window holds remainder bits k + 29 down to k before step k, and a
  // dividend bit joins the sum at the bottom as the window moves down.
  // The next estimate is formed for all three digits while the current digit
  // is still being selected, which halves the delay of a step.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [WINDOW_BITS-1:0] lane_sum;
    logic [WINDOW_BITS-1:0] lane_carry;
    logic [Q_BITS-2:0]      lane_plus;
    logic [Q_BITS-2:0]      lane_minus;

    always_comb begin
      logic [WINDOW_BITS-1:0] divisor_word;
      logic [WINDOW_BITS-1:0] addend;
      logic [WINDOW_BITS-1:0] majority;
      logic [3:0]             estimate;
      logic [3:0]             estimate_take;
      logic [3:0]             estimate_give;
      logic [3:0]             estimate_keep;
      logic                   take;
      logic                   give;

      divisor_word = {3'b000, 1'b1, in_divisor};
      lane_sum = in_sum[lane];
      lane_carry = in_carry[lane];
      lane_plus = in_plus[lane];
      lane_minus = in_minus[lane];
      estimate = lane_sum[WINDOW_BITS-1:WINDOW_BITS-4] + lane_carry[WINDOW_BITS-1:WINDOW_BITS-4];
      for (int k = HIGH_STEP; k >= LOW_STEP; k--) begin
        // digit from the top four bits, the last of them a fraction bit
        take = !estimate[3];
        give = estimate[3] && (estimate != 4'b1111);
        lane_plus[k] = take;
        lane_minus[k] = give;

        estimate_take = next_estimate(lane_sum, lane_carry, ~divisor_word);
        estimate_give = next_estimate(lane_sum, lane_carry, divisor_word);
        estimate_keep = next_estimate(lane_sum, lane_carry, '0);
        if (take) begin
          estimate = estimate_take;
        end else if (give) begin
          estimate = estimate_give;
        end else begin
          estimate = estimate_keep;
        end

        // carry-save subtraction or addition of the divisor
        if (take) begin
          addend = ~divisor_word;
        end else if (give) begin
          addend = divisor_word;
        end else begin
          addend = '0;
        end
        majority = (lane_sum & lane_carry) | (lane_sum & addend) | (lane_carry & addend);
        lane_sum = lane_sum ^ lane_carry ^ addend;
        lane_carry = {majority[WINDOW_BITS-2:0], take};

        if (k > 0) begin
          lane_sum = {lane_sum[WINDOW_BITS-2:0], in_pending[lane][k-1]};
          lane_carry = {lane_carry[WINDOW_BITS-2:0], 1'b0};
        end
      end
    end

    assign next_sum[lane] = lane_sum;
    assign next_carry[lane] = lane_carry;
    assign next_plus[lane] = lane_plus;
    assign next_minus[lane] = lane_minus;
  end

  // STAGE REGISTER
  logic stage_clk;

  mmtp_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_data <= in_data;
    out_divisor <= in_divisor;
    out_sum <= next_sum;
    out_carry <= next_carry;
    out_plus <= next_plus;
    out_minus <= next_minus;
    out_negative <= in_negative;
    out_saturated <= in_saturated;
    out_pending <= in_pending & {UNREACHED, UNREACHED};
  end

endmodule
