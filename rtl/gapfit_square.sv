// Square of a signed value, each cross product of two bits formed once, with a carry-save result.
module gapfit_square #(
  parameter int BITS = 11,
  parameter int WIDTH = 2 * BITS - 1
) (
  input  logic signed [BITS-1:0] value,
  output logic [WIDTH-1:0]       sum,        // sum + carry is the square, modulo the width
  output logic [WIDTH-1:0]       carry,
  output logic [WIDTH-1:0]       square
);

  localparam int ROWS = BITS;

  // The ones' complement of a negative value is its magnitude less one,
  // so (m + 1)^2 = m^2 + 2m + 1 completes the square.
  logic                        negative;
  logic [BITS-2:0]             magnitude;
  logic [3*ROWS-1:0][WIDTH-1:0] rows;

  assign negative = value[BITS-1];
  assign magnitude = value[BITS-2:0] ^ {(BITS-1){negative}};

  always_comb begin
    for (int i = 0; i < BITS - 1; i++) begin
      logic [WIDTH-1:0] row;

      row = WIDTH'(magnitude[i]) << (2 * i);
      for (int j = 0; j < BITS - 1; j++) begin
        if (j > i) begin
          row = row | (WIDTH'(magnitude[i] & magnitude[j]) << (i + j + 1));
        end
      end
      rows[i] = row;
    end
    rows[BITS-1] = negative ? WIDTH'({magnitude, 1'b1}) : '0;

    // carry-save tree, three rows at a time in order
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
  assign square = sum + carry;

endmodule
