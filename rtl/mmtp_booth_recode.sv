// Radix-4 Booth recoding of a signed multiplier.
module mmtp_booth_recode #(
  parameter int B_BITS = 13,
  parameter int DIGITS = 7
) (
  input  logic signed [B_BITS-1:0] multiplier,
  output logic [DIGITS-1:0]        negative,
  output logic [DIGITS-1:0]        magnitude_one,
  output logic [DIGITS-1:0]        magnitude_two
);

  logic signed [2*DIGITS-1:0] widened;
  logic [2*DIGITS:0]          extended;

  assign widened = (2*DIGITS)'(multiplier);
  assign extended = {widened, 1'b0};

  for (genvar j = 0; j < DIGITS; j++) begin : gen_digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*j+2];
    assign middle = extended[2*j+1];
    assign low = extended[2*j];
    assign negative[j] = high;
    assign magnitude_one[j] = middle ^ low;
    assign magnitude_two[j] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
