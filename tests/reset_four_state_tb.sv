// Four-state check that the control outputs of mmtp are known after reset.
`timescale 1ns / 1ps

module reset_four_state_tb;

  import mmtp_pkg::*;

  localparam realtime CORE_PERIOD = 12.475ns;
  localparam realtime APB_PERIOD = 20ns;
  localparam int RESET_CYCLES = 6;
  localparam int CHECK_CYCLES = 400;
  localparam realtime WATCHDOG = 20us;

  logic [GAPS*SLOTS*HIT_BITS-1:0] hit_data;
  logic [BCID_BITS-1:0]           hit_bcid;
  logic                           hit_phase;
  logic [VEC_BITS-1:0]            vec_data;
  logic                           vec_valid;
  logic                           apb_psel;
  logic                           apb_penable;
  logic                           apb_pwrite;
  logic [15:0]                    apb_paddr;
  logic [31:0]                    apb_pwdata;
  logic [31:0]                    apb_prdata;
  logic                           apb_pready;
  logic                           apb_pslverr;
  logic                           clk_core;
  logic                           apb_clk;
  logic                           rst_core_n;
  logic                           apb_rst_n;
  logic                           scan_en;
  logic                           test_mode;
  logic [SCAN_CHAINS-1:0]         scan_in;
  logic [SCAN_CHAINS-1:0]         scan_out;

  mmtp dut (
    .hit_data    (hit_data),
    .hit_bcid    (hit_bcid),
    .hit_phase   (hit_phase),
    .vec_data    (vec_data),
    .vec_valid   (vec_valid),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk_core    (clk_core),
    .apb_clk     (apb_clk),
    .rst_core_n  (rst_core_n),
    .apb_rst_n   (apb_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2) clk_core = !clk_core;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2) apb_clk = !apb_clk;
  end

  // STIMULUS
  logic checking;
  logic core_done;
  logic apb_done;

  initial begin
    hit_data = '0;
    hit_bcid = '0;
    hit_phase = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_core_n = 1'b0;
    apb_rst_n = 1'b0;
    checking = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk_core);
    repeat (RESET_CYCLES) @(posedge apb_clk);
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
  end

  // any x or z bit makes the reduction x
  function automatic logic unknown(input logic [VEC_BITS-1:0] value);
    return ^value === 1'bx;
  endfunction

  // CORE CHECKS
  int core_samples;
  int vec_valid_unknown;
  int vec_data_unknown;
  realtime vec_valid_first;
  realtime vec_data_first;

  initial begin
    core_samples = 0;
    vec_valid_unknown = 0;
    vec_data_unknown = 0;
    core_done = 1'b0;
    wait (checking);
    repeat (2 * CHECK_CYCLES) begin
      @(clk_core);
      core_samples++;
      if (unknown(VEC_BITS'(vec_valid))) begin
        if (vec_valid_unknown == 0)
          vec_valid_first = $realtime;
        vec_valid_unknown++;
      end
      if (unknown(vec_data)) begin
        if (vec_data_unknown == 0)
          vec_data_first = $realtime;
        vec_data_unknown++;
      end
    end
    core_done = 1'b1;
  end

  // APB CHECKS
  // The read data register takes no reset and is defined only while pready is
  // high, so apb_prdata is checked on those edges and only counted otherwise.
  int apb_samples;
  int pready_unknown;
  int pslverr_unknown;
  int prdata_samples;
  int prdata_unknown;
  int prdata_idle_unknown;              // unknown with apb_pready low, not a failure
  realtime pready_first;
  realtime pslverr_first;
  realtime prdata_first;

  initial begin
    apb_samples = 0;
    pready_unknown = 0;
    pslverr_unknown = 0;
    prdata_samples = 0;
    prdata_unknown = 0;
    prdata_idle_unknown = 0;
    apb_done = 1'b0;
    wait (checking);
    repeat (2 * CHECK_CYCLES) begin
      @(apb_clk);
      apb_samples++;
      if (unknown(VEC_BITS'(apb_pready))) begin
        if (pready_unknown == 0)
          pready_first = $realtime;
        pready_unknown++;
      end
      if (unknown(VEC_BITS'(apb_pslverr))) begin
        if (pslverr_unknown == 0)
          pslverr_first = $realtime;
        pslverr_unknown++;
      end
      if (apb_pready !== 1'b1) begin
        if (unknown(VEC_BITS'(apb_prdata)))
          prdata_idle_unknown++;
      end else begin
        prdata_samples++;
        if (unknown(VEC_BITS'(apb_prdata))) begin
          if (prdata_unknown == 0)
            prdata_first = $realtime;
          prdata_unknown++;
        end
      end
    end
    apb_done = 1'b1;
  end

  // RESULTS
  task automatic report(input string name, input int samples, input int failures, input realtime first);
    if (failures == 0)
      $display("%-12s known on %0d edges", name, samples);
    else
      $display("%-12s UNKNOWN on %0d of %0d edges, first at %0t", name, failures, samples, first);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    wait (core_done && apb_done);
    report("vec_valid", core_samples, vec_valid_unknown, vec_valid_first);
    report("vec_data", core_samples, vec_data_unknown, vec_data_first);
    report("apb_pready", apb_samples, pready_unknown, pready_first);
    report("apb_pslverr", apb_samples, pslverr_unknown, pslverr_first);
    report("apb_prdata", prdata_samples, prdata_unknown, prdata_first);
    $display("%-12s unknown on %0d of %0d edges with apb_pready low", "apb_prdata", prdata_idle_unknown, apb_samples - prdata_samples);
    if (vec_valid_unknown + vec_data_unknown + pready_unknown + pslverr_unknown + prdata_unknown == 0) begin
      $display("reset_four_state: PASS");
      $finish;
    end
    $fatal(1, "reset_four_state: FAIL");
  end

  // WATCHDOG
  initial begin
    #WATCHDOG;
    $fatal(1, "reset_four_state: FAIL, watchdog at %0t", $realtime);
  end

endmodule
