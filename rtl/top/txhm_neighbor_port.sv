// Neighbor test transfers on clk_core

module txhm_neighbor_port (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 period_last,
  input  logic                 test_push,
  input  logic [5:0]           test_element,
  input  logic [63:0][4:0]     counts,
  input  logic [15:0]          threshold,
  output logic                 cmd_valid,
  output logic [5:0]           cmd_element,
  output logic [4:0]           cmd_count,
  output logic [3:0]           cmd_neighbors,
  input  logic                 cmd_take,
  input  logic                 read_request,
  input  logic [1:0]           read_bank,
  input  logic [7:0]           read_addr,
  output logic                 read_valid,
  output logic [15:0]          read_gain,
  output logic [15:0]          test_threshold,
  input  logic                 mark,
  input  logic [5:0]           mark_element,
  input  logic [63:0]          flags,
  output logic [3:0]           trend_request,
  output logic [7:0]           trend_addr,
  input  logic [3:0]           trend_grant,
  input  logic [3:0][127:0]    trend_rdata,
  output logic                 result_mark,
  output logic [5:0]           result_element,
  output logic [63:0]          flags_core,
  output logic                 alarm
);

  logic [3:0][5:0] queue;
  logic [2:0]      queue_write;
  logic [2:0]      queue_read;
  logic            queue_empty;
  logic            pop;
  logic            head_valid;
  logic [5:0]      head;
  logic [63:0]     nonzero;
  logic [5:0]      north;
  logic [5:0]      south;
  logic [5:0]      west;
  logic [5:0]      east;
  logic            look_valid;
  logic [5:0]      look_element;
  logic [4:0]      look_count;
  logic [3:0]      look_neighbors;
  logic            request_pending;
  logic [1:0]      request_bank;
  logic            granted;
  logic [15:0]     gain_hold;
  logic            gain_ready;
  logic [3:0][15:0] bank_gain;

  // Queue the written elements in write-back order. Four entries suffice
  // because a test takes about 50 clk_core cycles and each partition
  // writes back at most one record in that time.
  assign queue_empty = (queue_write == queue_read);
  assign pop = period_last & cmd_take;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
    end else begin
      if (test_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (test_push) begin
      queue[queue_write[1:0]] <= test_element;
    end
  end

  // check that no write-back finds the queue full
  always @(posedge clk_core) begin
    if (rst_n && test_push && !pop) begin
      queue_room_check: assert (3'(queue_write - queue_read) != 3'd4);
    end
  end

  // Register the head, then look up its count and its neighbors
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      nonzero[e] = |counts[e];
    end
  end

  assign north = head - 6'd8;
  assign south = head + 6'd8;
  assign west = head - 6'd1;
  assign east = head + 6'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head <= 6'd0;
      look_valid <= 1'b0;
      look_element <= 6'd0;
      look_count <= 5'd0;
      look_neighbors <= 4'd0;
    end else begin
      head_valid <= ~queue_empty & ~pop;
      head <= queue[queue_read[1:0]];
      look_valid <= head_valid & ~pop;
      look_element <= head;
      look_count <= counts[head];
      look_neighbors[0] <= (head[5:3] != 3'd0) & nonzero[north];
      look_neighbors[1] <= (head[5:3] != 3'd7) & nonzero[south];
      look_neighbors[2] <= (head[2:0] != 3'd0) & nonzero[west];
      look_neighbors[3] <= (head[2:0] != 3'd7) & nonzero[east];
    end
  end

  // Offer the head to the test. Every register that the clk_div4 side
  // reads is loaded in the last clk_core cycle of the divided period, and
  // every clk_div4 output is taken in that cycle, so each is held for a
  // whole divided period.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_element <= 6'd0;
      cmd_count <= 5'd0;
      cmd_neighbors <= 4'd0;
      test_threshold <= 16'd0;
    end else if (period_last) begin
      cmd_valid <= look_valid & ~cmd_take;
      cmd_element <= look_element;
      cmd_count <= look_count;
      cmd_neighbors <= look_neighbors;
      test_threshold <= threshold;
    end
  end

  // Read a snapshot gain for the test
  for (genvar b = 0; b < 4; b++) begin : g_gain
    assign bank_gain[b] = trend_rdata[b][79:64];
  end

  assign trend_request = {3'd0, request_pending} << request_bank;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_bank <= 2'd0;
      trend_addr <= 8'd0;
      granted <= 1'b0;
      gain_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      granted <= |(trend_grant & trend_request);
      if (period_last && read_request) begin
        request_pending <= 1'b1;
        request_bank <= read_bank;
        trend_addr <= read_addr;
      end else if (|(trend_grant & trend_request)) begin
        request_pending <= 1'b0;
      end
      if (granted) begin
        gain_ready <= 1'b1;
      end else if (period_last) begin
        gain_ready <= 1'b0;
      end
      if (period_last) begin
        read_valid <= gain_ready;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (granted) begin
      gain_hold <= bank_gain[request_bank];
    end
    if (period_last) begin
      read_gain <= gain_hold;
    end
  end

  // Take the flags and marks
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      result_mark <= 1'b0;
      result_element <= 6'd0;
      flags_core <= 64'd0;
      alarm <= 1'b0;
    end else begin
      result_mark <= period_last & mark;
      if (period_last) begin
        result_element <= mark_element;
        flags_core <= flags;
        alarm <= |flags;
      end
    end
  end

endmodule
