// Pipelined multiply-add of the EQ section, computing (negate ? -C : C) * m + round * 2^23 + addend
// exactly in 54 bits. The multiplicand is radix-4 Booth coded into 12 rows, and negation flips
// the Booth digits, so -C * m stays exact for the most negative operands. Stage 1 reduces the
// rows to four in carry-save form, stage 2 adds the addend (presented one cycle after the
// operands) down to two rows, and stage 3 is the carry-propagate adder.
module eq_multiplier (
  input  logic        clk,
  input  logic [27:0] coefficient,
  input  logic [23:0] multiplicand,
  input  logic        negate,
  input  logic        round,
  input  logic [53:0] addend,
  output logic [53:0] result
);

  localparam int WIDTH = 54;
  localparam int ROWS = 12;

  // Each Booth row keeps its sign bit inverted; this constant (minus the sum of 2^(28 + 2i))
  // completes the sign extension of all twelve rows.
  localparam logic [WIDTH-1:0] SIGN_CONSTANT = 54'h3a_aaaa_b000_0000;

  function automatic logic [WIDTH-1:0] majority(
    input logic [WIDTH-1:0] a,
    input logic [WIDTH-1:0] b,
    input logic [WIDTH-1:0] c
  );
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Booth rows
  logic [WIDTH-1:0] rows [ROWS+1];

  always_comb begin
    logic [24:0] extended;
    logic [28:0] magnitude;
    logic [28:0] selected;
    logic        one;
    logic        two;
    logic        minus;
    logic [WIDTH-1:0] corrections;

    extended = {multiplicand, 1'b0};
    corrections = SIGN_CONSTANT;
    for (int i = 0; i < ROWS; i++) begin
      one = extended[2*i+1] ^ extended[2*i];
      two = (extended[2*i+2] & ~extended[2*i+1] & ~extended[2*i]) | (~extended[2*i+2] & extended[2*i+1] & extended[2*i]);
      minus = extended[2*i+2] ^ negate;
      magnitude = '0;
      if (one) begin
        magnitude = {coefficient[27], coefficient};
      end
      if (two) begin
        magnitude = {coefficient, 1'b0};
      end
      selected = magnitude ^ {29{minus}};
      rows[i] = '0;
      rows[i][2*i +: 29] = {~selected[28], selected[27:0]};
      corrections[2*i] = minus;
    end
    corrections[23] = round;
    rows[ROWS] = corrections;
  end

  // Stage 1: 13 rows to 4
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] stage1 [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2*i] = rows[3*i] ^ rows[3*i+1] ^ rows[3*i+2];
      level1[2*i+1] = majority(rows[3*i], rows[3*i+1], rows[3*i+2]) << 1;
    end
    level1[8] = rows[12];

    for (int i = 0; i < 3; i++) begin
      level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
      level2[2*i+1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]) << 1;
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
      level3[2*i+1] = majority(level2[3*i], level2[3*i+1], level2[3*i+2]) << 1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      stage1[i] <= level3[i];
    end
  end

  // Stage 2: 4 rows and the addend to 2
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] level5 [3];
  logic [WIDTH-1:0] stage2_sum;
  logic [WIDTH-1:0] stage2_carry;

  always_comb begin
    level4[0] = stage1[0] ^ stage1[1] ^ stage1[2];
    level4[1] = majority(stage1[0], stage1[1], stage1[2]) << 1;
    level4[2] = stage1[3];

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = majority(level4[0], level4[1], level4[2]) << 1;
    level5[2] = addend;
  end

  always_ff @(posedge clk) begin
    stage2_sum <= level5[0] ^ level5[1] ^ level5[2];
    stage2_carry <= majority(level5[0], level5[1], level5[2]) << 1;
  end

  // Stage 3: carry-propagate add
  always_ff @(posedge clk) begin
    result <= stage2_sum + stage2_carry;
  end

endmodule
