// Least-squares segment fit of one gap, with the drop rule and a refit through the same solver.
module gapfit
  import mmtp_pkg::*;
(
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         cal_phase,
  input  logic [SLOTS-1:0]             cal_valid,
  input  logic [SLOTS*X_BITS-1:0]      cal_x,
  input  logic [SLOTS*T_BITS-1:0]      cal_t,
  input  logic                         cal_readback,
  input  logic [CUT_BITS-1:0]          cfg_cut,
  input  logic [N_BITS-1:0]            cfg_min_hits,
  output logic                         fit_valid,
  output logic                         fit_refit,
  output logic                         fit_overflow,
  output logic [N_BITS-1:0]            fit_hits,
  output logic [Q_BITS-1:0]            fit_slope,
  output logic [Q_BITS-1:0]            fit_intercept,
  output logic                         fit_readback,
  input  logic                         scan_en,
  input  logic [GAPFIT_CHAINS-1:0]     scan_in,
  output logic [GAPFIT_CHAINS-1:0]     scan_out
);

  localparam int HITS = 2 * SLOTS;
  localparam int INDEX_BITS = $clog2(HITS);
  localparam int TAG_BITS = 3;
  localparam int FIRST_ENTRIES = 5;                    // fits in flight between the store and the drop
  localparam int REPORT_ENTRIES = 6;
  localparam int DELAY_STAGES = 12;

  // The chains are stitched by the flow after placement.
  assign scan_out = '0;

  // PIN REGISTERS
  logic                           in_phase;
  logic [SLOTS-1:0]               in_valid;
  logic                           in_readback;
  logic [SLOTS-1:0][X_BITS-1:0]   in_x;
  logic [SLOTS-1:0][T_BITS-1:0]   in_t;
  logic [CUT_BITS-1:0]            cut;
  logic [N_BITS-1:0]              min_hits;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_phase <= 1'b0;
      in_valid <= '0;
      in_readback <= 1'b0;
    end else begin
      in_phase <= cal_phase;
      in_valid <= cal_valid;
      in_readback <= cal_readback;
    end
  end

  always_ff @(posedge clk_core) begin
    in_x <= cal_x;
    in_t <= cal_t;
    cut <= cfg_cut;
    min_hits <= cfg_min_hits;
  end

  // Lanes 2 and 3 carry a copy-B word during a readback, not hits.
  logic [SLOTS-1:0] hit_valid;

  assign hit_valid = in_valid & ~{in_readback, in_readback, 2'b00};

  // SETTINGS
  logic [N_BITS-1:0] fit_minimum;                      // m
  logic [N_BITS-1:0] drop_minimum;                     // max(3, m)

  assign fit_minimum = (min_hits < N_BITS'(2)) ? N_BITS'(2) : min_hits;
  assign drop_minimum = (fit_minimum < N_BITS'(3)) ? N_BITS'(3) : fit_minimum;

  // MOMENTS
  logic                        moment_complete;
  logic [N_BITS-1:0]           moment_n;
  logic signed [SX_BITS-1:0]   moment_sx;
  logic signed [ST_BITS-1:0]   moment_st;
  logic signed [SXT_BITS-1:0]  moment_sxt;
  logic [STT_BITS-1:0]         moment_stt;

  gapfit_moments u_moments (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .in_second    (in_phase),
    .in_valid     (hit_valid),
    .in_x         (in_x),
    .in_t         (in_t),
    .out_complete (moment_complete),
    .out_n        (moment_n),
    .out_sx       (moment_sx),
    .out_st       (moment_st),
    .out_sxt      (moment_sxt),
    .out_stt      (moment_stt)
  );

  // HIT DELAY LINE
  logic [2:0][SLOTS-1:0]             delay_valid;
  logic [2:0][SLOTS-1:0][X_BITS-1:0] delay_x;
  logic [2:0][SLOTS-1:0][T_BITS-1:0] delay_t;

  gapfit_hit_delay #(
    .STAGES (DELAY_STAGES)
  ) u_hits (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .in_valid  (hit_valid),
    .in_x      (in_x),
    .in_t      (in_t),
    .out_valid (delay_valid),
    .out_x     (delay_x),
    .out_t     (delay_t)
  );

  // SOLVER ENTRY
  // Only fits that can be valid enter the solver. First fits come from the
  // moments and refits from the drop stage. The loop from here through the
  // solver and the residuals back to here is eleven cycles, so the two never
  // meet while the phase alternates. After a phase slip the refit wins.
  localparam int EXTRA_BITS = (REJECT_PASSES == 2) ? INDEX_BITS + TAG_BITS : 0;
  localparam int DATA_BITS = 3 + TAG_BITS + EXTRA_BITS;

  logic                        refit_valid;
  logic                        refit_refit;
  logic [INDEX_BITS-1:0]       refit_dropped;
  logic [N_BITS-1:0]           refit_n;
  logic signed [SX_BITS-1:0]   refit_sx;
  logic signed [ST_BITS-1:0]   refit_st;
  logic signed [SXT_BITS-1:0]  refit_sxt;
  logic [STT_BITS-1:0]         refit_stt;

  logic                        first_valid;
  logic                        entry_clk;
  logic                        entry_valid;
  logic                        entry_report;           // the fit's result goes to the output
  logic                        entry_refit;
  logic [N_BITS-1:0]           entry_n;
  logic signed [SX_BITS-1:0]   entry_sx;
  logic signed [ST_BITS-1:0]   entry_st;
  logic signed [SXT_BITS-1:0]  entry_sxt;
  logic [STT_BITS-1:0]         entry_stt;

  assign first_valid = moment_complete && (moment_n >= fit_minimum);

  mmtp_clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (refit_valid || first_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= refit_valid || first_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_report <= refit_valid;
    if (refit_valid) begin
      entry_refit <= refit_refit;
      entry_n <= refit_n;
      entry_sx <= refit_sx;
      entry_st <= refit_st;
      entry_sxt <= refit_sxt;
      entry_stt <= refit_stt;
    end else begin
      entry_refit <= 1'b0;
      entry_n <= moment_n;
      entry_sx <= moment_sx;
      entry_st <= moment_st;
      entry_sxt <= moment_sxt;
      entry_stt <= moment_stt;
    end
  end

  // FIRST-FIT MOMENTS
  logic [TAG_BITS-1:0]         first_tag;
  logic [TAG_BITS-1:0]         read_tag;
  logic signed [SX_BITS-1:0]   read_sx;
  logic signed [ST_BITS-1:0]   read_st;
  logic signed [SXT_BITS-1:0]  read_sxt;
  logic [STT_BITS-1:0]         read_stt;

  gapfit_moment_store #(
    .ENTRIES    (FIRST_ENTRIES),
    .INDEX_BITS (TAG_BITS)
  ) u_first_store (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .write       (entry_valid && !entry_report),
    .write_index (first_tag),
    .write_sx    (entry_sx),
    .write_st    (entry_st),
    .write_sxt   (entry_sxt),
    .write_stt   (entry_stt),
    .read_index  (read_tag),
    .read_sx     (read_sx),
    .read_st     (read_st),
    .read_sxt    (read_sxt),
    .read_stt    (read_stt)
  );

  // SOLVER
  logic [EXTRA_BITS:0]         entry_extra;
  logic                        solved_valid;
  logic                        solved_report;
  logic                        solved_refit;
  logic [TAG_BITS-1:0]         solved_tag;
  logic [EXTRA_BITS:0]         solved_extra;
  logic [N_BITS-1:0]           solved_n;
  logic                        solved_overflow;
  logic signed [Q_BITS-1:0]    solved_slope;
  logic signed [Q_BITS-1:0]    solved_intercept;

  gapfit_solver #(
    .DATA_BITS (DATA_BITS)
  ) u_solver (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (entry_valid),
    .in_data       ({entry_extra, entry_report, entry_refit, first_tag}),
    .in_n          (entry_n),
    .in_sx         (entry_sx),
    .in_st         (entry_st),
    .in_sxt        (entry_sxt),
    .in_stt        (entry_stt),
    .out_valid     (solved_valid),
    .out_data      ({solved_extra, solved_report, solved_refit, solved_tag}),
    .out_n         (solved_n),
    .out_overflow  (solved_overflow),
    .out_slope     (solved_slope),
    .out_intercept (solved_intercept)
  );

  // RESIDUALS, DROP AND REFIT MOMENTS
  gapfit_residuals #(
    .TAG_BITS (TAG_BITS)
  ) u_residuals (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .cut          (cut),
    .drop_minimum (drop_minimum),
    .in_valid     (solved_valid && !solved_report),
    .in_refit     (1'b0),
    .in_n         (solved_n),
    .in_tag       (solved_tag),
    .in_excluded  ('0),
    .in_slope     (solved_slope),
    .in_intercept (solved_intercept),
    .first_valid  ({delay_valid[2], delay_valid[1]}),
    .first_x      ({delay_x[2], delay_x[1]}),
    .first_t      ({delay_t[2], delay_t[1]}),
    .second_valid ({delay_valid[1], delay_valid[0]}),
    .second_x     ({delay_x[1], delay_x[0]}),
    .second_t     ({delay_t[1], delay_t[0]}),
    .read_tag     (read_tag),
    .read_sx      (read_sx),
    .read_st      (read_st),
    .read_sxt     (read_sxt),
    .read_stt     (read_stt),
    .out_valid    (refit_valid),
    .out_refit    (refit_refit),
    .out_dropped  (refit_dropped),
    .out_n        (refit_n),
    .out_sx       (refit_sx),
    .out_st       (refit_st),
    .out_sxt      (refit_sxt),
    .out_stt      (refit_stt)
  );

  // RESULT SLOTS
  // Every crossing has a result, also one that never entered the solver, so
  // the output register is loaded at a fixed delay after the second half.
  localparam int SLOT_DELAY = GAPFIT_LATENCY - 3 + 12 * (REJECT_PASSES - 1);

  logic [SLOT_DELAY-1:0] slot;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot <= '0;
    end else begin
      slot <= {slot[SLOT_DELAY-2:0], in_phase};
    end
  end

  // REPORTED FIT
  logic                        report_load;
  logic                        report_valid;
  logic                        report_refit;
  logic                        report_overflow;
  logic [N_BITS-1:0]           report_n;
  logic signed [Q_BITS-1:0]    report_slope;
  logic signed [Q_BITS-1:0]    report_intercept;

  if (REJECT_PASSES == 2) begin : gen_second_pass
    // SECOND PASS
    // The fit reported by the first pass goes through its own residuals, drop and solver.
    logic [TAG_BITS-1:0]         report_tag;
    logic [TAG_BITS-1:0]         second_read_tag;
    logic signed [SX_BITS-1:0]   second_read_sx;
    logic signed [ST_BITS-1:0]   second_read_st;
    logic signed [SXT_BITS-1:0]  second_read_sxt;
    logic [STT_BITS-1:0]         second_read_stt;

    logic [INDEX_BITS-1:0] entry_dropped;

    always_ff @(posedge entry_clk) begin
      entry_dropped <= refit_dropped;
    end

    assign entry_extra = {1'b0, entry_dropped, report_tag};

    gapfit_moment_store #(
      .ENTRIES    (REPORT_ENTRIES),
      .INDEX_BITS (TAG_BITS)
    ) u_report_store (
      .clk         (clk_core),
      .rst_n       (rst_core_n),
      .scan_en     (scan_en),
      .write       (entry_valid && entry_report),
      .write_index (report_tag),
      .write_sx    (entry_sx),
      .write_st    (entry_st),
      .write_sxt   (entry_sxt),
      .write_stt   (entry_stt),
      .read_index  (second_read_tag),
      .read_sx     (second_read_sx),
      .read_st     (second_read_st),
      .read_sxt    (second_read_sxt),
      .read_stt    (second_read_stt)
    );

    logic [2:0][SLOTS-1:0]             later_valid;
    logic [2:0][SLOTS-1:0][X_BITS-1:0] later_x;
    logic [2:0][SLOTS-1:0][T_BITS-1:0] later_t;

    gapfit_hit_delay #(
      .STAGES (DELAY_STAGES)
    ) u_later_hits (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .scan_en   (scan_en),
      .in_valid  (delay_valid[0]),
      .in_x      (delay_x[0]),
      .in_t      (delay_t[0]),
      .out_valid (later_valid),
      .out_x     (later_x),
      .out_t     (later_t)
    );

    // first-pass result
    logic                        first_pass_clk;
    logic                        first_pass_valid;
    logic                        first_pass_refit;
    logic [INDEX_BITS-1:0]       first_pass_dropped;
    logic [TAG_BITS-1:0]         first_pass_tag;
    logic [N_BITS-1:0]           first_pass_n;
    logic signed [Q_BITS-1:0]    first_pass_slope;
    logic signed [Q_BITS-1:0]    first_pass_intercept;
    logic [HITS-1:0]             first_pass_excluded;

    mmtp_clock_gate u_first_pass_gate (
      .clk         (clk_core),
      .enable      (solved_valid && solved_report),
      .test_enable (scan_en),
      .gated_clk   (first_pass_clk)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        first_pass_valid <= 1'b0;
      end else begin
        first_pass_valid <= solved_valid && solved_report;
      end
    end

    always_ff @(posedge first_pass_clk) begin
      first_pass_refit <= solved_refit;
      first_pass_dropped <= solved_extra[INDEX_BITS+TAG_BITS-1:TAG_BITS];
      first_pass_tag <= solved_extra[TAG_BITS-1:0];
      first_pass_n <= solved_n;
      first_pass_slope <= solved_slope;
      first_pass_intercept <= solved_intercept;
    end

    assign first_pass_excluded = first_pass_refit ? HITS'(1) << first_pass_dropped : '0;

    // second residuals, drop and refit moments
    logic                        second_valid;
    logic                        second_refit;
    logic [INDEX_BITS-1:0]       second_dropped;
    logic [N_BITS-1:0]           second_n;
    logic signed [SX_BITS-1:0]   second_sx;
    logic signed [ST_BITS-1:0]   second_st;
    logic signed [SXT_BITS-1:0]  second_sxt;
    logic [STT_BITS-1:0]         second_stt;

    gapfit_residuals #(
      .TAG_BITS (TAG_BITS)
    ) u_second_residuals (
      .clk          (clk_core),
      .rst_n        (rst_core_n),
      .scan_en      (scan_en),
      .cut          (cut),
      .drop_minimum (drop_minimum),
      .in_valid     (first_pass_valid),
      .in_refit     (first_pass_refit),
      .in_n         (first_pass_n),
      .in_tag       (first_pass_tag),
      .in_excluded  (first_pass_excluded),
      .in_slope     (first_pass_slope),
      .in_intercept (first_pass_intercept),
      .first_valid  ({later_valid[2], later_valid[1]}),
      .first_x      ({later_x[2], later_x[1]}),
      .first_t      ({later_t[2], later_t[1]}),
      .second_valid ({later_valid[1], later_valid[0]}),
      .second_x     ({later_x[1], later_x[0]}),
      .second_t     ({later_t[1], later_t[0]}),
      .read_tag     (second_read_tag),
      .read_sx      (second_read_sx),
      .read_st      (second_read_st),
      .read_sxt     (second_read_sxt),
      .read_stt     (second_read_stt),
      .out_valid    (second_valid),
      .out_refit    (second_refit),
      .out_dropped  (second_dropped),
      .out_n        (second_n),
      .out_sx       (second_sx),
      .out_st       (second_st),
      .out_sxt      (second_sxt),
      .out_stt      (second_stt)
    );

    // second solver entry
    logic                        second_entry_clk;
    logic                        second_entry_valid;
    logic                        second_entry_refit;
    logic [N_BITS-1:0]           second_entry_n;
    logic signed [SX_BITS-1:0]   second_entry_sx;
    logic signed [ST_BITS-1:0]   second_entry_st;
    logic signed [SXT_BITS-1:0]  second_entry_sxt;
    logic [STT_BITS-1:0]         second_entry_stt;

    mmtp_clock_gate u_second_entry_gate (
      .clk         (clk_core),
      .enable      (second_valid),
      .test_enable (scan_en),
      .gated_clk   (second_entry_clk)
    );

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        second_entry_valid <= 1'b0;
      end else begin
        second_entry_valid <= second_valid;
      end
    end

    always_ff @(posedge second_entry_clk) begin
      second_entry_refit <= second_refit;
      second_entry_n <= second_n;
      second_entry_sx <= second_sx;
      second_entry_st <= second_st;
      second_entry_sxt <= second_sxt;
      second_entry_stt <= second_stt;
    end

    // second solver
    gapfit_solver #(
      .DATA_BITS (1)
    ) u_second_solver (
      .clk           (clk_core),
      .rst_n         (rst_core_n),
      .scan_en       (scan_en),
      .in_valid      (second_entry_valid),
      .in_data       (second_entry_refit),
      .in_n          (second_entry_n),
      .in_sx         (second_entry_sx),
      .in_st         (second_entry_st),
      .in_sxt        (second_entry_sxt),
      .in_stt        (second_entry_stt),
      .out_valid     (report_valid),
      .out_data      (report_refit),
      .out_n         (report_n),
      .out_overflow  (report_overflow),
      .out_slope     (report_slope),
      .out_intercept (report_intercept)
    );
  end else begin : gen_one_pass
    assign entry_extra = '0;
    assign report_valid = solved_valid && solved_report;
    assign report_refit = solved_refit;
    assign report_overflow = solved_overflow;
    assign report_n = solved_n;
    assign report_slope = solved_slope;
    assign report_intercept = solved_intercept;
  end

  assign report_load = slot[SLOT_DELAY-1];

  // OUTPUT REGISTER
  // A readback word stays for one cycle, and the fields return to zero after it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fit_valid <= 1'b0;
      fit_refit <= 1'b0;
      fit_overflow <= 1'b0;
      fit_hits <= '0;
      fit_slope <= '0;
      fit_intercept <= '0;
      fit_readback <= 1'b0;
    end else begin
      fit_readback <= in_readback;
      if (in_readback) begin
        fit_valid <= 1'b0;
        fit_refit <= 1'b0;
        fit_overflow <= 1'b0;
        fit_hits <= '0;
        {fit_intercept, fit_slope} <= {in_x[3][5:0], in_t[2], in_x[2]};
      end else if (report_load || fit_readback) begin
        fit_valid <= report_load && report_valid;
        fit_refit <= report_load && report_valid && report_refit;
        fit_overflow <= report_load && report_valid && report_overflow;
        fit_hits <= (report_load && report_valid) ? report_n : '0;
        fit_slope <= (report_load && report_valid) ? report_slope : '0;
        fit_intercept <= (report_load && report_valid) ? report_intercept : '0;
      end
    end
  end

endmodule
