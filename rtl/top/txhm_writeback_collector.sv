// Write-back collector

module txhm_writeback_collector (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic [3:0]           wb_valid,
  input  logic [3:0]           wb_last,
  input  logic [3:0][63:0]     wb_data,
  input  logic [3:0]           elem_start,
  output logic [3:0]           wb_ready,
  input  logic                 fail_valid,
  input  logic [5:0]           fail_element,
  output logic                 fail_taken,
  output logic                 state_write,
  output logic [5:0]           state_addr,
  output logic [255:0]         state_wdata,
  output logic [3:0]           trend_write,
  output logic [7:0]           trend_addr,
  output logic [127:0]         trend_wdata,
  output logic [63:0][4:0]     counts,
  output logic                 record_done,
  output logic [5:0]           record_element,
  output logic                 capture_failed,
  output logic                 cycles_valid,
  output logic [31:0]          cycles_value
);

  localparam int FAIL_SOURCE = 4;

  logic [3:0][1:0]   word_count;
  logic [3:0]        full;
  logic [3:0][5:0]   rec_element;
  logic [3:0][5:0]   rec_delay;
  logic [3:0][31:0]  rec_peak;
  logic [3:0][63:0]  rec_coeff;
  logic [3:0][63:0]  rec_power;
  logic [3:0][15:0]  rec_gain;
  logic              fail_pending;
  logic [4:0]        pending;
  logic [4:0]        arrive;
  logic [4:0]        release_source;
  logic [4:0][4:0]   older;
  logic [4:0]        eligible;
  logic [2:0]        pick;
  logic [1:0]        stage;
  logic [2:0]        source;
  logic [5:0]        element;
  logic [4:0]        count;
  logic              from_fail;
  logic              write_record;
  logic              write_fail;
  logic [3:0]        write_bank;
  logic [5:0]        write_delay;
  logic [31:0]       write_peak;
  logic [63:0]       write_coeff;
  logic [63:0]       write_power;
  logic [15:0]       write_gain;
  logic [3:0]        select;
  logic [5:0]        chosen_delay;
  logic [31:0]       chosen_peak;
  logic [63:0]       chosen_coeff;
  logic [63:0]       chosen_power;
  logic [15:0]       chosen_gain;
  logic [3:0][31:0]  cycles;
  logic [3:0]        running;
  logic [3:0]        measured;
  logic [3:0]        measured_take;

  // Fill the record buffers
  for (genvar p = 0; p < 4; p++) begin : g_buffer
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        word_count[p] <= 2'd0;
      end else if (wb_valid[p]) begin
        word_count[p] <= wb_last[p] ? 2'd0 : word_count[p] + 2'd1;
      end
    end

    always_ff @(posedge clk_core) begin
      if (wb_valid[p]) begin
        case (word_count[p])
          2'd0: begin
            rec_element[p] <= wb_data[p][5:0];
            rec_delay[p] <= wb_data[p][21:16];
            rec_peak[p] <= wb_data[p][63:32];
          end
          2'd1: begin
            rec_coeff[p] <= wb_data[p];
          end
          2'd2: begin
            rec_power[p] <= wb_data[p];
          end
          default: begin
            rec_gain[p] <= wb_data[p][15:0];
          end
        endcase
      end
    end
  end

  // Track arrival order. older[i][j] marks source j as arrived before
  // source i, so records are written in the order of their last words.
  assign arrive[3:0] = wb_valid & wb_last;
  assign arrive[FAIL_SOURCE] = fail_valid & ~fail_pending;
  assign pending = {fail_pending, full};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      full <= 4'd0;
      fail_pending <= 1'b0;
    end else begin
      full <= (full | arrive[3:0]) & ~release_source[3:0];
      fail_pending <= (fail_pending | arrive[FAIL_SOURCE]) & ~release_source[FAIL_SOURCE];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_order
    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        older[i] <= 5'd0;
      end else if (arrive[i]) begin
        older[i] <= pending & ~release_source;
      end else begin
        older[i] <= older[i] & ~release_source;
      end
    end

    assign eligible[i] = pending[i] & ~|(older[i] & pending);
  end

  // Pick the oldest source, lowest number first among equals
  always_comb begin
    pick = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (eligible[i]) begin
        pick = 3'(i);
      end
    end
  end

  // Write one record at a time: pick, count lookup, write. The write
  // stage is driven from its own registers to keep the SRAM pins and the
  // counters off the select fanout.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      stage <= 2'd0;
      source <= 3'd0;
      select <= 4'd0;
      element <= 6'd0;
      count <= 5'd0;
      write_record <= 1'b0;
      write_fail <= 1'b0;
      write_bank <= 4'd0;
    end else begin
      case (stage)
        2'd0: begin
          if (|eligible) begin
            source <= pick;
            select <= (pick == 3'(FAIL_SOURCE)) ? 4'd0 : 4'd1 << pick[1:0];
            element <= (pick == 3'(FAIL_SOURCE)) ? fail_element : rec_element[pick[1:0]];
            stage <= 2'd1;
          end
        end
        2'd1: begin
          count <= counts[element];
          write_record <= ~from_fail;
          write_fail <= from_fail;
          write_bank <= {3'd0, ~from_fail} << element[5:4];
          stage <= 2'd2;
        end
        default: begin
          write_record <= 1'b0;
          write_fail <= 1'b0;
          write_bank <= 4'd0;
          stage <= 2'd0;
        end
      endcase
    end
  end

  assign from_fail = (source == 3'(FAIL_SOURCE));

  // Select the record with a one-hot copy of the source, all zero for a
  // failed capture
  always_comb begin
    chosen_delay = 6'd0;
    chosen_peak = 32'd0;
    chosen_coeff = 64'd0;
    chosen_power = 64'd0;
    chosen_gain = 16'd0;
    for (int p = 0; p < 4; p++) begin
      chosen_delay = chosen_delay | (rec_delay[p] & {6{select[p]}});
      chosen_peak = chosen_peak | (rec_peak[p] & {32{select[p]}});
      chosen_coeff = chosen_coeff | (rec_coeff[p] & {64{select[p]}});
      chosen_power = chosen_power | (rec_power[p] & {64{select[p]}});
      chosen_gain = chosen_gain | (rec_gain[p] & {16{select[p]}});
    end
  end

  always_comb begin
    release_source = 5'd0;
    if (stage == 2'd2) begin
      release_source[source] = 1'b1;
    end
  end

  // State word, with flag and count left at 0
  assign state_write = write_record | write_fail;
  assign state_addr = element;

  // Register the chosen record in the count lookup stage, so that the SRAM
  // data pins are driven from flops
  always_ff @(posedge clk_core) begin
    write_delay <= chosen_delay;
    write_peak <= chosen_peak;
    write_coeff <= chosen_coeff;
    write_power <= chosen_power;
    write_gain <= chosen_gain;
  end

  assign state_wdata = {48'd0, write_gain, write_power, write_coeff, write_peak,
                        10'd0, write_delay, 8'd0, write_fail, 1'b0, element};

  // Trend snapshot in slot count % 16 of the element's bank
  assign trend_write = write_bank;
  assign trend_addr = {element[3:0], count[3:0]};
  assign trend_wdata = {write_power[31:16], write_power[63:32], write_gain, write_coeff};

  // Advance the snapshot count, from 31 back to 16
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      counts <= '0;
    end else if (write_record) begin
      counts[element] <= (count == 5'd31) ? 5'd16 : count + 5'd1;
    end
  end

  assign record_done = write_record;
  assign record_element = element;
  assign capture_failed = write_fail;
  assign fail_taken = write_fail;

  // Permit words only while the partition's buffer is free
  assign wb_ready = ~full & ~arrive[3:0];

  // Measure each element from elem_start to the taking of wb_last
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      running <= 4'd0;
      measured <= 4'd0;
    end else begin
      running <= (running | elem_start) & ~(running & arrive[3:0] & ~elem_start);
      measured <= (measured | (running & arrive[3:0])) & ~measured_take;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_cycles
    always_ff @(posedge clk_core) begin
      if (elem_start[p]) begin
        cycles[p] <= 32'd1;
      end else if (running[p] && !arrive[p] && (cycles[p] != 32'hFFFF_FFFF)) begin
        cycles[p] <= cycles[p] + 32'd1;
      end
    end
  end

  // Hand the measurements on one at a time
  always_comb begin
    measured_take = 4'd0;
    for (int p = 3; p >= 0; p--) begin
      if (measured[p]) begin
        measured_take = 4'd1 << p;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cycles_valid <= 1'b0;
      cycles_value <= 32'd0;
    end else begin
      cycles_valid <= |measured;
      for (int p = 0; p < 4; p++) begin
        if (measured_take[p]) begin
          cycles_value <= cycles[p];
        end
      end
    end
  end

endmodule
