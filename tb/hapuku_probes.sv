`timescale 1ns/1ps

// White-box probes of hapuku_tb, bound into the design

package probe_random;

  // per-instance stream from +sync_jitter=SEED, 0 without it
  function automatic int unsigned start(string name);
    int seed;
    int unsigned state;
    seed = 0;
    void'($value$plusargs("sync_jitter=%d", seed));
    if (seed == 0) begin
      return 0;
    end
    state = 32'(seed) * 32'h9e37_79b9;
    foreach (name[index]) begin
      state = (state ^ 32'(name[index])) * 32'h0100_0193;
    end
    return state | 1;
  endfunction

  function automatic bit pick(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

endpackage

// Late capture of a two-flop synchronizer
// The first flop misses a new value at random and takes it one edge later, as a flop that
// goes metastable and settles back would. It is held by a force for that one edge, so the
// RTL runs as synthesized. The force ends 1 ps after the edge, long before the bench can
// move a reset.
module sync_delay #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] meta
);

  int unsigned state = 0;
  bit late = 1'b0;
  logic [WIDTH-1:0] held;

  initial begin
    state = probe_random::start($sformatf("%m"));
    hapuku_tb.probe_synchronizers++;
  end

  always @(posedge clk) begin
    if (state != 0 && rst_n === 1'b1 && d !== meta && !late) begin
      hapuku_tb.sync_transfers++;
      if (probe_random::pick(state)) begin
        hapuku_tb.sync_late++;
        late = 1'b1;
        held = meta;
        force sync_2ff.meta = held;
        #0.001;
        release sync_2ff.meta;
      end
    end else begin
      late = 1'b0;
    end
  end

endmodule

// Late release of a reset synchronizer
// Each reset port is timed against its own clock, so only a release that comes from the
// other domain's port can fall into the first stage's recovery window. Such a release is
// taken one edge late at random.
module reset_delay (
  input logic       clk,
  input logic       arst_n,
  input logic [1:0] stages
);

  int unsigned state = 0;
  bit late = 1'b0;
  bit core_domain = 1'b0;
  bit from_core_port = 1'b0;
  realtime last_edge = 0.0;
  realtime core_release = -1.0;

  initial begin
    state = probe_random::start($sformatf("%m"));
    hapuku_tb.probe_synchronizers++;
  end

  // port that released
  always @(posedge hapuku_tb.rst_n) begin
    core_release = $realtime;
  end

  always @(posedge arst_n) begin
    #0;
    from_core_port = $realtime == core_release;
  end

  always @(posedge clk) begin
    if (last_edge > 0.0 && $realtime - last_edge < 20.0) begin
      core_domain = 1'b1;
    end
    last_edge = $realtime;
    if (state != 0 && arst_n === 1'b1 && stages === 2'b00 && !late && from_core_port != core_domain) begin
      hapuku_tb.sync_transfers++;
      if (probe_random::pick(state)) begin
        hapuku_tb.sync_late++;
        late = 1'b1;
        force reset_sync.stages = 2'b00;
        #0.001;
        release reset_sync.stages;
      end
    end else begin
      late = 1'b0;
    end
  end

endmodule

// SRAM enables while muted
// While the bench knows every frame to be muted, a table is enabled only for a ring access,
// which takes one cycle of one SRAM and comes at most once a frame.
module table_enable_check (
  input logic A_CLK,
  input logic A_MEN
);

  initial begin
    hapuku_tb.probe_tables++;
  end

  always @(posedge A_CLK) begin
    if (hapuku_tb.muted_known && A_MEN !== 1'b0) begin
      if (A_MEN !== 1'b1) begin
        hapuku_tb.fail($sformatf("%m: A_MEN unknown in a muted frame"));
      end else if (hapuku_tb.edge_count - hapuku_tb.last_table_enable < 12) begin
        hapuku_tb.fail($sformatf("%m: SRAM enabled in a muted frame %0d cycles after the last table enable",
                                 hapuku_tb.edge_count - hapuku_tb.last_table_enable));
      end
      hapuku_tb.last_table_enable = hapuku_tb.edge_count;
    end
  end

endmodule

// Result register of the command FIFO
// The ring side reads the result once the read pointer has come back, so the register
// changes only at the edge that steps the read pointer, or with the FIFO reset.
module result_hold_check (
  input logic        clk,
  input logic        core_fifo_rst_n,
  input logic        read_enable,
  input logic [1:0]  result_status,
  input logic [3:0]  result_reason,
  input logic [31:0] result_data
);

  logic [37:0] last_result;
  bit watching = 1'b0;
  bit loading = 1'b0;
  bit reset_seen = 1'b0;

  initial begin
    hapuku_tb.probe_results++;
  end

  always @(negedge core_fifo_rst_n) begin
    reset_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (core_fifo_rst_n !== 1'b1) begin
      watching = 1'b0;
    end else begin
      if (watching && !loading && !reset_seen && {result_status, result_reason, result_data} !== last_result) begin
        hapuku_tb.fail($sformatf("result register changed from %h to %h without a read-pointer step",
                                 last_result, {result_status, result_reason, result_data}));
      end
      watching = 1'b1;
    end
    last_result = {result_status, result_reason, result_data};
    loading = read_enable;
    reset_seen = 1'b0;
  end

endmodule

// Active EQ sets in reset
// The active sets are reset asynchronously to the pass-through section, like every core
// register, and they hold it for as long as the core reset lasts.
module active_reset_check
  import hapuku_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [EQ_SECTIONS-1:0][BUSES-1:0][COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] coef_active,
  input logic [EQ_SECTIONS-1:0][BUSES-1:0][SHIFT_WIDTH-1:0] shift_active
);

  initial begin
    hapuku_tb.probe_actives++;
  end

  task automatic judge(input string when);
    for (int section = 0; section < EQ_SECTIONS; section++) begin
      for (int bus = 0; bus < BUSES; bus++) begin
        if (coef_active[section][bus] !== {{(COEFS_PER_BUS - 1) * COEF_WIDTH{1'b0}}, COEF_WIDTH'('h100_0000)}
            || shift_active[section][bus] !== '0) begin
          hapuku_tb.fail($sformatf("active set of section %0d bus %0d is not the pass-through set %s (shift %0d)",
                                   section, bus, when, shift_active[section][bus]));
        end
      end
    end
  endtask

  always @(negedge rst_n) begin
    #0.001;
    if (hapuku_tb.outputs_armed) begin
      judge("1 ps after the core reset");
    end
  end

  always @(negedge clk) begin
    if (hapuku_tb.outputs_armed && rst_n === 1'b0) begin
      judge("during the core reset");
    end
  end

endmodule

// Time of the answer
// A packet finds its answer in time when result_valid is high in the cycle that ends at the
// seventh ring edge after its push. Only entries pushed into an empty FIFO with the core
// clock running are timed.
module answer_time (
  input logic ring_clk,
  input logic ring_fifo_rst_n,
  input logic write_enable,
  input logic result_valid
);

  int cycles = -1;

  always @(posedge ring_clk) begin
    if (ring_fifo_rst_n !== 1'b1 || !hapuku_tb.clk_enable) begin
      cycles = -1;
    end else if (cycles >= 0) begin
      cycles++;
      if (result_valid) begin
        if (cycles > hapuku_tb.answer_cycles) begin
          hapuku_tb.answer_cycles = cycles;
        end
        cycles = -1;
      end
    end
    if (write_enable && result_valid && ring_fifo_rst_n === 1'b1 && hapuku_tb.clk_enable) begin
      cycles = 0;
    end
  end

endmodule

// Signals that cross no reset between edges
// Each side of the command FIFO must see the other side's reset only at its own clock
// edges. A change of the value must fall in the time step of a rising edge of clk, or on
// the core side (STROBE_STEP) in the time step of a change of stem_strobe, and is judged
// while active is high and the bench has armed its checks.
module edge_check #(
  parameter int    WIDTH = 1,
  parameter string WHAT = "",
  parameter bit    STROBE_STEP = 1'b1
) (
  input logic             clk,
  input logic             active,
  input logic [WIDTH-1:0] value
);

  realtime last_edge = -1.0;
  realtime strobe_change = -1.0;
  logic strobe_seen = 1'b0;
  bit strobe_step;

  initial begin
    hapuku_tb.probe_edges++;
  end

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  // Both edges are listed, since Verilator never updated strobe_change under a plain @(stem_strobe).
  always @(posedge hapuku_tb.stem_strobe or negedge hapuku_tb.stem_strobe) begin
    strobe_change = $realtime;
    strobe_seen = hapuku_tb.stem_strobe;
  end

  always @(value) begin
    // A change with stem_strobe passes: it is a synchronous input, timed against clk by its input delay.
    // Its own process may not have run yet in this step, so its value is compared as well as its time.
    strobe_step = STROBE_STEP && ($realtime == strobe_change || hapuku_tb.stem_strobe !== strobe_seen);
    if (hapuku_tb.outputs_armed && active === 1'b1 && $realtime != last_edge && !strobe_step) begin
      hapuku_tb.fail($sformatf("%m: %s changed to %h between clock edges, %.3f ns after the last one",
                               WHAT, value, $realtime - last_edge));
    end
  end

endmodule

// Clock gates of the core registers
// Only the gates inside core_regs are judged, while the core is out of reset.
module gate_enable_check (
  input logic clk,
  input logic enable
);

  string name;
  bit judged;

  initial begin
    name = $sformatf("%m");
    judged = name.substr(0, 22) == "hapuku_tb.dut.registers";
  end

  edge_check #(.WHAT("clock gate enable")) timing (
    .clk(clk),
    .active(judged && hapuku_tb.dut.registers.rst_n),
    .value(enable)
  );

endmodule

// Result seen by the ring side
// The ring side reads the result while result_valid is high, so the result may change
// only while it is low, or in the time step in which it rises.
module result_steady_check (
  input logic        result_valid,
  input logic [1:0]  result_status,
  input logic [3:0]  result_reason,
  input logic [31:0] result_data
);

  realtime valid_change = -1.0;
  realtime result_change = -1.0;

  always @(result_valid) begin
    valid_change = $realtime;
  end

  always @(result_status or result_reason or result_data) begin
    result_change = $realtime;
    #0.001;
    if (hapuku_tb.outputs_armed && result_valid === 1'b1 && valid_change < result_change) begin
      hapuku_tb.fail($sformatf("result changed to status %b reason %0d data %h while result_valid was high",
                               result_status, result_reason, result_data));
    end
  end

endmodule

// Resets that find an entry waiting
// Counts the resets asserted while cmd_valid is high, so a run can show that it reached
// the window.
module flush_window_count (
  input logic cmd_valid
);

  always @(negedge hapuku_tb.rst_n or negedge hapuku_tb.ring_rst_n) begin
    if (cmd_valid === 1'b1) begin
      hapuku_tb.resets_with_entry++;
    end
  end

endmodule

// FIFO flush releases
// Both outputs of a flush synchronizer may fall at any time, but they rise only at
// an edge of its own clock.
module flush_release_check (
  input logic clk,
  input logic scan_mode,
  input logic pointer_rst_n,
  input logic rst_n
);

  realtime last_edge = -1.0;

  initial begin
    hapuku_tb.probe_edges++;
  end

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(posedge pointer_rst_n or posedge rst_n) begin
    if (hapuku_tb.outputs_armed && scan_mode === 1'b0 && $realtime != last_edge) begin
      hapuku_tb.fail($sformatf("%m: flush released between clock edges, %.3f ns after the last one",
                               $realtime - last_edge));
    end
  end

endmodule

bind sync_2ff sync_delay #(.WIDTH(WIDTH)) delay (.clk(clk), .rst_n(rst_n), .d(d), .meta(meta));
bind reset_sync reset_delay delay (.clk(clk), .arst_n(arst_n), .stages(stages));
bind RM_IHPSG13_1P_256x32_c2_bm_bist table_enable_check enable_check (.A_CLK(A_CLK), .A_MEN(A_MEN));
bind ring_bridge result_hold_check hold_check (
  .clk(clk),
  .core_fifo_rst_n(core_fifo_rst_n),
  .read_enable(read_enable),
  .result_status(result_status),
  .result_reason(result_reason),
  .result_data(result_data)
);
bind ring_bridge answer_time answer_time (
  .ring_clk(ring_clk),
  .ring_fifo_rst_n(ring_fifo_rst_n),
  .write_enable(write_enable),
  .result_valid(result_valid)
);
bind core_regs active_reset_check active_check (
  .clk(clk),
  .rst_n(rst_n),
  .coef_active(coef_active),
  .shift_active(shift_active)
);
bind ring_bridge edge_check #(.WIDTH(1 + 1 + 12 + 32), .WHAT("command")) command_timing (
  .clk(clk),
  .active(1'b1),
  .value({cmd_valid, cmd_write, cmd_addr, cmd_wdata})
);
bind ring_bridge flush_window_count flush_window (.cmd_valid(cmd_valid));
bind core_regs edge_check #(.WIDTH(4), .WHAT("apply, write_accepted, table_write, table_read")) apply_timing (
  .clk(clk),
  .active(rst_n),
  .value({apply, write_accepted, table_write, table_read})
);
bind clock_gate gate_enable_check enable_timing (.clk(clk), .enable(enable));
bind ring_slave edge_check #(.WIDTH(3), .WHAT("full, result_valid, fifo_in_reset"), .STROBE_STEP(1'b0)) fifo_timing (
  .clk(ring_clk),
  .active(1'b1),
  .value({full, result_valid, fifo_in_reset})
);
bind ring_slave result_steady_check result_steady (
  .result_valid(result_valid),
  .result_status(result_status),
  .result_reason(result_reason),
  .result_data(result_data)
);
bind flush_sync flush_release_check release_check (.clk(clk), .scan_mode(scan_mode), .pointer_rst_n(pointer_rst_n), .rst_n(rst_n));
