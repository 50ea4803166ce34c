// Register file on clk_core

module txhm_register_file (
  input  logic                 clk_core,
  input  logic                 rst_n,
  input  logic                 bridge_rst_n,
  input  logic                 request_toggle,
  input  logic [9:0]           request_addr,
  input  logic                 request_write,
  input  logic [31:0]          request_wdata,
  output logic                 ack_toggle,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,
  output logic                 run,
  output logic [63:0]          elem_mask,
  output logic [7:0]           mu_shift,
  output logic [15:0]          threshold,
  input  logic                 capture_busy,
  input  logic [3:0]           chan_busy,
  input  logic                 alarm,
  input  logic [63:0]          flags,
  input  logic [1:0]           drops,
  input  logic                 capture_failed,
  input  logic                 record_done,
  input  logic                 cycles_valid,
  input  logic [31:0]          cycles_value,
  output logic                 state_request,
  output logic [5:0]           state_addr,
  input  logic                 state_grant,
  input  logic [255:0]         state_rdata,
  output logic [3:0]           trend_request,
  output logic [7:0]           trend_addr,
  input  logic [3:0]           trend_grant,
  input  logic [3:0][127:0]    trend_rdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5448_0001;

  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] ELEM_MASK_LO = 10'h002;
  localparam logic [9:0] ELEM_MASK_HI = 10'h003;
  localparam logic [9:0] MU_SHIFT = 10'h004;
  localparam logic [9:0] THRESHOLD = 10'h005;
  localparam logic [9:0] STATUS = 10'h006;
  localparam logic [9:0] DROPS = 10'h007;
  localparam logic [9:0] CAP_FAILS = 10'h008;
  localparam logic [9:0] ELEM_CYCLES = 10'h009;
  localparam logic [9:0] DONE = 10'h00A;
  localparam logic [9:0] FLAGS_LO = 10'h00B;
  localparam logic [9:0] FLAGS_HI = 10'h00C;
  localparam logic [9:0] MEM_SEL = 10'h010;
  localparam logic [9:0] MEM_DATA0 = 10'h011;
  localparam logic [9:0] MEM_DATA7 = 10'h018;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] LOOKUP = 3'd1;
  localparam logic [2:0] APPLY = 3'd2;
  localparam logic [2:0] MEMORY = 3'd3;
  localparam logic [2:0] LOAD = 3'd4;

  logic [2:0]       state;
  logic             request_sync;
  logic             request_seen;
  logic [9:0]       addr;
  logic             write;
  logic [31:0]      wdata;
  logic             readable;
  logic             writable;
  logic             error;
  logic [31:0]      read_value;
  logic [31:0]      held_value;
  logic             held_error;
  logic             write_strobe;
  logic             start_read;
  logic             clear_data;
  logic             load_state;
  logic             load_trend;
  logic [1:0]       drops_in;
  logic             failed_in;
  logic             done_in;
  logic             cycles_in;
  logic [31:0]      cycles_in_value;
  logic [10:0]      mem_sel;
  logic [7:0][31:0] mem_data;
  logic [1:0]       bank;
  logic [31:0]      drops_count;
  logic [31:0]      fails_count;
  logic [31:0]      done_count;
  logic [31:0]      elem_cycles;
  logic [32:0]      drops_sum;
  logic [32:0]      fails_sum;
  logic [32:0]      done_sum;

  txhm_sync u_request_sync (
    .clk      (clk_core),
    .rst_n    (bridge_rst_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  // Decode the held address
  always_comb begin
    readable = 1'b1;
    writable = 1'b0;
    read_value = 32'd0;
    case (addr)
      ID: read_value = BLOCK_ID;
      CTRL: begin
        read_value = {31'd0, run};
        writable = 1'b1;
      end
      ELEM_MASK_LO: begin
        read_value = elem_mask[31:0];
        writable = 1'b1;
      end
      ELEM_MASK_HI: begin
        read_value = elem_mask[63:32];
        writable = 1'b1;
      end
      MU_SHIFT: begin
        read_value = {24'd0, mu_shift};
        writable = 1'b1;
      end
      THRESHOLD: begin
        read_value = {16'd0, threshold};
        writable = 1'b1;
      end
      STATUS: read_value = {26'd0, alarm, chan_busy, capture_busy};
      DROPS: read_value = drops_count;
      CAP_FAILS: read_value = fails_count;
      ELEM_CYCLES: begin
        read_value = elem_cycles;
        writable = 1'b1;
      end
      DONE: read_value = done_count;
      FLAGS_LO: read_value = flags[31:0];
      FLAGS_HI: read_value = flags[63:32];
      MEM_SEL: begin
        read_value = {21'd0, mem_sel};
        writable = 1'b1;
      end
      default: begin
        if ((addr >= MEM_DATA0) && (addr <= MEM_DATA7)) begin
          read_value = mem_data[addr[2:0] - 3'd1];
        end else begin
          readable = 1'b0;
        end
      end
    endcase
  end

  assign error = ~readable | (write & ~writable);

  // Serve one access from the bridge: capture, look up, apply
  always_ff @(posedge clk_core) begin
    if (!bridge_rst_n) begin
      state <= IDLE;
      request_seen <= 1'b0;
      ack_toggle <= 1'b0;
      ack_rdata <= 32'd0;
      ack_error <= 1'b0;
      addr <= 10'd0;
      write <= 1'b0;
      wdata <= 32'd0;
      held_value <= 32'd0;
      held_error <= 1'b0;
      write_strobe <= 1'b0;
      start_read <= 1'b0;
      clear_data <= 1'b0;
      load_state <= 1'b0;
      load_trend <= 1'b0;
    end else begin
      write_strobe <= 1'b0;
      clear_data <= 1'b0;
      load_state <= 1'b0;
      load_trend <= 1'b0;
      case (state)
        IDLE: begin
          if (request_sync != request_seen) begin
            request_seen <= request_sync;
            addr <= request_addr;
            write <= request_write;
            wdata <= request_wdata;
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          held_value <= (write || error) ? 32'd0 : read_value;
          held_error <= error;
          write_strobe <= write & writable;
          start_read <= write & (addr == MEM_SEL) & (wdata[10:8] <= 3'd4);
          clear_data <= write & (addr == MEM_SEL) & (wdata[10:8] > 3'd4);
          state <= APPLY;
        end
        APPLY: begin
          if (start_read) begin
            state <= MEMORY;
          end else begin
            ack_rdata <= held_value;
            ack_error <= held_error;
            ack_toggle <= ~ack_toggle;
            state <= IDLE;
          end
        end
        MEMORY: begin
          if (state_grant || |trend_grant) begin
            load_state <= state_grant;
            load_trend <= |trend_grant;
            state <= LOAD;
          end
        end
        default: begin
          ack_rdata <= 32'd0;
          ack_error <= 1'b0;
          ack_toggle <= ~ack_toggle;
          state <= IDLE;
        end
      endcase
    end
  end

  // Write the configuration
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      run <= 1'b0;
      elem_mask <= '1;
      mu_shift <= 8'h69;
      threshold <= 16'h0200;
      mem_sel <= 11'd0;
    end else if (write_strobe) begin
      case (addr)
        CTRL: run <= wdata[0];
        ELEM_MASK_LO: elem_mask[31:0] <= wdata;
        ELEM_MASK_HI: elem_mask[63:32] <= wdata;
        MU_SHIFT: mu_shift <= wdata[7:0];
        THRESHOLD: threshold <= wdata[15:0];
        MEM_SEL: mem_sel <= wdata[10:0];
        default: begin
        end
      endcase
    end
  end

  // Read a word through MEM_SEL. Memory codes above 4 read as 0.
  assign bank = 2'(mem_sel[10:8] - 3'd1);
  assign state_request = (state == MEMORY) & (mem_sel[10:8] == 3'd0);
  assign state_addr = mem_sel[5:0];
  assign trend_request = {3'd0, (state == MEMORY) & (mem_sel[10:8] != 3'd0)} << bank;
  assign trend_addr = mem_sel[7:0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      mem_data <= '0;
    end else if (load_state) begin
      mem_data <= state_rdata;
    end else if (load_trend) begin
      mem_data <= {128'd0, trend_rdata[bank]};
    end else if (clear_data) begin
      mem_data <= '0;
    end
  end

  // Register the counter inputs
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drops_in <= 2'd0;
      failed_in <= 1'b0;
      done_in <= 1'b0;
      cycles_in <= 1'b0;
      cycles_in_value <= 32'd0;
    end else begin
      drops_in <= drops;
      failed_in <= capture_failed;
      done_in <= record_done;
      cycles_in <= cycles_valid;
      cycles_in_value <= cycles_value;
    end
  end

  // Count, saturating at all ones
  assign drops_sum = {1'b0, drops_count} + 33'(drops_in);
  assign fails_sum = {1'b0, fails_count} + 33'(failed_in);
  assign done_sum = {1'b0, done_count} + 33'(done_in);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drops_count <= 32'd0;
      fails_count <= 32'd0;
      done_count <= 32'd0;
      elem_cycles <= 32'd0;
    end else begin
      drops_count <= drops_sum[32] ? 32'hFFFF_FFFF : drops_sum[31:0];
      fails_count <= fails_sum[32] ? 32'hFFFF_FFFF : fails_sum[31:0];
      done_count <= done_sum[32] ? 32'hFFFF_FFFF : done_sum[31:0];
      if (write_strobe && (addr == ELEM_CYCLES)) begin
        elem_cycles <= 32'd0;
      end else if (cycles_in && (cycles_in_value > elem_cycles)) begin
        elem_cycles <= cycles_in_value;
      end
    end
  end

endmodule
