// Triplicated register with voters

module tmr_register #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value,
  output logic             disagree
);

  (* keep *) logic [WIDTH-1:0] copy_a;
  (* keep *) logic [WIDTH-1:0] copy_b;
  (* keep *) logic [WIDTH-1:0] copy_c;
  (* keep *) logic [WIDTH-1:0] vote_a;
  (* keep *) logic [WIDTH-1:0] vote_b;
  (* keep *) logic [WIDTH-1:0] vote_c;
  logic [WIDTH-1:0] mismatch;
  logic disagree_q;

  // Vote each copy with its own majority cell
  // Kit cells are used so that synthesis cannot merge the three voters into one.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    (* keep *) sky130_fd_sc_hd__maj3_1 u_vote_a (
      .A(copy_a[i]),
      .B(copy_b[i]),
      .C(copy_c[i]),
      .X(vote_a[i])
    );
    (* keep *) sky130_fd_sc_hd__maj3_1 u_vote_b (
      .A(copy_a[i]),
      .B(copy_b[i]),
      .C(copy_c[i]),
      .X(vote_b[i])
    );
    (* keep *) sky130_fd_sc_hd__maj3_1 u_vote_c (
      .A(copy_a[i]),
      .B(copy_b[i]),
      .C(copy_c[i]),
      .X(vote_c[i])
    );
  end

  // Rewrite every copy from its own voter
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_a <= RESET_VALUE;
    end else begin
      copy_a <= (write_enable & write_data) | (~write_enable & vote_a);
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_b <= RESET_VALUE;
    end else begin
      copy_b <= (write_enable & write_data) | (~write_enable & vote_b);
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_c <= RESET_VALUE;
    end else begin
      copy_c <= (write_enable & write_data) | (~write_enable & vote_c);
    end
  end

  // Flag any copy that differs
  assign mismatch = (copy_a ^ copy_b) | (copy_b ^ copy_c);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disagree_q <= 1'b0;
    end else begin
      disagree_q <= |mismatch;
    end
  end

  assign value = vote_a;
  assign disagree = disagree_q;

endmodule
