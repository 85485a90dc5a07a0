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
