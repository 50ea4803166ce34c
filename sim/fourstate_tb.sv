// Four-state reset and divider phase bench

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_NS = 0.888889;
  localparam real SMP_NS = 2.034505;
  localparam real APB_NS = 10.0;
  localparam int CORE_MIN = 72;
  localparam int SMP_MIN = 8;
  localparam int APB_MIN = 6;
  localparam int SETTLE = 8;

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        smp_tvalid = 1'b0;
  logic [63:0] smp_tdata = '0;
  logic [7:0]  smp_tuser = '0;
  logic [5:0]  sw_sel;
  logic        sw_strobe;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b1;
  logic        res_alarm;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  int errors = 0;
  int checked = 0;
  bit checking = 0;
  string test;

  txhm_top dut (.*);

  // clocks
  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(SMP_NS / 2.0) clk_smp = ~clk_smp;
  always #(APB_NS / 2.0) pclk = ~pclk;

  // the nine divided clocks
  wire [4:0] div4 = {dut.u_divider.clk_div4,
                     dut.u_chan3.u_clkgen.clk_div4, dut.u_chan2.u_clkgen.clk_div4,
                     dut.u_chan1.u_clkgen.clk_div4, dut.u_chan0.u_clkgen.clk_div4};
  wire [3:0] div2 = {dut.u_chan3.u_clkgen.clk_div2, dut.u_chan2.u_clkgen.clk_div2,
                     dut.u_chan1.u_clkgen.clk_div2, dut.u_chan0.u_clkgen.clk_div2};

  // control outputs that must be known after reset
  wire [15:0] controls = {sw_strobe, res_valid, res_alarm, apb_pready, apb_pslverr, |scan_out,
                          dut.u_chan0.elem_busy, dut.u_chan1.elem_busy,
                          dut.u_chan2.elem_busy, dut.u_chan3.elem_busy,
                          dut.u_chan0.wb_valid, dut.u_chan1.wb_valid,
                          dut.u_chan2.wb_valid, dut.u_chan3.wb_valid,
                          dut.u_chan0.cap_rd_en, dut.u_chan2.cap_rd_en};

  int div2_phase;
  int div4_phase;

  // resets of the logic and of the dividers, top first
  wire [4:0] logic_rst = {dut.u_chan3.reset_n, dut.u_chan2.reset_n, dut.u_chan1.reset_n,
                          dut.u_chan0.reset_n, dut.u_resets.core_rst_n};
  wire [4:0] divider_rst = {dut.u_chan3.divider_reset_n, dut.u_chan2.divider_reset_n,
                            dut.u_chan1.divider_reset_n, dut.u_chan0.divider_reset_n,
                            dut.u_resets.divider_rst_n};

  // synchronously reset registers of the divided clocks
  wire [3:0][7:0] chan_divided;
  assign chan_divided[0] = {dut.u_chan0.u_sequencer.idle, dut.u_chan0.u_sequencer.run_correlation,
                            dut.u_chan0.u_sequencer.run_fit, dut.u_chan0.u_sequencer.run_residual,
                            dut.u_chan0.u_sequencer.run_write, dut.u_chan0.u_lms.in_valid,
                            dut.u_chan0.u_regrowth.in_residual, dut.u_chan0.u_regrowth.done};
  assign chan_divided[1] = {dut.u_chan1.u_sequencer.idle, dut.u_chan1.u_sequencer.run_correlation,
                            dut.u_chan1.u_sequencer.run_fit, dut.u_chan1.u_sequencer.run_residual,
                            dut.u_chan1.u_sequencer.run_write, dut.u_chan1.u_lms.in_valid,
                            dut.u_chan1.u_regrowth.in_residual, dut.u_chan1.u_regrowth.done};
  assign chan_divided[2] = {dut.u_chan2.u_sequencer.idle, dut.u_chan2.u_sequencer.run_correlation,
                            dut.u_chan2.u_sequencer.run_fit, dut.u_chan2.u_sequencer.run_residual,
                            dut.u_chan2.u_sequencer.run_write, dut.u_chan2.u_lms.in_valid,
                            dut.u_chan2.u_regrowth.in_residual, dut.u_chan2.u_regrowth.done};
  assign chan_divided[3] = {dut.u_chan3.u_sequencer.idle, dut.u_chan3.u_sequencer.run_correlation,
                            dut.u_chan3.u_sequencer.run_fit, dut.u_chan3.u_sequencer.run_residual,
                            dut.u_chan3.u_sequencer.run_write, dut.u_chan3.u_lms.in_valid,
                            dut.u_chan3.u_regrowth.in_residual, dut.u_chan3.u_regrowth.done};
  wire [9:0] top_divided = {dut.u_neighbor_test.state, dut.u_neighbor_test.cmd_take,
                            dut.u_neighbor_test.read_request, dut.u_neighbor_test.mark,
                            |dut.u_neighbor_test.tested, |dut.u_neighbor_test.flags,
                            dut.u_neighbor_test.count[4:3]};

  bit watching = 0;
  int cycle = 0;
  int last_edge [9];
  int hold_edges;
  logic [4:0] logic_rst_before;
  int releases = 0;

  // compare the clocks in the high phase of every clk_core cycle
  always @(posedge clk_core) begin
    #(CORE_NS / 8.0);
    if (checking) begin
      checked++;
      if (test == "phase") begin
        if ((^{div4, div2}) === 1'bx) begin
          errors++;
          $display("FAIL %0t: divided clock unknown div4=%b div2=%b", $time, div4, div2);
        end else if (!(div4 == 5'b00000 || div4 == 5'b11111) || !(div2 == 4'b0000 || div2 == 4'b1111)) begin
          errors++;
          $display("FAIL %0t: divided clocks out of phase div4=%b div2=%b", $time, div4, div2);
        end else if (div4[0] && !div2[0]) begin
          errors++;
          $display("FAIL %0t: clk_div4 edge without clk_div2 edge", $time);
        end
        div2_phase = div2[0] ? 0 : div2_phase + 1;
        div4_phase = div4[0] ? 0 : div4_phase + 1;
        if (div2_phase > 1 || div4_phase > 3) begin
          errors++;
          $display("FAIL %0t: divided period wrong (%0d, %0d)", $time, div2_phase, div4_phase);
        end
      end else if ((^controls) === 1'bx) begin
        errors++;
        $display("FAIL %0t: control output unknown %b", $time, controls);
      end
    end
  end

  // Watch the divided clocks also in reset: no edge comes sooner than the
  // divided period, and the logic leaves reset in one cycle, on a clk_div4
  // edge, after taking its reset on two clk_div4 edges. An edge counts as
  // one in reset when the reset was low in the cycle before it.
  always @(posedge clk_core) begin
    #(CORE_NS / 8.0);
    cycle++;
    if (watching && test == "phase") begin
      for (int clock = 0; clock < 9; clock++) begin
        logic level;
        int period;
        level = clock < 5 ? div4[clock] : div2[clock - 5];
        period = clock < 5 ? 4 : 2;
        if (level === 1'b1) begin
          if (cycle - last_edge[clock] < period) begin
            errors++;
            $display("FAIL %0t: divided clock %0d edge %0d cycles after the last", $time, clock,
                     cycle - last_edge[clock]);
          end
          last_edge[clock] = cycle;
        end
      end
      if (divider_rst !== 5'b11111) begin
        hold_edges = 0;
      end else if (logic_rst_before === 5'b00000 && div4 === 5'b11111) begin
        hold_edges++;
      end
      if (logic_rst !== logic_rst_before && (logic_rst & ~logic_rst_before) !== 5'b00000) begin
        releases++;
        if (logic_rst_before !== 5'b00000 || logic_rst !== 5'b11111) begin
          errors++;
          $display("FAIL %0t: logic resets released apart %b to %b", $time, logic_rst_before, logic_rst);
        end else if (div4 !== 5'b11111) begin
          errors++;
          $display("FAIL %0t: logic released away from a clk_div4 edge", $time);
        end else if (hold_edges < 2) begin
          errors++;
          $display("FAIL %0t: logic released after %0d clk_div4 edges in reset", $time, hold_edges);
        end
      end
    end
    if (test == "xcheck") begin
      for (int p = 0; p < 4; p++) begin
        if (logic_rst[p + 1] === 1'b1 && (^chan_divided[p]) === 1'bx) begin
          errors++;
          $display("FAIL %0t: partition %0d divided-clock state unknown after reset %b", $time, p, chan_divided[p]);
        end
      end
      if (logic_rst[0] === 1'b1 && (^top_divided) === 1'bx) begin
        errors++;
        $display("FAIL %0t: neighbor test state unknown after reset %b", $time, top_divided);
      end
    end
    logic_rst_before = logic_rst;
  end

  // reset every domain for its minimum length, released apart
  task automatic reset_all(input int offset_ps);
    checking = 0;
    #(offset_ps / 1000.0);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_apb_n = 1'b0;
    fork
      begin
        #(CORE_MIN * CORE_NS);
        rst_core_n = 1'b1;
      end
      begin
        #(SMP_MIN * SMP_NS);
        rst_smp_n = 1'b1;
      end
      begin
        #(APB_MIN * APB_NS);
        rst_apb_n = 1'b1;
      end
    join
    repeat (SETTLE) @(posedge clk_core);
    div2_phase = 0;
    div4_phase = 0;
    checking = 1;
    watching = 1;
  endtask

  // core reset alone, at a random point of the divided period
  task automatic reset_core(input int offset_ps);
    checking = 0;
    #(offset_ps / 1000.0);
    rst_core_n = 1'b0;
    #(CORE_MIN * CORE_NS);
    rst_core_n = 1'b1;
    repeat (SETTLE) @(posedge clk_core);
    div2_phase = 0;
    div4_phase = 0;
    checking = 1;
  endtask

  // Make the divided-clock state unknown while the dividers are held, so
  // that only the resets that these registers take afterwards clear it
  task automatic poison_divided();
    dut.u_chan0.u_sequencer.idle = 1'bx;
    dut.u_chan0.u_sequencer.run_correlation = 1'bx;
    dut.u_chan0.u_sequencer.run_write = 1'bx;
    dut.u_chan0.u_lms.in_valid = 1'bx;
    dut.u_chan0.u_regrowth.done = 1'bx;
    dut.u_chan1.u_sequencer.idle = 1'bx;
    dut.u_chan1.u_sequencer.run_fit = 1'bx;
    dut.u_chan1.u_regrowth.in_residual = 1'bx;
    dut.u_chan2.u_sequencer.idle = 1'bx;
    dut.u_chan2.u_sequencer.run_residual = 1'bx;
    dut.u_chan3.u_sequencer.idle = 1'bx;
    dut.u_chan3.u_lms.in_valid = 1'bx;
    dut.u_neighbor_test.state = 'x;
    dut.u_neighbor_test.flags = 'x;
    dut.u_neighbor_test.tested = 'x;
    $display("fourstate: divided-clock state made unknown at %0t", $time);
  endtask

  // one APB write
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pwrite <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  // watchdog
  initial begin
    #200000;
    $display("FAIL: watchdog at %0t", $time);
    $display("FOURSTATE FAIL %s", test);
    $finish;
  end

  initial begin
    integer seed;
    if (!$value$plusargs("test=%s", test)) test = "phase";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("fourstate: test %s seed %0d", test, seed);

    // from the unknown power-up state
    reset_all(0);
    repeat (200) @(posedge clk_core);

    if (test == "phase") begin
      // reset again at random points, alone and together
      for (int round = 0; round < 24; round++) begin
        repeat ($urandom(seed) % 37) @(posedge clk_core);
        if (round % 2 == 0) begin
          reset_core($urandom(seed) % 889);
        end else begin
          reset_all($urandom(seed) % 889);
        end
        repeat (60) @(posedge clk_core);
        $display("fourstate: round %0d done, %0d samples, %0d errors", round, checked, errors);
      end
    end else begin
      // start the scheduler and let captures wait for samples
      apb_write(12'h004, 32'h1);
      repeat (3000) @(posedge clk_core);
      fork
        reset_all($urandom(seed) % 889);
        begin
          wait (rst_core_n === 1'b0);
          repeat (12) @(negedge clk_core);
          poison_divided();
        end
      join
      apb_write(12'h004, 32'h1);
      repeat (1000) @(posedge clk_core);
    end

    if (checked == 0) begin
      errors++;
      $display("FAIL: nothing was checked");
    end
    if (test == "phase" && releases < 24) begin
      errors++;
      $display("FAIL: only %0d reset releases seen", releases);
    end
    $display("fourstate: %0d samples checked, %0d errors", checked, errors);
    if (errors == 0) $display("FOURSTATE PASS %s", test);
    else $display("FOURSTATE FAIL %s", test);
    $finish;
  end

endmodule
