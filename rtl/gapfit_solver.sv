// Least-squares solver that takes one fit a cycle and returns slope and intercept eight cycles later.
module gapfit_solver
  import mmtp_pkg::*;
#(
  parameter int DATA_BITS = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       in_valid,     // the fit has n >= m
  input  logic [DATA_BITS-1:0]       in_data,
  input  logic [N_BITS-1:0]          in_n,
  input  logic signed [SX_BITS-1:0]  in_sx,
  input  logic signed [ST_BITS-1:0]  in_st,
  input  logic signed [SXT_BITS-1:0] in_sxt,
  input  logic [STT_BITS-1:0]        in_stt,

  output logic                       out_valid,    // n >= m and D != 0
  output logic [DATA_BITS-1:0]       out_data,
  output logic [N_BITS-1:0]          out_n,
  output logic                       out_overflow,
  output logic signed [Q_BITS-1:0]   out_slope,
  output logic signed [Q_BITS-1:0]   out_intercept
);

  localparam int NS_BITS = NUM_BITS - SLOPE_FRAC;   // 32
  localparam int TOKEN_BITS = N_BITS + DATA_BITS;      // n and the data that rides with the fit

  // PRODUCTS
  // Booth digits come from the shorter operand of each product.
  logic [D_BITS:0]             n_stt;
  logic [D_BITS-1:0]           st_st_sum;
  logic [D_BITS-1:0]           st_st_carry;
  logic signed [NS_BITS:0]     n_sxt;
  logic signed [NS_BITS-1:0]   sx_st;
  logic signed [NUM_BITS:0]    sx_stt;
  logic signed [NUM_BITS:0]    st_sxt;

  assign n_stt = in_n * in_stt;
  assign n_sxt = $signed({1'b0, in_n}) * in_sxt;

  gapfit_square #(
    .BITS  (ST_BITS),
    .WIDTH (D_BITS)
  ) u_st_st (
    .value  (in_st),
    .sum    (st_st_sum),
    .carry  (st_st_carry),
    .square ()
  );

  gapfit_multiplier #(
    .A_BITS (SX_BITS),
    .B_BITS (ST_BITS)
  ) u_sx_st (
    .a       (in_sx),
    .b       (in_st),
    .sum     (),
    .carry   (),
    .product (sx_st)
  );

  gapfit_multiplier #(
    .A_BITS (STT_BITS + 1),
    .B_BITS (SX_BITS)
  ) u_sx_stt (
    .a       ($signed({1'b0, in_stt})),
    .b       (in_sx),
    .sum     (),
    .carry   (),
    .product (sx_stt)
  );

  gapfit_multiplier #(
    .A_BITS (SXT_BITS),
    .B_BITS (ST_BITS)
  ) u_st_sxt (
    .a       (in_sxt),
    .b       (in_st),
    .sum     (),
    .carry   (),
    .product (st_sxt)
  );

  // PRODUCT REGISTERS
  // Every difference below fits its width, so the products are kept modulo that width.
  logic                        product_clk;
  logic                        product_valid;
  logic [TOKEN_BITS-1:0]       product_data;
  logic [D_BITS-1:0]           determinant;
  logic [NS_BITS-1:0]          n_sxt_low;
  logic [NS_BITS-1:0]          sx_st_low;
  logic [NUM_BITS-1:0]         sx_stt_low;
  logic [NUM_BITS-1:0]         st_sxt_low;

  mmtp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_data <= {in_n, in_data};
    determinant <= D_BITS'(n_stt) - st_st_sum - st_st_carry;
    n_sxt_low <= NS_BITS'(n_sxt);
    sx_st_low <= sx_st;
    sx_stt_low <= NUM_BITS'(sx_stt);
    st_sxt_low <= NUM_BITS'(st_sxt);
  end

  // NUMERATOR MAGNITUDES
  // Both differences are formed so that the magnitude needs no negation after them.
  logic [NS_BITS-1:0]  slope_forward;
  logic [NS_BITS-1:0]  slope_backward;
  logic [NUM_BITS-1:0] intercept_forward;
  logic [NUM_BITS-1:0] intercept_backward;
  logic                slope_negative;
  logic                intercept_negative;
  logic [NS_BITS-1:0]  slope_magnitude;
  logic [NUM_BITS-1:0] intercept_magnitude;

  assign slope_forward = n_sxt_low - sx_st_low;
  assign slope_backward = sx_st_low - n_sxt_low;
  assign intercept_forward = sx_stt_low - st_sxt_low;
  assign intercept_backward = st_sxt_low - sx_stt_low;
  assign slope_negative = slope_forward[NS_BITS-1];
  assign intercept_negative = intercept_forward[NUM_BITS-1];
  assign slope_magnitude = slope_negative ? slope_backward : slope_forward;
  assign intercept_magnitude = intercept_negative ? intercept_backward : intercept_forward;

  // NORMALIZATION
  // The divisor is shifted until its top bit is set, and both dividends with
  // it. A dividend that loses a set bit here has saturated, and the divider
  // finds the other saturated dividends by one comparison.
  localparam int SHIFT_BITS = $clog2(D_BITS);

  logic [D_BITS-1:0]   normal_divisor;
  logic [NUM_BITS-1:0] slope_dividend;
  logic [NUM_BITS-1:0] intercept_dividend;
  logic                slope_lost;
  logic                intercept_lost;

  always_comb begin
    normal_divisor = determinant;
    slope_dividend = {slope_magnitude, SLOPE_FRAC'(0)};
    intercept_dividend = intercept_magnitude;
    slope_lost = 1'b0;
    intercept_lost = 1'b0;
    for (int b = SHIFT_BITS - 1; b >= 0; b--) begin
      if ((normal_divisor >> (D_BITS - (1 << b))) == '0) begin
        slope_lost = slope_lost || ((slope_dividend >> (NUM_BITS - (1 << b))) != '0);
        intercept_lost = intercept_lost || ((intercept_dividend >> (NUM_BITS - (1 << b))) != '0);
        normal_divisor = normal_divisor << (1 << b);
        slope_dividend = slope_dividend << (1 << b);
        intercept_dividend = intercept_dividend << (1 << b);
      end
    end
  end

  // normalized register
  logic                  normal_clk;
  logic                  normal_valid;
  logic [TOKEN_BITS-1:0] normal_data;
  logic [D_BITS-2:0]     divisor;
  logic [NUM_BITS-1:0]   slope_register;
  logic [NUM_BITS-1:0]   intercept_register;
  logic                  slope_sign;
  logic                  intercept_sign;
  logic                  slope_spill;
  logic                  intercept_spill;

  mmtp_clock_gate u_normal_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (normal_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= product_valid && (determinant != '0);
    end
  end

  always_ff @(posedge normal_clk) begin
    normal_data <= product_data;
    divisor <= normal_divisor[D_BITS-2:0];
    slope_register <= slope_dividend;
    intercept_register <= intercept_dividend;
    slope_sign <= slope_negative;
    intercept_sign <= intercept_negative;
    slope_spill <= slope_lost;
    intercept_spill <= intercept_lost;
  end

  // DIVIDER
  gapfit_divider #(
    .DATA_BITS (TOKEN_BITS)
  ) u_divider (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .in_valid               (normal_valid),
    .in_data                (normal_data),
    .in_divisor             (divisor),
    .in_slope_dividend      (slope_register),
    .in_slope_negative      (slope_sign),
    .in_slope_lost          (slope_spill),
    .in_intercept_dividend  (intercept_register),
    .in_intercept_negative  (intercept_sign),
    .in_intercept_lost      (intercept_spill),
    .out_valid              (out_valid),
    .out_data               ({out_n, out_data}),
    .out_overflow           (out_overflow),
    .out_slope              (out_slope),
    .out_intercept          (out_intercept)
  );

endmodule
