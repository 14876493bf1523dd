// Delay line that holds the hits of each half crossing until the residuals need them.
module gapfit_hit_delay
  import mmtp_pkg::*;
#(
  parameter int STAGES = 12
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [SLOTS-1:0]                in_valid,
  input  logic [SLOTS-1:0][X_BITS-1:0]    in_x,
  input  logic [SLOTS-1:0][T_BITS-1:0]    in_t,

  // the last three stages, oldest first
  output logic [2:0][SLOTS-1:0]           out_valid,
  output logic [2:0][SLOTS-1:0][X_BITS-1:0] out_x,
  output logic [2:0][SLOTS-1:0][T_BITS-1:0] out_t
);

  wire [STAGES:0][SLOTS-1:0]             valid;
  wire [STAGES:0][SLOTS-1:0][X_BITS-1:0] x;
  wire [STAGES:0][SLOTS-1:0][T_BITS-1:0] t;

  assign valid[0] = in_valid;
  assign x[0] = in_x;
  assign t[0] = in_t;

  // STAGES
  // A stage keeps its old hits when the half before it is empty.
  for (genvar s = 1; s <= STAGES; s++) begin : gen_stage
    logic                           stage_clk;
    logic [SLOTS-1:0]               valid_q;
    logic [SLOTS-1:0][X_BITS-1:0]   x_q;
    logic [SLOTS-1:0][T_BITS-1:0]   t_q;

    mmtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (|valid[s-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid[s-1];
      end
    end

    always_ff @(posedge stage_clk) begin
      x_q <= x[s-1];
      t_q <= t[s-1];
    end

    assign valid[s] = valid_q;
    assign x[s] = x_q;
    assign t[s] = t_q;
  end

  assign out_valid = {valid[STAGES-2], valid[STAGES-1], valid[STAGES]};
  assign out_x = {x[STAGES-2], x[STAGES-1], x[STAGES]};
  assign out_t = {t[STAGES-2], t[STAGES-1], t[STAGES]};

endmodule
