module grumium_bf_tb;

  localparam int CASE_WORDS = 65536;
  localparam int MOST_PHASES = 16;
  localparam int MOST_LINE_ENTRIES = 256;
  localparam int AXI_TIMEOUT = 4000;
  localparam real REAL_TIME_TAPS_PER_CYCLE = 4.55;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERRORS = 12'h00C;
  localparam logic [11:0] EMIT_COUNT = 12'h010;
  localparam logic [11:0] SAMPLE_COUNT = 12'h014;
  localparam logic [11:0] GEOM_X0 = 12'h020;
  localparam logic [11:0] GEOM_PITCH = 12'h024;
  localparam logic [11:0] TX_VX = 12'h030;
  localparam logic [11:0] TX_VZ = 12'h034;
  localparam logic [11:0] TX_TV = 12'h038;
  localparam logic [11:0] ZONE1 = 12'h040;
  localparam logic [11:0] LINE_X0 = 12'h100;
  localparam logic [11:0] LINE_Z0 = 12'h104;
  localparam logic [11:0] LINE_STEP = 12'h108;
  localparam logic [11:0] LINE_POINTS = 12'h10C;
  localparam logic [11:0] LINE_APER = 12'h110;
  localparam logic [11:0] WEIGHTS = 12'h800;

  localparam logic [31:0] ERROR_EMIT = 32'h1;
  localparam logic [31:0] ERROR_SPAN = 32'h2;
  localparam logic [31:0] ERROR_ORDER = 32'h4;
  localparam logic [31:0] STATUS_QUEUE_FULL = 32'h400;
  localparam logic [31:0] STATUS_ALIGNED = 32'h800;
  localparam logic [31:0] STATUS_DESC_FREE = 32'h1000;

  typedef struct packed {
    logic        checked;
    logic        last;
    logic [23:0] sample;
    logic [7:0]  phase;
  } expected_beat_t;

  // clocks
  real period_ns = 0.888888;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cfg_clk = ~cfg_clk;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [63:0] s_echo_tdata = '0;
  logic [5:0]  s_echo_tuser = '0;
  logic        s_echo_tvalid = 1'b0;
  logic        s_echo_tready;
  logic        emit_start = 1'b0;
  logic [31:0] m_bf_tdata;
  logic        m_bf_tlast;
  logic        m_bf_tvalid;
  logic        m_bf_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  grumium_bf dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_echo_tdata   (s_echo_tdata),
    .s_echo_tuser   (s_echo_tuser),
    .s_echo_tvalid  (s_echo_tvalid),
    .s_echo_tready  (s_echo_tready),
    .emit_start     (emit_start),
    .m_bf_tdata     (m_bf_tdata),
    .m_bf_tlast     (m_bf_tlast),
    .m_bf_tvalid    (m_bf_tvalid),
    .m_bf_tready    (m_bf_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test_name = "";
  string case_name = "";
  bit failed = 1'b0;
  bit checks_on = 1'b0;
  int lanes = 0;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d, %0.1f ns)", test_name, message, cycle, $realtime);
      $finish;
    end
  endtask

  // drive points lie a quarter period after a rising edge, sample points a quarter period before one
  task automatic clock_drive();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic clock_sample();
    @(negedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic config_drive();
    @(posedge cfg_clk);
    #(period_ns / 4.0);
  endtask

  task automatic config_sample();
    @(negedge cfg_clk);
    #(period_ns * 0.75);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) clock_drive();
  endtask

  // case file
  logic [31:0] case_word [0:CASE_WORDS-1];
  int phase_count = 0;
  int phase_access_first [MOST_PHASES];
  int phase_access_count [MOST_PHASES];
  int phase_round [MOST_PHASES];
  bit phase_queued [MOST_PHASES];
  int phase_beats [MOST_PHASES];
  int echo_pattern = 0;
  int stream_rounds = 0;
  int line_entry_count = 0;
  int line_entry_first [MOST_LINE_ENTRIES];
  int line_entry_number [MOST_LINE_ENTRIES];
  int line_entry_phase [MOST_LINE_ENTRIES];
  int line_entry_points [MOST_LINE_ENTRIES];

  task automatic load_case(input string name);
    string path;
    int index;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) case_word[i] = '0;
    $readmemh(path, case_word);
    if (case_word[0] !== 32'hB0F00001) fail($sformatf("%s: no case magic", path));
    phase_count = int'(case_word[1]);
    if (phase_count < 1 || phase_count > MOST_PHASES) fail($sformatf("%s: %0d phases", path, phase_count));
    index = 2;
    for (int p = 0; p < phase_count; p++) begin
      phase_access_count[p] = int'(case_word[index]);
      phase_access_first[p] = index + 1;
      index = index + 1 + 2 * phase_access_count[p];
      if (index >= CASE_WORDS - 8) fail($sformatf("%s: phase %0d runs past the file", path, p));
      phase_queued[p] = case_word[index] == 32'hFFFFFFFE;
      phase_round[p] = case_word[index] >= 32'hFFFFFFFE ? -1 : int'(case_word[index]);
      phase_beats[p] = 0;
      index++;
    end
    echo_pattern = int'(case_word[index]);
    stream_rounds = int'(case_word[index + 1]);
    line_entry_count = int'(case_word[index + 2]);
    index = index + 3;
    if (echo_pattern > 1) fail($sformatf("%s: echo pattern %0d", path, echo_pattern));
    if (line_entry_count > MOST_LINE_ENTRIES) fail($sformatf("%s: %0d line entries", path, line_entry_count));
    for (int l = 0; l < line_entry_count; l++) begin
      line_entry_number[l] = int'(case_word[index][31:24]);
      line_entry_phase[l] = int'(case_word[index][23:16]);
      line_entry_points[l] = int'(case_word[index][15:0]);
      line_entry_first[l] = index + 1;
      if (line_entry_phase[l] >= phase_count) fail($sformatf("%s: line entry %0d names phase %0d", path, l, line_entry_phase[l]));
      phase_beats[line_entry_phase[l]] += line_entry_points[l];
      index = index + 1 + line_entry_points[l];
      if (index >= CASE_WORDS) fail($sformatf("%s: line entry %0d runs past the file", path, l));
    end
    if (case_word[index] !== 32'hB0F0FFFF) fail($sformatf("%s: no end magic at word %0d", path, index));
    $display("case %s: %0d phases, %0d line entries, %0d rounds", name, phase_count, line_entry_count, stream_rounds);
  endtask

  // expected output
  expected_beat_t expected_queue [256][$];
  int expected_remaining = 0;
  int line_position [256];
  int beats_received = 0;
  logic [23:0] line_samples [256][$];

  task automatic flush_expected();
    for (int n = 0; n < 256; n++) begin
      expected_queue[n].delete();
      line_position[n] = 0;
    end
    expected_remaining = 0;
  endtask

  task automatic add_expected(input int first_phase, input int last_phase);
    expected_beat_t beat;
    for (int l = 0; l < line_entry_count; l++) begin
      if (line_entry_phase[l] >= first_phase && line_entry_phase[l] <= last_phase) begin
        for (int k = 0; k < line_entry_points[l]; k++) begin
          beat.checked = 1'b1;
          beat.last = case_word[line_entry_first[l] + k][24];
          beat.sample = case_word[line_entry_first[l] + k][23:0];
          beat.phase = 8'(line_entry_phase[l]);
          expected_queue[line_entry_number[l]].push_back(beat);
          expected_remaining++;
        end
      end
    end
  endtask

  task automatic add_expected_renamed(input int phase, input int number, input int renamed);
    expected_beat_t beat;
    for (int l = 0; l < line_entry_count; l++) begin
      if (line_entry_phase[l] == phase && line_entry_number[l] == number) begin
        for (int k = 0; k < line_entry_points[l]; k++) begin
          beat.checked = 1'b1;
          beat.last = case_word[line_entry_first[l] + k][24];
          beat.sample = case_word[line_entry_first[l] + k][23:0];
          beat.phase = 8'(phase);
          expected_queue[renamed].push_back(beat);
          expected_remaining++;
        end
      end
    end
  endtask

  // remaining beats of running lines keep their count and tlast but lose their values
  task automatic expect_counts_only();
    expected_beat_t beat;
    for (int n = 0; n < 256; n++) begin
      foreach (expected_queue[n][i]) begin
        beat = expected_queue[n][i];
        beat.checked = 1'b0;
        expected_queue[n][i] = beat;
      end
    end
  endtask

  task automatic add_unchecked_line(input int number, input int points, input int phase);
    expected_beat_t beat;
    for (int k = 0; k < points; k++) begin
      beat.checked = 1'b0;
      beat.last = k == points - 1;
      beat.sample = '0;
      beat.phase = 8'(phase);
      expected_queue[number].push_back(beat);
      expected_remaining++;
    end
  endtask

  // register shadow of accepted writes
  logic [31:0] shadow_ctrl = 32'h00000C00;
  logic [12:0] shadow_zone [1:15];
  logic [31:0] shadow_points [8];
  logic [31:0] shadow_aperture [8];
  logic [31:0] shadow_descriptor [8][5];
  logic [63:0] shadow_weight [256];
  bit          shadow_weight_written [256];
  logic [31:0] shadow_staged = '0;
  int          line_aperture [256];

  task automatic shadow_reset();
    shadow_ctrl = 32'h00000C00;
    for (int z = 1; z <= 15; z++) shadow_zone[z] = 13'h1FFF;
    for (int t = 0; t < 8; t++) begin
      shadow_points[t] = '0;
      shadow_aperture[t] = 32'h00003F00;
      for (int i = 0; i < 4; i++) shadow_descriptor[t][i] = '0;
      shadow_descriptor[t][4] = 32'h00003F00;
    end
    shadow_staged = '0;
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    int word;
    if (address == CTRL) shadow_ctrl = data & 32'hFFF;
    if (address >= ZONE1 && address <= ZONE1 + 12'h038) shadow_zone[(address - ZONE1) / 4 + 1] = data[12:0];
    if (address >= 12'h100 && address < 12'h200 && address[4:0] <= 5'h10) shadow_descriptor[address[7:5]][address[4:2]] = data;
    if (address >= 12'h100 && address < 12'h200 && address[4:0] == 5'h0C) shadow_points[address[7:5]] = data;
    if (address >= 12'h100 && address < 12'h200 && address[4:0] == 5'h10) shadow_aperture[address[7:5]] = data;
    if (address >= WEIGHTS) begin
      word = int'(address[10:3]);
      if (!address[2]) shadow_staged = data;
      else begin
        shadow_weight[word] = {data, shadow_staged};
        shadow_weight_written[word] = 1'b1;
      end
    end
  endtask

  task automatic note_apertures();
    for (int t = 0; t < 8; t++) begin
      if (shadow_ctrl[t]) line_aperture[shadow_points[t][23:16]] = int'(shadow_aperture[t][13:8]) - int'(shadow_aperture[t][5:0]) + 1;
    end
  endtask

  // echo source
  int stream_round = 0;
  int stream_channel = 0;
  int stream_stop_round = 0;
  bit stream_unbounded = 1'b0;
  bit stream_present = 1'b0;
  bit stream_duplicate = 1'b0;
  int stream_gap_percent = 0;
  int preroll_rounds = 0;
  bit pulse_early = 1'b0;
  bit pulse_on_accept = 1'b0;
  bit pulse_waiting = 1'b0;
  bit pulse_taken_check = 1'b0;
  int pulse_idle_cycles = 0;
  int pulse_idle_count = 0;
  bit stream_hold = 1'b0;
  bit pulse_expect_blocked = 1'b0;
  bit hold_after_pulse = 1'b0;
  int hold_channel = -1;
  bit aligning_pulse = 1'b0;
  int pulse_plan [$];
  int pulse_plan_channel [$];
  int pulse_index = 0;
  int pulse_allowed = 0;
  int pulses_sent = 0;
  int extra_pulses = 0;
  bit rewind_pending = 1'b0;
  int rewind_round = 0;
  bit inject_pending = 1'b0;
  int inject_round = 0;

  // mirrored channels can be given the same samples, so that mirrored lines must sum alike
  bit echo_mirrored = 1'b0;

  function automatic logic [15:0] echo_sample(input int unsigned sample_index, input int unsigned channel);
    logic [31:0] hash;
    if (echo_mirrored && channel > 31) channel = 63 - channel;
    hash = sample_index * 32'h9E3779B1 + channel * 32'h85EBCA77 + 32'h165667B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B3C6D;
    hash = hash ^ (hash >> 12);
    if (echo_pattern == 1) return hash[0] ? 16'h8000 : 16'h7FFF;
    return hash[15:0];
  endfunction

  function automatic logic [63:0] echo_beat(input int round, input int channel);
    logic [63:0] beat;
    for (int i = 0; i < 4; i++) beat[16 * i +: 16] = echo_sample(4 * round + i, channel);
    return beat;
  endfunction

  function automatic bit stream_finished();
    return !stream_unbounded && !stream_present && stream_round >= stream_stop_round;
  endfunction

  task automatic present_beat(input int channel, input logic [63:0] data);
    stream_present = 1'b1;
    s_echo_tvalid = 1'b1;
    s_echo_tuser = 6'(channel);
    s_echo_tdata = data;
  endtask

  task automatic send_pulse();
    if (pulse_expect_blocked && s_echo_tready) fail("s_echo_tready high in the cycle of a pulse at idle");
    emit_start = 1'b1;
    pulse_index++;
    pulses_sent++;
    if (hold_after_pulse) begin
      stream_hold = 1'b1;
      hold_after_pulse = 1'b0;
    end
  endtask

  task automatic choose_beat();
    if (stream_channel == 0 && rewind_pending) begin
      stream_round = rewind_round;
      rewind_pending = 1'b0;
    end
    if (inject_pending && stream_round == inject_round && stream_channel == 10) begin
      present_beat(3, {$urandom, $urandom});
      stream_duplicate = 1'b1;
      inject_pending = 1'b0;
      return;
    end
    if (hold_channel == stream_channel) begin
      stream_hold = 1'b1;
      hold_channel = -1;
    end
    if (stream_hold) return;
    if (!stream_unbounded && !rewind_pending && stream_round >= stream_stop_round) return;
    if (pulse_index < pulse_plan.size() && !rewind_pending) begin
      if (pulse_plan[pulse_index] < stream_round || pulse_plan[pulse_index] == stream_round && pulse_plan_channel[pulse_index] < stream_channel) begin
        fail($sformatf("the stream passed round %0d before its pulse", pulse_plan[pulse_index]));
        return;
      end
      if (pulse_plan[pulse_index] == stream_round && pulse_plan_channel[pulse_index] == stream_channel) begin
        if (pulse_allowed <= pulse_index) return;

        // in mid-round, the stream can stop before the pulse, which then comes with s_echo_tvalid low
        if (stream_channel != 0 && pulse_idle_cycles > 0) begin
          if (pulse_idle_count < pulse_idle_cycles) begin
            pulse_idle_count++;
            return;
          end
          pulse_idle_count = 0;
          send_pulse();
          return;
        end
        present_beat(stream_channel, echo_beat(stream_round, stream_channel));
        if (stream_channel == 0 && pulse_on_accept) pulse_waiting = 1'b1;
        else send_pulse();
        return;
      end
    end
    if (stream_gap_percent > 0 && $urandom_range(99) < stream_gap_percent) return;
    present_beat(stream_channel, echo_beat(stream_round, stream_channel));
  endtask

  task automatic update_source(input bit taken);
    if (taken) begin
      if (!stream_duplicate) begin
        stream_channel++;
        if (stream_channel == 64) begin
          stream_channel = 0;
          stream_round++;
        end
      end
      stream_duplicate = 1'b0;
      stream_present = 1'b0;
    end
    emit_start = 1'b0;
    if (!stream_present) begin
      s_echo_tvalid = 1'b0;
      choose_beat();
    end

    // channel 0's beat and the pulse in the cycle in which the beat is taken
    if (pulse_waiting && s_echo_tready) begin
      send_pulse();
      pulse_waiting = 1'b0;
      pulse_taken_check = 1'b1;
    end
    if (extra_pulses > 0) begin
      emit_start = 1'b1;
      extra_pulses--;
    end
  endtask

  // output sink
  int sink_ready_percent = 100;
  bit sink_hold = 1'b0;
  longint first_window_cycle = 0;
  longint last_window_cycle = 0;
  realtime first_window_time = 0.0;
  realtime last_window_time = 0.0;
  longint window_taps = 0;
  int window_beats = 0;

  task automatic receive_beat(input logic [31:0] data, input logic last);
    int number;
    expected_beat_t beat;
    number = int'(data[31:24]);
    beats_received++;
    if (expected_queue[number].size() == 0) begin
      fail($sformatf("unexpected beat of line %0d: sample %06h, tlast %0d", number, data[23:0], last));
      return;
    end
    beat = expected_queue[number].pop_front();
    expected_remaining--;
    line_samples[number].push_back(data[23:0]);
    if (beat.checked && beat.sample !== data[23:0])
      fail($sformatf("line %0d point %0d (phase %0d): sample %06h, expected %06h", number, line_position[number], beat.phase, data[23:0], beat.sample));
    if (beat.last !== last)
      fail($sformatf("line %0d point %0d (phase %0d): tlast %0d, expected %0d", number, line_position[number], beat.phase, last, beat.last));
    line_position[number]++;
    if (beats_received == 20) begin
      first_window_cycle = cycle;
      first_window_time = $realtime;
    end
    if (beats_received > 20) begin
      last_window_cycle = cycle;
      last_window_time = $realtime;
      window_taps += line_aperture[number];
      window_beats++;
    end
  endtask

  // monitors and stream handshakes, once per clk cycle
  bit [1:0] core_pin_history = '0;
  bit [1:0] config_pin_history = '0;
  bit output_stalled = 1'b0;
  logic [32:0] output_stalled_beat = '0;
  int write_addresses = 0;
  int write_data = 0;
  int write_responses = 0;
  int read_addresses = 0;
  int read_responses = 0;
  bit response_stalled = 1'b0;
  logic [1:0] response_stalled_value = '0;
  bit read_stalled = 1'b0;
  logic [33:0] read_stalled_value = '0;
  int echo_blocked = 0;
  int echo_blocked_longest = 0;
  int window_echo_held = 0;
  int window_echo_idle = 0;
  int echo_held_cycles = 0;
  int output_streak = 0;
  int output_streak_longest = 0;
  bit fill_watch = 1'b0;
  bit fill_held = 1'b0;
  int fill_taken = 0;
  int fill_resumed = 0;

  task automatic monitor_config(input bit core_in_reset);
    if (!config_pin_history[0] && (s_axil_awvalid && s_axil_awready || s_axil_wvalid && s_axil_wready || s_axil_arvalid && s_axil_arready))
      fail("AXI4-Lite transfer accepted in cfg reset");
    if (config_pin_history == 2'b00) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
        fail($sformatf("AXI4-Lite ready or valid high in cfg reset: aw %0d w %0d ar %0d b %0d r %0d",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      write_addresses = 0;
      write_data = 0;
      write_responses = 0;
      read_addresses = 0;
      read_responses = 0;
      response_stalled = 1'b0;
      read_stalled = 1'b0;
      return;
    end
    if (core_in_reset && (s_axil_awvalid && s_axil_awready || s_axil_wvalid && s_axil_wready))
      fail("AXI4-Lite write accepted in core reset");
    if (config_pin_history == 2'b11) begin
      if (s_axil_bvalid && (write_addresses <= write_responses || write_data <= write_responses))
        fail("bvalid with no write outstanding");
      if (s_axil_rvalid && read_addresses <= read_responses)
        fail("rvalid with no read outstanding");
      if (response_stalled && (!s_axil_bvalid || s_axil_bresp !== response_stalled_value))
        fail("write response changed before bready");
      if (read_stalled && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== read_stalled_value))
        fail("read data changed before rready");
    end
    if (s_axil_awvalid && s_axil_awready) write_addresses++;
    if (s_axil_wvalid && s_axil_wready) write_data++;
    if (s_axil_bvalid && s_axil_bready) write_responses++;
    if (s_axil_arvalid && s_axil_arready) read_addresses++;
    if (s_axil_rvalid && s_axil_rready) read_responses++;
    if (write_addresses > write_responses + 1 || write_data > write_responses + 1) fail("a second write taken before the response");
    if (read_addresses > read_responses + 1) fail("a second read taken before the data");
    response_stalled = s_axil_bvalid && !s_axil_bready;
    response_stalled_value = s_axil_bresp;
    read_stalled = s_axil_rvalid && !s_axil_rready;
    read_stalled_value = {s_axil_rresp, s_axil_rdata};
  endtask

  // logic resets at an edge after one that sampled its reset pin low, and registered outputs follow an edge later
  initial begin : cycle_loop
    bit echo_fire;
    bit output_fire;
    bit core_in_reset;
    bit core_outputs_reset;
    for (int n = 0; n < 256; n++) line_aperture[n] = 64;
    forever begin
      clock_sample();
      echo_fire = s_echo_tvalid && s_echo_tready;
      output_fire = m_bf_tvalid && m_bf_tready;
      core_in_reset = !core_pin_history[0];
      core_outputs_reset = core_pin_history[1:0] == 2'b00;
      if (checks_on) begin
        if (core_in_reset && echo_fire) fail("echo beat taken in core reset");
        if (core_outputs_reset && m_bf_tvalid) fail("m_bf_tvalid high in core reset");
        if (output_stalled && core_pin_history[1:0] == 2'b11 && (!m_bf_tvalid || {m_bf_tlast, m_bf_tdata} !== output_stalled_beat))
          fail("output beat changed or withdrawn before m_bf_tready");
        if (!cfg_clk) monitor_config(core_in_reset);
      end
      if (!cfg_clk) config_pin_history = {config_pin_history[0], cfg_rst_n};
      output_stalled = m_bf_tvalid && !m_bf_tready;
      output_stalled_beat = {m_bf_tlast, m_bf_tdata};
      if (s_echo_tvalid && !s_echo_tready) echo_blocked++;
      else echo_blocked = 0;
      if (echo_blocked > echo_blocked_longest) echo_blocked_longest = echo_blocked;
      if (s_echo_tvalid && !s_echo_tready) echo_held_cycles++;
      if (fill_watch) begin
        if (echo_fire && fill_held) fill_resumed++;
        if (echo_fire) fill_taken++;
        if (s_echo_tvalid && !s_echo_tready) fill_held = 1'b1;
      end
      if (output_fire) output_streak++;
      else output_streak = 0;
      if (output_streak > output_streak_longest) output_streak_longest = output_streak;
      if (beats_received >= 20 && expected_remaining > 0) begin
        if (s_echo_tvalid && !s_echo_tready) window_echo_held++;
        if (!s_echo_tvalid) window_echo_idle++;
      end
      if (checks_on && output_fire) receive_beat(m_bf_tdata, m_bf_tlast);
      if (pulse_taken_check && !(emit_start && echo_fire && s_echo_tuser == 0)) fail("channel 0's beat not taken in the cycle of its pulse");
      pulse_taken_check = 1'b0;
      core_pin_history = {core_pin_history[0], rst_n};
      clock_drive();
      update_source(echo_fire);
      if (sink_hold) m_bf_tready = 1'b0;
      else if (sink_ready_percent >= 100) m_bf_tready = 1'b1;
      else m_bf_tready = $urandom_range(99) < sink_ready_percent;
    end
  end

  // axi4-lite master
  realtime write_finished_at = -1.0;
  realtime read_finished_at = -1.0;

  task automatic axi_write_timed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, input int response_delay,
                                 output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit response_done;
    int step;
    int response_seen;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    step = 0;
    response_seen = 0;
    response = 2'b11;
    if ($realtime != write_finished_at) config_drive();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    while (!response_done && !failed) begin
      s_axil_awvalid = !address_done && step >= address_delay;
      s_axil_wvalid = !data_done && step >= data_delay;
      s_axil_bready = response_seen >= response_delay;
      config_sample();
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        response_done = 1'b1;
      end
      if (s_axil_bvalid) response_seen++;
      step++;
      if (step > AXI_TIMEOUT) fail($sformatf("write to %03h: no response (aw %0d, w %0d taken)", address, address_done, data_done));
      config_drive();
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_finished_at = $realtime;
  endtask

  task automatic axi_read_timed(input logic [11:0] address, input int data_delay,
                                output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    int step;
    int data_seen;
    address_done = 1'b0;
    data_done = 1'b0;
    step = 0;
    data_seen = 0;
    data = '0;
    response = 2'b11;
    if ($realtime != read_finished_at) config_drive();
    s_axil_araddr = address;
    while (!data_done && !failed) begin
      s_axil_arvalid = !address_done;
      s_axil_rready = data_seen >= data_delay;
      config_sample();
      if (s_axil_arvalid && s_axil_arready) address_done = 1'b1;
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        data_done = 1'b1;
      end
      if (s_axil_rvalid) data_seen++;
      step++;
      if (step > AXI_TIMEOUT) fail($sformatf("read of %03h: no data (ar %0d taken)", address, address_done));
      config_drive();
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_finished_at = $realtime;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input bit refused = 1'b0);
    logic [1:0] response;
    axi_write_timed(address, data, 4'hF, 0, 0, 0, response);
    if (response !== (refused ? SLVERR : OKAY))
      fail($sformatf("write %08h to %03h: response %0d, expected %0d", data, address, response, refused ? SLVERR : OKAY));
    if (!refused) shadow_write(address, data);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data, input bit refused = 1'b0);
    logic [1:0] response;
    axi_read_timed(address, 0, data, response);
    if (response !== (refused ? SLVERR : OKAY))
      fail($sformatf("read of %03h: response %0d, expected %0d", address, response, refused ? SLVERR : OKAY));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%03h reads %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // phases
  int emissions_expected = 0;
  bit replaying = 1'b0;

  task automatic poll_descriptors_free();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '0;
    while (!status[12] && !failed) begin
      read_register(STATUS, status);
      polls++;
      if (polls > 20000) begin
        report_state();
        fail($sformatf("STATUS.DESC_FREE never set after pulse %0d", pulses_sent));
      end
    end
  endtask

  task automatic run_accesses(input int phase);
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    for (int i = 0; i < phase_access_count[phase] && !failed; i++) begin
      address = case_word[phase_access_first[phase] + 2 * i];
      data = case_word[phase_access_first[phase] + 2 * i + 1];
      if (address[30]) begin
        axi_read_timed(address[11:0], 0, value, response);
        if (response !== (address[31] ? SLVERR : OKAY))
          fail($sformatf("phase %0d access %0d: read of %03h answers %0d", phase, i, address[11:0], response));
        if (value !== data && !(address[31] && address[11:0] >= WEIGHTS) && !(replaying && address[11:0] inside {ERRORS, EMIT_COUNT, SAMPLE_COUNT}))
          fail($sformatf("phase %0d access %0d: %03h reads %08h, expected %08h", phase, i, address[11:0], value, data));
      end else begin
        write_register(address[11:0], data, address[31]);
      end
    end
  endtask

  task automatic release_pulse();
    note_apertures();
    pulse_allowed++;
    emissions_expected++;
    while (pulse_index < pulse_allowed && !failed) clock_drive();
  endtask

  // the stream stops after the pulse, so the emission before cannot finish and this one stays queued
  task automatic check_queued(input int phase, input string when);
    logic [31:0] status;
    int unfinished;
    unfinished = 0;
    for (int l = 0; l < line_entry_count; l++) begin
      if (line_entry_phase[l] < phase - 1 && expected_queue[line_entry_number[l]].size() > 0) unfinished++;
    end
    read_register(STATUS, status);
    $display("phase %0d %s: STATUS %08h, %0d earlier lines unfinished", phase, when, status, unfinished);
    if (!status[10] || status[12]) fail($sformatf("phase %0d %s: STATUS reads %08h, not a full queue with descriptors held", phase, when, status));
    if (unfinished == 0 || $countones(status[9:2]) != unfinished)
      fail($sformatf("phase %0d %s: %0d threads running for %0d unfinished lines", phase, when, $countones(status[9:2]), unfinished));
  endtask

  task automatic run_queued_phase(input int phase);
    int quiet;
    if (!stream_hold) fail($sformatf("phase %0d: the stream was not held after the pulse", phase));
    quiet = 0;
    while (quiet < 200 && !failed) begin
      clock_drive();
      quiet = m_bf_tvalid ? 0 : quiet + 1;
    end
    check_queued(phase, "before its accesses");
    run_accesses(phase);
    check_queued(phase, "after its accesses");
    stream_hold = 1'b0;
  endtask

  task automatic run_phase(input int phase, input bit with_accesses = 1'b1);
    if (phase_queued[phase]) begin
      if (with_accesses) run_queued_phase(phase);
      return;
    end
    if (with_accesses && phase > 0 && phase_access_count[phase] > 0) poll_descriptors_free();
    if (with_accesses) run_accesses(phase);
    if (phase + 1 < phase_count && phase_queued[phase + 1]) hold_after_pulse = 1'b1;
    if (phase_round[phase] >= 0) release_pulse();
  endtask

  // an early pulse comes with a later beat of the round before, which gives the same base
  task automatic plan_pulses(input int first_phase, input int last_phase);
    pulse_plan.delete();
    pulse_plan_channel.delete();
    pulse_index = 0;
    pulse_allowed = 0;
    if (aligning_pulse) begin
      pulse_plan.push_back(phase_round[first_phase] - preroll_rounds);
      pulse_plan_channel.push_back(0);
      pulse_allowed = 1;
      emissions_expected++;
    end
    for (int p = first_phase; p <= last_phase; p++) begin
      if (phase_round[p] >= 0 && pulse_early && p == first_phase && preroll_rounds > 0) begin
        pulse_plan.push_back(phase_round[p] - 1);
        pulse_plan_channel.push_back(37);
      end else if (phase_round[p] >= 0) begin
        pulse_plan.push_back(phase_round[p]);
        pulse_plan_channel.push_back(0);
      end
    end
  endtask

  task automatic start_stream(input int first_phase);
    int first_round;
    first_round = 0;
    for (int p = phase_count - 1; p >= first_phase; p--) begin
      if (phase_round[p] >= 0) first_round = phase_round[p];
    end
    stream_round = first_round - preroll_rounds;
    stream_channel = 0;
    stream_stop_round = stream_rounds;
  endtask

  task automatic report_state();
    int shown;
    logic [31:0] status;
    logic [31:0] errors;
    shown = 0;
    $display("state: %0d beats expected, %0d received, stream at round %0d channel %0d (valid %0d ready %0d), output valid %0d ready %0d",
             expected_remaining, beats_received, stream_round, stream_channel, s_echo_tvalid, s_echo_tready, m_bf_tvalid, m_bf_tready);
    for (int n = 0; n < 256 && shown < 8; n++) begin
      if (expected_queue[n].size() > 0) begin
        $display("  line %0d: %0d beats left after point %0d", n, expected_queue[n].size(), line_position[n]);
        shown++;
      end
    end
    read_register(STATUS, status);
    read_register(ERRORS, errors);
    $display("  STATUS %08h ERRORS %08h", status, errors);
  endtask

  task automatic wait_outputs(input string what, input int limit);
    int waited;
    waited = 0;
    while (expected_remaining > 0 && !failed) begin
      clock_drive();
      waited++;
      if (waited > limit) begin
        report_state();
        fail($sformatf("%s: outputs missing after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic wait_finished(input string what, input int limit);
    int waited;
    wait_outputs(what, limit);
    waited = 0;
    while (!stream_finished() && !failed) begin
      clock_drive();
      waited++;
      if (waited > limit) begin
        report_state();
        fail($sformatf("%s: echo stream stuck at round %0d channel %0d", what, stream_round, stream_channel));
      end
    end
    wait_cycles(200);
  endtask

  task automatic wait_beats(input int count, input int limit);
    int waited;
    waited = 0;
    while (beats_received < count && !failed) begin
      clock_drive();
      waited++;
      if (waited > limit) begin
        report_state();
        fail($sformatf("only %0d of %0d output beats after %0d cycles", beats_received, count, limit));
      end
    end
  endtask

  // checks at start and end
  task automatic check_start();
    logic [31:0] id;
    read_register(ID, id);
    if (id[31:16] !== 16'h4246 || id[15:8] !== 8'd8 || id[7:0] < 6 || id[7:0] > 8)
      fail($sformatf("ID reads %08h", id));
    lanes = int'(id[7:0]);
    check_register(STATUS, STATUS_DESC_FREE);
    check_register(ERRORS, 0);
    check_register(EMIT_COUNT, 0);
    check_register(SAMPLE_COUNT, 0);
    check_register(CTRL, 32'h00000C00);
  endtask

  task automatic check_end(input logic [31:0] errors_expected, input logic [31:0] errors_mask, input bit counters);
    check_register(STATUS, STATUS_DESC_FREE | (emissions_expected > 0 ? STATUS_ALIGNED : 0));
    check_register(ERRORS, errors_expected, errors_mask);
    if (counters) begin
      check_register(EMIT_COUNT, emissions_expected);
      check_register(SAMPLE_COUNT, beats_received);
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    wait_cycles(4);
    checks_on = 1'b1;
    wait_cycles(6);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(4);
  endtask

  // released so that the first cycle after the core reset starts a cfg_clk cycle
  task automatic core_reset_end(input int cycles);
    wait_cycles(cycles);
    while (cfg_clk) clock_drive();
    rst_n = 1'b1;
  endtask

  task automatic run_case(input int first_phase = 0);
    for (int p = first_phase; p < phase_count && !failed; p++) run_phase(p);
  endtask

  task automatic begin_case(input bit all_phases = 1'b1);
    load_case(case_name);
    flush_expected();
    add_expected(0, all_phases ? phase_count - 1 : 0);
    plan_pulses(0, all_phases ? phase_count - 1 : 0);
    start_stream(0);
  endtask

  // tests
  task automatic test_plain();
    begin_case();
    run_case();
    wait_finished("case", 150000);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  task automatic test_workload();
    real taps_per_cycle;
    begin_case();
    run_case();
    wait_finished("workload", 150000);
    if (window_beats < 20 || last_window_cycle <= first_window_cycle) fail($sformatf("only %0d beats in the window", window_beats));
    taps_per_cycle = real'(window_taps) / real'(last_window_cycle - first_window_cycle);
    $display("window: %0d beats, %0d taps over %0d cycles, echo stream held in %0d and idle in %0d of them",
             window_beats, window_taps, last_window_cycle - first_window_cycle, window_echo_held, window_echo_idle);
    $display("FIGURE taps_per_cycle %0.4f", taps_per_cycle);
    if (taps_per_cycle < REAL_TIME_TAPS_PER_CYCLE)
      fail($sformatf("%0.3f taps per cycle, below the %0.2f that four lines need in real time", taps_per_cycle, REAL_TIME_TAPS_PER_CYCLE));
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE busy_start_ns %0.3f", first_window_time);
    $display("FIGURE busy_end_ns %0.3f", last_window_time);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // idle threads run copies of the running lines under other line numbers, so every thread is busy
  task automatic copy_lines();
    int copy;
    int number;
    logic [31:0] enables;
    copy = 0;
    enables = shadow_ctrl;
    for (int t = 0; t < 8; t++) begin
      if (shadow_ctrl[t]) begin
        while (copy < 8 && enables[copy]) copy++;
        if (copy < 8) begin
          number = int'(shadow_points[t][23:16]);
          for (int i = 0; i < 5; i++) begin
            write_register(LINE_X0 + 12'(32 * copy + 4 * i), i == 3 ? {shadow_descriptor[t][3][31:24], 8'(number + 128), shadow_descriptor[t][3][15:0]} : shadow_descriptor[t][i]);
          end
          add_expected_renamed(0, number, (number + 128) % 256);
          enables[copy] = 1'b1;
        end
      end
    end
    write_register(CTRL, enables);
    $display("threads enabled: %08b", enables[7:0]);
  endtask

  // behind a held output the sum, the lanes and then issue stop, so no lane reads a bank and the ring
  // fills at one beat a cycle up to the floor. nothing is summed, so the floor stands, and once a beat is
  // held no other may be taken. the source sits at the array centre and the line at z of 128 units or
  // more, so every delay is at least 256 samples and the floor at least 64 words past the base. the line
  // runs twice with an odd number of points, so that the held point takes either floor entry of its thread.
  task automatic fill_behind_held_output();
    int first_round;
    int waited;
    write_register(TX_VX, 0);
    write_register(TX_VZ, 0);
    write_register(TX_TV, 0);
    write_register(LINE_X0 + 12'h20, 0);
    write_register(LINE_Z0 + 12'h20, 32'h00000800);
    write_register(LINE_STEP + 12'h20, 32'h04000000);
    write_register(LINE_APER + 12'h20, 32'h0000231C);
    write_register(CTRL, {shadow_ctrl[31:8], 8'h02});
    stream_gap_percent = 0;
    for (int pass = 0; pass < 2 && !failed; pass++) begin
      write_register(LINE_POINTS + 12'h20, 32'h0000002F | 32'(90 + pass) << 16);
      flush_expected();
      add_unchecked_line(90 + pass, 47, 255);
      sink_hold = 1'b1;
      first_round = stream_round;
      pulse_plan.delete();
      pulse_plan_channel.delete();
      pulse_index = 0;
      pulse_allowed = 0;
      pulse_plan.push_back(first_round);
      pulse_plan_channel.push_back(0);
      stream_stop_round = first_round + 72;
      release_pulse();

      // every word that the line reads is written, and issue has stopped behind the output
      waited = 0;
      while (!stream_finished() && !failed) begin
        clock_drive();
        waited++;
        if (waited > 20000) fail($sformatf("fill: echo stream stuck at round %0d channel %0d", stream_round, stream_channel));
      end
      wait_cycles(500);

      fill_taken = 0;
      fill_held = 1'b0;
      fill_resumed = 0;
      fill_watch = 1'b1;
      stream_stop_round = first_round + 128;
      wait_cycles(2500);
      fill_watch = 1'b0;
      $display("fill %0d behind the held output: %0d beats taken from base + 72, stream held at base + %0d channel %0d, %0d beats taken after that",
               pass, fill_taken, stream_round - first_round, stream_channel, fill_resumed);
      if (fill_resumed > 0) fail($sformatf("fill: %0d beats taken after the stream was held behind the standing output", fill_resumed));
      if (!fill_held) fail("fill: the stream was never held behind the standing output");
      if (stream_round < first_round + 94) fail($sformatf("fill: the stream was held at base + %0d, below base + 94", stream_round - first_round));

      sink_hold = 1'b0;
      stream_stop_round = stream_round + 1;
      wait_finished("line behind the held output", 20000);
    end
  endtask

  task automatic test_backpressure();
    int held;
    begin_case();
    stream_gap_percent = 10;
    sink_ready_percent = 60;
    fork
      begin
        run_accesses(0);
        copy_lines();
        release_pulse();
      end
      begin
        wait_beats(1, 150000);
        sink_hold = 1'b1;
        echo_blocked_longest = 0;
        wait_cycles(4000);
        held = echo_blocked_longest;
        sink_hold = 1'b0;
        if (held < 1000) fail($sformatf("the echo stream was held for only %0d cycles while the output stood", held));
        $display("echo stream held for %0d cycles while the output stood", held);
        wait_beats(phase_beats[0] / 2, 150000);
        sink_hold = 1'b1;
        wait_cycles(1500);
        sink_hold = 1'b0;
        sink_ready_percent = 30;
      end
    join
    wait_finished("backpressure", 150000);
    fill_behind_held_output();
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // the output is held three times near the end of each emission, where the lanes hold queued requests that
  // meet on banks, so that requests wait at their queue heads through the hold and meet requests issued after it
  task automatic test_arbiter_stall();
    int hold_beat [3] = '{76, 42, 21};
    int hold_cycles [3] = '{512, 340, 420};
    begin_case();
    fork
      run_case();
      for (int emission = 0; emission < phase_count && !failed; emission++) begin
        for (int hold = 0; hold < 3 && !failed; hold++) begin
          wait_beats(phase_beats[0] * (emission + 1) - hold_beat[hold], 150000);
          sink_hold = 1'b1;
          wait_cycles(hold_cycles[hold]);
          sink_hold = 1'b0;
        end
      end
    join
    wait_finished("arbiter stall", 150000);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // a second test in one run starts from both resets with the bench's counters cleared, as in a run of its own
  task automatic restart_bench(input string name);
    test_name = name;
    case_name = name;
    flush_expected();
    shadow_reset();
    emissions_expected = 0;
    beats_received = 0;
    sink_ready_percent = 100;
    stream_gap_percent = 0;
    pulse_on_accept = 1'b0;
    reset_all();
    check_start();
  endtask

  // the second emission starts eight lines while ingress stands at its base plus 29
  task automatic test_line_start();
    begin_case();
    run_case();
    wait_finished("line start", 150000);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // rst_n alone in mid-emission, then a replay of the case from the kept registers
  task automatic test_core_reset();
    logic [31:0] restored;
    logic [31:0] status;
    int interrupted;
    begin_case(1'b0);
    run_phase(0);
    wait_beats(phase_beats[0] / 3 + 1, 100000);
    restored = shadow_ctrl;
    write_register(CTRL, restored & ~32'hFF);
    while ((stream_channel < 16 || stream_channel > 47 || !stream_present) && !failed) clock_drive();
    $display("core reset at cycle %0d with the beat of channel %0d on the bus, after %0d output beats", cycle, stream_channel, beats_received);
    interrupted = stream_round;
    stream_unbounded = 1'b1;
    rst_n = 1'b0;
    fork
      begin
        wait_cycles(1);
        check_register(CTRL, restored & ~32'hFF);
        write_register(CTRL, restored);
      end
      begin
        wait_cycles(5);
        extra_pulses = 1;
      end
      begin
        core_reset_end(12);
        flush_expected();
        read_register(STATUS, status);
        if (status !== STATUS_DESC_FREE) fail($sformatf("STATUS reads %08h in the first cycle after core reset", status));
      end
    join
    if (beats_received == 0) fail("no output before the core reset");

    // the pulse in reset is lost, so a channel 0 beat without a pulse leaves ingress unaligned
    while (!(stream_round > interrupted && stream_channel > 8) && !failed) clock_drive();
    check_register(STATUS, STATUS_DESC_FREE);
    add_expected(0, phase_count - 1);
    plan_pulses(0, phase_count - 1);
    rewind_pending = 1'b1;
    rewind_round = phase_round[0];
    stream_unbounded = 1'b0;
    emissions_expected = 0;
    replaying = 1'b1;
    run_phase(0, 1'b0);
    run_case(1);
    wait_finished("after core reset", 150000);
    check_end(0, 32'hFFFFFFFF, 1'b0);
  endtask

  // cfg_rst_n alone with a write response pending, then reprogramming and a replay
  task automatic test_cfg_reset();
    bit address_taken;
    bit data_taken;
    bit response;
    int waited;
    begin_case(1'b0);
    run_phase(0);
    wait_beats(phase_beats[0] / 3 + 1, 100000);
    config_drive();
    s_axil_awaddr = TX_VZ;
    s_axil_wdata = 32'h00001234;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    waited = 0;
    response = 1'b0;
    while (!response && !failed) begin
      config_sample();
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken = s_axil_wvalid && s_axil_wready;
      response = s_axil_bvalid;
      config_drive();
      if (address_taken) s_axil_awvalid = 1'b0;
      if (data_taken) s_axil_wvalid = 1'b0;
      waited++;
      if (waited > AXI_TIMEOUT) fail("write before cfg reset: no response");
    end
    $display("cfg reset at cycle %0d with a write response pending, after %0d output beats", cycle, beats_received);
    cfg_rst_n = 1'b0;
    stream_unbounded = 1'b1;
    expect_counts_only();
    repeat (6) config_drive();
    cfg_rst_n = 1'b1;
    fork
      check_register(CTRL, 32'h00000C00);
      write_register(TX_VX, 32'h00000BAD);
    join
    check_register(TX_VX, 32'h00000BAD);
    check_register(TX_VZ, 0);
    check_register(GEOM_X0, 0);
    check_register(ZONE1, 32'h00001FFF);
    check_register(ZONE1 + 12'h038, 32'h00001FFF);
    check_register(LINE_POINTS, 0);
    check_register(LINE_APER + 12'h0E0, 32'h00003F00);
    shadow_reset();
    wait_outputs("running lines after cfg reset", 150000);
    add_expected(0, phase_count - 1);
    plan_pulses(0, phase_count - 1);
    rewind_pending = 1'b1;
    rewind_round = phase_round[0];
    replaying = 1'b1;
    stream_unbounded = 1'b0;
    stream_stop_round = stream_rounds;
    run_case();
    wait_finished("after cfg reset", 150000);
    check_end(0, ~ERROR_SPAN, 1'b0);
  endtask

  // three pulses in a row while the first emission waits for data, so the third finds the queue full
  task automatic overflow_queue();
    logic [31:0] status;
    logic [31:0] running;
    logic [31:0] known;
    int sent;
    int idle_thread;
    idle_thread = -1;
    running = '0;
    known = 32'hFFFFFFFF;
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      for (int t = 0; t < 8; t++) begin
        if (shadow_ctrl[t] && shadow_points[t][12:0] > 0) begin
          add_unchecked_line(int'(shadow_points[t][23:16]), int'(shadow_points[t][12:0]), 255);
          running[2 + t] = 1'b1;
        end
        if (shadow_ctrl[t] && shadow_points[t][12:0] == 0) known[2 + t] = 1'b0;
      end
    end
    if (running == 0) fail("no thread to run for the queue test");

    // a thread of no points runs no line and must not hold up the emission
    for (int t = 7; t >= 0; t--) begin
      if (!shadow_ctrl[t]) idle_thread = t;
    end
    if (idle_thread >= 0) begin
      write_register(LINE_POINTS + 12'(32 * idle_thread), 32'h00C80000);
      write_register(CTRL, shadow_ctrl | (32'h1 << idle_thread));
      known[2 + idle_thread] = 1'b0;
    end
    stream_unbounded = 1'b1;
    pulse_plan.delete();
    pulse_plan_channel.delete();
    pulse_plan.push_back(stream_round + (stream_channel > 0 ? 1 : 0));
    pulse_plan.push_back(pulse_plan[0] + 2);
    pulse_plan_channel.push_back(0);
    pulse_plan_channel.push_back(0);
    pulse_index = 0;
    pulse_allowed = 0;
    sent = pulses_sent;
    pulse_allowed = 1;
    while (pulses_sent == sent && !failed) clock_drive();
    extra_pulses = 2;
    emissions_expected += 2;
    while (!(stream_round == pulse_plan[1] && !stream_present) && !failed) clock_drive();
    wait_cycles(20);
    read_register(STATUS, status);
    if ((status & known) !== ((running | STATUS_QUEUE_FULL | STATUS_ALIGNED | (32'h1 << shadow_ctrl[8])) & known))
      fail($sformatf("STATUS reads %08h with two emissions queued", status));
    check_register(ERRORS, ERROR_EMIT | ERROR_ORDER, ~ERROR_SPAN);
    check_register(EMIT_COUNT, emissions_expected);
    pulse_plan.delete();
    pulse_plan_channel.delete();
    pulse_index = 0;
    wait_outputs("queued emissions", 150000);
    stream_unbounded = 1'b0;
    stream_stop_round = stream_round + 1;
  endtask

  task automatic test_pulses();
    pulse_on_accept = 1'b1;
    begin_case();
    inject_pending = 1'b1;
    for (int p = 0; p < phase_count; p++) begin
      if (phase_round[p] + 2 > inject_round) inject_round = phase_round[p] + 2;
    end
    if (inject_round >= stream_rounds) fail("no round left for the misordered beat");
    run_case();
    wait_finished("pulses", 150000);
    if (inject_pending) fail("the misordered beat was never sent");
    check_register(ERRORS, ERROR_ORDER);
    overflow_queue();
    wait_finished("queue overflow", 150000);
    check_register(ERRORS, ERROR_EMIT | ERROR_ORDER, ~ERROR_SPAN);
    write_register(ERRORS, ERROR_EMIT);
    check_register(ERRORS, ERROR_ORDER, ~ERROR_SPAN);
    write_register(ERRORS, ERROR_SPAN | ERROR_ORDER);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // s_echo_tready stays low while the ingress gate is closed
  task automatic check_idle_ready(input int cycles);
    repeat (cycles) begin
      clock_drive();
      if (s_echo_tready) fail("s_echo_tready high at idle with s_echo_tvalid low");
    end
  endtask

  // wake-up from idle with the threads parked, then a core reset at idle
  task automatic test_wake();
    int word;
    logic [31:0] status;
    logic [31:0] restored;
    logic [63:0] weight;
    int zone;
    int waited;
    int queued;
    begin_case();
    wait_cycles(200);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    check_idle_ready(400);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    run_accesses(0);
    wait_cycles(50);
    fork
      release_pulse();
      begin
        while (expected_remaining > 3 && !failed) clock_drive();
        sink_hold = 1'b1;
        waited = 0;
        while (!stream_finished() && waited < 5000 && !failed) begin
          clock_drive();
          waited++;
        end
        wait_cycles(300);

        // the line has finished behind the held output, so its last beats are all queued
        queued = expected_remaining;
        if (queued < 2) fail($sformatf("only %0d beats queued behind the held output", queued));
        output_streak_longest = 0;
        sink_hold = 1'b0;
        $display("output held for %0d cycles with %0d beats of the line left", waited + 300, queued);
        waited = 0;
        while (expected_remaining > 0 && waited < 100 && !failed) begin
          clock_drive();
          waited++;
        end
        if (output_streak_longest < queued)
          fail($sformatf("%0d queued beats left in runs of at most %0d with m_bf_tready high", queued, output_streak_longest));
        $display("%0d queued beats left back to back", output_streak_longest);
      end
    join
    wait_finished("first line after idle", 100000);
    check_idle_ready(300);

    // with no line running and the ring free, a beat is taken in every cycle once the gate is open
    echo_held_cycles = 0;
    stream_stop_round = stream_round + 2;
    wait_finished("free ring", 2000);
    if (echo_held_cycles > 2) fail($sformatf("ingress held the free stream for %0d cycles over two rounds", echo_held_cycles));
    $display("two rounds into the free ring, held for %0d cycles", echo_held_cycles);

    // weight word that the line reads, and the thread enables, are spoilt before the reset and restored right after
    word = -1;
    for (int t = 0; t < 8 && word < 0; t++) begin
      if (shadow_ctrl[t]) begin
        zone = 0;
        for (int z = 1; z <= 15; z++) begin
          if (shadow_zone[z] == 0) zone++;
        end
        for (int g = int'(shadow_aperture[t][5:3]); g <= int'(shadow_aperture[t][13:11]) && word < 0; g++) begin
          if (shadow_weight_written[{shadow_ctrl[8], 4'(zone), 3'(g)}] && shadow_weight[{shadow_ctrl[8], 4'(zone), 3'(g)}] != 0)
            word = int'({shadow_ctrl[8], 4'(zone), 3'(g)});
        end
      end
    end
    if (word < 0) fail("no loaded weight word that the line reads");
    restored = shadow_ctrl;
    weight = shadow_weight[word];
    write_register(CTRL, restored & ~32'hFF);
    write_register(WEIGHTS + 12'(word * 8), ~weight[31:0]);
    write_register(WEIGHTS + 12'(word * 8 + 4), ~weight[63:32]);
    wait_cycles(200);

    // a single-cycle reset must still reach the gated units
    while (!cfg_clk) clock_drive();
    rst_n = 1'b0;
    core_reset_end(1);
    fork
      read_register(STATUS, status);
      begin
        write_register(WEIGHTS + 12'(word * 8), weight[31:0]);
        write_register(WEIGHTS + 12'(word * 8 + 4), weight[63:32]);
      end
    join
    if (status !== STATUS_DESC_FREE) fail($sformatf("STATUS reads %08h in the first cycle after core reset at idle", status));
    check_register(EMIT_COUNT, 0);
    check_register(SAMPLE_COUNT, 0);
    write_register(CTRL, restored);
    flush_expected();
    add_expected(0, 0);
    plan_pulses(0, 0);
    start_stream(0);
    emissions_expected = 0;
    release_pulse();
    wait_finished("line after core reset at idle", 100000);
    pulse_at_idle(1'b1);
    pulse_at_idle(1'b0);
    check_end(0, 32'hFFFFFFFF, 1'b0);
  endtask

  // pulses at idle with the gates closed, either with the stream stopped in mid-round and its next beat
  // waiting, which must start the next round, or with s_echo_tvalid low and then the stream at the
  // real-time rate. the echo data restart at the case's round at the emission's base.
  task automatic pulse_at_idle(input bit with_beat);
    string what;
    what = "pulse at idle with s_echo_tvalid low";
    if (with_beat) what = "pulse at idle with channel 20's beat held";
    flush_expected();
    add_expected(0, 0);
    pulse_plan.delete();
    pulse_plan_channel.delete();
    pulse_index = 0;
    pulse_allowed = 0;
    if (with_beat) begin
      hold_channel = 20;
      stream_stop_round = stream_round + 1;
      while (!stream_hold && !failed) clock_drive();
    end
    wait_cycles(200);
    check_idle_ready(100);
    if (with_beat) begin
      pulse_plan.push_back(stream_round);
      pulse_plan_channel.push_back(20);
      pulse_expect_blocked = 1'b1;
      stream_hold = 1'b0;
      release_pulse();
      pulse_expect_blocked = 1'b0;
    end else begin
      note_apertures();
      emissions_expected++;
      extra_pulses = 1;
      while (extra_pulses > 0 && !failed) clock_drive();
      wait_cycles(1);

      // about one beat in 3.5 cycles, the real-time rate
      stream_gap_percent = 71;
    end
    rewind_pending = 1'b1;
    rewind_round = phase_round[0];
    stream_stop_round = stream_rounds;
    $display("%s, cycle %0d", what, cycle);
    wait_finished(what, 100000);
    stream_gap_percent = 0;
  endtask

  // two lines that must give the same samples run in one emission, on threads 0 and 1
  task automatic run_line_pair(input string what, input int first, input int second);
    int points;
    bit loud;
    points = int'(shadow_points[0][12:0]);
    line_samples[first].delete();
    line_samples[second].delete();
    add_unchecked_line(first, points, 255);
    add_unchecked_line(second, points, 255);
    pulse_plan.delete();
    pulse_plan_channel.delete();
    pulse_index = 0;
    pulse_allowed = 0;
    pulse_plan.push_back(stream_round);
    pulse_plan_channel.push_back(0);
    stream_stop_round = stream_round + 48;
    release_pulse();
    wait_finished(what, 20000);
    loud = 1'b0;
    for (int k = 0; k < points; k++) begin
      if (line_samples[first][k] !== line_samples[second][k])
        fail($sformatf("%s: point %0d gives %06h on line %0d and %06h on line %0d", what, k,
                       line_samples[first][k], first, line_samples[second][k], second));
      if (line_samples[first][k] != 0) loud = 1'b1;
    end
    if (!loud) fail($sformatf("%s: every sample is zero", what));
    check_register(ERRORS, 0);
  endtask

  // mirrored lines on a symmetric array, and a line held at the px rail against one that starts on it
  task automatic test_symmetry();
    logic [31:0] weights;
    test_plain();

    // pitch 2.875 (a multiple of 1/8), so that xe(63 - c) = -xe(c) exactly
    write_register(GEOM_PITCH, 32'h2E0);
    write_register(GEOM_X0, 32'hFA570);
    for (int z = 1; z <= 15; z++) write_register(ZONE1 + 12'(4 * (z - 1)), 32'h1FFF);
    for (int c = 0; c < 64; c += 4) begin
      weights = '0;
      for (int b = 0; b < 4; b++) weights[8 * b +: 8] = 8'(40 + 3 * ((c + b) < 32 ? c + b : 63 - c - b));
      write_register(WEIGHTS + 12'h400 + 12'(c), weights);
    end
    write_register(CTRL, 32'h00000D03);

    // ranges from 300 units, kept to short delays by a negative t_v
    echo_mirrored = 1'b1;
    write_register(TX_VX, 32'h0000);
    write_register(TX_VZ, 32'h12C0);
    write_register(TX_TV, 32'hFED80);
    for (int t = 0; t < 2; t++) begin
      write_register(LINE_X0 + 12'(32 * t), t == 0 ? 32'h0080 : 32'hFF80);
      write_register(LINE_Z0 + 12'(32 * t), 32'h12C0);
      write_register(LINE_STEP + 12'(32 * t), 32'h10000000);
      write_register(LINE_POINTS + 12'(32 * t), 32'h10 | 32'(100 + t) << 16);
      write_register(LINE_APER + 12'(32 * t), 32'h3F00);
    end
    run_line_pair("mirrored lines", 100, 101);
    echo_mirrored = 1'b0;

    // px of line 103 passes 32767 after its first point and is limited to it. The source lies 16 units
    // short of the lines, so that an error in px moves the transmit and receive paths the same way.
    write_register(TX_VX, 32'h7F00);
    write_register(TX_VZ, 32'h0280);
    write_register(TX_TV, 32'hF7AE0);
    for (int t = 0; t < 2; t++) begin
      write_register(LINE_X0 + 12'(32 * t), 32'h7FFF);
      write_register(LINE_Z0 + 12'(32 * t), 32'h0280);
      write_register(LINE_STEP + 12'(32 * t), t == 0 ? 32'h10000000 : 32'h10000100);
      write_register(LINE_POINTS + 12'(32 * t), 32'h10 | 32'(102 + t) << 16);
      write_register(LINE_APER + 12'(32 * t), 32'h0500);
    end
    run_line_pair("px at its limit", 102, 103);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // case accesses, then strobes, channel order, back-to-back and concurrent accesses
  task automatic test_registers();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] previous;
    logic [3:0] strobes [8] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h7, 4'hE};
    logic [11:0] unlisted [12] = '{12'h018, 12'h01C, 12'h028, 12'h03C, 12'h07C, 12'h080, 12'h0FC, 12'h114, 12'h11C, 12'h1F4, 12'h200, 12'h7FC};
    logic [11:0] read_only [4] = '{ID, STATUS, EMIT_COUNT, SAMPLE_COUNT};
    logic [11:0] weight_space [4] = '{12'h800, 12'hBFC, 12'hC00, 12'hFFC};
    logic [11:0] fields [12] = '{CTRL, GEOM_X0, GEOM_PITCH, TX_VX, TX_VZ, TX_TV, ZONE1, LINE_X0 + 12'h60, LINE_Z0 + 12'h60,
                                 LINE_STEP + 12'h60, LINE_POINTS + 12'h60, LINE_APER + 12'h60};
    logic [31:0] masks [12] = '{32'h00000FFF, 32'h000FFFFF, 32'h00000FFF, 32'h0000FFFF, 32'h0000FFFF, 32'h000FFFFF, 32'h00001FFF,
                                32'h0000FFFF, 32'h0000FFFF, 32'h3FFF3FFF, 32'h00FF1FFF, 32'h00003F3F};
    begin_case();
    run_case();

    // field widths
    for (int i = 0; i < 12; i++) begin
      write_register(fields[i], 32'hFFFFFFFF);
      check_register(fields[i], masks[i]);
      write_register(fields[i], 32'h5A5A5A5A);
      check_register(fields[i], 32'h5A5A5A5A & masks[i]);
    end

    // partial strobes
    write_register(CTRL, 32'h00000A5A);
    foreach (strobes[i]) begin
      axi_write_timed(CTRL, 32'h000005A5, strobes[i], 0, 0, 0, response);
      if (response !== SLVERR) fail($sformatf("write with strobes %04b answers %0d", strobes[i], response));
    end
    check_register(CTRL, 32'h00000A5A);
    axi_write_timed(WEIGHTS, 32'h01020304, 4'h3, 0, 0, 0, response);
    if (response !== SLVERR) fail($sformatf("weight write with strobes 0011 answers %0d", response));

    // write channel order and held responses
    axi_write_timed(GEOM_X0, 32'h000ABCDE, 4'hF, 0, 3, 0, response);
    if (response !== OKAY) fail("write with the address first");
    check_register(GEOM_X0, 32'h000ABCDE);
    axi_write_timed(GEOM_PITCH, 32'h000009C3, 4'hF, 4, 0, 0, response);
    if (response !== OKAY) fail("write with the data first");
    check_register(GEOM_PITCH, 32'h000009C3);
    axi_write_timed(TX_TV, 32'h00080001, 4'hF, 2, 2, 5, response);
    if (response !== OKAY) fail("write with a held response");
    axi_read_timed(TX_TV, 4, data, response);
    if (response !== OKAY || data !== 32'h00080001) fail($sformatf("held read of TX_TV gives %08h, response %0d", data, response));

    // back-to-back
    for (int t = 0; t < 8; t++) write_register(LINE_X0 + 12'(32 * t), 32'h00001000 + 32'(t * 111));
    for (int t = 0; t < 8; t++) check_register(LINE_X0 + 12'(32 * t), 32'h00001000 + 32'(t * 111));

    // reads during writes
    fork
      for (int z = 0; z < 15; z++) write_register(ZONE1 + 12'(4 * z), 32'(z * 37 + 5));
      for (int i = 0; i < 20; i++) begin
        check_register(GEOM_X0, 32'h000ABCDE);
        check_register(ID, {16'h4246, 8'd8, 8'(lanes)});
      end
    join
    for (int z = 0; z < 15; z++) check_register(ZONE1 + 12'(4 * z), 32'(z * 37 + 5));
    read_register(TX_VX, previous);
    fork
      write_register(TX_VX, ~previous & 32'hFFFF);
      begin
        read_register(TX_VX, data);
        if (data !== previous && data !== (~previous & 32'hFFFF)) fail($sformatf("TX_VX reads %08h during a write", data));
      end
    join
    check_register(TX_VX, ~previous & 32'hFFFF);

    // refused addresses
    foreach (unlisted[i]) begin
      axi_read_timed(unlisted[i], 0, data, response);
      if (response !== SLVERR || data !== 0) fail($sformatf("read of unlisted %03h: %08h, response %0d", unlisted[i], data, response));
      write_register(unlisted[i], 32'hFFFFFFFF, 1'b1);
    end
    foreach (read_only[i]) write_register(read_only[i], 32'hFFFFFFFF, 1'b1);
    foreach (weight_space[i]) read_register(weight_space[i], data, 1'b1);

    // addresses off the word grid
    read_register(TX_VZ, previous);
    for (int offset = 1; offset < 4; offset++) begin
      write_register(GEOM_X0 + 12'(offset), 32'h00012345, 1'b1);
      write_register(TX_VZ + 12'(offset), 32'h00006789, 1'b1);
      axi_read_timed(GEOM_X0 + 12'(offset), 0, data, response);
      if (response !== SLVERR || data !== 0) fail($sformatf("read of %03h: %08h, response %0d", GEOM_X0 + 12'(offset), data, response));
    end
    check_register(GEOM_X0, 32'h000ABCDE);
    check_register(TX_VZ, previous);
    check_register(ID, {16'h4246, 8'd8, 8'(lanes)});
    write_register(ERRORS, 32'h7);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // a line whose delays fall, with the stream running a ring's length past the last word that the
  // line reads. with the output held, m_bf_tready stays low from before the pulse until ingress has
  // been held at the floor for 50 cycles.
  // the lowest floor word of the first points of each held case's lines, from the reference model;
  // the model's tests read these lines and compare them with the generated cases. in ring_threads
  // the lowest is thread 5's, whose line set-up runs while threads 6 and 7 wait for theirs.
  function automatic int ring_first_floor(input string name);
    case (name)
      "ring_upward": return 40;
      "ring_lateral": return 25;
      "ring_threads": return 41;
      "ring_edge": return 40;
      default: return -1000;
    endcase
  endfunction

  task automatic test_falling_line(input bit hold_output);
    int waited;
    begin_case();
    stream_stop_round = stream_rounds + 32;
    sink_hold = hold_output;
    run_case();
    if (hold_output) begin
      waited = 0;
      while (echo_blocked < 50 && !failed) begin
        clock_drive();
        waited++;
        if (waited > 20000) fail("the echo stream was never held at the floor behind the standing output");
      end
      $display("output released with the echo stream held at round %0d channel %0d, %0d beats out",
               stream_round, stream_channel, beats_received);
      if (stream_round != ring_first_floor(case_name) + 30 || stream_channel != 0)
        fail($sformatf("ingress held at round %0d channel %0d, expected round %0d, one past the first point's floor word plus 29",
                       stream_round, stream_channel, ring_first_floor(case_name) + 30));
      sink_hold = 1'b0;
    end
    wait_finished(test_name, 50000);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // CTRL for the next emission, written while the lines run, must leave their OUT_SHIFT alone
  task automatic test_out_shift();
    int watched;
    int waited;
    begin_case();
    run_phase(0);
    watched = line_entry_number[0];
    waited = 0;
    while (line_position[watched] < 20 && !failed) begin
      clock_drive();
      waited++;
      if (waited > 100000) begin
        report_state();
        fail($sformatf("line %0d gave only %0d beats", watched, line_position[watched]));
      end
    end
    poll_descriptors_free();
    run_accesses(1);
    $display("CTRL %08h written after %0d beats of line %0d, %0d beats of the emission left",
             shadow_ctrl, line_position[watched], watched, expected_remaining);
    if (expected_remaining == 0) fail("the emission ended before the CTRL write");
    wait_finished("out_shift", 150000);
    check_register(CTRL, shadow_ctrl);
    check_end(0, 32'hFFFFFFFF, 1'b1);
  endtask

  // watchdog
  initial begin
    int limit;
    limit = 300000;
    void'($value$plusargs("watchdog=%d", limit));
    @(posedge clk);
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog after %0d cycles", cycle));
  end

  // the falling-line cases run after the weights case, since the bench has a run for each of twelve tests
  string ring_cases [5] = '{"ring_upward", "ring_lateral", "ring_focal", "ring_threads", "ring_edge"};

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case_name = test_name;
    if (test_name == "core_reset" || test_name == "cfg_reset") case_name = "geometry";
    if (test_name == "backpressure") case_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    shadow_reset();
    for (int w = 0; w < 256; w++) begin
      shadow_weight[w] = '0;
      shadow_weight_written[w] = 1'b0;
    end
    reset_all();
    check_start();
    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "pulses": test_pulses();
      "backpressure": test_backpressure();
      "weights": begin
        test_plain();
        foreach (ring_cases[i]) begin
          restart_bench(ring_cases[i]);
          test_falling_line(ring_cases[i] != "ring_focal");
        end
      end
      "geometry": begin
        preroll_rounds = 2;
        pulse_early = 1'b1;
        test_symmetry();
      end
      "straddle": begin
        preroll_rounds = 2;
        pulse_early = 1'b1;
        pulse_idle_cycles = 6;
        test_plain();
        case_name = "straddle_far";
        test_plain();
      end
      "steered_deep": begin
        preroll_rounds = 2;
        aligning_pulse = 1'b1;
        pulse_early = 1'b1;
        test_plain();
      end
      "wake": test_wake();
      "registers": test_registers();
      "saturation": begin
        test_plain();
        case_name = "out_shift";
        test_out_shift();
      end
      "out_shift": test_out_shift();
      "ring_upward", "ring_lateral", "ring_threads", "ring_edge": test_falling_line(1'b1);
      "ring_focal": test_falling_line(1'b0);
      "arbiter_stall": test_arbiter_stall();
      "line_start": test_line_start();
      "backpressure,arbiter_stall": begin
        case_name = "workload";
        test_backpressure();
        restart_bench("arbiter_stall");
        test_arbiter_stall();
      end
      "pulses,line_start": begin
        case_name = "pulses";
        test_pulses();
        restart_bench("line_start");
        test_line_start();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
