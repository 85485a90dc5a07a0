// Last 64 bits of every stem, shifted once per frame.
module stem_history
  import hapuku_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  shift_enable,
  input  logic [STEMS-1:0]                      stem_bit,
  output logic [STEMS-1:0][HISTORY_LENGTH-1:0]  history
);

  for (genvar stem = 0; stem < STEMS; stem++) begin : stem_shift
    logic                      shift_clk;
    logic [HISTORY_LENGTH-1:0] bits;

    clock_gate shift_gate (
      .clk(clk),
      .enable(shift_enable),
      .test_enable(scan_en),
      .gclk(shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= {bits[HISTORY_LENGTH-2:0], stem_bit[stem]};
      end
    end

    assign history[stem] = bits;
  end

endmodule
