// Hapuku-DSP top level.
//
// The core runs on clk in a 12-cycle frame set by the frame timer: stem history,
// partial-sum tables, FIR, mixer, N EQ sections per bus, requantizers and the
// output register. The register ring runs on ring_clk and reaches the core
// registers through a dual-clock FIFO. Every unit takes the mute bit of the frame
// it is working on from the mute history, indexed by the edge it acts at.
module hapuku_dsp
  import hapuku_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [STEMS-1:0]      stem_bit,
  input  logic                  stem_strobe,
  output logic [BUSES-1:0]      master_bit,
  output logic                  master_strobe,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_first,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_first,
  output logic [RING_WIDTH-1:0] ring_out_data,

  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // mute history index of each unit
  // The history shifts at every E0, so a flop clocked at En sees the bit of
  // this frame at index (n - 1) / 12. An edge that is itself an E0 still sees
  // the old history. Each unit is indexed by the edge at which it samples the
  // bit, which for the requantizers is their decision edge.
  function automatic int mute_index(int edge_number);
    return (edge_number - 1) / FRAME_CYCLES;
  endfunction

  localparam int TABLE_MUTE = mute_index(TABLE_READ_EDGE);
  localparam int MIX_MUTE = mute_index(EQ_INPUT_EDGE);
  localparam int REQUANTIZER_LEFT_MUTE = mute_index(REQUANTIZER_EDGE + REQUANTIZER_CYCLES);
  localparam int REQUANTIZER_RIGHT_MUTE = mute_index(REQUANTIZER_EDGE + 1 + REQUANTIZER_CYCLES);
  localparam int OUTPUT_MUTE = mute_index(OUTPUT_EDGE);

  logic core_rst_n;
  logic ring_side_rst_n;
  logic fifo_arst_n;
  logic core_fifo_rst_n;
  logic core_pointer_rst_n;
  logic ring_fifo_rst_n;
  logic ring_pointer_rst_n;

  logic       locked;
  logic [3:0] phase;
  logic       shift_enable;
  logic       frame_error;
  logic [3:0] muted_history;

  logic [STEMS-1:0][HISTORY_LENGTH-1:0] history;
  logic [TABLES-1:0][TABLE_WIDTH-1:0]   read_data;
  logic [SAMPLE_WIDTH-1:0]              fir_value;

  logic [STEMS-1:0][BUSES-1:0][GAIN_WIDTH-1:0] gain;
  logic [EQ_SECTIONS-1:0][BUSES-1:0][COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] coef_active;
  logic [EQ_SECTIONS-1:0][BUSES-1:0][SHIFT_WIDTH-1:0] shift_active;

  logic [EQ_SECTIONS:0][SAMPLE_WIDTH-1:0] sample_left;
  logic [EQ_SECTIONS:0][SAMPLE_WIDTH-1:0] sample_right;
  logic                                   bit_left;
  logic                                   bit_right;
  logic [BUSES-1:0]                       overload;

  logic                   table_write;
  logic                   table_read;
  logic [2:0]             table_index;
  logic [7:0]             table_entry;
  logic [DATA_WIDTH-1:0]  table_wdata;
  logic [DATA_WIDTH-1:0]  table_rdata;

  logic                   cmd_valid;
  logic                   cmd_write;
  logic [ADDR_WIDTH-1:0]  cmd_addr;
  logic [DATA_WIDTH-1:0]  cmd_wdata;
  logic                   cmd_done;
  logic [1:0]             cmd_status;
  logic [3:0]             cmd_reason;
  logic [DATA_WIDTH-1:0]  cmd_rdata;

  logic                   push;
  logic                   push_write;
  logic [ADDR_WIDTH-1:0]  push_addr;
  logic [DATA_WIDTH-1:0]  push_data;
  logic                   full;
  logic                   result_valid;
  logic [1:0]             result_status;
  logic [3:0]             result_reason;
  logic [DATA_WIDTH-1:0]  result_data;

  // resets
  // The FIFO is reset by either side's reset, so both pointers always restart
  // together.
  assign fifo_arst_n = rst_n & ring_rst_n;

  reset_sync core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n)
  );

  reset_sync ring_reset (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_side_rst_n)
  );

  // Each side flushes its own FIFO registers only at its own clock edges; the
  // Gray pointer copies that cross clear at once.
  flush_sync core_fifo_reset (
    .clk(clk),
    .arst_n(fifo_arst_n),
    .scan_mode(scan_mode),
    .pointer_rst_n(core_pointer_rst_n),
    .rst_n(core_fifo_rst_n)
  );

  flush_sync ring_fifo_reset (
    .clk(ring_clk),
    .arst_n(fifo_arst_n),
    .scan_mode(scan_mode),
    .pointer_rst_n(ring_pointer_rst_n),
    .rst_n(ring_fifo_rst_n)
  );

  // framing
  frame_timer timer (
    .clk(clk),
    .rst_n(core_rst_n),
    .stem_strobe(stem_strobe),
    .locked(locked),
    .phase(phase),
    .shift_enable(shift_enable),
    .frame_error(frame_error)
  );

  // stems to FIR
  stem_history stems (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .shift_enable(shift_enable),
    .stem_bit(stem_bit),
    .history(history)
  );

  table_bank tables (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .frame_start(shift_enable),
    .frame_muted(muted_history[TABLE_MUTE]),
    .history(history),
    .table_write(table_write),
    .table_read(table_read),
    .table_index(table_index),
    .table_entry(table_entry),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .read_data(read_data)
  );

  fir_tree fir (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_data(read_data),
    .fir_value(fir_value)
  );

  // mixer
  mix_bus mixer (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .frame_muted(muted_history[MIX_MUTE]),
    .fir_value(fir_value),
    .gain(gain),
    .x_left(sample_left[0]),
    .x_right(sample_right[0])
  );

  // EQ chain
  for (genvar section = 0; section < EQ_SECTIONS; section++) begin : eq
    localparam int INPUT_EDGE = EQ_INPUT_EDGE + EQ_SECTION_CYCLES * section;

    eq_section #(
      .START_PHASE(INPUT_EDGE % FRAME_CYCLES)
    ) biquad (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .phase(phase),
      .frame_muted(muted_history[mute_index(INPUT_EDGE)]),
      .x_left(sample_left[section]),
      .x_right(sample_right[section]),
      .coef_left(coef_active[section][0]),
      .shift_left(shift_active[section][0]),
      .coef_right(coef_active[section][1]),
      .shift_right(shift_active[section][1]),
      .y_left(sample_left[section+1]),
      .y_right(sample_right[section+1])
    );
  end

  // requantizers
  requantizer #(
    .START_PHASE(REQUANTIZER_EDGE % FRAME_CYCLES)
  ) requantizer_left (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .frame_muted(muted_history[REQUANTIZER_LEFT_MUTE]),
    .u(sample_left[EQ_SECTIONS]),
    .bit_out(bit_left),
    .overload(overload[0])
  );

  requantizer #(
    .START_PHASE((REQUANTIZER_EDGE + 1) % FRAME_CYCLES)
  ) requantizer_right (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .frame_muted(muted_history[REQUANTIZER_RIGHT_MUTE]),
    .u(sample_right[EQ_SECTIONS]),
    .bit_out(bit_right),
    .overload(overload[1])
  );

  // output
  master_out output_register (
    .clk(clk),
    .rst_n(core_rst_n),
    .phase(phase),
    .frame_muted(muted_history[OUTPUT_MUTE]),
    .bit_left(bit_left),
    .bit_right(bit_right),
    .master_bit(master_bit),
    .master_strobe(master_strobe)
  );

  // registers
  core_regs registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .phase(phase),
    .shift_enable(shift_enable),
    .locked(locked),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_status(cmd_status),
    .cmd_reason(cmd_reason),
    .cmd_rdata(cmd_rdata),
    .table_write(table_write),
    .table_read(table_read),
    .table_index(table_index),
    .table_entry(table_entry),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata),
    .overload(overload),
    .frame_error(frame_error),
    .muted_history(muted_history),
    .gain(gain),
    .coef_active(coef_active),
    .shift_active(shift_active)
  );

  // register ring
  ring_bridge bridge (
    .clk(clk),
    .core_fifo_rst_n(core_fifo_rst_n),
    .core_pointer_rst_n(core_pointer_rst_n),
    .ring_clk(ring_clk),
    .ring_fifo_rst_n(ring_fifo_rst_n),
    .ring_pointer_rst_n(ring_pointer_rst_n),
    .push(push),
    .push_write(push_write),
    .push_addr(push_addr),
    .push_data(push_data),
    .full(full),
    .result_valid(result_valid),
    .result_status(result_status),
    .result_reason(result_reason),
    .result_data(result_data),
    .cmd_valid(cmd_valid),
    .cmd_write(cmd_write),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_done(cmd_done),
    .cmd_status(cmd_status),
    .cmd_reason(cmd_reason),
    .cmd_rdata(cmd_rdata)
  );

  ring_slave slave (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_side_rst_n),
    .fifo_in_reset(!ring_fifo_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .push(push),
    .push_write(push_write),
    .push_addr(push_addr),
    .push_data(push_data),
    .full(full),
    .result_valid(result_valid),
    .result_status(result_status),
    .result_reason(result_reason),
    .result_data(result_data)
  );

  // scan
  // The flow stitches the chains and drives scan_out, gated by scan_en.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

endmodule
