// Calibration SRAM with its address and read capture registers.
module mmtp_calib_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sram_n,
  input  logic        scan_en,
  input  logic        select0_next,
  input  logic        write0_next,
  input  logic [8:0]  address0_next,
  input  logic [31:0] write_data0,     // registered by the caller
  input  logic        select1_next,
  input  logic [8:0]  address1_next,
  output logic [31:0] read_data0,
  output logic [31:0] read_data1
);

  logic [8:0]  address0;
  logic [8:0]  address1;
  logic        select0_n;
  logic        write0_n;
  logic        select1_n;
  logic        read0;
  logic        read1;
  logic        capture0_clk;
  logic        capture1_clk;
  logic [31:0] sram_out0;
  logic [31:0] sram_out1;
  logic [31:0] capture0;
  logic [31:0] capture1;

  // ADDRESS REGISTERS
  always_ff @(posedge clk) begin
    address0 <= address0_next;
    address1 <= address1_next;
  end

  always_ff @(posedge clk or negedge rst_sram_n) begin
    if (!rst_sram_n) begin
      select0_n <= 1'b1;
      write0_n <= 1'b1;
      select1_n <= 1'b1;
    end else begin
      select0_n <= !select0_next;
      write0_n <= !write0_next;
      select1_n <= !select1_next;
    end
  end

  // MACRO
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (select0_n),
    .web0   (write0_n),
    .wmask0 (4'b1111),
    .addr0  (address0),
    .din0   (write_data0),
    .dout0  (sram_out0),
    .clk1   (clk),
    .csb1   (select1_n),
    .addr1  (address1),
    .dout1  (sram_out1)
  );

  // READ FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0 <= 1'b0;
      read1 <= 1'b0;
    end else begin
      read0 <= !select0_n & write0_n;
      read1 <= !select1_n;
    end
  end

  // CAPTURE REGISTERS
  // Read data settles after the falling edge, so the capture registers take
  // dout straight from the pins and their clock gate replaces a load enable.
  mmtp_clock_gate u_capture0_gate (
    .clk         (clk),
    .enable      (read0),
    .test_enable (scan_en),
    .gated_clk   (capture0_clk)
  );

  mmtp_clock_gate u_capture1_gate (
    .clk         (clk),
    .enable      (read1),
    .test_enable (scan_en),
    .gated_clk   (capture1_clk)
  );

  always_ff @(posedge capture0_clk) begin
    capture0 <= sram_out0;
  end

  always_ff @(posedge capture1_clk) begin
    capture1 <= sram_out1;
  end

  assign read_data0 = capture0;
  assign read_data1 = capture1;

endmodule
