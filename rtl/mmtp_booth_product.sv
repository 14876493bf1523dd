// Product of a signed multiplicand and a Booth-recoded multiplier.
module mmtp_booth_product #(
  parameter int A_BITS = 16,
  parameter int DIGITS = 7,
  parameter int P_BITS = 28
) (
  input  logic signed [A_BITS-1:0] multiplicand,
  input  logic [DIGITS-1:0]        negative,
  input  logic [DIGITS-1:0]        magnitude_one,
  input  logic [DIGITS-1:0]        magnitude_two,
  output logic signed [P_BITS-1:0] product
);

  localparam int ROW_BITS = A_BITS + 1;

  // The sign extension of every row is replaced by its inverted sign bit and
  // one constant, which keeps the adder tree narrow.
  function automatic logic [P_BITS-1:0] sign_constant();
    logic [P_BITS-1:0] total;
    total = '0;
    for (int j = 0; j < DIGITS; j++) begin
      total = total - (P_BITS'(1) << (ROW_BITS - 1 + 2*j));
    end
    return total;
  endfunction

  localparam logic [P_BITS-1:0] SIGN_CONSTANT = sign_constant();

  logic [DIGITS-1:0][P_BITS-1:0] term;
  logic [P_BITS-1:0]             increment;
  logic [P_BITS-1:0]             total;

  // PARTIAL PRODUCTS
  for (genvar j = 0; j < DIGITS; j++) begin : gen_row
    logic [ROW_BITS-1:0] selected;
    logic [ROW_BITS-1:0] row;

    assign selected = magnitude_two[j] ? {multiplicand, 1'b0}
                                       : (magnitude_one[j] ? {multiplicand[A_BITS-1], multiplicand} : '0);
    assign row = selected ^ {ROW_BITS{negative[j]}};
    assign term[j] = P_BITS'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2*j);
    assign increment[2*j] = negative[j];
    if (2*j + 1 < P_BITS) begin : gen_odd_bit
      assign increment[2*j+1] = 1'b0;
    end
  end

  if (2*DIGITS < P_BITS) begin : gen_increment_top
    assign increment[P_BITS-1:2*DIGITS] = '0;
  end

  // SUM
  always_comb begin
    total = SIGN_CONSTANT + increment;
    for (int j = 0; j < DIGITS; j++) begin
      total = total + term[j];
    end
  end

  assign product = total;

endmodule
