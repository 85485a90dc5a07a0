// One delta-operator biquad per bus, sharing one pipelined multiplier between both buses.
// In every 12-cycle frame the multiplier takes the ten products in a fixed order, starting
// with B0 * x of each bus one cycle after x arrives, so y is out four cycles after x. The
// remaining products are paired so that P * x - Q * y comes out of the multiplier exact, and
// each pair then updates one state through a shift, carry-save and saturating add pipeline.
module eq_section
  import hapuku_pkg::*;
#(
  parameter int START_PHASE = 2
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,
  input  logic [3:0]                                     phase,
  input  logic                                           frame_muted,
  input  logic [SAMPLE_WIDTH-1:0]                        x_left,
  input  logic [SAMPLE_WIDTH-1:0]                        x_right,
  input  logic [COEFS_PER_BUS-1:0][COEF_WIDTH-1:0]       coef_left,
  input  logic [SHIFT_WIDTH-1:0]                         shift_left,
  input  logic [COEFS_PER_BUS-1:0][COEF_WIDTH-1:0]       coef_right,
  input  logic [SHIFT_WIDTH-1:0]                         shift_right,
  output logic [SAMPLE_WIDTH-1:0]                        y_left,
  output logic [SAMPLE_WIDTH-1:0]                        y_right
);

  localparam int B0 = 0;
  localparam int P1 = 1;
  localparam int P2 = 2;
  localparam int Q1 = 3;
  localparam int Q2 = 4;

  localparam int STATE_WIDTH = 60;
  localparam int SUM_WIDTH = 62;
  localparam int PRODUCT_WIDTH = 54;

  // Multiplier issue order, counted in cycles after the x_left edge (issue i goes in at
  // edge i + 1). Each Q product follows its P product by two issues, so the P product is in
  // the result register just when the Q product needs it as addend.
  localparam int ISSUE_B0_LEFT = 0;
  localparam int ISSUE_B0_RIGHT = 1;
  localparam int ISSUE_P1_LEFT = 2;
  localparam int ISSUE_P1_RIGHT = 3;
  localparam int ISSUE_Q1_LEFT = 4;
  localparam int ISSUE_Q1_RIGHT = 5;
  localparam int ISSUE_P2_LEFT = 6;
  localparam int ISSUE_P2_RIGHT = 7;
  localparam int ISSUE_Q2_LEFT = 8;
  localparam int ISSUE_Q2_RIGHT = 9;
  localparam int ISSUES = 10;

  // Frame slot: slot n is the cycle that ends with edge T + n, where T loads x_left
  logic [3:0] slot;

  always_comb begin
    if (phase >= 4'(START_PHASE)) begin
      slot = phase - 4'(START_PHASE);
    end else begin
      slot = phase + 4'(FRAME_CYCLES - START_PHASE);
    end
  end

  // Frame controls
  logic [ISSUES-1:0] issue;
  logic              use_x_left;
  logic              use_x_right;
  logic              use_y_left;
  logic              use_y_right;
  logic              negate;
  logic              round;
  logic              add_w1_left;
  logic              add_w1_right;
  logic              add_feedback;
  logic              muted;
  logic              y_left_enable;
  logic              y_right_enable;
  logic              update_enable;
  logic              w1_left_enable;
  logic              w1_right_enable;
  logic              w2_left_enable;
  logic              w2_right_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= '0;
      use_x_left <= 1'b0;
      use_x_right <= 1'b0;
      use_y_left <= 1'b0;
      use_y_right <= 1'b0;
      negate <= 1'b0;
      round <= 1'b0;
      add_w1_left <= 1'b0;
      add_w1_right <= 1'b0;
      add_feedback <= 1'b0;
      muted <= 1'b1;
      y_left_enable <= 1'b0;
      y_right_enable <= 1'b0;
      update_enable <= 1'b0;
      w1_left_enable <= 1'b0;
      w1_right_enable <= 1'b0;
      w2_left_enable <= 1'b0;
      w2_right_enable <= 1'b0;
    end else begin
      issue <= '0;
      if (slot < 4'(ISSUES)) begin
        issue[slot] <= 1'b1;
      end
      use_x_left <= slot == 4'(ISSUE_B0_LEFT) || slot == 4'(ISSUE_P1_LEFT) || slot == 4'(ISSUE_P2_LEFT);
      use_x_right <= slot == 4'(ISSUE_B0_RIGHT) || slot == 4'(ISSUE_P1_RIGHT) || slot == 4'(ISSUE_P2_RIGHT);
      use_y_left <= slot == 4'(ISSUE_Q1_LEFT) || slot == 4'(ISSUE_Q2_LEFT);
      use_y_right <= slot == 4'(ISSUE_Q1_RIGHT) || slot == 4'(ISSUE_Q2_RIGHT);
      negate <= slot == 4'(ISSUE_Q1_LEFT) || slot == 4'(ISSUE_Q1_RIGHT) || slot == 4'(ISSUE_Q2_LEFT) || slot == 4'(ISSUE_Q2_RIGHT);
      round <= slot == 4'(ISSUE_B0_LEFT) || slot == 4'(ISSUE_B0_RIGHT);

      // Addend selects
      add_w1_left <= issue[ISSUE_B0_LEFT] & ~muted;
      add_w1_right <= issue[ISSUE_B0_RIGHT] & ~muted;
      add_feedback <= issue[ISSUE_Q1_LEFT] | issue[ISSUE_Q1_RIGHT] | issue[ISSUE_Q2_LEFT] | issue[ISSUE_Q2_RIGHT];

      if (slot == 4'd0) begin
        muted <= frame_muted;
      end

      // Clock enables are registered a cycle ahead so that they settle long before the
      // gate latches them.
      y_left_enable <= slot == 4'd3;
      y_right_enable <= slot == 4'd4;
      update_enable <= slot == 4'd7 || slot == 4'd8 || slot == 4'd11 || slot == 4'd0;
      w1_left_enable <= slot == 4'd8;
      w1_right_enable <= slot == 4'd9;
      w2_left_enable <= slot == 4'd0;
      w2_right_enable <= slot == 4'd1;
    end
  end

  // Multiplier operands
  logic [ISSUES-1:0][COEF_WIDTH-1:0] issue_coefficient;
  logic [COEF_WIDTH-1:0]    coefficient_next;
  logic [COEF_WIDTH-1:0]    coefficient_ahead;
  logic [COEF_WIDTH-1:0]    coefficient;
  logic [SAMPLE_WIDTH-1:0]  multiplicand;
  logic [PRODUCT_WIDTH-1:0] addend;
  logic [PRODUCT_WIDTH-1:0] product;
  logic [STATE_WIDTH-1:0]   w1_left;
  logic [STATE_WIDTH-1:0]   w1_right;
  logic [STATE_WIDTH-1:0]   w2_left;
  logic [STATE_WIDTH-1:0]   w2_right;

  assign issue_coefficient[ISSUE_B0_LEFT] = coef_left[B0];
  assign issue_coefficient[ISSUE_B0_RIGHT] = coef_right[B0];
  assign issue_coefficient[ISSUE_P1_LEFT] = coef_left[P1];
  assign issue_coefficient[ISSUE_P1_RIGHT] = coef_right[P1];
  assign issue_coefficient[ISSUE_Q1_LEFT] = coef_left[Q1];
  assign issue_coefficient[ISSUE_Q1_RIGHT] = coef_right[Q1];
  assign issue_coefficient[ISSUE_P2_LEFT] = coef_left[P2];
  assign issue_coefficient[ISSUE_P2_RIGHT] = coef_right[P2];
  assign issue_coefficient[ISSUE_Q2_LEFT] = coef_left[Q2];
  assign issue_coefficient[ISSUE_Q2_RIGHT] = coef_right[Q2];

  // Coefficient select
  // Each coefficient word fans out to every Booth row, so the ten-way select is
  // taken a cycle early into a register. The left B0 is the exception and comes
  // straight from the port, because the commit copy lands at edge T, one cycle
  // before its issue.
  always_comb begin
    coefficient_next = '0;
    for (int index = 1; index < ISSUES; index++) begin
      if (issue[index-1]) coefficient_next |= issue_coefficient[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_ahead <= '0;
    end else begin
      coefficient_ahead <= coefficient_next;
    end
  end

  assign coefficient = issue[ISSUE_B0_LEFT] ? issue_coefficient[ISSUE_B0_LEFT] : coefficient_ahead;

  always_comb begin
    multiplicand = '0;
    if (use_x_left) multiplicand |= x_left;
    if (use_x_right) multiplicand |= x_right;
    if (use_y_left) multiplicand |= y_left;
    if (use_y_right) multiplicand |= y_right;

    // W1 enters without its 7 bits below the product LSB, which never carry into y
    addend = '0;
    if (add_w1_left) addend |= PRODUCT_WIDTH'($signed(w1_left[STATE_WIDTH-1:7]));
    if (add_w1_right) addend |= PRODUCT_WIDTH'($signed(w1_right[STATE_WIDTH-1:7]));
    if (add_feedback) addend |= product;
  end

  eq_multiplier multiplier (
    .clk          (clk),
    .coefficient  (coefficient),
    .multiplicand (multiplicand),
    .negate       (negate),
    .round        (round),
    .addend       (addend),
    .result       (product)
  );

  // Output rounding and saturation
  logic [SAMPLE_WIDTH-1:0] y_next;
  logic                    y_clip;

  always_comb begin
    y_clip = product[53:47] != {7{product[47]}};
    y_next = product[47:24];
    if (y_clip) begin
      y_next = {product[53], {(SAMPLE_WIDTH-1){~product[53]}}};
    end
  end

  logic y_left_clk;
  logic y_right_clk;

  // Gates stay open during reset, so that a simulator that misses the reset's
  // first edge still loads the reset values at a clock edge.
  clock_gate y_left_gate (
    .clk         (clk),
    .enable      (y_left_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (y_left_clk)
  );

  clock_gate y_right_gate (
    .clk         (clk),
    .enable      (y_right_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (y_right_clk)
  );

  always_ff @(posedge y_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_left <= '0;
    end else begin
      y_left <= y_next;
    end
  end

  always_ff @(posedge y_right_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_right <= '0;
    end else begin
      y_right <= y_next;
    end
  end

  // Update controls
  // Shift and mute are captured as each v lands, because the last update of a frame runs
  // after the next frame's commit edge.
  logic [SHIFT_WIDTH-1:0] update_shift;
  logic                   update_first;
  logic                   update_right;
  logic                   update_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_shift <= '0;
      update_first <= 1'b0;
      update_right <= 1'b0;
      update_clear <= 1'b1;
    end else begin
      if (slot == 4'd7 || slot == 4'd11) begin
        update_shift <= shift_left;
        update_first <= slot == 4'd7;
        update_right <= 1'b0;
        update_clear <= muted;
      end
      if (slot == 4'd8 || slot == 4'd0) begin
        update_shift <= shift_right;
        update_first <= slot == 4'd8;
        update_right <= 1'b1;
        update_clear <= muted;
      end
    end
  end

  // State update, carry-save stage
  logic signed [STATE_WIDTH-1:0] scaled_product;
  logic signed [STATE_WIDTH-1:0] scaled_state;
  logic        [STATE_WIDTH-1:0] target;
  logic        [SUM_WIDTH-1:0]   term_target;
  logic        [SUM_WIDTH-1:0]   term_product;
  logic        [SUM_WIDTH-1:0]   term_state;

  always_comb begin
    scaled_product = $signed({product[52:0], 7'b0}) >>> update_shift;

    scaled_state = '0;
    if (update_first) begin
      scaled_state = $signed(update_right ? w2_right : w2_left) >>> update_shift;
    end

    if (update_first) begin
      target = update_right ? w1_right : w1_left;
    end else begin
      target = update_right ? w2_right : w2_left;
    end

    term_target = SUM_WIDTH'($signed(target));
    term_product = SUM_WIDTH'(scaled_product);
    term_state = SUM_WIDTH'(scaled_state);
  end

  logic update_clk;
  logic [SUM_WIDTH-1:0] update_sum;
  logic [SUM_WIDTH-1:0] update_carry;

  clock_gate update_gate (
    .clk         (clk),
    .enable      (update_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (update_clk)
  );

  // A muted frame loads zeros here, which clears every state it updates.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_sum <= '0;
      update_carry <= '0;
    end else if (update_clear) begin
      update_sum <= '0;
      update_carry <= '0;
    end else begin
      update_sum <= term_target ^ term_product ^ term_state;
      update_carry <= ((term_target & term_product) | (term_target & term_state) | (term_product & term_state)) << 1;
    end
  end

  // State update, saturating add
  logic [SUM_WIDTH-1:0]   total;
  logic [STATE_WIDTH-1:0] state_next;

  always_comb begin
    total = update_sum + update_carry;
    state_next = total[STATE_WIDTH-1:0];
    if (total[SUM_WIDTH-1:STATE_WIDTH-1] != {3{total[SUM_WIDTH-1]}}) begin
      state_next = {total[SUM_WIDTH-1], {(STATE_WIDTH-1){~total[SUM_WIDTH-1]}}};
    end
  end

  // States, each loaded once per frame
  logic w1_left_clk;
  logic w1_right_clk;
  logic w2_left_clk;
  logic w2_right_clk;

  clock_gate w1_left_gate (
    .clk         (clk),
    .enable      (w1_left_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (w1_left_clk)
  );

  clock_gate w1_right_gate (
    .clk         (clk),
    .enable      (w1_right_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (w1_right_clk)
  );

  clock_gate w2_left_gate (
    .clk         (clk),
    .enable      (w2_left_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (w2_left_clk)
  );

  clock_gate w2_right_gate (
    .clk         (clk),
    .enable      (w2_right_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (w2_right_clk)
  );

  always_ff @(posedge w1_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_left <= '0;
    end else begin
      w1_left <= state_next;
    end
  end

  always_ff @(posedge w1_right_clk or negedge rst_n) begin
    if (!rst_n) begin
      w1_right <= '0;
    end else begin
      w1_right <= state_next;
    end
  end

  always_ff @(posedge w2_left_clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_left <= '0;
    end else begin
      w2_left <= state_next;
    end
  end

  always_ff @(posedge w2_right_clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_right <= '0;
    end else begin
      w2_right <= state_next;
    end
  end

endmodule
