module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] data0;
  logic        select1;
  logic [8:0]  address1;
  realtime     edge0;
  realtime     edge1;

  // INPUT REGISTERS
  always @(posedge clk0) begin
    edge0 = $realtime;
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
  end

  always @(posedge clk1) begin
    edge1 = $realtime;
    select1 = !csb1;
    address1 = addr1;
  end

  // Output data is undefined from the hold time after a selected edge until the read completes.
  // Random words stand in for X, so a capture at the wrong edge shows as a wrong result.
  always @(posedge clk0) begin
    #1ns;
    if (select0)
      dout0 = $urandom;
  end

  always @(posedge clk1) begin
    #1ns;
    if (select1)
      dout1 = $urandom;
  end

  // WRITE AND READ, PORT 0
  always @(negedge clk0) begin
    logic [31:0] word;

    if (select0 && write0) begin
      for (int lane = 0; lane < 4; lane++)
        if (mask0[lane])
          memory[address0][8 * lane +: 8] = data0[8 * lane +: 8];
    end
    if (select0 && !write0) begin
      word = memory[address0];
      #3ns;
      dout0 = word;
    end
  end

  // READ, PORT 1
  always @(negedge clk1) begin
    logic [31:0] word;

    if (select1) begin
      word = memory[address1];
      // a read of the word that port 0 writes in the same cycle is undefined
      if (select0 && write0 && address0 == address1 && edge0 == edge1)
        word = $urandom;
      #3ns;
      dout1 = word;
    end
  end

  // CONTROL TIMING
  // Select and write enable must change only at a rising edge of a port clock, or the macro
  // may see a partial access. The check waits for the end of the time step, so that it does
  // not depend on the order in which the edge and the change are evaluated.
  always @(csb0 or web0 or csb1) begin
    realtime changed;

    changed = $realtime;
    #1ps;
    if (changed > 0 && changed != edge0 && changed != edge1)
      $error("SRAM %m: select or write enable changed at %0.3f ns, away from a rising clock edge", changed);
  end

endmodule
