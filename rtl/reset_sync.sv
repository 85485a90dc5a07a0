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
// The first stage clears at once and remembers a reset that arrives while clk
// is stopped; its output clears the Gray pointer that the other side copies. The
// second stage has no asynchronous clear, so the flush of this side's own FIFO
// registers asserts and releases only at clk edges, and nothing that those
// registers reach sees the reset between edges. Both release at the second clk
// edge after arst_n rises, as from reset_sync.

module flush_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic pointer_rst_n,
  output logic rst_n
);

  logic seen_n;
  logic hold_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      seen_n <= 1'b0;
    end else begin
      seen_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    hold_n <= seen_n;
  end

  // scan needs the reset pin to reach the flops directly
  assign pointer_rst_n = scan_mode ? arst_n : seen_n;
  assign rst_n = scan_mode ? arst_n : hold_n;

endmodule
