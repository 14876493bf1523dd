// Sequencer for calibration writes and readbacks through port 0.
module mmtp_cal_access
  import mmtp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,          // the late core reset copy
  input  logic                  start,
  input  logic                  write,
  input  logic                  copy,           // 0 for A, 1 for B
  input  logic [1:0]            gap,
  input  logic [GAPS-1:0][31:0] copy_a_word,
  input  logic [GAPS-1:0]       readback_valid,
  input  logic [GAPS-1:0][31:0] readback_word,
  output logic [GAPS-1:0]       write_pulse,
  output logic [GAPS-1:0]       read_a_pulse,
  output logic [GAPS-1:0]       read_b_pulse,
  output logic                  done,
  output logic [31:0]           read_data,
  output logic                  read_error
);

  // Cycles from the pulse to the one in which the result is ready. A
  // write waits until the SRAM has sampled it. A copy A word is in the capture
  // register three cycles on, and a copy B word returns through the partition
  // and the combiner's input register three cycles later.
  localparam logic [2:0] WRITE_CYCLES = 3'd2;
  localparam logic [2:0] READ_A_CYCLES = 3'd3;
  localparam logic [2:0] READ_B_CYCLES = 3'd6;

  logic       active;
  logic [2:0] count;
  logic       operation_write;
  logic       operation_copy;
  logic [1:0] operation_gap;

  // OPERATION
  always_ff @(posedge clk) begin
    if (start) begin
      operation_write <= write;
      operation_copy <= copy;
      operation_gap <= gap;
    end
  end

  // PULSES AND COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
      write_pulse <= '0;
      read_a_pulse <= '0;
      read_b_pulse <= '0;
    end else begin
      write_pulse <= '0;
      read_a_pulse <= '0;
      read_b_pulse <= '0;
      if (start) begin
        active <= 1'b1;
        count <= write ? WRITE_CYCLES : (copy ? READ_B_CYCLES : READ_A_CYCLES);
        write_pulse[gap] <= write;
        read_a_pulse[gap] <= !write & !copy;
        read_b_pulse[gap] <= !write & copy;
      end else if (active) begin
        if (count == '0) begin
          active <= 1'b0;
        end else begin
          count <= count - 3'd1;
        end
      end
    end
  end

  // RESULT
  assign done = active & (count == '0);
  assign read_data = operation_write ? '0 : (operation_copy ? readback_word[operation_gap] : copy_a_word[operation_gap]);
  assign read_error = !operation_write & operation_copy & !readback_valid[operation_gap];

endmodule
