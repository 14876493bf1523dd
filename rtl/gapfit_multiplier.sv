// Signed multiplier with radix-4 Booth digits from the second operand and a carry-save result.
module gapfit_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 11
) (
  input  logic signed [A_BITS-1:0]        a,
  input  logic signed [B_BITS-1:0]        b,
  output logic [A_BITS+B_BITS-1:0]        sum,       // sum + carry is the product
  output logic [A_BITS+B_BITS-1:0]        carry,
  output logic signed [A_BITS+B_BITS-1:0] product
);

  localparam int WIDTH = A_BITS + B_BITS;
  localparam int DIGITS = (B_BITS + 1) / 2;
  localparam int ROW_BITS = A_BITS + 1;
  localparam int ROWS = DIGITS + 2;

  // Each row is sign-extended by inverting its top bit, and one constant row
  // takes back the extensions of all rows.
  function automatic logic [WIDTH-1:0] extension_row();
    logic [WIDTH-1:0] total;

    total = '0;
    for (int k = 0; k < DIGITS; k++) begin
      total = total - (WIDTH'(1) << (2 * k + ROW_BITS - 1));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] EXTENSION = extension_row();

  // PARTIAL PRODUCTS
  logic [B_BITS+1:0]           digits;
  logic [3*ROWS-1:0][WIDTH-1:0] rows;

  assign digits = {b[B_BITS-1], b, 1'b0};

  always_comb begin
    logic [WIDTH-1:0] negatives;

    negatives = '0;
    for (int k = 0; k < DIGITS; k++) begin
      logic                one;
      logic                two;
      logic                negative;
      logic [ROW_BITS-1:0] row;

      one = digits[2*k+1] ^ digits[2*k];
      two = (digits[2*k+2] & ~digits[2*k+1] & ~digits[2*k]) | (~digits[2*k+2] & digits[2*k+1] & digits[2*k]);
      negative = digits[2*k+2];
      if (one) begin
        row = {a[A_BITS-1], a};
      end else if (two) begin
        row = {a, 1'b0};
      end else begin
        row = '0;
      end
      if (negative) begin
        row = ~row;
      end
      rows[k] = WIDTH'({~row[ROW_BITS-1], row[ROW_BITS-2:0]}) << (2 * k);
      negatives[2*k] = negative;
    end
    rows[DIGITS] = negatives;
    rows[DIGITS+1] = EXTENSION;

    // CARRY-SAVE TREE
    // Rows are taken three at a time in the order they appear, which adds
    // one level for every three rows of the level before.
    for (int step = 0; step < ROWS - 2; step++) begin
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      first = rows[3*step];
      second = rows[3*step+1];
      third = rows[3*step+2];
      rows[ROWS+2*step] = first ^ second ^ third;
      rows[ROWS+2*step+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end
  end

  assign sum = rows[3*ROWS-6];
  assign carry = rows[3*ROWS-5];
  assign product = sum + carry;

endmodule
