// Channel partition testbench

`timescale 1ns/1ps

module txhm_chan_tb;

  localparam int CAPTURE_LINES = 16384;
  localparam int VARIANT_LINES = 1024;
  localparam int RECORD_LINES = 4096;
  localparam logic [63:0] MISSING = 64'hdead_beef_0bad_f00d;
  localparam int JOB_LINES = 256;
  localparam int ELEMENT_LIMIT = 16000;
  localparam int ELEMENT_TIMEOUT = 40000;
  localparam int ELEMENT_SLACK = 600;

  // ports
  logic        clk_core;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        elem_start;
  logic [3:0]  elem_index;
  logic        elem_busy;
  logic        cap_rd_en;
  logic [7:0]  cap_rd_addr;
  logic [63:0] cap_ref_rdata;
  logic [63:0] cap_obs_rdata;
  logic        wb_valid;
  logic        wb_last;
  logic [63:0] wb_data;
  logic        wb_ready;
  logic [1:0]  cfg_part_id;
  logic [7:0]  cfg_mu_shift;

  txhm_chan dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .elem_start    (elem_start),
    .elem_index    (elem_index),
    .elem_busy     (elem_busy),
    .cap_rd_en     (cap_rd_en),
    .cap_rd_addr   (cap_rd_addr),
    .cap_ref_rdata (cap_ref_rdata),
    .cap_obs_rdata (cap_obs_rdata),
    .wb_valid      (wb_valid),
    .wb_last       (wb_last),
    .wb_data       (wb_data),
    .wb_ready      (wb_ready),
    .cfg_part_id   (cfg_part_id),
    .cfg_mu_shift  (cfg_mu_shift)
  );

  // test vectors
  logic [63:0] captures [CAPTURE_LINES];
  logic [63:0] variants [VARIANT_LINES];
  logic [63:0] records [RECORD_LINES];
  logic [63:0] jobs [JOB_LINES];

  // capture pair as the partition sees it
  logic [63:0] ref_words [256];
  logic [63:0] obs_words [256];

  string test_name;
  real period_ns;
  int errors;
  longint unsigned cycle;
  longint unsigned rng_state;

  // bench state shared with the monitors
  logic        in_reset;
  logic        ready_1;
  logic        ready_2;
  logic        job_active;
  logic        late_start_driven;
  logic        read_seen;
  logic [7:0]  address_seen;
  logic        start_1;
  logic        start_2;
  logic [63:0] taken [4];
  int          taken_count;
  logic        record_done;
  longint unsigned start_cycle;
  longint unsigned last_cycle;
  int          element_cycles;
  int          ready_mode;
  int          ready_low_left;
  int          spurious_starts;

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888889;
    end
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // report a mismatch
  task automatic fail(input string text);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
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

  // fill the capture pair with one variant
  task automatic load_variant(input int variant);
    int capture;
    int rotation;
    int scale;
    int shift;
    logic [2:0] transform;
    logic [63:0] beat;
    logic [31:0] ref_sample;
    logic [31:0] obs_sample;
    capture = int'(variants[variant][15:0]);
    rotation = int'(variants[variant][24:16]);
    transform = variants[variant][27:25];
    scale = int'(variants[variant][47:32]);
    shift = int'(variants[variant][63:56]);
    for (int n = 0; n < 512; n++) begin
      beat = captures[capture * 512 + ((n + rotation) % 512)];
      ref_sample = move_sample(beat[31:0], transform, 4096);
      beat = captures[capture * 512 + ((n + rotation + 512 - shift) % 512)];
      obs_sample = move_sample(beat[63:32], transform, scale);
      if (n % 2 == 0) begin
        ref_words[n / 2][31:0] = ref_sample;
        obs_words[n / 2][31:0] = obs_sample;
      end else begin
        ref_words[n / 2][63:32] = ref_sample;
        obs_words[n / 2][63:32] = obs_sample;
      end
    end
  endtask

  // Capture SRAM pair with its pins on the partition's pins, as the floorplan
  // places it. The macro registers the read, so a word arrives in the cycle
  // after cap_rd_en, a quarter period after the edge, and other cycles carry
  // random data where the kit model drives X.
  always @(posedge clk_core) begin
    if (read_seen === 1'b1) begin
      cap_ref_rdata <= #(period_ns / 4.0) ref_words[address_seen];
      cap_obs_rdata <= #(period_ns / 4.0) obs_words[address_seen];
    end else begin
      cap_ref_rdata <= #(period_ns / 4.0) {draw(32'hffffffff), draw(32'hffffffff)};
      cap_obs_rdata <= #(period_ns / 4.0) {draw(32'hffffffff), draw(32'hffffffff)};
    end
  end

  // write-back permits, driven a quarter period after the edge
  always @(posedge clk_core) begin
    logic next_ready;
    next_ready = 1'b1;
    if (ready_mode == 1) begin
      if (ready_low_left > 0) begin
        ready_low_left <= ready_low_left - 1;
        next_ready = 1'b0;
      end else if (draw(100) < 3) begin
        ready_low_left <= 20 + int'(draw(400));
        next_ready = 1'b0;
      end else begin
        next_ready = draw(100) < 60;
      end
    end
    wb_ready <= #(period_ns / 4.0) next_ready;
  end

  // Judge each cycle mid-cycle, when the partition's outputs and the
  // bench's inputs of that cycle are both settled.
  always @(negedge clk_core) begin
    cycle++;
    read_seen = cap_rd_en;
    address_seen = cap_rd_addr;
    if (!rst_n || in_reset) begin
      taken_count = 0;
      job_active = 1'b0;
      start_1 = 1'b0;
      start_2 = 1'b0;
      ready_1 = 1'b0;
      ready_2 = 1'b0;
    end else begin
      if ($isunknown({elem_busy, cap_rd_en, wb_valid})) begin
        fail("unknown value on elem_busy, cap_rd_en or wb_valid");
      end
      if (cap_rd_en === 1'b1 && $isunknown(cap_rd_addr)) fail("unknown cap_rd_addr");
      if (cap_rd_en === 1'b1 && elem_busy !== 1'b1) begin
        fail("capture read while elem_busy is low");
      end

      // elem_busy rises in the second cycle after an accepted start
      if (start_1 && elem_busy !== 1'b0) fail("elem_busy high in the first cycle after elem_start");
      if (start_2 && elem_busy !== 1'b1) fail("elem_busy not high in the second cycle after elem_start");
      if (job_active && !start_1 && !start_2 && !record_done && elem_busy !== 1'b1) begin
        fail("elem_busy fell before wb_last");
      end
      if (!job_active && elem_busy !== 1'b0) fail("elem_busy high without an accepted elem_start");

      if (wb_valid === 1'b1) begin
        if (ready_2 !== 1'b1) begin
          fail("write-back word offered without a permit two cycles before");
        end
        if (elem_busy !== 1'b1) fail("write-back word offered while elem_busy is low");
        if ($isunknown(wb_data) || $isunknown(wb_last)) begin
          fail("unknown write-back word");
        end
        if (taken_count >= 4) begin
          fail("more than four write-back words for one element");
        end else begin
          taken[taken_count] = wb_data;
        end
        taken_count++;
        if (wb_last === 1'b1) begin
          if (taken_count != 4) begin
            fail($sformatf("wb_last on word %0d", taken_count - 1));
          end
          last_cycle = cycle;
          record_done = 1'b1;
        end
      end else if (wb_last === 1'b1) begin
        fail("wb_last without wb_valid");
      end
      if (record_done && last_cycle + 1 == cycle) begin
        if (elem_busy !== 1'b0) fail("elem_busy still high in the cycle after wb_last");
        job_active = 1'b0;
      end

      // an accepted start opens a job; starts while busy are ignored
      start_2 = start_1;
      start_1 = elem_start === 1'b1 && elem_busy === 1'b0 && !start_1;
      if (start_1) begin
        if (job_active) fail("elem_start taken while a job is open");
        job_active = 1'b1;
        taken_count = 0;
        record_done = 1'b0;
        start_cycle = cycle;
      end
    end
    ready_2 = ready_1;
    ready_1 = wb_ready;
  end

  // move to a quarter period after the next edge, where the bench drives
  task automatic core_step();
    @(posedge clk_core);
    #(period_ns / 4.0);
  endtask

  // wait for the partition to drop elem_busy
  task automatic wait_idle();
    int guard;
    guard = 0;
    while (elem_busy !== 1'b0) begin
      core_step();
      guard++;
      if (guard > ELEMENT_TIMEOUT) begin
        fail("elem_busy never fell");
        return;
      end
    end
  endtask

  // start one element and check its record; a reset after reset_after cycles
  // (or after the second write-back word when negative) cuts it short
  task automatic run_job(input int job, input int reset_after);
    int variant;
    int index;
    int part;
    logic [63:0] expected [4];
    logic [7:0] mu;
    int guard;
    int cycles;
    int floor;
    variant = int'(jobs[job][47:32]);
    index = int'(jobs[job][11:8]);
    part = int'(jobs[job][13:12]);
    mu = variants[variant][55:48];
    load_variant(variant);
    for (int word = 0; word < 4; word++) begin
      expected[word] = records[variant * 4 + word];
    end
    expected[0][5:0] = 6'(16 * part + index);
    wait_idle();

    // Start in the first idle cycle, soon after, or after a long pause. A
    // start just refused in the last busy cycle leaves one idle cycle, so
    // that elem_start stays a one-cycle pulse.
    if (late_start_driven) core_step();
    late_start_driven = 1'b0;
    case (draw(4))
      0: ;
      1: repeat (1 + draw(6)) core_step();
      2: repeat (7 + draw(60)) core_step();
      default: repeat (100 + draw(300)) core_step();
    endcase

    // start pulse with the step shifts present only in its cycle
    cfg_part_id = 2'(part);
    elem_index = 4'(index);
    cfg_mu_shift = mu;
    elem_start = 1'b1;
    core_step();
    elem_start = 1'b0;
    elem_index = 4'(draw(16));
    cfg_mu_shift = ~mu;
    core_step();
    core_step();

    // starts while busy must be ignored
    for (int pulse = 0; pulse < spurious_starts; pulse++) begin
      repeat (500 + draw(3000)) core_step();
      elem_index = 4'(draw(16));
      cfg_mu_shift = 8'(draw(256));
      elem_start = 1'b1;
      core_step();
      elem_start = 1'b0;
    end

    guard = 0;
    while (!record_done) begin
      core_step();
      elem_start = 1'b0;
      guard++;

      // a start in the cycle of wb_last, while elem_busy is still high, is ignored
      if (spurious_starts > 0 && wb_valid === 1'b1 && wb_last === 1'b1) begin
        elem_start = 1'b1;
        elem_index = 4'(draw(16));
        late_start_driven = 1'b1;
      end

      if ((reset_after > 0 && guard == reset_after) || (reset_after < 0 && taken_count >= 2)) begin
        $display("reset in mid-element %0d after %0d cycles", job, guard);
        apply_reset(3 + draw(20));
        return;
      end
      if (guard > ELEMENT_TIMEOUT) begin
        fail($sformatf("job %0d: no record after %0d cycles", job, guard));
        return;
      end
    end

    // the record is complete and elem_busy low, so the next job may start in this cycle
    for (int word = 0; word < 4; word++) begin
      if (taken[word] !== expected[word]) begin
        fail($sformatf("job %0d element %0d word %0d: got %h, expected %h", job, 16 * part + index, word,
                       taken[word], expected[word]));
      end
    end
    cycles = int'(last_cycle - start_cycle);
    if (cycles > element_cycles) element_cycles = cycles;

    // Every phase streams at its stated rate, so the element takes at
    // least the correlation passes plus 4M cycles each for fit and residual.
    // Withheld permits only lengthen the write-back.
    floor = (txhm_pkg::MAX_LAG / txhm_pkg::LAGS_PER_CYCLE) * 512 + 8 * (512 - int'(expected[0][21:16]));
    if (cycles < floor || (ready_mode == 0 && cycles > floor + ELEMENT_SLACK)) begin
      fail($sformatf("job %0d: element took %0d cycles, expected %0d to %0d", job, cycles, floor,
                     floor + ELEMENT_SLACK));
    end
    $display("job %0d element %0d variant %0d: record checked, %0d cycles (%0d over the streaming time)", job,
             16 * part + index, variant, cycles, cycles - floor);
  endtask

  // synchronous reset, checking that the partition stays quiet
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    in_reset = 1'b1;
    core_step();
    for (int count = 0; count < length; count++) begin
      // a start during reset must be ignored
      elem_start = count == length / 2;
      core_step();
      if (count > 0 && (wb_valid !== 1'b0 || cap_rd_en !== 1'b0)) fail("wb_valid or cap_rd_en high during reset");
    end
    elem_start = 1'b0;
    rst_n = 1'b1;
    core_step();
    in_reset = 1'b0;
    core_step();
    if (elem_busy !== 1'b0 || wb_valid !== 1'b0 || cap_rd_en !== 1'b0) begin
      fail("partition not idle after reset");
    end
  endtask

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

  initial begin
    int job_count;
    int selected [$];
    int run_number;
    longint unsigned seed;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9e3779b97f4a7c15 ^ seed;
    errors = 0;
    cycle = 0;
    element_cycles = 0;
    ready_mode = 0;
    ready_low_left = 0;
    spurious_starts = 0;
    in_reset = 1'b1;
    record_done = 1'b0;
    job_active = 1'b0;
    late_start_driven = 1'b0;
    read_seen = 1'b0;
    address_seen = '0;
    taken_count = 0;
    last_cycle = 0;
    start_cycle = 0;
    start_1 = 1'b0;
    start_2 = 1'b0;
    ready_1 = 1'b0;
    ready_2 = 1'b0;
    cap_ref_rdata = '0;
    cap_obs_rdata = '0;
    wb_ready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    elem_start = 1'b0;
    elem_index = '0;
    cfg_part_id = '0;
    cfg_mu_shift = 8'h69;
    rst_n = 1'b0;
    for (int n = 0; n < JOB_LINES; n++) jobs[n] = {8'hff, 56'h0};
    // load the vectors over a marker, so that a missing file is seen
    for (int n = 0; n < CAPTURE_LINES; n++) captures[n] = MISSING;
    for (int n = 0; n < VARIANT_LINES; n++) variants[n] = MISSING;
    for (int n = 0; n < RECORD_LINES; n++) records[n] = MISSING;
    $readmemh("tests/cases/captures.hex", captures);
    $readmemh("tests/cases/variants.hex", variants);
    $readmemh("tests/cases/records.hex", records);
    $readmemh("tests/cases/chan_plan.hex", jobs);
    if (captures[511] === MISSING || variants[0] === MISSING || records[3] === MISSING) begin
      $display("BENCH FAIL: test vectors missing in tests/cases (run model/gen_cases.py)");
      $finish;
    end

    case (test_name)
      "workload":   run_number = 0;
      "permits":    run_number = 1;
      "saturation": run_number = 2;
      "reset":      run_number = 3;
      "delays":     run_number = 4;
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
    for (int n = 0; n < JOB_LINES && jobs[n][63:56] != 8'hff; n++) begin
      if (int'(jobs[n][7:0]) == run_number) selected.push_back(n);
    end
    if (selected.size() == 0) begin
      $display("BENCH FAIL: no jobs for test %s in tests/cases/chan_plan.hex", test_name);
      $finish;
    end
    $display("test %s: %0d elements, clk_core period %0.6f ns", test_name, selected.size(), period_ns);

    // reset
    repeat (8) core_step();
    rst_n = 1'b1;
    core_step();
    in_reset = 1'b0;
    repeat (4) core_step();

    case (test_name)
      "permits": begin
        ready_mode = 1;
        spurious_starts = 3;
        foreach (selected[n]) run_job(selected[n], 0);
      end
      "reset": begin
        // cut elements in correlation, fit, residual and write-back
        run_job(selected[0], 3000);
        run_job(selected[1], 9500);
        run_job(selected[2], 11500);
        ready_mode = 1;
        run_job(selected[0], -1);
        foreach (selected[n]) run_job(selected[n], 0);
      end
      default: begin
        foreach (selected[n]) run_job(selected[n], 0);
      end
    endcase
    wait_idle();

    // the partition stays quiet once idle
    repeat (400) core_step();

    if (element_cycles > ELEMENT_LIMIT) begin
      fail($sformatf("element took %0d cycles, the limit is %0d", element_cycles, ELEMENT_LIMIT));
    end
    $display("FIGURE element_cycles %0d", element_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
