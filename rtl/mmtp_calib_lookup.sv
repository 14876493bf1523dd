// Calibration lookup and correction of one gap's four hit lanes.
module mmtp_calib_lookup
  import mmtp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            rst_sram_n,
  input  logic                            scan_en,
  input  logic [SLOTS-1:0][STRIP_BITS-1:0] pin_strip,
  input  logic [SLOTS-1:0][DRIFT_BITS-1:0] pin_drift,
  input  logic [SLOTS-1:0]                pin_keep,
  input  logic                            take,
  input  logic                            core_phase,
  input  logic                            write_pulse,
  input  logic                            read_a_pulse,
  input  logic                            read_b_pulse,
  input  logic [8:0]                      access_address,
  input  logic [31:0]                     access_data,
  output logic                            cal_phase,
  output logic [SLOTS-1:0]                cal_valid,
  output logic [SLOTS-1:0][X_BITS-1:0]    cal_x,
  output logic [SLOTS-1:0][T_BITS-1:0]    cal_t,
  output logic                            cal_readback,
  output logic [31:0]                     copy_a_word
);

  localparam int LANE_BITS = STRIP_BITS + DRIFT_BITS;

  logic [SLOTS-1:0][LANE_BITS-1:0] pin_hit;
  logic [2*LANE_BITS-1:0]          upper_next;
  logic [31:0]                     write_data_b;
  logic [SLOTS-1:0]                select_next;

  logic [SLOTS-1:0][LANE_BITS-1:0] lane_hit;
  logic [SLOTS-1:0]                lane_keep;
  logic                            lane_phase;
  logic                            lane_readback;
  logic [31:0]                     write_data_a;

  logic [SLOTS-1:0][LANE_BITS-1:0] delay_hit;
  logic [SLOTS-1:0]                delay_keep;
  logic                            delay_phase;
  logic                            delay_readback;

  logic [SLOTS-1:0][LANE_BITS-1:0] align_hit;
  logic [SLOTS-1:0]                align_keep;
  logic                            align_phase;
  logic                            align_readback;

  logic [SLOTS-1:0][31:0]          word;

  // LANE INPUTS
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pin_hit[s] = {pin_drift[s], pin_strip[s]};
      select_next[s] = pin_keep[s] & take;
    end
  end

  // Copy B has no data register of its own. Its write data rides the lane
  // registers of slots 2 and 3, which sit at the foot of copy B.
  assign upper_next = write_pulse ? {pin_hit[3][LANE_BITS-1:32-LANE_BITS], access_data}
                                  : {pin_hit[3], pin_hit[2]};

  // LANE REGISTERS
  always_ff @(posedge clk) begin
    lane_hit[0] <= pin_hit[0];
    lane_hit[1] <= pin_hit[1];
    {lane_hit[3], lane_hit[2]} <= upper_next;
    write_data_a <= access_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_keep <= '0;
      lane_phase <= 1'b0;
      lane_readback <= 1'b0;
    end else begin
      lane_keep <= select_next;
      lane_phase <= core_phase;
      lane_readback <= read_b_pulse;
    end
  end

  assign write_data_b = {lane_hit[3][31-LANE_BITS:0], lane_hit[2]};

  // SRAM COPIES
  mmtp_calib_ram u_ram_a (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_sram_n    (rst_sram_n),
    .scan_en       (scan_en),
    .select0_next  (select_next[0] | write_pulse | read_a_pulse),
    .write0_next   (write_pulse),
    .address0_next ((write_pulse | read_a_pulse) ? access_address : pin_strip[0][STRIP_BITS-1:1]),
    .write_data0   (write_data_a),
    .select1_next  (select_next[1]),
    .address1_next (pin_strip[1][STRIP_BITS-1:1]),
    .read_data0    (word[0]),
    .read_data1    (word[1])
  );

  mmtp_calib_ram u_ram_b (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_sram_n    (rst_sram_n),
    .scan_en       (scan_en),
    .select0_next  (select_next[2] | write_pulse | read_b_pulse),
    .write0_next   (write_pulse),
    .address0_next ((write_pulse | read_b_pulse) ? access_address : pin_strip[2][STRIP_BITS-1:1]),
    .write_data0   (write_data_b),
    .select1_next  (select_next[3]),
    .address1_next (pin_strip[3][STRIP_BITS-1:1]),
    .read_data0    (word[2]),
    .read_data1    (word[3])
  );

  assign copy_a_word = word[0];

  // DELAY TO THE CAPTURE EDGE
  always_ff @(posedge clk) begin
    delay_hit <= lane_hit;
    align_hit <= delay_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_keep <= '0;
      delay_phase <= 1'b0;
      delay_readback <= 1'b0;
      align_keep <= '0;
      align_phase <= 1'b0;
      align_readback <= 1'b0;
    end else begin
      delay_keep <= lane_keep;
      delay_phase <= lane_phase;
      delay_readback <= lane_readback;
      align_keep <= delay_keep;
      align_phase <= delay_phase;
      align_readback <= delay_readback;
    end
  end

  // CORRECTION
  logic [SLOTS-1:0]             dead;
  logic [SLOTS-1:0][X_BITS-1:0] position;
  logic [SLOTS-1:0][T_BITS-1:0] corrected_time;

  // Both half-words are corrected and strip[0] picks one at the end, so the
  // select, which is known early, stays off the path from the capture
  // registers to the partition. The position needs no adder because the low
  // four bits of 16 * strip are zero.
  for (genvar s = 0; s < SLOTS; s++) begin : gen_lane
    logic [STRIP_BITS-1:0]        strip;
    logic [DRIFT_BITS-1:0]        drift;
    logic [X_BITS-5:0]            strip_wide;
    logic [X_BITS-5:0]            strip_less;
    logic [1:0][15:0]             halves;
    logic [1:0][T_BITS-1:0]       time_half;
    logic [1:0][X_BITS-1:0]       position_half;

    assign strip = align_hit[s][STRIP_BITS-1:0];
    assign drift = align_hit[s][LANE_BITS-1:STRIP_BITS];
    assign strip_wide = {1'b0, strip};
    assign strip_less = strip_wide - 1'b1;
    assign halves = word[s];

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic [15:0] entry;

      assign entry = halves[h];
      assign time_half[h] = T_BITS'(drift) - {{(T_BITS-OFFSET_BITS){entry[OFFSET_BITS-1]}}, entry[OFFSET_BITS-1:0]};
      assign position_half[h] = {entry[15] ? strip_less : strip_wide, entry[14:16-CORR_BITS]};
    end

    assign dead[s] = strip[0] ? halves[1][OFFSET_BITS] : halves[0][OFFSET_BITS];
    assign corrected_time[s] = strip[0] ? time_half[1] : time_half[0];
    assign position[s] = strip[0] ? position_half[1] : position_half[0];
  end

  // PARTITION INPUTS
  // A copy B readback word replaces lanes 2 and 3 as {x3[5:0], t2, x2}.
  always_comb begin
    cal_valid = align_keep & ~dead;
    cal_x = position;
    cal_t = corrected_time;
    if (align_readback) begin
      cal_x[2] = word[2][X_BITS-1:0];
      cal_t[2] = word[2][X_BITS +: T_BITS];
      cal_x[3][31-X_BITS-T_BITS:0] = word[2][31:X_BITS+T_BITS];
    end
  end

  assign cal_phase = align_phase;
  assign cal_readback = align_readback;

endmodule
