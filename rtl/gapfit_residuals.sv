// Residuals of a fit, the worst hit, the drop rule and the moments of the refit.
module gapfit_residuals
  import mmtp_pkg::*;
#(
  parameter int TAG_BITS = 3
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [CUT_BITS-1:0]                cut,
  input  logic [N_BITS-1:0]                  drop_minimum,   // max(3, m)

  // fit under test, with its hits in the same cycle
  input  logic                               in_valid,
  input  logic                               in_refit,
  input  logic [N_BITS-1:0]                  in_n,
  input  logic [TAG_BITS-1:0]                in_tag,
  input  logic [2*SLOTS-1:0]                    in_excluded,
  input  logic signed [Q_BITS-1:0]           in_slope,
  input  logic signed [Q_BITS-1:0]           in_intercept,
  input  logic [2*SLOTS-1:0]                    first_valid,
  input  logic [2*SLOTS-1:0][X_BITS-1:0]        first_x,
  input  logic [2*SLOTS-1:0][T_BITS-1:0]        first_t,

  // the same hits one cycle later
  input  logic [2*SLOTS-1:0]                    second_valid,
  input  logic [2*SLOTS-1:0][X_BITS-1:0]        second_x,
  input  logic [2*SLOTS-1:0][T_BITS-1:0]        second_t,

  // moments of the fit, from its store
  output logic [TAG_BITS-1:0]                read_tag,
  input  logic signed [SX_BITS-1:0]          read_sx,
  input  logic signed [ST_BITS-1:0]          read_st,
  input  logic signed [SXT_BITS-1:0]         read_sxt,
  input  logic [STT_BITS-1:0]                read_stt,

  // fit to report, reduced by the dropped hit when there is a refit
  output logic                               out_valid,
  output logic                               out_refit,
  output logic [$clog2(2*SLOTS)-1:0]          out_dropped,
  output logic [N_BITS-1:0]                  out_n,
  output logic signed [SX_BITS-1:0]          out_sx,
  output logic signed [ST_BITS-1:0]          out_st,
  output logic signed [SXT_BITS-1:0]         out_sxt,
  output logic [STT_BITS-1:0]                out_stt
);

  localparam int HITS = 2 * SLOTS;
  localparam int HIT_INDEX_BITS = $clog2(HITS);
  localparam int R_BITS = X_BITS + 4;                  // 19-bit signed residual

  // RESIDUALS
  // The product stays in carry-save form, and floor(p / 1024) is taken by an
  // arithmetic shift after the sum. Subtracting it uses the ceiling of the
  // negated product instead, so that one adder serves each sign.
  localparam int SCALED_BITS = R_BITS + SLOPE_FRAC;   // residual times 1024
  localparam logic [SCALED_BITS-1:0] ROUND = (1 << SLOPE_FRAC) - 1;

  logic [HITS-1:0][R_BITS-1:0] size;

  for (genvar i = 0; i < HITS; i++) begin : gen_hit
    logic [SCALED_BITS-1:0]        product_sum;
    logic [SCALED_BITS-1:0]        product_carry;
    logic signed [SCALED_BITS-1:0] position;
    logic signed [SCALED_BITS-1:0] origin;
    logic [SCALED_BITS-1:0]        above;
    logic [SCALED_BITS-1:0]        below;

    gapfit_multiplier #(
      .A_BITS (SCALED_BITS - T_BITS),
      .B_BITS (T_BITS)
    ) u_slope_t (
      .a       ((SCALED_BITS-T_BITS)'(in_slope)),
      .b       (first_t[i]),
      .sum     (product_sum),
      .carry   (product_carry),
      .product ()
    );

    assign position = SCALED_BITS'($signed(first_x[i])) <<< SLOPE_FRAC;
    assign origin = SCALED_BITS'(in_intercept) <<< SLOPE_FRAC;
    assign above = position - origin + ROUND - product_sum - product_carry;
    assign below = origin - position + product_sum + product_carry;
    assign size[i] = above[SCALED_BITS-1] ? below[SCALED_BITS-1:SLOPE_FRAC] : above[SCALED_BITS-1:SLOPE_FRAC];
  end

  // TIME REFERENCES
  // A refit has D = 0 when every remaining hit has one time. The first two
  // hits serve as references, so that the test needs no more than the worst
  // hit's index a cycle later.
  logic [HITS-1:0] hit_valid;
  logic [HITS-1:0] first_hit;
  logic [HITS-1:0] same_as_first;
  logic [HITS-1:0] same_as_second;

  assign hit_valid = first_valid & ~in_excluded;

  always_comb begin
    logic [T_BITS-1:0]      first_time;
    logic [T_BITS-1:0]      second_time;
    logic                   found_first;
    logic                   found_second;

    first_hit = '0;
    first_time = '0;
    second_time = '0;
    found_first = 1'b0;
    found_second = 1'b0;
    for (int i = 0; i < HITS; i++) begin
      if (hit_valid[i] && found_first && !found_second) begin
        second_time = first_t[i];
        found_second = 1'b1;
      end
      if (hit_valid[i] && !found_first) begin
        first_hit[i] = 1'b1;
        first_time = first_t[i];
        found_first = 1'b1;
      end
    end
    for (int i = 0; i < HITS; i++) begin
      same_as_first[i] = first_t[i] == first_time;
      same_as_second[i] = first_t[i] == second_time;
    end
  end

  // RESIDUAL REGISTER
  logic                        size_clk;
  logic                        size_valid;
  logic                        size_refit;
  logic [N_BITS-1:0]           size_n;
  logic [TAG_BITS-1:0]         size_tag;
  logic [HITS-1:0]             size_excluded;
  logic [HITS-1:0][R_BITS-1:0] size_q;
  logic [HITS-1:0]             size_first_hit;
  logic [HITS-1:0]             size_same_as_first;
  logic [HITS-1:0]             size_same_as_second;

  mmtp_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (size_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else begin
      size_valid <= in_valid;
    end
  end

  always_ff @(posedge size_clk) begin
    size_refit <= in_refit;
    size_n <= in_n;
    size_tag <= in_tag;
    size_excluded <= in_excluded;
    size_q <= size;
    size_first_hit <= first_hit;
    size_same_as_first <= same_as_first;
    size_same_as_second <= same_as_second;
  end

  // WORST HIT
  // A refit needs two remaining hits at two times. That is known for each
  // hit in case it is the worst, and rides through the comparisons with its
  // position and time.
  logic [HITS-1:0] candidate;
  logic [HITS-1:0] spread_without;

  assign candidate = second_valid & ~size_excluded;

  always_comb begin
    for (int i = 0; i < HITS; i++) begin
      logic [HITS-1:0] remaining;
      logic [HITS-1:0] reference;

      remaining = candidate & ~(HITS'(1) << i);
      reference = size_first_hit[i] ? size_same_as_second : size_same_as_first;
      spread_without[i] = |(remaining & ~reference);
    end
  end

  // Pairs are compared with the lower index on the left, so a tie keeps the
  // lower index at every level.
  logic [HIT_INDEX_BITS-1:0] worst;
  logic [R_BITS-1:0]         worst_size;
  logic [X_BITS-1:0]         worst_position;
  logic [T_BITS-1:0]         worst_time;
  logic                      spread;

  always_comb begin
    logic [HITS-1:0]                     level_valid;
    logic [HITS-1:0][R_BITS-1:0]         level_size;
    logic [HITS-1:0][HIT_INDEX_BITS-1:0] level_index;
    logic [HITS-1:0][X_BITS-1:0]         level_x;
    logic [HITS-1:0][T_BITS-1:0]         level_t;
    logic [HITS-1:0]                     level_spread;

    for (int i = 0; i < HITS; i++) begin
      level_valid[i] = candidate[i];
      level_size[i] = size_q[i];
      level_index[i] = HIT_INDEX_BITS'(i);
      level_x[i] = second_x[i];
      level_t[i] = second_t[i];
      level_spread[i] = spread_without[i];
    end
    for (int level = 1; level <= HIT_INDEX_BITS; level++) begin
      for (int i = 0; i < HITS / 2; i++) begin
        logic right;

        if (i < (HITS >> level)) begin
          right = level_valid[2*i+1] && (!level_valid[2*i] || (level_size[2*i+1] > level_size[2*i]));
          level_valid[i] = level_valid[2*i] || level_valid[2*i+1];
          level_size[i] = right ? level_size[2*i+1] : level_size[2*i];
          level_index[i] = right ? level_index[2*i+1] : level_index[2*i];
          level_x[i] = right ? level_x[2*i+1] : level_x[2*i];
          level_t[i] = right ? level_t[2*i+1] : level_t[2*i];
          level_spread[i] = right ? level_spread[2*i+1] : level_spread[2*i];
        end
      end
    end
    worst = level_index[0];
    worst_size = level_size[0];
    worst_position = level_x[0];
    worst_time = level_t[0];
    spread = level_spread[0];
  end

  // WORST HIT REGISTER
  logic                      worst_clk;
  logic                      worst_valid;
  logic                      worst_refit;
  logic [N_BITS-1:0]         worst_n;
  logic [HIT_INDEX_BITS-1:0] worst_index;
  logic [R_BITS-1:0]         worst_residual;
  logic signed [X_BITS-1:0]  worst_x;
  logic signed [T_BITS-1:0]  worst_t;
  logic                      worst_spread;

  mmtp_clock_gate u_worst_gate (
    .clk         (clk),
    .enable      (size_valid),
    .test_enable (scan_en),
    .gated_clk   (worst_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      worst_valid <= 1'b0;
    end else begin
      worst_valid <= size_valid;
    end
  end

  always_ff @(posedge worst_clk) begin
    worst_refit <= size_refit;
    worst_n <= size_n;
    read_tag <= size_tag;
    worst_index <= worst;
    worst_residual <= worst_size;
    worst_x <= worst_position;
    worst_t <= worst_time;
    worst_spread <= spread;
  end

  // DROP AND MOMENT UPDATE
  logic                            drop;
  logic                            refit;
  logic [SXT_BITS-1:0]             xt_sum;
  logic [SXT_BITS-1:0]             xt_carry;
  logic [STT_BITS-1:0]             tt_sum;
  logic [STT_BITS-1:0]             tt_carry;

  gapfit_multiplier #(
    .A_BITS (SXT_BITS - T_BITS),
    .B_BITS (T_BITS)
  ) u_worst_xt (
    .a       ((SXT_BITS-T_BITS)'(worst_x)),
    .b       (worst_t),
    .sum     (xt_sum),
    .carry   (xt_carry),
    .product ()
  );

  gapfit_square #(
    .BITS  (T_BITS),
    .WIDTH (STT_BITS)
  ) u_worst_tt (
    .value  (worst_t),
    .sum    (tt_sum),
    .carry  (tt_carry),
    .square ()
  );

  assign drop = worst_valid && (worst_residual > R_BITS'(cut)) && ((worst_n - 1'b1) >= drop_minimum);
  assign refit = drop && worst_spread;

  assign out_valid = worst_valid;
  assign out_refit = worst_refit | refit;
  assign out_dropped = worst_index;
  assign out_n = refit ? worst_n - 1'b1 : worst_n;
  assign out_sx = refit ? read_sx - SX_BITS'(worst_x) : read_sx;
  assign out_st = refit ? read_st - ST_BITS'(worst_t) : read_st;
  assign out_sxt = refit ? read_sxt - xt_sum - xt_carry : read_sxt;
  assign out_stt = refit ? read_stt - tt_sum - tt_carry : read_stt;

endmodule
