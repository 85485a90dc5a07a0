// Gain and pan of the eight stems onto the left and right buses.
//
// Stems leave the FIR one per cycle. Each bus has its own 24x18 multiplier:
// radix-4 Booth digits of the sample select multiples of the gain, and the
// first stage reduces them to a carry-save pair, which the second stage adds.
// The products are summed exactly, and the sum of the eighth stem is rounded
// and saturated straight into the EQ input register at E14.
module mix_bus
  import hapuku_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic [3:0]                                   phase,
  input  logic                                         frame_muted,
  input  logic [SAMPLE_WIDTH-1:0]                      fir_value,
  input  logic [STEMS-1:0][BUSES-1:0][GAIN_WIDTH-1:0]  gain,
  output logic [SAMPLE_WIDTH-1:0]                      x_left,
  output logic [SAMPLE_WIDTH-1:0]                      x_right
);

  localparam int DIGITS = SAMPLE_WIDTH / 2;
  localparam int MULTIPLE_WIDTH = GAIN_WIDTH + 1;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + GAIN_WIDTH;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;
  localparam int FRACTION_BITS = 16;
  localparam int SCALED_WIDTH = SUM_WIDTH - FRACTION_BITS;
  localparam int ROWS = DIGITS + 1;

  localparam logic [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1) << (FRACTION_BITS - 1);
  localparam logic [SAMPLE_WIDTH-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};
  localparam logic [SAMPLE_WIDTH-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_WIDTH-1){1'b0}}};

  // Every partial product has its sign bit inverted instead of being sign
  // extended. This constant takes back the 2^18 that each inversion adds.
  function automatic logic [PRODUCT_WIDTH-1:0] sign_correction();
    logic [PRODUCT_WIDTH-1:0] correction;
    correction = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction = correction - (PRODUCT_WIDTH'(1) << (MULTIPLE_WIDTH - 1 + 2 * digit));
    end
    return correction;
  endfunction

  localparam logic [PRODUCT_WIDTH-1:0] SIGN_CORRECTION = sign_correction();

  logic [STEMS-1:0]  stem_select;
  logic              round_load;
  logic              output_load;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negate;
  logic [SAMPLE_WIDTH:0] booth_bits;

  // stem select, high in the cycle that ends at E5+s
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stem_select <= '0;
    end else begin
      for (int stem = 0; stem < STEMS; stem++) begin
        stem_select[stem] <= (phase == 4'((MIX_PRODUCT_EDGE + stem - 1) % FRAME_CYCLES));
      end
    end
  end

  // accumulator and EQ input loads
  // Both are decoded from the phase a cycle ahead, because each drives every
  // bit of both lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_load <= 1'b0;
      output_load <= 1'b0;
    end else begin
      round_load <= phase == 4'((MIX_ACCUMULATE_EDGE - 2) % FRAME_CYCLES);
      output_load <= phase == 4'((EQ_INPUT_EDGE - 1) % FRAME_CYCLES);
    end
  end

  // Booth digits of the sample
  assign booth_bits = {fir_value, 1'b0};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      digit_one[digit] = booth_bits[2*digit+1] ^ booth_bits[2*digit];
      digit_two[digit] = (booth_bits[2*digit+2] && !booth_bits[2*digit+1] && !booth_bits[2*digit]) || (!booth_bits[2*digit+2] && booth_bits[2*digit+1] && booth_bits[2*digit]);
      digit_negate[digit] = booth_bits[2*digit+2];
    end
  end

  for (genvar bus = 0; bus < BUSES; bus++) begin : lane
    logic [GAIN_WIDTH-1:0]     gain_next;
    logic [GAIN_WIDTH-1:0]     gain_ahead;
    logic [GAIN_WIDTH-1:0]     stem_gain;
    logic [MULTIPLE_WIDTH-1:0] partial [DIGITS];
    logic [PRODUCT_WIDTH-1:0]  rows [ROWS];
    logic [PRODUCT_WIDTH-1:0]  level1 [9];
    logic [PRODUCT_WIDTH-1:0]  level2 [6];
    logic [PRODUCT_WIDTH-1:0]  level3 [4];
    logic [PRODUCT_WIDTH-1:0]  level4 [3];
    logic [PRODUCT_WIDTH-1:0]  tree_sum;
    logic [PRODUCT_WIDTH-1:0]  tree_carry;
    logic [PRODUCT_WIDTH-1:0]  sum_register;
    logic [PRODUCT_WIDTH-1:0]  carry_register;
    logic [PRODUCT_WIDTH-1:0]  product;
    logic [SUM_WIDTH-1:0]      extended_product;
    logic [SUM_WIDTH-1:0]      accumulator;
    logic [SUM_WIDTH-1:0]      total;
    logic [SCALED_WIDTH-1:0]   scaled;
    logic [SAMPLE_WIDTH-1:0]   saturated;
    logic [SAMPLE_WIDTH-1:0]   eq_input;

    // gain of the current stem
    // Each gain bit fans out to every Booth row, so the gains of stems 1 to 7
    // are selected a cycle early into a register. Stem 0 takes its gain straight
    // from the register file, so that a gain applied at E4 still reaches it at E5.
    always_comb begin
      gain_next = '0;
      for (int stem = 1; stem < STEMS; stem++) begin
        gain_next |= gain[stem][bus] & {GAIN_WIDTH{stem_select[stem-1]}};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gain_ahead <= '0;
      end else begin
        gain_ahead <= gain_next;
      end
    end

    assign stem_gain = stem_select[0] ? gain[0][bus] : gain_ahead;

    // partial products
    always_comb begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        partial[digit] = (({MULTIPLE_WIDTH{digit_one[digit]}} & {stem_gain[GAIN_WIDTH-1], stem_gain}) | ({MULTIPLE_WIDTH{digit_two[digit]}} & {stem_gain, 1'b0})) ^ {MULTIPLE_WIDTH{digit_negate[digit]}};
      end

      for (int digit = 0; digit < DIGITS; digit++) begin
        rows[digit] = PRODUCT_WIDTH'({!partial[digit][MULTIPLE_WIDTH-1], partial[digit][MULTIPLE_WIDTH-2:0]}) << (2 * digit);
      end
      rows[DIGITS] = SIGN_CORRECTION;

      // Negation carries go into the free bits below the next row. The last one
      // lands on bit 22 of the correction constant, which is zero.
      for (int digit = 1; digit < DIGITS; digit++) begin
        rows[digit][2*digit-2] = digit_negate[digit-1];
      end
      rows[DIGITS][2*DIGITS-2] = digit_negate[DIGITS-1];
    end

    // carry-save reduction, 13 to 2
    always_comb begin
      for (int group = 0; group < 4; group++) begin
        level1[2*group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
        level1[2*group+1] = ((rows[3*group] & rows[3*group+1]) | (rows[3*group] & rows[3*group+2]) | (rows[3*group+1] & rows[3*group+2])) << 1;
      end
      level1[8] = rows[12];

      for (int group = 0; group < 3; group++) begin
        level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
        level2[2*group+1] = ((level1[3*group] & level1[3*group+1]) | (level1[3*group] & level1[3*group+2]) | (level1[3*group+1] & level1[3*group+2])) << 1;
      end

      for (int group = 0; group < 2; group++) begin
        level3[2*group] = level2[3*group] ^ level2[3*group+1] ^ level2[3*group+2];
        level3[2*group+1] = ((level2[3*group] & level2[3*group+1]) | (level2[3*group] & level2[3*group+2]) | (level2[3*group+1] & level2[3*group+2])) << 1;
      end

      level4[0] = level3[0] ^ level3[1] ^ level3[2];
      level4[1] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
      level4[2] = level3[3];

      tree_sum = level4[0] ^ level4[1] ^ level4[2];
      tree_carry = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    end

    // product stages
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_register <= '0;
        carry_register <= '0;
        product <= '0;
      end else begin
        sum_register <= tree_sum;
        carry_register <= tree_carry;
        product <= sum_register + carry_register;
      end
    end

    // accumulate, starting with the rounding constant at stem 0
    // The constant is loaded in the cycle before stem 0 arrives, so that no
    // select sits between the adder and the EQ input register. The same sum,
    // taken at E14 with the eighth product, feeds the EQ input.
    assign extended_product = {{(SUM_WIDTH-PRODUCT_WIDTH){product[PRODUCT_WIDTH-1]}}, product};
    assign total = accumulator + extended_product;
    assign scaled = total[SUM_WIDTH-1:FRACTION_BITS];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
      end else if (round_load) begin
        accumulator <= ROUND;
      end else begin
        accumulator <= total;
      end
    end

    // round and saturate
    always_comb begin
      if (scaled[SCALED_WIDTH-1:SAMPLE_WIDTH-1] == '0 || scaled[SCALED_WIDTH-1:SAMPLE_WIDTH-1] == '1) begin
        saturated = scaled[SAMPLE_WIDTH-1:0];
      end else if (scaled[SCALED_WIDTH-1]) begin
        saturated = SAMPLE_MIN;
      end else begin
        saturated = SAMPLE_MAX;
      end
    end

    // EQ input register, zero in a muted frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        eq_input <= '0;
      end else if (output_load) begin
        eq_input <= frame_muted ? '0 : saturated;
      end
    end
  end

  assign x_left = lane[0].eq_input;
  assign x_right = lane[1].eq_input;

endmodule
