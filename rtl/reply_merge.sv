// Reply stream and reply report merge

module reply_merge
  import citrine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  config_t      cfg,

  // Mode C replies
  input  logic         modec_item_valid,
  output logic         modec_item_ready,
  input  logic [7:0]   modec_item_report_type,
  input  logic [2:0]   modec_item_report_length,
  input  logic [159:0] modec_item_report_payload,
  input  logic         modec_item_pass,
  input  logic         modec_item_kind,
  input  logic [13:0]  modec_item_range,
  input  logic         modec_item_alt_valid,
  input  logic [15:0]  modec_item_altitude,
  input  logic         modec_item_bearing_valid,
  input  logic [6:0]   modec_item_bearing,
  input  logic [23:0]  modec_item_address,

  // Mode S replies
  input  logic         modes_item_valid,
  output logic         modes_item_ready,
  input  logic [7:0]   modes_item_report_type,
  input  logic [2:0]   modes_item_report_length,
  input  logic [159:0] modes_item_report_payload,
  input  logic         modes_item_pass,
  input  logic         modes_item_kind,
  input  logic [13:0]  modes_item_range,
  input  logic         modes_item_alt_valid,
  input  logic [15:0]  modes_item_altitude,
  input  logic         modes_item_bearing_valid,
  input  logic [6:0]   modes_item_bearing,
  input  logic [23:0]  modes_item_address,

  // Scan end from the sequencer
  input  logic         scan_end,

  // Reply stream to association
  output logic         reply_valid,
  input  logic         reply_ready,
  output logic         reply_scan_end,
  output logic         reply_kind,
  output logic [13:0]  reply_range,
  output logic         reply_alt_valid,
  output logic [15:0]  reply_altitude,
  output logic         reply_bearing_valid,
  output logic [6:0]   reply_bearing,
  output logic [23:0]  reply_address,

  // Reply reports to host_link
  output logic         reply_report_valid,
  input  logic         reply_report_ready,
  output logic [7:0]   reply_report_type,
  output logic [2:0]   reply_report_length,
  output logic [159:0] reply_report_payload,

  // Status strobe
  output logic         reply_filed
);

  logic token_pending;
  logic reply_sent;
  logic report_sent;
  logic locked;
  logic locked_modes;

  logic select_token;
  logic select_modes;
  logic item_valid;
  logic item_pass;
  logic reply_done;
  logic report_done;
  logic item_complete;

  // Choose the source; an item half sent keeps its source, and the token goes first otherwise
  // The token is raised only once every reply of the scan has been taken, so anything waiting behind it belongs to the next scan.
  assign select_token = token_pending & ~locked;
  assign select_modes = locked ? locked_modes : ~modec_item_valid;
  assign item_valid = ~select_token & (select_modes ? modes_item_valid : modec_item_valid);
  assign item_pass = select_modes ? modes_item_pass : modec_item_pass;

  // Reply stream
  assign reply_valid = select_token | (item_valid & item_pass & ~reply_sent);
  assign reply_scan_end = select_token;
  assign reply_kind = select_modes ? modes_item_kind : modec_item_kind;
  assign reply_range = select_modes ? modes_item_range : modec_item_range;
  assign reply_alt_valid = select_modes ? modes_item_alt_valid : modec_item_alt_valid;
  assign reply_altitude = select_modes ? modes_item_altitude : modec_item_altitude;
  assign reply_bearing_valid = select_modes ? modes_item_bearing_valid : modec_item_bearing_valid;
  assign reply_bearing = select_modes ? modes_item_bearing : modec_item_bearing;
  assign reply_address = select_modes ? modes_item_address : modec_item_address;

  // Reply reports, only when enabled
  assign reply_report_valid = item_valid & cfg.reply_reports & ~report_sent;
  assign reply_report_type = select_modes ? modes_item_report_type : modec_item_report_type;
  assign reply_report_length = select_modes ? modes_item_report_length : modec_item_report_length;
  assign reply_report_payload = select_modes ? modes_item_report_payload : modec_item_report_payload;

  // Release the item once both outputs are done
  assign reply_done = reply_sent | ~item_pass | (reply_valid & reply_ready);
  assign report_done = report_sent | ~cfg.reply_reports | (reply_report_valid & reply_report_ready);
  assign item_complete = item_valid & reply_done & report_done;
  assign modec_item_ready = item_complete & ~select_modes;
  assign modes_item_ready = item_complete & select_modes;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pending <= 1'b0;
      reply_sent <= 1'b0;
      report_sent <= 1'b0;
      locked <= 1'b0;
      locked_modes <= 1'b0;
      reply_filed <= 1'b0;
    end else begin
      reply_filed <= item_valid & reply_valid & reply_ready;
      if (scan_end) begin
        token_pending <= 1'b1;
      end else if (select_token && reply_ready) begin
        token_pending <= 1'b0;
      end
      if (item_complete) begin
        reply_sent <= 1'b0;
        report_sent <= 1'b0;
        locked <= 1'b0;
      end else if (item_valid) begin
        if (reply_valid && reply_ready) begin
          reply_sent <= 1'b1;
        end
        if (reply_report_valid && reply_report_ready) begin
          report_sent <= 1'b1;
        end
        if ((reply_valid && reply_ready) || (reply_report_valid && reply_report_ready)) begin
          locked <= 1'b1;
          locked_modes <= select_modes;
        end
      end
    end
  end

endmodule
