// Citrine-SRP top-level testbench

module citrine_srp_tb;
  import citrine_pkg::*;

  localparam int CASE_WORDS = 1 << 17;
  localparam int TIMELINE = 1 << 15;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_STREAMS = 256;
  localparam int MAX_EPOCHS = 64;
  localparam int MAX_ACTIONS = 256;

  localparam int STREAM_WAIT = 1;
  localparam int STREAM_RESET_CORE = 2;
  localparam int STREAM_RESET_FE = 4;
  localparam int STREAM_RESET_BOTH = 8;

  localparam int ACTION_RESET_FE = 1;
  localparam int ACTION_RESET_CORE = 2;
  localparam int ACTION_RESET_BOTH = 3;
  localparam int ACTION_SEND = 4;
  localparam int ACTION_CAPTURE_FE = 5;
  localparam int ACTION_RESET_FE_EDGE = 6;
  localparam int ACTION_RESTART = 7;

  localparam int END_STOP = 0;
  localparam int END_SCAN_TEST = 1;
  localparam int END_ABORT = 2;

  // Clocks
  logic clk_fe = 1'b0;
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  real fe_start_ns;

  // Ports
  logic rst_fe_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic [9:0] adc_i = '0;
  logic [9:0] adc_q = '0;
  logic [1:0] adc_chan = '0;
  logic adc_valid = 1'b0;
  logic [SCAN_FE_CHAINS-1:0] scan_fe_in = '0;
  logic [SCAN_FE_CHAINS-1:0] scan_fe_out;
  logic [71:0] bus_in = '0;
  logic [71:0] bus_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_trigger_fe = 1'b0;
  logic scan_trigger_core = 1'b0;
  logic [SCAN_CORE_CHAINS-1:0] scan_core_in = '0;
  logic [SCAN_CORE_CHAINS-1:0] scan_core_out;
  logic [31:0] host_rx_data = '0;
  logic host_rx_valid = 1'b0;
  logic host_rx_ready;
  logic [31:0] host_tx_data;
  logic host_tx_valid;
  logic host_tx_ready = 1'b1;
  logic host_alarm;
  logic [4:0] xmtr_step;
  logic xmtr_trigger;

  citrine_srp dut (
    .clk_fe(clk_fe), .rst_fe_n(rst_fe_n), .adc_i(adc_i), .adc_q(adc_q), .adc_chan(adc_chan),
    .adc_valid(adc_valid), .scan_fe_in(scan_fe_in), .scan_fe_out(scan_fe_out),
    .bus_in(bus_in), .bus_out(bus_out), .clk_core(clk_core), .rst_core_n(rst_core_n),
    .scan_clk(scan_clk), .scan_en(scan_en), .scan_mode(scan_mode),
    .scan_trigger_fe(scan_trigger_fe), .scan_trigger_core(scan_trigger_core),
    .scan_core_in(scan_core_in), .scan_core_out(scan_core_out),
    .host_rx_data(host_rx_data), .host_rx_valid(host_rx_valid), .host_rx_ready(host_rx_ready),
    .host_tx_data(host_tx_data), .host_tx_valid(host_tx_valid), .host_tx_ready(host_tx_ready),
    .host_alarm(host_alarm), .xmtr_step(xmtr_step), .xmtr_trigger(xmtr_trigger)
  );

  // Run state
  string test_name;
  int seed = 1;
  int errors = 0;
  longint core_cycle = 0;
  logic checks_on = 1'b0;
  logic scan_test_active = 1'b0;
  logic random_ready = 1'b0;
  logic want_figure = 1'b0;
  logic adc_gaps = 1'b0;

  // Case file contents
  logic [31:0] case_words [CASE_WORDS];
  int epoch_count, stream_count, pulse_count, action_count, record_count;
  int final_stream;
  int epoch_base, pulse_base, action_base;
  int stream_offset [MAX_STREAMS];
  int record_offset [MAX_RECORDS];
  bit record_used [MAX_RECORDS];
  int pulse_first [int];
  int pulse_number [int];
  int timeline_i [TIMELINE][4];
  int timeline_q [TIMELINE][4];

  // Epoch and step state
  int epoch = 0;
  int epoch_steps = 1;
  int epoch_scans = 0;
  int epoch_interval = 0;
  int epoch_period = 0;
  int epoch_power = 0;
  int epoch_end_kind = 0;
  int step_counter = 0;
  int status_in_epoch = 0;
  logic epoch_abort = 1'b0;
  longint last_trigger_cycle = -1;
  longint scan_start_cycle = -1;
  logic [4:0] last_step_value = '0;
  realtime trigger_edge_time = 0;

  // Run restart state
  longint stream_done_cycle = -1;
  longint start_latency = -1;
  logic run_cleared = 1'b0;
  logic restart_due = 1'b0;
  longint restart_set_cycle = -1;
  int restart_scan = 0;
  int restart_window_end = 0;
  logic restart_status_first = 1'b0;

  // Last STATUS report
  int status_voided = 0;
  int status_replies = 0;

  // Front-end reset sweep results
  int sweep_windows = 0;
  int sweep_voids = 0;

  // Figure registers
  longint wait_cycles = -1;
  longint load_count = -1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR %s", $time, text);
  endtask

  // Start clk_fe at a phase that depends on the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    fe_start_ns = real'((phase_seed * 37) % 1000) / 100.0;
    #(fe_start_ns);
    forever #5.208 clk_fe = ~clk_fe;
  end

  // Run clk_core
  initial begin
    forever #6.25 clk_core = ~clk_core;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // Case file access
  function automatic int case_word(input int index);
    return int'(case_words[index]);
  endfunction

  task automatic load_case();
    int index;
    int tag;
    string path;
    path = {"tests/cases/", test_name, ".hex"};
    for (int n = 0; n < CASE_WORDS; n++) case_words[n] = 32'hDEAD_BEEF;
    for (int t = 0; t < TIMELINE; t++) begin
      for (int k = 0; k < 4; k++) begin
        timeline_i[t][k] = 0;
        timeline_q[t][k] = 0;
      end
    end
    $readmemh(path, case_words);
    if (case_words[0] != 32'h48454144) begin
      $display("BENCH FAIL: case file %s missing or unreadable", path);
      $finish;
    end
    epoch_count = case_word(1);
    stream_count = case_word(2);
    pulse_count = case_word(3);
    action_count = case_word(4);
    record_count = case_word(5);
    final_stream = case_word(6);
    want_figure = case_words[7][0];
    random_ready = case_words[7][1];
    adc_gaps = case_words[7][2];
    index = 8;
    tag = case_word(index);
    if (tag != 32'h45504F43) fail("case file: epoch section");
    index++;
    epoch_base = index;
    index += 8 * epoch_count;
    if (case_word(index) != 32'h53545245) fail("case file: stream section");
    index++;
    for (int s = 0; s < stream_count; s++) begin
      stream_offset[s] = index;
      index += 1 + 2 * case_word(index);
    end
    if (case_word(index) != 32'h50554C53) fail("case file: pulse section");
    index++;
    pulse_base = index;
    for (int p = 0; p < pulse_count; p++) begin
      int key;
      key = case_word(pulse_base + 5 * p);
      if (!pulse_first.exists(key)) begin
        pulse_first[key] = p;
        pulse_number[key] = 0;
      end
      pulse_number[key] = pulse_number[key] + 1;
    end
    index += 5 * pulse_count;
    if (case_word(index) != 32'h41435449) fail("case file: action section");
    index++;
    action_base = index;
    index += 6 * action_count;
    if (case_word(index) != 32'h45585045) fail("case file: expected section");
    index++;
    for (int r = 0; r < record_count; r++) begin
      record_offset[r] = index;
      record_used[r] = 1'b0;
      index += 2 + 3 * case_words[index][15:0];
    end
    if (case_word(index) != 32'h454E4421) fail("case file: end tag");
    $display("[%0t] case %s: %0d epochs, %0d streams, %0d pulses, %0d actions, %0d reports expected",
             $time, test_name, epoch_count, stream_count, pulse_count, action_count, record_count);
  endtask

  // ------------------------------------------------------------ ADC samples

  int timeline_length = 0;
  longint fe_tick = 0;
  longint reference_tick = -1;
  logic trigger_seen = 1'b0;
  int trigger_key = 0;

  function automatic int field10(input logic [31:0] word, input int lsb);
    logic [9:0] value;
    value = word[lsb +: 10];
    return int'($signed(value));
  endfunction

  task automatic build_timeline(input int key);
    for (int t = 0; t < timeline_length; t++) begin
      for (int k = 0; k < 4; k++) begin
        timeline_i[t][k] = 0;
        timeline_q[t][k] = 0;
      end
    end
    timeline_length = 0;
    if (!pulse_first.exists(key)) return;
    for (int p = pulse_first[key]; p < pulse_first[key] + pulse_number[key]; p++) begin
      int base;
      int start;
      int width;
      int iq [8];
      base = pulse_base + 5 * p;
      start = case_word(base + 1);
      iq[0] = field10(case_words[base + 2], 20);
      iq[1] = field10(case_words[base + 2], 10);
      iq[2] = field10(case_words[base + 2], 0);
      iq[3] = field10(case_words[base + 3], 20);
      iq[4] = field10(case_words[base + 3], 10);
      iq[5] = field10(case_words[base + 3], 0);
      iq[6] = field10(case_words[base + 4], 20);
      iq[7] = field10(case_words[base + 4], 10);
      width = int'(case_words[base + 4][9:0]);
      for (int t = start; t < start + width && t < TIMELINE; t++) begin
        for (int k = 0; k < 4; k++) begin
          timeline_i[t][k] += iq[2 * k];
          timeline_q[t][k] += iq[2 * k + 1];
        end
      end
      if (start + width > timeline_length) timeline_length = start + width;
    end
    if (timeline_length > TIMELINE) timeline_length = TIMELINE;
  endtask

  function automatic logic [9:0] clip10(input int value);
    if (value > 511) return 10'sd511;
    if (value < -512) return 10'h200;
    return value[9:0];
  endfunction

  // Drive one sample per clk_fe cycle, channels in order, edges on set boundaries
  // With gaps on, about one cycle in 24 carries no sample and random data instead.
  // While held, the pins keep the last sample for the front end's capture pulses.
  longint sample_count = 0;
  logic adc_hold = 1'b0;
  logic capture_armed = 1'b0;
  longint capture_tick = 0;
  int capture_bursts = 1;
  event capture_start;

  always @(negedge clk_fe) begin
    int channel;
    longint relative;
    int i_value;
    int q_value;
    if (adc_hold) begin
    end else if (adc_gaps && $urandom_range(23) == 0) begin
      adc_valid <= 1'b0;
      adc_chan <= 2'($urandom());
      adc_i <= 10'($urandom());
      adc_q <= 10'($urandom());
    end else begin
      channel = int'(sample_count % 4);
      if (channel == 0) begin
        if (sample_count != 0) fe_tick = fe_tick + 1;
        if (trigger_seen) begin
          trigger_seen = 1'b0;
          reference_tick = fe_tick;
          build_timeline(trigger_key);
          start_actions(trigger_key);
        end
      end
      relative = fe_tick - reference_tick;
      i_value = $urandom_range(2) - 1;
      q_value = $urandom_range(2) - 1;
      if (reference_tick >= 0 && relative >= 0 && relative < timeline_length) begin
        i_value += timeline_i[relative][channel];
        q_value += timeline_q[relative][channel];
      end
      adc_valid <= 1'b1;
      adc_chan <= channel[1:0];
      adc_i <= clip10(i_value);
      adc_q <= clip10(q_value);
      sample_count = sample_count + 1;
      if (capture_armed && channel == 3 && relative == capture_tick) begin
        capture_armed = 1'b0;
        adc_hold = 1'b1;
        -> capture_start;
      end
    end
  end

  // ------------------------------------------------------------ transmitter steps

  always @(negedge clk_core) begin
    if (checks_on && !scan_test_active && rst_core_n) begin
      if (xmtr_trigger) begin
        int step_in_scan;
        int expected_power;
        trigger_edge_time = $realtime - 6.25;
        if (run_cleared) fail($sformatf("step %0d fired while CONTROL.run is clear", step_counter));
        if (restart_due) check_restart();
        if (step_counter == 0 && start_latency < 0 && stream_done_cycle >= 0)
          start_latency = core_cycle - stream_done_cycle;
        step_in_scan = step_counter % epoch_steps;
        expected_power = (epoch_power & 31) + step_in_scan * ((epoch_power >> 5) & 31);
        if (expected_power > 31) expected_power = 31;
        if (int'(xmtr_step) != expected_power)
          fail($sformatf("step %0d: xmtr_step %0d, expected %0d", step_counter, xmtr_step,
                         expected_power));
        if (step_in_scan == 0) begin
          if (scan_start_cycle >= 0 && core_cycle - scan_start_cycle != epoch_period)
            fail($sformatf("scan start %0d cycles after the previous one, expected %0d",
                           core_cycle - scan_start_cycle, epoch_period));
          scan_start_cycle = core_cycle;
        end else if (last_trigger_cycle >= 0 && core_cycle - last_trigger_cycle != epoch_interval) begin
          fail($sformatf("step %0d %0d cycles after the previous one, expected %0d", step_counter,
                         core_cycle - last_trigger_cycle, epoch_interval));
        end
        if (last_trigger_cycle == core_cycle - 1) fail("xmtr_trigger high for two cycles");
        if (epoch_end_kind != END_ABORT && step_counter >= epoch_scans * epoch_steps)
          fail($sformatf("step %0d beyond the %0d scans of epoch %0d", step_counter, epoch_scans,
                         epoch));
        last_trigger_cycle = core_cycle;
        trigger_key = (epoch << 16) | step_counter;
        trigger_seen = 1'b1;
        step_counter++;
      end else if (xmtr_step != last_step_value && last_trigger_cycle >= 0) begin
        fail($sformatf("xmtr_step changed to %0d without a trigger", xmtr_step));
      end
      last_step_value = xmtr_step;
    end
  end

  // ------------------------------------------------------------ resets

  time core_reset_time = 0;

  task automatic pulse_reset(input logic front_end, input logic core, input int length_ns);
    if (core) core_reset_time = $time;
    if (front_end) rst_fe_n = 1'b0;
    if (core) rst_core_n = 1'b0;
    #(length_ns * 1.0ns);
    if (front_end) rst_fe_n = 1'b1;
    if (core) rst_core_n = 1'b1;
  endtask

  task automatic start_actions(input int key);
    for (int a = 0; a < action_count; a++) begin
      int base;
      base = action_base + 6 * a;
      if (case_word(base + 1) == key) begin
        fork
          run_action(base);
        join_none
      end
    end
  endtask

  task automatic run_action(input int base);
    int kind;
    int delay;
    int length;
    kind = case_word(base);
    delay = case_word(base + 2);
    length = case_word(base + 3);
    repeat (delay) @(negedge clk_fe);
    $display("[%0t] action %0d at epoch %0d step %0d", $time, kind, epoch, case_word(base + 1) & 16'hFFFF);
    case (kind)
      ACTION_RESET_FE: pulse_reset(1'b1, 1'b0, length);
      ACTION_RESET_CORE: begin
        pulse_reset(1'b0, 1'b1, length);
        epoch_abort = 1'b1;
      end
      ACTION_RESET_BOTH: begin
        pulse_reset(1'b1, 1'b1, length);
        epoch_abort = 1'b1;
      end
      ACTION_SEND: queue_stream(case_word(base + 5));
      ACTION_CAPTURE_FE: begin
        capture_tick = length;
        capture_bursts = case_word(base + 4);
        capture_armed = 1'b1;
      end
      ACTION_RESET_FE_EDGE: reset_at_step_edge(case_word(base + 1) & 16'hFFFF, delay, length);
      ACTION_RESTART: restart_run(case_word(base + 1) & 16'hFFFF, length, case_word(base + 4),
                                  case_word(base + 5));
      default: fail($sformatf("unknown action %0d", kind));
    endcase
  endtask

  // Release a front-end reset release_ps from the trigger edge of the next step
  // Scans of one step keep each STATUS to the swept step, which must get its window or a voided count.
  task automatic reset_at_step_edge(input int step, input int release_ps, input int length_ns);
    realtime release_time;
    longint start;
    string outcome;
    if (epoch_steps != 1) fail("front-end reset sweep needs one step a scan");
    release_time = trigger_edge_time + real'(epoch_period) * 12.5 + real'(release_ps) / 1000.0;
    #(release_time - real'(length_ns) - $realtime);
    rst_fe_n = 1'b0;
    #(real'(length_ns));
    rst_fe_n = 1'b1;
    if (status_in_epoch != step + 1) fail($sformatf("STATUS of step %0d not in before the next step", step));

    // wait for the swept step's STATUS
    start = core_cycle;
    while (status_in_epoch == step + 1 && core_cycle - start < epoch_period) @(negedge clk_core);
    if (status_in_epoch == step + 1) begin
      fail($sformatf("front-end reset released %0.3f ns from the step edge: no STATUS in %0d cycles",
                     real'(release_ps) / 1000.0, epoch_period));
      return;
    end
    if (status_voided + status_replies != 1) begin
      fail($sformatf("front-end reset released %0.3f ns from the step edge: %0d voided, %0d replies",
                     real'(release_ps) / 1000.0, status_voided, status_replies));
      return;
    end
    if (status_voided != 0) begin
      sweep_voids++;
      outcome = "voided";
    end else begin
      sweep_windows++;
      outcome = "window";
    end
    $display("[%0t] front-end reset released %0.3f ns from the step edge: %s", $time,
             real'(release_ps) / 1000.0, outcome);
  endtask

  // Clear run, and set it again gap cycles after the clearing write
  task automatic restart_run(input int step, input int gap, input int window_end, input int stream);
    restart_scan = step / epoch_steps;
    restart_window_end = window_end;
    queue_stream(stream);
    wait_host_idle(10000);
    run_cleared = 1'b1;
    $display("[%0t] CONTROL.run cleared in scan %0d, after step %0d", $time, restart_scan, step);
    repeat (gap) @(negedge clk_core);
    run_cleared = 1'b0;
    queue_stream(stream + 1);
    wait_host_idle(10000);
    restart_set_cycle = stream_done_cycle;
    restart_status_first = status_in_epoch > restart_scan;
    restart_due = 1'b1;
    $display("[%0t] CONTROL.run set again %0s the stopped scan's STATUS", $time,
             restart_status_first ? "after" : "before");
  endtask

  // Check the first step after run was set again
  // The new scan starts start_latency cycles after the run write, or in the cycle after the stopped scan ends. That
  // scan cannot end before the front end has seen its window's last Mode S tick, and its STATUS follows the end
  // through association and the tracker, so it is still missing when the new scan starts.
  task automatic check_restart();
    longint delay;
    restart_due = 1'b0;
    delay = core_cycle - restart_set_cycle;
    step_counter = ((step_counter + epoch_steps - 1) / epoch_steps) * epoch_steps;
    scan_start_cycle = -1;
    if (restart_status_first) begin
      if (delay != start_latency)
        fail($sformatf("new scan %0d cycles after run was set again, expected %0d", delay, start_latency));
    end else begin
      if (delay < start_latency)
        fail($sformatf("new scan %0d cycles after run was set again, expected at least %0d", delay,
                       start_latency));
      if (status_in_epoch > restart_scan) fail("new scan started after the stopped scan's STATUS");
      if (fe_tick - reference_tick <= longint'(restart_window_end))
        fail($sformatf("new scan at tick %0d of the stopped scan's window, before its last Mode S tick %0d",
                       fe_tick - reference_tick, restart_window_end));
    end
    $display("[%0t] new scan %0d cycles after run was set again, at tick %0d of the stopped window", $time, delay,
             fe_tick - reference_tick);
  endtask

  // Port rules while the core is in reset
  always @(negedge clk_core) begin
    if (checks_on && !scan_test_active && !rst_core_n && $time > core_reset_time) begin
      if (host_rx_ready)
        fail($sformatf("host_rx_ready high during core reset (asserted at %0t)", core_reset_time));
      if (host_tx_valid) fail("host_tx_valid high during core reset");
      if (xmtr_trigger) fail("xmtr_trigger high during core reset");
    end
    if (checks_on && !scan_test_active && rst_core_n && host_alarm)
      fail("host_alarm set without a voter upset");
  end

  // ------------------------------------------------------------ display bus

  logic [71:0] bus_history [3];
  int bus_valid = 0;

  always @(negedge clk_core) begin
    if (scan_mode || scan_test_active) begin
      bus_valid = 0;
    end else begin
      if (bus_valid >= 2 && bus_out !== bus_history[1])
        fail($sformatf("bus_out %h, expected %h", bus_out, bus_history[1]));
      bus_history[1] = bus_history[0];
      bus_history[0] = {$urandom(), $urandom(), 8'($urandom())};
      bus_in <= bus_history[0];
      if (bus_valid < 2) bus_valid++;
    end
  end

  // ------------------------------------------------------------ host transmit side

  int stream_queue [$];
  logic host_busy = 1'b0;

  task automatic queue_stream(input int stream);
    stream_queue.push_back(stream);
  endtask

  // Send queued streams one word a cycle while the core takes them
  initial begin
    forever begin
      wait (stream_queue.size() > 0);
      host_busy = 1'b1;
      begin
        int stream;
        int base;
        int count;
        stream = stream_queue.pop_front();
        base = stream_offset[stream];
        count = case_word(base);
        @(negedge clk_core);
        for (int n = 0; n < count; n++) begin
          int control;
          control = case_word(base + 1 + 2 * n);
          if ((control & STREAM_WAIT) != 0) begin
            host_rx_valid = 1'b0;
            repeat (64) @(negedge clk_core);
          end

          // present the word; ready seen at a falling edge holds for the next rising edge
          host_rx_valid = 1'b1;
          host_rx_data = case_words[base + 2 + 2 * n];
          while (!(host_rx_ready && rst_core_n)) @(negedge clk_core);
          @(negedge clk_core);
          host_rx_valid = 1'b0;

          if ((control & (STREAM_RESET_CORE | STREAM_RESET_FE | STREAM_RESET_BOTH)) != 0) begin
            repeat ((control >> 8) & 255) @(posedge clk_core);
            pulse_reset((control & (STREAM_RESET_FE | STREAM_RESET_BOTH)) != 0,
                        (control & (STREAM_RESET_CORE | STREAM_RESET_BOTH)) != 0, 100);
            @(negedge clk_core);
          end
        end
        stream_done_cycle = core_cycle;
      end
      host_busy = 1'b0;
    end
  end

  // ------------------------------------------------------------ host receive side

  logic [31:0] report_words [8];
  int report_count = 0;
  int report_length = 0;
  int reports_seen = 0;

  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] value;
    value = crc;
    for (int n = 31; n >= 0; n--) begin
      if (word[n] ^ value[31]) value = {value[30:0], 1'b0} ^ 32'h04C11DB7;
      else value = {value[30:0], 1'b0};
    end
    return value;
  endfunction

  function automatic int report_payload(input logic [7:0] kind);
    case (kind)
      REPORT_TRACK: return 4;
      REPORT_ADVISORY: return 2;
      REPORT_CONFIG: return 2;
      REPORT_STATUS: return 2;
      REPORT_MODEC: return 2;
      REPORT_MODES: return 5;
      default: return -1;
    endcase
  endfunction

  function automatic string report_text(input int length);
    string text;
    text = "";
    for (int n = 0; n <= length; n++) text = {text, $sformatf(" %08h", report_words[n])};
    return text;
  endfunction

  task automatic check_record(input int record, input logic [7:0] kind, input int length);
    int base;
    int checks;
    base = record_offset[record];
    checks = case_words[base][15:0];
    for (int c = 0; c < checks; c++) begin
      logic [31:0] descriptor;
      int word;
      int lsb;
      int width;
      logic [31:0] raw;
      longint value;
      longint low;
      longint high;
      logic ok;
      descriptor = case_words[base + 2 + 3 * c];
      word = descriptor[19:16];
      lsb = descriptor[12:8];
      width = descriptor[7:2];
      raw = (report_words[word] >> lsb) & ((width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1));
      low = longint'(case_words[base + 3 + 3 * c]);
      high = longint'(case_words[base + 4 + 3 * c]);
      value = longint'(raw);
      if (descriptor[0]) begin
        if (raw[width - 1]) value = value - (longint'(1) << width);
        low = longint'($signed(case_words[base + 3 + 3 * c]));
        high = longint'($signed(case_words[base + 4 + 3 * c]));
      end
      if (descriptor[1]) begin
        longint span;
        longint offset;
        span = (high - low) & ((longint'(1) << width) - 1);
        offset = (value - low) & ((longint'(1) << width) - 1);
        ok = offset <= span;
      end else begin
        ok = value >= low && value <= high;
      end
      if (!ok)
        fail($sformatf("report %02h word %0d [%0d+:%0d] = %0d, expected %0d..%0d (record %0d):%s",
                       kind, word, lsb, width, value, low, high, record, report_text(length)));
    end
  endtask

  task automatic take_report(input int length);
    logic [7:0] kind;
    int found;
    kind = report_words[0][23:16];
    reports_seen++;
    if (kind == REPORT_CONFIG && report_words[1] == 32'h0F) wait_cycles = longint'(report_words[2]);
    if (kind == REPORT_CONFIG && report_words[1] == 32'h10) load_count = longint'(report_words[2]);
    found = -1;
    for (int r = 0; r < record_count; r++) begin
      int base;
      base = record_offset[r];
      if (record_used[r] || case_words[base][23:16] != kind) continue;
      if (case_words[base + 1] != 32'hFFFF_FFFF && case_words[base + 1][7:0] != report_words[1][31:24])
        continue;
      found = r;
      break;
    end
    if (found < 0) begin
      fail($sformatf("unexpected report:%s", report_text(length)));
    end else begin
      record_used[found] = 1'b1;
      check_record(found, kind, length);
    end
    if (kind == REPORT_STATUS) begin
      status_voided = int'(report_words[1][15:8]);
      status_replies = int'(report_words[2][15:0]);
      status_in_epoch++;
      $display("[%0t] epoch %0d: STATUS scan %0d, voided %0d, tracks %0d, replies %0d, %0d reports so far",
               $time, epoch, report_words[1][31:16], report_words[1][15:8], report_words[2][30:24],
               report_words[2][15:0], reports_seen);
    end
  endtask

  logic [31:0] crc_running;

  always @(negedge clk_core) begin
    if (random_ready) host_tx_ready = ($urandom_range(3) != 0) ? ($urandom_range(1) == 1) : 1'b1;
    if (!rst_core_n || scan_test_active) begin
      report_count = 0;
    end else if (checks_on && host_tx_valid && host_tx_ready) begin
      if (report_count == 0) begin
        report_words[0] = host_tx_data;
        report_length = report_payload(host_tx_data[23:16]);
        if (host_tx_data[31:24] != 8'h5A || report_length < 0 || host_tx_data[15:0] != report_length) begin
          fail($sformatf("bad report header %08h", host_tx_data));
        end else begin
          crc_running = crc_word(32'hFFFF_FFFF, host_tx_data);
          report_count = 1;
        end
      end else if (report_count <= report_length) begin
        report_words[report_count] = host_tx_data;
        crc_running = crc_word(crc_running, host_tx_data);
        report_count++;
      end else begin
        if (host_tx_data != crc_running)
          fail($sformatf("report CRC %08h, expected %08h:%s", host_tx_data, crc_running,
                         report_text(report_length)));
        else
          take_report(report_length);
        report_count = 0;
      end
    end
  end

  // ------------------------------------------------------------ scan mode

  task automatic shift_cycles(input int count);
    for (int n = 0; n < count; n++) begin
      scan_fe_in = SCAN_FE_CHAINS'($urandom());
      scan_core_in = SCAN_CORE_CHAINS'($urandom());
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end
  endtask

  task automatic scan_test();
    logic [71:0] captured;
    $display("[%0t] scan test: shift, capture on each domain, shift, back to functional", $time);
    scan_test_active = 1'b1;
    bus_in = {$urandom(), $urandom(), 8'($urandom())};
    #100;
    scan_mode = 1'b1;
    #50 scan_en = 1'b1;
    #50;
    shift_cycles(24);
    #50 scan_en = 1'b0;

    // hold a new bus word, so the core's two capture pulses carry it through both stages
    captured = ~bus_in;
    bus_in = captured;
    #10 scan_trigger_fe = 1'b1;
    #200 scan_trigger_fe = 1'b0;
    #300 scan_trigger_core = 1'b1;
    #200 scan_trigger_core = 1'b0;
    #300;
    if (bus_out !== captured)
      fail($sformatf("bus_out %h after the core capture pulses, expected %h", bus_out, captured));
    else
      $display("[%0t] scan test: core capture pulses moved the bus word through both stages", $time);
    scan_en = 1'b1;
    #50;
    shift_cycles(24);
    #50 scan_en = 1'b0;
    #100 scan_mode = 1'b0;
    #100;
    pulse_reset(1'b1, 1'b1, 200);
    repeat (4) @(negedge clk_core);
    scan_test_active = 1'b0;
    last_trigger_cycle = -1;
    scan_start_cycle = -1;
  endtask

  // Stop both clocks after channel 2 of a tick and pulse the front end alone
  // Channel 3 of that tick is on the pins only for the capture pulses, so the set completes
  // exactly when the front end gets them, and is otherwise lost to the next channel 0.
  // scan_mode changes 1 ns after a falling clk_fe edge, so the gate never races that clock.
  task automatic capture_front_end();
    $display("[%0t] %0d capture patterns on the front end at tick %0d of the window", $time,
             capture_bursts, capture_tick);
    if (host_tx_valid || host_busy || report_count != 0) fail("capture pattern while the host link is busy");
    #1 scan_mode = 1'b1;
    repeat (capture_bursts) begin
      #100 scan_trigger_fe = 1'b1;
      #100 scan_trigger_fe = 1'b0;
    end
    #300;
    @(posedge clk_fe);
    adc_hold = 1'b0;
    @(negedge clk_fe);
    #1 scan_mode = 1'b0;
  endtask

  initial begin
    forever begin
      @(capture_start);
      capture_front_end();
    end
  end

  // ------------------------------------------------------------ run sequence

  task automatic wait_host_idle(input longint limit);
    longint start;
    start = core_cycle;
    while ((stream_queue.size() > 0 || host_busy) && core_cycle - start < limit) @(negedge clk_core);
    if (stream_queue.size() > 0 || host_busy) fail("host stream not taken");
  endtask

  task automatic settle(input int cycles);
    longint start;
    start = core_cycle;
    while (core_cycle - start < cycles || report_count != 0) begin
      @(negedge clk_core);
      if (core_cycle - start > cycles + 10000) break;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_case();
    for (int n = 0; n < 3; n++) bus_history[n] = '0;

    // initial reset of both domains
    rst_fe_n = 1'b0;
    rst_core_n = 1'b0;
    #(200 + $urandom_range(30));
    rst_fe_n = 1'b1;
    #($urandom_range(20));
    rst_core_n = 1'b1;
    repeat (8) @(negedge clk_core);
    checks_on = 1'b1;

    for (int e = 0; e < epoch_count; e++) begin
      int base;
      int start_stream;
      int stop_stream;
      int end_kind;
      longint limit;
      longint start;
      base = epoch_base + 8 * e;
      start_stream = case_word(base);
      stop_stream = case_word(base + 1);
      epoch_scans = case_word(base + 2);
      epoch_steps = case_word(base + 3);
      epoch_interval = case_word(base + 4);
      epoch_period = case_word(base + 5);
      epoch_power = case_word(base + 6);
      end_kind = case_word(base + 7);
      epoch_end_kind = end_kind;
      epoch = e;
      step_counter = 0;
      status_in_epoch = 0;
      epoch_abort = 1'b0;
      last_trigger_cycle = -1;
      scan_start_cycle = -1;
      start_latency = -1;
      run_cleared = 1'b0;
      restart_due = 1'b0;
      $display("[%0t] epoch %0d: %0d scans of %0d steps, interval %0d, period %0d", $time, e,
               epoch_scans, epoch_steps, epoch_interval, epoch_period);
      queue_stream(start_stream);
      wait_host_idle(200000);
      limit = longint'(epoch_scans + 1) * epoch_period + 100000;
      start = core_cycle;
      if (end_kind == END_ABORT) begin
        while (!epoch_abort && core_cycle - start < limit) @(negedge clk_core);
        if (!epoch_abort) fail($sformatf("epoch %0d: reset action never ran", e));
        wait (rst_core_n && rst_fe_n);
      end else begin
        while (status_in_epoch < epoch_scans && core_cycle - start < limit) @(negedge clk_core);
        if (status_in_epoch < epoch_scans)
          fail($sformatf("epoch %0d: %0d of %0d STATUS reports after %0d cycles", e,
                         status_in_epoch, epoch_scans, core_cycle - start));
        if (stop_stream >= 0) begin
          queue_stream(stop_stream);
          wait_host_idle(10000);
        end
        settle(3000);
        if (end_kind == END_SCAN_TEST) scan_test();
      end
    end

    if (final_stream >= 0) begin
      queue_stream(final_stream);
      wait_host_idle(100000);
    end
    settle(3000);

    begin
      int missing;
      missing = 0;
      for (int r = 0; r < record_count; r++) begin
        if (!record_used[r]) begin
          missing++;
          if (missing <= 10)
            fail($sformatf("expected report %0d (type %02h) never arrived", r,
                           case_words[record_offset[r]][23:16]));
        end
      end
      if (missing > 0) fail($sformatf("%0d expected reports missing", missing));
    end

    if (sweep_windows + sweep_voids > 0) begin
      $display("[%0t] front-end reset sweep: %0d windows, %0d voided", $time, sweep_windows, sweep_voids);
      if (sweep_windows == 0 || sweep_voids == 0) fail("front-end reset sweep did not cross the step edge");
    end

    if (want_figure) begin
      if (wait_cycles > 0 && load_count > 0)
        $display("FIGURE assoc_cycles_per_reply %0.3f", real'(wait_cycles) / real'(load_count));
      else
        fail("association counters not read");
    end
    $display("[%0t] %0d reports checked, %0d errors", $time, reports_seen, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // Watchdog, from the scans the case asks for
  initial begin
    real limit_ns;
    wait (epoch_count > 0);
    limit_ns = 3.0e6;
    for (int e = 0; e < epoch_count; e++)
      limit_ns += real'(case_word(epoch_base + 8 * e + 2) + 2) * real'(case_word(epoch_base + 8 * e + 5)) * 12.5;
    #(limit_ns);
    $display("[%0t] ERROR watchdog: run did not finish in %0.0f ns", $time, limit_ns);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
