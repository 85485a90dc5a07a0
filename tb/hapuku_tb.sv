`timescale 1ns/1ps

// Self-checking testbench of hapuku_dsp against the model streams in tests/cases (+test=NAME)
module hapuku_tb;

  // array sizes
  localparam int MAX_FRAMES = 65536;
  localparam int MAX_LAUNCHES = 65536;
  localparam int MAX_PACKETS = 32768;
  localparam int STEM_WORDS = 4096;
  localparam int TABLE_WORDS = 2048;
  localparam int EXPECT_WORDS = 131072;
  localparam int WRITE_WORDS = 3072;
  localparam int PARAM_WORDS = 128;
  localparam int MAX_STATUS_CHECKS = 256;

  // case parameters
  localparam int P_SECTIONS = 0;
  localparam int P_STEM_FRAMES = 1;
  localparam int P_EPOCHS = 2;
  localparam int P_MAGIC = 3;
  localparam int P_SCRAMBLE = 4;
  localparam int P_WATCHDOG = 5;
  localparam int P_RUN = 8;
  localparam int EPOCH_BASE = 32;
  localparam int EPOCH_WORDS = 24;
  localparam int E_UNMUTE_SEND = 0;
  localparam int E_UNMUTE_CANDIDATES = 1;
  localparam int E_EVENT_CANDIDATES = 2;
  localparam int E_SHARED_EVENT = 3;
  localparam int E_STREAM_FRAMES = 4;
  localparam int E_MATCH_FRAMES = 5;
  localparam int E_MUTE_SEND = 6;
  localparam int E_BITS_OFFSET = 7;
  localparam int E_FLAGS_OFFSET = 8;
  localparam int E_STREAM_WORDS = 9;
  localparam int E_TABLE_MODE = 10;
  localparam int E_SETUP_OFFSET = 11;
  localparam int E_SETUP_COUNT = 12;
  localparam int E_EVENT_OFFSET = 13;
  localparam int E_EVENT_COUNT = 14;
  localparam int E_FIRST_UNMUTED = 15;
  localparam logic [31:0] CASE_MAGIC = 32'h4841_5055;

  // table load modes
  localparam int TABLES_REAL = 1;
  localparam int TABLES_SCRAMBLED = 2;
  localparam int TABLES_REAL_TABLE3 = 3;
  localparam int TABLES_SCRAMBLED_TABLE3 = 4;

  // register map
  localparam logic [11:0] ADDR_CONTROL = 12'h800;
  localparam logic [11:0] ADDR_STATUS = 12'h801;
  localparam logic [11:0] ADDR_EQ_COMMIT = 12'h802;
  localparam logic [11:0] ADDR_INFO = 12'h803;
  localparam logic [11:0] ADDR_GAIN = 12'h810;
  localparam logic [11:0] ADDR_XFADE_TARGET = 12'h820;
  localparam logic [11:0] ADDR_XFADE_STEP = 12'h830;
  localparam logic [11:0] ADDR_EQ = 12'h900;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_OTHER = 2'b11;

  localparam logic [1:0] ACCEPTED = 2'b01;
  localparam logic [1:0] REFUSED = 2'b10;
  localparam logic [1:0] QUEUED = 2'b11;

  localparam logic [3:0] REASON_CORE_RESET = 4'd1;
  localparam logic [3:0] REASON_FIFO_FULL = 4'd2;
  localparam logic [3:0] REASON_UNMUTED = 4'd3;
  localparam logic [3:0] REASON_UNMAPPED = 4'd4;
  localparam logic [3:0] REASON_READ_ONLY = 4'd5;

  localparam logic [31:0] STATUS_OVL_LEFT = 32'h01;
  localparam logic [31:0] STATUS_OVL_RIGHT = 32'h02;
  localparam logic [31:0] STATUS_FRAME_ERR = 32'h04;
  localparam logic [31:0] STATUS_REFUSED = 32'h08;
  localparam logic [31:0] STATUS_LOCKED = 32'h10;

  localparam logic [7:0] SILENCE = 8'h69;

  // strobe faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_LATE = 1;
  localparam int FAULT_EARLY = 2;
  localparam int FAULT_MISSING = 3;

  // clocks
  real clk_period_ns = 7.3814;
  real ring_period_ns = 40.0;
  bit clk_enable = 1'b1;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // ports
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] stem_bit = 8'h00;
  logic stem_strobe = 1'b0;
  wire [1:0] master_bit;
  wire master_strobe;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = 16'h0000;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  hapuku_dsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .stem_bit(stem_bit),
    .stem_strobe(stem_strobe),
    .master_bit(master_bit),
    .master_strobe(master_strobe),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "workload";
  string cases_root = "";
  string case_dir = "";
  logic [31:0] params [PARAM_WORDS];
  logic [31:0] stem_words [STEM_WORDS];
  logic [31:0] table_words [TABLE_WORDS];
  logic [31:0] wide_table_words [TABLE_WORDS];
  logic [31:0] expect_words [EXPECT_WORDS];
  logic [31:0] write_words [WRITE_WORDS];
  int sections = 0;
  int stem_frames = 1;
  int latency_expected = 0;
  int launch_phase = 0;

  // frames and stems
  int edge_count = 0;
  int frame_count = 0;
  int cycles_to_e0 = 0;
  int extra_cycles = 0;
  bit stems_on = 1'b0;
  int e0_edge [MAX_FRAMES];
  int fault_frame = -1;
  int fault_kind = FAULT_NONE;
  logic [31:0] junk = 32'h1357_9bdf;
  bit awaiting_lock = 1'b0;
  int first_launch_edge = -1;

  // results
  int errors = 0;
  int max_errors = 1;
  int latency_measured = -1;
  int watchdog_ns = 4000000;

  function automatic int param(int index);
    return int'(params[index]);
  endfunction

  function automatic int epoch_param(int epoch, int field);
    return int'(params[EPOCH_BASE + EPOCH_WORDS * epoch + field]);
  endfunction

  function automatic int run_param(int index);
    return int'(params[P_RUN + index]);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (%0d ns, frame %0d, core edge %0d)", message, $time, frame_count, edge_count);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("[%0d ns] %s", $time, message);
  endtask

  // clock generators
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.3814;
    end
    forever begin
      #(clk_period_ns / 2.0);
      if (clk_enable) begin
        clk = 1'b1;
      end
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // watchdog
  initial begin
    #1;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns) && param(P_WATCHDOG) > 0) begin
      watchdog_ns = param(P_WATCHDOG);
    end
    #(real'(watchdog_ns));
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
    $finish;
  end

  // ------------------------------------------------------------------------------------------
  // Stems and frames
  // ------------------------------------------------------------------------------------------

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic logic [7:0] stem_frame_bits(int frame);
    int index;
    index = frame % stem_frames;
    return stem_words[index / 4][8 * (index % 4) +: 8];
  endfunction

  // The bits of frame F sit on stem_bit only in the cycle ending at its E0; every other cycle
  // carries junk, so a block that samples away from phase 0 sees wrong data.
  always @(negedge clk) begin
    junk = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
    stem_strobe = 1'b0;
    stem_bit = junk[7:0];
    if (stems_on) begin
      if (cycles_to_e0 == 0) begin
        e0_edge[frame_count] = edge_count + 1;
        stem_bit = stem_frame_bits(frame_count);
        stem_strobe = !(fault_frame == frame_count && fault_kind != FAULT_NONE);
        if (stem_strobe && awaiting_lock && rst_n) begin
          awaiting_lock = 1'b0;
          first_launch_edge = edge_count + 1 + launch_phase;
        end
        frame_count++;
        cycles_to_e0 = 11 + extra_cycles;
        extra_cycles = 0;
      end else begin
        if (fault_kind == FAULT_LATE && fault_frame == frame_count - 1 && cycles_to_e0 == 11) begin
          stem_strobe = 1'b1;
        end
        if (fault_kind == FAULT_EARLY && fault_frame == frame_count && cycles_to_e0 == 1) begin
          stem_strobe = 1'b1;
        end
        cycles_to_e0--;
      end
    end
  end

  // true once edge E0 of the frame has passed
  function automatic bit frame_started(int frame);
    return frame < frame_count && edge_count >= e0_edge[frame];
  endfunction

  task automatic wait_frame(input int frame);
    while (!frame_started(frame)) begin
      @(negedge clk);
    end
  endtask

  // waits for a frame of the case timeline; a late arrival means the timeline is too short
  task automatic wait_timeline(input int frame, input string what);
    if (frame_started(frame + 1)) begin
      fail($sformatf("case timeline: %s planned for frame %0d, bench already at frame %0d", what, frame, frame_count - 1));
    end
    wait_frame(frame);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Master output monitor
  // ------------------------------------------------------------------------------------------

  int launch_count = 0;
  int launch_edge [MAX_LAUNCHES];
  logic [1:0] launch_bits [MAX_LAUNCHES];
  bit outputs_running = 1'b0;
  bit outputs_armed = 1'b0;
  int reset_edges = 0;
  int last_launch_edge = -1;
  int observed_launch_edge = -1;
  int max_spacing = 0;
  logic [1:0] previous_bits = 2'b00;
  bit silence_on = 1'b0;
  int silence_count = 0;
  logic [7:0] silence_window = 8'h00;

  function automatic bit is_silence_rotation(logic [7:0] window);
    logic [7:0] rotation;
    rotation = SILENCE;
    for (int step = 0; step < 8; step++) begin
      if (window == rotation) begin
        return 1'b1;
      end
      rotation = {rotation[6:0], rotation[7]};
    end
    return 1'b0;
  endfunction

  task automatic silence_start();
    silence_count = 0;
    silence_on = 1'b1;
  endtask

  always @(negedge clk) begin
    if (scan_out !== 8'h00 && outputs_armed) begin
      fail($sformatf("scan_out is %h while scan_en is low", scan_out));
    end
    if (!rst_n) begin
      reset_edges++;
      outputs_running = 1'b0;
      last_launch_edge = -1;
      if (reset_edges >= 2 && (master_strobe !== 1'b0 || master_bit !== 2'b00)) begin
        fail($sformatf("master outputs not low during core reset (strobe %b, bits %b)", master_strobe, master_bit));
      end
    end else begin
      reset_edges = 0;
      // the phase of the first launch is judged once INFO has confirmed N
      if (outputs_armed && !outputs_running) begin
        if (master_strobe === 1'b1 && first_launch_edge >= 0) begin
          observed_launch_edge = edge_count;
          outputs_running = 1'b1;
        end else if (master_strobe !== 1'b0 || master_bit !== 2'b00) begin
          fail($sformatf("master outputs not low before lock (strobe %b, bits %b)", master_strobe, master_bit));
        end else if (first_launch_edge >= 0 && edge_count >= first_launch_edge + 12) begin
          fail("no master_strobe in the frame after lock");
        end
      end
      if (outputs_running) begin
        if (master_strobe === 1'b1) begin
          if (last_launch_edge >= 0) begin
            if (edge_count - last_launch_edge > max_spacing) begin
              max_spacing = edge_count - last_launch_edge;
            end
            if (edge_count - last_launch_edge != 12) begin
              fail($sformatf("master_strobe spacing %0d cycles", edge_count - last_launch_edge));
            end
          end
          last_launch_edge = edge_count;
          if ($isunknown(master_bit)) begin
            fail("master_bit unknown at a launch edge");
          end
          if (launch_count >= MAX_LAUNCHES) begin
            fail("launch record full");
          end
          launch_edge[launch_count] = edge_count;
          launch_bits[launch_count] = master_bit;
          launch_count++;
          if (silence_on) begin
            if (master_bit[0] != master_bit[1]) begin
              fail($sformatf("muted output differs between buses (%b)", master_bit));
            end
            silence_window = {silence_window[6:0], master_bit[0]};
            silence_count++;
            if (silence_count >= 8 && !is_silence_rotation(silence_window)) begin
              fail($sformatf("muted output is not the 0x69 pattern (last eight bits %b)", silence_window));
            end
          end
        end else if (master_strobe !== 1'b0) begin
          fail("master_strobe unknown");
        end else if (master_bit !== previous_bits) begin
          fail($sformatf("master_bit changed from %b to %b away from a launch edge", previous_bits, master_bit));
        end
      end
    end
    previous_bits = master_bit;
  end

  // ------------------------------------------------------------------------------------------
  // Muted stretches and probes
  // ------------------------------------------------------------------------------------------

  // Every frame is known to be muted from a core reset, and from 24 cycles after an accepted
  // mute, until the bench sends an unmute. The table probes judge the SRAM enables only then.
  bit muted_known = 1'b0;
  int mute_settle = -1;
  int unmutes_open = 0;
  int last_table_enable = -1000;

  // counts filled in by the probes, when they are bound
  int probe_tables = 0;
  int probe_results = 0;
  int probe_actives = 0;
  int probe_synchronizers = 0;
  int sync_transfers = 0;
  int sync_late = 0;
  int answer_cycles = 0;
  int probe_edges = 0;
  int resets_with_entry = 0;

  always @(negedge clk) begin
    if (mute_settle > 0) begin
      mute_settle--;
      if (mute_settle == 0 && unmutes_open == 0) begin
        muted_known = 1'b1;
      end
    end
  end

  always @(negedge rst_n) begin
    if (outputs_armed && unmutes_open == 0) begin
      muted_known = 1'b1;
    end
  end

  task automatic probe_report();
    int seed;
    seed = 0;
    void'($value$plusargs("sync_jitter=%d", seed));
    if (probe_tables + probe_results + probe_actives + probe_synchronizers + probe_edges == 0) begin
      note("probes: none bound, ports only");
    end else begin
      note($sformatf("probes: %0d SRAM enables, %0d result registers, %0d active EQ sets, %0d synchronizers, %0d edge checks",
                     probe_tables, probe_results, probe_actives, probe_synchronizers, probe_edges));
    end
    if (seed != 0 && probe_synchronizers == 0) begin
      note($sformatf("synchronizer delay seed %0d has no synchronizer to act on in this build", seed));
    end else if (seed != 0) begin
      note($sformatf("synchronizer delay seed %0d", seed));
    end
  endtask

  // ------------------------------------------------------------------------------------------
  // Register ring
  // ------------------------------------------------------------------------------------------

  // A request is a packet (its first `words` words) or, with id -1, `words` idle cycles.
  typedef struct packed {
    logic [1:0] op;
    logic [11:0] addr;
    logic [31:0] data;
    int id;
    int words;
  } ring_request_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic [15:0] data;
    int id;
  } ring_word_t;

  ring_request_t transmit_queue [$];
  ring_request_t transmit_request = '0;
  int transmit_position = 0;
  ring_word_t transmit_word = '0;
  ring_word_t sampled_word = '0;
  bit sampled_ignored = 1'b1;
  int ring_release_edges = 0;
  bit ring_checks_on = 1'b0;
  int ring_edge_count = 0;

  int next_packet = 0;
  logic [1:0] packet_op [MAX_PACKETS];
  bit packet_mute [MAX_PACKETS];
  bit packet_unmute [MAX_PACKETS];
  logic [11:0] packet_addr [MAX_PACKETS];
  bit packet_done [MAX_PACKETS];
  int packet_first_edge [MAX_PACKETS];
  logic [1:0] packet_outcome [MAX_PACKETS];
  logic [3:0] packet_reason [MAX_PACKETS];
  logic [31:0] packet_rdata [MAX_PACKETS];

  // what the monitor expects of each packet (mask 0: data not judged)
  bit expect_set [MAX_PACKETS];
  logic [1:0] expect_outcome_of [MAX_PACKETS];
  logic [3:0] expect_reason_of [MAX_PACKETS];
  logic [31:0] expect_data_of [MAX_PACKETS];
  logic [31:0] expect_mask_of [MAX_PACKETS];
  string expect_text [MAX_PACKETS];

  // monitor state
  int monitor_position = 99;
  logic [1:0] monitor_op = OP_NONE;
  int monitor_id = -1;
  logic [15:0] monitor_high = 16'h0000;

  function automatic logic [15:0] packet_word(logic [1:0] op, logic [11:0] addr, logic [31:0] data, int position);
    case (position)
      0: return {op, 2'b00, addr};
      1: return op == OP_WRITE ? data[31:16] : 16'h0000;
      2: return op == OP_WRITE ? data[15:0] : 16'h0000;
      default: return (op == OP_NONE || op == OP_OTHER) ? data[15:0] ^ 16'(position) : 16'h0000;
    endcase
  endfunction

  always @(posedge ring_clk) begin
    ring_edge_count <= ring_edge_count + 1;
  end

  always @(negedge ring_clk) begin
    if (transmit_position >= transmit_request.words && transmit_queue.size() > 0) begin
      transmit_request = transmit_queue.pop_front();
      transmit_position = 0;
    end
    transmit_word = '0;
    transmit_word.id = -1;
    if (transmit_position < transmit_request.words) begin
      if (transmit_request.id >= 0) begin
        transmit_word.valid = 1'b1;
        transmit_word.first = transmit_position == 0;
        transmit_word.data = packet_word(transmit_request.op, transmit_request.addr, transmit_request.data, transmit_position);
        transmit_word.id = transmit_request.id;
        if (transmit_position == 0) begin
          packet_first_edge[transmit_request.id] = ring_edge_count + 1;
        end
      end
      transmit_position++;
    end
    ring_in_valid = transmit_word.valid;
    ring_in_first = transmit_word.first;
    ring_in_data = transmit_word.data;
  end

  function automatic bit ring_idle();
    return transmit_queue.size() == 0 && transmit_position >= transmit_request.words;
  endfunction

  // Words sampled with ring_rst_n low, and at the first two edges after it rises, are ignored.
  always @(posedge ring_clk) begin
    sampled_word <= transmit_word;
    if (!ring_rst_n) begin
      sampled_ignored <= 1'b1;
      ring_release_edges <= 0;
    end else begin
      sampled_ignored <= ring_release_edges < 2;
      if (ring_release_edges < 3) begin
        ring_release_edges <= ring_release_edges + 1;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks_on) begin
      if (!ring_rst_n || sampled_ignored || !sampled_word.valid) begin
        if (ring_out_valid !== 1'b0 || ring_out_first !== 1'b0) begin
          fail($sformatf("ring_out_valid or ring_out_first high for a gap or an ignored word (ring reset %b)", !ring_rst_n));
        end
        if (sampled_word.valid && (!ring_rst_n || sampled_ignored)) begin
          monitor_position = 99;
        end
      end else begin
        ring_output_check();
      end
    end
  end

  task automatic ring_output_check();
    logic [15:0] expected;
    int position;
    if (ring_out_valid !== 1'b1 || ring_out_first !== sampled_word.first) begin
      fail($sformatf("ring word not passed on: valid %b first %b, expected first %b", ring_out_valid, ring_out_first, sampled_word.first));
      return;
    end
    if (sampled_word.first) begin
      monitor_position = 0;
      monitor_op = sampled_word.data[15:14];
      monitor_id = sampled_word.id;
    end else if (monitor_position < 99) begin
      monitor_position++;
    end
    position = monitor_position;
    expected = sampled_word.data;
    if (position > 9 || monitor_op == OP_NONE || monitor_op == OP_OTHER) begin
      if (ring_out_data !== expected) begin
        fail($sformatf("ring word %0d of a pass-through packet changed: %h, sent %h", position, ring_out_data, expected));
      end
      if (position == 9 && monitor_id >= 0) begin
        packet_done[monitor_id] = 1'b1;
      end
    end else if (position == 7 && monitor_op == OP_READ) begin
      monitor_high = ring_out_data;
    end else if (position == 8 && monitor_op == OP_READ) begin
      if (monitor_id >= 0) begin
        packet_rdata[monitor_id] = {monitor_high, ring_out_data};
      end
    end else if (position == 9) begin
      status_word_check();
    end else if (ring_out_data !== expected) begin
      fail($sformatf("ring word %0d of packet %0d changed: %h, sent %h", position, monitor_id, ring_out_data, expected));
    end
  endtask

  task automatic status_word_check();
    logic [1:0] outcome;
    logic [3:0] reason;
    int id;
    outcome = ring_out_data[15:14];
    reason = ring_out_data[3:0];
    id = monitor_id;
    monitor_position = 99;
    if ($isunknown(ring_out_data)) begin
      fail($sformatf("status word of packet %0d unknown: %h", id, ring_out_data));
    end
    if (ring_out_data[13:4] != 10'h000) begin
      fail($sformatf("status word of packet %0d has nonzero bits [13:4]: %h", id, ring_out_data));
    end
    if (outcome == 2'b00) begin
      fail($sformatf("status of packet %0d is 00: no block took it", id));
    end
    if (outcome != REFUSED && reason != 4'd0) begin
      fail($sformatf("packet %0d: outcome %b with reason %0d", id, outcome, reason));
    end
    if (outcome == REFUSED && (reason < 4'd1 || reason > 4'd5)) begin
      fail($sformatf("packet %0d refused with reason %0d", id, reason));
    end
    if (id < 0) begin
      return;
    end
    packet_outcome[id] = outcome;
    packet_reason[id] = reason;
    if (packet_unmute[id]) begin
      unmutes_open--;
    end
    if (packet_mute[id] && outcome == ACCEPTED && unmutes_open == 0) begin
      mute_settle = 24;
    end
    if (monitor_op == OP_WRITE) begin
      packet_rdata[id] = 32'h0;
    end
    if (monitor_op == OP_READ && outcome != ACCEPTED && packet_rdata[id] != 32'h0) begin
      fail($sformatf("packet %0d: read data %h of a read that was not accepted", id, packet_rdata[id]));
    end
    if (expect_set[id]) begin
      if (outcome != expect_outcome_of[id] || reason != expect_reason_of[id]) begin
        fail($sformatf("%s: op %b address %h got outcome %b reason %0d, expected %b reason %0d", expect_text[id], packet_op[id], packet_addr[id], outcome, reason, expect_outcome_of[id], expect_reason_of[id]));
      end else if (((packet_rdata[id] ^ expect_data_of[id]) & expect_mask_of[id]) != 32'h0) begin
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", expect_text[id], packet_addr[id], packet_rdata[id], expect_data_of[id], expect_mask_of[id]));
      end
    end
    packet_done[id] = 1'b1;
  endtask

  // queues one packet, sent back to back with the packets queued before it
  task automatic ring_push(input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data, output int id);
    ring_request_t request;
    id = next_packet % MAX_PACKETS;
    next_packet++;
    packet_op[id] = op;
    packet_addr[id] = addr;
    packet_mute[id] = op == OP_WRITE && addr == ADDR_CONTROL && data[0];
    packet_unmute[id] = op == OP_WRITE && addr == ADDR_CONTROL && !data[0];
    if (packet_unmute[id]) begin
      unmutes_open++;
      muted_known = 1'b0;
      mute_settle = -1;
    end
    packet_done[id] = 1'b0;
    packet_first_edge[id] = -1;
    packet_outcome[id] = 2'b00;
    packet_reason[id] = 4'd0;
    packet_rdata[id] = 32'h0;
    expect_set[id] = 1'b0;
    request.op = op;
    request.addr = addr;
    request.data = data;
    request.id = id;
    request.words = 10;
    transmit_queue.push_back(request);
  endtask

  function automatic void expect_packet(int id, logic [1:0] outcome, logic [3:0] reason, logic [31:0] data, logic [31:0] mask, string text);
    expect_outcome_of[id] = outcome;
    expect_reason_of[id] = reason;
    expect_data_of[id] = data;
    expect_mask_of[id] = mask;
    expect_text[id] = text;
    expect_set[id] = 1'b1;
  endfunction

  task automatic ring_gap(input int cycles);
    ring_request_t request;
    request = '0;
    request.id = -1;
    request.words = cycles;
    transmit_queue.push_back(request);
  endtask

  task automatic ring_drain();
    while (!ring_idle()) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
  endtask

  task automatic wait_packet(input int id);
    int guard;
    int limit;
    guard = 0;
    limit = 60 + 10 * transmit_queue.size() + transmit_request.words;
    while (!packet_done[id]) begin
      @(negedge ring_clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("no status word came back for packet %0d (op %b, address %h)", id, packet_op[id], packet_addr[id]));
        return;
      end
    end
  endtask

  // One packet with its expected answer, waited for. The work is done by a process of its
  // own, which keeps the many call sites small.
  logic [1:0] access_op = OP_NONE;
  logic [11:0] access_addr = 12'h000;
  logic [31:0] access_data = 32'h0;
  logic [1:0] access_outcome = ACCEPTED;
  logic [3:0] access_reason = 4'd0;
  logic [31:0] access_expected = 32'h0;
  logic [31:0] access_mask = 32'h0;
  string access_text = "";
  int access_id = 0;
  bit access_pending = 1'b0;

  initial begin : access_server
    forever begin
      wait (access_pending);
      ring_push(access_op, access_addr, access_data, access_id);
      expect_packet(access_id, access_outcome, access_reason, access_expected, access_mask, access_text);
      wait_packet(access_id);
      access_pending = 1'b0;
    end
  end

  task automatic access(input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data, input logic [1:0] outcome, input logic [3:0] reason, input logic [31:0] expected, input logic [31:0] mask, input string text);
    access_op = op;
    access_addr = addr;
    access_data = data;
    access_outcome = outcome;
    access_reason = reason;
    access_expected = expected;
    access_mask = mask;
    access_text = text;
    access_pending = 1'b1;
    wait (!access_pending);
  endtask

  task automatic expect_outcome(input int id, input logic [1:0] outcome, input logic [3:0] reason, input string text);
    wait_packet(id);
    if (packet_outcome[id] != outcome || packet_reason[id] != reason) begin
      fail($sformatf("%s: op %b address %h got outcome %b reason %0d, expected %b reason %0d", text, packet_op[id], packet_addr[id], packet_outcome[id], packet_reason[id], outcome, reason));
    end
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    access(OP_WRITE, addr, data, ACCEPTED, 4'd0, 32'h0, 32'h0, "write");
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
    access(OP_READ, addr, 32'h0, ACCEPTED, 4'd0, 32'h0, 32'h0, "read");
    data = packet_rdata[access_id];
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected, input string text);
    access(OP_READ, addr, 32'h0, ACCEPTED, 4'd0, expected, 32'hffff_ffff, text);
  endtask

  task automatic refused_access(input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data, input logic [3:0] reason, input string text);
    access(op, addr, data, REFUSED, reason, 32'h0, 32'h0, text);
  endtask

  // ------------------------------------------------------------------------------------------
  // Register expectations
  // ------------------------------------------------------------------------------------------

  logic [31:0] gain_value [16];
  logic [31:0] coef_value [128];
  bit refused_flag = 1'b0;

  function automatic logic [11:0] eq_address(int section, int bus, int coefficient);
    return ADDR_EQ + 12'(32 * section + 16 * bus + coefficient);
  endfunction

  function automatic logic [31:0] register_mask(logic [11:0] addr);
    if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 16) begin
      return 32'h0003_ffff;
    end
    if (addr[3:0] == 4'd5) begin
      return 32'h0000_000f;
    end
    return 32'h0fff_ffff;
  endfunction

  task automatic reset_register_model();
    for (int index = 0; index < 16; index++) begin
      gain_value[index] = 32'h0;
    end
    for (int index = 0; index < 128; index++) begin
      coef_value[index] = (index % 16 == 0) ? 32'h0100_0000 : 32'h0;
    end
    refused_flag = 1'b0;
  endtask

  // remembers a gain or coefficient write, as it should read back
  task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
    int offset;
    if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 16) begin
      gain_value[addr - ADDR_GAIN] = data & 32'h0003_ffff;
    end else if (addr >= ADDR_EQ && addr < ADDR_EQ + 12'(32 * sections)) begin
      offset = int'(addr - ADDR_EQ);
      if (offset % 16 <= 5) begin
        coef_value[offset] = data & register_mask(addr);
      end
    end
  endtask

  task automatic check_all_settings(input string what);
    for (int index = 0; index < 16; index++) begin
      check_register(ADDR_GAIN + 12'(index), gain_value[index], what);
    end
    for (int section = 0; section < sections; section++) begin
      for (int bus = 0; bus < 2; bus++) begin
        for (int coefficient = 0; coefficient < 6; coefficient++) begin
          check_register(eq_address(section, bus, coefficient), coef_value[32 * section + 16 * bus + coefficient], what);
        end
      end
    end
  endtask

  // reads STATUS; bits outside the mask are not judged here
  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what, output int id);
    access(OP_READ, ADDR_STATUS, 32'h0, ACCEPTED, 4'd0, expected, mask | 32'hffff_ffe0, what);
    id = access_id;
  endtask

  task automatic check_status_now(input logic [31:0] expected, input string what);
    int id;
    check_status(expected, 32'h1f, what, id);
  endtask

  // ------------------------------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------------------------------

  function automatic logic [31:0] table_entry(int mode, int address);
    int scramble;
    scramble = param(P_SCRAMBLE);
    if (mode == TABLES_SCRAMBLED) begin
      return wide_table_words[address];
    end
    if (mode == TABLES_SCRAMBLED_TABLE3 && address / 256 == 3) begin
      return table_words[(address & 32'h700) | ((address ^ scramble) & 32'hff)];
    end
    return table_words[address];
  endfunction

  task automatic load_tables(input int mode);
    int first;
    int last;
    int id;
    int address;
    first = mode == TABLES_REAL_TABLE3 ? 768 : 0;
    last = mode == TABLES_REAL_TABLE3 ? 1023 : 2047;
    for (address = first; address <= last; address++) begin
      ring_push(OP_WRITE, 12'(address), table_entry(mode, address), id);
      expect_packet(id, ACCEPTED, 4'd0, 32'h0, 32'h0, "table load");
    end

    // spot reads across every table
    for (int index = 0; index < 16; index++) begin
      address = mode == TABLES_REAL_TABLE3 ? first + (index * 37 + 5) % 256 : index * 128 + (index * 37 + 5) % 128;
      ring_push(OP_READ, 12'(address), 32'h0, id);
      expect_packet(id, ACCEPTED, 4'd0, table_entry(mode, address), 32'hffff_ffff, "table read-back");
    end
    wait_packet(id);
  endtask

  // ------------------------------------------------------------------------------------------
  // Epochs: an unmuted stretch compared with the model
  // ------------------------------------------------------------------------------------------

  int epoch_first_frame [4];
  int epoch_candidate_left [4];
  int epoch_candidate_right [4];

  int status_count = 0;
  int status_packet [MAX_STATUS_CHECKS];
  int status_epoch [MAX_STATUS_CHECKS];
  int status_frame [MAX_STATUS_CHECKS];
  int status_clear [MAX_STATUS_CHECKS];
  int status_expect [MAX_STATUS_CHECKS];
  int ovl_clear_frame = 0;

  function automatic logic stream_bit(int epoch, int flags, int stream, int frame, int bus);
    int offset;
    logic [31:0] word;
    offset = epoch_param(epoch, flags ? E_FLAGS_OFFSET : E_BITS_OFFSET);
    word = expect_words[offset + stream * epoch_param(epoch, E_STREAM_WORDS) + frame / 16];
    return word[2 * (frame % 16) + bus];
  endfunction

  function automatic int first_unmuted_of(int epoch, int stream);
    return epoch_param(epoch, E_FIRST_UNMUTED) + stream / epoch_param(epoch, E_EVENT_CANDIDATES);
  endfunction

  // first launch whose edge is after the given edge
  function automatic int launch_after(int edge_number);
    int low;
    int high;
    int middle;
    low = 0;
    high = launch_count;
    while (low < high) begin
      middle = (low + high) / 2;
      if (launch_edge[middle] > edge_number) begin
        high = middle;
      end else begin
        low = middle + 1;
      end
    end
    return low;
  endfunction

  // sends the epoch's setup writes (gains, EQ, commit) and reads them back
  task automatic epoch_setup_body(input int epoch);
    int offset;
    int count;
    int id;
    logic [11:0] addr;
    logic [31:0] data;
    load_tables(epoch_param(epoch, E_TABLE_MODE));
    offset = epoch_param(epoch, E_SETUP_OFFSET);
    count = epoch_param(epoch, E_SETUP_COUNT);
    for (int index = 0; index < count; index++) begin
      addr = 12'(write_words[offset + 3 * index + 1]);
      data = write_words[offset + 3 * index + 2];
      ring_push(OP_WRITE, addr, data, id);
      expect_packet(id, ACCEPTED, 4'd0, 32'h0, 32'h0, "setup write");
      model_write(addr, data);
    end
    if (count > 0) begin
      wait_packet(id);
    end
    check_all_settings("settings read-back");
    check_register(ADDR_EQ_COMMIT, 32'h0, "EQ_COMMIT after the commit");
    ovl_clear_frame = frame_count;
    write_register(ADDR_STATUS, STATUS_OVL_LEFT | STATUS_OVL_RIGHT);
  endtask

  task automatic epoch_unmute(input int epoch);
    int frame;
    frame = epoch_param(epoch, E_UNMUTE_SEND);
    note($sformatf("epoch %0d set up, %0d frames before the unmute at frame %0d", epoch, frame - frame_count, frame));
    wait_timeline(frame, "unmute");
    silence_on = 1'b0;
    write_register(ADDR_CONTROL, 32'h0);
    ovl_clear_frame = frame;
  endtask

  task automatic epoch_mute(input int epoch);
    int frame;
    frame = epoch_param(epoch, E_MUTE_SEND);
    wait_timeline(frame, "mute");
    write_register(ADDR_CONTROL, 32'h1);
  endtask

  // sends the event writes at their frames (0: right after the previous one)
  task automatic epoch_events(input int epoch, input int first, input int last);
    int offset;
    int frame;
    offset = epoch_param(epoch, E_EVENT_OFFSET);
    for (int index = first; index <= last; index++) begin
      frame = int'(write_words[offset + 3 * index]);
      if (frame > 0) begin
        wait_timeline(frame, "event write");
      end
      write_register(12'(write_words[offset + 3 * index + 1]), write_words[offset + 3 * index + 2]);
      model_write(12'(write_words[offset + 3 * index + 1]), write_words[offset + 3 * index + 2]);
    end
  endtask

  // STATUS read whose overload bits are judged after the epoch is matched
  // The case may also state what it planned (expected_overload 0 clear, 3 both set, -1 any);
  // the model then has to agree, which guards the case itself.
  task automatic status_deferred(input int epoch, input logic [31:0] expected_other, input int expected_overload, input string what);
    int id;
    int frame;
    frame = frame_count - 1;
    check_status(expected_other, 32'h1c, what, id);
    if (status_count >= MAX_STATUS_CHECKS) begin
      fail("too many STATUS reads to judge");
      return;
    end
    status_packet[status_count] = id;
    status_epoch[status_count] = epoch;
    status_frame[status_count] = frame;
    status_clear[status_count] = ovl_clear_frame;
    status_expect[status_count] = expected_overload;
    status_count++;
  endtask

  task automatic clear_overload_flags();
    ovl_clear_frame = frame_count - 1;
    write_register(ADDR_STATUS, STATUS_OVL_LEFT | STATUS_OVL_RIGHT);
  endtask

  // Finds the unique stream and launch that match the output on one bus.
  task automatic match_bus(input int epoch, input int bus, output int stream_found, output int launch_found);
    int unmute_candidates;
    int event_candidates;
    int streams;
    int frames;
    int first_unmuted;
    int first_launch;
    int match_count;
    int best_length;
    int best_stream;
    int best_launch;
    int length;
    unmute_candidates = epoch_param(epoch, E_UNMUTE_CANDIDATES);
    event_candidates = epoch_param(epoch, E_EVENT_CANDIDATES);
    streams = unmute_candidates * event_candidates;
    frames = epoch_param(epoch, E_MATCH_FRAMES);
    match_count = 0;
    best_length = -1;
    best_stream = 0;
    best_launch = 0;
    stream_found = -1;
    launch_found = -1;
    for (int stream = 0; stream < streams; stream++) begin
      first_unmuted = epoch_param(epoch, E_FIRST_UNMUTED) + stream / event_candidates;
      first_launch = launch_after(e0_edge[first_unmuted]);
      for (int launch = first_launch; launch < first_launch + 5; launch++) begin
        if (launch + frames > launch_count) begin
          fail($sformatf("epoch %0d: only %0d launches recorded, %0d needed", epoch, launch_count, launch + frames));
          return;
        end
        length = 0;
        while (length < frames && launch_bits[launch + length][bus] == stream_bit(epoch, 0, stream, length, bus)) begin
          length++;
        end
        if (length == frames) begin
          // event candidates that give the same output are one answer
          if (!(stream_found >= 0 && stream / event_candidates == stream_found / event_candidates && launch == launch_found)) begin
            match_count++;
            stream_found = stream;
            launch_found = launch;
          end
        end else if (length > best_length) begin
          best_length = length;
          best_stream = stream;
          best_launch = launch;
        end
      end
    end
    if (match_count == 0 && $test$plusargs("dump")) begin
      for (int frame = best_length - 4; frame < best_length + 4; frame++) begin
        $display("BEST frame %0d launch %0d edge %0d model %b output %b", frame, best_launch + frame, launch_edge[best_launch + frame], stream_bit(epoch, 0, best_stream, frame, bus), launch_bits[best_launch + frame][bus]);
      end
    end
    if (match_count == 0) begin
      first_unmuted = epoch_param(epoch, E_FIRST_UNMUTED) + best_stream / event_candidates;
      fail($sformatf("epoch %0d bus %0d: no candidate matches the model; best is stream %0d (first unmuted frame %0d) at latency %0d, equal for %0d of %0d frames, first difference at frame %0d (model %b, output %b)",
                     epoch, bus, best_stream, first_unmuted, launch_edge[best_launch] - e0_edge[first_unmuted], best_length, frames,
                     first_unmuted + best_length, stream_bit(epoch, 0, best_stream, best_length, bus), launch_bits[best_launch + best_length][bus]));
    end else if (match_count == 1) begin
      note($sformatf("epoch %0d bus %0d: stream %0d matches at latency %0d", epoch, bus, stream_found, launch_edge[launch_found] - e0_edge[first_unmuted_of(epoch, stream_found)]));
    end else if (match_count > 1) begin
      fail($sformatf("epoch %0d bus %0d: %0d candidates match the output; the case cannot tell them apart", epoch, bus, match_count));
    end
  endtask

  // any overload event on a bus in frames [from, to]; -1 when the stream does not cover them
  function automatic int overload_in(int epoch, int bus, int from_frame, int to_frame);
    int stream;
    int first_unmuted;
    int index;
    stream = bus == 0 ? epoch_candidate_left[epoch] : epoch_candidate_right[epoch];
    first_unmuted = epoch_first_frame[epoch];
    for (int frame = from_frame; frame <= to_frame; frame++) begin
      index = frame - first_unmuted;
      if (index >= epoch_param(epoch, E_STREAM_FRAMES)) begin
        return -1;
      end
      if (index >= 0 && stream_bit(epoch, 1, stream, index, bus)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic judge_status_reads(input int epoch);
    int margin;
    int set_event;
    int clear_window;
    logic flag;
    margin = epoch_param(epoch, E_UNMUTE_CANDIDATES);
    for (int index = 0; index < status_count; index++) begin
      if (status_epoch[index] == epoch) begin
        for (int bus = 0; bus < 2; bus++) begin
          flag = packet_rdata[status_packet[index]][bus];
          set_event = overload_in(epoch, bus, status_clear[index] + margin, status_frame[index] - 4);
          clear_window = overload_in(epoch, bus, status_clear[index] - 2, status_frame[index] + margin + 1);
          if (status_expect[index] >= 0 && !(status_expect[index][bus] ? set_event == 1 : clear_window == 0)) begin
            fail($sformatf("case: STATUS read in frame %0d planned with OVL bit %0d = %0d, but the model does not show that", status_frame[index], bus, status_expect[index][bus]));
          end
          if (set_event == 1 && flag !== 1'b1) begin
            fail($sformatf("STATUS read in frame %0d: OVL bit %0d clear, but the model clips on that bus since the clear in frame %0d", status_frame[index], bus, status_clear[index]));
          end else if (clear_window == 0 && flag !== 1'b0) begin
            fail($sformatf("STATUS read in frame %0d: OVL bit %0d set, but the model does not clip on that bus since the clear in frame %0d", status_frame[index], bus, status_clear[index]));
          end else if (set_event != 1 && clear_window != 0) begin
            note($sformatf("STATUS read in frame %0d: OVL bit %0d not judged (clipping near the read or the clear)", status_frame[index], bus));
          end
        end
      end
    end
  endtask

  // Matches the epoch, checks the latency of every frame and the silence after the mute.
  task automatic epoch_check_body(input int epoch);
    int stream_left;
    int stream_right;
    int launch_left;
    int launch_right;
    int event_candidates;
    int first_unmuted;
    int frames;
    int latency;
    int mute_send;
    int tail_frames;
    int first_muted;
    int index;
    bit tail_ok;
    bit any_tail;
    event_candidates = epoch_param(epoch, E_EVENT_CANDIDATES);
    frames = epoch_param(epoch, E_MATCH_FRAMES);
    mute_send = epoch_param(epoch, E_MUTE_SEND);
    tail_frames = 24;
    if (mute_send > 0) begin
      wait_frame(mute_send + epoch_param(epoch, E_UNMUTE_CANDIDATES) + tail_frames + 8);
    end else begin
      wait_frame(epoch_param(epoch, E_FIRST_UNMUTED) + epoch_param(epoch, E_UNMUTE_CANDIDATES) + frames + 8);
    end
    if ($test$plusargs("dump")) begin
      for (int launch = launch_after(e0_edge[epoch_param(epoch, E_FIRST_UNMUTED)]); launch < launch_count; launch++) begin
        $display("RAW %0d %0d %0d", (launch_edge[launch] - e0_edge[0]) / 12, launch_bits[launch][0], launch_bits[launch][1]);
      end
    end
    match_bus(epoch, 0, stream_left, launch_left);
    // +left_only is a diagnosis aid: the right bus is then not judged
    if ($test$plusargs("left_only")) begin
      stream_right = stream_left;
      launch_right = launch_left;
    end else begin
      match_bus(epoch, 1, stream_right, launch_right);
    end
    if ($test$plusargs("dump") && stream_left >= 0) begin
      for (int frame = 0; frame < frames; frame++) begin
        $display("DUMP %0d %0d %0d", first_unmuted_of(epoch, stream_left) + frame, launch_bits[launch_left + frame][0], launch_bits[launch_left + frame][1]);
      end
    end
    if (stream_left >= 0 && stream_right < 0) begin
      for (int frame = 0; frame < frames; frame++) begin
        if (launch_bits[launch_left + frame][1] != stream_bit(epoch, 0, stream_left, frame, 1)) begin
          fail($sformatf("epoch %0d: at the alignment of the left bus, the right bus first differs in frame %0d (model %b, output %b)", epoch, frame, stream_bit(epoch, 0, stream_left, frame, 1), launch_bits[launch_left + frame][1]));
          break;
        end
      end
    end
    if (stream_left < 0 || stream_right < 0) begin
      return;
    end
    if (stream_left / event_candidates != stream_right / event_candidates || launch_left != launch_right) begin
      fail($sformatf("epoch %0d: the buses match different unmute frames or launches (streams %0d, %0d; launches %0d, %0d)", epoch, stream_left, stream_right, launch_left, launch_right));
      return;
    end
    if (epoch_param(epoch, E_SHARED_EVENT) != 0 && stream_left != stream_right) begin
      fail($sformatf("epoch %0d: the buses match different event frames (streams %0d, %0d)", epoch, stream_left, stream_right));
      return;
    end
    first_unmuted = epoch_param(epoch, E_FIRST_UNMUTED) + stream_left / event_candidates;
    epoch_first_frame[epoch] = first_unmuted;
    epoch_candidate_left[epoch] = stream_left;
    epoch_candidate_right[epoch] = stream_right;
    note($sformatf("epoch %0d: first unmuted frame %0d, event candidates %0d/%0d, %0d frames equal to the model", epoch, first_unmuted, stream_left % event_candidates, stream_right % event_candidates, frames));

    // latency of every frame
    for (int frame = 0; frame < frames; frame++) begin
      latency = launch_edge[launch_left + frame] - e0_edge[first_unmuted + frame];
      if (frame == 0) begin
        latency_measured = latency;
      end
      if (latency != latency_measured) begin
        fail($sformatf("latency of frame %0d is %0d, of the first unmuted frame %0d", first_unmuted + frame, latency, latency_measured));
      end
    end
    if (latency_measured != latency_expected) begin
      fail($sformatf("latency %0d cycles, the interface gives 18 + 4N = %0d", latency_measured, latency_expected));
    end

    // model output until the mute, then the silence pattern from its first bit
    if (mute_send > 0) begin
      any_tail = 1'b0;
      for (int candidate = 0; candidate < epoch_param(epoch, E_UNMUTE_CANDIDATES); candidate++) begin
        first_muted = mute_send + 1 + candidate;
        tail_ok = first_muted - first_unmuted <= epoch_param(epoch, E_STREAM_FRAMES);
        for (int frame = frames; frame < first_muted - first_unmuted && tail_ok; frame++) begin
          for (int bus = 0; bus < 2; bus++) begin
            if (launch_bits[launch_left + frame][bus] != stream_bit(epoch, 0, bus == 0 ? stream_left : stream_right, frame, bus) && (bus == 0 || !$test$plusargs("left_only"))) begin
              tail_ok = 1'b0;
            end
          end
        end
        for (int frame = 0; frame < tail_frames && tail_ok; frame++) begin
          index = launch_left + first_muted - first_unmuted + frame;
          if (launch_bits[index][0] != SILENCE[7 - frame % 8] || (launch_bits[index][1] != SILENCE[7 - frame % 8] && !$test$plusargs("left_only"))) begin
            tail_ok = 1'b0;
          end
        end
        any_tail |= tail_ok;
      end
      if (!any_tail) begin
        fail($sformatf("epoch %0d: after the mute sent in frame %0d the output is not the model followed by the silence pattern from its first bit", epoch, mute_send));
      end
    end
    judge_status_reads(epoch);
  endtask

  // The epoch tasks run in one process of their own, so that they are elaborated once.
  int epoch_request = -1;
  bit epoch_request_check = 1'b0;

  initial begin : epoch_server
    forever begin
      wait (epoch_request >= 0);
      if (epoch_request_check) begin
        epoch_check_body(epoch_request);
      end else begin
        epoch_setup_body(epoch_request);
      end
      epoch_request = -1;
    end
  end

  task automatic epoch_setup(input int epoch);
    epoch_request_check = 1'b0;
    epoch_request = epoch;
    wait (epoch_request < 0);
  endtask

  task automatic epoch_check(input int epoch);
    epoch_request_check = 1'b1;
    epoch_request = epoch;
    wait (epoch_request < 0);
  endtask

  task automatic print_figures();
    if (sync_transfers > 0) begin
      note($sformatf("synchronizer delay: %0d of %0d transfers one edge late", sync_late, sync_transfers));
    end
    if (answer_cycles > 0) begin
      note($sformatf("longest answer: %0d ring cycles after the push, word 9 needs it by 7", answer_cycles));
    end
    if (resets_with_entry > 0) begin
      note($sformatf("resets asserted with an entry waiting for its apply edge: %0d", resets_with_entry));
    end
    if (latency_measured >= 0) begin
      $display("FIGURE latency_cycles %0d", latency_measured);
    end
    $display("FIGURE eq_sections %0d", sections);
    $display("FIGURE cycles_per_frame %0d", max_spacing);
  endtask

  task automatic bench_verdict();
    print_figures();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s)", errors);
    end
    $finish;
  endtask

  // ------------------------------------------------------------------------------------------
  // Resets and bring-up
  // ------------------------------------------------------------------------------------------

  task automatic core_reset_assert();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    awaiting_lock = 1'b0;
    first_launch_edge = -1;
    silence_on = 1'b0;
  endtask

  // releases the core reset well away from a strobe, so the lock frame is known
  task automatic core_reset_release();
    @(negedge clk);
    while (stems_on && (cycles_to_e0 < 4 || cycles_to_e0 > 9)) begin
      @(negedge clk);
    end
    #1;
    rst_n = 1'b1;
    awaiting_lock = 1'b1;
    observed_launch_edge = -1;
    reset_register_model();
  endtask

  // waits at a falling clk edge until the next rising edge has the given frame phase
  task automatic wait_phase(input int phase);
    @(negedge clk);
    while ((edge_count + 1 - e0_edge[frame_count - 1] + 120) % 12 != phase) begin
      @(negedge clk);
    end
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #2;
    ring_rst_n = 1'b0;
  endtask

  // releases the ring reset; returns after the second edge, so the next word sent is the
  // first one that the ring side takes
  task automatic ring_reset_release();
    @(negedge ring_clk);
    #2;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  task automatic check_info();
    logic [31:0] info;
    read_register(ADDR_INFO, info);
    if (info[31:8] != 24'h0 || info[7:4] > 4'd1) begin
      fail($sformatf("INFO reads %h", info));
    end
    if (int'(info[3:0]) != sections) begin
      fail($sformatf("INFO gives %0d EQ sections, the case files in %s were made for %0d: run model/make_cases.py again", info[3:0], case_dir, sections));
    end
  endtask

  task automatic check_launch_phase();
    if (observed_launch_edge != first_launch_edge) begin
      fail($sformatf("first master_strobe %0d cycles after the lock strobe, expected (18 + 4N) mod 12 = %0d", observed_launch_edge - first_launch_edge + launch_phase, launch_phase));
    end
  endtask

  task automatic check_reset_values(input string what);
    check_register(ADDR_CONTROL, 32'h3, what);
    check_status_now(STATUS_LOCKED, what);
    check_register(ADDR_EQ_COMMIT, 32'h0, what);
    check_all_settings(what);
  endtask

  task automatic bring_up();
    // both resets from time 0; outputs are judged once the resets have acted
    #2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    outputs_armed = 1'b1;
    muted_known = 1'b1;
    probe_report();
    repeat (4) @(negedge ring_clk);
    ring_checks_on = 1'b1;
    core_reset_release();
    ring_reset_release();
    wait_cycles(20);
    stems_on = 1'b1;
    wait_frame(2);
    silence_start();
    check_info();
    check_launch_phase();
    check_reset_values("after reset");
  endtask

  // ------------------------------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------------------------------

  task automatic run_workload();
    epoch_setup(0);
    epoch_unmute(0);

    // register traffic while playing
    wait_timeline(run_param(0), "reads while playing");
    check_register(ADDR_CONTROL, 32'h0, "CONTROL while playing");
    status_deferred(0, STATUS_LOCKED, 0, "STATUS while playing");
    check_info();
    check_all_settings("settings while playing");
    wait_timeline(run_param(1), "late STATUS read");
    status_deferred(0, STATUS_LOCKED, 0, "STATUS late in the workload");

    epoch_mute(0);
    epoch_check(0);
    silence_start();
    check_register(ADDR_CONTROL, 32'h3, "CONTROL after the mute");
    check_status_now(STATUS_LOCKED, "STATUS after the workload");
  endtask

  task automatic run_core_reset();
    int start;
    int id;
    int reset_edge;
    int release_edge;
    logic [11:0] addr;
    epoch_setup(0);
    epoch_unmute(0);
    epoch_check(0);

    // harmless ring traffic across a core reset
    wait_timeline(run_param(0), "core reset");
    start = next_packet;
    for (int index = 0; index < 10; index++) begin
      addr = index % 2 == 0 ? ADDR_INFO : eq_address(0, 0, 1 + index % 4);
      ring_push(index % 2 == 0 ? OP_READ : OP_WRITE, addr, 32'h0012_3400 + 32'(index), id);
    end
    wait_ring_cycles(25);
    core_reset_assert();
    reset_edge = ring_edge_count;
    extra_cycles = 5;
    wait_ring_cycles(55);
    ring_drain();
    wait_ring_cycles(3);
    core_reset_release();
    release_edge = ring_edge_count;
    for (int packet = start; packet <= id; packet++) begin
      wait_packet(packet);
      if (packet_first_edge[packet] > reset_edge + 1 && packet_first_edge[packet] + 9 < release_edge) begin
        expect_outcome(packet, REFUSED, REASON_CORE_RESET, "packet during a core reset");
      end else if (packet_first_edge[packet] + 9 < reset_edge) begin
        expect_outcome(packet, ACCEPTED, 4'd0, "packet before a core reset");
      end else if (!(packet_outcome[packet] == ACCEPTED || (packet_outcome[packet] == REFUSED && packet_reason[packet] == REASON_CORE_RESET))) begin
        fail($sformatf("packet %0d across the core reset: outcome %b reason %0d", packet, packet_outcome[packet], packet_reason[packet]));
      end
    end

    // a write whose header arrives in the first ring cycle after the reset
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_push(OP_WRITE, 12'h000, table_entry(TABLES_REAL, 0), id);
    expect_outcome(id, ACCEPTED, 4'd0, "table write in the first ring cycle after a core reset");
    wait_frame(frame_count + 3);
    silence_start();
    check_launch_phase();
    check_reset_values("after a core reset");
    check_register(12'h000, table_entry(TABLES_REAL, 0), "table word written right after the core reset");

    epoch_setup(1);
    epoch_unmute(1);
    epoch_mute(1);
    epoch_check(1);
    silence_start();
  endtask

  task automatic run_ring_reset();
    int start;
    int id;
    logic [31:0] value;
    epoch_setup(0);
    epoch_unmute(0);

    // harmless traffic cut by a ring reset in the middle of a packet
    wait_timeline(run_param(0), "ring reset");
    start = next_packet;
    for (int index = 0; index < 6; index++) begin
      ring_push(index % 2 == 0 ? OP_READ : OP_WRITE, index % 2 == 0 ? ADDR_INFO : eq_address(0, 1, 1), 32'h0000_5a00 + 32'(index), id);
      if (index % 2 == 1) begin
        model_write(eq_address(0, 1, 1), 32'h0000_5a00 + 32'(index));
      end
    end
    wait_ring_cycles(34);
    ring_reset_assert();
    transmit_queue.delete();
    transmit_position = transmit_request.words;
    wait_ring_cycles(4);
    ring_reset_release();
    value = 32'h0765_4321;
    ring_push(OP_WRITE, eq_address(0, 1, 2), value, id);
    model_write(eq_address(0, 1, 2), value);
    expect_outcome(id, ACCEPTED, 4'd0, "write in the first ring cycle after a ring reset");
    for (int packet = start; packet < start + 3; packet++) begin
      expect_outcome(packet, ACCEPTED, 4'd0, "packet before the ring reset");
    end
    // the write in flight may or may not have been applied
    read_register(eq_address(0, 1, 1), value);
    if (value != 32'h0000_5a01 && value != 32'h0000_5a03) begin
      fail($sformatf("shadow coefficient reads %h after the ring reset, written 00005a01 then 00005a03", value));
    end
    model_write(eq_address(0, 1, 1), value);
    check_register(eq_address(0, 1, 2), 32'h0765_4321, "write after the ring reset");
    check_info();
    status_deferred(0, STATUS_LOCKED, 0, "STATUS after the ring reset");

    epoch_mute(0);
    epoch_check(0);
    silence_start();
  endtask

  task automatic run_unmuted_table();
    int id;
    int mute_id;
    epoch_setup(0);
    epoch_unmute(0);

    // table accesses while unmuted
    wait_timeline(run_param(0), "table access while unmuted");
    refused_access(OP_WRITE, 12'h2a5, ~table_entry(TABLES_REAL, 'h2a5), REASON_UNMUTED, "table write while unmuted");
    refused_access(OP_READ, 12'h512, 32'h0, REASON_UNMUTED, "table read while unmuted");
    status_deferred(0, STATUS_LOCKED | STATUS_REFUSED, 0, "STATUS after refused table accesses");
    write_register(ADDR_STATUS, STATUS_REFUSED);
    status_deferred(0, STATUS_LOCKED, 0, "STATUS after clearing REFUSED");

    // a table write right behind the mute is taken
    wait_timeline(epoch_param(0, E_MUTE_SEND), "mute");
    ring_push(OP_WRITE, ADDR_CONTROL, 32'h1, mute_id);
    ring_push(OP_WRITE, 12'h300, table_entry(TABLES_REAL, 'h300), id);
    expect_outcome(mute_id, ACCEPTED, 4'd0, "mute");
    expect_outcome(id, ACCEPTED, 4'd0, "table write right behind the mute");
    epoch_check(0);
    silence_start();
    check_register(12'h2a5, table_entry(TABLES_REAL, 'h2a5), "table word after a refused write");

    // reload table 3; an unmute followed at once by a table write refuses the write
    epoch_setup(1);
    wait_timeline(epoch_param(1, E_UNMUTE_SEND), "unmute");
    silence_on = 1'b0;
    ring_push(OP_WRITE, ADDR_CONTROL, 32'h0, mute_id);
    ring_push(OP_WRITE, 12'h1c3, table_entry(TABLES_REAL, 'h1c3) ^ 32'h0040_0000, id);
    ovl_clear_frame = epoch_param(1, E_UNMUTE_SEND);
    expect_outcome(mute_id, ACCEPTED, 4'd0, "unmute");
    expect_outcome(id, REFUSED, REASON_UNMUTED, "table write right behind the unmute");
    epoch_mute(1);
    epoch_check(1);
    silence_start();
    check_register(12'h1c3, table_entry(TABLES_REAL, 'h1c3), "table word after a refused write");
  endtask

  task automatic run_commit();
    epoch_setup(0);
    epoch_unmute(0);
    wait_timeline(run_param(0), "STATUS read before the commit");
    status_deferred(0, STATUS_LOCKED, 0, "STATUS before the commit");
    epoch_events(0, 0, epoch_param(0, E_EVENT_COUNT) - 1);
    check_register(ADDR_EQ_COMMIT, 32'h0, "EQ_COMMIT after a live commit");
    check_all_settings("shadow coefficients after the commit");
    wait_timeline(run_param(1), "STATUS read after the commit");
    status_deferred(0, STATUS_LOCKED, 0, "STATUS after the commit");
    epoch_mute(0);
    epoch_check(0);
    silence_start();
  endtask

  task automatic run_overload();
    epoch_setup(0);
    epoch_unmute(0);
    wait_timeline(run_param(0), "first STATUS read");
    status_deferred(0, STATUS_LOCKED, 3, "STATUS during overload");
    wait_timeline(run_param(1), "flag clear during overload");
    clear_overload_flags();
    wait_timeline(run_param(2), "STATUS read after the clear");
    status_deferred(0, STATUS_LOCKED, 3, "STATUS after a clear during overload");
    epoch_events(0, 0, epoch_param(0, E_EVENT_COUNT) - 1);
    wait_timeline(run_param(3), "flag clear after the gains are reduced");
    clear_overload_flags();
    wait_timeline(run_param(4), "STATUS read after the gains are reduced");
    status_deferred(0, STATUS_LOCKED, 0, "STATUS after the gains are reduced");
    wait_timeline(run_param(5), "last STATUS read");
    status_deferred(0, STATUS_LOCKED, 0, "STATUS long after the gains are reduced");
    epoch_mute(0);
    epoch_check(0);
    silence_start();

    // muted frames raise no overload, whatever the gains
    for (int index = 0; index < 16; index++) begin
      write_register(ADDR_GAIN + 12'(index), 32'h0001_ffff);
    end
    write_register(ADDR_STATUS, STATUS_OVL_LEFT | STATUS_OVL_RIGHT);
    wait_frame(frame_count + 20);
    check_status_now(STATUS_LOCKED, "STATUS while muted with high gains");
  endtask

  task automatic strobe_fault(input int kind, input int frame, input string what);
    wait_timeline(frame - 2, what);
    fault_frame = frame;
    fault_kind = kind;
    wait_frame(frame + 2);
    fault_kind = FAULT_NONE;
    fault_frame = -1;
    status_deferred(0, STATUS_LOCKED | STATUS_FRAME_ERR, -1, {"STATUS after a ", what});
    write_register(ADDR_STATUS, STATUS_FRAME_ERR);
    status_deferred(0, STATUS_LOCKED, -1, {"STATUS after clearing FRAME_ERR, ", what});
  endtask

  task automatic run_framing();
    epoch_setup(0);
    epoch_unmute(0);
    wait_timeline(run_param(0) - 8, "STATUS read before the strobe faults");
    status_deferred(0, STATUS_LOCKED, -1, "STATUS before the strobe faults");
    strobe_fault(FAULT_LATE, run_param(0), "late strobe");
    strobe_fault(FAULT_EARLY, run_param(1), "early strobe");
    strobe_fault(FAULT_MISSING, run_param(2), "missing strobe");
    epoch_mute(0);
    epoch_check(0);
    silence_start();
  endtask

  // ------------------------------------------------------------------------------------------
  // Lock frame
  // ------------------------------------------------------------------------------------------

  localparam logic [31:0] LOCK_GAIN = 32'h0001_0000;
  localparam logic [11:0] LOCK_TABLE_ADDR = 12'h055;

  logic [31:0] lock_params [PARAM_WORDS];

  // both resets, the stems held back; returns the edge count at the core reset release
  task automatic lock_frame_resets(output int release_edge);
    ring_drain();
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    awaiting_lock = 1'b0;
    first_launch_edge = -1;
    silence_on = 1'b0;
    stems_on = 1'b0;
    ring_reset_assert();
    wait_ring_cycles(3);
    core_reset_release();
    release_edge = edge_count;
    ring_reset_release();
  endtask

  // stem 0 to the left bus and stem 1 to the right, MUTE cleared
  task automatic lock_frame_settings();
    write_register(ADDR_GAIN + 0, LOCK_GAIN);
    model_write(ADDR_GAIN + 0, LOCK_GAIN);
    write_register(ADDR_GAIN + 3, LOCK_GAIN);
    model_write(ADDR_GAIN + 3, LOCK_GAIN);
    check_register(ADDR_GAIN + 0, LOCK_GAIN, "gain of stem 0 left before the lock");
    check_register(ADDR_GAIN + 3, LOCK_GAIN, "gain of stem 1 right before the lock");
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL, 32'h2, "CONTROL with MUTE cleared before the lock");
  endtask

  // launches from E(18 + 4N) of the lock frame on, against the model started at that frame
  task automatic lock_frame_compare(input int lock, input int frames, input string what);
    int launch;
    logic [1:0] expected;
    wait_frame(lock + frames + 3);
    check_launch_phase();
    launch = launch_after(e0_edge[lock] + latency_expected - 1);
    if (launch + frames > launch_count || launch_edge[launch] != e0_edge[lock] + latency_expected) begin
      fail($sformatf("%s: no launch at its edge E%0d", what, latency_expected));
      return;
    end
    latency_measured = latency_expected;
    for (int frame = 0; frame < frames; frame++) begin
      expected = expect_words[frame / 16][2 * (frame % 16) +: 2];
      if (launch_bits[launch + frame] !== expected) begin
        fail($sformatf("%s: frame %0d from the lock launched master_bit %b, the model started at the lock frame gives %b",
                       what, frame, launch_bits[launch + frame], expected));
        break;
      end
    end
    note($sformatf("%s: %0d frames compared from the lock on both buses", what, frames));
  endtask

  // A table access waiting for an apply edge of the count before the lock (edges 7, 19,
  // 31 ... after the core reset release), with the first strobe strobe_delay edges after it.
  // With the strobe at that edge (0) the access must go on waiting until E4 of the unmuted
  // lock frame and be refused there (reason 3). With the strobe one edge later (1) the count
  // applies it at its own edge, before the lock and while MUTED reads 1, so it must be
  // accepted; a count that runs one or more edges late instead meets the lock edge, where
  // nothing is applied, and refuses it in the lock frame. With every stem at -1 the datapath
  // reads only entry 0, so the output is the lock_frame stream either way.
  task automatic lock_frame_waiting_access(input logic [1:0] op, input int frames, input int strobe_delay);
    string what;
    string lock_text;
    logic [31:0] written;
    logic [1:0] outcome;
    logic [3:0] reason;
    logic [31:0] loaded;
    logic [31:0] value;
    int word;
    int release_edge;
    int clk_edge;
    int ring_edge;
    int apply_edge;
    int arrival_edge;
    int candidate;
    int id;
    int lock;
    real clk_rise;
    real ring_rise;
    real apply_ns;
    real arrival_ns;
    real lead;
    what = op == OP_WRITE ? "table write" : "table read";
    word = op == OP_WRITE ? 2 : 0;
    loaded = table_entry(TABLES_REAL, int'(LOCK_TABLE_ADDR));
    written = loaded + 32'h5000_0000;
    lock_text = strobe_delay == 0 ? "the lock edge" : $sformatf("an apply edge %0d clk edges before the lock edge", strobe_delay);
    outcome = strobe_delay == 0 ? REFUSED : ACCEPTED;
    reason = strobe_delay == 0 ? REASON_UNMUTED : 4'd0;

    lock_frame_resets(release_edge);
    lock_frame_settings();

    // apply edge and ring edge
    // The entry arrives 5 to 10 cycles before the apply edge, so it is valid there and
    // missed the one before. The plan keeps a fifth of a cycle inside those bounds, since
    // the simulator rounds each half period of clk to the picosecond.
    @(negedge clk);
    clk_edge = edge_count;
    clk_rise = last_clk_rise;
    @(negedge ring_clk);
    ring_edge = ring_edge_count;
    ring_rise = last_ring_rise;
    apply_edge = release_edge + 7;
    while (apply_edge <= clk_edge) begin
      apply_edge += 12;
    end
    arrival_edge = -1;
    for (int attempt = 0; attempt < 24 && arrival_edge < 0; attempt++) begin
      apply_ns = clk_rise + real'(apply_edge - clk_edge) * clk_period_ns;
      candidate = ring_edge + int'($ceil((apply_ns - 9.8 * clk_period_ns - ring_rise) / ring_period_ns));
      if (candidate - word > ring_edge + 2 && ring_rise + real'(candidate - ring_edge) * ring_period_ns <= apply_ns - 5.2 * clk_period_ns) begin
        arrival_edge = candidate;
      end else begin
        apply_edge += 12;
      end
    end
    if (arrival_edge < 0) begin
      fail($sformatf("%s before the lock: no ring edge falls 5 to 10 cycles before an apply edge", what));
      return;
    end

    // packet whose entry arrives at the planned ring edge
    while (ring_edge_count < arrival_edge - word - 2) begin
      @(negedge ring_clk);
    end
    #1;
    ring_push(op, LOCK_TABLE_ADDR, op == OP_WRITE ? written : 32'h0, id);
    expect_packet(id, outcome, reason, outcome == ACCEPTED && op == OP_READ ? loaded : 32'h0,
                  outcome == ACCEPTED && op == OP_READ ? 32'hffff_ffff : 32'h0, {what, " waiting at ", lock_text});
    wait_word_edge(id, word);
    arrival_ns = last_ring_rise;
    if (packet_first_edge[id] + word != arrival_edge) begin
      fail($sformatf("%s before the lock: word %0d taken at ring edge %0d, planned for %0d", what, word, packet_first_edge[id] + word, arrival_edge));
    end

    // first strobe at the apply edge, or strobe_delay edges after it
    do begin
      @(negedge clk);
    end while (edge_count < apply_edge + strobe_delay - 3);
    #1;
    lock = frame_count;
    cycles_to_e0 = 1;
    stems_on = 1'b1;
    while (edge_count < apply_edge) begin
      @(negedge clk);
    end
    apply_ns = last_clk_rise;
    lead = (apply_ns - arrival_ns) / clk_period_ns;
    while (edge_count < apply_edge + strobe_delay) begin
      @(negedge clk);
    end
    if (frame_count != lock + 1 || e0_edge[lock] != apply_edge + strobe_delay) begin
      fail($sformatf("%s before the lock: the lock strobe missed edge %0d, %0d after the apply edge %0d of the count",
                     what, apply_edge + strobe_delay, strobe_delay, apply_edge));
    end
    if (lead < 5.0 || lead > 10.0) begin
      fail($sformatf("%s before the lock: its entry arrived %.2f cycles before the apply edge, not 5 to 10", what, lead));
    end
    note($sformatf("%s: entry taken %.2f cycles before edge %0d of the count, one of its apply edges, with the lock strobe %0d edges after it",
                   what, lead, apply_edge - release_edge, strobe_delay));

    lock_frame_compare(lock, frames, $sformatf("lock frame %0d with a %s waiting at %s", lock, what, lock_text));

    // outcome and STATUS
    wait_packet(id);
    if (outcome == REFUSED) begin
      refused_flag = 1'b1;
      check_status_now(STATUS_LOCKED | STATUS_REFUSED, {"STATUS after the ", what, " refused in the lock frame"});
    end else begin
      check_status_now(STATUS_LOCKED, {"STATUS after the ", what, " applied before the lock"});
    end

    // The word can be read back only while muted. It must hold the written word after an
    // accepted write and the loaded word otherwise, and the loaded word is written back
    // where it differs, so nothing after this depends on the outcome.
    write_register(ADDR_CONTROL, 32'h1);
    wait (muted_known);
    check_register(ADDR_CONTROL, 32'h3, "CONTROL after the mute");
    read_register(LOCK_TABLE_ADDR, value);
    if (value !== (outcome == ACCEPTED && op == OP_WRITE ? written : loaded)) begin
      fail($sformatf("table word %h reads %h after the %s waiting at %s, %h was loaded%s", LOCK_TABLE_ADDR, value, what,
                     lock_text, loaded, op == OP_WRITE ? $sformatf(" and %h written", written) : ""));
    end
    if (value !== loaded) begin
      write_register(LOCK_TABLE_ADDR, loaded);
      check_register(LOCK_TABLE_ADDR, loaded, "table word written back");
    end
  endtask

  // MUTE is cleared before the lock, so the lock frame itself is the first unmuted frame
  // and both buses must follow the model from it, with no candidate frames. The run reads
  // its own case folder, so it can also follow another run.
  task automatic run_lock_frame();
    string folder;
    int frames;
    int lock;
    int release_edge;
    folder = {cases_root, "lock_frame/"};
    $readmemh({folder, "params.hex"}, lock_params);
    if (lock_params[P_MAGIC] != CASE_MAGIC || int'(lock_params[P_SECTIONS]) != sections) begin
      fail($sformatf("no case files for lock_frame with %0d EQ sections in %s", sections, folder));
      return;
    end
    frames = int'(lock_params[P_RUN]);
    $readmemh({folder, "expect.hex"}, expect_words);
    for (int index = 0; index < STEM_WORDS; index++) begin
      stem_words[index] = 32'h0;
    end

    lock_frame_resets(release_edge);
    load_tables(TABLES_REAL);
    lock_frame_settings();

    // every stem at -1 from the lock frame on
    lock = frame_count;
    stems_on = 1'b1;
    lock_frame_compare(lock, frames, $sformatf("lock frame %0d", lock));
    write_register(ADDR_CONTROL, 32'h1);

    // a table write, then a table read, waiting at the lock edge; then a table write waiting
    // at an apply edge one edge before the lock edge; the SRAM keeps the tables
    lock_frame_waiting_access(OP_WRITE, frames, 0);
    lock_frame_waiting_access(OP_READ, frames, 0);
    lock_frame_waiting_access(OP_WRITE, frames, 1);
  endtask

  bit lock_frame_request = 1'b0;

  initial begin : lock_frame_server
    wait (lock_frame_request);
    run_lock_frame();
    lock_frame_request = 1'b0;
  end

  // ------------------------------------------------------------------------------------------
  // Resets between clock edges
  // ------------------------------------------------------------------------------------------

  realtime last_clk_rise = 0.0;
  realtime last_ring_rise = 0.0;

  always @(posedge clk) begin
    last_clk_rise = $realtime;
  end

  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
  end

  function automatic real edge_distance(real time_ns, real last_rise, real half_period);
    real phase;
    phase = (time_ns - last_rise) - half_period * $floor((time_ns - last_rise) / half_period);
    return phase < half_period - phase ? phase : half_period - phase;
  endfunction

  // Asserts rst_n (core) or ring_rst_n at the given time, moved on by 0.5 ns while it lies
  // within 0.3 ns of an edge of either clock.
  task automatic reset_at(input bit core, input real time_ns);
    while (edge_distance(time_ns, last_clk_rise, clk_period_ns / 2.0) < 0.3
           || edge_distance(time_ns, last_ring_rise, ring_period_ns / 2.0) < 0.3) begin
      time_ns += 0.5;
    end
    #(time_ns - $realtime);
    if (core) begin
      rst_n = 1'b0;
      awaiting_lock = 1'b0;
      first_launch_edge = -1;
      silence_on = 1'b0;
    end else begin
      ring_rst_n = 1'b0;
      transmit_queue.delete();
      transmit_position = transmit_request.words;
    end
  endtask

  task automatic reset_recover(input bit core);
    if (core) begin
      wait_ring_cycles(4);
      core_reset_release();
      wait_frame(frame_count + 6);
      silence_start();
      check_launch_phase();
    end else begin
      wait_ring_cycles(3);
      ring_reset_release();
      wait_ring_cycles(2);
      wait_frame(frame_count + 4);
    end
  endtask

  // returns just after the rising ring edge that takes the given word of the packet
  task automatic wait_word_edge(input int id, input int word);
    do begin
      @(posedge ring_clk);
    end while (!(transmit_request.id == id && transmit_position > word));
    #0.05;
  endtask

  // A gain write is pushed at word 2 and waits for the apply edge E4 once cmd_valid has
  // risen, which is at most four clk edges after the push. A reset is asserted in that wait,
  // at an offset after a clk edge (ring reset) or after a ring edge (core reset). A ring
  // reset goes into the first clk cycle of the wait, or with late into the cycle that ends
  // at the apply edge. An attempt whose wait is too short is let through and made again.
  task automatic reset_with_entry(input bit core, input real offset, input bit late, input int gain);
    logic [11:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int id;
    int phase;
    int waiting;
    real time_ns;
    real apply_ns;
    addr = ADDR_GAIN + 12'(gain);
    for (int attempt = 0; attempt < 12; attempt++) begin
      old_value = gain_value[gain];
      new_value = ~old_value & 32'h0003_ffff;
      ring_push(OP_WRITE, addr, new_value, id);
      wait_word_edge(id, 2);
      repeat (4) @(posedge clk);
      #0.05;
      phase = (edge_count - e0_edge[frame_count - 1] + 120) % 12;
      apply_ns = last_clk_rise + clk_period_ns * ((4 - phase + 12) % 12);
      if (core) begin
        time_ns = last_ring_rise + offset;
        if (time_ns < $realtime) begin
          time_ns += ring_period_ns;
        end
      end else begin
        time_ns = (late ? apply_ns - clk_period_ns : last_clk_rise) + offset;
      end
      if (phase != 4 && time_ns < apply_ns - 0.5) begin
        waiting = resets_with_entry;
        reset_at(core, time_ns);
        #0.05;
        if (probe_edges > 0 && resets_with_entry == waiting) begin
          fail($sformatf("reset %.1f ns after an edge found no entry waiting (phase %0d)", offset, phase));
        end
        if (core) begin
          expect_outcome(id, REFUSED, REASON_CORE_RESET, $sformatf("write waiting for its apply edge at a core reset %.1f ns after a ring edge", offset));
          reset_recover(core);
          check_register(addr, 32'h0, "gain after a core reset with the write waiting");
        end else begin
          reset_recover(core);
          read_register(addr, value);
          if (value !== old_value && value !== new_value) begin
            fail($sformatf("ring reset %.1f ns after a clk edge with a write waiting: register %h reads %h, old %h, new %h",
                           offset, addr, value, old_value, new_value));
          end
          model_write(addr, value);
        end
        return;
      end
      expect_outcome(id, ACCEPTED, 4'd0, "gain write let through");
      model_write(addr, new_value);
    end
    fail($sformatf("no write found waiting long enough for a reset %.1f ns after an edge", offset));
  endtask

  // A reset in the ring cycle that sends word 9 of an answered write (earlier 0), or that
  // many ring cycles before it. A core reset in that cycle leaves the core's answer, an
  // earlier one refuses the write with reason 1. After a ring reset the write stays applied.
  task automatic reset_at_status(input bit core, input real offset, input int earlier, input int gain);
    logic [11:0] addr;
    logic [31:0] new_value;
    int id;
    addr = ADDR_GAIN + 12'(gain);
    new_value = ~gain_value[gain] & 32'h0003_ffff;
    ring_push(OP_WRITE, addr, new_value, id);
    wait_word_edge(id, 8 - earlier);
    reset_at(core, last_ring_rise + offset);
    if (core) begin
      if (earlier == 0) begin
        expect_outcome(id, ACCEPTED, 4'd0, $sformatf("a core reset %.1f ns into the ring cycle that sends word 9", offset));
      end else begin
        expect_outcome(id, REFUSED, REASON_CORE_RESET, $sformatf("a core reset %.1f ns into the ring cycle before word 9", offset));
      end
      reset_recover(core);
      check_register(addr, 32'h0, "gain after a core reset at the status word");
    end else begin
      reset_recover(core);
      model_write(addr, new_value);
      check_register(addr, new_value, $sformatf("answered write after a ring reset %.1f ns into the ring cycle of word 9", offset));
    end
  endtask

  // a core reset taken at one frame phase, and register traffic before the next lock
  task automatic unlocked_window(input int phase);
    wait_phase(phase);
    #1;
    rst_n = 1'b0;
    awaiting_lock = 1'b0;
    first_launch_edge = -1;
    silence_on = 1'b0;
    stems_on = 1'b0;
    wait_ring_cycles(3);
    core_reset_release();
    wait_ring_cycles(4);
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL, 32'h2, "CONTROL unmuted before the lock");
    write_register(ADDR_CONTROL, 32'h1);
    check_status_now(32'h0, "STATUS before the lock");
    wait_ring_cycles(10);
    stems_on = 1'b1;
    wait_frame(frame_count + 4);
    silence_start();
    check_launch_phase();
    check_status_now(STATUS_LOCKED, "STATUS after the lock");
  endtask

  task automatic run_ring_rate();
    int start;
    int id;
    int position;
    int flight_words [4] = '{3, 6, 8, 9};
    real clk_offsets [4] = '{0.9, 2.6, 4.3, 6.1};
    real ring_offsets [4] = '{3.1, 11.7, 24.3, 33.9};
    real status_ring_offsets [3] = '{5.3, 17.9, 29.6};
    logic [31:0] value;
    logic [31:0] old_value [10];
    logic [31:0] new_value [10];
    logic [11:0] addr;

    // back-to-back writes and reads at the full ring rate
    start = next_packet;
    for (int index = 0; index < 16; index++) begin
      value = {index[3:0], 4'h5, index[3:0], 4'ha, 16'h3c96} ^ 32'(index * 32'h0001_0123);
      ring_push(OP_WRITE, ADDR_GAIN + 12'(index), value, id);
      model_write(ADDR_GAIN + 12'(index), value);
    end
    for (int section = 0; section < sections; section++) begin
      for (int coefficient = 0; coefficient < 6; coefficient++) begin
        value = 32'h0abc_0000 + 32'(section * 256 + coefficient * 16);
        ring_push(OP_WRITE, eq_address(section, 1, coefficient), value, id);
        model_write(eq_address(section, 1, coefficient), value);
      end
    end
    for (int index = 0; index < 16; index++) begin
      ring_push(OP_READ, ADDR_GAIN + 12'(index), 32'h0, id);
    end
    wait_packet(id);
    for (int packet = start; packet <= id; packet++) begin
      expect_outcome(packet, ACCEPTED, 4'd0, "back-to-back packet");
      if (packet_op[packet] == OP_READ && packet_rdata[packet] !== gain_value[packet_addr[packet] - ADDR_GAIN]) begin
        fail($sformatf("back-to-back read of %h gives %h, expected %h", packet_addr[packet], packet_rdata[packet], gain_value[packet_addr[packet] - ADDR_GAIN]));
      end
    end
    check_all_settings("after back-to-back writes");

    // full FIFO with the core clock stopped
    ring_drain();
    @(negedge clk);
    clk_enable = 1'b0;
    wait_ring_cycles(3);
    start = next_packet;
    ring_push(OP_WRITE, ADDR_GAIN + 0, 32'h0001_1111, id);
    ring_push(OP_WRITE, ADDR_GAIN + 1, 32'h0002_2222, id);
    ring_push(OP_WRITE, ADDR_INFO, 32'h0000_0007, id);
    ring_push(OP_WRITE, ADDR_GAIN + 0, 32'h0003_3333, id);
    ring_push(OP_WRITE, ADDR_GAIN + 2, 32'h0000_4444, id);
    ring_push(OP_READ, ADDR_GAIN + 3, 32'h0, id);
    for (int packet = start; packet < start + 4; packet++) begin
      expect_outcome(packet, QUEUED, 4'd0, "write while the core clock is stopped");
    end
    expect_outcome(start + 4, REFUSED, REASON_FIFO_FULL, "write to a full FIFO");
    expect_outcome(start + 5, REFUSED, REASON_FIFO_FULL, "read with a full FIFO");
    wait_ring_cycles(20);
    clk_enable = 1'b1;
    wait_frame(frame_count + 8);
    gain_value[0] = 32'h0003_3333;
    gain_value[1] = 32'h0002_2222;
    check_register(ADDR_GAIN + 0, 32'h0003_3333, "queued writes applied in order");
    check_register(ADDR_GAIN + 1, 32'h0002_2222, "queued write applied");
    check_register(ADDR_GAIN + 2, gain_value[2], "write refused by a full FIFO");
    check_status_now(STATUS_LOCKED | STATUS_REFUSED, "STATUS after a queued write was refused");
    write_register(ADDR_STATUS, STATUS_REFUSED);
    check_status_now(STATUS_LOCKED, "STATUS after clearing REFUSED");

    // a ring reset at every word of a write packet
    for (int position = 0; position < 10; position++) begin
      addr = eq_address(0, position / 5, position % 5);
      old_value[position] = 32'h0a5a_0000 + 32'(position * 32'h0001_0101);
      new_value[position] = 32'h05a5_ffff - 32'(position * 32'h0002_0202);
      write_register(addr, old_value[position]);
    end
    for (int position = 0; position < 10; position++) begin
      addr = eq_address(0, position / 5, position % 5);
      ring_push(OP_WRITE, addr, new_value[position], id);
      transmit_queue[transmit_queue.size() - 1].words = position;
      while (!ring_idle()) begin
        @(posedge ring_clk);
      end
      @(negedge ring_clk);
      #2;
      ring_rst_n = 1'b0;
      wait_ring_cycles(3);
      ring_reset_release();
      wait_ring_cycles(2);
      wait_frame(frame_count + 4);
      read_register(addr, value);
      if (position <= 2 ? value !== old_value[position] : (value !== old_value[position] && value !== new_value[position])) begin
        fail($sformatf("ring reset at word %0d of a write: register %h reads %h, old %h, new %h", position, addr, value, old_value[position], new_value[position]));
      end
      model_write(addr, value);
    end

    // a core reset with a write in flight, 3 ns after the ring edge that drives word 3, 6, 8 or 9
    // The ring side takes the reset at its next rising edge. Word 9 leaves at that edge, so
    // a reset in its own ring cycle still sends the core's answer.
    foreach (flight_words[index]) begin
      position = flight_words[index];
      ring_push(OP_WRITE, ADDR_GAIN + 12'(position), 32'h0000_7777 + 32'(position), id);
      while (!(transmit_request.id == id && transmit_position >= position)) begin
        @(posedge ring_clk);
      end
      @(negedge ring_clk);
      #3;
      rst_n = 1'b0;
      awaiting_lock = 1'b0;
      first_launch_edge = -1;
      silence_on = 1'b0;
      if (position == 9) begin
        expect_outcome(id, ACCEPTED, 4'd0, "write in flight at a core reset in the ring cycle of word 9");
      end else begin
        expect_outcome(id, REFUSED, REASON_CORE_RESET, $sformatf("write in flight at a core reset at word %0d", position));
      end
      wait_ring_cycles(4);
      core_reset_release();
      wait_frame(frame_count + 6);
      silence_start();
      check_launch_phase();
      check_register(ADDR_GAIN + 12'(position), 32'h0, "write in flight at a core reset");
    end
    check_reset_values("after the core resets");

    // core resets at the mute phase and at the launch phase, the stems held back
    // Before lock there is no frame edge, so neither a mute change nor a launch may
    // happen, whatever phase the frame timer was at when the reset came.
    unlocked_window(0);
    unlocked_window(launch_phase % 12);
    check_reset_values("after locks with register traffic before them");

    // resets between clock edges, with an entry waiting for its apply edge and with the
    // status word of an answered write on its way out
    foreach (clk_offsets[index]) begin
      reset_with_entry(1'b0, clk_offsets[index], index >= 2, 4 + index);
    end
    foreach (ring_offsets[index]) begin
      reset_with_entry(1'b1, ring_offsets[index], 1'b0, 8 + index);
    end
    foreach (ring_offsets[index]) begin
      reset_at_status(1'b1, ring_offsets[index], 0, 4 + index);
    end
    reset_at_status(1'b1, ring_offsets[1], 1, 8);
    reset_at_status(1'b1, ring_offsets[3], 1, 9);
    foreach (status_ring_offsets[index]) begin
      reset_at_status(1'b0, status_ring_offsets[index], 0, 12 + index);
    end
    check_all_settings("after the resets between clock edges");
  endtask

  // randomized register traffic while muted
  logic [31:0] random_state = 32'h2545_f491;
  logic [31:0] table_written [int];

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic run_registers();
    int seed;
    int id;
    int burst;
    int kind;
    logic [31:0] value;
    logic [11:0] addr;
    logic [1:0] op;
    logic [31:0] mask;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ 32'(seed * 32'h9e37_79b9);

    // fixed refusals
    refused_access(OP_WRITE, ADDR_INFO, 32'h0, REASON_READ_ONLY, "write to INFO");
    check_status_now(STATUS_LOCKED | STATUS_REFUSED, "STATUS after a refused write");
    write_register(ADDR_STATUS, 32'hffff_fff7);
    check_status_now(STATUS_LOCKED | STATUS_REFUSED, "STATUS after writing 0 to REFUSED");
    write_register(ADDR_STATUS, STATUS_REFUSED);
    check_status_now(STATUS_LOCKED, "STATUS after clearing REFUSED");
    for (int index = 0; index < 16; index++) begin
      refused_access(index % 2 ? OP_WRITE : OP_READ, ADDR_XFADE_TARGET + 12'(index), 32'h1, REASON_UNMAPPED, "crossfade target");
      refused_access(index % 2 ? OP_READ : OP_WRITE, ADDR_XFADE_STEP + 12'(index), 32'h1, REASON_UNMAPPED, "crossfade step");
    end
    refused_access(OP_READ, ADDR_EQ + 12'(32 * sections), 32'h0, REASON_UNMAPPED, "EQ section beyond N");
    for (int coefficient = 6; coefficient < 16; coefficient++) begin
      refused_access(OP_WRITE, eq_address(coefficient % sections, coefficient % 2, coefficient), 32'h1, REASON_UNMAPPED, "EQ coefficient 6-15");
    end
    write_register(ADDR_STATUS, STATUS_REFUSED);
    refused_flag = 1'b0;

    // random bursts
    for (int round = 0; round < 120; round++) begin
      burst = 1 + int'(random_word() % 4);
      for (int slot = 0; slot < burst; slot++) begin
        kind = int'(random_word() % 12);
        value = random_word();
        op = random_word() % 2 == 0 ? OP_READ : OP_WRITE;
        case (kind)
          0, 1: addr = ADDR_GAIN + 12'(random_word() % 16);
          2, 3: addr = eq_address(int'(random_word() % sections), int'(random_word() % 2), int'(random_word() % 6));
          4, 5: addr = 12'(random_word() % 2048);
          6: begin
            case (random_word() % 6)
              0: addr = 12'h804 + 12'(random_word() % 12);
              1: addr = 12'h820 + 12'(random_word() % 32);
              2: addr = 12'h840 + 12'(random_word() % 192);
              3: addr = eq_address(int'(random_word() % sections), int'(random_word() % 2), 6 + int'(random_word() % 10));
              4: addr = ADDR_EQ + 12'(32 * sections) + 12'(random_word() % (12'h700 - 32 * sections));
              default: addr = 12'h808;
            endcase
          end
          7: addr = ADDR_INFO;
          8: addr = ADDR_STATUS;
          9: addr = ADDR_CONTROL;
          10: addr = ADDR_EQ_COMMIT;
          default: begin
            addr = 12'(random_word());
            op = random_word() % 2 == 0 ? OP_NONE : OP_OTHER;
          end
        endcase
        if (kind == 9 && op == OP_WRITE) begin
          value[0] = 1'b1;
        end
        if (random_word() % 4 == 0) begin
          ring_gap(1 + int'(random_word() % 3));
        end
        ring_push(op, addr, value, id);

        // expected answer, in FIFO order
        if (op == OP_NONE || op == OP_OTHER) begin
          continue;
        end
        if (kind == 6) begin
          expect_packet(id, REFUSED, REASON_UNMAPPED, 32'h0, 32'h0, "random traffic, unmapped address");
          refused_flag = 1'b1;
        end else if (kind == 7 && op == OP_WRITE) begin
          expect_packet(id, REFUSED, REASON_READ_ONLY, 32'h0, 32'h0, "random traffic, write to INFO");
          refused_flag = 1'b1;
        end else if (op == OP_WRITE) begin
          expect_packet(id, ACCEPTED, 4'd0, 32'h0, 32'h0, "random traffic, write");
          if (kind <= 3) begin
            model_write(addr, value);
          end else if (kind <= 5) begin
            table_written[int'(addr)] = value;
          end else if (kind == 8 && value[3]) begin
            refused_flag = 1'b0;
          end
        end else begin
          mask = 32'hffff_ffff;
          case (kind)
            0, 1: value = gain_value[addr - ADDR_GAIN];
            2, 3: value = coef_value[int'(addr - ADDR_EQ)];
            4, 5: begin
              if (table_written.exists(int'(addr))) begin
                value = table_written[int'(addr)];
              end else begin
                mask = 32'h0;
              end
            end
            7: value = 32'(sections);
            8: value = STATUS_LOCKED | (refused_flag ? STATUS_REFUSED : 32'h0);
            9: value = 32'h3;
            default: value = 32'h0;
          endcase
          expect_packet(id, ACCEPTED, 4'd0, value, mask, "random traffic, read");
        end
      end
      wait_packet(id);
    end
    check_all_settings("after random traffic");
  endtask

  // every run in a process of its own, which keeps each one small to compile
  bit run_started = 1'b0;
  bit run_finished = 1'b0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "unmuted_table") begin
      run_unmuted_table();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ring_rate") begin
      run_ring_rate();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "commit") begin
      run_commit();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "overload") begin
      run_overload();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "framing") begin
      run_framing();
      run_finished = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_finished = 1'b1;
    end
  end

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("cases=%s", cases_root)) begin
      cases_root = "tests/cases/";
    end
    if (cases_root.len() > 0 && cases_root[cases_root.len() - 1] != "/") begin
      cases_root = {cases_root, "/"};
    end
    case_dir = {cases_root, test_name, "/"};
    for (int index = 0; index < PARAM_WORDS; index++) begin
      params[index] = 32'h0;
    end
    $readmemh({case_dir, "params.hex"}, params);
    $readmemh({cases_root, "common/stems.hex"}, stem_words);
    $readmemh({cases_root, "common/tables.hex"}, table_words);
    $readmemh({cases_root, "common/tables_wide.hex"}, wide_table_words);
    if (param(P_MAGIC) != int'(CASE_MAGIC)) begin
      $display("BENCH FAIL: no case files for test %s in %s", test_name, case_dir);
      $finish;
    end
    if (param(P_EPOCHS) > 0) begin
      $readmemh({case_dir, "expect.hex"}, expect_words);
      $readmemh({case_dir, "writes.hex"}, write_words);
    end
    sections = param(P_SECTIONS);
    stem_frames = param(P_STEM_FRAMES);
    latency_expected = 18 + 4 * sections;
    launch_phase = latency_expected % 12 == 0 ? 12 : latency_expected % 12;
    reset_register_model();
    note($sformatf("test %s, clk %.4f ns, ring_clk %.1f ns, %0d EQ sections", test_name, clk_period_ns, ring_period_ns, sections));

    // lock_frame is started here rather than from the list below, which each revision's
    // patch rewrites
    if (test_name == "lock_frame") begin
      bring_up();
      lock_frame_request = 1'b1;
      wait (!lock_frame_request);
      bench_verdict();
    end

    bring_up();
    case (test_name)
      "workload", "core_reset", "ring_reset", "unmuted_table", "ring_rate", "commit", "overload", "framing", "registers": begin
        run_started = 1'b1;
        wait (run_finished);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    print_figures();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s)", errors);
    end
    $finish;
  end

endmodule
