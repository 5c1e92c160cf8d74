// Pulse bearing by iterative arctangent

module bearing (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,

  // Accepted pulses and the end of the window
  input  logic        detected_valid,
  input  logic [13:0] detected_time,
  input  logic [4:0]  detected_width,
  input  logic [5:0]  detected_amplitude,
  input  logic [15:0] detected_east_west,
  input  logic [15:0] detected_north_south,
  input  logic        detected_window_end,

  // Pulse FIFO
  output logic        pulse_push,
  output logic        pulse_end,
  output logic [31:0] pulse_entry,
  input  logic        pulse_full,

  output logic        pulse_lost
);

  localparam int ITERATIONS = 12;

  typedef struct packed {
    logic [13:0] time_rel;
    logic [4:0]  width;
    logic [5:0]  amplitude;
    logic [15:0] east_west;
    logic [15:0] north_south;
  } pulse_record_t;

  // Each iteration takes two cycles, a shift and then an add, so one engine run is
  // 24 cycles (6 ticks). Accepted pulses at least WIDTH_MIN + 1 ticks apart never
  // queue when WIDTH_MIN is 5 or more. Closer pulses wait in two places, and a
  // pulse that finds both taken is lost and flagged on pulse_lost.
  pulse_record_t waiting [2];
  logic [1:0]    waiting_count;
  logic          waiting_pop;
  pulse_record_t head;
  pulse_record_t detected_record;
  logic [1:0]    write_slot;

  logic               busy;
  logic [3:0]         iteration;
  logic               add_phase;
  logic               last_iteration;
  logic               engine_load;
  logic               end_pending;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic [13:0]        z;
  logic               zero_vector;
  logic [13:0]        time_rel;
  logic [4:0]         width;
  logic [5:0]         amplitude;
  logic signed [19:0] load_x;
  logic signed [19:0] load_y;
  logic signed [19:0] x_step;
  logic signed [19:0] y_step;
  logic [13:0]        z_step;
  logic [13:0]        z_rounded;
  logic [13:0]        angle;

  // Look up atan(2^-n) in 16384 counts a turn
  always_comb begin
    case (iteration)
      4'd0: angle = 14'd2048;
      4'd1: angle = 14'd1209;
      4'd2: angle = 14'd639;
      4'd3: angle = 14'd324;
      4'd4: angle = 14'd163;
      4'd5: angle = 14'd81;
      4'd6: angle = 14'd41;
      4'd7: angle = 14'd20;
      4'd8: angle = 14'd10;
      4'd9: angle = 14'd5;
      4'd10: angle = 14'd3;
      default: angle = 14'd1;
    endcase
  end

  assign head = waiting[0];
  assign last_iteration = busy && add_phase && iteration == 4'(ITERATIONS - 1);
  assign engine_load = waiting_count != 2'd0 && (!busy || last_iteration);
  assign waiting_pop = engine_load;

  // Queue accepted pulses for the engine
  assign write_slot = waiting_count - 2'(waiting_pop);
  assign detected_record = {detected_time, detected_width, detected_amplitude,
                            detected_east_west, detected_north_south};

  always_ff @(posedge clk) begin
    if (waiting_pop) begin
      waiting[0] <= waiting[1];
    end
    if (detected_valid && write_slot == 2'd0) begin
      waiting[0] <= detected_record;
    end
    if (detected_valid && write_slot == 2'd1) begin
      waiting[1] <= detected_record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_count <= '0;
      pulse_lost <= 1'b0;
    end else if (core_in_reset) begin
      waiting_count <= '0;
      pulse_lost <= 1'b0;
    end else begin
      pulse_lost <= detected_valid && write_slot == 2'd2;
      case ({detected_valid, waiting_pop})
        2'b10: begin
          if (write_slot != 2'd2) begin
            waiting_count <= waiting_count + 2'd1;
          end
        end
        2'b01: begin
          waiting_count <= waiting_count - 2'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Pre-rotate the accumulated differences into the right half-plane
  assign load_x = 20'(signed'(head.north_south));
  assign load_y = 20'(signed'(head.east_west));

  // Shift and sign the steps in one cycle, add them in the next
  // The variable shift, the choice of direction and a 20-bit add do not fit one
  // clk_fe cycle at the slow corner. y keeps its sign between the two cycles.
  always_ff @(posedge clk) begin
    if (busy && !add_phase) begin
      if (!y[19]) begin
        x_step <= y >>> iteration;
        y_step <= -(x >>> iteration);
        z_step <= angle;
      end else begin
        x_step <= -(y >>> iteration);
        y_step <= x >>> iteration;
        z_step <= -angle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_load) begin
      if (load_x < 0) begin
        x <= -load_x;
        y <= -load_y;
        z <= 14'd8192;
      end else begin
        x <= load_x;
        y <= load_y;
        z <= 14'd0;
      end
      zero_vector <= head.north_south == '0 && head.east_west == '0;
      time_rel <= head.time_rel;
      width <= head.width;
      amplitude <= head.amplitude;
    end else if (busy && add_phase) begin
      x <= x + x_step;
      y <= y + y_step;
      z <= z + z_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
      add_phase <= 1'b0;
    end else if (core_in_reset) begin
      busy <= 1'b0;
      iteration <= '0;
      add_phase <= 1'b0;
    end else if (engine_load) begin
      busy <= 1'b1;
      iteration <= '0;
      add_phase <= 1'b0;
    end else if (last_iteration) begin
      busy <= 1'b0;
      iteration <= '0;
      add_phase <= 1'b0;
    end else if (busy) begin
      add_phase <= !add_phase;
      if (add_phase) begin
        iteration <= iteration + 4'd1;
      end
    end
  end

  // Round the last iteration's angle to 128 counts a turn
  // The last step adds or subtracts A[11] = 1, folded into the rounding constant.
  assign z_rounded = z + (y[19] ? 14'd63 : 14'd65);

  // Push pulses, then the end entry once every earlier pulse has gone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_push <= 1'b0;
      pulse_end <= 1'b0;
      pulse_entry <= '0;
      end_pending <= 1'b0;
    end else if (core_in_reset) begin
      pulse_push <= 1'b0;
      pulse_end <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      pulse_push <= last_iteration;
      pulse_end <= 1'b0;
      if (last_iteration) begin
        pulse_entry <= {time_rel, width, amplitude, zero_vector ? 7'd0 : z_rounded[13:7]};
      end
      if (detected_window_end) begin
        end_pending <= 1'b1;
      end else if (end_pending && waiting_count == 2'd0 && !busy && !pulse_push
                   && !pulse_end && !pulse_full) begin
        end_pending <= 1'b0;
        pulse_end <= 1'b1;
      end
    end
  end

endmodule
