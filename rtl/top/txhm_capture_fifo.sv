// Capture FIFO, clk_smp to clk_core

module txhm_capture_fifo (
  input  logic        clk_smp,
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  output logic        full,
  input  logic        clk_core,
  input  logic        read_rst_n,
  input  logic        read,
  output logic [63:0] read_data,
  output logic        empty
);

  logic [15:0][63:0] entry;
  logic [4:0]        write_ptr;
  logic [4:0]        write_gray;
  logic [4:0]        write_next;
  logic [4:0]        read_gray_sync;
  logic [4:0]        read_ptr;
  logic [4:0]        read_gray;
  logic [4:0]        read_next;
  logic [15:0]       read_select;
  logic [4:0]        write_gray_sync;

  // Write side
  assign write_next = write_ptr + 5'd1;
  assign full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});

  always_ff @(posedge clk_smp) begin
    if (!write_rst_n) begin
      write_ptr <= 5'd0;
      write_gray <= 5'd0;
    end else if (write && !full) begin
      write_ptr <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge clk_smp) begin
    if (write && !full) begin
      entry[write_ptr[3:0]] <= write_data;
    end
  end

  txhm_sync #(
    .WIDTH (5)
  ) u_read_sync (
    .clk      (clk_smp),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  // Read side. An entry is stable in its flops for two clk_core cycles
  // before its pointer arrives, so it is read without a register. A
  // one-hot copy of the pointer selects the entry.
  assign read_next = read_ptr + 5'd1;
  assign empty = (read_gray == write_gray_sync);

  always_ff @(posedge clk_core) begin
    if (!read_rst_n) begin
      read_ptr <= 5'd0;
      read_gray <= 5'd0;
      read_select <= 16'd1;
    end else if (read && !empty) begin
      read_ptr <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      read_select <= {read_select[14:0], read_select[15]};
    end
  end

  always_comb begin
    read_data = 64'd0;
    for (int i = 0; i < 16; i++) begin
      read_data = read_data | (entry[i] & {64{read_select[i]}});
    end
  end

  txhm_sync #(
    .WIDTH (5)
  ) u_write_sync (
    .clk      (clk_core),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

endmodule
