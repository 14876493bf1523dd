// Least-squares moments of one gap, summed over the two halves of a crossing.
module gapfit_moments
  import mmtp_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              in_second,     // the lanes hold the second half
  input  logic [SLOTS-1:0]                  in_valid,
  input  logic [SLOTS-1:0][X_BITS-1:0]      in_x,
  input  logic [SLOTS-1:0][T_BITS-1:0]      in_t,

  // sums of a whole crossing, one cycle after its second half
  output logic                              out_complete,
  output logic [N_BITS-1:0]                 out_n,
  output logic signed [SX_BITS-1:0]         out_sx,
  output logic signed [ST_BITS-1:0]         out_st,
  output logic signed [SXT_BITS-1:0]        out_sxt,
  output logic [STT_BITS-1:0]               out_stt
);

  localparam int XT_BITS = X_BITS + T_BITS;
  localparam int TT_BITS = 2 * T_BITS - 1;
  localparam int LANE_N_BITS = $clog2(SLOTS + 1);

  // LANE PRODUCTS
  // The products of an empty lane are cleared after the multipliers, not at
  // their operands, so that the lane mask stays off the multiplier's path.
  logic [SLOTS-1:0][X_BITS-1:0]  x;
  logic [SLOTS-1:0][T_BITS-1:0]  t;
  logic [SLOTS-1:0][XT_BITS-1:0] full_xt;
  logic [SLOTS-1:0][TT_BITS-1:0] full_tt;
  logic [SLOTS-1:0][XT_BITS-1:0] xt;
  logic [SLOTS-1:0][TT_BITS-1:0] tt;

  for (genvar s = 0; s < SLOTS; s++) begin : gen_lane
    assign x[s] = in_valid[s] ? in_x[s] : '0;
    assign t[s] = in_valid[s] ? in_t[s] : '0;

    gapfit_multiplier #(
      .A_BITS (X_BITS),
      .B_BITS (T_BITS)
    ) u_xt (
      .a       (in_x[s]),
      .b       (in_t[s]),
      .sum     (),
      .carry   (),
      .product (full_xt[s])
    );

    gapfit_square #(
      .BITS (T_BITS)
    ) u_tt (
      .value  (in_t[s]),
      .sum    (),
      .carry  (),
      .square (full_tt[s])
    );

    assign xt[s] = in_valid[s] ? full_xt[s] : '0;
    assign tt[s] = in_valid[s] ? full_tt[s] : '0;
  end

  logic [LANE_N_BITS-1:0]     lane_n;
  logic signed [SX_BITS-1:0]  lane_sx;
  logic signed [ST_BITS-1:0]  lane_st;

  always_comb begin
    lane_n = '0;
    lane_sx = '0;
    lane_st = '0;
    for (int s = 0; s < SLOTS; s++) begin
      lane_n = lane_n + LANE_N_BITS'(in_valid[s]);
      lane_sx = lane_sx + SX_BITS'($signed(x[s]));
      lane_st = lane_st + ST_BITS'($signed(t[s]));
    end
  end

  // PRODUCT REGISTER
  logic                          product_second;
  logic [LANE_N_BITS-1:0]        product_n;
  logic signed [SX_BITS-1:0]     product_sx;
  logic signed [ST_BITS-1:0]     product_st;
  logic [SLOTS-1:0][XT_BITS-1:0] product_xt;
  logic [SLOTS-1:0][TT_BITS-1:0] product_tt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_second <= 1'b0;
    end else begin
      product_second <= in_second;
    end
  end

  always_ff @(posedge clk) begin
    product_n <= lane_n;
    product_sx <= lane_sx;
    product_st <= lane_st;
    product_xt <= xt;
    product_tt <= tt;
  end

  // HALF SUMS
  logic signed [SXT_BITS-1:0] half_sxt;
  logic [STT_BITS-1:0]        half_stt;

  always_comb begin
    half_sxt = '0;
    half_stt = '0;
    for (int s = 0; s < SLOTS; s++) begin
      half_sxt = half_sxt + SXT_BITS'($signed(product_xt[s]));
      half_stt = half_stt + STT_BITS'(product_tt[s]);
    end
  end

  // FIRST HALF
  logic                       first_clk;
  logic [N_BITS-1:0]          first_n;
  logic signed [SX_BITS-1:0]  first_sx;
  logic signed [ST_BITS-1:0]  first_st;
  logic signed [SXT_BITS-1:0] first_sxt;
  logic [STT_BITS-1:0]        first_stt;

  mmtp_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (!product_second),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_n <= N_BITS'(product_n);
    first_sx <= product_sx;
    first_st <= product_st;
    first_sxt <= half_sxt;
    first_stt <= half_stt;
  end

  // CROSSING SUMS
  assign out_complete = product_second;
  assign out_n = first_n + N_BITS'(product_n);
  assign out_sx = first_sx + product_sx;
  assign out_st = first_st + product_st;
  assign out_sxt = first_sxt + half_sxt;
  assign out_stt = first_stt + half_stt;

endmodule
