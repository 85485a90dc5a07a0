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
