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
  localparam int CORE_RESET_CYCLES = 72;
  localparam int QUIET_CYCLES = 2000;
  localparam int START_AFTER_RESET = 10;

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
  int          reset_length;
  logic        prompt_start;

  // one-cycle resets and the outputs that follow them
  logic        output_check;
  longint unsigned fall_cycle;
  logic        rst_n_previous;
  logic        held_idle;
  logic        profiling;
  int          read_edges [$];
  int          offer_cycles [$];
  logic        read_previous;
  int          output_errors;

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

  // write-back permits, driven a quarter period after the edge: always,
  // withheld at random, or withheld throughout
  always @(posedge clk_core) begin
    logic next_ready;
    next_ready = 1'b1;
    if (ready_mode == 2) begin
      next_ready = 1'b0;
    end else if (ready_mode == 1) begin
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
    check_outputs();
  end

  // Outputs with a reset value. From the third cycle after rst_n falls
  // they hold that value until an element is taken again, and
  // cap_rd_addr and wb_data are 0 whenever their strobe is low.
  task automatic check_outputs();
    if (output_check) begin
      if (rst_n === 1'b0 && rst_n_previous === 1'b1) begin
        fall_cycle = cycle;
        held_idle = 1'b1;
      end
      if (cycle >= fall_cycle + 3) begin
        if (elem_start === 1'b1 && rst_n === 1'b1 && !in_reset) held_idle = 1'b0;
        if (held_idle && {elem_busy, cap_rd_en, wb_valid, wb_last} !== 4'b0000) begin
          output_fail($sformatf("cycle f+%0d: elem_busy %b, cap_rd_en %b, wb_valid %b, wb_last %b after the reset",
                                cycle - fall_cycle, elem_busy, cap_rd_en, wb_valid, wb_last));
        end
        if (cap_rd_en !== 1'b1 && cap_rd_addr !== 8'd0) begin
          output_fail($sformatf("cycle f+%0d: cap_rd_addr %0d with cap_rd_en %b", cycle - fall_cycle, cap_rd_addr,
                                cap_rd_en));
        end
        if (wb_valid !== 1'b1 && wb_data !== 64'd0) begin
          output_fail($sformatf("cycle f+%0d: wb_data %h with wb_valid %b", cycle - fall_cycle, wb_data, wb_valid));
        end
      end
    end
    rst_n_previous = rst_n;

    // read edges and offered words of a profiled element, by cycle after its start
    if (profiling && job_active) begin
      if (cap_rd_en !== read_previous) read_edges.push_back(int'(cycle - start_cycle));
      if (wb_valid === 1'b1) offer_cycles.push_back(int'(cycle - start_cycle));
    end
    read_previous = cap_rd_en;
  endtask

  task automatic output_fail(input string text);
    output_errors++;
    if (output_errors <= 20) fail(text);
    else errors++;
  endtask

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

  // Every phase streams at its stated rate, so the element takes at
  // least the correlation passes plus 4M cycles each for fit and residual.
  function automatic int streaming_cycles(input int variant);
    return (txhm_pkg::MAX_LAG / txhm_pkg::LAGS_PER_CYCLE) * 512 + 8 * (512 - int'(records[variant * 4][21:16]));
  endfunction

  // start one element and check its record; a reset after reset_after cycles
  // (or after -reset_after write-back words when negative) cuts it short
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
    if (!prompt_start) begin
      case (draw(4))
        0: ;
        1: repeat (1 + draw(6)) core_step();
        2: repeat (7 + draw(60)) core_step();
        default: repeat (100 + draw(300)) core_step();
      endcase
    end
    prompt_start = 1'b0;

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

      if ((reset_after > 0 && guard == reset_after) || (reset_after < 0 && taken_count >= -reset_after)) begin
        $display("reset in mid-element %0d after %0d cycles and %0d write-back words", job, guard, taken_count);
        if (ready_mode == 2 && (elem_busy !== 1'b1 || taken_count != 0)) begin
          fail("the partition is not holding its record when the permits are withheld");
        end
        apply_reset(reset_length > 0 ? reset_length : 3 + draw(20));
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

    // Withheld permits only lengthen the write-back.
    floor = streaming_cycles(variant);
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
    leave_reset();
  endtask

  // Release the reset. A start in cycle 9 after rst_n rises must be
  // ignored, and the next element starts in cycle 10, the first in which
  // the partition takes one.
  task automatic leave_reset();
    rst_n = 1'b1;
    repeat (START_AFTER_RESET - 1) core_step();
    elem_start = 1'b1;
    elem_index = 4'(draw(16));
    core_step();
    elem_start = 1'b0;
    in_reset = 1'b0;
    prompt_start = 1'b1;
    if (elem_busy !== 1'b0 || wb_valid !== 1'b0 || cap_rd_en !== 1'b0) begin
      fail("partition not idle after reset");
    end
  endtask

  // after a reset the partition offers nothing until it is started again
  task automatic check_quiet();
    int offered;
    offered = 0;
    prompt_start = 1'b0;
    for (int count = 0; count < QUIET_CYCLES; count++) begin
      core_step();
      if (wb_valid !== 1'b0 || elem_busy !== 1'b0 || cap_rd_en !== 1'b0) offered++;
    end
    if (offered > 0) begin
      fail($sformatf("wb_valid, elem_busy or cap_rd_en high in %0d of the %0d cycles after the reset", offered,
                     QUIET_CYCLES));
    end
    $display("quiet for %0d cycles after the reset", QUIET_CYCLES);
  endtask

`ifdef TXHM_CLOCK_PROBES
  // Two rising edges of a divided clock are never closer than its own
  // period, in reset or not. This reaches inside the design, which the
  // netlist runs cannot, so it is compiled only with this define.
  real  divided_rise [2];
  logic divided_level [2];
  longint unsigned divided_edges;
  int   divided_errors;

  task automatic divided_edge(input int index, input logic level, input int ratio, input string name);
    if (level === 1'b1 && divided_level[index] === 1'b0) begin
      if (divided_rise[index] >= 0.0 && $realtime - divided_rise[index] < ratio * period_ns - 0.01) begin
        divided_errors++;
        if (divided_errors <= 3) begin
          fail($sformatf("%s rose %0.3f ns after its last rising edge (rst_n %b)", name,
                         $realtime - divided_rise[index], rst_n));
        end else begin
          errors++;
        end
      end
      divided_rise[index] = $realtime;
      divided_edges++;
    end
    divided_level[index] = level;
  endtask

  final $display("divided clocks: %0d rising edges checked", divided_edges);

  initial begin
    divided_errors = 0;
    for (int n = 0; n < 2; n++) divided_rise[n] = -1.0;
    divided_edges = 0;
  end

  always @(dut.u_clkgen.clk_div2) divided_edge(0, dut.u_clkgen.clk_div2, 2, "clk_div2");
  always @(dut.u_clkgen.clk_div4) divided_edge(1, dut.u_clkgen.clk_div4, 4, "clk_div4");
`endif

  // Start an element promptly after a reset and hold rst_n low for one
  // cycle, offset cycles after the start cycle. Every start follows a
  // one-cycle reset, so the divided clocks stand in the same phase and the
  // reads and offers fall in the same cycles in every trial.
  task automatic cut_job(input int job, input int offset, input string where);
    int variant;
    variant = int'(jobs[job][47:32]);
    load_variant(variant);
    wait_idle();
    cfg_part_id = jobs[job][13:12];
    elem_index = jobs[job][11:8];
    cfg_mu_shift = variants[variant][55:48];
    elem_start = 1'b1;
    core_step();
    elem_start = 1'b0;
    elem_index = 4'(draw(16));
    cfg_mu_shift = ~cfg_mu_shift;
    repeat (offset - 1) core_step();
    $display("one-cycle reset %0d cycles after the start (%s): cap_rd_en %b, wb_valid %b", offset, where, cap_rd_en,
             wb_valid);
    one_cycle_reset();
  endtask

  task automatic one_cycle_reset();
    rst_n = 1'b0;
    in_reset = 1'b1;
    core_step();
    leave_reset();
  endtask

  // profile one element, then cut it across its reads and its write-back
  task automatic run_reset_outputs(input int job);
    int cut;
    int first_offer;
    int last_offer;
    int cuts;
    int edges;
    output_check = 1'b1;
    ready_mode = 0;
    one_cycle_reset();
    profiling = 1'b1;
    run_job(job, 0);
    profiling = 1'b0;
    edges = read_edges.size();
    if (edges < 4 || offer_cycles.size() != 4) begin
      fail($sformatf("profile: %0d read edges and %0d offered words", edges, offer_cycles.size()));
      return;
    end
    first_offer = offer_cycles[0];
    last_offer = offer_cycles[3];
    $display("profile: reads from cycle %0d to %0d in %0d edges, words offered in cycles %0d %0d %0d %0d", read_edges[0],
             read_edges[edges - 1], edges, offer_cycles[0], offer_cycles[1], offer_cycles[2], offer_cycles[3]);
    cuts = 0;

    // around the first two and the last three edges of cap_rd_en
    foreach (read_edges[n]) begin
      if (n < 2 || n >= edges - 3) begin
        for (cut = read_edges[n] - 4; cut <= read_edges[n] + 2; cut++) begin
          if (cut < 1) continue;
          cut_job(job, cut, $sformatf("read edge %0d at %0d", n, read_edges[n]));
          cuts++;
        end
      end
    end

    // within reads, at eight points between the first and the last edge
    for (int point = 1; point <= 8; point++) begin
      cut = read_edges[0] + (read_edges[edges - 1] - read_edges[0]) * point / 9;
      cut_job(job, cut, "inside the reads");
      cuts++;
    end

    // every cycle of the write-back, from four cycles before the first word
    for (cut = first_offer - 4; cut <= last_offer + 1; cut++) begin
      cut_job(job, cut, $sformatf("write-back, words at %0d to %0d", first_offer, last_offer));
      cuts++;
    end

    // an uncut element after the last reset
    run_job(job, 0);
    output_check = 1'b0;
    $display("reset_outputs: %0d one-cycle resets, %0d output errors", cuts, output_errors);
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
    reset_length = 0;
    prompt_start = 1'b0;
    output_check = 1'b0;
    fall_cycle = 0;
    rst_n_previous = 1'b0;
    held_idle = 1'b0;
    profiling = 1'b0;
    read_previous = 1'b0;
    output_errors = 0;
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
      "reset_writeback": run_number = 5;
      "reset_outputs": run_number = 0;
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
    leave_reset();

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
        run_job(selected[0], -2);
        foreach (selected[n]) run_job(selected[n], 0);
      end
      "reset_writeback": begin
        // Cut the write-back with a reset of the core minimum after each
        // word, and once while withheld permits hold the whole record.
        reset_length = CORE_RESET_CYCLES;
        for (int words = 1; words <= 3; words++) begin
          run_job(selected[words], -words);
          check_quiet();
          run_job(selected[0], 0);
        end
        ready_mode = 2;
        run_job(selected[0], streaming_cycles(int'(jobs[selected[0]][47:32])) + ELEMENT_SLACK + 200);
        ready_mode = 0;
        check_quiet();
        foreach (selected[n]) run_job(selected[n], 0);
      end
      "reset_outputs": run_reset_outputs(selected[0]);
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
