// Reply association with the track file

module association #(
  parameter int COMPARATORS = citrine_pkg::ASSOC_COMPARATORS
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  citrine_pkg::config_t  cfg,

  // Reply stream
  input  logic                  reply_valid,
  output logic                  reply_ready,
  input  logic                  reply_scan_end,
  input  logic                  reply_kind,
  input  logic [13:0]           reply_range,
  input  logic                  reply_alt_valid,
  input  logic [15:0]           reply_altitude,
  input  logic                  reply_bearing_valid,
  input  logic [6:0]            reply_bearing,
  input  logic [23:0]           reply_address,

  // Load counters
  output logic                  assoc_waiting,
  output logic                  assoc_load,

  // Sweep on port 1 of both track halves
  output logic                  track_range_p1_enable,
  output logic [7:0]            track_range_p1_address,
  input  logic [31:0]           track_range_p1_read_data,
  output logic                  track_alt_p1_enable,
  output logic [7:0]            track_alt_p1_address,
  input  logic [31:0]           track_alt_p1_read_data,
  output logic [5:0]            sweep_next_track,

  // Candidate table writes, registered again at the pins by the tracker
  output logic                  table_write_valid,
  output logic [7:0]            table_write_address,
  output logic [31:0]           table_write_data,
  input  logic                  table_entry_freed,
  input  logic                  prediction_done
);

  localparam int TRACKS = citrine_pkg::TRACKS;
  localparam int STRIDE = TRACKS / COMPARATORS;
  localparam int STRIDE_BITS = $clog2(STRIDE);
  localparam int INDEX_BITS = $clog2(COMPARATORS);
  localparam int GROUP = 4;
  localparam int COPIES = (COMPARATORS + GROUP - 1) / GROUP;
  localparam int TABLE_ENTRIES = 64;

  // Only powers of two divide the 64 tracks evenly, and a retirement needs three
  // table write cycles before the next one.
  if ((STRIDE * COMPARATORS != TRACKS) || (STRIDE < 3)) begin : g_bad_count
    $error("COMPARATORS must be a power of two from 2 to 16");
  end

  // Sweep address, one register at each track half
  // The two copies are kept apart so that each stands at its own macro's pins.
  (* keep *) logic [5:0] range_sweep_track;
  (* keep *) logic [5:0] alt_sweep_track;
  (* keep *) logic       range_sweep_enable;
  (* keep *) logic       alt_sweep_enable;
  logic [5:0] next_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_sweep_track <= 6'd63;
      range_sweep_enable <= 1'b0;
    end else begin
      range_sweep_track <= range_sweep_track + 6'd1;
      range_sweep_enable <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alt_sweep_track <= 6'd63;
      alt_sweep_enable <= 1'b0;
    end else begin
      alt_sweep_track <= alt_sweep_track + 6'd1;
      alt_sweep_enable <= 1'b1;
    end
  end

  // Track that the sweep registers at the next edge, for the tracker's write hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_track <= 6'd0;
    end else begin
      next_track <= next_track + 6'd1;
    end
  end

  assign track_range_p1_enable = range_sweep_enable;
  assign track_range_p1_address = {range_sweep_track, 2'b00};
  assign track_alt_p1_enable = alt_sweep_enable;
  assign track_alt_p1_address = {alt_sweep_track, 2'b00};
  assign sweep_next_track = next_track;

  // Capture word 0 of both halves straight from the macros
  // The macro takes the address one edge after these registers and drives dout
  // after the falling edge, so nothing may sit between dout and these flops.
  logic [31:0] range_capture;
  logic [31:0] alt_capture;
  logic [5:0]  capture_track;
  logic        macro_live;
  logic        capture_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_capture <= '0;
      alt_capture <= '0;
      capture_track <= 6'd61;
      macro_live <= 1'b0;
      capture_live <= 1'b0;
    end else begin
      range_capture <= track_range_p1_read_data;
      alt_capture <= track_alt_p1_read_data;
      capture_track <= capture_track + 6'd1;
      macro_live <= range_sweep_enable;
      capture_live <= macro_live;
    end
  end

  // Copy the track word once for every four comparators
  // The capture flops then drive only a few loads, and each copy sits with its group.
  (* keep *) logic        copy_valid [COPIES];
  (* keep *) logic [5:0]  copy_track [COPIES];
  (* keep *) logic [13:0] copy_range [COPIES];
  (* keep *) logic        copy_alt_valid [COPIES];
  (* keep *) logic [15:0] copy_altitude [COPIES];
  (* keep *) logic        copy_bearing_valid [COPIES];
  (* keep *) logic [6:0]  copy_bearing [COPIES];
  (* keep *) logic [17:0] copy_address [COPIES];

  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_valid[g] <= 1'b0;
        copy_track[g] <= '0;
        copy_range[g] <= '0;
        copy_alt_valid[g] <= 1'b0;
        copy_altitude[g] <= '0;
        copy_bearing_valid[g] <= 1'b0;
        copy_bearing[g] <= '0;
        copy_address[g] <= '0;
      end else begin
        copy_valid[g] <= capture_live & range_capture[31];
        copy_track[g] <= capture_track;
        copy_range[g] <= range_capture[22:9];
        copy_alt_valid[g] <= alt_capture[31];
        copy_altitude[g] <= alt_capture[30:15];
        copy_bearing_valid[g] <= range_capture[30];
        copy_bearing[g] <= range_capture[29:23];
        copy_address[g] <= {range_capture[8:0], alt_capture[8:0]};
      end
    end
  end

  // Slot of the comparator whose first track enters the copies at the next edge
  logic                  load_slot;
  logic [INDEX_BITS-1:0] slot_index;

  assign load_slot = (capture_track[STRIDE_BITS-1:0] == '0);
  assign slot_index = capture_track[5:STRIDE_BITS];

  // Load control
  typedef enum logic [1:0] {
    LOAD_WAIT,
    LOAD_RUN,
    LOAD_DRAIN
  } load_state_t;

  load_state_t load_state;
  logic [6:0]  occupancy;
  logic        room;
  logic        accept;
  logic        load;

  assign room = occupancy < 7'(TABLE_ENTRIES);
  assign reply_ready = (load_state == LOAD_RUN) && load_slot && room;
  assign accept = reply_valid && reply_ready;
  assign load = accept && !reply_scan_end;

  // Comparators
  logic [63:0] load_reply;
  logic        busy [COMPARATORS];
  logic [63:0] held_reply [COMPARATORS];
  logic        first_valid [COMPARATORS];
  logic [5:0]  first_track [COMPARATORS];
  logic        second_valid [COMPARATORS];
  logic [5:0]  second_track [COMPARATORS];
  logic [COMPARATORS-1:0] restart;

  assign load_reply = {reply_kind, reply_range, reply_alt_valid, reply_altitude,
                       reply_bearing_valid, reply_bearing, reply_address};

  for (genvar c = 0; c < COMPARATORS; c++) begin : g_comparator
    assoc_comparator u_comparator (
      .clk                 (clk),
      .rst_n               (rst_n),
      .range_gate          (cfg.range_gate),
      .alt_gate            (cfg.alt_gate),
      .bearing_gate        (cfg.bearing_gate),
      .slot                (load_slot && (slot_index == INDEX_BITS'(c))),
      .load                (load && (slot_index == INDEX_BITS'(c))),
      .load_reply          (load_reply),
      .restart             (restart[c]),
      .busy                (busy[c]),
      .held_reply          (held_reply[c]),
      .track_valid         (copy_valid[c / GROUP]),
      .track_id            (copy_track[c / GROUP]),
      .track_range         (copy_range[c / GROUP]),
      .track_alt_valid     (copy_alt_valid[c / GROUP]),
      .track_altitude      (copy_altitude[c / GROUP]),
      .track_bearing_valid (copy_bearing_valid[c / GROUP]),
      .track_bearing       (copy_bearing[c / GROUP]),
      .track_address       (copy_address[c / GROUP]),
      .first_valid         (first_valid[c]),
      .first_track         (first_track[c]),
      .second_valid        (second_valid[c]),
      .second_track        (second_track[c])
    );
  end

  // Any comparator still holding a reply
  logic any_busy;

  always_comb begin
    any_busy = 1'b0;
    for (int c = 0; c < COMPARATORS; c++) begin
      any_busy = any_busy | busy[c];
    end
  end

  // Retirement
  // At slot edge E the old reply is copied out and the comparator takes the next.
  // Its last track reaches the best two at E+1, so the comparator restarts at E+2
  // and its candidates are copied out at that same edge.
  logic                  retire_pending;
  logic                  retire_restart;
  logic [INDEX_BITS-1:0] retire_index;
  logic [63:0]           retire_reply;
  logic [13:0]           retire_candidates;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_pending <= 1'b0;
      retire_restart <= 1'b0;
      retire_index <= '0;
      retire_reply <= '0;
      restart <= '0;
    end else begin
      retire_pending <= load_slot && busy[slot_index];
      retire_restart <= load_slot;
      if (load_slot) begin
        retire_index <= slot_index;
        retire_reply <= held_reply[slot_index];
      end
      restart <= '0;
      if (retire_restart) begin
        restart[retire_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_candidates <= '0;
    end else if (|restart) begin
      retire_candidates <= {first_valid[retire_index], first_track[retire_index],
                            second_valid[retire_index], second_track[retire_index]};
    end
  end

  // Table writer: reply words 0 and 1, then the candidate word 2
  // One entry of four words per retirement; three writes fit in the 64/N
  // cycles before the next comparator retires, so no candidate is ever lost.
  logic [1:0] write_phase;
  logic [5:0] write_entry;
  logic       writer_idle;
  logic       write_marker;

  assign writer_idle = (write_phase == 2'd0) && !retire_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase <= 2'd0;
      write_entry <= '0;
      table_write_valid <= 1'b0;
      table_write_address <= '0;
      table_write_data <= '0;
    end else begin
      table_write_valid <= 1'b0;
      case (write_phase)
        2'd0: begin
          if (retire_pending) begin
            table_write_valid <= 1'b1;
            table_write_address <= {write_entry, 2'd0};
            table_write_data <= retire_reply[63:32];
            write_phase <= 2'd1;
          end else if (write_marker) begin
            table_write_valid <= 1'b1;
            table_write_address <= {write_entry, 2'd2};
            table_write_data <= 32'h8000_0000;
            write_entry <= write_entry + 6'd1;
          end
        end
        2'd1: begin
          table_write_valid <= 1'b1;
          table_write_address <= {write_entry, 2'd1};
          table_write_data <= retire_reply[31:0];
          write_phase <= 2'd2;
        end
        default: begin
          table_write_valid <= 1'b1;
          table_write_address <= {write_entry, 2'd2};
          table_write_data <= {18'd0, retire_candidates};
          write_entry <= write_entry + 6'd1;
          write_phase <= 2'd0;
        end
      endcase
    end
  end

  // Scan end: retire every reply, queue a marker, then wait for new predictions
  // A reply loaded before the tracker has rewritten word 0 of every track would be
  // tested against last scan's predictions, so loading stops until prediction_done.
  assign write_marker = (load_state == LOAD_DRAIN) && !any_busy && writer_idle && room;

  // Wait one more cycle after prediction_done
  // The last word 0 write then reaches the macro two edges before the first
  // sweep read that a newly loaded reply is tested against.
  logic predictions_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictions_ready <= 1'b0;
    end else begin
      predictions_ready <= prediction_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= LOAD_WAIT;
    end else begin
      case (load_state)
        LOAD_WAIT: begin
          if (predictions_ready) begin
            load_state <= LOAD_RUN;
          end
        end
        LOAD_RUN: begin
          if (accept && reply_scan_end) begin
            load_state <= LOAD_DRAIN;
          end
        end
        default: begin
          if (write_marker) begin
            load_state <= LOAD_WAIT;
          end
        end
      endcase
    end
  end

  // Reserve a table entry for every load and marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 7'(load || write_marker) - 7'(table_entry_freed);
    end
  end

  // Load counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assoc_waiting <= 1'b0;
      assoc_load <= 1'b0;
    end else begin
      assoc_waiting <= reply_valid;
      assoc_load <= load;
    end
  end

endmodule
