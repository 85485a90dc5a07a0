// Reset synchronizer, asynchronous assertion and synchronous release

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // scan needs the reset pin to reach the flops directly
  assign rst_n = scan_mode ? arst_n : stages[1];

endmodule

// FIFO flush synchronizer
// A reset synchronizer clears at once and remembers a reset that arrives while
// clk is stopped; its output clears the Gray pointer copy that the other side
// samples. The flush of this side's own FIFO registers is asserted by one more
// flop, with no asynchronous clear, so it asserts only at a clk edge and nothing
// that those registers reach sees the reset between edges. It is released with
// the synchronizer, at the same edge as the pointer copy and the side's own
// reset, so a packet in the first cycle after a reset is taken.

module flush_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic pointer_rst_n,
  output logic rst_n
);

  logic hold_n;

  reset_sync pointer_reset (
    .clk(clk),
    .arst_n(arst_n),
    .scan_mode(scan_mode),
    .rst_n(pointer_rst_n)
  );

  always_ff @(posedge clk) begin
    hold_n <= pointer_rst_n;
  end

  assign rst_n = scan_mode ? arst_n : hold_n | pointer_rst_n;

endmodule
