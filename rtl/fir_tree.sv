// Sum of the eight table reads of one stem, rounded to a 24-bit sample.
//
// A new stem arrives every cycle. The first stage reduces the eight reads and
// the rounding constant to a carry-save pair, and the second adds the pair,
// drops the eight fraction bits and saturates.
module fir_tree
  import hapuku_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [TABLES-1:0][TABLE_WIDTH-1:0] read_data,
  output logic [SAMPLE_WIDTH-1:0]            fir_value
);

  // One bit above the 35-bit exact sum keeps the rounding constant from
  // wrapping a full-scale positive sum.
  localparam int SUM_WIDTH = TABLE_WIDTH + 4;
  localparam int FRACTION_BITS = 8;
  localparam int ROWS = TABLES + 1;
  localparam int SCALED_WIDTH = SUM_WIDTH - FRACTION_BITS;

  localparam logic [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1) << (FRACTION_BITS - 1);
  localparam logic [SAMPLE_WIDTH-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};
  localparam logic [SAMPLE_WIDTH-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_WIDTH-1){1'b0}}};

  logic [SUM_WIDTH-1:0] rows [ROWS];
  logic [SUM_WIDTH-1:0] level1 [6];
  logic [SUM_WIDTH-1:0] level2 [4];
  logic [SUM_WIDTH-1:0] level3 [3];
  logic [SUM_WIDTH-1:0] tree_sum;
  logic [SUM_WIDTH-1:0] tree_carry;
  logic [SUM_WIDTH-1:0] sum_register;
  logic [SUM_WIDTH-1:0] carry_register;
  logic [SCALED_WIDTH-1:0] scaled;
  logic [SAMPLE_WIDTH-1:0] saturated;

  // operands
  always_comb begin
    for (int row = 0; row < TABLES; row++) begin
      rows[row] = {{(SUM_WIDTH-TABLE_WIDTH){read_data[row][TABLE_WIDTH-1]}}, read_data[row]};
    end
    rows[TABLES] = ROUND;
  end

  // carry-save reduction, 9 to 2
  always_comb begin
    for (int group = 0; group < 3; group++) begin
      level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
      level1[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
    end

    for (int group = 0; group < 2; group++) begin
      level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
      level2[2*group+1] = ((level1[3*group] & level1[3*group+1]) | (level1[3*group] & level1[3*group+2]) | (level1[3*group+1] & level1[3*group+2])) << 1;
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];

    tree_sum = level3[0] ^ level3[1] ^ level3[2];
    tree_carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_register <= '0;
      carry_register <= '0;
    end else begin
      sum_register <= tree_sum;
      carry_register <= tree_carry;
    end
  end

  // add, drop fraction, saturate
  assign scaled = SCALED_WIDTH'((sum_register + carry_register) >> FRACTION_BITS);

  always_comb begin
    if (scaled[SCALED_WIDTH-1:SAMPLE_WIDTH-1] == '0 || scaled[SCALED_WIDTH-1:SAMPLE_WIDTH-1] == '1) begin
      saturated = scaled[SAMPLE_WIDTH-1:0];
    end else if (scaled[SCALED_WIDTH-1]) begin
      saturated = SAMPLE_MIN;
    end else begin
      saturated = SAMPLE_MAX;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_value <= '0;
    end else begin
      fir_value <= saturated;
    end
  end

endmodule
