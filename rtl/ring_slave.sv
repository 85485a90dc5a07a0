// Register ring slave.
// Every ring word is passed on one ring_clk cycle after it arrives. A read is
// pushed into the command FIFO at its header and a write at its word 2, and the
// answer replaces words 7 and 8 (read data) and word 9 (status) on the way out.
// The slave never judges an address or the mute state, it only reports why it
// could not queue a packet.

module ring_slave
  import hapuku_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  fifo_in_reset,

  input  logic                  ring_in_valid,
  input  logic                  ring_in_first,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_first,
  output logic [RING_WIDTH-1:0] ring_out_data,

  output logic                  push,
  output logic                  push_write,
  output logic [ADDR_WIDTH-1:0] push_addr,
  output logic [DATA_WIDTH-1:0] push_data,
  input  logic                  full,
  input  logic                  result_valid,
  input  logic [1:0]            result_status,
  input  logic [3:0]            result_reason,
  input  logic [DATA_WIDTH-1:0] result_data
);

  localparam logic [3:0] NO_PACKET = 4'd15;
  localparam logic [3:0] WORD_WRITE_PUSH = 4'd2;
  localparam logic [3:0] WORD_DATA_HIGH = 4'd7;
  localparam logic [3:0] WORD_DATA_LOW = 4'd8;
  localparam logic [3:0] WORD_STATUS = 4'd9;

  logic [3:0]            word_count;
  logic [3:0]            word_index;
  logic                  header;
  logic                  header_ours;
  logic                  claimed;
  logic                  is_read;
  logic [ADDR_WIDTH-1:0] header_addr;
  logic [15:0]           data_high;
  logic                  push_wanted;
  logic                  pushed;
  logic [3:0]            refusal_reason;
  logic                  entry_live;
  logic                  live;
  logic                  answer_now;
  logic                  read_answered;
  logic [RING_WIDTH-1:0] status_word;
  logic [RING_WIDTH-1:0] out_word;

  // word position
  assign header = ring_in_valid && ring_in_first;

  always_comb begin
    if (ring_in_first) begin
      word_index = '0;
    end else if (word_count == NO_PACKET) begin
      word_index = NO_PACKET;
    end else begin
      word_index = word_count + 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      word_count <= NO_PACKET;
    end else if (ring_in_valid) begin
      word_count <= word_index;
    end
  end

  // header decode
  // A header with bits [13:12] set is taken to belong to another block, so the
  // packet passes unchanged like one with operation 00 or 11.
  assign header_ours = ring_in_data[13:12] == 2'b00
                       && (ring_in_data[15:14] == OP_WRITE || ring_in_data[15:14] == OP_READ);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      claimed <= 1'b0;
      is_read <= 1'b0;
      header_addr <= '0;
      data_high <= '0;
    end else if (header) begin
      claimed <= header_ours;
      is_read <= ring_in_data[15:14] == OP_READ;
      header_addr <= ring_in_data[ADDR_WIDTH-1:0];
    end else if (ring_in_valid && word_index == 4'd1) begin
      data_high <= ring_in_data;
    end
  end

  // push
  // ring_rst_n gates the push because a read header is decoded before any flop,
  // and the FIFO can leave its reset one cycle before this side does.
  always_comb begin
    push_wanted = 1'b0;
    if (header) begin
      push_wanted = header_ours && ring_in_data[15:14] == OP_READ;
    end else if (ring_in_valid && word_index == WORD_WRITE_PUSH) begin
      push_wanted = claimed && !is_read;
    end
  end

  assign push = push_wanted && !full && !fifo_in_reset && ring_rst_n;
  assign push_write = !header;
  assign push_addr = header ? ring_in_data[ADDR_WIDTH-1:0] : header_addr;
  assign push_data = {data_high, ring_in_data};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pushed <= 1'b0;
      refusal_reason <= REASON_NONE;
    end else if (push_wanted) begin
      pushed <= push;
      if (fifo_in_reset) begin
        refusal_reason <= REASON_CORE_RESET;
      end else if (full) begin
        refusal_reason <= REASON_FIFO_FULL;
      end else begin
        refusal_reason <= REASON_NONE;
      end
    end else if (header) begin
      pushed <= 1'b0;
      refusal_reason <= REASON_NONE;
    end
  end

  // A FIFO flush while the entry is queued ends it. The flush lasts at least
  // one ring_clk edge, so sampling its level is enough.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      entry_live <= 1'b0;
    end else if (fifo_in_reset) begin
      entry_live <= 1'b0;
    end else if (push) begin
      entry_live <= 1'b1;
    end
  end

  // A flush empties the pointers at once but clears entry_live only at the
  // next edge, and the result register keeps the last answer, so the flush
  // itself must stop the answer in that cycle.
  assign live = entry_live && !fifo_in_reset;

  // answer
  // A read is decided at word 7, so word 8 and the status agree with the data
  // already sent even if the answer arrives in between.
  assign answer_now = pushed && live && result_valid;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_answered <= 1'b0;
    end else if (header) begin
      read_answered <= 1'b0;
    end else if (ring_in_valid && word_index == WORD_DATA_HIGH) begin
      read_answered <= answer_now;
    end
  end

  always_comb begin
    status_word = '0;
    if (!pushed) begin
      status_word[15:14] = STATUS_REFUSED;
      status_word[3:0] = refusal_reason;
    end else if (!live) begin
      status_word[15:14] = STATUS_REFUSED;
      status_word[3:0] = REASON_CORE_RESET;
    end else if (is_read ? read_answered : result_valid) begin
      status_word[15:14] = result_status;
      status_word[3:0] = result_reason;
    end else begin
      status_word[15:14] = STATUS_QUEUED;
    end
  end

  // outgoing word
  always_comb begin
    out_word = ring_in_data;
    if (ring_in_valid && !ring_in_first && claimed) begin
      if (is_read && word_index == WORD_DATA_HIGH) begin
        out_word = answer_now ? result_data[31:16] : '0;
      end
      if (is_read && word_index == WORD_DATA_LOW) begin
        out_word = read_answered && live ? result_data[15:0] : '0;
      end
      if (word_index == WORD_STATUS) begin
        out_word = status_word;
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_first <= ring_in_first;
      ring_out_data <= out_word;
    end
  end

endmodule
