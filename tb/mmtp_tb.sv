module mmtp_tb;
  import mmtp_model_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] CUT = 16'h0008;
  localparam logic [15:0] MIN_HITS = 16'h000C;
  localparam logic [15:0] VSCALE = 16'h0010;
  localparam logic [15:0] THRESHOLD = 16'h0014;
  localparam logic [15:0] ZDIST0 = 16'h0018;
  localparam logic [15:0] PARITY_ERRORS = 16'h0028;
  localparam logic [15:0] PHASE_ERRORS = 16'h002C;
  localparam int REGISTER_COUNT = 12;

  // TRAFFIC KINDS
  localparam int IDLE = 0;
  localparam int RANDOM = 1;
  localparam int FULL = 2;
  localparam int DIRECTED = 3;
  localparam int WILD = 4;

  // LIMITS OF THE BENCH
  localparam int APB_TIMEOUT_CYCLES = 400;
  localparam int RING = 256;
  localparam int PHASE_RING = 4096;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic apb_rst_n = 1'b0;
  int core_period_ps = 12475;
  int apb_period_ps = 20000;
  bit apb_clock_on = 1'b1;                  // cleared, the APB clock stops low after its current cycle

  // PORTS
  logic [319:0] hit_data = '0;
  logic [11:0]  hit_bcid = '0;
  logic         hit_phase = 1'b0;
  logic [63:0]  vec_data;
  logic         vec_valid;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [75:0]  scan_in = '0;
  logic [75:0]  scan_out;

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

  // ERRORS
  int error_count = 0;
  int report_limit = 40;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= report_limit)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    if (error_count > 0)
      $display("BENCH FAIL: %0d errors", error_count);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // CLOCK GENERATION
  // The APB clock starts 7.071 ns late, so the two edges drift through every relative phase.
  realtime core_edge_time = 0.0;
  realtime apb_edge_time = 0.0;

  initial begin
    real period_ns;

    if ($value$plusargs("period_ns=%f", period_ns))
      core_period_ps = int'(period_ns * 1000.0);
    forever begin
      #((core_period_ps - core_period_ps / 2) * 1ps);
      clk_core = 1'b1;
      core_edge_time = $realtime;
      #((core_period_ps / 2) * 1ps);
      clk_core = 1'b0;
    end
  end

  initial begin
    #7071ps;
    forever begin
      if (!apb_clock_on)
        wait (apb_clock_on);
      apb_clk = 1'b1;
      apb_edge_time = $realtime;
      #((apb_period_ps / 2) * 1ps);
      apb_clk = 1'b0;
      #((apb_period_ps - apb_period_ps / 2) * 1ps);
    end
  end

  // Resets change only well away from every edge and from the bench's own drive and sample
  // times, so that no sample is a race.
  function automatic bit near_event(realtime since, realtime period);
    realtime phase;

    phase = since;
    while (phase >= period)
      phase -= period;
    return phase < 0.3 || (phase > 0.7 && phase < 1.3) || (phase > period / 2 - 0.3 && phase < period / 2 + 0.3)
           || phase > period - 0.3;
  endfunction

  task automatic clear_of_edges();
    for (int attempt = 0; attempt < 20; attempt++) begin
      if (!near_event($realtime - core_edge_time, core_period_ps / 1000.0)
          && !near_event($realtime - apb_edge_time, apb_period_ps / 1000.0))
        return;
      #0.2ns;
    end
  endtask

  // WATCHDOG
  initial begin
    int limit_us;

    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 3000;
    #(limit_us * 1us);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL: watchdog after %0d us", limit_us);
    $finish;
  end

  // CALIBRATION IMAGE
  logic [31:0] cal_image [4][2][512];
  bit          cal_known [4][512];

  // REGISTER SHADOW
  logic [31:0] shadow [REGISTER_COUNT];
  longint      expected_parity_errors = 0;
  longint      expected_phase_errors = 0;
  bit          expected_phase_flag = 1'b0;

  function automatic logic [31:0] register_mask(int index);
    case (index)
      0: return 32'h1;
      2: return 32'hFFFF;
      3: return 32'hF;
      4: return 32'hFFF;
      5: return 32'hFFFF;
      6, 7, 8, 9: return 32'hFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int index);
    case (index)
      1: return 32'h2;
      2: return 32'h40;
      3: return 32'h2;
      4: return 32'h400;
      5: return 32'h400;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_shadow();
    for (int index = 0; index < REGISTER_COUNT; index++)
      shadow[index] = register_reset(index);
    expected_parity_errors = 0;
    expected_phase_errors = 0;
    expected_phase_flag = 1'b0;
  endfunction

  function automatic settings_t current_settings();
    settings_t settings;

    settings.cut = shadow[2][15:0];
    settings.min_hits = shadow[3][3:0];
    settings.vscale = shadow[4][11:0];
    settings.threshold = shadow[5][15:0];
    for (int gap = 0; gap < 4; gap++)
      settings.zdist[gap] = shadow[6 + gap][11:0];
    return settings;
  endfunction

  initial begin
    reset_shadow();
    for (int gap = 0; gap < 4; gap++)
      for (int word = 0; word < 512; word++) begin
        cal_known[gap][word] = 1'b0;
        cal_image[gap][0][word] = '0;
        cal_image[gap][1][word] = '0;
      end
  end

  // HIT DRIVER
  // Pins of cycle c are driven at its rising edge and sampled by the core at the next one.
  longint            cycle = 0;
  int                traffic = IDLE;
  bit                phase_stuck = 1'b0;
  int                slips_pending = 0;
  bit                parity_injection = 1'b0;
  longint            parity_injected = 0;
  bit                bench_phase = 1'b1;
  logic [11:0]       bench_bcid = 12'h5A3;
  logic [319:0]      second_half = '0;
  bit                second_pending = 1'b0;
  logic [319:0]      hits_ring [RING];
  logic [11:0]       bcid_ring [RING];
  bit                phase_ring [PHASE_RING];
  logic [1:0][319:0] directed_queue [$];
  int                region_first [4] = '{24, 150, 300, 440};
  int                region_words = 24;
  int                wild_strips [4][16];

  function automatic int ring_index(longint at);
    return int'(at % RING);
  endfunction

  function automatic logic [19:0] junk_slot();
    logic [19:0] slot;

    slot = 20'($urandom);
    slot[18] = 1'b0;
    return slot;
  endfunction

  // an empty slot whose parity bit would be wrong for a hit
  function automatic logic [19:0] bad_empty_slot();
    logic [19:0] slot;

    slot = junk_slot();
    slot[19] = !(^slot[18:0]);
    return slot;
  endfunction

  function automatic int region_strip(int gap, int offset);
    int span;

    span = 2 * region_words;
    offset = offset % span;
    if (offset < 0)
      offset += span;
    return 2 * region_first[gap] + offset;
  endfunction

  function automatic logic [7:0][19:0] random_gap_hits(int gap, bit full);
    logic [7:0][19:0] slots;
    logic [19:0] hit;
    int count;
    int roll;
    int start;
    int direction;
    int step;
    int drift;
    int strip;
    int index;

    slots = '0;
    roll = $urandom_range(0, 99);
    if (full)
      count = 8;
    else if (roll < 8)
      count = 0;
    else if (roll < 25)
      count = $urandom_range(1, 3);
    else if (roll < 80)
      count = $urandom_range(4, 7);
    else
      count = 8;
    start = $urandom_range(0, 2 * region_words - 1);
    direction = ($urandom_range(0, 1) == 1) ? 1 : -1;
    step = $urandom_range(0, 3) == 0 ? $urandom_range(0, 6) : $urandom_range(12, 48);
    if ($urandom_range(0, 1) == 1)
      step = -step;
    drift = (step >= 0) ? $urandom_range(0, 90) : $urandom_range(165, 255);
    for (int hit_number = 0; hit_number < count; hit_number++) begin
      if ($urandom_range(0, 9) == 0) begin
        strip = region_strip(gap, $urandom_range(0, 2 * region_words - 1));
        hit = make_hit(strip, $urandom_range(0, 255));
      end else begin
        strip = region_strip(gap, start + direction * hit_number);
        drift += step + $urandom_range(0, 4) - 2;
        if (drift < 0)
          drift = 0;
        if (drift > 255)
          drift = 255;
        hit = make_hit(strip, drift);
      end
      if (parity_injection && $urandom_range(0, 249) == 0) begin
        hit[19] = !hit[19];
        parity_injected++;
      end
      index = $urandom_range(0, 7);
      while (slots[index][18])
        index = (index + 1) % 8;
      slots[index] = hit;
    end
    for (index = 0; index < 8; index++)
      if (!slots[index][18] && $urandom_range(0, 15) == 0)
        slots[index] = junk_slot();
    return slots;
  endfunction

  function automatic logic [1:0][319:0] random_crossing(bit full);
    logic [1:0][319:0] halves;
    logic [7:0][19:0] slots;

    halves = '0;
    for (int gap = 0; gap < 4; gap++) begin
      slots = random_gap_hits(gap, full);
      for (int index = 0; index < 8; index++)
        halves[index / 4][20 * (4 * (index % 4) + gap) +: 20] = slots[index];
    end
    return halves;
  endfunction

  // hits anywhere in the range of t and x, on strips whose words hold extreme calibrations
  function automatic logic [1:0][319:0] wild_crossing();
    logic [1:0][319:0] halves;
    logic [19:0] hit;
    int index;

    halves = '0;
    for (int gap = 0; gap < 4; gap++)
      repeat ($urandom_range(0, 8)) begin
        hit = make_hit(wild_strips[gap][$urandom_range(0, 15)], $urandom_range(0, 255));
        index = $urandom_range(0, 7);
        while (halves[index / 4][20 * (4 * (index % 4) + gap) + 18])
          index = (index + 1) % 8;
        halves[index / 4][20 * (4 * (index % 4) + gap) +: 20] = hit;
      end
    return halves;
  endfunction

  function automatic logic [1:0][319:0] next_crossing_pins();
    logic [1:0][319:0] halves;

    halves = '0;
    case (traffic)
      RANDOM: halves = random_crossing(1'b0);
      FULL: halves = random_crossing(1'b1);
      WILD: halves = wild_crossing();
      DIRECTED: begin
        if (directed_queue.size() > 0) begin
          halves = directed_queue.pop_front();
        end
      end
      default: halves = '0;
    endcase
    return halves;
  endfunction

  always @(posedge clk_core) begin
    logic phase;
    logic [319:0] pins;
    logic [11:0] bcid;
    logic [1:0][319:0] fresh;

    cycle = cycle + 1;
    if (phase_stuck)
      phase = 1'b1;
    else if (slips_pending > 0) begin
      phase = bench_phase;
      slips_pending--;
    end else
      phase = !bench_phase;
    bench_phase = phase;

    if (!phase) begin
      fresh = next_crossing_pins();
      pins = fresh[0];
      second_half = fresh[1];
      second_pending = 1'b1;
      bcid = bench_bcid;
      bench_bcid = bench_bcid + 12'd1;
    end else begin
      if (second_pending)
        pins = second_half;
      else begin
        fresh = '0;
        if (traffic == RANDOM || traffic == FULL)
          fresh = random_crossing(traffic == FULL);
        if (traffic == WILD)
          fresh = wild_crossing();
        pins = fresh[1];
      end
      second_pending = 1'b0;
      bcid = 12'($urandom);
    end

    hit_data <= pins;
    hit_bcid <= bcid;
    hit_phase <= phase;
    hits_ring[ring_index(cycle)] = pins;
    bcid_ring[ring_index(cycle)] = bcid;
    phase_ring[int'(cycle % PHASE_RING)] = phase;
  end

  // VECTOR MONITOR
  // Vectors are matched to taken crossings in order. The first one of a run is found by
  // its bcid, and every later one must follow two cycles after the one before it.
  bit          stream_on = 1'b0;
  longint      stream_first = 0;
  longint      next_expected = 0;
  longint      last_vector_cycle = -1000;
  longint      stream_end_cycle = -1000;
  bit          start_armed = 1'b0;
  longint      start_low = 0;
  longint      start_ready = -1;
  bit          stop_armed = 1'b0;
  longint      stop_low = 0;
  longint      stop_ready = -1;
  logic [63:0] held_vector = '0;
  longint      crossings_taken = 0;
  longint      vectors_seen = 0;
  longint      streams_started = 0;
  int          max_latency = 0;
  int          max_interval = 0;
  longint      previous_vector = -1;
  longint      stream_mismatches = 0;

  function automatic longint first_phase0_from(longint from);
    for (longint at = from; at <= cycle; at++)
      if (!phase_ring[int'(at % PHASE_RING)])
        return at;
    return cycle + 1000000;
  endfunction

  function automatic longint phase_mismatches(longint first, longint last);
    longint count;

    count = 0;
    for (longint at = first; at <= last; at++)
      if (phase_ring[int'(at % PHASE_RING)] != 1'(at - stream_first))
        count++;
    return count;
  endfunction

  function automatic crossing_t expected_crossing(longint first);
    logic [1:0][319:0] halves;
    logic [1:0][15:0][31:0] words;
    logic [19:0] hit;
    int half;
    int slot;
    int gap;
    int address;

    halves[0] = hits_ring[ring_index(first)];
    halves[1] = hits_ring[ring_index(first + 1)];
    // Loops that call functions are kept rolled here and below. Unrolled and inlined,
    // they make the bench too large for Verilator to build in reasonable time.
    /*verilator unroll_disable*/
    for (int position = 0; position < 32; position++) begin
      half = position / 16;
      slot = position % 16;
      hit = halves[half][20 * slot +: 20];
      gap = slot % 4;
      address = cal_address(hit);
      words[half][slot] = cal_image[gap][cal_copy(slot / 4)][address];
      if (hit_valid(hit) && !hit_parity_error(hit) && !cal_known[gap][address])
        fail($sformatf("bench: a hit of gap %0d uses calibration word %0d, which was never loaded", gap, address));
    end
    return crossing(halves, bcid_ring[ring_index(first)], words, current_settings());
  endfunction

  function automatic string describe_vector(logic [63:0] vector);
    return $sformatf("bcid=%03h pos=%0d slope=%0d hits=%0d valid=%b refit=%b mismatch=%b parity=%b overflow=%b",
                     vector[11:0], $signed(vector[29:12]), $signed(vector[43:30]), vector[49:44],
                     vector[53:50], vector[57:54], vector[61:58], vector[62], vector[63]);
  endfunction

  function automatic void check_vector(longint first, logic [63:0] vector);
    crossing_t expected;

    expected = expected_crossing(first);
    expected_parity_errors += longint'(expected.parity_errors);
    if (((vector ^ expected.vector) & ~expected.free_bits) != 0) begin
      fail($sformatf("vector of the crossing at cycle %0d differs\n    got      %016h %s\n    expected %016h %s",
                     first, vector, describe_vector(vector), expected.vector, describe_vector(expected.vector)));
      for (int gap = 0; gap < 4; gap++)
        if (error_count <= report_limit)
          $display("    gap %0d expected valid=%b refit=%b overflow=%b hits=%0d slope=%0d intercept=%0d", gap,
                   expected.gaps[gap].valid, expected.gaps[gap].refit, expected.gaps[gap].overflow,
                   expected.gaps[gap].hits, expected.gaps[gap].slope, expected.gaps[gap].intercept);
    end
  endfunction

  function automatic void begin_stream(logic [63:0] vector);
    longint found;
    longint low;
    longint high;
    longint ready;

    found = -1;
    for (longint at = cycle - 1; at > cycle - 100 && at > 0; at--)
      if (!phase_ring[int'(at % PHASE_RING)] && bcid_ring[ring_index(at)] == vector[11:0]) begin
        found = at;
        break;
      end
    if (found < 0) begin
      fail($sformatf("first vector of a run has bcid %03h, which no recent crossing carried", vector[11:0]));
      return;
    end

    // drained at most two cycles after the last vector, so a restart may take the crossing
    // whose first half is at the pins with that vector
    ready = (start_ready >= 0) ? start_ready : cycle;
    low = (start_low + 1 > last_vector_cycle) ? start_low + 1 : last_vector_cycle;
    high = first_phase0_from((ready > last_vector_cycle + 2) ? ready : last_vector_cycle + 2);
    if (found < low || found > high)
      fail($sformatf("run took its first crossing at cycle %0d, outside cycles %0d to %0d (run written from cycle %0d, done at %0d, last vector %0d)",
                     found, low, high, start_low, ready, last_vector_cycle));
    stream_on = 1'b1;
    start_armed = 1'b0;
    streams_started++;
    stream_first = found;
    next_expected = found;
    stream_mismatches = phase_mismatches(found, cycle);
  endfunction

  function automatic void end_stream();
    longint ready;
    longint low;
    longint high;

    ready = (stop_ready >= 0) ? stop_ready : cycle;
    low = stream_first + 2 * ((stop_low + 1 - stream_first + 1) / 2);
    high = stream_first + 2 * ((ready - stream_first + 1) / 2) + 2;
    if (next_expected < low || next_expected > high)
      fail($sformatf("run stopped before the crossing at cycle %0d, outside cycles %0d to %0d", next_expected, low, high));
    stream_mismatches -= phase_mismatches(next_expected, cycle);
    expected_phase_errors += stream_mismatches;
    if (expected_phase_errors > 65535)
      expected_phase_errors = 65535;
    if (stream_mismatches > 0)
      expected_phase_flag = 1'b1;
    crossings_taken += (next_expected - stream_first) / 2;
    stream_on = 1'b0;
    stop_armed = 1'b0;
    stream_end_cycle = cycle;
  endfunction

  always @(negedge clk_core) begin
    int latency;

    if (stream_on && phase_ring[int'(cycle % PHASE_RING)] != 1'(cycle - stream_first))
      stream_mismatches++;
    if (!rst_core_n) begin
      if (cycle > 2 && (vec_valid !== 1'b0 || vec_data !== '0))
        fail($sformatf("vec_valid=%b vec_data=%016h during core reset", vec_valid, vec_data));
      if (stream_on)
        crossings_taken += (cycle - LATENCY_CYCLES - stream_first) / 2;
      stream_on = 1'b0;
      start_armed = 1'b0;
      stop_armed = 1'b0;
      held_vector = '0;
      previous_vector = -1;
    end else if (vec_valid) begin
      vectors_seen++;
      if (stream_on && cycle != next_expected + LATENCY_CYCLES) begin
        fail($sformatf("vector at cycle %0d, but the next crossing (cycle %0d) is due at cycle %0d",
                       cycle, next_expected, next_expected + LATENCY_CYCLES));
      end else if (!stream_on && !start_armed) begin
        fail($sformatf("vector %016h with no run in effect", vec_data));
      end else begin
        if (!stream_on)
          begin_stream(vec_data);
        if (stream_on) begin
          latency = int'(cycle - next_expected);
          if (latency > max_latency)
            max_latency = latency;
          if (vec_data[11:0] != bcid_ring[ring_index(next_expected)])
            fail($sformatf("vector bcid %03h, crossing at cycle %0d carried %03h", vec_data[11:0], next_expected,
                           bcid_ring[ring_index(next_expected)]));
          check_vector(next_expected, vec_data);
          if (previous_vector >= 0 && int'(cycle - previous_vector) > max_interval)
            max_interval = int'(cycle - previous_vector);
          previous_vector = cycle;
          last_vector_cycle = cycle;
          next_expected += 2;
        end
      end
      held_vector = vec_data;
    end else begin
      if (vec_data !== held_vector)
        fail($sformatf("vec_data changed to %016h without vec_valid", vec_data));
      if (stream_on && cycle == next_expected + LATENCY_CYCLES) begin
        if (!stop_armed) begin
          fail($sformatf("no vector for the crossing at cycle %0d", next_expected));
          stream_on = 1'b0;
        end else
          end_stream();
        previous_vector = -1;
      end
    end
  end

  // APB MASTER
  logic [31:0] apb_read_data = '0;
  logic        apb_error = 1'b0;
  bit          apb_completed = 1'b0;
  longint      apb_start_cycle = 0;
  longint      apb_end_cycle = 0;
  realtime     apb_start_time = 0.0;
  int          apb_longest = 0;

  // Tests post a transfer and wait. One process drives the bus and checks the response,
  // so that the many call sites stay small when Verilator inlines them. Inputs change 1 ns
  // after the clock edge and pready is sampled at the falling edge, so no sample is a race.
  bit          apb_request = 1'b0;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit          request_checked = 1'b0;
  bit          request_refused = 1'b0;

  task automatic bus(logic write, logic [15:0] address, logic [31:0] data, bit checked, bit refused);
    request_write = write;
    request_address = address;
    request_data = data;
    request_checked = checked;
    request_refused = refused;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_transfer(logic write, logic [15:0] address, logic [31:0] data);
    bus(write, address, data, 1'b0, 1'b0);
  endtask

  function automatic string access_name();
    if (request_address[15:14] == 2'b10)
      return $sformatf("calibration %s of gap %0d copy %s word %0d", request_write ? "write" : "read",
                       request_address[13:12], request_address[11] ? "B" : "A", request_address[10:2]);
    return $sformatf("%s of %04h", request_write ? "write" : "read", request_address);
  endfunction

  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    int index;
    int gap;
    int word;

    index = int'(address[5:2]);
    if (address[15:14] == 2'b10) begin
      gap = int'(address[13:12]);
      word = int'(address[10:2]);
      cal_image[gap][0][word] = data;
      cal_image[gap][1][word] = data;
      cal_known[gap][word] = 1'b1;
      return;
    end
    if (address[15:6] != 0 || index >= REGISTER_COUNT)
      return;
    if (index == 1 && data[2])
      expected_phase_flag = 1'b0;
    if (index == 10)
      expected_parity_errors = 0;
    if (index == 11)
      expected_phase_errors = 0;
    if (register_mask(index) != 0)
      shadow[index] = data & register_mask(index);
  endfunction

  initial forever begin
    int waits;

    wait (apb_request);
    apb_completed = 1'b0;
    apb_error = 1'b0;
    apb_read_data = '0;
    @(posedge apb_clk);
    #1ns;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_write ? request_data : 32'($urandom);
    apb_start_cycle = cycle;
    apb_start_time = $realtime;
    @(posedge apb_clk);
    #1ns;
    if (apb_rst_n)
      apb_penable = 1'b1;
    waits = 0;
    while (apb_rst_n) begin
      @(negedge apb_clk or negedge apb_rst_n);
      if (!apb_rst_n)
        break;
      if (apb_pready) begin
        apb_completed = 1'b1;
        apb_read_data = apb_prdata;
        apb_error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT_CYCLES) begin
        fail($sformatf("%s: no pready in %0d cycles", access_name(), waits));
        break;
      end
    end
    if (waits > apb_longest)
      apb_longest = waits;
    if (apb_rst_n) begin
      @(posedge apb_clk);
      #1ns;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_end_cycle = cycle;

    // response
    if (request_checked) begin
      if (!apb_completed)
        fail($sformatf("%s did not complete", access_name()));
      else if (apb_error != request_refused)
        fail($sformatf("%s: pslverr=%b, expected %b", access_name(), apb_error, request_refused));
      else if (!request_write && request_refused && apb_read_data != 0)
        fail($sformatf("refused %s returned %08h", access_name(), apb_read_data));
      else if (request_write && !request_refused)
        note_write(request_address, request_data);
    end
    apb_request = 1'b0;
  end

  function automatic logic [15:0] with_junk_low_bits(logic [15:0] address);
    return {address[15:2], 2'($urandom)};
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] data, bit refused = 1'b0);
    bus(1'b1, with_junk_low_bits(address), data, 1'b1, refused);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value, input bit refused = 1'b0);
    bus(1'b0, with_junk_low_bits(address), '0, 1'b1, refused);
    value = apb_read_data;
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected);
    bus(1'b0, with_junk_low_bits(address), '0, 1'b1, 1'b0);
    if (apb_completed && !apb_error && apb_read_data !== expected)
      fail($sformatf("register %04h reads %08h, expected %08h", address, apb_read_data, expected));
  endtask

  function automatic logic [31:0] expected_status(bit running, bit drained);
    return {29'd0, expected_phase_flag, drained, running};
  endfunction

  task automatic expect_settings();
    for (int index = 2; index < 10; index++)
      expect_register(16'(4 * index), shadow[index]);
    expect_register(CTRL, shadow[0]);
  endtask

  task automatic expect_reset_values();
    for (int index = 0; index < REGISTER_COUNT; index++)
      expect_register(16'(4 * index), register_reset(index));
  endtask

  // CALIBRATION ACCESS
  function automatic logic [15:0] cal_address_of(int gap, int copy, int word);
    return {2'b10, 2'(gap), 1'(copy), 9'(word), 2'($urandom)};
  endfunction

  task automatic cal_write(int gap, int word, logic [31:0] data, bit refused = 1'b0);
    bus(1'b1, cal_address_of(gap, $urandom_range(0, 1), word), data, 1'b1, refused);
  endtask

  task automatic cal_read(int gap, int copy, int word, output logic [31:0] value, input bit refused = 1'b0);
    bus(1'b0, cal_address_of(gap, copy, word), '0, 1'b1, refused);
    value = apb_read_data;
  endtask

  task automatic cal_expect(int gap, int word);
    for (int copy = 0; copy < 2; copy++) begin
      bus(1'b0, cal_address_of(gap, copy, word), '0, 1'b1, 1'b0);
      if (apb_completed && !apb_error && apb_read_data !== cal_image[gap][copy][word])
        fail($sformatf("gap %0d copy %s word %0d reads %08h, expected %08h", gap, copy ? "B" : "A", word,
                       apb_read_data, cal_image[gap][copy][word]));
    end
  endtask

  function automatic logic [15:0] random_cal_half();
    return make_cal_half($urandom_range(0, 80) - 40, $urandom_range(0, 39) == 0, $urandom_range(0, 31) - 16);
  endfunction

  task automatic load_regions(bit check_all);
    for (int gap = 0; gap < 4; gap++)
      for (int word = region_first[gap]; word < region_first[gap] + region_words; word++)
        cal_write(gap, word, {random_cal_half(), random_cal_half()});
    for (int gap = 0; gap < 4; gap++)
      for (int word = region_first[gap]; word < region_first[gap] + region_words; word++)
        if (check_all || word % 7 == gap)
          cal_expect(gap, word);
  endtask

  // RUN CONTROL
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic run_on();
    start_armed = 1'b1;
    start_low = cycle;
    start_ready = -1;
    write_register(CTRL, 32'h1);
    start_ready = apb_end_cycle;
  endtask

  task automatic wait_stream(int limit = 400);
    for (int waited = 0; waited < limit && !stream_on; waited++)
      wait_cycles(1);
    if (!stream_on)
      fail($sformatf("no vector within %0d cycles of run = 1", limit));
  endtask

  task automatic run_off(bit wait_drain = 1'b1);
    stop_armed = 1'b1;
    stop_low = cycle;
    stop_ready = -1;
    write_register(CTRL, 32'h0);
    stop_ready = apb_end_cycle;
    if (wait_drain)
      drain();
  endtask

  task automatic drain();
    for (int waited = 0; waited < 200 && stream_on; waited++)
      wait_cycles(1);
    if (stream_on)
      fail("vectors did not stop within 200 cycles of run = 0");
    stream_on = 1'b0;
    expect_register(STATUS, expected_status(1'b0, 1'b1));
  endtask

  task automatic program_settings(int cut, int min_hits, int vscale, int threshold, int zdist [4]);
    write_register(CUT, 32'(cut));
    write_register(MIN_HITS, 32'(min_hits));
    write_register(VSCALE, 32'(vscale));
    write_register(THRESHOLD, 32'(threshold));
    for (int gap = 0; gap < 4; gap++)
      write_register(16'(ZDIST0 + 4 * gap), 32'(zdist[gap]));
  endtask

  task automatic program_typical();
    int zdist [4] = '{-300, -100, 100, 300};

    program_settings(24, 3, 930, 200, zdist);
  endtask

  // RESET CONTROL
  realtime core_reset_rise = 0.0;

  task automatic assert_core_reset();
    clear_of_edges();
    rst_core_n = 1'b0;
    reset_shadow();
  endtask

  task automatic release_core_reset();
    clear_of_edges();
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  task automatic pulse_core_reset(int length_ps);
    assert_core_reset();
    #(length_ps * 1ps);
    release_core_reset();
  endtask

  task automatic pulse_apb_reset(int length_ps);
    clear_of_edges();
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length_ps * 1ps);
    clear_of_edges();
    apb_rst_n = 1'b1;
  endtask

  task automatic start_up();
    #153ns;
    clear_of_edges();
    apb_rst_n = 1'b1;
    #58ns;
    release_core_reset();
    repeat (12) @(posedge apb_clk);
    expect_reset_values();
  endtask

  // DIRECTED CASES
  // A case is a list of calibrated hits (t, x) for one gap. Strips and calibration words
  // are chosen so that the hits calibrate to exactly those values.
  typedef struct packed {
    bit                 present;
    bit                 dead;
    bit                 bad_parity;
    logic signed [15:0] t;
    logic signed [15:0] x;
  } point_t;

  bit          need_set [4][1024];
  logic [15:0] need_half [4][1024];

  function automatic void clear_needs();
    for (int gap = 0; gap < 4; gap++)
      for (int strip = 0; strip < 1024; strip++)
        need_set[gap][strip] = 1'b0;
  endfunction

  function automatic point_t point(int t, int x);
    point_t result;

    result = '0;
    result.present = 1'b1;
    result.t = 16'(t);
    result.x = 16'(x);
    return result;
  endfunction

  function automatic logic [19:0] place_exact(int gap, int strip, int drift, int offset, bit dead, int correction);
    logic [15:0] half;

    half = make_cal_half(offset, dead, correction);
    if (need_set[gap][strip] && need_half[gap][strip] != half)
      fail($sformatf("bench: strip %0d of gap %0d is needed with two calibrations", strip, gap));
    need_set[gap][strip] = 1'b1;
    need_half[gap][strip] = half;
    return make_hit(strip, drift);
  endfunction

  function automatic logic [19:0] place(int gap, point_t hit);
    int pass;
    int strip;
    int correction;
    int drift;
    int offset;
    logic [15:0] half;

    // a strip already calibrated for the batch first, then a fresh one
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 4; attempt++) begin
      pass = attempt / 2;
      strip = (int'(hit.x) >>> 4) + attempt % 2;
      correction = int'(hit.x) - 16 * strip;
      if (strip < 0 || strip > 1023 || correction < -16 || correction > 15)
        continue;
      if (hit.dead) begin
        if (need_set[gap][strip] != (pass == 0) || (need_set[gap][strip] && !need_half[gap][strip][10]))
          continue;
        return place_exact(gap, strip, $urandom_range(0, 255), 0, 1'b1, 0);
      end
      if (pass == 0) begin
        if (!need_set[gap][strip])
          continue;
        half = need_half[gap][strip];
        drift = int'(hit.t) + int'($signed(half[9:0]));
        if (half[10] || int'($signed(half[15:11])) != correction || drift < 0 || drift > 255)
          continue;
        return make_hit(strip, drift);
      end
      if (need_set[gap][strip])
        continue;
      drift = (hit.t < 0) ? 0 : ((hit.t > 255) ? 255 : int'(hit.t));
      offset = drift - int'(hit.t);
      return place_exact(gap, strip, drift, offset, 1'b0, correction);
    end
    fail($sformatf("bench: no strip gives t=%0d x=%0d in gap %0d", hit.t, hit.x, gap));
    return '0;
  endfunction

  task automatic write_needs();
    logic [31:0] word;

    for (int gap = 0; gap < 4; gap++)
      for (int address = 0; address < 512; address++)
        if (need_set[gap][2 * address] || need_set[gap][2 * address + 1]) begin
          word = cal_known[gap][address] ? cal_image[gap][0][address] : '0;
          if (need_set[gap][2 * address])
            word[15:0] = need_half[gap][2 * address];
          if (need_set[gap][2 * address + 1])
            word[31:16] = need_half[gap][2 * address + 1];
          if (!cal_known[gap][address] || word != cal_image[gap][0][address])
            cal_write(gap, address, word);
        end
  endtask

  function automatic cal_hit_t [7:0] calibrated(point_t [7:0] points);
    cal_hit_t [7:0] hits;

    for (int index = 0; index < 8; index++) begin
      hits[index].valid = points[index].present && !points[index].dead && !points[index].bad_parity;
      hits[index].t = 11'(points[index].t);
      hits[index].x = 15'(points[index].x);
    end
    return hits;
  endfunction

  // one crossing from a case per gap, hit index i = 4*h + s
  function automatic logic [1:0][319:0] build_crossing(point_t [3:0][7:0] cases);
    logic [1:0][319:0] halves;
    logic [19:0] hit;
    int gap;
    int index;

    halves = '0;
    /*verilator unroll_disable*/
    for (int position = 0; position < 32; position++) begin
      gap = position / 8;
      index = position % 8;
      if (cases[gap][index].present) begin
        hit = place(gap, cases[gap][index]);
        if (cases[gap][index].bad_parity)
          hit[19] = !hit[19];
        halves[index / 4][20 * (4 * (index % 4) + gap) +: 20] = hit;
      end else if ($urandom_range(0, 3) == 0)
        halves[index / 4][20 * (4 * (index % 4) + gap) +: 20] = junk_slot();
    end
    return halves;
  endfunction

  // directed crossings through one run
  task automatic run_directed(logic [1:0][319:0] crossings [$]);
    traffic = IDLE;
    run_on();
    wait_stream();
    directed_queue = crossings;
    traffic = DIRECTED;
    while (directed_queue.size() > 0)
      wait_cycles(2);
    wait_cycles(LATENCY_CYCLES + 4);
    traffic = IDLE;
    run_off();
  endtask

  function automatic point_t [7:0] no_points();
    return '0;
  endfunction

  // case outcomes, checked when the batch is sent
  typedef struct packed {
    point_t [7:0] points;
    bit           valid;
    bit           refit;
    int           hits;
    int           slope;
    int           intercept;
    int           overflow;
    int           free;
  } expectation_t;

  localparam int ANY = -100000;

  expectation_t      expectations [$];
  string             expectation_names [$];
  point_t [3:0][7:0] crossing_cases [$];

  function automatic void expect_case(string name, point_t [7:0] points, bit valid, bit refit, int hits,
                                      int slope = ANY, int intercept = ANY, int overflow = ANY, int free = ANY);
    expectation_t entry;

    entry.points = points;
    entry.valid = valid;
    entry.refit = refit;
    entry.hits = hits;
    entry.slope = slope;
    entry.intercept = intercept;
    entry.overflow = overflow;
    entry.free = free;
    expectations.push_back(entry);
    expectation_names.push_back(name);
  endfunction

  function automatic void check_expectations(settings_t settings);
    expectation_t entry;
    gap_result_t result;

    while (expectations.size() > 0) begin
      entry = expectations.pop_front();
      result = gap_fit(calibrated(entry.points), settings.cut, settings.min_hits);
      if (result.valid != entry.valid || result.refit != entry.refit || int'(result.hits) != entry.hits
          || (entry.slope != ANY && int'(result.slope) != entry.slope)
          || (entry.intercept != ANY && int'(result.intercept) != entry.intercept)
          || (entry.overflow != ANY && int'(result.overflow) != entry.overflow)
          || (entry.free != ANY && int'(result.overflow_free) != entry.free))
        fail($sformatf("case %s: model gives valid=%b refit=%b hits=%0d slope=%0d intercept=%0d overflow=%b free=%b",
                       expectation_names[0], result.valid, result.refit, result.hits, result.slope, result.intercept,
                       result.overflow, result.overflow_free));
      void'(expectation_names.pop_front());
    end
  endfunction

  // TEST: WORKLOAD
  task automatic test_workload();
    logic [31:0] value;

    load_regions(1'b0);
    program_typical();
    expect_settings();
    traffic = RANDOM;
    wait_cycles(20);
    run_on();
    wait_stream();
    parity_injection = 1'b1;
    traffic = FULL;
    wait_cycles(2 * 600);
    traffic = RANDOM;
    expect_register(STATUS, expected_status(1'b1, 1'b0));
    expect_settings();
    wait_cycles(2 * 1460);
    parity_injection = 1'b0;
    wait_cycles(8);
    run_off();
    traffic = RANDOM;
    expect_register(PARITY_ERRORS, 32'(expected_parity_errors));
    expect_register(PHASE_ERRORS, 32'(expected_phase_errors));
    read_register(CTRL, value);

    $display("FIGURE crossings %0d", crossings_taken);
    $display("FIGURE vectors %0d", vectors_seen);
    $display("FIGURE vector_interval_cycles %0d", max_interval);
    $display("parity errors: %0d injected, %0d in taken crossings; longest APB wait %0d cycles", parity_injected,
             expected_parity_errors, apb_longest);
    if (crossings_taken < 2000)
      fail($sformatf("only %0d crossings were taken", crossings_taken));
    if (vectors_seen != crossings_taken)
      fail($sformatf("%0d vectors for %0d crossings", vectors_seen, crossings_taken));
  endtask

  // TEST: CORE RESET
  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    realtime pslverr_until;
    int gap;
    int word;
    int outcomes [4];

    // reset in mid-traffic and mid-transfer, then an access at once
    outcomes = '{0, 0, 0, 0};
    for (int round = 0; round < 9; round++) begin
      program_typical();
      traffic = RANDOM;
      run_on();
      wait_stream();
      wait_cycles($urandom_range(10, 60));
      previous = (round % 3 == 2) ? shadow[2] : 32'h1;
      fork
        begin
          case (round % 3)
            0: apb_transfer(1'b0, STATUS, '0);
            1: apb_transfer(1'b1, CTRL, 32'h1);
            default: apb_transfer(1'b0, CUT, '0);
          endcase
        end
        begin
          @(posedge apb_psel);
          #((3000 + 31700 * round) * 1ps);
          pulse_core_reset(25000 + 9000 * round);
        end
      join
      outcomes[apb_error] += 1;
      if (!apb_completed)
        fail("an access cut by a core reset did not complete");
      else if (!apb_error && round % 3 != 1 && apb_read_data != previous)
        fail($sformatf("a read cut by a core reset returned %08h without pslverr, expected %08h", apb_read_data,
                       previous));

      // the first access after the reset, a setting or a restart that meets whatever the reset left inside
      pslverr_until = core_reset_rise + 4 * apb_period_ps / 1000.0 + 4 * core_period_ps / 1000.0;
      if (round % 2 == 0) begin
        written = 32'($urandom_range(1, 65535));
        if (written == 32'h40)
          written = 32'h41;
        apb_transfer(1'b1, CUT, written);
      end else begin
        start_armed = 1'b1;
        start_low = cycle;
        start_ready = -1;
        written = 32'h1;
        apb_transfer(1'b1, CTRL, written);
        start_ready = apb_end_cycle;
      end
      outcomes[2 + apb_error] += 1;
      if (!apb_completed)
        fail("the access after a core reset did not complete");
      else if (!apb_error)
        note_write((round % 2 == 0) ? CUT : CTRL, written);
      else if (apb_start_time > pslverr_until)
        fail($sformatf("an access %0.1f ns after the core reset ended was refused", apb_start_time - core_reset_rise));
      if (round % 2 == 1) begin
        if (apb_error)
          run_on();
        wait_stream();
        wait_cycles(40);
        run_off();
      end
      expect_register(CUT, shadow[2]);
      expect_reset_values_but_cut();
      cal_expect(round % 4, region_first[round % 4] + round % region_words);
    end
    $display("core reset during an access: %0d served, %0d refused; access at once after it: %0d served, %0d refused",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);

    // accesses while the core is in reset
    assert_core_reset();
    repeat (8) @(posedge apb_clk);
    write_register(CUT, 32'h1234, 1'b1);
    read_register(STATUS, value, 1'b1);
    write_register(CTRL, 32'h1, 1'b1);
    cal_write(1, region_first[1], ~cal_image[1][0][region_first[1]], 1'b1);
    cal_read(2, 1, region_first[2], value, 1'b1);
    release_core_reset();
    repeat (12) @(posedge apb_clk);
    expect_reset_values();
    cal_expect(1, region_first[1]);

    // core reset during a copy-B readback, then a register write that must take effect
    outcomes = '{0, 0, 0, 0};
    for (int round = 0; round < 18; round++) begin
      gap = round % 4;
      word = region_first[gap] + round % region_words;
      fork
        apb_transfer(1'b0, cal_address_of(gap, 1, word), '0);
        begin
          @(posedge apb_psel);
          #((2000 + 19300 * round) * 1ps);
          pulse_core_reset(14000 + 6100 * round);
        end
      join
      outcomes[apb_error] += 1;
      if (!apb_completed)
        fail("a readback cut by a core reset did not complete");
      else if (!apb_error && apb_read_data != cal_image[gap][1][word])
        fail($sformatf("a readback cut by a core reset returned %08h without pslverr, expected %08h", apb_read_data,
                       cal_image[gap][1][word]));
      repeat (round % 7) @(posedge apb_clk);
      written = 32'($urandom_range(0, 65535));
      apb_transfer(1'b1, THRESHOLD, written);
      outcomes[2 + apb_error] += 1;
      pslverr_until = core_reset_rise + 4 * apb_period_ps / 1000.0 + 4 * core_period_ps / 1000.0;
      if (!apb_completed)
        fail("the write after a reset during a readback did not complete");
      else if (!apb_error)
        note_write(THRESHOLD, written);
      else if (apb_start_time > pslverr_until)
        fail($sformatf("a write %0.1f ns after the core reset ended was refused", apb_start_time - core_reset_rise));
      expect_register(THRESHOLD, shadow[5]);
      write_register(THRESHOLD, ~written);
      expect_register(THRESHOLD, shadow[5]);
    end
    $display("core reset during a copy-B readback: %0d served, %0d refused; write after it: %0d served, %0d refused",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);

    // vectors resume after the resets
    program_typical();
    traffic = RANDOM;
    run_on();
    wait_stream();
    wait_cycles(200);
    run_off();
  endtask

  task automatic expect_reset_values_but_cut();
    for (int index = 0; index < REGISTER_COUNT; index++)
      if (index != 2)
        expect_register(16'(4 * index), register_reset(index));
  endtask

  // TEST: APB RESET
  // An APB reset at a given time, both of its edges moved off every clock edge and off the
  // bench's own drive and sample times
  task automatic apb_reset_at(realtime at, realtime width);
    if (at > $realtime)
      #((at - $realtime) * 1ns);
    pulse_apb_reset(int'(width * 1000.0));
  endtask

  // APB RESET DURING A READBACK
  // An APB reset comes into a copy-B readback, the longest access in the core, at every 0.5 ns
  // from the edge that raises its request until after the readback has completed. The access in
  // the first APB cycle after the reset is a register read, which must be served with the
  // register's value: the bridge may not take the cut readback's acknowledge for its own.
  task automatic readback_reset_sweep();
    realtime widths [3] = '{0.4, 9.0, 27.0};
    logic [15:0] targets [4] = '{CUT, THRESHOLD, MIN_HITS, VSCALE};
    logic [15:0] address;
    logic [31:0] value;
    realtime setup_edge;
    int point;
    int gap;
    int word;
    int outcomes [2];

    outcomes = '{0, 0};
    for (int width = 0; width < 3; width++)
      for (int step = 0; step < 520; step++) begin
        point = 520 * width + step;
        gap = point % 4;
        word = region_first[gap] + point % region_words;
        address = targets[(point / 4) % 4];
        write_register(address, fresh_value(address));
        fork
          apb_transfer(1'b0, cal_address_of(gap, 1, word), '0);
          begin
            @(posedge apb_clk);
            setup_edge = $realtime;
            apb_reset_at(setup_edge + 40.0 + 0.5 * step, widths[width]);
          end
        join
        if (apb_start_time - setup_edge < 0.999 || apb_start_time - setup_edge > 1.001)
          fail("bench: an APB reset was not timed from the setup edge of its access");
        outcomes[apb_completed]++;
        if (apb_completed && (apb_error || apb_read_data !== cal_image[gap][1][word]))
          fail($sformatf("%s before an APB reset returned %08h with pslverr=%b, expected %08h", access_name(),
                         apb_read_data, apb_error, cal_image[gap][1][word]));
        read_register(address, value);
        if (apb_completed && !apb_error && value !== shadow[int'(address[5:2])])
          fail($sformatf("register %04h read in the first APB cycle after a reset %0.2f ns into a readback returned %08h, expected %08h",
                         address, 40.0 + 0.5 * step, value, shadow[int'(address[5:2])]));
      end
    $display("readback and an APB reset: %0d cut, %0d completed before it; each register read after it checked",
             outcomes[0], outcomes[1]);
  endtask

  task automatic test_reset_apb();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] copy_a;
    logic [31:0] copy_b;
    int gap;
    int word;
    longint round_start;
    bit cut_done;
    int outcomes [6];

    // APB reset while the core runs: vectors and registers carry on
    outcomes = '{0, 0, 0, 0, 0, 0};
    program_typical();
    traffic = RANDOM;
    run_on();
    wait_stream();
    for (int round = 0; round < 16; round++) begin
      round_start = cycle;
      if (round % 2 == 1) begin
        stop_armed = 1'b1;
        stop_low = cycle;
        stop_ready = -1;
      end
      fork
        begin
          case (round % 6)
            0: apb_transfer(1'b0, STATUS, '0);
            2: apb_transfer(1'b1, CTRL, 32'h1);
            4: apb_transfer(1'b0, PHASE_ERRORS, '0);
            default: apb_transfer(1'b1, CTRL, 32'h0);
          endcase
        end
        begin
          @(posedge apb_psel);
          #((1000 + 13300 * round) * 1ps);
          pulse_apb_reset(30000 + 11000 * (round % 5));
        end
      join
      if (apb_completed && apb_error)
        fail("an access cut by an APB reset completed with pslverr");

      // the access in the first cycle after the reset must be served
      read_register(CTRL, value);
      if (round % 2 == 1) begin
        outcomes[value[0]] += 1;
        if (value[0]) begin
          if (!stream_on && stream_end_cycle > round_start)
            fail("vectors stopped, but CTRL.run reads 1 after an APB reset cut its write");
          stop_armed = 1'b0;
        end else begin
          note_write(CTRL, 32'h0);
          stop_ready = cycle;
          drain();
          run_on();
          wait_stream();
        end
      end else if (value != 32'h1)
        fail($sformatf("CTRL reads %08h after an APB reset, expected 1", value));
      expect_settings();
      wait_cycles(20);
    end
    run_off();

    // APB reset during a settings write
    for (int round = 0; round < 12; round++) begin
      previous = shadow[5];
      written = (previous ^ 32'($urandom) ^ 32'h8000) & 32'hFFFF;
      fork
        apb_transfer(1'b1, THRESHOLD, written);
        begin
          @(posedge apb_psel);
          #((1500 + 21100 * round) * 1ps);
          pulse_apb_reset(21000 + 8000 * round);
        end
      join
      cut_done = apb_completed && !apb_error;
      read_register(THRESHOLD, value);
      if (apb_completed && !apb_error) begin
        outcomes[2 + (value == written)] += 1;
        if ((value != previous && value != written) || (cut_done && value != written))
          fail($sformatf("THRESHOLD reads %08h after a cut write of %08h over %08h (completed %b)", value, written,
                         previous, cut_done));
        shadow[5] = value;
      end
      written = ~written & 32'hFFFF;
      write_register(THRESHOLD, written);
      expect_register(THRESHOLD, written);
    end

    // APB reset during a calibration write
    for (int round = 0; round < 12; round++) begin
      gap = round % 4;
      word = region_first[gap] + round % region_words;
      previous = cal_image[gap][0][word];
      written = previous ^ 32'($urandom) ^ 32'h0001_0000;
      fork
        apb_transfer(1'b1, cal_address_of(gap, round % 2, word), written);
        begin
          @(posedge apb_psel);
          #((1500 + 24700 * round) * 1ps);
          pulse_apb_reset(21000 + 8000 * round);
        end
      join
      cut_done = apb_completed && !apb_error;
      cal_read(gap, 0, word, copy_a);
      cal_read(gap, 1, word, copy_b);
      outcomes[4 + (copy_a == written)] += 1;
      if (copy_a != copy_b || (copy_a != previous && copy_a != written) || (cut_done && copy_a != written))
        fail($sformatf("after an APB reset cut a write of %08h over %08h, copies read %08h and %08h", written, previous,
                       copy_a, copy_b));
      cal_image[gap][0][word] = copy_a;
      cal_image[gap][1][word] = copy_a;
      cal_expect((gap + 1) % 4, word - region_first[gap] + region_first[(gap + 1) % 4]);
    end

    $display("APB reset cuts, performed or not: run = 0 %0d/%0d, settings %0d/%0d, calibration %0d/%0d",
             outcomes[0], outcomes[1], outcomes[3], outcomes[2], outcomes[5], outcomes[4]);

    // APB reset during a copy-B readback, and a register read in the first cycle after it
    readback_reset_sweep();

    // vectors still right after all that
    program_typical();
    traffic = RANDOM;
    run_on();
    wait_stream();
    wait_cycles(100);
    run_off();
  endtask

  // TEST: CALIBRATION WRITE CUT BY A CORE RESET
  task automatic test_cal_reset();
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] copy_a;
    logic [31:0] copy_b;
    int gap;
    int word;
    int landed;
    int lost;
    bit cut_done;

    landed = 0;
    lost = 0;
    for (int round = 0; round < 40; round++) begin
      gap = round % 4;
      word = region_first[gap] + 1 + round % (region_words - 2);
      previous = cal_image[gap][0][word];
      written = previous ^ (32'h1 << (round % 32)) ^ 32'($urandom) & 32'h00FF_FF00;
      if (written == previous)
        written = ~previous;
      fork
        apb_transfer(1'b1, cal_address_of(gap, round % 2, word), written);
        begin
          @(posedge apb_psel);
          #((1000 + 9700 * round) * 1ps);
          pulse_core_reset(13000 + 7300 * (round % 5));
        end
      join
      cut_done = apb_completed && !apb_error;
      if (!apb_completed)
        fail("a calibration write cut by a core reset did not complete");
      repeat (12) @(posedge apb_clk);
      cal_read(gap, 0, word, copy_a);
      cal_read(gap, 1, word, copy_b);
      if (copy_a != copy_b)
        fail($sformatf("gap %0d word %0d: copy A %08h and copy B %08h differ after a core reset cut the write of %08h over %08h",
                       gap, word, copy_a, copy_b, written, previous));
      else if (copy_a != previous && copy_a != written)
        fail($sformatf("gap %0d word %0d reads %08h after a core reset cut the write of %08h over %08h", gap, word,
                       copy_a, written, previous));
      else if (cut_done && copy_a != written)
        fail($sformatf("gap %0d word %0d: a write that completed without pslverr did not land", gap, word));
      if (copy_a == written)
        landed++;
      else
        lost++;
      cal_image[gap][0][word] = copy_a;
      cal_image[gap][1][word] = copy_a;

      // no other word changed
      cal_expect(gap, word - 1);
      cal_expect(gap, word + 1);
      cal_expect((gap + 2) % 4, word - region_first[gap] + region_first[(gap + 2) % 4]);
    end
    $display("core reset during a calibration write: %0d landed, %0d not performed", landed, lost);
    if (landed == 0 || lost == 0)
      fail("bench: the reset sweep did not cut writes both previous and after they were performed");
    for (int gap_index = 0; gap_index < 4; gap_index++)
      for (int address = region_first[gap_index]; address < region_first[gap_index] + region_words; address++)
        cal_expect(gap_index, address);

    // the hit path still reads the right words
    program_typical();
    traffic = RANDOM;
    run_on();
    wait_stream();
    wait_cycles(200);
    run_off();
  endtask

  // TEST: PHASE
  task automatic test_phase();
    longint count;

    program_typical();
    traffic = RANDOM;
    run_on();
    wait_stream();
    wait_cycles(40);
    expect_register(STATUS, 32'h1);
    expect_register(PHASE_ERRORS, 32'h0);

    // a slip and, 37 cycles later, a slip back
    slips_pending = 1;
    wait_cycles(37);
    slips_pending = 1;
    wait_cycles(60);
    count = stream_mismatches;
    if (count == 0)
      fail("bench: the slip made no phase mismatch");
    expect_register(STATUS, 32'h5);
    expect_register(PHASE_ERRORS, 32'(count));
    wait_cycles(100);
    run_off();
    expect_register(PHASE_ERRORS, 32'(expected_phase_errors));
    if (expected_phase_errors != count)
      fail($sformatf("bench: %0d phase mismatches while running, %0d previous the stop", expected_phase_errors, count));

    // sticky flag, write 1 to clear, counter cleared by any write
    write_register(STATUS, 32'h0);
    expect_register(STATUS, 32'h6);
    write_register(STATUS, 32'h3);
    expect_register(STATUS, 32'h6);
    write_register(STATUS, 32'h4);
    expect_register(STATUS, 32'h2);
    expect_register(PHASE_ERRORS, 32'(expected_phase_errors));
    write_register(PHASE_ERRORS, 32'h0000_DEAD);
    expect_register(PHASE_ERRORS, 32'h0);

    // a long slip the other way, realigned before the stop
    run_on();
    wait_stream();
    wait_cycles(20);
    phase_stuck = 1'b1;
    wait_cycles(3);
    phase_stuck = 1'b0;
    wait_cycles(150);
    slips_pending = 1;
    wait_cycles(60);
    run_off();
    expect_register(PHASE_ERRORS, 32'(expected_phase_errors));
    write_register(STATUS, 32'h4);
    write_register(PHASE_ERRORS, 32'h0);

    // hit_phase stuck at 1: run never takes effect
    phase_stuck = 1'b1;
    wait_cycles(4);
    run_on();
    wait_cycles(300);
    if (stream_on)
      fail("run took effect while hit_phase was stuck at 1");
    expect_register(STATUS, 32'h2);
    expect_register(CTRL, 32'h1);
    expect_register(PHASE_ERRORS, 32'h0);
    write_register(CUT, 32'h33, 1'b1);

    // released, it starts at the first hit_phase = 0
    phase_stuck = 1'b0;
    wait_stream();
    wait_cycles(100);
    run_off();
    expect_register(PHASE_ERRORS, 32'h0);
    expect_register(STATUS, 32'h2);

    // the counter saturates
    traffic = IDLE;
    run_on();
    wait_stream();
    slips_pending = 1;
    wait_cycles(65600);
    expect_register(PHASE_ERRORS, 32'hFFFF);
    slips_pending = 1;
    wait_cycles(40);
    run_off();
    expect_register(PHASE_ERRORS, 32'hFFFF);
    expect_register(STATUS, 32'h6);
    write_register(PHASE_ERRORS, 32'h0);
    write_register(STATUS, 32'h4);
    expect_register(STATUS, 32'h2);
  endtask

  // TEST: DROP RULE
  // Every case is sent once on each gap, with the other gaps empty.
  logic [1:0][319:0] batch [$];

  function automatic void add_case(point_t [7:0] points);
    point_t [3:0][7:0] cases;

    for (int gap = 0; gap < 4; gap++) begin
      cases = '0;
      cases[gap] = points;
      crossing_cases.push_back(cases);
    end
  endfunction

  task automatic send_batch();
    check_expectations(current_settings());
    while (crossing_cases.size() > 0)
      batch.push_back(build_crossing(crossing_cases.pop_front()));
    write_needs();
    run_directed(batch);
    batch.delete();
    clear_needs();
  endtask

  function automatic longint worst_residual(point_t [7:0] points, settings_t settings);
    cal_hit_t [7:0] hits;
    moments_t moments;
    solution_t fit;
    logic [7:0] used;
    longint worst;
    longint size;

    hits = calibrated(points);
    for (int index = 0; index < 8; index++)
      used[index] = hits[index].valid;
    moments = accumulate(hits, used);
    fit = solve_fit(moments, settings.min_hits);
    worst = -1;
    for (int index = 0; index < 8; index++)
      if (used[index]) begin
        size = residual(hits[index], fit.slope, fit.intercept);
        if (size < 0)
          size = -size;
        if (size > worst)
          worst = size;
      end
    return worst;
  endfunction

  function automatic point_t [7:0] line_with_outlier(int offset);
    point_t [7:0] points;

    points = '0;
    points[0] = point(0, 400);
    points[1] = point(100, 400);
    points[5] = point(200, 400);
    points[6] = point(300, 400 + offset);
    return points;
  endfunction

  task automatic test_drop();
    point_t [7:0] points;
    settings_t settings;
    int zdist [4] = '{0, 0, 0, 0};
    int edge_offset;

    clear_needs();
    traffic = IDLE;

    // cut 0: t = 10, 10, 10, 700 in both orders, ties, n = 3 and 4
    program_settings(0, 2, 1024, 65535, zdist);
    settings = current_settings();
    points = '0;
    points[0] = point(10, 100);
    points[1] = point(10, 100);
    points[2] = point(10, 100);
    points[3] = point(700, 121);
    expect_case("t 10 10 10 700, lone hit last", points, 1'b1, 1'b1, 3, 31, 99);
    add_case(points);
    points = '0;
    points[0] = point(700, 121);
    points[1] = point(10, 100);
    points[2] = point(10, 100);
    points[3] = point(10, 100);
    expect_case("t 700 10 10 10, lone hit first", points, 1'b1, 1'b0, 4, 31, 99);
    add_case(points);
    points = '0;
    points[4] = point(10, 100);
    points[1] = point(700, 121);
    points[6] = point(10, 100);
    points[7] = point(10, 100);
    expect_case("t 700 at index 1", points, 1'b1, 1'b0, 4, 31, 99);
    add_case(points);

    // equal residuals of both signs: the lowest index goes
    points = '0;
    points[2] = point(0, 0);
    points[3] = point(0, 32);
    points[5] = point(100, 0);
    points[6] = point(100, 32);
    expect_case("tie, index 2 low", points, 1'b1, 1'b1, 3);
    add_case(points);
    points = '0;
    points[2] = point(0, 32);
    points[3] = point(0, 0);
    points[5] = point(100, 0);
    points[6] = point(100, 32);
    expect_case("tie, index 2 high", points, 1'b1, 1'b1, 3);
    add_case(points);
    points = '0;
    points[7] = point(0, 32);
    points[4] = point(0, 0);
    points[5] = point(100, 32);
    points[6] = point(100, 0);
    expect_case("tie in the second half", points, 1'b1, 1'b1, 3);
    add_case(points);

    // three hits never lose one, four do
    points = '0;
    points[0] = point(0, 100);
    points[4] = point(100, 200);
    points[7] = point(200, 900);
    expect_case("n 3 with an outlier", points, 1'b1, 1'b0, 3);
    add_case(points);
    points[3] = point(50, 150);
    expect_case("n 4 with an outlier", points, 1'b1, 1'b1, 3);
    add_case(points);

    // eight hits, one far out
    points = '0;
    for (int index = 0; index < 8; index++)
      points[index] = point(20 * index + 5, 3000 + 41 * index);
    points[3] = point(65, 2000);
    expect_case("n 8 with an outlier", points, 1'b1, 1'b1, 7);
    add_case(points);

    // a line that meets t = 0 far below strip 0, so Ni is large and negative
    points = '0;
    points[0] = point(150, 0);
    points[2] = point(350, 4000);
    points[5] = point(550, 8000);
    points[7] = point(750, 12000);
    expect_case("intercept -3000", points, 1'b1, 1'b0, 4, 20480, -3000, 0);
    add_case(points);
    send_batch();

    // |r| equal to CUT stays, one more goes
    program_settings(20, 2, 1024, 65535, zdist);
    settings = current_settings();
    edge_offset = -1;
    for (int offset = 0; offset < 400 && edge_offset < 0; offset++)
      if (worst_residual(line_with_outlier(offset), settings) == 20)
        edge_offset = offset;
    if (edge_offset < 0)
      fail("bench: no outlier gives a residual of 20");
    points = line_with_outlier(edge_offset);
    expect_case("|r| equal to CUT", points, 1'b1, 1'b0, 4);
    add_case(points);
    edge_offset = -1;
    for (int offset = 0; offset < 400 && edge_offset < 0; offset++)
      if (worst_residual(line_with_outlier(offset), settings) == 21)
        edge_offset = offset;
    if (edge_offset < 0)
      fail("bench: no outlier gives a residual of 21");
    points = line_with_outlier(edge_offset);
    expect_case("|r| one above CUT", points, 1'b1, 1'b1, 3);
    add_case(points);

    // hit 1 one above CUT, where slope * t / 1024 lies just under an integer
    points = '0;
    points[0] = point(0, 400);
    points[1] = point(243, 445);
    points[5] = point(100, 400);
    points[6] = point(200, 400);
    if (worst_residual(points, settings) != 21)
      fail("bench: the worst residual of the case at hit 1 is not 21");
    expect_case("|r| one above CUT at hit 1", points, 1'b1, 1'b1, 3);
    add_case(points);
    send_batch();

    // MIN_HITS = 4: four hits keep all, five lose one, three are too few
    program_settings(0, 4, 1024, 65535, zdist);
    settings = current_settings();
    points = line_with_outlier(90);
    expect_case("MIN_HITS 4, n 4", points, 1'b1, 1'b0, 4);
    add_case(points);
    points[2] = point(150, 400);
    expect_case("MIN_HITS 4, n 5", points, 1'b1, 1'b1, 4);
    add_case(points);
    points = '0;
    points[0] = point(0, 100);
    points[1] = point(100, 200);
    points[2] = point(200, 300);
    expect_case("MIN_HITS 4, n 3", points, 1'b0, 1'b0, 0);
    add_case(points);
    send_batch();

    // MIN_HITS = 0 and 1 act as 2
    for (int minimum = 0; minimum < 2; minimum++) begin
      program_settings(0, minimum, 1024, 65535, zdist);
      settings = current_settings();
      points = '0;
      points[0] = point(0, 100);
      points[5] = point(100, 260);
      expect_case("n 2", points, 1'b1, 1'b0, 2);
      add_case(points);
      points = '0;
      points[3] = point(40, 100);
      expect_case("n 1", points, 1'b0, 1'b0, 0);
      add_case(points);
      points = line_with_outlier(50);
      expect_case("n 4, MIN_HITS below 2", points, 1'b1, 1'b1, 3);
      add_case(points);
      send_batch();
    end

    // MIN_HITS = 15: no fit is ever valid
    program_settings(0, 15, 1024, 65535, zdist);
    settings = current_settings();
    points = '0;
    for (int index = 0; index < 8; index++)
      points[index] = point(30 * index, 500 + 37 * index);
    expect_case("MIN_HITS 15", points, 1'b0, 1'b0, 0);
    add_case(points);
    send_batch();
  endtask

  // TEST: PARITY
  task automatic test_parity();
    point_t [3:0][7:0] cases;
    logic [1:0][319:0] halves;
    longint placed;
    int zdist [4] = '{0, 0, 0, 0};
    int slot;

    clear_needs();
    program_settings(24, 2, 1024, 400, zdist);
    placed = 0;

    // a bad hit in each slot position, with bad-looking empty slots around it
    for (int position = 0; position < 32; position++) begin
      cases = '0;
      for (int gap = 0; gap < 4; gap++)
        for (int index = 0; index < 4; index++)
          cases[gap][2 * index] = point(40 * index + gap, 16 * (100 + 3 * index + gap));
      slot = position % 16;
      cases[slot % 4][4 * (position / 16) + slot / 4] = point(77, 1600 + 16 * position);
      cases[slot % 4][4 * (position / 16) + slot / 4].bad_parity = 1'b1;
      halves = build_crossing(cases);
      for (int half = 0; half < 2; half++)
        for (int other = 0; other < 16; other++)
          if (!halves[half][20 * other + 18])
            halves[half][20 * other +: 20] = bad_empty_slot();
      batch.push_back(halves);
      placed++;
    end

    // many bad hits in one crossing, one on a dead strip
    cases = '0;
    for (int gap = 0; gap < 4; gap++)
      for (int index = 0; index < 8; index++) begin
        cases[gap][index] = point(25 * index, 16 * (300 + index));
        cases[gap][index].bad_parity = (index % 2 == 1);
        placed += (index % 2 == 1);
      end
    cases[2][3].dead = 1'b1;
    cases[2][3].x = 16 * 330;
    crossing_cases.push_back(cases);

    // only empty slots, all with wrong parity bits
    for (int count = 0; count < 4; count++) begin
      for (int half = 0; half < 2; half++)
        for (int other = 0; other < 16; other++)
          halves[half][20 * other +: 20] = bad_empty_slot();
      batch.push_back(halves);
    end
    send_batch();

    expect_register(PARITY_ERRORS, 32'(placed));
    if (expected_parity_errors != placed)
      fail($sformatf("bench: the model counts %0d parity errors, %0d were placed", expected_parity_errors, placed));
    write_register(PARITY_ERRORS, 32'h0);
    expect_register(PARITY_ERRORS, 32'h0);

    // random traffic with parity errors
    load_regions(1'b0);
    program_typical();
    traffic = RANDOM;
    run_on();
    wait_stream();
    parity_injection = 1'b1;
    wait_cycles(600);
    parity_injection = 1'b0;
    wait_cycles(6);
    run_off();
    expect_register(PARITY_ERRORS, 32'(expected_parity_errors));
    $display("parity errors counted: %0d placed, %0d in random traffic", placed, expected_parity_errors);
  endtask

  // TEST: ACCESS RULES
  task automatic test_access();
    logic [31:0] value;
    logic [31:0] status;
    longint refused_end;
    longint status_end;
    longint streams_before;

    logic [15:0] unmapped [6] = '{16'h0030, 16'h0100, 16'h4000, 16'h7FFC, 16'hC000, 16'hF804};

    // every register writable when idle, reads back masked
    for (int index = 2; index < 10; index++) begin
      value = $urandom;
      write_register(16'(4 * index), value);
      expect_register(16'(4 * index), value & register_mask(index));
      write_register(16'(4 * index), ~value);
      expect_register(16'(4 * index), ~value & register_mask(index));
    end
    write_register(CTRL, 32'hFFFF_FFFE);
    expect_register(CTRL, 32'h0);
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(STATUS, 32'h2);
    for (int index = 0; index < 6; index++) begin
      apb_transfer(1'b1, unmapped[index], 32'hFFFF_FFFF);
      if (!apb_error)
        fail($sformatf("write to unmapped %04h was not refused", unmapped[index]));
      read_register(unmapped[index], value, 1'b1);
    end
    expect_settings();

    // while running: reads served, settings and calibration refused
    program_typical();
    traffic = RANDOM;
    run_on();
    wait_stream();
    for (int gap = 0; gap < 4; gap++) begin
      cal_write(gap, region_first[gap], ~cal_image[gap][0][region_first[gap]], 1'b1);
      cal_read(gap, gap % 2, region_first[gap] + 1, value, 1'b1);
    end
    for (int index = 1; index < REGISTER_COUNT; index++)
      write_register(16'(4 * index), 32'h0000_0004 ^ shadow[index], 1'b1);
    expect_settings();
    expect_register(STATUS, 32'h1);
    expect_register(PARITY_ERRORS, 32'h0);
    expect_register(PHASE_ERRORS, 32'h0);
    write_register(CTRL, 32'h1);
    for (int index = 0; index < 6; index++)
      read_register(unmapped[index], value, 1'b1);
    wait_cycles(50);

    // draining after run = 0: settings still refused
    run_off(1'b0);
    write_register(CUT, 32'h77, 1'b1);
    refused_end = apb_end_cycle;
    drain();
    if (refused_end >= last_vector_cycle)
      fail("bench: the write after run = 0 completed only after the drain");
    $display("after run = 0: CUT write done %0d cycles before the last vector", last_vector_cycle - refused_end);

    // status shows the drain
    run_on();
    wait_stream();
    wait_cycles(30);
    run_off(1'b0);
    read_register(STATUS, status);
    status_end = apb_end_cycle;
    drain();
    if (status_end >= last_vector_cycle)
      fail("bench: the STATUS read after run = 0 completed only after the drain");
    else if (status != 32'h0)
      fail($sformatf("STATUS reads %08h while draining, expected 0", status));

    // and calibration too
    run_on();
    wait_stream();
    wait_cycles(30);
    run_off(1'b0);
    cal_write(3, region_first[3] + 2, 32'h1234_5678, 1'b1);
    refused_end = apb_end_cycle;
    drain();
    if (refused_end >= last_vector_cycle)
      fail("bench: the calibration write after run = 0 completed only after the drain");
    $display("after run = 0: calibration write done %0d cycles before the last vector", last_vector_cycle - refused_end);
    expect_settings();
    for (int gap = 0; gap < 4; gap++) begin
      cal_expect(gap, region_first[gap]);
      cal_expect(gap, region_first[gap] + 2);
    end

    // run = 0 then run = 1 at once: the new run starts after the drain
    run_on();
    wait_stream();
    wait_cycles(120);
    streams_before = streams_started;
    run_off(1'b0);
    run_on();
    for (int waited = 0; waited < 300 && streams_started == streams_before; waited++)
      wait_cycles(1);
    if (streams_started == streams_before)
      fail("no vectors after run = 0 and run = 1 at once");
    wait_cycles(100);
    run_off();
    expect_settings();
  endtask

  // TEST: EDGES
  function automatic point_t [7:0] extreme_points(int first, int count);
    point_t [7:0] points;
    int ts [4] = '{-511, 767, -256, 512};
    int xs [4] = '{-16, 16383, 31, 16336};

    points = '0;
    for (int index = 0; index < count; index++)
      points[index] = point(ts[(first + index) % 4], xs[(first + index) % 4]);
    return points;
  endfunction

  task automatic place_extremes();
    for (int gap = 0; gap < 4; gap++) begin
      void'(place_exact(gap, 0, 0, 511, 1'b0, -16));
      void'(place_exact(gap, 1023, 255, -512, 1'b0, 15));
      void'(place_exact(gap, 1, 255, 511, 1'b0, 15));
      void'(place_exact(gap, 1022, 0, -512, 1'b0, -16));
    end
  endtask

  task automatic test_edges();
    point_t [3:0][7:0] cases;
    point_t [7:0] points;
    settings_t settings;
    int zdist [4] = '{0, 0, 0, 0};
    int wide [4] = '{-2048, 2047, -1, 1};
    int random_zdist [4];
    int word;

    clear_needs();
    place_extremes();
    program_settings(65535, 2, 1024, 65535, zdist);
    settings = current_settings();

    // hits per gap from 0 to 3, and a D = 0 gap
    cases = '0;
    cases[1][0] = point(60, 800);
    cases[2][0] = point(10, 800);
    cases[2][6] = point(90, 830);
    cases[3][1] = point(50, 900);
    cases[3][4] = point(50, 940);
    cases[3][7] = point(50, 960);
    expect_case("D = 0", cases[3], 1'b0, 1'b0, 0);
    crossing_cases.push_back(cases);
    crossing_cases.push_back('0);

    // dead strips
    cases = '0;
    for (int gap = 0; gap < 4; gap++) begin
      cases[gap][0] = point(10, 16 * (600 + gap));
      cases[gap][2] = point(80, 16 * (606 + gap));
      cases[gap][5] = point(150, 16 * (612 + gap));
      cases[gap][7] = point(220, 16 * (618 + gap));
    end
    cases[0][2].dead = 1'b1;
    cases[1][0].dead = 1'b1;
    cases[1][7].dead = 1'b1;
    for (int index = 0; index < 8; index++)
      cases[2][index].dead = cases[2][index].present;
    cases[3][5].dead = 1'b1;
    crossing_cases.push_back(cases);

    // extremes of strip, drift, offset and correction
    for (int first = 0; first < 4; first++) begin
      cases = '0;
      cases[0] = extreme_points(first, 2);
      cases[1] = extreme_points(first, 3);
      cases[2] = extreme_points(first, 4);
      cases[3] = extreme_points(first + 1, 2);
      crossing_cases.push_back(cases);
    end

    // full occupancy of every gap, W = 32, then W = 31 and 30
    cases = '0;
    for (int gap = 0; gap < 4; gap++)
      for (int index = 0; index < 8; index++)
        cases[gap][index] = point(28 * index + 3 * gap, 16 * (700 + 2 * gap) + 35 * index);
    crossing_cases.push_back(cases);
    cases[3][5].present = 1'b0;
    crossing_cases.push_back(cases);
    cases[1][2].present = 1'b0;
    crossing_cases.push_back(cases);
    send_batch();

    // scale and projection at their ends, every mismatch
    place_extremes();
    program_settings(65535, 2, 4095, 0, wide);
    settings = current_settings();
    cases = '0;
    cases[0][0] = point(0, 1000);
    cases[0][1] = point(1, 1031);
    cases[1][0] = point(0, 1000);
    cases[1][2] = point(100, 1300);
    cases[2][0] = point(0, 2000);
    cases[2][4] = point(1, 1969);
    cases[3] = extreme_points(0, 2);
    crossing_cases.push_back(cases);
    for (int first = 0; first < 4; first++) begin
      cases = '0;
      for (int gap = 0; gap < 4; gap++)
        cases[gap] = extreme_points(first + gap, 2 + gap);
      crossing_cases.push_back(cases);
    end
    cases = '0;
    for (int gap = 0; gap < 4; gap++) begin
      cases[gap][1] = point(5, 16 * (750 + gap));
      cases[gap][6] = point(255, 16 * (750 + gap) + 40 * (gap - 1));
    end
    crossing_cases.push_back(cases);
    send_batch();

    // random hits over the whole range of t and x
    for (int gap = 0; gap < 4; gap++)
      for (int index = 0; index < 16; index++) begin
        wild_strips[gap][index] = 64 * index + $urandom_range(0, 63);
        word = wild_strips[gap][index] / 2;
        cal_write(gap, word, {make_cal_half($urandom_range(0, 1023) - 512, $urandom_range(0, 7) == 0,
                                            $urandom_range(0, 31) - 16),
                              make_cal_half($urandom_range(0, 1023) - 512, $urandom_range(0, 7) == 0,
                                            $urandom_range(0, 31) - 16)});
      end
    for (int round = 0; round < 3; round++) begin
      random_zdist = '{$urandom_range(0, 4095) - 2048, $urandom_range(0, 4095) - 2048, $urandom_range(0, 4095) - 2048,
                       $urandom_range(0, 4095) - 2048};
      program_settings($urandom_range(0, 3) == 0 ? $urandom_range(0, 65535) : $urandom_range(0, 300),
                       $urandom_range(0, 4), $urandom_range(0, 4095), $urandom_range(0, 20000), random_zdist);
      traffic = WILD;
      run_on();
      wait_stream();
      wait_cycles(300);
      traffic = IDLE;
      run_off();
    end

    // saturated quotients, each alone; with no scale only the fit can set overflow
    program_settings(65535, 2, 0, 3, zdist);
    settings = current_settings();
    points = '0;
    points[0] = point(0, 1000);
    points[1] = point(1, 1032);
    expect_case("slope 32768", points, 1'b1, 1'b0, 2, 32767, 1000, 1);
    add_case(points);
    points = '0;
    points[0] = point(0, 1000);
    points[4] = point(1, 968);
    expect_case("slope -32768", points, 1'b1, 1'b0, 2, -32767, 1000, 1);
    add_case(points);
    points = '0;
    points[2] = point(0, 1000);
    points[3] = point(1, 1031);
    expect_case("slope 31744", points, 1'b1, 1'b0, 2, 31744, 1000, 0);
    add_case(points);
    points = '0;
    points[0] = point(700, 0);
    points[5] = point(703, 16383);
    expect_case("both saturated", points, 1'b1, 1'b0, 2, 32767, -32767, 1);
    add_case(points);
    points = '0;
    points[3] = point(700, 15502);
    points[6] = point(703, 15428);
    expect_case("intercept 32768.67", points, 1'b1, 1'b0, 2, -25258, 32767, 1, 0);
    add_case(points);
    points = '0;
    points[1] = point(700, 15967);
    points[7] = point(703, 15895);
    expect_case("intercept 32767", points, 1'b1, 1'b0, 2, -24576, 32767, 0, 0);
    add_case(points);
    points = '0;
    points[0] = point(700, 15734);
    points[7] = point(703, 15661);
    expect_case("intercept 32767.33", points, 1'b1, 1'b0, 2, -24917, 32767, 0, 1);
    add_case(points);
    points = '0;
    points[4] = point(-500, 0);
    points[5] = point(-499, 16000);
    expect_case("both saturated high", points, 1'b1, 1'b0, 2, 32767, 32767, 1);
    add_case(points);
    send_batch();
  endtask

  // TEST: RESET HANDSHAKE
  localparam logic [15:0] REFUSED_READBACK = 16'h9990;      // gap 1, copy B, word 100
  localparam logic [15:0] NEXT_READBACK = 16'hA1B0;         // gap 2, copy A, word 108
  localparam realtime RESET_WRITE_LEAD = 5.7;
  localparam realtime SHORT_RESET_LEAD = 8.4;

  int handshake_outcomes [3];
  bit link_lost = 1'b0;

  // Reset edges are moved a few ps off the edges of both clocks, so that no sample is a race.
  function automatic bit on_clock_edge(realtime since, int period_ps);
    realtime period;
    realtime high;
    realtime phase;

    period = period_ps / 1000.0;
    high = (period_ps / 2) / 1000.0;
    phase = since;
    while (phase < 0.0)
      phase += period;
    while (phase >= period)
      phase -= period;
    return phase < 0.004 || (phase > high - 0.004 && phase < high + 0.004) || phase > period - 0.004;
  endfunction

  function automatic realtime clear_of_clock_edges(realtime at);
    for (int attempt = 0; attempt < 20; attempt++) begin
      if (!on_clock_edge(at - core_edge_time, core_period_ps) && !on_clock_edge(at - apb_edge_time, apb_period_ps))
        return at;
      at += 0.007;
    end
    return at;
  endfunction

  task automatic core_reset_at(realtime at, realtime width);
    realtime end_time;

    at = clear_of_clock_edges(at);
    if (at > $realtime)
      #((at - $realtime) * 1ns);
    rst_core_n = 1'b0;
    reset_shadow();
    end_time = clear_of_clock_edges($realtime + width);
    #((end_time - $realtime) * 1ns);
    rst_core_n = 1'b1;
    core_reset_rise = $realtime;
  endtask

  function automatic realtime refusal_limit();
    return core_reset_rise + 4 * apb_period_ps / 1000.0 + 4 * core_period_ps / 1000.0;
  endfunction

  // Returns 1 ns after an APB edge. The core's first rising edge after the APB edge some cycles
  // ahead of it comes lead ns after that edge.
  task automatic align_core_edge(realtime lead, int ahead);
    realtime period;
    realtime offset;

    period = core_period_ps / 1000.0;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      @(posedge apb_clk);
      offset = core_edge_time - $realtime - ahead * apb_period_ps / 1000.0 - lead;
      while (offset < 0.0)
        offset += period;
      while (offset >= period)
        offset -= period;
      if (offset < 0.013 || offset > period - 0.013)
        break;
    end
    #1ns;
  endtask

  // A read of the previous register, after which the next access starts on the second APB edge
  task automatic follow_read(logic [15:0] previous, realtime lead);
    realtime first;
    int cycles;
    int measured;

    cycles = 6;
    for (int attempt = 0; attempt < 4; attempt++) begin
      align_core_edge(lead, cycles + 3);
      first = $realtime - 1.0 + apb_period_ps / 1000.0;
      expect_register(previous, shadow[int'(previous[5:2])]);
      measured = int'(($realtime - 1.0 - first) * 1000.0 / apb_period_ps);
      if (measured == cycles)
        break;
      cycles = measured;
    end
    @(posedge apb_clk);
    #1ns;
  endtask

  // An access with a core reset timed from its setup edge
  task automatic cut_access(logic write, logic [15:0] address, logic [31:0] data, realtime offset, realtime width);
    realtime setup_edge;

    fork
      apb_transfer(write, address, data);
      begin
        @(posedge apb_clk);
        setup_edge = $realtime;
        core_reset_at(setup_edge + offset, width);
      end
    join
    if (apb_start_time - setup_edge < 0.999 || apb_start_time - setup_edge > 1.001)
      fail("bench: a core reset was not timed from the setup edge of its access");
  endtask

  // Reads until served. A refusal is allowed only just after the last core reset.
  task automatic read_after_reset(logic [15:0] address, output logic [31:0] value, output bit served);
    value = '0;
    served = 1'b0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      apb_transfer(1'b0, address, '0);
      if (!apb_completed) begin
        fail($sformatf("%s after a core reset did not complete", access_name()));
        link_lost = 1'b1;
        return;
      end
      if (!apb_error) begin
        value = apb_read_data;
        served = 1'b1;
        return;
      end
      handshake_outcomes[2]++;
      if (apb_start_time > refusal_limit()) begin
        fail($sformatf("%s %0.1f ns after the core reset ended was refused", access_name(),
                       apb_start_time - core_reset_rise));
        return;
      end
    end
  endtask

  task automatic expect_after_reset(logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    bit served;

    read_after_reset(address, value, served);
    if (served && value !== expected)
      fail($sformatf("%s after a core reset returned %08h, expected %08h", access_name(), value, expected));
  endtask

  task automatic expect_word_after_reset(int gap, int copy, int word);
    expect_after_reset(cal_address_of(gap, copy, word), cal_image[gap][copy][word]);
  endtask

  // A refused write leaves the reset value. One answered normally took effect, unless the reset
  // began once the core could have taken it, which clears it again.
  task automatic check_cut_write(logic [15:0] address, logic [31:0] written, bit may_be_cleared);
    logic [31:0] value;
    bit refused;
    bit served;
    int index;

    if (!apb_completed) begin
      fail($sformatf("write of %08h to %04h cut by a core reset did not complete", written, address));
      link_lost = 1'b1;
      return;
    end
    refused = apb_error;
    handshake_outcomes[refused]++;
    index = int'(address[5:2]);
    read_after_reset(address, value, served);
    if (!served)
      return;
    if (refused && value !== register_reset(index))
      fail($sformatf("write of %08h to %04h refused across a core reset, the register reads %08h, not its reset value %08h",
                     written, address, value, register_reset(index)));
    else if (!refused && value !== (written & register_mask(index))
             && !(may_be_cleared && value === register_reset(index)))
      fail($sformatf("write of %08h to %04h served across a core reset, the register reads %08h", written, address,
                     value));
    if (value === (written & register_mask(index)))
      note_write(address, written);
  endtask

  task automatic check_cut_read(int gap, int copy, int word);
    if (!apb_completed) begin
      fail($sformatf("%s cut by a core reset did not complete", access_name()));
      link_lost = 1'b1;
      return;
    end
    handshake_outcomes[apb_error]++;
    if (!apb_error && apb_read_data !== cal_image[gap][copy][word])
      fail($sformatf("%s cut by a core reset returned %08h without pslverr, expected %08h", access_name(),
                     apb_read_data, cal_image[gap][copy][word]));
  endtask

  function automatic logic [31:0] fresh_value(logic [15:0] address);
    logic [31:0] value;
    int index;

    index = int'(address[5:2]);
    do
      value = 32'($urandom) & register_mask(index);
    while (value == '0 || value == register_reset(index) || value == shadow[index]);
    return value;
  endfunction

  task automatic report_outcomes(string name);
    $display("%s: %0d served, %0d refused; %0d later reads refused and repeated", name, handshake_outcomes[0],
             handshake_outcomes[1], handshake_outcomes[2]);
    handshake_outcomes = '{0, 0, 0};
  endtask

  task automatic recover_link();
    apb_clock_on = 1'b1;
    @(posedge apb_clk);
    apb_period_ps = 20000;
    pulse_apb_reset(60000);
    pulse_core_reset(60000);
    repeat (12) @(posedge apb_clk);
    #1ns;
    link_lost = 1'b0;
  endtask

  // ACCESS AFTER A REFUSED READBACK
  // The next access starts on the second APB edge after the refused one completes.
  task automatic handshake_readback();
    realtime starts [2] = '{22.0, 58.0};
    realtime leads [2] = '{0.6, 10.0};
    int outcomes [4];

    outcomes = '{0, 0, 0, 0};
    cal_write(1, 100, 32'hCDF9_1A20);
    cal_write(2, 108, 32'hAC5B_FD6A);
    for (int round = 0; round < 2; round++) begin
      repeat (4) @(posedge apb_clk);
      align_core_edge(leads[round], 1);
      cut_access(1'b0, REFUSED_READBACK, '0, starts[round], 3.7);
      check_cut_read(1, 1, 100);
      if (link_lost)
        return;
      outcomes[apb_error]++;
      @(posedge apb_clk);
      #1ns;
      if (round == 0)
        apb_transfer(1'b0, NEXT_READBACK, '0);
      else
        apb_transfer(1'b1, THRESHOLD, 32'h13A);
      if (!apb_completed) begin
        fail($sformatf("%s after a refused readback did not complete", access_name()));
        link_lost = 1'b1;
        return;
      end
      outcomes[2 + apb_error]++;
      if (apb_error && apb_start_time > refusal_limit())
        fail($sformatf("%s %0.1f ns after the core reset ended was refused", access_name(),
                       apb_start_time - core_reset_rise));
      else if (round == 0 && !apb_error && apb_read_data !== 32'hAC5B_FD6A)
        fail($sformatf("%s after a refused readback returned %08h, expected ac5bfd6a", access_name(), apb_read_data));
      if (round == 1)
        check_cut_write(THRESHOLD, 32'h13A, 1'b0);
    end
    $display("readback cut by a core reset: %0d served, %0d refused; access after it: %0d served, %0d refused",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    handshake_outcomes = '{0, 0, 0};
  endtask

  // WRITE REFUSED ACROSS A CORE RESET
  task automatic handshake_reset_write();
    longint vectors_before;
    bit refused;

    write_register(MIN_HITS, 32'h5);
    follow_read(CTRL, RESET_WRITE_LEAD);
    vectors_before = vectors_seen;
    cut_access(1'b1, CTRL, 32'h1, 42.0, 13.2);
    if (!apb_completed) begin
      fail("write of run = 1 cut by a core reset did not complete");
      link_lost = 1'b1;
      return;
    end
    refused = apb_error;
    handshake_outcomes[refused]++;
    if (refused) begin
      expect_after_reset(CTRL, 32'h0);
      expect_register(MIN_HITS, 32'h2);
      wait_cycles(2 * LATENCY_CYCLES);
      expect_register(STATUS, expected_status(1'b0, 1'b1));
      if (vectors_seen != vectors_before)
        fail($sformatf("%0d vectors after the write of run = 1 was refused", vectors_seen - vectors_before));
    end else begin
      start_armed = 1'b1;
      start_low = apb_start_cycle;
      start_ready = apb_end_cycle;
      note_write(CTRL, 32'h1);
      expect_after_reset(CTRL, 32'h1);
      wait_stream();
      run_off();
    end
    pulse_core_reset(40000);
    repeat (12) @(posedge apb_clk);

    write_register(CUT, 32'h1234);
    follow_read(CUT, RESET_WRITE_LEAD);
    cut_access(1'b1, CUT, 32'hA916, 42.0, 13.2);
    check_cut_write(CUT, 32'hA916, 1'b0);
    report_outcomes("write refused across a core reset");
  endtask

  // WRITE CUT BY A SHORT CORE RESET
  task automatic handshake_short_reset();
    realtime widths [3] = '{0.3, 6.0, 12.6};

    for (int round = 0; round < 3 && !link_lost; round++) begin
      write_register(CUT, 32'h0777);
      follow_read(CUT, SHORT_RESET_LEAD);
      cut_access(1'b1, CUT, 32'hB053, 20.75, widths[round]);
      check_cut_write(CUT, 32'hB053, 1'b0);
      repeat (4) @(posedge apb_clk);
    end
    report_outcomes("write cut by a short core reset");
  endtask

  // SWEEP OF RESET WIDTH AND START
  task automatic handshake_sweep();
    realtime widths [8] = '{0.3, 1.0, 3.7, 6.0, 9.0, 12.6, 13.2, 15.0};
    logic [15:0] targets [4] = '{CUT, THRESHOLD, MIN_HITS, VSCALE};
    int idle_cycles [3] = '{0, 1, 3};
    logic [15:0] address;
    logic [31:0] written;
    int point;
    int gap;

    // With no, one or three idle cycles after the previous access, the write is loaded on the
    // third, second or first edge after its setup edge.
    for (int width = 0; width < 8; width++)
      for (int step = 0; step <= 160; step++) begin
        point = 161 * width + step;
        address = targets[point % 4];
        written = fresh_value(address);
        repeat (idle_cycles[point % 3]) @(posedge apb_clk);
        if (idle_cycles[point % 3] > 0)
          #1ns;
        cut_access(1'b1, address, written, 0.005 + 0.25 * step, widths[width]);
        check_cut_write(address, written, 1'b0);
        gap = point % 4;
        if (!link_lost)
          expect_word_after_reset(gap, (point / 4) % 2, region_first[gap] + point % region_words);
        if (link_lost)
          return;
      end
    report_outcomes("write cut by a core reset in its first two APB cycles");
  endtask

  // CORE RESET AT 25 MHZ APB
  task automatic handshake_slow_clock();
    realtime widths [6] = '{0.3, 1.0, 3.7, 6.0, 9.0, 12.6};
    logic [15:0] address;
    logic [31:0] written;
    realtime offset;
    int point;
    int gap;
    int copy;
    int word;

    @(posedge apb_clk);
    apb_period_ps = 40000;
    repeat (4) @(posedge apb_clk);
    #1ns;
    for (int width = 0; width < 6; width++)
      for (int step = 0; step < 32; step++) begin
        point = 32 * width + step;
        offset = 0.005 + 7.3 * step;
        gap = point % 4;
        copy = (point / 4) % 2;
        word = region_first[gap] + point % region_words;
        if (point % 2 == 0) begin
          address = (point % 4 == 0) ? CUT : THRESHOLD;
          written = fresh_value(address);
          cut_access(1'b1, address, written, offset, widths[width]);
          check_cut_write(address, written, offset > 2.0 * apb_period_ps / 1000.0);
        end else begin
          cut_access(1'b0, cal_address_of(gap, copy, word), '0, offset, widths[width]);
          check_cut_read(gap, copy, word);
        end
        if (!link_lost)
          expect_word_after_reset((gap + 1) % 4, 1 - copy, region_first[(gap + 1) % 4] + point % region_words);
        if (link_lost)
          return;
      end
    @(posedge apb_clk);
    apb_period_ps = 20000;
    repeat (4) @(posedge apb_clk);
    #1ns;
    report_outcomes("core reset during an access at 25 MHz");
  endtask

  // CORE RESET WHILE THE APB CLOCK IS STOPPED
  // The clock stops after the edge that raises the request, or one or two edges later, and the
  // reset comes and goes before it runs again.
  task automatic handshake_stopped_clock();
    realtime widths [4] = '{0.3, 6.0, 13.2, 60.0};
    logic [15:0] address;
    logic [31:0] written;
    int point;
    int gap;
    int copy;
    int word;

    for (int width = 0; width < 4; width++)
      for (int stop = 0; stop < 3; stop++)
        for (int pause = 0; pause < 2; pause++) begin
          point = 6 * width + 2 * stop + pause;
          gap = point % 4;
          copy = (point / 4) % 2;
          word = region_first[gap] + point % region_words;
          address = (point % 4 == 0) ? CUT : THRESHOLD;
          written = fresh_value(address);
          repeat (4) @(posedge apb_clk);
          #1ns;
          fork
            begin
              if (point % 2 == 0)
                apb_transfer(1'b1, address, written);
              else
                apb_transfer(1'b0, cal_address_of(gap, copy, word), '0);
            end
            begin
              @(posedge apb_clk);
              repeat (2 + stop) @(posedge apb_clk);
              #2ns;
              apb_clock_on = 1'b0;
              #((apb_period_ps + 3000 + 17000 * pause) * 1ps);
              core_reset_at($realtime, widths[width]);
              #150ns;
              apb_clock_on = 1'b1;
            end
          join
          if (point % 2 == 0)
            check_cut_write(address, written, 1'b1);
          else
            check_cut_read(gap, copy, word);
          if (!link_lost)
            expect_word_after_reset((gap + 2) % 4, copy, region_first[(gap + 2) % 4] + point % region_words);
          if (link_lost)
            return;
        end
    report_outcomes("core reset while the APB clock is stopped in an access");
  endtask

  task automatic test_reset_handshake();
    string parts [6] = '{"readback", "reset_write", "short_reset", "sweep", "slow_clock", "stopped_clock"};
    string part;
    bit chosen;

    if (!$value$plusargs("part=%s", part))
      part = "all";
    chosen = 1'b0;
    handshake_outcomes = '{0, 0, 0};
    for (int index = 0; index < 6; index++) begin
      if (part != "all" && part != parts[index])
        continue;
      chosen = 1'b1;
      case (index)
        0: handshake_readback();
        1: handshake_reset_write();
        2: handshake_short_reset();
        3: handshake_sweep();
        4: handshake_slow_clock();
        default: handshake_stopped_clock();
      endcase
      if (link_lost)
        recover_link();
    end
    if (!chosen)
      fail($sformatf("unknown part %s", part));
    expect_settings();
    for (int gap = 0; gap < 4; gap++)
      cal_expect(gap, region_first[gap] + 3);
  endtask

  task automatic main();
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    start_up();
    if (test != "workload" && test != "drop" && test != "edges") begin
      region_words = 8;
      load_regions(1'b1);
    end
    case (test)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "cal_reset": test_cal_reset();
      "phase": test_phase();
      "drop": test_drop();
      "parity": test_parity();
      "access": test_access();
      "edges": test_edges();
      "reset_handshake": test_reset_handshake();
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (max_latency > 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    finish_run();
  endtask

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("report_limit=%d", report_limit));
    main();
  end

endmodule
