// Six-stage SRT divider with a slope lane and an intercept lane on one normalized divisor.
module gapfit_divider
  import mmtp_pkg::*;
#(
  parameter int DATA_BITS = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      in_valid,
  input  logic [DATA_BITS-1:0]      in_data,
  input  logic [D_BITS-2:0]         in_divisor,     // normalized, the leading one implied
  input  logic [NUM_BITS-1:0]       in_slope_dividend,
  input  logic                      in_slope_negative,
  input  logic                      in_slope_lost,        // set bits were shifted out
  input  logic [NUM_BITS-1:0]       in_intercept_dividend,
  input  logic                      in_intercept_negative,
  input  logic                      in_intercept_lost,

  output logic                      out_valid,
  output logic [DATA_BITS-1:0]      out_data,
  output logic                      out_overflow,
  output logic signed [Q_BITS-1:0]  out_slope,
  output logic signed [Q_BITS-1:0]  out_intercept
);

  localparam int LANES = 2;
  localparam int STEP_STAGES = 5;
  localparam int STEPS_PER_STAGE = 3;
  localparam int DIGITS = Q_BITS - 1;               // quotient bits below the saturation test
  localparam int WINDOW_BITS = D_BITS + 3;
  localparam logic [DIGITS-1:0] LARGEST = '1;       // 32767

  // STAGE CHAIN
  wire  [STEP_STAGES:0]                               valid;
  wire  [STEP_STAGES:0][DATA_BITS-1:0]                data;
  wire  [STEP_STAGES:0][D_BITS-2:0]                   divisor;
  wire  [STEP_STAGES:0][LANES-1:0][WINDOW_BITS-1:0]   sum;
  wire  [STEP_STAGES:0][LANES-1:0][WINDOW_BITS-1:0]   carry;
  wire  [STEP_STAGES:0][LANES-1:0][DIGITS-2:0]        pending;
  wire  [STEP_STAGES:0][LANES-1:0][DIGITS-1:0]        plus;
  wire  [STEP_STAGES:0][LANES-1:0][DIGITS-1:0]        minus;
  wire  [STEP_STAGES:0][LANES-1:0]                    negative;
  wire  [STEP_STAGES:0][LANES-1:0]                    saturated;

  // INITIAL WINDOW
  assign valid[0] = in_valid;
  assign data[0] = in_data;
  assign divisor[0] = in_divisor;
  assign sum[0] = {{2'b00, in_intercept_dividend[NUM_BITS-1:DIGITS-1]},
                   {2'b00, in_slope_dividend[NUM_BITS-1:DIGITS-1]}};
  assign carry[0] = '0;
  assign pending[0] = {in_intercept_dividend[DIGITS-2:0], in_slope_dividend[DIGITS-2:0]};
  assign plus[0] = '0;
  assign minus[0] = '0;
  assign negative[0] = {in_intercept_negative, in_slope_negative};

  // A quotient saturates when it would need bit 15, that is when the dividend holds 32768 divisors.
  assign saturated[0] = {in_intercept_lost || (in_intercept_dividend[NUM_BITS-1:DIGITS] >= {1'b1, in_divisor}),
                         in_slope_lost || (in_slope_dividend[NUM_BITS-1:DIGITS] >= {1'b1, in_divisor})};

  // STEP STAGES
  for (genvar s = 0; s < STEP_STAGES; s++) begin : gen_stage
    gapfit_divider_stage #(
      .HIGH_STEP (DIGITS - 1 - STEPS_PER_STAGE * s),
      .STEPS     (STEPS_PER_STAGE),
      .DATA_BITS (DATA_BITS)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .in_valid      (valid[s]),
      .in_data       (data[s]),
      .in_divisor    (divisor[s]),
      .in_sum        (sum[s]),
      .in_carry      (carry[s]),
      .in_pending    (pending[s]),
      .in_plus       (plus[s]),
      .in_minus      (minus[s]),
      .in_negative   (negative[s]),
      .in_saturated  (saturated[s]),
      .out_valid     (valid[s+1]),
      .out_data      (data[s+1]),
      .out_divisor   (divisor[s+1]),
      .out_sum       (sum[s+1]),
      .out_carry     (carry[s+1]),
      .out_pending   (pending[s+1]),
      .out_plus      (plus[s+1]),
      .out_minus     (minus[s+1]),
      .out_negative  (negative[s+1]),
      .out_saturated (saturated[s+1])
    );
  end

  // RESULT STAGE
  // The quotient is the positive digits less the negative ones, less one more
  // for a negative final remainder. Every signed candidate is formed at once,
  // so only the remainder's sign is on the long path.
  localparam int LAST = STEP_STAGES;

  logic [LANES-1:0][Q_BITS-1:0] result;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [WINDOW_BITS-1:0] remainder;
      logic [Q_BITS-1:0]      exact;
      logic [Q_BITS-1:0]      lower;
      logic [Q_BITS-1:0]      exact_negated;
      logic [Q_BITS-1:0]      lower_negated;

      remainder = sum[LAST][lane] + carry[LAST][lane];
      exact = {1'b0, plus[LAST][lane]} - {1'b0, minus[LAST][lane]};
      lower = {1'b0, plus[LAST][lane]} - {1'b0, minus[LAST][lane]} - 1'b1;
      exact_negated = {1'b0, minus[LAST][lane]} - {1'b0, plus[LAST][lane]};
      lower_negated = {1'b0, minus[LAST][lane]} - {1'b0, plus[LAST][lane]} + 1'b1;
      if (saturated[LAST][lane]) begin
        result[lane] = negative[LAST][lane] ? -{1'b0, LARGEST} : {1'b0, LARGEST};
      end else if (negative[LAST][lane]) begin
        result[lane] = remainder[WINDOW_BITS-1] ? lower_negated : exact_negated;
      end else begin
        result[lane] = remainder[WINDOW_BITS-1] ? lower : exact;
      end
    end
  end

  logic result_clk;

  mmtp_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (valid[LAST]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid[LAST];
    end
  end

  always_ff @(posedge result_clk) begin
    out_data <= data[LAST];
    out_slope <= result[0];
    out_intercept <= result[1];
    out_overflow <= |saturated[LAST];
  end

endmodule
