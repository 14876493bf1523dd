// Residuals of a fit, the worst hit, the drop rule and the moments of the refit.
module gapfit_residuals
  import mmtp_pkg::*;
#(
  parameter int TAG_BITS = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [CUT_BITS-1:0]                   cut,
  input  logic [N_BITS-1:0]                     drop_minimum, // max(3, m)

  // fit under test, with its hits in the same cycle
  input  logic                                  in_valid,
  input  logic                                  in_refit,
  input  logic [N_BITS-1:0]                     in_n,
  input  logic [TAG_BITS-1:0]                   in_tag,
  input  logic [2*SLOTS-1:0]                    in_excluded,
  input  logic signed [Q_BITS-1:0]              in_slope,
  input  logic signed [Q_BITS-1:0]              in_intercept,
  input  logic [2*SLOTS-1:0]                    first_valid,
  input  logic [2*SLOTS-1:0][X_BITS-1:0]        first_x,
  input  logic [2*SLOTS-1:0][T_BITS-1:0]        first_t,

  // the same hits one cycle later
  input  logic [2*SLOTS-1:0]                    second_valid,
  input  logic [2*SLOTS-1:0][X_BITS-1:0]        second_x,
  input  logic [2*SLOTS-1:0][T_BITS-1:0]        second_t,

  // moments of the fit, from its store
  output logic [TAG_BITS-1:0]                   read_tag,
  input  logic signed [SX_BITS-1:0]             read_sx,
  input  logic signed [ST_BITS-1:0]             read_st,
  input  logic signed [SXT_BITS-1:0]            read_sxt,
  input  logic [STT_BITS-1:0]                   read_stt,

  // fit to report, reduced by the dropped hit when there is a refit
  output logic                                  out_valid,
  output logic                                  out_refit,
  output logic [$clog2(2*SLOTS)-1:0]            out_dropped,
  output logic [N_BITS-1:0]                     out_n,
  output logic signed [SX_BITS-1:0]             out_sx,
  output logic signed [ST_BITS-1:0]             out_st,
  output logic signed [SXT_BITS-1:0]            out_sxt,
  output logic [STT_BITS-1:0]                   out_stt
);

  localparam int HITS = 2 * SLOTS;
  localparam int HIT_INDEX_BITS = $clog2(HITS);
  localparam int R_BITS = X_BITS + 4;                  // 19-bit signed residual

  // RESIDUALS
  // Each sign of r has its own adder, so no negation follows them.
  localparam int PRODUCT_BITS = Q_BITS + T_BITS;

  logic [HITS-1:0][R_BITS-1:0] size;

  for (genvar i = 0; i < HITS; i++) begin : gen_hit
    logic signed [PRODUCT_BITS-1:0] product;
    logic signed [R_BITS-1:0]       offset;
    logic signed [R_BITS-1:0]       above;
    logic signed [R_BITS-1:0]       below;

    gapfit_multiplier #(
      .A_BITS (Q_BITS),
      .B_BITS (T_BITS)
    ) u_slope_t (
      .a       (in_slope),
      .b       (first_t[i]),
      .sum     (),
      .carry   (),
      .product (product)
    );

    assign offset = R_BITS'(product >>> SLOPE_FRAC);
    assign above = R_BITS'($signed(first_x[i])) - R_BITS'(in_intercept) - offset;
    assign below = R_BITS'(in_intercept) + offset - R_BITS'($signed(first_x[i]));
    assign size[i] = above[R_BITS-1] ? below : above;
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

  // Pairs are compared first, and then every two of the four winners at
  // once. The later hit must be strictly larger to win, so that a tie goes
  // to the lower index.
  localparam int PAIRS = HITS / 2;

  logic [HIT_INDEX_BITS-1:0] worst;
  logic [R_BITS-1:0]         worst_size;
  logic [X_BITS-1:0]         worst_position;
  logic [T_BITS-1:0]         worst_time;
  logic                      spread;

  always_comb begin
    logic [PAIRS-1:0]                     pair_valid;
    logic [PAIRS-1:0][R_BITS-1:0]         pair_size;
    logic [PAIRS-1:0][HIT_INDEX_BITS-1:0] pair_index;
    logic [PAIRS-1:0][X_BITS-1:0]         pair_x;
    logic [PAIRS-1:0][T_BITS-1:0]         pair_t;
    logic [PAIRS-1:0]                     pair_spread;
    logic [PAIRS*PAIRS-1:0]               later_wins;       // entry first * PAIRS + later
    logic [PAIRS-1:0]                     winner;

    for (int p = 0; p < PAIRS; p++) begin
      logic right;

      right = candidate[2*p+1] && (!candidate[2*p] || (size_q[2*p+1] > size_q[2*p]));
      pair_valid[p] = candidate[2*p] || candidate[2*p+1];
      pair_size[p] = right ? size_q[2*p+1] : size_q[2*p];
      pair_index[p] = HIT_INDEX_BITS'(right ? 2 * p + 1 : 2 * p);
      pair_x[p] = right ? second_x[2*p+1] : second_x[2*p];
      pair_t[p] = right ? second_t[2*p+1] : second_t[2*p];
      pair_spread[p] = right ? spread_without[2*p+1] : spread_without[2*p];
    end

    later_wins = '0;
    for (int first = 0; first < PAIRS; first++) begin
      for (int later = 0; later < PAIRS; later++) begin
        if (later > first) begin
          later_wins[first*PAIRS+later] = pair_valid[later]
                                     && (!pair_valid[first] || (pair_size[later] > pair_size[first]));
        end
      end
    end

    for (int p = 0; p < PAIRS; p++) begin
      winner[p] = 1'b1;
      for (int other = 0; other < PAIRS; other++) begin
        if (other < p) begin
          winner[p] = winner[p] && later_wins[other*PAIRS+p];
        end else if (other > p) begin
          winner[p] = winner[p] && !later_wins[p*PAIRS+other];
        end
      end
    end

    worst = '0;
    worst_size = '0;
    worst_position = '0;
    worst_time = '0;
    spread = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      if (winner[p]) begin
        worst = worst | pair_index[p];
        worst_size = worst_size | pair_size[p];
        worst_position = worst_position | pair_x[p];
        worst_time = worst_time | pair_t[p];
        spread = spread | pair_spread[p];
      end
    end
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
