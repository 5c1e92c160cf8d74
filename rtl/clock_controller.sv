// Domain clock controller

module clock_controller (
  input  logic clk_func,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_trigger,
  output logic clk_out
);

  logic shift_select;
  logic mode_synced;
  logic shift_synced;
  logic trigger_synced;
  logic trigger_previous;
  logic trigger_rise;
  logic armed;
  logic pending;
  logic burst;
  logic burst_second;
  logic burst_start;
  logic func_enable;
  logic clk_func_gated;
  logic scan_clk_gated;

  assign shift_select = scan_mode & scan_en;

  // Synchronize the test controls to the functional clock
  sync_cell #(.WIDTH(2), .STAGES(2)) u_control_sync (
    .clk   (clk_func),
    .rst_n (rst_n),
    .d     ({scan_mode, scan_en}),
    .q     ({mode_synced, shift_synced})
  );

  sync_cell #(.WIDTH(1), .STAGES(2)) u_trigger_sync (
    .clk   (clk_func),
    .rst_n (rst_n),
    .d     (scan_trigger),
    .q     (trigger_synced)
  );

  // Detect the trigger edge
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      trigger_previous <= 1'b0;
    end else begin
      trigger_previous <= trigger_synced;
    end
  end

  assign trigger_rise = trigger_synced & ~trigger_previous;

  // Arm only once the scan clock is deselected
  assign armed = mode_synced & ~shift_synced;
  assign burst_start = pending & armed & ~burst;

  // Hold an early trigger, ignore one during a burst
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (!mode_synced || burst_start) begin
      pending <= 1'b0;
    end else if (trigger_rise && !burst) begin
      pending <= 1'b1;
    end
  end

  // Enable the gate for exactly two functional cycles
  always_ff @(posedge clk_func or negedge rst_n) begin
    if (!rst_n) begin
      burst <= 1'b0;
      burst_second <= 1'b0;
    end else if (burst_start) begin
      burst <= 1'b1;
      burst_second <= 1'b0;
    end else if (burst && !burst_second) begin
      burst_second <= 1'b1;
    end else begin
      burst <= 1'b0;
      burst_second <= 1'b0;
    end
  end

  // Gate both clocks
  // The gate latches are open while their clock is low, so an enable change never shortens a pulse.
  assign func_enable = ~scan_mode | burst;

  clock_gate u_func_gate (
    .clk       (clk_func),
    .enable    (func_enable),
    .clk_gated (clk_func_gated)
  );

  clock_gate u_scan_gate (
    .clk       (scan_clk),
    .enable    (shift_select),
    .clk_gated (scan_clk_gated)
  );

  // Select the scan clock in shift
  // Both gated clocks are low whenever scan_en changes under the tester's wait after a trigger, so no pulse is cut.
  sky130_fd_sc_hd__mux2_4 u_clock_mux (
    .A0 (clk_func_gated),
    .A1 (scan_clk_gated),
    .S  (shift_select),
    .X  (clk_out)
  );

endmodule
