// Fixed-priority SRAM port arbiter

module txhm_memory_arbiter #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  write_request,
  input  logic [ADDR_WIDTH-1:0] write_addr,
  input  logic                  first_request,
  input  logic [ADDR_WIDTH-1:0] first_addr,
  input  logic                  second_request,
  input  logic [ADDR_WIDTH-1:0] second_addr,
  output logic                  first_grant,
  output logic                  second_grant,
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [ADDR_WIDTH-1:0] sram_addr
);

  // Grant in the order writer, first reader, second reader
  assign first_grant = first_request & ~write_request;
  assign second_grant = second_request & ~write_request & ~first_request;

  // Drive the port
  assign sram_enable = write_request | first_request | second_request;
  assign sram_write = write_request;

  always_comb begin
    if (write_request) begin
      sram_addr = write_addr;
    end else if (first_request) begin
      sram_addr = first_addr;
    end else begin
      sram_addr = second_addr;
    end
  end

endmodule
