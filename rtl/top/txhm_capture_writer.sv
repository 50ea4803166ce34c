// Capture writer

module txhm_capture_writer (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        arm,
  input  logic [1:0]  arm_partition,
  input  logic        flush,
  input  logic        fifo_empty,
  input  logic [63:0] fifo_data,
  output logic        fifo_read,
  output logic        done,
  output logic [3:0]  write_enable,
  output logic [7:0]  write_addr,
  output logic [63:0] write_ref,
  output logic [63:0] write_obs
);

  logic       active;
  logic [1:0] partition;
  logic [8:0] sample;
  logic [63:0] even_beat;

  // Pop while capturing, or discard a failed capture
  assign fifo_read = ~fifo_empty & (active | flush);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      active <= 1'b0;
      done <= 1'b0;
      partition <= 2'd0;
      sample <= 9'd0;
      write_enable <= 4'd0;
    end else begin
      write_enable <= 4'd0;
      if (arm) begin
        active <= 1'b1;
        done <= 1'b0;
        partition <= arm_partition;
        sample <= 9'd0;
      end else if (flush) begin
        active <= 1'b0;
      end else if (fifo_read && active) begin
        sample <= sample + 9'd1;
        if (sample[0]) begin
          write_enable <= 4'd1 << partition;
        end
        if (sample == 9'd511) begin
          active <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // Pack an even and an odd sample into one word of each SRAM
  always_ff @(posedge clk_core) begin
    if (fifo_read && active && !flush) begin
      if (!sample[0]) begin
        even_beat <= fifo_data;
      end else begin
        write_addr <= sample[8:1];
        write_ref <= {fifo_data[31:0], even_beat[31:0]};
        write_obs <= {fifo_data[63:32], even_beat[63:32]};
      end
    end
  end

endmodule
