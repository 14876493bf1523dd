// Small store that keeps the moments of each fit until its drop decision reads them back.
module gapfit_moment_store
  import mmtp_pkg::*;
#(
  parameter int ENTRIES = 5,
  parameter int INDEX_BITS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        write,
  output logic [INDEX_BITS-1:0]       write_index,    // entry the next write takes
  input  logic signed [SX_BITS-1:0]   write_sx,
  input  logic signed [ST_BITS-1:0]   write_st,
  input  logic signed [SXT_BITS-1:0]  write_sxt,
  input  logic [STT_BITS-1:0]         write_stt,

  input  logic [INDEX_BITS-1:0]       read_index,
  output logic signed [SX_BITS-1:0]   read_sx,
  output logic signed [ST_BITS-1:0]   read_st,
  output logic signed [SXT_BITS-1:0]  read_sxt,
  output logic [STT_BITS-1:0]         read_stt
);

  localparam int WORD_BITS = SX_BITS + ST_BITS + SXT_BITS + STT_BITS;

  // WRITE POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (write) begin
      write_index <= (write_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
    end
  end

  // ENTRIES
  logic [ENTRIES-1:0][WORD_BITS-1:0] word;

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word_q;

    mmtp_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_index == INDEX_BITS'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {write_sx, write_st, write_sxt, write_stt};
    end

    assign word[e] = word_q;
  end

  assign {read_sx, read_st, read_sxt, read_stt} = word[read_index];

endmodule
