// Meiningen-TXHM top-level testbench

`timescale 1ns/1ps

module txhm_top_tb;

  localparam int CAPTURE_LINES = 16384;
  localparam int VARIANT_LINES = 1024;
  localparam int RECORD_LINES = 4096;
  localparam logic [63:0] MISSING = 64'hdead_beef_0bad_f00d;
  localparam int PLAN_LINES = 4096;
  // Keep PHASES a power of two. Verilator 5.046 returned zeros from the
  // queues of expected results when the bench was built with three.
  localparam int PHASES = 4;
  localparam int VISITS = 40;
  localparam int ELEMENT_LIMIT = 16000;
  localparam int ELEMENT_SLACK = 600;
  localparam real SMP_PERIOD = 2.034505;
  localparam real OVERRUN_PERIOD = 0.6;
  localparam real BURST_PERIOD = 0.3;
  localparam int BURST_BEATS = 15;
  localparam int BURST_GAP = 10;
  localparam int BURST_TAIL = 8;
  localparam int BURST_FIRST = 8;
  localparam int BURST_STRIDE = 25;
  localparam int BURST_COUNT = 16;
  localparam int BURST_LAST = 512 - BURST_BEATS;
  localparam real PCLK_PERIOD = 10.0;
  localparam real EDGE_MARGIN = 0.06;
  localparam int RESET_STEPS = 12;
  localparam int RESET_FIRST = -30;
  localparam int RESET_STRIDE = 3;
  localparam int RELEASE_STEPS = 12;
  localparam int RELEASE_FIRST = -15;
  localparam int RELEASE_STRIDE = 3;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_MASK_LO = 12'h008;
  localparam logic [11:0] REG_MASK_HI = 12'h00c;
  localparam logic [11:0] REG_MU_SHIFT = 12'h010;
  localparam logic [11:0] REG_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_STATUS = 12'h018;
  localparam logic [11:0] REG_DROPS = 12'h01c;
  localparam logic [11:0] REG_CAP_FAILS = 12'h020;
  localparam logic [11:0] REG_ELEM_CYCLES = 12'h024;
  localparam logic [11:0] REG_DONE = 12'h028;
  localparam logic [11:0] REG_FLAGS_LO = 12'h02c;
  localparam logic [11:0] REG_FLAGS_HI = 12'h030;
  localparam logic [11:0] REG_MEM_SEL = 12'h040;
  localparam logic [11:0] REG_MEM_DATA0 = 12'h044;

  // plan line types and visit modes (model/gen_cases.py)
  localparam logic [7:0] LINE_CONFIG = 8'h01;
  localparam logic [7:0] LINE_MASK_LO = 8'h02;
  localparam logic [7:0] LINE_MASK_HI = 8'h03;
  localparam logic [7:0] LINE_VISIT = 8'h10;
  localparam logic [7:0] LINE_RESULT = 8'h20;
  localparam logic [7:0] LINE_COUNTERS = 8'h30;
  localparam logic [7:0] LINE_FLAGS_LO = 8'h31;
  localparam logic [7:0] LINE_FLAGS_HI = 8'h32;
  localparam logic [7:0] LINE_END = 8'hff;
  localparam int MODE_NORMAL = 0;
  localparam int MODE_TIMEOUT = 1;
  localparam int MODE_STOP = 2;
  localparam int MODE_UNSETTLE = 3;
  localparam int MODE_SWITCH = 4;
  localparam int MODE_OVERRUN = 5;
  localparam int MODE_BAD_FIRST = 6;
  localparam int MODE_QUIET = 7;
  localparam int MODE_FULL = 8;
  localparam int KIND_EXACT = 0;
  localparam int KIND_LOOSE = 1;
  localparam int KIND_SEQUENCE = 2;
  localparam int KIND_OWN = 3;

  // sample resets met by a failed capture
  localparam int OWN_ELEMENT = 3;
  localparam int PACER_ELEMENT = 19;
  localparam int OWN_WINDOW = 1500;
  localparam int OUTCOME_NONE = 0;
  localparam int OUTCOME_ABORTED = 1;
  localparam int OUTCOME_REPORTED = 2;

  // source states
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_SETTLE = 1;
  localparam int SOURCE_STREAM = 2;
  localparam int SOURCE_AFTER = 3;

  // scheduler order tracking
  localparam int ORDER_UNKNOWN = 0;
  localparam int ORDER_FROM_START = 1;
  localparam int ORDER_AFTER = 2;

  // ports
  logic        clk_core;
  logic        clk_smp;
  logic        pclk;
  logic        rst_core_n;
  logic        rst_smp_n;
  logic        rst_apb_n;
  logic        smp_tvalid;
  logic [63:0] smp_tdata;
  logic [7:0]  smp_tuser;
  logic [5:0]  sw_sel;
  logic        sw_strobe;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready;
  logic        res_alarm;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode;
  logic        scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  txhm_top dut (
    .clk_core    (clk_core),
    .clk_smp     (clk_smp),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .rst_smp_n   (rst_smp_n),
    .rst_apb_n   (rst_apb_n),
    .smp_tvalid  (smp_tvalid),
    .smp_tdata   (smp_tdata),
    .smp_tuser   (smp_tuser),
    .sw_sel      (sw_sel),
    .sw_strobe   (sw_strobe),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready),
    .res_alarm   (res_alarm),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // test vectors
  logic [63:0] captures [CAPTURE_LINES];
  logic [63:0] variants [VARIANT_LINES];
  logic [63:0] records [RECORD_LINES];
  logic [63:0] plan [PLAN_LINES];

  // run description
  int          phase_sweeps [PHASES];
  logic [15:0] phase_threshold [PHASES];
  int          phase_consumer [PHASES];
  int          phase_loose [PHASES];
  int          phase_release [PHASES];
  logic [63:0] phase_mask [PHASES];
  logic [31:0] phase_done [PHASES];
  logic [31:0] phase_fails [PHASES];
  logic [31:0] phase_drops [PHASES];
  logic [63:0] phase_flags [PHASES];
  int          visit_variant [PHASES][64][VISITS];
  int          visit_mode [PHASES][64][VISITS];
  logic [63:0] expected [PHASES * 64][$];
  logic [63:0] expected_order [$];
  int          phase_count;

  // bench state
  string       test_name;
  real         core_edge_time;
  real         smp_edge_time;
  real         pclk_edge_time;
  real         period_ns;
  real         smp_half;
  int          errors;
  int          protocol_errors [16];
  longint unsigned seed;
  longint unsigned rng_state;
  int          phase;
  int          judge;
  longint unsigned core_cycle;
  longint unsigned smp_cycle;

  // sample source
  int          source_state;
  int          source_element;
  int          source_variant;
  int          source_mode;
  int          source_sample;
  int          source_settle;
  int          source_visit [64];
  int          visits_started;
  logic        strobe_seen;
  logic [5:0]  select_seen;
  logic        strobe_previous;
  logic [5:0]  select_previous;
  logic        strobe_since_reset;
  int          stale_beats;
  int          order_state;
  logic        order_repeat;
  logic [63:0] mask_now;
  int          last_selected;
  int          smp_quiet;
  logic        source_after_reset;
  real         strobe_time [64];
  real         last_sample_time [64];
  int          source_rewinds;
  logic        source_bursts;
  int          burst_gap;
  int          burst_left;
  int          fast_left;
  int          bursts_sent;
  int          burst_captures;
  int          reference_scale;

  // captures that the reset tests script themselves
  logic        own_trial;
  int          sweep_kind;
  logic        own_hold;
  int          own_variant;
  int          own_first_mode;
  int          own_repeat_mode;
  int          own_strobes [64];
  int          own_failed [64];
  int          own_good [64];
  int          own_count [64];
  logic        own_last_failed [64];
  real         own_reference;
  logic        own_reference_set;
  real         core_period;

  // captures of one variant under several MU_SHIFT values, judged against each other
  logic        shift_trial;
  int          trial_variant;
  logic [255:0] trial_records [$];

  // results consumer and scoreboard
  int          consumer_mode;
  logic        hold_ready;
  int          pause_left;
  logic [63:0] beats [4];
  int          beat_count;
  logic        valid_previous;
  logic        ready_previous;
  logic [63:0] data_previous;
  int          core_reset_cycles;
  int          results_seen;
  int          results_since_reset;
  int          bench_count [64];
  logic [63:0] flag_known;
  real         first_beat_time;
  logic        first_beat_armed;
  real         cycle_bound;
  logic        alarm_quiet;
  int          planned_mode [64];
  logic [63:0] captured;
  real         result_latency [64];

  // memory views
  logic [255:0] state_value [64];
  logic        state_known [64];
  logic [255:0] state_pending [64];
  logic        state_waiting [64];
  logic [127:0] trend_value [64][16];
  logic        trend_known [64][16];
  logic [127:0] trend_pending [64];
  int          trend_pending_slot [64];
  int          memory_checks;

  // APB
  logic        apb_busy;
  int          apb_waits;
  int          apb_quiet;
  int          apb_reset_edges;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
    core_period = period_ns;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_smp = 1'b0;
    smp_half = SMP_PERIOD / 2.0;
    #0.31;
    forever #(smp_half) clk_smp = ~clk_smp;
  end

  initial begin
    pclk = 1'b0;
    #1.73;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // last edge of each clock, so that resets change away from every edge
  always @(posedge clk_core or negedge clk_core) core_edge_time = $realtime;
  always @(posedge clk_smp or negedge clk_smp) smp_edge_time = $realtime;
  always @(posedge pclk or negedge pclk) pclk_edge_time = $realtime;

  function automatic logic near_edge(input real last, input real half);
    return $realtime - last < EDGE_MARGIN || last + half - $realtime < EDGE_MARGIN;
  endfunction

  task automatic away_from_edges();
    while (near_edge(core_edge_time, period_ns / 2.0) || near_edge(smp_edge_time, smp_half) ||
           near_edge(pclk_edge_time, PCLK_PERIOD / 2.0)) begin
      #(0.01);
    end
  endtask

  // watchdog
  initial begin
    #3ms;
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $finish;
  end

  // report a mismatch
  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (errors > 60) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // report a per-cycle protocol violation, printing only its first instances
  task automatic protocol_fail(input int check, input string text);
    protocol_errors[check]++;
    if (protocol_errors[check] <= 3) begin
      fail(text);
    end else begin
      errors++;
    end
    if (protocol_errors[check] == 4) $display("(further violations of this check are counted only)");
  endtask

  // draw from the bench's own generator
  function automatic int unsigned draw(input int unsigned range);
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return int'(rng_state % longint'(range));
  endfunction

  function automatic logic [15:0] saturate16(input longint value);
    if (value > 32767) return 16'h7fff;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // move a sample in the I/Q plane as the vector generator does
  function automatic logic [31:0] move_sample(input logic [31:0] sample, input logic [2:0] transform,
                                              input int scale);
    longint i_value;
    longint q_value;
    longint swap_value;
    i_value = longint'($signed(sample[15:0]));
    q_value = longint'($signed(sample[31:16]));
    if (transform[0]) i_value = longint'($signed(saturate16(-i_value)));
    if (transform[1]) q_value = longint'($signed(saturate16(-q_value)));
    if (transform[2]) begin
      swap_value = i_value;
      i_value = q_value;
      q_value = swap_value;
    end
    if (scale != 4096) begin
      i_value = longint'($signed(saturate16((i_value * scale) >>> 12)));
      q_value = longint'($signed(saturate16((q_value * scale) >>> 12)));
    end
    return {q_value[15:0], i_value[15:0]};
  endfunction

  // beat n of a variant on the sample port
  function automatic logic [63:0] variant_beat(input int variant, input int n);
    int capture;
    int rotation;
    int shift;
    logic [63:0] ref_beat;
    logic [63:0] obs_beat;
    capture = int'(variants[variant][15:0]);
    rotation = int'(variants[variant][24:16]);
    shift = int'(variants[variant][63:56]);
    ref_beat = captures[capture * 512 + ((n + rotation) % 512)];
    obs_beat = captures[capture * 512 + ((n + rotation + 512 - shift) % 512)];
    return {move_sample(obs_beat[63:32], variants[variant][27:25], int'(variants[variant][47:32])),
            move_sample(ref_beat[31:0], variants[variant][27:25], 4096)};
  endfunction

  // record of a variant as the results port sends it
  function automatic logic [255:0] result_record(input int variant, input int element, input logic flag,
                                                 input int count);
    logic [255:0] value;
    for (int word = 0; word < 4; word++) value[64 * word +: 64] = records[variant * 4 + word];
    value[5:0] = 6'(element);
    value[6] = flag;
    value[12:8] = 5'(count);
    return value;
  endfunction

  function automatic logic [255:0] failed_record(input int element, input logic flag, input int count);
    logic [255:0] value;
    value = '0;
    value[5:0] = 6'(element);
    value[6] = flag;
    value[7] = 1'b1;
    value[12:8] = 5'(count);
    return value;
  endfunction

  function automatic logic [127:0] snapshot(input logic [255:0] value);
    return {value[159:144], value[191:160], value[207:192], value[127:64]};
  endfunction

  // Every phase streams at its stated rate, so an element takes at least
  // the correlation passes plus 4M clk_core cycles each for fit and residual.
  function automatic int streaming_cycles(input logic [63:0] word0);
    return (txhm_pkg::MAX_LAG / txhm_pkg::LAGS_PER_CYCLE) * 512 + 8 * (512 - int'(word0[21:16]));
  endfunction

  function automatic int next_count(input int count);
    return count == 31 ? 16 : count + 1;
  endfunction

  // read the plan of one run
  task automatic load_plan(input string name);
    string path;
    logic [63:0] entry;
    int line_phase;
    int element;
    int visit;
    path = $sformatf("tests/cases/top_%s.hex", name);
    for (int n = 0; n < PLAN_LINES; n++) plan[n] = {LINE_END, 56'h0};
    $readmemh(path, plan);
    for (int p = 0; p < PHASES; p++) begin
      phase_sweeps[p] = 0;
      phase_threshold[p] = 16'h0200;
      phase_consumer[p] = 0;
      phase_loose[p] = 0;
      phase_release[p] = 0;
      phase_mask[p] = '0;
      phase_done[p] = 0;
      phase_fails[p] = 0;
      phase_drops[p] = 0;
      phase_flags[p] = '0;
      for (int e = 0; e < 64; e++) begin
        for (int v = 0; v < VISITS; v++) begin
          visit_variant[p][e][v] = -1;
          visit_mode[p][e][v] = MODE_NORMAL;
        end
      end
    end
    phase_count = 0;
    for (int n = 0; n < PLAN_LINES && plan[n][63:56] != LINE_END; n++) begin
      entry = plan[n];
      line_phase = int'(entry[7:0]);
      if (line_phase >= PHASES) begin
        fail($sformatf("%s line %0d: phase %0d out of range", path, n, line_phase));
        continue;
      end
      case (entry[63:56])
        LINE_CONFIG: begin
          phase_sweeps[line_phase] = int'(entry[15:8]);
          phase_threshold[line_phase] = entry[31:16];
          phase_consumer[line_phase] = int'(entry[39:32]);
          phase_loose[line_phase] = int'(entry[47:40]);
          phase_release[line_phase] = int'(entry[55:48]);
          if (line_phase + 1 > phase_count) phase_count = line_phase + 1;
        end
        LINE_MASK_LO: phase_mask[line_phase][31:0] = entry[39:8];
        LINE_MASK_HI: phase_mask[line_phase][63:32] = entry[39:8];
        LINE_VISIT: begin
          element = int'(entry[13:8]);
          visit = int'(entry[23:16]);
          visit_variant[line_phase][element][visit] = int'(entry[47:32]);
          visit_mode[line_phase][element][visit] = int'(entry[27:24]);
        end
        LINE_RESULT: begin
          expected[line_phase * 64 + int'(entry[13:8])].push_back(entry);
          expected_order.push_back(entry);
        end
        LINE_COUNTERS: begin
          phase_done[line_phase] = {16'h0, entry[23:8]};
          phase_fails[line_phase] = {16'h0, entry[39:24]};
          phase_drops[line_phase] = {16'h0, entry[55:40]};
        end
        LINE_FLAGS_LO: phase_flags[line_phase][31:0] = entry[39:8];
        LINE_FLAGS_HI: phase_flags[line_phase][63:32] = entry[39:8];
        default: fail($sformatf("%s line %0d: unknown type %h", path, n, entry[63:56]));
      endcase
    end
    if (phase_count == 0) begin
      $display("BENCH FAIL: no plan in %s", path);
      $finish;
    end
  endtask

  // captures planned for the first sweeps of a phase
  function automatic int planned_visits(input int p, input int sweeps);
    int total;
    total = 0;
    for (int e = 0; e < 64; e++) begin
      if (phase_mask[p][e]) total += sweeps;
    end
    return total;
  endfunction

  // sample source and switch checks

  // Sample the switch outputs mid-cycle. The DUT's clk_smp logic sits
  // behind a clock mux, so its outputs may already move in the edge's time
  // step; the source acts on these copies at the next edge.
  always @(negedge clk_smp) begin
    strobe_seen = sw_strobe;
    select_seen = sw_sel;

    // put a stale matching beat in some strobe cycles, which must be ignored
    if (judge && smp_quiet >= 6 && rst_smp_n === 1'b1 && rst_core_n === 1'b1 && sw_strobe === 1'b1 &&
        draw(2) == 0) begin
      smp_tvalid <= 1'b1;
      smp_tdata <= {draw(32'hffffffff), draw(32'hffffffff)};
      smp_tuser <= {1'b0, 1'b1, sw_sel};
      stale_beats++;
    end
  end

  always @(posedge clk_smp) begin
    logic [63:0] beat;
    logic        valid;
    logic        settled;
    logic [5:0]  element;
    int          variant;

    smp_cycle <= smp_cycle + 1;

    // fall back to the specified rate a few cycles after a burst
    if (fast_left > 0) begin
      fast_left--;
      if (fast_left == 0) smp_half = SMP_PERIOD / 2.0;
    end

    if (rst_smp_n !== 1'b1 || rst_core_n !== 1'b1) begin
      smp_quiet <= 0;
      strobe_since_reset <= 1'b0;
    end else if (smp_quiet < 8) begin
      smp_quiet <= smp_quiet + 1;
    end

    // switch select protocol
    if (judge && smp_quiet >= 6 && rst_smp_n === 1'b1 && rst_core_n === 1'b1) begin
      if ($isunknown(strobe_seen) || $isunknown(select_seen)) protocol_fail(0, "unknown sw_strobe or sw_sel");
      if (strobe_seen === 1'b1 && strobe_previous === 1'b1) protocol_fail(1, "sw_strobe high for two cycles");
      if (select_seen !== select_previous && strobe_seen !== 1'b1) protocol_fail(2, "sw_sel changed without sw_strobe");
      if (!strobe_since_reset && strobe_seen !== 1'b1 && select_seen !== 6'd0) protocol_fail(10, "sw_sel not 0 after reset");
      if (strobe_seen === 1'b1) strobe_since_reset <= 1'b1;
    end
    strobe_previous <= strobe_seen;
    select_previous <= select_seen;

    // a core reset starts the scheduler again from visit 0, and a sample
    // reset may repeat the element that it cut
    if (rst_core_n !== 1'b1) begin
      order_state = ORDER_FROM_START;
      mask_now = '1;
    end
    if (rst_smp_n !== 1'b1) order_repeat = 1'b1;

    // abort the stream when the capture path is reset
    if (rst_core_n !== 1'b1 && source_state != SOURCE_IDLE) begin
      source_state = SOURCE_IDLE;
    end else if (rst_smp_n !== 1'b1 && (source_state == SOURCE_SETTLE || source_state == SOURCE_STREAM)) begin
      source_visit[source_element] = source_visit[source_element] - 1;
      visits_started = visits_started - 1;
      source_rewinds++;
      source_after_reset = 1'b1;
      $display("sample reset aborts element %0d at sample %0d", source_element, source_sample);
      source_state = SOURCE_IDLE;
    end else if (rst_smp_n !== 1'b1) begin
      source_after_reset = 1'b1;
    end

    // new selection
    if (judge && smp_quiet >= 6 && rst_smp_n === 1'b1 && rst_core_n === 1'b1 && strobe_seen === 1'b1) begin
      start_visit(int'(select_seen));
    end

    // next beat
    valid = 1'b1;
    settled = 1'b0;
    element = 6'(draw(64));
    beat = {draw(32'hffffffff), draw(32'hffffffff)};
    case (source_state)
      SOURCE_SETTLE: begin
        element = source_settle > 2 ? 6'(source_element) ^ 6'h01 : 6'(source_element);
        settled = source_settle > 2;
        if (source_settle > 0) begin
          source_settle--;
        end else if (source_mode != MODE_TIMEOUT && !(own_trial && own_hold && source_element == PACER_ELEMENT)) begin
          source_state = SOURCE_STREAM;
        end
      end
      SOURCE_STREAM: begin
        valid = source_mode == MODE_OVERRUN || source_mode == MODE_FULL || source_mode == MODE_BAD_FIRST ||
                draw(100) < 85;
        if (source_mode == MODE_QUIET) valid = source_sample == 0;
        element = 6'(source_element);
        settled = 1'b1;

        // A burst capture sends 15 beats back to back at the burst rate,
        // between a quiet gap at the specified rate and a quiet tail at the
        // burst rate. The gap empties the FIFO, so a burst leaves up to 15
        // beats in it but never fills it.
        if (source_bursts) begin
          if (fast_left > 0) begin
            valid = 1'b0;
          end else if (burst_gap > 0) begin
            valid = 1'b0;
            burst_gap--;
            if (burst_gap == 0) begin
              burst_left = BURST_BEATS;
              smp_half = BURST_PERIOD / 2.0;
              fast_left = 0;
            end
          end else if (burst_left > 0) begin
            valid = 1'b1;
            burst_left--;
            if (burst_left == 0) begin
              fast_left = BURST_TAIL;
              bursts_sent++;
            end
          end else if (burst_start(source_sample)) begin
            valid = 1'b0;
            burst_gap = BURST_GAP - 1;
          end
        end
        if (valid) begin
          beat = variant_beat(source_variant, source_sample);
          if (reference_scale != 4096) beat[31:0] = move_sample(beat[31:0], 3'b000, reference_scale);
          if (source_mode == MODE_STOP && source_sample >= 300) valid = 1'b0;
          if (source_mode == MODE_UNSETTLE && source_sample == 200) settled = 1'b0;
          if (source_mode == MODE_SWITCH && source_sample >= 250 && source_sample < 254) begin
            element = element ^ 6'h01;
          end

          // mark the edge that registers the beat of a trial's reference
          if (source_mode == MODE_BAD_FIRST && source_sample == 1) begin
            element = element ^ 6'h01;
            mark_reference(2.0 * smp_half);
          end
          if (source_mode == MODE_FULL && source_sample == 0) mark_reference(2.0 * smp_half);
          if (valid) begin
            if (source_sample == 511) begin
              last_sample_time[source_element] = $realtime;
              source_state = SOURCE_AFTER;
            end
            source_sample++;
          end
        end
      end
      SOURCE_AFTER: begin
        valid = draw(100) < 85;
        element = 6'(source_element);
        settled = 1'b1;
      end
      default: begin
        valid = draw(100) < 70;
        settled = 1'b0;
        // a matching beat right after a sample reset must be ignored
        if (source_after_reset && rst_smp_n === 1'b1) begin
          valid = 1'b1;
          settled = 1'b1;
          element = 6'(source_element);
          source_after_reset = 1'b0;
        end
      end
    endcase

    // drive the beat a quarter period after the edge
    smp_tvalid <= #(smp_half / 2.0) valid;
    smp_tdata <= #(smp_half / 2.0) beat;
    smp_tuser <= #(smp_half / 2.0) {draw(2) == 0, settled, element};
  end

  // time of the reference edge of the first capture in a trial
  task automatic mark_reference(input real delay);
    if (source_element == OWN_ELEMENT && own_strobes[source_element] == 1 && !own_reference_set) begin
      own_reference = $realtime + delay;
      own_reference_set = 1'b1;
    end
  endtask

  // visit order of the scheduler
  function automatic int visit_of(input int element);
    return 4 * (element % 16) + element / 16;
  endfunction

  function automatic int next_enabled(input int visit);
    int element;
    for (int step = 1; step <= 64; step++) begin
      element = 16 * ((visit + step) % 4) + ((visit + step) % 64) / 4;
      if (mask_now[element]) return element;
    end
    return -1;
  endfunction

  // Burst starts step through every FIFO address, so that some burst
  // begins at each pointer value. The last burst ends with sample 511.
  function automatic logic burst_start(input int sample);
    if (sample == BURST_LAST) return 1'b1;
    return sample >= BURST_FIRST && (sample - BURST_FIRST) % BURST_STRIDE == 0 &&
           (sample - BURST_FIRST) / BURST_STRIDE < BURST_COUNT;
  endfunction

  // take the plan entry of a new selection
  task automatic start_visit(input int element);
    int visit;
    int want;

    // scheduler order over the enabled elements, resuming after a RUN clear
    if (order_state != ORDER_UNKNOWN) begin
      want = next_enabled(order_state == ORDER_FROM_START ? -1 : visit_of(last_selected));
      if (element != want && !(order_repeat && element == last_selected)) begin
        fail($sformatf("selection of element %0d, expected element %0d after %s", element, want,
                       order_state == ORDER_FROM_START ? "a core reset" : $sformatf("element %0d", last_selected)));
      end
    end
    order_state = ORDER_AFTER;
    order_repeat = 1'b0;
    last_selected = element;

    visit = phase_loose[phase] == KIND_LOOSE ? 0 : source_visit[element];
    if (source_state == SOURCE_SETTLE || source_state == SOURCE_STREAM) begin
      if (source_mode == MODE_NORMAL) begin
        fail($sformatf("new selection %0d while element %0d is at sample %0d", element, source_element,
                       source_sample));
      end
    end
    if (own_trial) begin
      own_strobes[element]++;
      source_element = element;
      source_variant = own_variant;
      source_mode = own_strobes[element] == 1 ? own_first_mode : own_repeat_mode;
      if (element == PACER_ELEMENT) source_mode = MODE_BAD_FIRST;
      smp_half = SMP_PERIOD / 2.0;
      source_bursts = 1'b0;
      fast_left = 0;
      source_sample = 0;
      source_settle = 3 + int'(draw(6));
      source_state = SOURCE_SETTLE;
      source_visit[element]++;
      visits_started++;
      strobe_time[element] = $realtime;
      planned_mode[element] = source_mode;
      captured[element] = 1'b1;

      // the capture window of a quiet capture closes 4,097 edges after the strobe cycle
      if (source_mode == MODE_QUIET) mark_reference(4097.0 * SMP_PERIOD);
      $display("capture %0d of element %0d in this trial, mode %0d", own_strobes[element], element, source_mode);
      return;
    end
    if (shift_trial) begin
      source_element = element;
      source_variant = trial_variant;
      source_mode = MODE_NORMAL;
      smp_half = SMP_PERIOD / 2.0;
      source_bursts = 1'b0;
      source_sample = 0;
      source_settle = 3 + int'(draw(6));
      source_state = SOURCE_SETTLE;
      source_visit[element]++;
      visits_started++;
      strobe_time[element] = $realtime;
      planned_mode[element] = MODE_NORMAL;
      captured[element] = 1'b1;
      $display("trial capture of element %0d, variant %0d, reference scaled by %0d/4096", element, trial_variant,
               reference_scale);
      return;
    end
    if (visit >= VISITS || visit_variant[phase][element][visit] < 0) begin
      fail($sformatf("capture of element %0d visit %0d is not in the plan", element, source_visit[element]));
      source_state = SOURCE_IDLE;
      source_visit[element]++;
      visits_started++;
      return;
    end
    source_element = element;
    source_variant = visit_variant[phase][element][visit];
    source_mode = visit_mode[phase][element][visit];

    // Only an overrun capture, and the bursts of the overrun run's other
    // captures, run clk_smp faster than clk_core can drain the capture FIFO.
    // The specified clocks never fill it and never leave beats in it.
    smp_half = (source_mode == MODE_OVERRUN ? OVERRUN_PERIOD : SMP_PERIOD) / 2.0;
    source_bursts = test_name == "overrun" && source_mode == MODE_NORMAL;
    burst_gap = 0;
    burst_left = 0;
    fast_left = 0;
    if (source_bursts) burst_captures++;
    source_sample = 0;
    source_settle = 3 + int'(draw(6));
    source_state = SOURCE_SETTLE;
    source_visit[element]++;
    visits_started++;
    strobe_time[element] = $realtime;
    $display("capture of element %0d, visit %0d, variant %0d, mode %0d", element, visit, source_variant, source_mode);
    if (!phase_loose[phase] && phase_consumer[phase] != 1 && expected[phase * 64 + element].size() > 0) begin
      if (expected[phase * 64 + element][0][14]) alarm_quiet = 1'b0;
    end
    planned_mode[element] = source_mode;
    captured[element] = 1'b1;
    if (source_mode == MODE_NORMAL) begin
      state_pending[element] = result_record(source_variant, element, 1'b0, 0);
      state_waiting[element] = 1'b1;
      trend_pending[element] = snapshot(state_pending[element]);
      trend_pending_slot[element] = (next_count(bench_count[element]) - 1) % 16;
    end
  endtask

  // results consumer and scoreboard

  // judge each clk_core cycle mid-cycle, when the outputs and res_ready are settled
  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_core_n !== 1'b1) begin
      if (core_reset_cycles >= 2 && judge && res_valid !== 1'b0) protocol_fail(3, "res_valid high while rst_core_n is low");
      captured = '0;
      core_reset_cycles <= core_reset_cycles + 1;
      beat_count = 0;
      first_beat_armed = 1'b0;
      valid_previous <= 1'b0;
    end else begin
      core_reset_cycles <= 0;
      if (judge) begin
        if ($isunknown(res_valid) || $isunknown(res_alarm)) protocol_fail(4, "unknown res_valid or res_alarm");
        if (valid_previous && !ready_previous) begin
          if (res_valid !== 1'b1 || res_data !== data_previous) protocol_fail(5, "result beat changed while res_ready was low");
        end
        if (alarm_quiet && res_alarm !== 1'b0) protocol_fail(6, "res_alarm high before any flag was earned");
        if (beat_count > 0 && res_valid !== 1'b1) protocol_fail(11, "gap in res_valid inside a result");
        if (res_valid === 1'b1 && beat_count == 0 && !first_beat_armed) begin
          first_beat_time = $realtime;
          first_beat_armed = 1'b1;
        end
        if (res_valid === 1'b1 && res_ready === 1'b1) begin
          if ($isunknown(res_data)) fail("unknown result beat");
          beats[beat_count] = res_data;
          beat_count++;
          if (beat_count == 4) begin
            check_result();
            beat_count = 0;
            first_beat_armed = 1'b0;
          end
        end
      end
      valid_previous <= res_valid === 1'b1;
      ready_previous <= res_ready;
      data_previous <= res_data;
    end

  end

  // Consumer pattern, driven a quarter period after the edge: mostly
  // ready with short pauses, held low during a stall, ready one cycle in
  // six so that results queue behind a full skid buffer, or always ready.
  always @(posedge clk_core) begin
    logic ready;
    if (consumer_mode == 1 && hold_ready) begin
      ready = 1'b0;
    end else if (consumer_mode == 2) begin
      ready = core_cycle % 6 == 0;
    end else if (consumer_mode == 3) begin
      ready = 1'b1;
    end else if (pause_left > 0) begin
      ready = 1'b0;
      pause_left--;
    end else if (draw(100) < 3) begin
      ready = 1'b0;
      pause_left = 1 + int'(draw(12));
    end else begin
      ready = draw(100) < 85;
    end
    res_ready <= #(period_ns / 4.0) ready;
  end

  // compare one result with the plan
  task automatic check_result();
    int element;
    logic flag;
    logic failed;
    int count;
    logic [63:0] entry;
    logic [255:0] got;
    logic [255:0] want;
    int variant;
    real elapsed;
    got = {beats[3], beats[2], beats[1], beats[0]};
    element = int'(beats[0][5:0]);
    flag = beats[0][6];
    failed = beats[0][7];
    count = int'(beats[0][12:8]);
    results_seen++;
    results_since_reset++;

    // a core reset loses every element in progress
    if (!captured[element]) begin
      fail($sformatf("result of element %0d, which was not captured since the last core reset", element));
    end
    result_latency[element] = (first_beat_time - last_sample_time[element]) / period_ns;

    if (shift_trial) begin
      if (failed) fail($sformatf("trial capture of element %0d failed", element));
      trial_records.push_back(got);
    end else if (phase_loose[phase] == KIND_OWN) begin
      // a failed word keeps the count, and a record advances it
      if (failed) begin
        own_failed[element]++;
        want = failed_record(element, 1'b0, own_count[element]);
      end else begin
        own_good[element]++;
        own_count[element] = next_count(own_count[element]);
        want = result_record(own_variant, element, 1'b0, own_count[element]);
      end
      if (got !== want) fail($sformatf("element %0d result %h, expected %h", element, got, want));
      own_last_failed[element] = failed;
    end else if (phase_loose[phase] == KIND_SEQUENCE) begin
      // the count names the visit whose record this must be, and counts only grow
      if (failed || count == 0 || count > VISITS || visit_variant[phase][element][count - 1] < 0) begin
        fail($sformatf("result of element %0d with count %0d, failed %0d, names no planned visit", element, count,
                       failed));
        return;
      end
      want = result_record(visit_variant[phase][element][count - 1], element, 1'b0, count);
      if (got !== want) fail($sformatf("element %0d result %h, expected %h", element, got, want));
      if (count <= bench_count[element]) begin
        fail($sformatf("result of element %0d with count %0d after one with count %0d", element, count,
                       bench_count[element]));
      end
      bench_count[element] = count;
    end else if (phase_loose[phase]) begin
      variant = visit_variant[phase][element][0];
      if (variant < 0) begin
        fail($sformatf("result of element %0d, which is not in the plan", element));
        return;
      end
      if (!failed) bench_count[element] = next_count(bench_count[element]);
      want = result_record(variant, element, 1'b0, bench_count[element]);
      if (failed) begin
        fail($sformatf("capture of element %0d failed, but its beats were good", element));
      end else if (got !== want) begin
        fail($sformatf("element %0d result %h, expected %h", element, got, want));
      end
    end else begin
      if (expected[phase * 64 + element].size() == 0) begin
        fail($sformatf("unexpected result of element %0d (count %0d, flag %0d, failed %0d)", element, count,
                       flag, failed));
        return;
      end
      entry = expected[phase * 64 + element].pop_front();
      variant = int'(entry[47:32]);
      if (entry[15]) begin
        want = failed_record(element, entry[14], int'(entry[20:16]));
      end else begin
        want = result_record(variant, element, entry[14], int'(entry[20:16]));
      end
      if (got !== want) begin
        fail($sformatf("element %0d result %h, expected %h", element, got, want));
      end
      if (phase_consumer[phase] == 1) begin
        if (expected_order.size() == 0 || expected_order[0][13:8] != 6'(element) ||
            expected_order[0][20:16] != 5'(count)) begin
          fail($sformatf("result of element %0d count %0d out of the expected order", element, count));
        end
        if (expected_order.size() > 0) void'(expected_order.pop_front());
      end
      bench_count[element] = int'(entry[20:16]);
    end

    // capture timeout window
    elapsed = ($realtime - strobe_time[element]) / SMP_PERIOD;
    if (failed && (planned_mode[element] == MODE_TIMEOUT || planned_mode[element] == MODE_STOP) &&
        (elapsed < 4090.0 || elapsed > 4096.0 + 400.0)) begin
      fail($sformatf("element %0d timed out %0.0f clk_smp cycles after sw_strobe, expected 4,096", element, elapsed));
    end
    if (failed && (planned_mode[element] == MODE_UNSETTLE || planned_mode[element] == MODE_SWITCH ||
                   planned_mode[element] == MODE_OVERRUN) && elapsed >= 4096.0) begin
      fail($sformatf("element %0d failed only at the timeout, expected at the bad beat", element));
    end

    // element time seen from outside
    if (!failed && consumer_mode == 0) begin
      elapsed = (first_beat_time - last_sample_time[element]) / period_ns;
      if (elapsed > cycle_bound) cycle_bound = elapsed;
    end

    // memory views after the write-back
    if (!failed) begin
      state_value[element] = got;
      state_value[element][6] = 1'b0;
      state_value[element][12:8] = 5'h0;
      state_known[element] = 1'b1;
      trend_value[element][(count + 15) % 16] = snapshot(got);
      trend_known[element][(count + 15) % 16] = 1'b1;
    end else begin
      state_value[element] = failed_record(element, 1'b0, 0);
      state_known[element] = 1'b1;
    end
    state_waiting[element] = 1'b0;
    flag_known[element] = flag;
    if (phase_consumer[phase] != 1 && !phase_loose[phase] && res_alarm !== (|flag_known)) begin
      fail($sformatf("res_alarm %b with the flags %h seen in results", res_alarm, flag_known));
    end
    $display("result %0d: element %0d count %0d flag %0d failed %0d", results_seen, element, count, flag, failed);
  endtask

  // APB master

  // judge each pclk cycle mid-cycle, with the master's inputs of that cycle
  always @(negedge pclk) begin
    if (rst_apb_n !== 1'b1) begin
      apb_quiet <= 0;
      apb_reset_edges <= apb_reset_edges + 1;
      if (judge && apb_reset_edges >= 1 && apb_pready !== 1'b0) protocol_fail(7, "apb_pready not low while rst_apb_n is low");
    end else begin
      apb_reset_edges <= 0;
      apb_quiet <= apb_quiet + 1;
      if (judge && apb_quiet > 2) begin
        if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) protocol_fail(8, "unknown apb_pready or apb_pslverr");
        if (!(apb_psel && apb_penable) && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) begin
          protocol_fail(9, $sformatf("apb_pready %b, apb_pslverr %b outside the access phase (psel %b, penable %b)",
                                     apb_pready, apb_pslverr, apb_psel, apb_penable));
        end
      end
    end
  end

  // one APB3 transfer; done is 0 when a reset cut it
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output logic done);
    int waits;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    done = 1'b0;
    read_data = '0;
    error = 1'b0;

    // setup phase, driven a quarter period after the edge
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;

    // access phase, with the response taken mid-cycle
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (rst_apb_n !== 1'b1) break;
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > 4000) begin
        fail($sformatf("APB access to %h never ended", address));
        break;
      end
    end
    apb_waits = waits;
    if (done && !error && waits < 2) fail($sformatf("APB access to %h with %0d wait states", address, waits));
    if (done && !write && $isunknown(read_data) && address != REG_MEM_DATA0 && address < 12'h044) begin
      fail($sformatf("unknown read data from %h", address));
    end

    // leave the access phase after the edge that ends it
    @(posedge pclk);
    #(PCLK_PERIOD / 4.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    logic done;
    apb(1'b1, address, data, unused, error, done);
    if (!done || error) fail($sformatf("write of %h to %h: done %b, error %b", data, address, done, error));
    if (done && unused !== 32'h0) fail($sformatf("write of %h to %h returned read data %h", data, address, unused));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    logic done;
    apb(1'b0, address, 32'h0, data, error, done);
    if (!done || error) fail($sformatf("read of %h: done %b, error %b", address, done, error));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // an access that must end with apb_pslverr and change nothing
  task automatic reg_refused(input logic write, input logic [11:0] address);
    logic [31:0] data;
    logic error;
    logic done;
    apb(write, address, 32'hffffffff, data, error, done);
    if (!done || !error) fail($sformatf("access to %h (write %b) not refused", address, write));
    if (apb_waits < 2) fail($sformatf("refused access to %h with %0d wait states", address, apb_waits));
    if (!write && data !== 32'h0) fail($sformatf("refused read of %h returned %h", address, data));
  endtask

  // sequence helpers

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic set_mask(input logic [63:0] mask);
    reg_write(REG_MASK_LO, mask[31:0]);
    reg_write(REG_MASK_HI, mask[63:32]);
    mask_now = mask;
  endtask

  task automatic program_phase(input int p);
    reg_write(REG_THRESHOLD, {16'h0, phase_threshold[p]});
    set_mask(phase_mask[p]);
    reg_write(REG_CTRL, 32'h1);
  endtask

  // clear RUN once the capture of the given number of visits has started
  task automatic stop_after(input int visits);
    longint unsigned guard;
    guard = 0;
    while (visits_started < visits) begin
      @(posedge clk_smp);
      guard++;
      if (guard > 2000000) begin
        fail($sformatf("only %0d of %0d captures started", visits_started, visits));
        return;
      end
    end
    reg_write(REG_CTRL, 32'h0);
    $display("RUN cleared after %0d captures", visits);
  endtask

  // wait until every expected result of the phase has arrived and all is idle
  task automatic drain(input int p);
    int left;
    logic [31:0] status;
    longint unsigned guard;
    guard = 0;
    forever begin
      left = 0;
      for (int e = 0; e < 64; e++) left += expected[p * 64 + e].size();
      if (left == 0) break;
      core_cycles(64);
      guard++;
      if (guard > 30000) begin
        fail($sformatf("%0d expected results never arrived", left));
        for (int e = 0; e < 64; e++) begin
          if (expected[p * 64 + e].size() > 0) begin
            $display("  element %0d still expects %0d results", e, expected[p * 64 + e].size());
          end
        end
        break;
      end
    end
    wait_idle();
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[4:0] == 5'h0) return;
      core_cycles(200);
    end
    fail("STATUS never showed the block idle");
  endtask

  // final counters of a phase
  task automatic check_counters(input int p);
    logic [31:0] status;
    reg_expect(REG_DONE, phase_done[p]);
    reg_expect(REG_CAP_FAILS, phase_fails[p]);
    reg_expect(REG_DROPS, phase_drops[p]);
    reg_expect(REG_FLAGS_LO, phase_flags[p][31:0]);
    reg_expect(REG_FLAGS_HI, phase_flags[p][63:32]);
    reg_read(REG_STATUS, status);
    if (status[5] !== (|phase_flags[p]) || res_alarm !== (|phase_flags[p])) begin
      fail($sformatf("STATUS %h and res_alarm %b with flags %h", status, res_alarm, phase_flags[p]));
    end
    $display("counters: DONE %0d, CAP_FAILS %0d, DROPS %0d, flags %h", phase_done[p], phase_fails[p],
             phase_drops[p], phase_flags[p]);
  endtask

  task automatic new_phase();
    phase++;
    for (int e = 0; e < 64; e++) begin
      source_visit[e] = 0;
      bench_count[e] = 0;
      state_waiting[e] = 1'b0;
    end
    visits_started = 0;
    flag_known = '0;
    results_since_reset = 0;
    source_state = SOURCE_IDLE;
  endtask

  // assert resets at once, each held for its own length
  task automatic pulse_resets(input logic core, input logic smp, input logic apb_side, input real core_ns,
                              input real smp_ns, input real apb_ns);
    real longest;
    longest = 0.0;
    away_from_edges();
    if (core) begin
      rst_core_n = 1'b0;
      if (core_ns > longest) longest = core_ns;
    end
    if (smp) begin
      rst_smp_n = 1'b0;
      if (smp_ns > longest) longest = smp_ns;
    end
    if (apb_side) begin
      rst_apb_n = 1'b0;
      if (apb_ns > longest) longest = apb_ns;
    end
    fork
      if (core) begin
        #(core_ns);
        away_from_edges();
        rst_core_n = 1'b1;
      end
      if (smp) begin
        #(smp_ns);
        away_from_edges();
        rst_smp_n = 1'b1;
      end
      if (apb_side) begin
        #(apb_ns);
        away_from_edges();
        rst_apb_n = 1'b1;
      end
    join
    if (core) begin
      bench_core_reset();
    end
  endtask

  // bench view of a core reset: counts, flags and registers are gone
  task automatic bench_core_reset();
    for (int e = 0; e < 64; e++) begin
      bench_count[e] = 0;
      state_waiting[e] = 1'b0;
    end
    flag_known = '0;
    results_since_reset = 0;
  endtask

  // an access in the first pclk cycle after a reset
  task automatic access_after_reset(input logic core_side);
    logic [31:0] data;
    logic error;
    logic done;
    apb(1'b0, REG_ID, 32'h0, data, error, done);
    if (!done) begin
      fail("access after reset did not end");
    end else if (error) begin
      if (!core_side) fail("access after rst_apb_n ended with apb_pslverr");
      $display("access right after the core reset refused");
    end else if (data !== 32'h54480001) begin
      fail($sformatf("ID reads %h after reset", data));
    end
    repeat (10) @(posedge pclk);
  endtask

  // memory access checks

  task automatic check_state_word(input int element, input logic high_bits);
    logic [255:0] old_value;
    logic old_known;
    logic [255:0] new_value;
    logic new_waiting;
    logic [255:0] got;
    logic [31:0] data;
    old_value = state_value[element];
    old_known = state_known[element];
    new_value = state_pending[element];
    new_waiting = state_waiting[element];
    reg_write(REG_MEM_SEL, {21'h0, 3'd0, high_bits, 1'b1, 6'(element)});
    for (int word = 0; word < 8; word++) begin
      reg_read(REG_MEM_DATA0 + 12'(4 * word), data);
      got[32 * word +: 32] = data;
    end
    // a word never written may hold anything until its write-back
    if ((state_known[element] && got === state_value[element]) || (old_known && got === old_value) ||
        (new_waiting && got === new_value)) begin
      memory_checks++;
    end else if (old_known || state_known[element]) begin
      fail($sformatf("state word %0d reads %h", element, got));
    end
  endtask

  task automatic check_trend_word(input int element, input int slot);
    logic [127:0] old_value;
    logic old_known;
    logic [127:0] new_value;
    logic new_waiting;
    logic [127:0] got;
    logic [31:0] data;
    int bank;
    old_value = trend_value[element][slot];
    old_known = trend_known[element][slot];
    new_waiting = state_waiting[element] && trend_pending_slot[element] == slot;
    new_value = trend_pending[element];
    bank = element / 16;
    reg_write(REG_MEM_SEL, {21'h0, 3'(bank + 1), 4'(element % 16), 4'(slot)});
    for (int word = 0; word < 4; word++) begin
      reg_read(REG_MEM_DATA0 + 12'(4 * word), data);
      got[32 * word +: 32] = data;
    end
    for (int word = 4; word < 8; word++) begin
      reg_expect(REG_MEM_DATA0 + 12'(4 * word), 32'h0);
    end
    if ((trend_known[element][slot] && got === trend_value[element][slot]) || (old_known && got === old_value) ||
        (new_waiting && got === new_value)) begin
      memory_checks++;
    end else if (old_known || trend_known[element][slot]) begin
      fail($sformatf("trend word %0d of element %0d reads %h", slot, element, got));
    end
  endtask

`ifdef TXHM_CLOCK_PROBES
  // Two rising edges of a divided clock are never closer than its own
  // period, in reset or not. This reaches inside the design, which the
  // netlist runs cannot, so it is compiled only with this define.
  real  divided_rise [9];
  logic divided_level [9];
  longint unsigned divided_edges;

  task automatic divided_edge(input int index, input logic level, input int ratio, input string name);
    if (level === 1'b1 && divided_level[index] === 1'b0) begin
      if (divided_rise[index] >= 0.0 && $realtime - divided_rise[index] < ratio * period_ns - 0.01) begin
        protocol_fail(12, $sformatf("%s rose %0.3f ns after its last rising edge (rst_core_n %b)", name,
                                    $realtime - divided_rise[index], rst_core_n));
      end
      divided_rise[index] = $realtime;
      divided_edges++;
    end
    divided_level[index] = level;
  endtask

  final $display("divided clocks: %0d rising edges checked", divided_edges);

  initial begin
    for (int n = 0; n < 9; n++) divided_rise[n] = -1.0;
    divided_edges = 0;
  end

  always @(dut.u_divider.clk_div4) divided_edge(0, dut.u_divider.clk_div4, 4, "top clk_div4");
  always @(dut.u_chan0.u_clkgen.clk_div2) divided_edge(1, dut.u_chan0.u_clkgen.clk_div2, 2, "u_chan0 clk_div2");
  always @(dut.u_chan0.u_clkgen.clk_div4) divided_edge(2, dut.u_chan0.u_clkgen.clk_div4, 4, "u_chan0 clk_div4");
  always @(dut.u_chan1.u_clkgen.clk_div2) divided_edge(3, dut.u_chan1.u_clkgen.clk_div2, 2, "u_chan1 clk_div2");
  always @(dut.u_chan1.u_clkgen.clk_div4) divided_edge(4, dut.u_chan1.u_clkgen.clk_div4, 4, "u_chan1 clk_div4");
  always @(dut.u_chan2.u_clkgen.clk_div2) divided_edge(5, dut.u_chan2.u_clkgen.clk_div2, 2, "u_chan2 clk_div2");
  always @(dut.u_chan2.u_clkgen.clk_div4) divided_edge(6, dut.u_chan2.u_clkgen.clk_div4, 4, "u_chan2 clk_div4");
  always @(dut.u_chan3.u_clkgen.clk_div2) divided_edge(7, dut.u_chan3.u_clkgen.clk_div2, 2, "u_chan3 clk_div2");
  always @(dut.u_chan3.u_clkgen.clk_div4) divided_edge(8, dut.u_chan3.u_clkgen.clk_div4, 4, "u_chan3 clk_div4");
