// Results port

module txhm_results_port (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 write_mark,
  input  logic [5:0]           write_element,
  input  logic                 fail_mark,
  input  logic [5:0]           fail_element,
  input  logic                 test_mark,
  input  logic [5:0]           test_element,
  input  logic [63:0]          flags,
  input  logic [63:0][4:0]     counts,
  output logic                 read_request,
  output logic [5:0]           read_addr,
  input  logic                 read_grant,
  input  logic [255:0]         read_data,
  input  logic                 beat_ready,
  output logic                 beat_valid,
  output logic [63:0]          beat_data,
  output logic [1:0]           drops
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] INDEX = 3'd1;
  localparam logic [2:0] READ = 3'd2;
  localparam logic [2:0] LOAD = 3'd3;
  localparam logic [2:0] SEND = 3'd4;

  logic [2:0]   state;
  logic [63:0]  updated;
  logic [63:0]  testing;
  logic [63:0]  testing_next;
  logic [63:0]  write_set;
  logic [63:0]  ready;
  logic [63:0]  fail_set;
  logic [63:0]  test_set;
  logic [63:0]  sent;
  logic [63:0]  kept;
  logic [63:0]  lowest;
  logic [63:0]  marked_below;
  logic [63:0]  chosen;
  logic [5:0]   chosen_index;
  logic [4:0]   chosen_counts;
  logic         chosen_testing;
  logic         chosen_flag;
  logic [4:0]   chosen_count;
  logic [255:0] result;
  logic [1:0]   beat;
  logic         unused_fields;

  // Mark and clear in the updated map. A mark on an element whose earlier
  // result has not been read yet supersedes that result.
  assign fail_set = {63'd0, fail_mark} << fail_element;
  assign test_set = {63'd0, test_mark} << test_element;
  assign sent = chosen & {64{read_grant}};
  assign kept = updated & ~sent;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      updated <= 64'd0;
      drops <= 2'd0;
    end else begin
      updated <= kept | fail_set | test_set;
      drops <= 2'(|(fail_set & kept)) + 2'(|(test_set & (kept | fail_set)));
    end
  end

  // Hold an element back from its write-back until its test marks it. In
  // between, its state word is already the new record while its mark and
  // flag still belong to the old one. The flag for the chosen element is
  // registered to keep the map off the SRAM request path, and it is exact
  // in READ, because the choice stands still from INDEX on.
  assign write_set = {63'd0, write_mark} << write_element;
  assign testing_next = (testing & ~test_set) | write_set;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      testing <= 64'd0;
      chosen_testing <= 1'b0;
    end else begin
      testing <= testing_next;
      chosen_testing <= |(chosen & testing_next);
    end
  end

  assign ready = updated & ~testing;

  // Isolate the lowest marked element in its own stage, through a
  // six-level prefix OR of the marks below each element
  always_comb begin
    marked_below = ready;
    for (int level = 0; level < 6; level++) begin
      marked_below = marked_below | (marked_below << (1 << level));
    end
  end

  assign lowest = ready & ~(marked_below << 1);

  // Encode the one-hot choice
  always_comb begin
    chosen_index = 6'd0;
    for (int e = 0; e < 64; e++) begin
      chosen_index = chosen_index | (6'(e) & {6{chosen[e]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= IDLE;
      chosen <= 64'd0;
      read_addr <= 6'd0;
      beat <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          chosen <= lowest;
          if (|ready) begin
            state <= INDEX;
          end
        end
        INDEX: begin
          read_addr <= chosen_index;
          state <= READ;
        end
        READ: begin
          if (read_grant) begin
            state <= LOAD;
          end else if (chosen_testing) begin
            state <= IDLE;
          end
        end
        LOAD: begin
          beat <= 2'd0;
          state <= SEND;
        end
        SEND: begin
          if (beat_ready) begin
            beat <= beat + 2'd1;
            if (beat == 2'd3) begin
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_request = (state == READ) & ~chosen_testing;

  // Take the flag and count as they stand in the cycle of the read
  always_comb begin
    chosen_counts = 5'd0;
    for (int e = 0; e < 64; e++) begin
      chosen_counts = chosen_counts | (counts[e] & {5{chosen[e]}});
    end
  end

  always_ff @(posedge clk_core) begin
    chosen_flag <= |(flags & chosen);
    chosen_count <= chosen_counts;
  end

  // Flag and count are stored as 0
  assign unused_fields = ^{read_data[12:8], read_data[6]};

  // Fill in flag and count, then shift the beats out
  always_ff @(posedge clk_core) begin
    if (state == LOAD) begin
      result <= {read_data[255:13], chosen_count, read_data[7], chosen_flag, read_data[5:0]};
    end else if ((state == SEND) && beat_ready) begin
      result <= {64'd0, result[255:64]};
    end
  end

  assign beat_valid = (state == SEND);
  assign beat_data = result[63:0];

endmodule
