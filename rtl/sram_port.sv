// SRAM port registers

module sram_port #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Requester with priority
  input  logic                    a_enable,
  input  logic                    a_write,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [31:0]             a_write_data,

  // Second requester
  input  logic                    b_enable,
  input  logic                    b_write,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [31:0]             b_write_data,

  // Wrapper pins
  output logic                    sram_enable,
  output logic                    sram_write,
  output logic [ADDRESS_BITS-1:0] sram_address,
  output logic [31:0]             sram_write_data,
  input  logic [31:0]             sram_read_data,

  // Captured read data
  output logic [31:0]             read_data
);

  // Select the requester ahead of the pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= a_enable | b_enable;
      sram_write <= a_enable ? a_write : (b_enable & b_write);
      sram_address <= a_enable ? a_address : b_address;
      sram_write_data <= a_enable ? a_write_data : b_write_data;
    end
  end

  // Capture read data straight from the macro
  // The macro drives dout after the falling edge, so nothing may sit between dout and this flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_read_data;
    end
  end

endmodule
