// Range and vertical tau tests

module threat_detector (
  input  logic                  clk,
  input  logic                  rst_n,
  input  citrine_pkg::config_t  cfg,

  // Scan-end records from the tracker
  input  logic                  threat_valid,
  output logic                  threat_ready,
  input  logic [5:0]            threat_track,
  input  logic                  threat_tested,
  input  logic [13:0]           threat_range,
  input  logic [15:0]           threat_range_rate,
  input  logic                  threat_alt_valid,
  input  logic [15:0]           threat_altitude,
  input  logic [15:0]           threat_alt_rate,
  output logic                  threat_busy,

  // Voted advisory state, two bits per track
  output logic [127:0]          advisory_levels,
  output logic                  advisory_disagree,

  // ADVISORY reports
  output logic                  advisory_report_valid,
  input  logic                  advisory_report_ready,
  output logic [7:0]            advisory_report_type,
  output logic [2:0]            advisory_report_length,
  output logic [159:0]          advisory_report_payload
);

  // Thresholds at the sensitivity level
  // Level 0 reads as 1. The RA thresholds of level 2 are never used.
  logic [2:0] level_setting;
  logic [5:0] tau_ta;
  logic [5:0] tau_ra;
  logic [8:0] dmod_ta;
  logic [8:0] dmod_ra;

  assign level_setting = (cfg.sensitivity == 3'd0) ? 3'd1 : cfg.sensitivity;

  always_comb begin
    case (level_setting)
      3'd2: {tau_ta, tau_ra, dmod_ta, dmod_ra} = {6'd20, 6'd0, 9'd89, 9'd0};
      3'd3: {tau_ta, tau_ra, dmod_ta, dmod_ra} = {6'd25, 6'd15, 9'd98, 9'd59};
      3'd4: {tau_ta, tau_ra, dmod_ta, dmod_ra} = {6'd30, 6'd20, 9'd142, 9'd104};
      3'd5: {tau_ta, tau_ra, dmod_ta, dmod_ra} = {6'd40, 6'd25, 9'd222, 9'd163};
      3'd6: {tau_ta, tau_ra, dmod_ta, dmod_ra} = {6'd45, 6'd30, 9'd296, 9'd237};
      3'd7: {tau_ta, tau_ra, dmod_ta, dmod_ra} = {6'd48, 6'd35, 9'd385, 9'd326};
      default: {tau_ta, tau_ra, dmod_ta, dmod_ra} = '0;
    endcase
  end

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_PREPARE,
    ST_MULTIPLY,
    ST_DECIDE,
    ST_COMMIT,
    ST_REPORT
  } state_t;

  state_t state;

  // Record under test
  logic [5:0]  track;
  logic        tested;
  logic [13:0] range_ticks;
  logic [15:0] range_rate;
  logic        alt_valid;
  logic [15:0] altitude;
  logic [15:0] alt_rate;
  logic [2:0]  level_held;
  logic [5:0]  tau_ta_held;
  logic [5:0]  tau_ra_held;
  logic [8:0]  dmod_ta_held;
  logic [8:0]  dmod_ra_held;
  logic [5:0]  zthr_ta_held;
  logic [5:0]  zthr_ra_held;

  // Vertical thresholds of the record's level
  // ZTHR is chosen in the cycle that forms the relative altitude, so that both read the same own altitude. Level 7
  // has a second row above FL420 (1,680 in 25 ft).
  logic       above_fl420;
  logic [5:0] zthr_ta;
  logic [5:0] zthr_ra;

  assign above_fl420 = cfg.own_altitude > 16'sd1680;

  always_comb begin
    case (level_held)
      3'd2: {zthr_ta, zthr_ra} = {6'd34, 6'd0};
      3'd3, 3'd4, 3'd5, 3'd6: {zthr_ta, zthr_ra} = {6'd34, 6'd24};
      3'd7: {zthr_ta, zthr_ra} = above_fl420 ? {6'd48, 6'd32} : {6'd34, 6'd28};
      default: {zthr_ta, zthr_ra} = '0;
    endcase
  end

  // Magnitudes
  logic signed [16:0] relative;
  logic [16:0]        relative_magnitude;
  logic               closing;
  logic               diverging_vertically;

  // Products by shift and add, one multiplier bit a cycle
  logic [21:0] range_term;
  logic [21:0] vertical_term;
  logic [5:0]  tau_ta_bits;
  logic [5:0]  tau_ra_bits;
  logic [21:0] range_product_ta;
  logic [21:0] range_product_ra;
  logic [21:0] vertical_product_ta;
  logic [21:0] vertical_product_ra;
  logic [2:0]  step;

  logic signed [16:0] relative_next;
  logic [15:0]        range_rate_magnitude;
  logic [15:0]        alt_rate_magnitude;

  assign relative_next = $signed({altitude[15], altitude}) - $signed({cfg.own_altitude[15], cfg.own_altitude});
  assign range_rate_magnitude = 16'(-$signed(range_rate));
  assign alt_rate_magnitude = alt_rate[15] ? 16'(-$signed(alt_rate)) : alt_rate;

  // Tests
  logic       range_ta;
  logic       range_ra;
  logic       vertical_ta;
  logic       vertical_ra;
  logic [1:0] level_next;
  logic [1:0] level_old;

  assign range_ta = ({8'd0, range_ticks} <= {13'd0, dmod_ta_held}) ||
                    (closing && ({4'd0, range_ticks, 4'd0} <= range_product_ta));
  assign range_ra = ({8'd0, range_ticks} <= {13'd0, dmod_ra_held}) ||
                    (closing && ({4'd0, range_ticks, 4'd0} <= range_product_ra));
  assign vertical_ta = !alt_valid || (relative_magnitude <= {11'd0, zthr_ta_held}) ||
                       (diverging_vertically && ({1'b0, relative_magnitude, 4'd0} <= vertical_product_ta));
  assign vertical_ra = !alt_valid || (relative_magnitude <= {11'd0, zthr_ra_held}) ||
                       (diverging_vertically && ({1'b0, relative_magnitude, 4'd0} <= vertical_product_ra));
  // Registered level and change, so the wide advisory write starts from flops
  logic [1:0] level_held_old;
  logic [1:0] level_new;
  logic       level_change;

  assign level_old = advisory_levels[2 * track +: 2];

  always_comb begin
    level_next = 2'd0;
    if (tested && (level_held >= 3'd3) && range_ra && vertical_ra) begin
      level_next = 2'd2;
    end else if (tested && (level_held >= 3'd2) && range_ta && vertical_ta) begin
      level_next = 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      track <= '0;
      tested <= 1'b0;
      range_ticks <= '0;
      range_rate <= '0;
      alt_valid <= 1'b0;
      altitude <= '0;
      alt_rate <= '0;
      level_held <= '0;
      tau_ta_held <= '0;
      tau_ra_held <= '0;
      dmod_ta_held <= '0;
      dmod_ra_held <= '0;
      zthr_ta_held <= '0;
      zthr_ra_held <= '0;
      relative <= '0;
      relative_magnitude <= '0;
      closing <= 1'b0;
      diverging_vertically <= 1'b0;
      range_term <= '0;
      vertical_term <= '0;
      tau_ta_bits <= '0;
      tau_ra_bits <= '0;
      range_product_ta <= '0;
      range_product_ra <= '0;
      vertical_product_ta <= '0;
      vertical_product_ra <= '0;
      step <= '0;
      advisory_report_valid <= 1'b0;
      advisory_report_payload <= '0;
      level_held_old <= '0;
      level_new <= '0;
      level_change <= 1'b0;
    end else begin
      case (state)
        // Take a record with the thresholds of this moment
        ST_IDLE: begin
          if (threat_valid) begin
            track <= threat_track;
            tested <= threat_tested;
            range_ticks <= threat_range;
            range_rate <= threat_range_rate;
            alt_valid <= threat_alt_valid;
            altitude <= threat_altitude;
            alt_rate <= threat_alt_rate;
            level_held <= level_setting;
            tau_ta_held <= tau_ta;
            tau_ra_held <= tau_ra;
            dmod_ta_held <= dmod_ta;
            dmod_ra_held <= dmod_ra;
            state <= ST_PREPARE;
          end
        end

        // Form magnitudes and signs
        ST_PREPARE: begin
          relative <= relative_next;
          zthr_ta_held <= zthr_ta;
          zthr_ra_held <= zthr_ra;
          level_held_old <= level_old;
          relative_magnitude <= relative_next[16] ? 17'(-relative_next) : 17'(relative_next);
          closing <= range_rate[15];
          diverging_vertically <= (relative_next != 17'sd0) && (alt_rate != 16'd0) &&
                                  (relative_next[16] != alt_rate[15]);
          range_term <= range_rate[15] ? {6'd0, range_rate_magnitude} : 22'd0;
          vertical_term <= {6'd0, alt_rate_magnitude};
          tau_ta_bits <= tau_ta_held;
          tau_ra_bits <= tau_ra_held;
          range_product_ta <= '0;
          range_product_ra <= '0;
          vertical_product_ta <= '0;
          vertical_product_ra <= '0;
          step <= '0;
          state <= ST_MULTIPLY;
        end

        // Multiply by TAU over six cycles
        ST_MULTIPLY: begin
          if (tau_ta_bits[0]) begin
            range_product_ta <= range_product_ta + range_term;
            vertical_product_ta <= vertical_product_ta + vertical_term;
          end
          if (tau_ra_bits[0]) begin
            range_product_ra <= range_product_ra + range_term;
            vertical_product_ra <= vertical_product_ra + vertical_term;
          end
          range_term <= range_term << 1;
          vertical_term <= vertical_term << 1;
          tau_ta_bits <= tau_ta_bits >> 1;
          tau_ra_bits <= tau_ra_bits >> 1;
          step <= step + 3'd1;
          if (step == 3'd5) begin
            state <= ST_DECIDE;
          end
        end

        // Decide the level
        ST_DECIDE: begin
          level_new <= level_next;
          level_change <= level_next != level_held_old;
          state <= ST_COMMIT;
        end

        // Report a change of level
        ST_COMMIT: begin
          if (level_change) begin
            advisory_report_valid <= 1'b1;
            advisory_report_payload <= {
              2'b00, track, 6'd0, level_new, 2'b00, range_ticks,
              relative[15:0], alt_rate,
              96'd0
            };
            state <= ST_REPORT;
          end else begin
            state <= ST_IDLE;
          end
        end

        default: begin
          if (advisory_report_ready) begin
            advisory_report_valid <= 1'b0;
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  // Advisory state
  // Decode the track into constant slices. Yosys reads a slice written at a variable
  // base as a shift by a negative amount, which Verilator misreads in its netlist.
  logic [127:0] level_write_enable;
  logic [127:0] level_write_data;

  always_comb begin
    level_write_enable = '0;
    level_write_data = '0;
    for (int t = 0; t < 64; t++) begin
      if ((state == ST_COMMIT) && level_change && (track == 6'(t))) begin
        level_write_enable[2 * t +: 2] = 2'b11;
        level_write_data[2 * t +: 2] = level_new;
      end
    end
  end

  tmr_register #(
    .WIDTH       (128),
    .RESET_VALUE ('0)
  ) u_advisory_state (
    .clk          (clk),
    .rst_n        (rst_n),
    .write_enable (level_write_enable),
    .write_data   (level_write_data),
    .value        (advisory_levels),
    .disagree     (advisory_disagree)
  );

  assign threat_ready = (state == ST_IDLE);
  assign threat_busy = (state != ST_IDLE);
  assign advisory_report_type = citrine_pkg::REPORT_ADVISORY;
  assign advisory_report_length = 3'd2;

endmodule
