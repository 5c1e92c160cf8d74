// One association comparator

module assoc_comparator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  range_gate,
  input  logic [7:0]  alt_gate,
  input  logic [6:0]  bearing_gate,

  // Reply slot
  input  logic        slot,
  input  logic        load,
  input  logic [63:0] load_reply,
  input  logic        restart,
  output logic        busy,
  output logic [63:0] held_reply,

  // Track word from this comparator's copy
  input  logic        track_valid,
  input  logic [5:0]  track_id,
  input  logic [13:0] track_range,
  input  logic        track_alt_valid,
  input  logic [15:0] track_altitude,
  input  logic        track_bearing_valid,
  input  logic [6:0]  track_bearing,
  input  logic [17:0] track_address,

  // Best two matches so far
  output logic        first_valid,
  output logic [5:0]  first_track,
  output logic        second_valid,
  output logic [5:0]  second_track
);

  // Reply layout, as in candidate table words 0 and 1
  logic        reply_kind;
  logic [13:0] reply_range;
  logic        reply_alt_valid;
  logic [15:0] reply_altitude;
  logic        reply_bearing_valid;
  logic [6:0]  reply_bearing;
  logic [17:0] reply_address_low;

  assign reply_kind = held_reply[63];
  assign reply_range = held_reply[62:49];
  assign reply_alt_valid = held_reply[48];
  assign reply_altitude = held_reply[47:32];
  assign reply_bearing_valid = held_reply[31];
  assign reply_bearing = held_reply[30:24];
  assign reply_address_low = held_reply[17:0];

  // Hold the reply for one sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      held_reply <= '0;
    end else if (slot) begin
      busy <= load;
      if (load) begin
        held_reply <= load_reply;
      end
    end
  end

  // Differences for stage one
  logic signed [14:0] range_difference;
  logic [13:0]        range_magnitude;
  logic signed [16:0] alt_difference;
  logic [16:0]        alt_magnitude;
  logic [6:0]         bearing_difference;
  logic [6:0]         bearing_magnitude;

  assign range_difference = $signed({1'b0, reply_range}) - $signed({1'b0, track_range});
  assign range_magnitude = range_difference[14] ? 14'(-range_difference) : range_difference[13:0];
  assign alt_difference = $signed({reply_altitude[15], reply_altitude}) - $signed({track_altitude[15], track_altitude});
  assign alt_magnitude = alt_difference[16] ? 17'(-alt_difference) : 17'(alt_difference);
  assign bearing_difference = reply_bearing - track_bearing;
  assign bearing_magnitude = bearing_difference[6] ? 7'(-bearing_difference) : bearing_difference;

  // Stage one: distances saturated to nine bits
  logic       stage_live;
  logic [5:0] stage_track;
  logic       stage_kind;
  logic [8:0] stage_range_distance;
  logic [8:0] stage_alt_distance;
  logic       stage_alt_known;
  logic [6:0] stage_bearing_distance;
  logic       stage_bearing_known;
  logic       stage_address_equal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_live <= 1'b0;
      stage_track <= '0;
      stage_kind <= 1'b0;
      stage_range_distance <= '0;
      stage_alt_distance <= '0;
      stage_alt_known <= 1'b0;
      stage_bearing_distance <= '0;
      stage_bearing_known <= 1'b0;
      stage_address_equal <= 1'b0;
    end else begin
      stage_live <= busy & track_valid;
      stage_track <= track_id;
      stage_kind <= reply_kind;
      stage_range_distance <= (range_magnitude > 14'd255) ? 9'h100 : {1'b0, range_magnitude[7:0]};
      stage_alt_distance <= (alt_magnitude > 17'd255) ? 9'h100 : {1'b0, alt_magnitude[7:0]};
      stage_alt_known <= reply_alt_valid & track_alt_valid;
      stage_bearing_distance <= bearing_magnitude;
      stage_bearing_known <= reply_bearing_valid & track_bearing_valid;
      stage_address_equal <= (reply_address_low == track_address);
    end
  end

  // Stage two: gate tests
  logic        range_in_gate;
  logic        alt_in_gate;
  logic        bearing_in_gate;
  logic        match;
  logic [13:0] match_key;

  assign range_in_gate = stage_range_distance <= {1'b0, range_gate};
  assign alt_in_gate = !stage_alt_known || (stage_alt_distance <= {1'b0, alt_gate});
  assign bearing_in_gate = !stage_bearing_known || (stage_bearing_distance <= bearing_gate);
  assign match = stage_live && range_in_gate && (stage_kind ? stage_address_equal : (alt_in_gate && bearing_in_gate));
  assign match_key = {stage_range_distance[7:0], stage_track};

  // Stage two: insert into the best two
  // The key is the distance with the track number below it, so a smaller key is
  // the better match and equal distances go to the lower track.
  logic        first_valid_q;
  logic [13:0] first_key;
  logic        second_valid_q;
  logic [13:0] second_key;
  logic        base_first_valid;
  logic        base_second_valid;

  assign base_first_valid = first_valid_q & !restart;
  assign base_second_valid = second_valid_q & !restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
      first_key <= '0;
      second_valid_q <= 1'b0;
      second_key <= '0;
    end else if (match && (!base_first_valid || match_key < first_key)) begin
      first_valid_q <= 1'b1;
      first_key <= match_key;
      second_valid_q <= base_first_valid;
      second_key <= first_key;
    end else if (match && (!base_second_valid || match_key < second_key)) begin
      first_valid_q <= base_first_valid;
      second_valid_q <= 1'b1;
      second_key <= match_key;
    end else begin
      first_valid_q <= base_first_valid;
      second_valid_q <= base_second_valid;
    end
  end

  assign first_valid = first_valid_q;
  assign first_track = first_key[5:0];
  assign second_valid = second_valid_q;
  assign second_track = second_key[5:0];

endmodule
