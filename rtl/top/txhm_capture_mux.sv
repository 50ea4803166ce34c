// Capture pair address and control mux

module txhm_capture_mux (
  input  logic        chan_owner,
  input  logic        chan_read,
  input  logic [7:0]  chan_addr,
  input  logic        writer_write,
  input  logic [7:0]  writer_addr,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_addr
);

  // The partition's read path reaches the pins through this mux alone,
  // with no register, so that its read data returns in the next cycle.
  assign sram_enable = chan_owner ? chan_read : writer_write;
  assign sram_write = writer_write & ~chan_owner;
  assign sram_addr = chan_owner ? chan_addr : writer_addr;

endmodule
