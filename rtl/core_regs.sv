// Core registers and command decoder.
// The core takes at most one command from the ring FIFO per frame, at the apply
// edge, decides it there and answers three edges later with cmd_done. Gains and
// coefficient sets sit behind clock gates because they change only on a write,
// and each EQ section copies its shadow set to the active set at its own input
// edge of the frame in which the commit was applied.

module core_regs
  import hapuku_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            phase,
  input  logic                  shift_enable,
  input  logic                  locked,

  input  logic                  cmd_valid,
  input  logic                  cmd_write,
  input  logic [ADDR_WIDTH-1:0] cmd_addr,
  input  logic [DATA_WIDTH-1:0] cmd_wdata,
  output logic                  cmd_done,
  output logic [1:0]            cmd_status,
  output logic [3:0]            cmd_reason,
  output logic [DATA_WIDTH-1:0] cmd_rdata,

  output logic                  table_write,
  output logic                  table_read,
  output logic [2:0]            table_index,
  output logic [7:0]            table_entry,
  output logic [DATA_WIDTH-1:0] table_wdata,
  input  logic [DATA_WIDTH-1:0] table_rdata,

  input  logic [BUSES-1:0]      overload,
  input  logic                  frame_error,

  output logic [3:0]            muted_history,
  output logic [STEMS-1:0][BUSES-1:0][GAIN_WIDTH-1:0] gain,
  output logic [EQ_SECTIONS-1:0][BUSES-1:0][COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] coef_active,
  output logic [EQ_SECTIONS-1:0][BUSES-1:0][SHIFT_WIDTH-1:0] shift_active
);

  localparam logic [COEF_WIDTH-1:0] COEF_UNITY = 'h100_0000;
  localparam logic [3:0] SHIFT_SELECT = 4'(COEFS_PER_BUS);

  logic [3:0]            free_phase;
  logic [3:0]            frame_phase;
  logic                  apply;
  logic                  is_table;
  logic                  is_control;
  logic                  is_status;
  logic                  is_commit;
  logic                  is_info;
  logic                  is_gain;
  logic                  is_coef;
  logic [2:0]            coef_section;
  logic                  coef_bus;
  logic [3:0]            coef_select;
  logic [3:0]            reason;
  logic                  accept;
  logic                  write_accepted;
  logic [DATA_WIDTH-1:0] read_value;
  logic                  answer_pending;
  logic                  answer_wait;
  logic                  table_access;
  logic                  answer_from_table;
  logic [DATA_WIDTH-1:0] answer_data;
  logic                  mute_request;
  logic [3:0]            status_flags;
  logic [3:0]            status_events;
  logic [3:0]            status_clear;
  logic [EQ_SECTIONS-1:0] commit_pending;
  logic [EQ_SECTIONS-1:0] commit_armed;
  logic [EQ_SECTIONS-1:0] commit_request;
  logic                   frame_start;
  logic [EQ_SECTIONS-1:0] copy;

  logic [EQ_SECTIONS-1:0][BUSES-1:0][COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] coef_shadow;
  logic [EQ_SECTIONS-1:0][BUSES-1:0][SHIFT_WIDTH-1:0] shift_shadow;

  // apply edge
  // Before lock the frame timer's phase means nothing, so a local count keeps
  // the ring served at the same rate until the first strobe arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_phase <= '0;
    end else if (locked || free_phase == 4'(FRAME_CYCLES - 1)) begin
      free_phase <= '0;
    end else begin
      free_phase <= free_phase + 1'b1;
    end
  end

  // The lock edge is E0 of the first frame, and the count may reach its apply
  // phase there too. An entry applied at that edge would be decided on the mute
  // state of before the lock and would meet the lock frame's first table reads,
  // so nothing is applied at the lock edge: the entry waits for the lock frame's
  // own apply edge.
  assign frame_phase = locked ? phase : free_phase;
  assign apply = cmd_valid && frame_phase == 4'(APPLY_PHASE) && (locked || !shift_enable);

  // address decode
  assign is_table = !cmd_addr[11];
  assign is_control = cmd_addr == ADDR_CONTROL;
  assign is_status = cmd_addr == ADDR_STATUS;
  assign is_commit = cmd_addr == ADDR_EQ_COMMIT;
  assign is_info = cmd_addr == ADDR_INFO;
  assign is_gain = cmd_addr[11:4] == ADDR_GAIN_BASE[11:4];

  assign coef_section = cmd_addr[7:5];
  assign coef_bus = cmd_addr[4];
  assign coef_select = cmd_addr[3:0];
  assign is_coef = cmd_addr[11:8] == ADDR_EQ_BASE[11:8]
                   && 32'(coef_section) < EQ_SECTIONS
                   && coef_select <= SHIFT_SELECT;

  // decision
  always_comb begin
    reason = REASON_NONE;
    if (is_table) begin
      if (!muted_history[0]) begin
        reason = REASON_UNMUTED;
      end
    end else if (is_info) begin
      if (cmd_write) begin
        reason = REASON_READ_ONLY;
      end
    end else if (!(is_control || is_status || is_commit || is_gain || is_coef)) begin
      reason = REASON_UNMAPPED;
    end
  end

  assign accept = reason == REASON_NONE;
  assign write_accepted = apply && accept && cmd_write;

  // table port
  // A table command depends only on the address MSB and the mute, so it is
  // decoded apart from the reason to keep the path into the table bank short.
  assign table_access = apply && is_table && muted_history[0];
  assign table_write = table_access && cmd_write;
  assign table_read = table_access && !cmd_write;
  assign table_index = cmd_addr[10:8];
  assign table_entry = cmd_addr[7:0];
  assign table_wdata = cmd_wdata;

  // register read
  always_comb begin
    read_value = '0;
    if (is_control) begin
      read_value[1:0] = {muted_history[0], mute_request};
    end
    if (is_status) begin
      read_value[4:0] = {locked, status_flags};
    end
    if (is_commit) begin
      read_value[EQ_SECTIONS-1:0] = commit_pending | commit_armed;
    end
    if (is_info) begin
      read_value[7:0] = {REVISION, 4'(EQ_SECTIONS)};
    end
    if (is_gain) begin
      read_value[GAIN_WIDTH-1:0] = gain[cmd_addr[3:1]][cmd_addr[0]];
    end
    if (is_coef) begin
      if (coef_select == SHIFT_SELECT) begin
        read_value[SHIFT_WIDTH-1:0] = shift_shadow[coef_section][coef_bus];
      end else begin
        read_value[COEF_WIDTH-1:0] = coef_shadow[coef_section][coef_bus][coef_select[2:0]];
      end
    end
  end

  // answer
  // cmd_done is high in the cycle that ends at A+3. The table bank registers a
  // table command at A and the SRAM takes it at A+1, so a table read is in the
  // bank's read register from edge A+2 on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
      answer_wait <= 1'b0;
      cmd_done <= 1'b0;
      cmd_status <= STATUS_NONE;
      cmd_reason <= REASON_NONE;
      answer_from_table <= 1'b0;
      answer_data <= '0;
    end else begin
      answer_pending <= apply;
      answer_wait <= answer_pending;
      cmd_done <= answer_wait;
      if (apply) begin
        cmd_status <= accept ? STATUS_ACCEPTED : STATUS_REFUSED;
        cmd_reason <= reason;
        answer_from_table <= table_read;
        answer_data <= accept && !cmd_write ? read_value : '0;
      end
    end
  end

  assign cmd_rdata = answer_from_table ? table_rdata : answer_data;

  // control and mute history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mute_request <= 1'b1;
    end else if (write_accepted && is_control) begin
      mute_request <= cmd_wdata[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      muted_history <= '1;
    end else if (shift_enable) begin
      muted_history <= {muted_history[2:0], mute_request};
    end
  end

  // status flags
  // An event in the same cycle as a write-one-to-clear wins.
  assign status_events = {apply && !accept, frame_error, overload[1], overload[0]};
  assign status_clear = write_accepted && is_status ? cmd_wdata[3:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= '0;
    end else begin
      status_flags <= (status_flags & ~status_clear) | status_events;
    end
  end

  // commit
  assign commit_request = write_accepted && is_commit ? cmd_wdata[EQ_SECTIONS-1:0] : '0;

  // A commit applied in frame f is armed at the next E0 and copied for section j
  // at E(14+4j) of frame f, which falls in frame f+1 at the copy phase. Every
  // section then switches with the same input frame. The lock edge is the E0 of
  // the first frame, whatever the count before it reads.
  assign frame_start = frame_phase == 4'd0 || (!locked && shift_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= '0;
    end else if (frame_start) begin
      commit_pending <= commit_request;
    end else begin
      commit_pending <= commit_pending | commit_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_armed <= '0;
    end else if (frame_start) begin
      commit_armed <= (commit_armed & ~copy) | commit_pending;
    end else begin
      commit_armed <= commit_armed & ~copy;
    end
  end

  // Gates stay open during reset, so that a simulator that misses the reset's
  // first edge still loads the reset values at a clock edge.

  // gains
  for (genvar stem = 0; stem < STEMS; stem++) begin : gain_bank
    for (genvar bus = 0; bus < BUSES; bus++) begin : gain_word
      logic                  load;
      logic                  gated_clk;
      logic [GAIN_WIDTH-1:0] value;

      assign load = write_accepted && is_gain && cmd_addr[3:0] == 4'(2 * stem + bus);

      clock_gate gate (
        .clk(clk),
        .enable(load || !rst_n),
        .test_enable(scan_en),
        .gclk(gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= cmd_wdata[GAIN_WIDTH-1:0];
        end
      end

      assign gain[stem][bus] = value;
    end
  end

  // EQ coefficient sets
  for (genvar section = 0; section < EQ_SECTIONS; section++) begin : eq_set
    localparam logic [3:0] COPY_PHASE = 4'((EQ_INPUT_EDGE + EQ_SECTION_CYCLES * section) % FRAME_CYCLES);

    logic copy_clk;

    assign copy[section] = commit_armed[section] && frame_phase == COPY_PHASE;

    clock_gate copy_gate (
      .clk(clk),
      .enable(copy[section] || !rst_n),
      .test_enable(scan_en),
      .gclk(copy_clk)
    );

    for (genvar bus = 0; bus < BUSES; bus++) begin : eq_bus
      logic                  bus_hit;
      logic [COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] active;
      logic [SHIFT_WIDTH-1:0] active_shift;

      assign bus_hit = write_accepted && is_coef && coef_section == 3'(section) && coef_bus == 1'(bus);

      // shadow set
      for (genvar index = 0; index < COEFS_PER_BUS; index++) begin : coef_word
        localparam logic [COEF_WIDTH-1:0] RESET_VALUE = index == 0 ? COEF_UNITY : '0;

        logic                  gated_clk;
        logic [COEF_WIDTH-1:0] value;

        clock_gate gate (
          .clk(clk),
          .enable((bus_hit && coef_select == 4'(index)) || !rst_n),
          .test_enable(scan_en),
          .gclk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= RESET_VALUE;
          end else begin
            value <= cmd_wdata[COEF_WIDTH-1:0];
          end
        end

        assign coef_shadow[section][bus][index] = value;
      end

      begin : shift_word
        logic                   gated_clk;
        logic [SHIFT_WIDTH-1:0] value;

        clock_gate gate (
          .clk(clk),
          .enable((bus_hit && coef_select == SHIFT_SELECT) || !rst_n),
          .test_enable(scan_en),
          .gclk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
          if (!rst_n) begin
            value <= '0;
          end else begin
            value <= cmd_wdata[SHIFT_WIDTH-1:0];
          end
        end

        assign shift_shadow[section][bus] = value;
      end

      // active set
      always_ff @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
          active <= '0;
          active[0] <= COEF_UNITY;
          active_shift <= '0;
        end else begin
          active <= coef_shadow[section][bus];
          active_shift <= shift_shadow[section][bus];
        end
      end

      assign coef_active[section][bus] = active;
      assign shift_active[section][bus] = active_shift;
    end
  end

endmodule
