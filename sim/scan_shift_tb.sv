// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int WIDTH = 8;
  localparam real PERIOD = 10.0;
  localparam int MAX_LENGTH = 1024;
  localparam int EXTRA = 128;
  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic             clk_core = 1'b0;
  logic             scan_mode = 1'b1;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  int   length [WIDTH];
  bit   invert [WIDTH];
  bit   listed [WIDTH];
  bit   pattern [WIDTH][CYCLES];
  logic observed [WIDTH][CYCLES];
  int   cycles;
  int   failed_chains;

  scan_shift_dut u_dut (
    .clk_core  (clk_core),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Read the expected chains
  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    chain_length;
    int    chain_invert;
    int    longest;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL cannot open %s", path);
      $finish;
    end
    longest = 0;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      if (index < 0 || index >= WIDTH || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("SCAN SHIFT FAIL bad chain line %0d %0d %0d", index, chain_length, chain_invert);
        $finish;
      end
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      listed[index] = 1'b1;
      if (chain_length > longest) begin
        longest = chain_length;
      end
    end
    $fclose(file);
    for (int chain = 0; chain < WIDTH; chain++) begin
      if (!listed[chain]) begin
        $display("SCAN SHIFT FAIL chain %0d has no expected length", chain);
        $finish;
      end
    end
    cycles = longest + EXTRA;
  endtask

  // Compare one chain's output with its input delayed and inverted
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count = 0;
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Tell whether a chain's output is another chain's input after some flops
  function automatic bit follows(int chain, int source, int delay, bit inverted);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int seed;
    int errors;
    int first;
    int delay;
    int found;
    bit [31:0] state;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    state = 32'h9E3779B9 ^ seed;
    for (int chain = 0; chain < WIDTH; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
    end
    $display("scan_shift: %0d chains, shifting %0d cycles of %0.1f ns", WIDTH, cycles, PERIOD);

    // Let the clock gates' latches open in scan mode
    repeat (4) begin
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 2) clk_core = 1'b0;
    end

    // Shift, with the inputs set while the clock is low and the outputs read after the edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < WIDTH; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD / 2) clk_core = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < WIDTH; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
      #(PERIOD / 4) clk_core = 1'b0;
      if (cycle % 200 == 199) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
        $fflush();
      end
    end

    // Check every chain after the first bit has come through
    failed_chains = 0;
    for (int chain = 0; chain < WIDTH; chain++) begin
      delay = length[chain] - 1;
      errors = mismatches(chain, delay, invert[chain]);
      if (errors == 0) begin
        $display("scan_shift: chain %0d passed, length %0d, %0s, %0d bits checked", chain,
                 length[chain], invert[chain] ? "inverted" : "not inverted", cycles - delay);
        continue;
      end
      failed_chains++;
      first = -1;
      for (int cycle = delay; cycle < cycles && first < 0; cycle++) begin
        if (observed[chain][cycle] !== (pattern[chain][cycle - delay] ^ invert[chain])) begin
          first = cycle;
        end
      end
      $display("scan_shift: chain %0d FAILED, %0d of %0d bits wrong, first at cycle %0d (got %b)",
               chain, errors, cycles - delay, first, observed[chain][first]);

      // Name the input, length and polarity that the output does show, if any
      found = 0;
      for (int source = 0; source < WIDTH && !found; source++) begin
        for (int length_seen = 1; length_seen <= cycles - EXTRA / 2 && !found; length_seen++) begin
          for (int polarity = 0; polarity < 2 && !found; polarity++) begin
            if (follows(chain, source, length_seen - 1, polarity[0])) begin
              $display("scan_shift: chain %0d output is the input of chain %0d after %0d flops, %0s",
                       chain, source, length_seen, polarity ? "inverted" : "not inverted");
              found = 1;
            end
          end
        end
      end
      if (!found) begin
        $display("scan_shift: chain %0d output follows no chain input", chain);
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS %0d chains", WIDTH);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, WIDTH);
    end
    $finish;
  end

endmodule
