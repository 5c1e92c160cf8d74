// Front-end to core crossings

module fe_crossing
  import citrine_pkg::*;
(
  // Front-end side
  input  logic                   fe_clk,
  input  logic                   fe_rst_n,
  input  logic                   pulse_push,
  input  logic                   pulse_end,
  input  logic [31:0]            pulse_entry,
  output logic                   pulse_full,
  input  logic                   modes_push,
  input  logic                   modes_end,
  input  logic [158:0]           modes_entry,
  output logic                   modes_full,
  output logic                   marker,
  output logic                   cfg_load,
  output logic [FE_CFG_BITS-1:0] cfg_data,
  input  logic                   fe_disagree,
  output logic                   core_in_reset,

  // Core side
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  output logic                   pulse_valid,
  input  logic                   pulse_ready,
  output logic                   pulse_is_end,
  output logic [31:0]            pulse_data,
  output logic                   modes_valid,
  input  logic                   modes_ready,
  output logic                   modes_is_end,
  output logic [158:0]           modes_data,
  input  logic                   marker_send,
  input  logic                   cfg_send,
  output logic                   cfg_busy,
  input  logic [FE_CFG_BITS-1:0] cfg_word,
  output logic                   fe_alarm,
  output logic                   fe_in_reset
);

  // Control synchronizers have one stage more than the peer-reset synchronizers.
  // A reset of one side moves that side's pointers and handshake flops at once, so
  // the other side must see the peer-reset flag no later than the moved signal.
  localparam int CROSS_STAGES = 4;
  localparam int PEER_STAGES = 3;

  logic core_running_fe;
  logic fe_running_core;

  // Synchronize each side's reset state into the other domain
  sync_cell #(.WIDTH(1), .STAGES(PEER_STAGES)) u_core_reset_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (core_rst_n),
    .q     (core_running_fe)
  );

  sync_cell #(.WIDTH(1), .STAGES(PEER_STAGES)) u_fe_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (fe_rst_n),
    .q     (fe_running_core)
  );

  assign core_in_reset = ~core_running_fe;
  assign fe_in_reset = ~fe_running_core;

  // Pulse FIFO
  async_fifo #(
    .WIDTH        (33),
    .DEPTH_LOG2   (4),
    .CROSS_STAGES (CROSS_STAGES)
  ) u_pulse_fifo (
    .write_clk        (fe_clk),
    .write_rst_n      (fe_rst_n),
    .write_clear      (core_in_reset),
    .write_push       (pulse_push | pulse_end),
    .write_data       ({pulse_end, pulse_entry}),
    .write_full       (pulse_full),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_clear       (fe_in_reset),
    .read_valid       (pulse_valid),
    .read_ready       (pulse_ready),
    .read_data        ({pulse_is_end, pulse_data})
  );

  // Mode S FIFO
  async_fifo #(
    .WIDTH        (160),
    .DEPTH_LOG2   (2),
    .CROSS_STAGES (CROSS_STAGES)
  ) u_modes_fifo (
    .write_clk        (fe_clk),
    .write_rst_n      (fe_rst_n),
    .write_clear      (core_in_reset),
    .write_push       (modes_push | modes_end),
    .write_data       ({modes_end, modes_entry}),
    .write_full       (modes_full),
    .read_clk         (core_clk),
    .read_rst_n       (core_rst_n),
    .read_clear       (fe_in_reset),
    .read_valid       (modes_valid),
    .read_ready       (modes_ready),
    .read_data        ({modes_is_end, modes_data})
  );

  // Marker toggle, core side
  logic marker_toggle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      marker_toggle <= 1'b0;
    end else if (fe_in_reset) begin
      marker_toggle <= 1'b0;
    end else if (marker_send) begin
      marker_toggle <= ~marker_toggle;
    end
  end

  // Marker toggle, front-end side
  logic marker_synced;
  logic marker_previous;

  sync_cell #(.WIDTH(1), .STAGES(CROSS_STAGES)) u_marker_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (marker_toggle),
    .q     (marker_synced)
  );

  // Absorb toggle changes while the core is in reset
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      marker_previous <= 1'b0;
      marker <= 1'b0;
    end else begin
      marker_previous <= marker_synced;
      marker <= (marker_synced ^ marker_previous) & ~core_in_reset;
    end
  end

  // Configuration handshake, core side
  logic cfg_request;
  logic cfg_acknowledge;
  logic cfg_acknowledge_synced;
  logic [FE_CFG_BITS-1:0] cfg_hold;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_request <= 1'b0;
      cfg_busy <= 1'b0;
    end else if (fe_in_reset) begin
      cfg_request <= 1'b0;
      cfg_busy <= 1'b0;
    end else if (!cfg_busy) begin
      cfg_request <= cfg_send;
      cfg_busy <= cfg_send;
    end else if (cfg_request && cfg_acknowledge_synced) begin
      cfg_request <= 1'b0;
    end else if (!cfg_request && !cfg_acknowledge_synced) begin
      cfg_busy <= 1'b0;
    end
  end

  // Hold the word while the request is up
  // The hold register has no reset because a core reset must not change the data
  // under a load that the front end has already started.
  always_ff @(posedge core_clk) begin
    if (cfg_send && !cfg_busy && !fe_in_reset) begin
      cfg_hold <= cfg_word;
    end
  end

  sync_cell #(.WIDTH(1), .STAGES(CROSS_STAGES)) u_cfg_acknowledge_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_acknowledge),
    .q     (cfg_acknowledge_synced)
  );

  // Configuration handshake, front-end side
  logic cfg_request_synced;

  sync_cell #(.WIDTH(1), .STAGES(CROSS_STAGES)) u_cfg_request_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (cfg_request),
    .q     (cfg_request_synced)
  );

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      cfg_acknowledge <= 1'b0;
      cfg_load <= 1'b0;
    end else if (core_in_reset) begin
      cfg_acknowledge <= 1'b0;
      cfg_load <= 1'b0;
    end else begin
      cfg_acknowledge <= cfg_request_synced;
      cfg_load <= cfg_request_synced & ~cfg_acknowledge;
    end
  end

  assign cfg_data = cfg_hold;

  // Alarm handshake, front-end side
  logic alarm_pending;
  logic alarm_request;
  logic alarm_acknowledge;
  logic alarm_acknowledge_synced;

  sync_cell #(.WIDTH(1), .STAGES(CROSS_STAGES)) u_alarm_acknowledge_sync (
    .clk   (fe_clk),
    .rst_n (fe_rst_n),
    .d     (alarm_acknowledge),
    .q     (alarm_acknowledge_synced)
  );

  // Keep a new disagreement that arrives with the acknowledge
  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      alarm_pending <= 1'b0;
    end else if (alarm_request && alarm_acknowledge_synced) begin
      alarm_pending <= fe_disagree;
    end else if (fe_disagree) begin
      alarm_pending <= 1'b1;
    end
  end

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      alarm_request <= 1'b0;
    end else if (core_in_reset) begin
      alarm_request <= 1'b0;
    end else if (alarm_request) begin
      alarm_request <= ~alarm_acknowledge_synced;
    end else begin
      alarm_request <= alarm_pending & ~alarm_acknowledge_synced;
    end
  end

  // Alarm handshake, core side
  logic alarm_request_synced;

  sync_cell #(.WIDTH(1), .STAGES(CROSS_STAGES)) u_alarm_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (alarm_request),
    .q     (alarm_request_synced)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm_acknowledge <= 1'b0;
      fe_alarm <= 1'b0;
    end else if (fe_in_reset) begin
      alarm_acknowledge <= 1'b0;
      fe_alarm <= 1'b0;
    end else begin
      alarm_acknowledge <= alarm_request_synced;
      fe_alarm <= alarm_request_synced & ~alarm_acknowledge;
    end
  end

endmodule
