// Element scheduler

module txhm_scheduler (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        capture_rst_n,
  input  logic        run,
  input  logic [63:0] elem_mask,
  input  logic [3:0]  chan_busy,
  output logic        request_toggle,
  output logic [5:0]  request_element,
  input  logic        ack_toggle,
  input  logic        ack_failed,
  output logic        writer_arm,
  output logic [1:0]  writer_partition,
  output logic        writer_flush,
  input  logic        writer_done,
  input  logic        fifo_empty,
  output logic [3:0]  elem_start,
  output logic [3:0]  elem_index,
  output logic [3:0]  chan_owner,
  output logic        fail_valid,
  output logic [5:0]  fail_element,
  input  logic        fail_taken,
  output logic        capture_busy
);

  localparam logic [3:0] SELECT = 4'd0;
  localparam logic [3:0] CHECK = 4'd1;
  localparam logic [3:0] REQUEST = 4'd2;
  localparam logic [3:0] CAPTURE = 4'd3;
  localparam logic [3:0] DRAIN = 4'd4;
  localparam logic [3:0] START = 4'd5;
  localparam logic [3:0] FLUSH = 4'd6;
  localparam logic [3:0] FAIL = 4'd7;
  localparam logic [3:0] RETRY = 4'd8;

  logic [3:0]      state;
  logic [5:0]      visit;
  logic [5:0]      visit_element;
  logic [1:0]      visit_partition;
  logic            mask_bit;
  logic            ack_sync;
  logic            capturing;
  logic [3:0]      settle;
  logic            capture_ready;
  logic [3:0][1:0] guard;

  // Visit i is element 16 * (i % 4) + i / 4
  assign visit_partition = visit[1:0];
  assign visit_element = {visit[1:0], visit[5:2]};

  // Look up the mask bit in its own stage
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mask_bit <= 1'b0;
    end else begin
      mask_bit <= elem_mask[visit_element];
    end
  end

  txhm_sync u_ack_sync (
    .clk      (clk_core),
    .rst_n    (capture_rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_sync)
  );

  // Visit, capture and start
  assign capturing = (state == REQUEST) | (state == CAPTURE) | (state == DRAIN)
                   | (state == FLUSH);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= SELECT;
      visit <= 6'd0;
      request_element <= 6'd0;
      fail_valid <= 1'b0;
      fail_element <= 6'd0;
    end else begin
      case (state)
        SELECT: begin
          state <= CHECK;
        end
        CHECK: begin
          if (run) begin
            if (!mask_bit) begin
              visit <= visit + 6'd1;
              state <= SELECT;
            end else if (!chan_owner[visit_partition] && capture_ready) begin
              request_element <= visit_element;
              state <= REQUEST;
            end
          end
        end
        REQUEST: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          if (ack_sync == request_toggle) begin
            state <= ack_failed ? FLUSH : DRAIN;
          end
        end
        DRAIN: begin
          if (writer_done) begin
            state <= START;
          end
        end
        START: begin
          visit <= visit + 6'd1;
          state <= SELECT;
        end
        FLUSH: begin
          if (fifo_empty) begin
            fail_valid <= 1'b1;
            fail_element <= request_element;
            state <= FAIL;
          end
        end
        FAIL: begin
          if (fail_taken) begin
            fail_valid <= 1'b0;
            visit <= visit + 6'd1;
            state <= SELECT;
          end
        end
        // Repeat the aborted capture whatever RUN is, since it is the
        // capture in progress. A cleared mask bit skips it like any visit.
        RETRY: begin
          if (capture_ready) begin
            if (mask_bit) begin
              state <= REQUEST;
            end else begin
              visit <= visit + 6'd1;
              state <= SELECT;
            end
          end
        end
        default: begin
          state <= SELECT;
        end
      endcase

      // A reset of the capture path alone aborts the capture, which then
      // starts again from sample 0 and is not counted as failed. The abort
      // also withdraws a failure raised in the same cycle.
      if (capturing && !capture_rst_n) begin
        state <= RETRY;
        fail_valid <= 1'b0;
      end
    end
  end

  // Request only 15 cycles after the capture path leaves reset, when the
  // clk_smp side, whose synchronizer releases later, is out of reset too
  always_ff @(posedge clk_core) begin
    if (!capture_rst_n) begin
      settle <= 4'd0;
    end else if (!capture_ready) begin
      settle <= settle + 4'd1;
    end
  end

  assign capture_ready = (settle == 4'd15);

  // Toggle the switch request
  always_ff @(posedge clk_core) begin
    if (!capture_rst_n) begin
      request_toggle <= 1'b0;
    end else if (state == REQUEST) begin
      request_toggle <= ~request_toggle;
    end
  end

  assign writer_arm = (state == REQUEST);
  assign writer_partition = visit_partition;
  assign writer_flush = (state == FLUSH);
  assign elem_start = {3'd0, state == START} << visit_partition;
  assign elem_index = visit[5:2];
  assign capture_busy = capturing | (state == RETRY);

  // Hand the pair to the partition until it drops elem_busy. The guard
  // covers the three cycles before its elem_busy reaches the top's register.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      chan_owner <= 4'd0;
      guard <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (elem_start[part]) begin
          chan_owner[part] <= 1'b1;
          guard[part] <= 2'd3;
        end else if (guard[part] != 2'd0) begin
          guard[part] <= guard[part] - 2'd1;
        end else if (!chan_busy[part]) begin
          chan_owner[part] <= 1'b0;
        end
      end
    end
  end

endmodule
