// Gray-pointer FIFO between two clocks

module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 4,
  parameter int CROSS_STAGES = 4
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR = DEPTH_LOG2 + 1;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PTR-1:0] write_binary;
  logic [PTR-1:0] write_gray;
  logic [PTR-1:0] write_binary_next;
  logic [PTR-1:0] read_gray_synced;
  logic [PTR-1:0] read_binary;
  logic [PTR-1:0] read_gray;
  logic [PTR-1:0] read_binary_next;
  logic [PTR-1:0] write_gray_synced;
  logic write_accept;
  logic read_empty;
  logic read_take;

  // Write side
  assign write_full = (write_gray == {~read_gray_synced[PTR-1:PTR-2], read_gray_synced[PTR-3:0]});
  assign write_accept = write_push & ~write_full & ~write_clear;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[DEPTH_LOG2-1:0]] <= write_data;
    end
  end

  // Clear the pointer while the read side is in reset
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_cell #(.WIDTH(PTR), .STAGES(CROSS_STAGES)) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // Read side
  sync_cell #(.WIDTH(PTR), .STAGES(CROSS_STAGES)) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);
  assign read_take = ~read_empty & ~read_clear & (~read_valid | read_ready);
  assign read_binary_next = read_binary + 1'b1;

  // Clear the pointer while the write side is in reset
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_take) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Register the head entry in the read domain
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_valid <= 1'b0;
    end else if (read_clear) begin
      read_valid <= 1'b0;
    end else if (read_take) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else if (read_take) begin
      read_data <= storage[read_binary[DEPTH_LOG2-1:0]];
    end
  end

endmodule
