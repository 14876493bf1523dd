// Hit pin registers with the parity check.
module mmtp_hit_in
  import mmtp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [GAPS*SLOTS*HIT_BITS-1:0]       hit_data,
  input  logic [BCID_BITS-1:0]                 hit_bcid,
  input  logic                                 hit_phase,
  output logic [GAPS*SLOTS-1:0][STRIP_BITS-1:0] pin_strip,
  output logic [GAPS*SLOTS-1:0][DRIFT_BITS-1:0] pin_drift,
  output logic [GAPS*SLOTS-1:0]                pin_keep,    // valid with good parity
  output logic [GAPS*SLOTS-1:0]                pin_error,   // valid with bad parity
  output logic [BCID_BITS-1:0]                 pin_bcid,
  output logic                                 pin_phase
);

  localparam int HITS = GAPS * SLOTS;
  localparam int VALID_BIT = STRIP_BITS + DRIFT_BITS;
  localparam int PARITY_BIT = VALID_BIT + 1;

  logic [HITS-1:0] hit_valid;
  logic [HITS-1:0] parity_good;

  // PARITY CHECK
  always_comb begin
    for (int k = 0; k < HITS; k++) begin
      hit_valid[k] = hit_data[HIT_BITS*k + VALID_BIT];
      parity_good[k] = hit_data[HIT_BITS*k + PARITY_BIT] == ^hit_data[HIT_BITS*k +: PARITY_BIT];
    end
  end

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    for (int k = 0; k < HITS; k++) begin
      pin_strip[k] <= hit_data[HIT_BITS*k +: STRIP_BITS];
      pin_drift[k] <= hit_data[HIT_BITS*k + STRIP_BITS +: DRIFT_BITS];
    end
    pin_bcid <= hit_bcid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_keep <= '0;
      pin_error <= '0;
      pin_phase <= 1'b0;
    end else begin
      pin_keep <= hit_valid & parity_good;
      pin_error <= hit_valid & ~parity_good;
      pin_phase <= hit_phase;
    end
  end

endmodule
