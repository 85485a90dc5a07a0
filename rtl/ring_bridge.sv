// Dual-clock command FIFO between the ring side and the core registers.
// The entry memory is written in the ring_clk domain and read in the clk domain
// once the Gray write pointer has passed through a synchronizer, and the core's
// answer is held in a result register that the ring side reads once the Gray
// read pointer has come back equal to its write pointer.
//
// Either reset flushes both sides. The Gray pointer that each side sends to the
// other is a copy that the combined reset clears at once, also while a clock is
// stopped (pointer_rst_n). Everything that a side's own logic reads, its count,
// its own Gray value and its pointer synchronizer, is flushed only at that
// side's clock edges (fifo_rst_n), so no reset of the other domain reaches the
// registers behind the FIFO between edges. A copy jumps to zero at once, but a
// synchronizer that samples the jump is flushed at the same edge or before its
// second stage passes it on.

module ring_bridge
  import hapuku_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_fifo_rst_n,
  input  logic                  core_pointer_rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_fifo_rst_n,
  input  logic                  ring_pointer_rst_n,

  input  logic                  push,
  input  logic                  push_write,
  input  logic [ADDR_WIDTH-1:0] push_addr,
  input  logic [DATA_WIDTH-1:0] push_data,
  output logic                  full,
  output logic                  result_valid,
  output logic [1:0]            result_status,
  output logic [3:0]            result_reason,
  output logic [DATA_WIDTH-1:0] result_data,

  output logic                  cmd_valid,
  output logic                  cmd_write,
  output logic [ADDR_WIDTH-1:0] cmd_addr,
  output logic [DATA_WIDTH-1:0] cmd_wdata,
  input  logic                  cmd_done,
  input  logic [1:0]            cmd_status,
  input  logic [3:0]            cmd_reason,
  input  logic [DATA_WIDTH-1:0] cmd_rdata
);

  localparam int INDEX_WIDTH = $clog2(FIFO_DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int ENTRY_WIDTH = 1 + ADDR_WIDTH + DATA_WIDTH;

  // pointers
  logic [POINTER_WIDTH-1:0] write_count;
  logic [POINTER_WIDTH-1:0] write_count_next;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_ring;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray_ring;
  logic                     write_enable;
  logic [POINTER_WIDTH-1:0] read_count;
  logic [POINTER_WIDTH-1:0] read_count_next;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray_core;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] write_gray_core;
  logic                     read_enable;

  // ring side
  assign write_count_next = write_count + 1'b1;
  assign write_gray_next = write_count_next ^ (write_count_next >> 1);
  assign write_enable = push && !full;

  always_ff @(posedge ring_clk or negedge ring_fifo_rst_n) begin
    if (!ring_fifo_rst_n) begin
      write_count <= '0;
      write_gray_ring <= '0;
    end else if (write_enable) begin
      write_count <= write_count_next;
      write_gray_ring <= write_gray_next;
    end
  end

  // the copy that the core side synchronizes
  always_ff @(posedge ring_clk or negedge ring_pointer_rst_n) begin
    if (!ring_pointer_rst_n) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= write_gray_next;
    end
  end

  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) read_pointer_sync (
    .clk(ring_clk),
    .rst_n(ring_fifo_rst_n),
    .d(read_gray),
    .q(read_gray_ring)
  );

  assign full = write_gray_ring == {~read_gray_ring[POINTER_WIDTH-1 -: 2], read_gray_ring[POINTER_WIDTH-3:0]};
  assign result_valid = read_gray_ring == write_gray_ring;

  // The entries need no reset because each is written before the read pointer
  // can reach it.
  logic [ENTRY_WIDTH-1:0] entries [FIFO_DEPTH];

  always_ff @(posedge ring_clk) begin
    if (write_enable) begin
      entries[write_count[INDEX_WIDTH-1:0]] <= {push_write, push_addr, push_data};
    end
  end

  // core side
  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) write_pointer_sync (
    .clk(clk),
    .rst_n(core_fifo_rst_n),
    .d(write_gray),
    .q(write_gray_core)
  );

  // The entry is registered here before it fans out into the decoder. It was
  // written at least one clk cycle before the synchronized pointer announces it,
  // so the capture is clean, and cmd_valid is registered alongside it.
  always_ff @(posedge clk or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= read_gray_core != write_gray_core && !read_enable;
    end
  end

  always_ff @(posedge clk) begin
    {cmd_write, cmd_addr, cmd_wdata} <= entries[read_count[INDEX_WIDTH-1:0]];
  end

  // A done that belongs to an entry flushed by a reset finds the FIFO empty and
  // must not move the read pointer.
  assign read_enable = cmd_done && cmd_valid;
  assign read_count_next = read_count + 1'b1;
  assign read_gray_next = read_count_next ^ (read_count_next >> 1);

  always_ff @(posedge clk or negedge core_fifo_rst_n) begin
    if (!core_fifo_rst_n) begin
      read_count <= '0;
      read_gray_core <= '0;
    end else if (read_enable) begin
      read_count <= read_count_next;
      read_gray_core <= read_gray_next;
    end
  end

  // the copy that the ring side synchronizes
  always_ff @(posedge clk or negedge core_pointer_rst_n) begin
    if (!core_pointer_rst_n) begin
      read_gray <= '0;
    end else if (read_enable) begin
      read_gray <= read_gray_next;
    end
  end

  // result register
  // It has no reset: the ring side reads it only for an entry whose read
  // pointer step it has seen, and it answers an entry flushed by a reset itself.
  // A reset therefore never changes it while the ring side may be reading it.
  always_ff @(posedge clk) begin
    if (read_enable) begin
      result_status <= cmd_status;
      result_reason <= cmd_reason;
      result_data <= cmd_rdata;
    end
  end

endmodule