`endif

  // tests

  task automatic run_workload();
    logic [31:0] cycles;
    int floor;
    program_phase(0);
    stop_after(planned_visits(0, phase_sweeps[0]));
    drain(0);
    check_counters(0);
    reg_read(REG_ELEM_CYCLES, cycles);
    $display("element time from outside: at most %0.0f clk_core cycles", cycle_bound);
    if (cycles > ELEMENT_LIMIT) fail($sformatf("ELEM_CYCLES %0d over the limit of %0d", cycles, ELEMENT_LIMIT));

    // the longest element streams for the longest time
    floor = 0;
    for (int e = 0; e < 64; e++) begin
      for (int v = 0; v < VISITS; v++) begin
        if (visit_variant[0][e][v] >= 0 && streaming_cycles(records[4 * visit_variant[0][e][v]]) > floor) begin
          floor = streaming_cycles(records[4 * visit_variant[0][e][v]]);
        end
      end
    end
    if (cycles < floor || cycles > floor + ELEMENT_SLACK) begin
      fail($sformatf("ELEM_CYCLES %0d, expected %0d to %0d", cycles, floor, floor + ELEMENT_SLACK));
    end
    if (real'(cycles) > cycle_bound || real'(cycles) < cycle_bound - 600.0) begin
      fail($sformatf("ELEM_CYCLES %0d does not fit the bound of %0.0f seen from outside", cycles, cycle_bound));
    end
    $display("FIGURE element_cycles %0d", cycles);
  endtask

  task automatic run_edges();
    int cut_visits;
    program_phase(0);

    // cut the last sweep with a core reset once its second round is under way
    cut_visits = planned_visits(0, phase_sweeps[0] - 1) + 6;
    while (visits_started < cut_visits) @(posedge clk_smp);
    core_cycles(700 + int'(draw(400)));
    if (res_alarm !== (|flag_known)) fail("res_alarm does not match the flags seen before the core reset");
    if (flag_known == 64'h0) fail("no flag earned before the core reset");
    $display("core reset in mid-traffic, flags %h", flag_known);
    #(0.37);
    away_from_edges();
    rst_core_n = 1'b0;
    new_phase();
    alarm_quiet = phase_flags[1] == 64'h0;
    #(100.0 * period_ns);
    away_from_edges();
    rst_core_n = 1'b1;
    access_after_reset(1'b1);

    // registers are back at their reset values
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_THRESHOLD, 32'h200);
    reg_expect(REG_DONE, 32'h0);
    reg_expect(REG_FLAGS_LO, 32'h0);
    reg_expect(REG_FLAGS_HI, 32'h0);
    program_phase(1);
    stop_after(planned_visits(1, phase_sweeps[1]));
    drain(1);
    check_counters(1);
  endtask

  // counts past 31 and the trend words that the results imply
  task automatic run_trend();
    program_phase(0);
    stop_after(planned_visits(0, phase_sweeps[0]));
    drain(0);
    check_counters(0);
    for (int slot = 0; slot < 16; slot++) begin
      check_trend_word(0, slot);
      check_trend_word(56, slot);
    end
    check_state_word(0, 1'b0);
    check_state_word(56, 1'b1);
    if (memory_checks != 34) fail($sformatf("only %0d of 34 memory reads could be checked", memory_checks));
  endtask

  task automatic run_capture_fail();
    program_phase(0);
    stop_after(planned_visits(0, phase_sweeps[0]));
    drain(0);
    check_counters(0);
  endtask

  // Captures between the overruns arrive in bursts faster than clk_core
  // drains them. None fills the FIFO, so each must end with its record.
  task automatic run_overrun();
    run_capture_fail();
    $display("overrun: %0d bursts in %0d burst captures", bursts_sent, burst_captures);
    if (burst_captures == 0) fail("no capture was sent in bursts");
    if (bursts_sent != burst_captures * (BURST_COUNT + 1)) begin
      fail($sformatf("%0d bursts sent, expected %0d", bursts_sent, burst_captures * (BURST_COUNT + 1)));
    end
  endtask

  task automatic run_stall();
    logic [31:0] value;
    longint unsigned guard;
    hold_ready = 1'b1;
    program_phase(0);
    stop_after(planned_visits(0, phase_sweeps[0]));

    // every record is written back while the port is stalled
    guard = 0;
    forever begin
      reg_read(REG_DONE, value);
      if (value >= phase_done[0]) break;
      core_cycles(500);
      guard++;
      if (guard > 2000) begin
        fail($sformatf("DONE stays at %0d during the stall", value));
        break;
      end
    end
    wait_idle();
    if (results_seen != 0) fail("a result was taken while res_ready was low");
    reg_expect(REG_DROPS, phase_drops[0]);
    reg_read(REG_ELEM_CYCLES, value);
    if (value > ELEMENT_LIMIT || value == 0) fail($sformatf("ELEM_CYCLES %0d during the stall", value));
    $display("stall: DROPS %0d, ELEM_CYCLES %0d", phase_drops[0], value);
    hold_ready = 1'b0;
    consumer_mode = 2;
    drain(0);
    check_counters(0);
  endtask

  task automatic run_memory();
    logic [31:0] value;
    int element;
    int pick;
    int seen;
    int started;
    int guard;
    int floor;

    // reset values
    reg_expect(REG_ID, 32'h54480001);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_MASK_LO, 32'hffffffff);
    reg_expect(REG_MASK_HI, 32'hffffffff);
    reg_expect(REG_MU_SHIFT, 32'h69);
    reg_expect(REG_THRESHOLD, 32'h200);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_DROPS, 32'h0);
    reg_expect(REG_CAP_FAILS, 32'h0);
    reg_expect(REG_ELEM_CYCLES, 32'h0);
    reg_expect(REG_DONE, 32'h0);
    reg_expect(REG_FLAGS_LO, 32'h0);
    reg_expect(REG_FLAGS_HI, 32'h0);
    reg_expect(REG_MEM_SEL, 32'h0);

    // reserved bits, ignored address bits and refused accesses
    reg_write(REG_MU_SHIFT, 32'hffffff57);
    reg_expect(REG_MU_SHIFT, 32'h57);
    reg_expect(REG_MU_SHIFT | 12'h003, 32'h57);
    reg_write(REG_MU_SHIFT, 32'h69);
    reg_expect(REG_MU_SHIFT, 32'h69);
    reg_write(REG_THRESHOLD, 32'hffff0200);
    reg_expect(REG_THRESHOLD, 32'h200);
    reg_write(REG_CTRL, 32'hfffffffe);
    reg_expect(REG_CTRL, 32'h0);
    reg_refused(1'b1, REG_ID);
    reg_refused(1'b1, REG_STATUS);
    reg_refused(1'b1, REG_DONE);
    reg_refused(1'b1, REG_FLAGS_HI);
    reg_refused(1'b1, REG_MEM_DATA0 + 12'h01c);
    reg_refused(1'b0, 12'h034);
    reg_refused(1'b1, 12'h03c);
    reg_refused(1'b0, 12'h064);
    reg_refused(1'b0, 12'hffc);
    reg_expect(REG_ID, 32'h54480001);
    reg_expect(REG_DONE, 32'h0);

    // first sweep with MU_SHIFT at reset, reading the memories meanwhile
    program_phase(0);
    pick = 0;
    while (visits_started < planned_visits(0, 1)) begin
      element = 16 * (pick % 4) + 4;
      check_state_word(element, pick[2]);
      check_trend_word(element, 0);
      pick++;
    end
    reg_write(REG_CTRL, 32'h0);
    while (results_seen < 4) begin
      element = 16 * (pick % 4) + 4;
      check_state_word(element, pick[2]);
      check_trend_word(element, 0);
      pick++;
    end
    wait_idle();

    // ELEM_CYCLES clears on a write
    reg_read(REG_ELEM_CYCLES, value);
    if (value == 0 || value > ELEMENT_LIMIT) fail($sformatf("ELEM_CYCLES %0d after the first sweep", value));
    reg_write(REG_ELEM_CYCLES, 32'h1234);
    reg_expect(REG_ELEM_CYCLES, 32'h0);

    // second sweep with other step shifts
    reg_write(REG_MU_SHIFT, 32'h57);
    reg_write(REG_CTRL, 32'h1);
    while (results_seen < 8) begin
      element = 16 * (pick % 4) + 4;
      check_state_word(element, pick[2]);
      check_trend_word(element, 1);
      pick++;
      if (visits_started >= planned_visits(0, 2)) reg_write(REG_CTRL, 32'h0);
    end
    wait_idle();

    // each partition alone, with ELEM_CYCLES cleared before
    for (int p = 0; p < 4; p++) begin
      element = 16 * p + 4;
      seen = results_seen;
      started = visits_started;
      reg_write(REG_ELEM_CYCLES, 32'h0);
      set_mask(64'h1 << element);
      reg_write(REG_CTRL, 32'h1);
      stop_after(started + 1);
      guard = 0;
      while (results_seen == seen && guard < 200) begin
        core_cycles(200);
        guard++;
      end
      wait_idle();
      reg_read(REG_ELEM_CYCLES, value);
      floor = streaming_cycles(records[4 * visit_variant[0][element][2]]);
      if (value < floor || value > floor + ELEMENT_SLACK) begin
        fail($sformatf("ELEM_CYCLES %0d after element %0d alone, expected %0d to %0d", value, element, floor,
                       floor + ELEMENT_SLACK));
      end
      $display("element %0d alone: ELEM_CYCLES %0d, %0d over the streaming time", element, value, value - floor);
    end
    set_mask(phase_mask[0]);
    drain(0);
    for (int p = 0; p < 4; p++) begin
      check_state_word(16 * p + 4, 1'b0);
      for (int slot = 0; slot < 3; slot++) check_trend_word(16 * p + 4, slot);
    end
    check_counters(0);

    // memory codes 5 to 7 select no memory and read as zeros
    for (int code = 5; code < 8; code++) begin
      check_state_word(16 * code - 76, 1'b0);
      reg_write(REG_MEM_SEL, 32'(code * 256 + 4));
      reg_expect(REG_MEM_SEL, 32'(code * 256 + 4));
      for (int word = 0; word < 8; word++) reg_expect(REG_MEM_DATA0 + 12'(4 * word), 32'h0);
    end
    reg_write(REG_MEM_SEL, 32'hffffffff);
    reg_expect(REG_MEM_SEL, 32'h7ff);
    $display("memory: %0d words read and matched", memory_checks);
    if (memory_checks < 24) fail($sformatf("only %0d memory reads could be checked", memory_checks));

    check_write_data();
    check_shift_clamp();
  endtask

  // A write ends with apb_prdata at 0, also one that follows a read of a
  // nonzero word and one that loads a memory word into MEM_DATA.
  task automatic check_write_data();
    logic [31:0] data;
    logic error;
    logic done;
    for (int code = 0; code < 6; code++) begin
      reg_expect(REG_ID, 32'h54480001);
      apb(1'b1, REG_MEM_SEL, 32'(code * 256 + 4), data, error, done);
      if (!done || error || data !== 32'h0) begin
        fail($sformatf("write of MEM_SEL code %0d after a read of ID: done %b, error %b, read data %h", code, done,
                       error, data));
      end
    end
    reg_expect(REG_ID, 32'h54480001);
    apb(1'b1, REG_THRESHOLD, 32'h200, data, error, done);
    if (!done || error || data !== 32'h0) begin
      fail($sformatf("write of THRESHOLD after a read of ID: done %b, error %b, read data %h", done, error, data));
    end
    $display("write data: every write after a read of ID returned 0");
  endtask

  // Reference level L of a capture in eighths of an octave, from the top
  // byte of each reference component, and the moves of S1 and S3.
  task automatic reference_moves(input int variant, input int scale, output int level, output int move_w1,
                                 output int move_w3);
    longint power;
    logic [31:0] sample;
    longint i_byte;
    longint q_byte;
    logic [27:0] padded;
    int difference;
    power = 0;
    for (int n = 0; n < 512; n++) begin
      sample = variant_beat(variant, n)[31:0];
      if (scale != 4096) sample = move_sample(sample, 3'b000, scale);
      i_byte = longint'($signed(sample[15:0])) >>> 8;
      q_byte = longint'($signed(sample[31:16])) >>> 8;
      power += i_byte * i_byte + q_byte * q_byte;
    end
    padded = {power[24:0], 3'b000};
    level = 0;
    for (int k = 0; k < 25; k++) begin
      if (padded[k + 3]) level = 8 * k + int'(padded[k +: 3]);
    end
    difference = level - 161;
    move_w1 = difference >>> 3;
    move_w3 = (3 * difference + 2) >>> 3;
  endtask

  // one capture of element 4 with the given MU_SHIFT, under the trial variant
  task automatic trial_capture(input logic [7:0] shift);
    int seen;
    int guard;
    seen = results_seen;
    reg_write(REG_MU_SHIFT, {24'h0, shift});
    reg_write(REG_CTRL, 32'h1);
    stop_after(visits_started + 1);
    guard = 0;
    while (results_seen == seen && guard < 400) begin
      core_cycles(100);
      guard++;
    end
    if (results_seen == seen) fail($sformatf("no result of the trial capture with MU_SHIFT %h", shift));
    wait_idle();
  endtask

  // Two MU_SHIFT values that give the same clamped shifts must give the
  // same record: one reaches 15 through the clamp, the other exactly. The
  // reference is doubled so that both shifts move up.
  task automatic check_shift_clamp();
    int level;
    int move_w1;
    int move_w3;
    logic [7:0] exact;
    logic [255:0] record_mask;
    alarm_quiet = 1'b0;
    reference_scale = 8192;
    trial_variant = visit_variant[0][4][0];
    reference_moves(trial_variant, reference_scale, level, move_w1, move_w3);
    $display("shift clamp: variant %0d doubled, L %0d, S1 moves %0d, S3 moves %0d", trial_variant, level, move_w1,
             move_w3);
    if (move_w1 < 1 || move_w1 > 15 || move_w3 < 1 || move_w3 > 15) begin
      fail($sformatf("reference level %0d moves the shifts by %0d and %0d, outside 1 to 15", level, move_w1, move_w3));
      return;
    end
    exact = {4'(15 - move_w3), 4'(15 - move_w1)};
    set_mask(64'h1 << 4);
    shift_trial = 1'b1;
    trial_records.delete();
    trial_capture(8'hff);
    trial_capture(exact);
    shift_trial = 1'b0;
    reference_scale = 4096;
    reg_write(REG_MU_SHIFT, 32'h69);
    set_mask(phase_mask[0]);

    // flag and count depend on the visits, not on the fit
    record_mask = '1;
    record_mask[12:6] = '0;
    if (trial_records.size() != 2) begin
      fail($sformatf("%0d trial records, expected 2", trial_records.size()));
    end else if ((trial_records[0] & record_mask) !== (trial_records[1] & record_mask)) begin
      fail($sformatf("MU_SHIFT ff gives %h, MU_SHIFT %h gives %h, both S1 and S3 15", trial_records[0], exact,
                     trial_records[1]));
    end else begin
      $display("shift clamp: MU_SHIFT ff and %h give the same record", exact);
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic error;
    logic done;
    program_phase(0);
    reg_write(REG_THRESHOLD, 32'h321);

    // rst_apb_n alone during an access
    while (visits_started < 1) @(posedge clk_smp);
    fork
      begin
        apb(1'b0, REG_MASK_LO, 32'h0, data, error, done);
        if (done) $display("access before rst_apb_n ended normally");
      end
      begin
        repeat (3) @(posedge pclk);
        #(3.1);
        $display("rst_apb_n in mid-traffic");
        pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 6.5 * PCLK_PERIOD);
      end
    join
    access_after_reset(1'b0);
    reg_expect(REG_THRESHOLD, 32'h321);
    reg_expect(REG_MASK_LO, phase_mask[0][31:0]);
    reg_expect(REG_MASK_HI, phase_mask[0][63:32]);
    reg_expect(REG_CTRL, 32'h1);
    reg_expect(REG_MU_SHIFT, 32'h69);

    // rst_apb_n alone at the start of a capture, without an access
    while (!(source_state == SOURCE_STREAM && source_element == 21 && source_sample >= 4)) @(posedge clk_smp);
    #(1.3);
    $display("rst_apb_n at the start of the capture of element 21");
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 6.2 * PCLK_PERIOD);
    reg_expect(REG_THRESHOLD, 32'h321);

    // rst_smp_n alone in mid-capture
    while (!(source_state == SOURCE_STREAM && source_element == 37 && source_sample >= 200)) @(posedge clk_smp);
    #(0.9);
    $display("rst_smp_n in mid-capture of element 37");
    pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 8.4 * SMP_PERIOD, 0.0);
    if (source_rewinds != 1) fail("the sample reset did not cut a capture");

    stop_after(planned_visits(0, phase_sweeps[0]));
    drain(0);
    check_counters(0);
  endtask

  // minimum-length resets from a random state, then clean traffic
  task automatic run_reset_min();
    logic [31:0] data;
    logic error;
    logic done;
    int choice;
    int offset;
    logic [31:0] old_threshold;
    logic [31:0] threshold;
    real core_ns;
    real smp_ns;
    real apb_ns;
    core_ns = 72.0 * period_ns;
    smp_ns = 8.0 * SMP_PERIOD;
    apb_ns = 6.0 * PCLK_PERIOD;

    // random start state
    program_phase(0);
    threshold = 32'(draw(65536));
    reg_write(REG_THRESHOLD, threshold);
    core_cycles(int'(draw(3000)));

    // each reset alone and all together at random times
    for (int round = 0; round < 8; round++) begin
      choice = int'(draw(4));
      core_cycles(200 + int'(draw(2500)));
      #(draw(1000) / 1000.0);
      $display("minimum reset %0d at %0.3f ns: %s", round, $realtime, choice == 0 ? "rst_core_n" : choice == 1 ? "rst_smp_n" :
               choice == 2 ? "rst_apb_n" : "all three");
      pulse_resets(choice == 0 || choice == 3, choice == 1 || choice == 3, choice == 2 || choice == 3,
                   core_ns, smp_ns, apb_ns);
      if (choice != 1) access_after_reset(choice == 0 || choice == 3);

      // the register file keeps its contents unless the core was reset
      if (choice == 2) begin
        reg_expect(REG_THRESHOLD, threshold);
        reg_expect(REG_MU_SHIFT, 32'h69);
        reg_expect(REG_MASK_LO, phase_mask[0][31:0]);
        reg_expect(REG_MASK_HI, phase_mask[0][63:32]);
        reg_expect(REG_CTRL, 32'h1);
      end
      if (choice == 0 || choice == 3) begin
        reg_expect(REG_THRESHOLD, 32'h200);
        program_phase(0);
        threshold = {16'h0, phase_threshold[0]};
      end
    end

    // sample reset swept over the switch handshake after a capture
    for (offset = 0; offset < 12; offset++) begin
      while (source_state != SOURCE_AFTER) @(posedge clk_smp);
      repeat (offset) @(posedge clk_smp);
      #(0.2);
      pulse_resets(1'b0, 1'b1, 1'b0, 0.0, smp_ns, 0.0);
      while (source_state == SOURCE_AFTER) @(posedge clk_smp);
    end

    // APB reset swept over a bridge transfer, one clk_core cycle a step
    for (offset = 0; offset < 64; offset++) begin
      reg_read(REG_THRESHOLD, old_threshold);
      fork
        apb(1'b1, REG_THRESHOLD, 32'(offset + 16'h0100), data, error, done);
        begin
          @(posedge pclk);
          #(0.1 + offset * period_ns);
          pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, apb_ns);
        end
      join
      reg_read(REG_THRESHOLD, data);
      if (data !== old_threshold && data !== 32'(offset + 16'h0100)) begin
        fail($sformatf("THRESHOLD %h after a cut write of %h over %h", data, offset + 16'h0100, old_threshold));
      end
    end

    // core reset swept over a bridge transfer, one clk_core cycle a step
    for (offset = 0; offset < 64; offset++) begin
      fork
        begin
          apb(1'b1, REG_THRESHOLD, 32'h0777, data, error, done);
          if (!done) fail("APB write cut by rst_core_n alone never ended");
        end
        begin
          @(posedge pclk);
          #(0.1 + offset * period_ns);
          pulse_resets(1'b1, 1'b0, 1'b0, core_ns, 0.0, 0.0);
        end
      join
      access_after_reset(1'b1);
      core_cycles(60);
      reg_expect(REG_THRESHOLD, 32'h200);
      program_phase(0);
    end

    // an access while only the core side is in reset ends after one wait state, refused
    away_from_edges();
    rst_core_n = 1'b0;
    repeat (3) @(posedge pclk);
    apb(1'b1, REG_THRESHOLD, 32'h0555, data, error, done);
    if (!done || !error || apb_waits != 1) begin
      fail($sformatf("access during rst_core_n: done %b, error %b after %0d wait states", done, error, apb_waits));
    end
    apb(1'b0, REG_ID, 32'h0, data, error, done);
    if (!done || !error || apb_waits != 1 || data !== 32'h0) begin
      fail($sformatf("read during rst_core_n: done %b, error %b, data %h after %0d wait states", done, error, data,
                     apb_waits));
    end
    repeat (8) @(posedge pclk);
    away_from_edges();
    rst_core_n = 1'b1;
    bench_core_reset();
    repeat (10) @(posedge pclk);
    reg_expect(REG_THRESHOLD, 32'h200);

    // clean traffic: every element once more after the last reset
    for (int e = 0; e < 64; e++) bench_count[e] = 0;
    reg_write(REG_CTRL, 32'h0);
    wait_idle();
    pulse_resets(1'b1, 1'b0, 1'b0, core_ns, 0.0, 0.0);
    core_cycles(60);
    program_phase(0);
    while (results_since_reset < 8) core_cycles(200);
    reg_write(REG_CTRL, 32'h0);
    wait_idle();
    core_cycles(400);
    reg_expect(REG_CAP_FAILS, 32'h0);
    reg_expect(REG_DROPS, 32'h0);
    reg_read(REG_DONE, data);
    if (data != 32'(results_since_reset)) fail($sformatf("DONE %0d with %0d results", data, results_since_reset));
    $display("reset_min: %0d results since the last reset, %0d rewound captures", results_since_reset,
             source_rewinds);
  endtask

  // write-backs that meet a neighbor test, a held result, a memory read or a reset

  task automatic wait_done(input int target);
    logic [31:0] value;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      reg_read(REG_DONE, value);
      if (value >= 32'(target)) return;
      core_cycles(100);
    end
    fail($sformatf("DONE never reached %0d", target));
  endtask

  // Read a word through MEM_SEL and let the next write-back of its element
  // land between the first data reads and the rest.
  task automatic split_read(input logic [10:0] select, input int first_words, input int done_target,
                            output logic [255:0] got);
    logic [31:0] data;
    got = '0;
    reg_read(REG_DONE, data);
    if (data >= 32'(done_target)) begin
      fail($sformatf("DONE is %0d before the split read, expected below %0d", data, done_target));
    end
    reg_write(REG_MEM_SEL, {21'h0, select});
    for (int word = 0; word < first_words; word++) begin
      reg_read(REG_MEM_DATA0 + 12'(4 * word), data);
      got[32 * word +: 32] = data;
    end
    reg_read(REG_DONE, data);
    if (data >= 32'(done_target)) fail("the write-back landed before the first data reads ended");
    wait_done(done_target);
    core_cycles(400);
    for (int word = first_words; word < 8; word++) begin
      reg_read(REG_MEM_DATA0 + 12'(4 * word), data);
      got[32 * word +: 32] = data;
    end
    $display("split read of MEM_SEL %h: %0d words before the write-back, %0d after", select, first_words,
             8 - first_words);
  endtask

  // the eight words must be the word as it stood at the MEM_SEL write
  task automatic check_record(input string name, input logic [255:0] got, input logic [255:0] old_value,
                              input logic [255:0] new_value, input int first_words);
    logic [255:0] mixed;
    for (int word = 0; word < 8; word++) begin
      mixed[32 * word +: 32] = word < first_words ? old_value[32 * word +: 32] : new_value[32 * word +: 32];
    end
    if (got === old_value) begin
      memory_checks++;
      $display("%s reads as one record, the one before the write-back", name);
    end else if (got === mixed) begin
      fail($sformatf("%s mixes two records: words 0 to %0d of the old, the rest of the new (%h)", name,
                     first_words - 1, got));
    end else if (got === new_value) begin
      fail($sformatf("%s reads the record written after the MEM_SEL write (%h)", name, got));
    end else begin
      fail($sformatf("%s reads %h, expected %h", name, got, old_value));
    end
  endtask

  // the held result is presented and nothing was taken
  task automatic check_held(input int element, input int count);
    if (results_since_reset != 0) fail($sformatf("%0d results taken while res_ready was low", results_since_reset));
    if (res_valid !== 1'b1 || res_data[5:0] !== 6'(element) || res_data[12:8] !== 5'(count)) begin
      fail($sformatf("held beat: res_valid %b, data %h, expected element %0d count %0d", res_valid, res_data,
                     element, count));
    end
  endtask

  // column 1 with res_ready always high, then with a slow consumer
  task automatic run_pending();
    logic [31:0] flags_low;
    logic [31:0] flags_high;
    logic [31:0] value;
    consumer_mode = phase_consumer[0];
    program_phase(0);
    stop_after(planned_visits(0, phase_sweeps[0]));
    drain(0);
    check_counters(0);
    reg_read(REG_FLAGS_LO, flags_low);
    reg_read(REG_FLAGS_HI, flags_high);

    // same traffic after a core reset
    pulse_resets(1'b1, 1'b0, 1'b0, 72.0 * period_ns, 0.0, 0.0);
    new_phase();
    access_after_reset(1'b1);
    consumer_mode = phase_consumer[1];
    alarm_quiet = 1'b1;
    program_phase(1);
    stop_after(planned_visits(1, phase_sweeps[1]));
    drain(1);
    check_counters(1);
    reg_read(REG_FLAGS_LO, value);
    if (value !== flags_low) begin
      fail($sformatf("FLAGS_LO %h with the slow consumer, %h with res_ready high", value, flags_low));
    end
    reg_read(REG_FLAGS_HI, value);
    if (value !== flags_high) begin
      fail($sformatf("FLAGS_HI %h with the slow consumer, %h with res_ready high", value, flags_high));
    end
    $display("pending: flags %h%h with either consumer", flags_high, flags_low);
  endtask

  task automatic run_overlap();
    logic [255:0] got;
    logic [255:0] old_value;
    logic [255:0] new_value;
    logic [31:0] value;
    int cycles;
    int offset;
    real target;
    int guard;
    int seen;
    int drops;
    logic [31:0] done;

    // Hold the first result of element 5 while the second is written back,
    // reading the state word across that write-back.
    hold_ready = 1'b1;
    consumer_mode = phase_consumer[0];
    program_phase(0);
    wait_done(1);
    old_value = result_record(visit_variant[0][5][0], 5, 1'b0, 0);
    new_value = result_record(visit_variant[0][5][1], 5, 1'b0, 0);
    split_read({3'd0, 8'd5}, 4, 2, got);
    check_record("state word of element 5", got, old_value, new_value, 4);
    wait_done(phase_release[0]);
    core_cycles(400);
    check_held(5, 1);
    stop_after(planned_visits(0, phase_sweeps[0]));
    hold_ready = 1'b0;
    consumer_mode = 3;
    drain(0);
    check_counters(0);

    // Hold the first result over two more write-backs, so that the second
    // is superseded, reading the trend word across the first write-back.
    pulse_resets(1'b1, 1'b0, 1'b0, 72.0 * period_ns, 0.0, 0.0);
    new_phase();
    access_after_reset(1'b1);
    hold_ready = 1'b1;
    consumer_mode = phase_consumer[1];
    program_phase(1);
    old_value = {128'h0, snapshot(result_record(visit_variant[0][5][0], 5, 1'b0, 0))};
    new_value = {128'h0, snapshot(result_record(visit_variant[1][5][0], 5, 1'b0, 0))};
    split_read({3'd1, 4'd5, 4'd0}, 2, 1, got);
    check_record("trend word 0 of element 5", got, old_value, new_value, 2);
    stop_after(planned_visits(1, phase_sweeps[1]));
    wait_done(phase_done[1]);
    core_cycles(400);
    check_held(5, 1);
    hold_ready = 1'b0;
    consumer_mode = 3;
    drain(1);
    check_counters(1);

    // Measure one element, then cut its write-back with core resets swept
    // over the window in which the partition offers its words. ELEM_CYCLES
    // ends with the taking of wb_last, and the words are offered one
    // clk_div4 period apart, so the sweep starts 30 cycles before it.
    pulse_resets(1'b1, 1'b0, 1'b0, 72.0 * period_ns, 0.0, 0.0);
    new_phase();
    access_after_reset(1'b1);
    consumer_mode = phase_consumer[2];
    program_phase(2);
    guard = 0;
    while (bench_count[5] == 0 && guard < 400) begin
      core_cycles(100);
      guard++;
    end
    if (bench_count[5] == 0) fail("no result of element 5 to measure");
    reg_read(REG_ELEM_CYCLES, value);
    cycles = int'(value);
    $display("element 5: ELEM_CYCLES %0d, first beat %0.0f clk_core cycles after its last sample", cycles,
             result_latency[5]);
    for (int step = 0; step < RESET_STEPS; step++) begin
      wait_capture(5);
      if (step > 0) begin
        reg_read(REG_DONE, value);
        if (value != 0) fail($sformatf("DONE %0d after the reset of step %0d, before any element could end", value,
                                       step - 1));
      end
      offset = RESET_FIRST + RESET_STRIDE * step;
      target = last_sample_time[5] + real'(cycles + offset) * period_ns;
      if (target > $realtime) #(target - $realtime);
      $display("core reset %0d clk_core cycles after the last sample of element 5", cycles + offset);
      pulse_resets(1'b1, 1'b0, 1'b0, 72.0 * period_ns, 0.0, 0.0);
      access_after_reset(1'b1);
      program_phase(2);
    end

    // clean elements after the last reset
    guard = 0;
    while ((bench_count[5] == 0 || bench_count[21] == 0) && guard < 800) begin
      core_cycles(100);
      guard++;
    end
    reg_write(REG_CTRL, 32'h0);
    wait_idle();
    core_cycles(400);
    if (bench_count[5] == 0 || bench_count[21] == 0) fail("elements 5 and 21 did not both report after the last reset");
    reg_expect(REG_CAP_FAILS, 32'h0);
    reg_expect(REG_DROPS, 32'h0);
    reg_read(REG_DONE, value);
    if (value != 32'(results_since_reset)) fail($sformatf("DONE %0d with %0d results", value, results_since_reset));
    $display("overlap: %0d results after the last reset", results_since_reset);

    // Hold a result while the next is marked, then let the consumer take
    // one result at times swept over the following write-back, so that the
    // port picks element 5 just before, during and after the write-back of
    // its new record and before that record's neighbor test.
    pulse_resets(1'b1, 1'b0, 1'b0, 72.0 * period_ns, 0.0, 0.0);
    new_phase();
    access_after_reset(1'b1);
    hold_ready = 1'b1;
    consumer_mode = phase_consumer[3];
    program_phase(3);
    wait_done(1);
    reg_read(REG_ELEM_CYCLES, value);
    cycles = int'(value);
    wait_done(2);
    core_cycles(400);
    check_held(5, 1);
    drops = 0;
    for (int step = 0; step < RELEASE_STEPS; step++) begin
      wait_capture(5);
      offset = RELEASE_FIRST + RELEASE_STRIDE * step;
      if (step >= RELEASE_STEPS - 2) offset = 30 + 20 * (step - RELEASE_STEPS + 2);
      target = last_sample_time[5] + real'(cycles + offset) * period_ns;
      if (target > $realtime) #(target - $realtime);
      seen = results_since_reset;
      hold_ready = 1'b0;
      guard = 0;
      while (results_since_reset == seen && guard < 2000) begin
        @(posedge clk_core);
        guard++;
      end
      hold_ready = 1'b1;
      if (results_since_reset == seen) fail($sformatf("no result taken in release step %0d", step));

      // A drop leaves no mark behind the held result, so hold over one more write-back.
      core_cycles(200);
      reg_read(REG_DROPS, value);
      $display("release %0d clk_core cycles after the last sample of element 5: DROPS %0d", cycles + offset, value);
      if (int'(value) > drops) begin
        drops = int'(value);
        wait_capture(5);
      end
    end
    reg_write(REG_CTRL, 32'h0);
    hold_ready = 1'b0;
    consumer_mode = 3;
    wait_idle();
    core_cycles(400);
    reg_read(REG_DONE, done);
    reg_read(REG_DROPS, value);
    if (value + 32'(results_since_reset) != done) begin
      fail($sformatf("DONE %0d, but %0d results sent and DROPS %0d", done, results_since_reset, value));
    end
    $display("overlap: %0d records written, %0d sent, %0d dropped", done, results_since_reset, value);
  endtask

  // sample resets that meet a failed capture or a cleared RUN

  // core reset and a fresh view for the scripted captures
  task automatic own_setup();
    pulse_resets(1'b1, 1'b0, 1'b0, 72.0 * period_ns, 0.0, 0.0);
    if (phase_loose[phase] != KIND_OWN) new_phase();
    access_after_reset(1'b1);
    phase_loose[phase] = KIND_OWN;
    phase_consumer[phase] = 3;
    consumer_mode = 3;
    alarm_quiet = 1'b1;
    own_trial = 1'b1;
    own_hold = 1'b0;
    own_variant = -1;
    for (int e = 0; e < 64; e++) begin
      own_strobes[e] = 0;
      own_failed[e] = 0;
      own_good[e] = 0;
      own_count[e] = 0;
      own_last_failed[e] = 1'b0;
      for (int v = 0; v < VISITS; v++) begin
        if (own_variant < 0 && visit_variant[0][e][v] >= 0 && visit_mode[0][e][v] == MODE_NORMAL) begin
          own_variant = visit_variant[0][e][v];
        end
      end
    end
    if (own_variant < 0) fail("no normal capture in the plan to take a variant from");
    set_mask((64'h1 << OWN_ELEMENT) | (64'h1 << PACER_ELEMENT));
  endtask

  // Hold rst_smp_n low for its minimum length, 8 clk_smp cycles and at
  // least five clk_core cycles, which count with clk_core slowed.
  task automatic smp_reset_pulse(output real fall);
    away_from_edges();
    fall = $realtime;
    rst_smp_n = 1'b0;
    #(8.0 * SMP_PERIOD > 5.0 * period_ns ? 8.0 * SMP_PERIOD : 5.0 * period_ns);
    away_from_edges();
    rst_smp_n = 1'b1;
  endtask

  task automatic read_counts(output logic [31:0] fails, output logic [31:0] done);
    logic [31:0] value [2];
    for (int n = 0; n < 2; n++) reg_read(n == 0 ? REG_CAP_FAILS : REG_DONE, value[n]);
    fails = value[0];
    done = value[1];
  endtask

  task automatic read_state_word(input int element, output logic [255:0] got);
    logic [31:0] data;
    reg_write(REG_MEM_SEL, {21'h0, 3'd0, 2'b00, 6'(element)});
    for (int word = 0; word < 8; word++) begin
      reg_read(REG_MEM_DATA0 + 12'(4 * word), data);
      got[32 * word +: 32] = data;
    end
  endtask

  // One failed capture of OWN_ELEMENT with rst_smp_n falling offset ns after
  // its reference edge, and RUN set. It must be reported once and not
  // captured again, or be captured again and not counted. The scheduler
  // then visits PACER_ELEMENT, whose capture the source holds before
  // sample 0 until RUN is cleared, and which then fails on its own beat.
  task automatic fail_trial(input int kind, input real offset, input int repeat_mode, output int outcome);
    logic [31:0] fails_before;
    logic [31:0] done_before;
    logic [31:0] fails_after;
    logic [31:0] done_after;
    logic [255:0] got;
    logic [255:0] want;
    int failed_before;
    int good_before;
    int pacer_before;
    int repeats;
    int want_fails;
    int want_good;
    int guard;
    real fall;
    int element;
    string what;
    element = OWN_ELEMENT;
    outcome = OUTCOME_NONE;
    read_counts(fails_before, done_before);
    failed_before = own_failed[element];
    good_before = own_good[element];
    pacer_before = own_failed[PACER_ELEMENT];
    own_strobes[element] = 0;
    own_strobes[PACER_ELEMENT] = 0;
    own_first_mode = kind;
    own_repeat_mode = repeat_mode;
    own_reference_set = 1'b0;
    own_hold = 1'b1;
    fall = 0.0;

    // start the capture and wait for its reference edge
    reg_write(REG_CTRL, 32'h1);
    guard = 0;
    while (!own_reference_set && guard < 40000) begin
      @(posedge clk_smp);
      guard++;
    end
    if (!own_reference_set) begin
      fail($sformatf("no capture of element %0d reached its reference beat", element));
    end else if (own_reference + offset <= $realtime) begin
      fail($sformatf("offset %0.3f ns is already past", offset));
    end else begin
      #(own_reference + offset - $realtime);
      smp_reset_pulse(fall);
    end

    // stop at the pacer's capture, then let it fail and the block settle
    guard = 0;
    while (own_strobes[PACER_ELEMENT] == 0 && guard < 40000) begin
      @(posedge clk_core);
      guard++;
    end
    reg_write(REG_CTRL, 32'h0);
    own_hold = 1'b0;
    if (own_strobes[PACER_ELEMENT] == 0) fail($sformatf("no capture of element %0d after the trial", PACER_ELEMENT));
    wait_idle();
    core_cycles(OWN_WINDOW);
    read_counts(fails_after, done_after);

    // judge the outcome by the captures seen and the repeat's own end
    repeats = own_strobes[element] - 1;
    if (repeats == 0) begin
      outcome = OUTCOME_REPORTED;
      want_fails = 1;
      want_good = 0;
    end else begin
      outcome = OUTCOME_ABORTED;
      want_fails = repeat_mode == MODE_NORMAL ? 0 : 1;
      want_good = repeat_mode == MODE_NORMAL ? 1 : 0;
    end
    what = repeats == 0 ? "reported" : "repeated";
    $display("fail trial, mode %0d, reset %0.3f ns after the reference edge: %s, %0d captures, CAP_FAILS +%0d, DONE +%0d, failed results %0d, records %0d",
             kind, fall - own_reference, what, repeats + 1, fails_after - fails_before, done_after - done_before,
             own_failed[element] - failed_before, own_good[element] - good_before);
    if (repeats > 1) fail($sformatf("element %0d captured %0d times after one failed capture", element, repeats + 1));
    if (fails_after - fails_before != 32'(want_fails + 1) || own_failed[element] - failed_before != want_fails ||
        own_failed[PACER_ELEMENT] - pacer_before != 1) begin
      fail($sformatf("offset %0.3f ns: CAP_FAILS +%0d, %0d failed results of element %0d and %0d of element %0d, expected +%0d, %0d and 1 (%s)",
                     fall - own_reference, fails_after - fails_before, own_failed[element] - failed_before, element,
                     own_failed[PACER_ELEMENT] - pacer_before, PACER_ELEMENT, want_fails + 1, want_fails, what));
    end
    if (done_after - done_before != 32'(want_good) || own_good[element] - good_before != want_good) begin
      fail($sformatf("offset %0.3f ns: DONE +%0d and %0d records sent, expected %0d", fall - own_reference,
                     done_after - done_before, own_good[element] - good_before, want_good));
    end

    // the last word written stands in the state SRAM
    if (want_good == 1 && own_last_failed[element]) begin
      fail($sformatf("offset %0.3f ns: a failed word of element %0d was sent after its record", fall - own_reference,
                     element));
    end
    if (want_good == 1) begin
      want = result_record(own_variant, element, 1'b0, 0);
    end else begin
      want = failed_record(element, 1'b0, 0);
    end
    read_state_word(element, got);
    if (got !== want) fail($sformatf("state word of element %0d is %h, expected %h", element, got, want));
  endtask

  // Sweep rst_smp_n over the failure's report: first in coarse steps to
  // find where a repeat gives way to a report, then in fine steps around
  // that point. The repeat fails at once, except in every third fine step
  // after a bad beat, where it ends with a record. The coarse sweep stops
  // two steps past the report, because a later reset would cut the pacer's
  // capture instead. A beat in every clk_smp cycle with clk_core at one
  // eighth of its rate fills the capture FIFO, and the report then follows
  // the flush, so that coarse sweep spans many slow clk_core cycles.
  task automatic run_fail_sweep(input int kind);
    string name;
    real first;
    real last;
    real coarse;
    real fine;
    real lead;
    real lag;
    logic good_repeats;
    logic fine_stage;
    int outcome;
    int previous;
    real boundary;
    int aborted;
    int reported;
    int step;
    int past;
    real offset;
    case (kind)
      MODE_BAD_FIRST: begin
        name = "bad beat after sample 0";
        first = 0.0;
        last = 20.0;
        coarse = SMP_PERIOD;
        fine = 0.1 * SMP_PERIOD;
        lead = 3.0 * SMP_PERIOD;
        lag = 2.0 * SMP_PERIOD;
        good_repeats = 1'b1;
      end
      MODE_QUIET: begin
        name = "capture timeout";
        first = 0.0;
        last = 20.0;
        coarse = 2.0 * SMP_PERIOD;
        fine = 0.25 * SMP_PERIOD;
        lead = 2.0 * SMP_PERIOD;
        lag = 2.0 * SMP_PERIOD;
        good_repeats = 1'b0;
      end
      default: begin
        name = "full capture FIFO";
        first = 40.0;
        last = 320.0;
        coarse = 4.0 * SMP_PERIOD;
        fine = 0.25 * SMP_PERIOD;
        lead = 8.0 * SMP_PERIOD;
        lag = 3.0 * SMP_PERIOD;
        good_repeats = 1'b0;
      end
    endcase
    own_setup();
    if (kind == MODE_FULL) begin
      period_ns = 8.0 * core_period;
      core_cycles(20);
    end

    boundary = -1.0;
    past = 0;
    previous = OUTCOME_NONE;
    aborted = 0;
    reported = 0;
    step = 0;
    fine_stage = 1'b0;
    offset = first;
    $display("sweep of rst_smp_n over a %s: coarse steps of %0.3f ns from %0.1f to %0.1f ns", name, coarse, first,
             last);
    forever begin
      if (!fine_stage && (offset > last || past > 2)) begin
        if (boundary < 0.0) begin
          fail($sformatf("%s: the coarse sweep never saw a repeat give way to a report", name));
          break;
        end
        fine_stage = 1'b1;
        offset = boundary - lead;
        $display("%s: first report at %0.3f ns, fine steps of %0.3f ns from %0.3f to %0.3f ns", name, boundary, fine,
                 boundary - lead, boundary + lag);
      end
      if (fine_stage && offset > boundary + lag) break;
      fail_trial(kind, offset, fine_stage && good_repeats && step % 3 == 2 ? MODE_NORMAL : MODE_BAD_FIRST, outcome);
      if (fine_stage) begin
        if (outcome == OUTCOME_ABORTED) aborted++;
        if (outcome == OUTCOME_REPORTED) reported++;
        step++;
        offset += fine;
      end else begin
        if (outcome == OUTCOME_REPORTED && previous == OUTCOME_ABORTED && boundary < 0.0) boundary = offset;
        previous = outcome;
        if (boundary >= 0.0) past++;
        offset += coarse;
      end
    end
    if (fine_stage) begin
      $display("%s: %0d fine trials, %0d repeated and %0d reported", name, step, aborted, reported);
      if (aborted == 0 || reported == 0) fail($sformatf("%s: the fine sweep did not cross the report", name));
    end

    if (kind == MODE_FULL) begin
      period_ns = core_period;
      core_cycles(20);
    end
  endtask

  // STATUS while an aborted capture is owed, and repeats under a cleared mask bit
  task automatic run_owed();
    logic [31:0] status;
    logic [31:0] fails;
    logic [31:0] done;
    real fall;
    real limit;
    int reads;
    int idle_reads;
    int guard;
    int element;
    int other;
    string what;
    element = OWN_ELEMENT;
    other = OWN_ELEMENT + 32;

    // Part 0 clears RUN in mid-capture, then pulses rst_smp_n, and the
    // capture must be repeated and finish. Part 1 also clears the mask bit,
    // and part 2 clears the mask bit alone, so the repeat must be skipped.
    for (int part = 0; part < 3; part++) begin
      own_setup();
      own_first_mode = MODE_NORMAL;
      own_repeat_mode = MODE_NORMAL;
      set_mask(part == 2 ? (64'h1 << element) | (64'h1 << other) : 64'h1 << element);
      reg_write(REG_CTRL, 32'h1);
      wait_sample(element, 50);
      if (part < 2) reg_write(REG_CTRL, 32'h0);
      if (part > 0) set_mask(part == 1 ? 64'h0 : 64'h1 << other);
      wait_sample(element, 200);
      what = "mask bit cleared with RUN set";
      if (part == 0) what = "RUN cleared";
      if (part == 1) what = "RUN and the mask bit cleared";
      $display("part %0d: %s, rst_smp_n in mid-capture of element %0d at sample %0d", part, what, element,
               source_sample);
      smp_reset_pulse(fall);

      // every STATUS read before the repeat's last sample shows the capture busy
      if (part == 0) begin
        reads = 0;
        idle_reads = 0;
        limit = $realtime + 6000.0;
        while (!(own_strobes[element] >= 2 && source_state == SOURCE_AFTER) && $realtime < limit) begin
          reg_read(REG_STATUS, status);
          reads++;
          if (status[0] !== 1'b1) begin
            idle_reads++;
            if (idle_reads <= 3) begin
              fail($sformatf("STATUS %h %0.1f ns after rst_smp_n fell, while the capture of element %0d is owed",
                             status, $realtime - fall, element));
            end
          end
        end
        $display("owed capture: %0d STATUS reads, %0d without capture_busy, %0d captures of element %0d", reads,
                 idle_reads, own_strobes[element], element);
        if (own_strobes[element] < 2) begin
          fail($sformatf("the aborted capture of element %0d was not repeated while RUN is 0", element));
        end
      end

      // with RUN set, stop once the next element is captured
      if (part == 2) begin
        guard = 0;
        while (own_strobes[other] == 0 && guard < 400) begin
          core_cycles(20);
          guard++;
        end
        reg_write(REG_CTRL, 32'h0);
      end

      // wait for the record, then for a quiet block
      guard = 0;
      while (part != 1 && own_good[element] + own_good[other] == 0 && guard < 400) begin
        core_cycles(100);
        guard++;
      end
      core_cycles(200);
      wait_idle();
      core_cycles(part == 1 ? 3000 : OWN_WINDOW);
      read_counts(fails, done);
      $display("part %0d: %0d captures of element %0d, %0d of element %0d, CAP_FAILS %0d, DONE %0d", part,
               own_strobes[element], element, own_strobes[other], other, fails, done);
      if (part == 0 && (own_strobes[element] != 2 || own_good[element] != 1)) begin
        fail($sformatf("element %0d captured %0d times with %0d records, expected 2 and 1", element,
                       own_strobes[element], own_good[element]));
      end
      if (part > 0 && own_strobes[element] != 1) begin
        fail($sformatf("element %0d captured again although its mask bit is 0", element));
      end
      if (part > 0 && own_good[element] + own_failed[element] != 0) fail("a result of the skipped capture was sent");
      if (part == 2 && (own_strobes[other] != 1 || own_good[other] != 1)) begin
        fail($sformatf("element %0d not captured once", other));
      end
      if (fails != 32'h0 || done != (part == 1 ? 32'h0 : 32'h1)) begin
        fail($sformatf("part %0d: CAP_FAILS %0d and DONE %0d, expected 0 and %0d", part, fails, done,
                       part == 1 ? 0 : 1));
      end
    end
    own_trial = 1'b0;
  endtask

  // wait until a capture of an element has sent the given sample
  task automatic wait_sample(input int element, input int sample);
    int guard;
    guard = 0;
    while (!(source_state == SOURCE_STREAM && source_element == element && source_sample >= sample) && guard < 40000) begin
      @(posedge clk_smp);
      guard++;
    end
    if (guard >= 40000) fail($sformatf("capture of element %0d never reached sample %0d", element, sample));
  endtask

  // wait for the end of the next capture of an element
  task automatic wait_capture(input int element);
    real last;
    int guard;
    last = last_sample_time[element];
    guard = 0;
    while (last_sample_time[element] == last && guard < 40000) begin
      @(posedge clk_core);
      guard++;
    end
    if (last_sample_time[element] == last) fail($sformatf("no capture of element %0d", element));
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9e3779b97f4a7c15 ^ (seed * 64'h2545f4914f6cdd1d);
    errors = 0;
    for (int n = 0; n < 16; n++) protocol_errors[n] = 0;
    phase = 0;
    judge = 0;
    core_cycle = 0;
    smp_cycle = 0;
    source_state = SOURCE_IDLE;
    source_element = 0;
    source_variant = 0;
    source_mode = MODE_NORMAL;
    source_sample = 0;
    source_settle = 0;
    visits_started = 0;
    strobe_seen = 1'b0;
    select_seen = '0;
    strobe_previous = 1'b0;
    select_previous = '0;
    strobe_since_reset = 1'b0;
    stale_beats = 0;
    order_state = ORDER_FROM_START;
    order_repeat = 1'b0;
    mask_now = '1;
    last_selected = 0;
    smp_quiet = 0;
    source_after_reset = 1'b0;
    source_rewinds = 0;
    source_bursts = 1'b0;
    burst_gap = 0;
    burst_left = 0;
    fast_left = 0;
    bursts_sent = 0;
    burst_captures = 0;
    reference_scale = 4096;
    own_trial = 1'b0;
    sweep_kind = MODE_NORMAL;
    own_hold = 1'b0;
    own_variant = 0;
    own_first_mode = MODE_NORMAL;
    own_repeat_mode = MODE_NORMAL;
    own_reference = 0.0;
    own_reference_set = 1'b0;
    shift_trial = 1'b0;
    trial_variant = 0;
    consumer_mode = 0;
    hold_ready = 1'b0;
    pause_left = 0;
    beat_count = 0;
    valid_previous = 1'b0;
    ready_previous = 1'b0;
    data_previous = '0;
    core_reset_cycles = 0;
    results_seen = 0;
    results_since_reset = 0;
    flag_known = '0;
    first_beat_time = 0.0;
    first_beat_armed = 1'b0;
    cycle_bound = 0.0;
    alarm_quiet = 1'b1;
    captured = '0;
    memory_checks = 0;
    apb_busy = 1'b0;
    apb_waits = 0;
    apb_quiet = 0;
    apb_reset_edges = 0;
    for (int e = 0; e < 64; e++) begin
      source_visit[e] = 0;
      bench_count[e] = 0;
      strobe_time[e] = 0.0;
      last_sample_time[e] = 0.0;
      planned_mode[e] = MODE_NORMAL;
      result_latency[e] = 0.0;
      own_strobes[e] = 0;
      own_failed[e] = 0;
      own_good[e] = 0;
      own_count[e] = 0;
      own_last_failed[e] = 1'b0;
      state_known[e] = 1'b0;
      state_waiting[e] = 1'b0;
      state_value[e] = '0;
      state_pending[e] = '0;
      trend_pending[e] = '0;
      trend_pending_slot[e] = 0;
      for (int s = 0; s < 16; s++) begin
        trend_known[e][s] = 1'b0;
        trend_value[e][s] = '0;
      end
    end

    // inputs at rest, every reset asserted
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_apb_n = 1'b0;
    smp_tvalid = 1'b0;
    smp_tdata = '0;
    smp_tuser = '0;
    res_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // load the vectors over a marker, so that a missing file is seen
    for (int n = 0; n < CAPTURE_LINES; n++) captures[n] = MISSING;
    for (int n = 0; n < VARIANT_LINES; n++) variants[n] = MISSING;
    for (int n = 0; n < RECORD_LINES; n++) records[n] = MISSING;
    $readmemh("tests/cases/captures.hex", captures);
    $readmemh("tests/cases/variants.hex", variants);
    $readmemh("tests/cases/records.hex", records);
    if (captures[511] === MISSING || variants[0] === MISSING || records[3] === MISSING) begin
      $display("BENCH FAIL: test vectors missing in tests/cases (run model/gen_cases.py)");
      $finish;
    end
    load_plan(test_name);
    consumer_mode = phase_consumer[0];
    alarm_quiet = phase_flags[0] == 64'h0 || phase_consumer[0] != 1;
    $display("test %s, seed %0d: %0d phases, %0d sweeps, clk_core period %0.6f ns", test_name, seed, phase_count,
             phase_sweeps[0], period_ns);

    // release the resets in a seeded order
    #(150.0);
    judge = 1;
    for (int step = 0; step < 3; step++) begin
      #(draw(20000) / 1000.0);
      away_from_edges();
      case ((int'(seed) + step) % 3)
        0: rst_core_n = 1'b1;
        1: rst_smp_n = 1'b1;
        default: rst_apb_n = 1'b1;
      endcase
    end
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    rst_apb_n = 1'b1;
    core_cycles(20);

    case (test_name)
      "workload": run_workload();
      "edges": run_edges();
      "capture_fail": begin
        run_capture_fail();
        sweep_kind = MODE_BAD_FIRST;
      end
      "overrun": begin
        run_overrun();
        sweep_kind = MODE_FULL;
      end
      "stall": run_stall();
      "memory": run_memory();
      "resets": begin
        run_resets();
        run_owed();
        sweep_kind = MODE_QUIET;
      end
      "reset_min": run_reset_min();
      "trend": run_trend();
      "pending": run_pending();
      "overlap": run_overlap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // sample resets swept over a failed capture, after the run's own test
    if (sweep_kind != MODE_NORMAL) run_fail_sweep(sweep_kind);

    core_cycles(100);
    $display("%0d captures, %0d stale matching beats in strobe cycles, %0d memory words matched", visits_started,
             stale_beats, memory_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  end

endmodule
