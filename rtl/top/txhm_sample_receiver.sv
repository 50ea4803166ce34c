// Sample receiver

module txhm_sample_receiver (
  input  logic        clk_smp,
  input  logic        rst_n,
  input  logic        smp_tvalid,
  input  logic [63:0] smp_tdata,
  input  logic [6:0]  smp_tuser,
  input  logic        sw_strobe,
  input  logic [5:0]  sw_sel,
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [63:0] fifo_data,
  output logic        ack_toggle,
  output logic        ack_failed
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] ARM = 3'd1;
  localparam logic [2:0] HUNT = 3'd2;
  localparam logic [2:0] TAKE = 3'd3;
  localparam logic [2:0] HOLD = 3'd4;

  // Beats at the pins in the 4,096 cycles after the strobe cycle are taken.
  // A registered beat is judged one cycle after the pins, so the timer,
  // which counts from the strobe cycle, ends the window at 4,098.
  localparam logic [12:0] TIMEOUT = 13'd4098;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [6:0]  beat_user;
  logic [2:0]  state;
  logic [12:0] timer;
  logic [8:0]  sample;
  logic        hold_wait;
  logic        beat_match;
  logic        timed_out;

  // Register the sample port
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_tvalid;
    end
  end

  always_ff @(posedge clk_smp) begin
    beat_data <= smp_tdata;
    beat_user <= smp_tuser;
  end

  // Judge the registered beat
  assign beat_match = beat_valid & beat_user[6] & (beat_user[5:0] == sw_sel);
  assign timed_out = (timer == TIMEOUT);

  assign fifo_data = beat_data;
  assign fifo_write = ~timed_out & ((state == HUNT) & beat_match
                                  | (state == TAKE) & beat_match & ~fifo_full);

  // Capture sequence
  always_ff @(posedge clk_smp) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= 13'd0;
      sample <= 9'd0;
      hold_wait <= 1'b0;
      ack_toggle <= 1'b0;
      ack_failed <= 1'b0;
    end else begin
      if (state != IDLE) begin
        timer <= timer + 13'd1;
      end
      case (state)
        IDLE: begin
          if (sw_strobe) begin
            timer <= 13'd1;
            state <= ARM;
          end
        end
        ARM: begin
          state <= HUNT;
        end
        HUNT: begin
          if (timed_out) begin
            ack_failed <= 1'b1;
            state <= HOLD;
          end else if (beat_match) begin
            sample <= 9'd1;
            state <= TAKE;
          end
        end
        TAKE: begin
          if (timed_out || (beat_valid && (!beat_match || fifo_full))) begin
            ack_failed <= 1'b1;
            state <= HOLD;
          end else if (beat_valid) begin
            sample <= sample + 9'd1;
            if (sample == 9'd511) begin
              ack_failed <= 1'b0;
              state <= HOLD;
            end
          end
        end
        HOLD: begin
          // Toggle the acknowledge two cycles after the last FIFO write, so
          // that the write pointer reaches clk_core first.
          hold_wait <= ~hold_wait;
          if (hold_wait) begin
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
