// Seventh-order one-bit requantizer of one bus: an integrator and three LDI resonator
// pairs with feed-forward to the quantizer, all coefficients as fixed shift-and-add digits.
// The quantizer input is reduced to carry-save form in the first cycle after u arrives,
// and the second cycle resolves its sign, registers the bit and updates the integrator and
// the first state of each pair. The second state of each pair adds the new first state one
// edge later, so the pairs stay lossless without a second adder in series.
module requantizer
  import hapuku_pkg::*;
#(
  parameter int START_PHASE = 0
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [3:0]              phase,
  input  logic                    frame_muted,
  input  logic [SAMPLE_WIDTH-1:0] u,
  output logic                    bit_out,
  output logic                    overload
);

  localparam int STATE_WIDTH = 26;
  localparam int UPDATE_WIDTH = STATE_WIDTH + 1;
  localparam int SUM_WIDTH = 29;
  localparam int PAIRS = 3;

  localparam logic [3:0] SUM_PHASE = 4'((START_PHASE + 1) % FRAME_CYCLES);
  localparam logic [3:0] DECIDE_PHASE = 4'((START_PHASE + 2) % FRAME_CYCLES);

  localparam logic signed [UPDATE_WIDTH-1:0] FEEDBACK_LEVEL = UPDATE_WIDTH'(1 << (SAMPLE_WIDTH - 1));
  localparam logic signed [STATE_WIDTH-1:0] STATE_MAX = {1'b0, {(STATE_WIDTH - 1){1'b1}}};
  localparam logic signed [STATE_WIDTH-1:0] STATE_MIN = {1'b1, {(STATE_WIDTH - 1){1'b0}}};

  // Feed-forward digits. State 0 is the integrator, followed by the first and second
  // state of each pair, and each digit adds or subtracts its state shifted right.
  localparam int DIGITS = 21;
  localparam int DIGIT_STATE [DIGITS] = '{
    0, 0, 0,
    1, 1, 1,
    2, 2, 2,
    3, 3, 3,
    4, 4, 4,
    5, 5, 5,
    6, 6, 6
  };
  localparam int DIGIT_SHIFT [DIGITS] = '{
    1, 6, 9,
    1, 5, 8,
    1, 3, 6,
    1, 4, 7,
    1, 2, 5,
    1, 4, 7,
    2, 5, 11
  };
  localparam bit DIGIT_NEGATIVE [DIGITS] = '{
    0, 0, 0,
    0, 1, 1,
    0, 0, 0,
    0, 0, 1,
    0, 0, 1,
    0, 0, 0,
    0, 1, 1
  };

  // Resonator digits
  localparam int INPUT_SHIFT [PAIRS] = '{2, 3, 4};
  localparam int COUPLING_SHIFT [PAIRS] = '{3, 4, 4};
  localparam int FEEDBACK_SHIFT [3 * PAIRS] = '{
    13, 15, 17,
    10, 13, 17,
    9, 13, 15
  };
  localparam bit FEEDBACK_NEGATIVE [3 * PAIRS] = '{
    0, 0, 0,
    0, 0, 1,
    0, 1, 1
  };

  // carry-save tree size
  localparam int TERMS = DIGITS + 2;

  function automatic int row_count(int level);
    int count;
    count = TERMS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int level;
    level = 0;
    while (row_count(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  function automatic int negative_digits();
    int count;
    count = 0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      count += int'(DIGIT_NEGATIVE[digit]);
    end
    return count;
  endfunction

  localparam int DEPTH = tree_depth();

  function automatic logic signed [STATE_WIDTH-1:0] saturate(logic signed [UPDATE_WIDTH-1:0] value);
    if (value[UPDATE_WIDTH-1] == value[UPDATE_WIDTH-2]) begin
      return value[STATE_WIDTH-1:0];
    end
    return value[UPDATE_WIDTH-1] ? STATE_MIN : STATE_MAX;
  endfunction

  function automatic logic overflows(logic signed [UPDATE_WIDTH-1:0] value);
    return value[UPDATE_WIDTH-1] != value[UPDATE_WIDTH-2];
  endfunction

  logic signed [STATE_WIDTH-1:0] integrator;
  logic signed [STATE_WIDTH-1:0] first_state [PAIRS];
  logic signed [STATE_WIDTH-1:0] second_state [PAIRS];
  logic signed [STATE_WIDTH-1:0] state [7];

  assign state[0] = integrator;
  assign state[1] = first_state[0];
  assign state[2] = second_state[0];
  assign state[3] = first_state[1];
  assign state[4] = second_state[1];
  assign state[5] = first_state[2];
  assign state[6] = second_state[2];

  // update enables and gated clocks
  logic decide_enable;
  logic couple_enable;
  logic decide_clk;
  logic couple_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_enable <= 1'b0;
      couple_enable <= 1'b0;
    end else begin
      decide_enable <= (phase == SUM_PHASE);
      couple_enable <= (phase == DECIDE_PHASE);
    end
  end

  // Gates stay open during reset, so that a simulator that misses the reset's
  // first edge still loads the reset values at a clock edge.
  clock_gate decide_gate (
    .clk         (clk),
    .enable      (decide_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (decide_clk)
  );

  clock_gate couple_gate (
    .clk         (clk),
    .enable      (couple_enable || !rst_n),
    .test_enable (scan_en),
    .gclk        (couple_clk)
  );

  // quantizer input terms
  logic [SUM_WIDTH-1:0] terms [TERMS];

  assign terms[0] = SUM_WIDTH'($signed(u));
  assign terms[TERMS-1] = SUM_WIDTH'(negative_digits());

  for (genvar digit = 0; digit < DIGITS; digit++) begin : feed_forward
    logic signed [SUM_WIDTH-1:0] shifted;

    assign shifted = SUM_WIDTH'(state[DIGIT_STATE[digit]] >>> DIGIT_SHIFT[digit]);

    if (DIGIT_NEGATIVE[digit]) begin : subtract
      assign terms[1 + digit] = ~shifted;
    end else begin : add
      assign terms[1 + digit] = shifted;
    end
  end

  // carry-save reduction
  for (genvar level = 0; level <= DEPTH; level++) begin : tree
    localparam int COUNT = row_count(level);

    logic [SUM_WIDTH-1:0] row [COUNT];

    if (level == 0) begin : leaves
      for (genvar term = 0; term < COUNT; term++) begin : copy
        assign row[term] = terms[term];
      end
    end else begin : compress
      localparam int ABOVE = row_count(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : adder
        logic [SUM_WIDTH-1:0] a;
        logic [SUM_WIDTH-1:0] b;
        logic [SUM_WIDTH-1:0] c;
        logic [SUM_WIDTH-2:0] majority;

        assign a = tree[level - 1].row[3 * group];
        assign b = tree[level - 1].row[3 * group + 1];
        assign c = tree[level - 1].row[3 * group + 2];
        assign majority = (a[SUM_WIDTH-2:0] & b[SUM_WIDTH-2:0]) | (a[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]) | (b[SUM_WIDTH-2:0] & c[SUM_WIDTH-2:0]);
        assign row[2 * group] = a ^ b ^ c;
        assign row[2 * group + 1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : pass
        assign row[2 * GROUPS + rest] = tree[level - 1].row[3 * GROUPS + rest];
      end
    end
  end

  // Loaded at every edge. Only the value taken at the SUM_PHASE edge is used, and u and
  // the states are steady through the cycle before it.
  logic [SUM_WIDTH-1:0] partial_sum;
  logic [SUM_WIDTH-1:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum <= tree[DEPTH].row[0];
    partial_carry <= tree[DEPTH].row[1];
  end

  // quantizer
  logic [SUM_WIDTH-1:0] quantizer_input;
  logic decision;

  assign quantizer_input = partial_sum + partial_carry;
  assign decision = !quantizer_input[SUM_WIDTH-1];

  // integrator, both feedback signs ahead of the decision
  logic signed [UPDATE_WIDTH-1:0] integrator_base;
  logic signed [UPDATE_WIDTH-1:0] integrator_up;
  logic signed [UPDATE_WIDTH-1:0] integrator_down;
  logic signed [STATE_WIDTH-1:0] integrator_next;
  logic integrator_clipped;

  assign integrator_base = UPDATE_WIDTH'(integrator) + UPDATE_WIDTH'($signed(u));
  assign integrator_up = integrator_base + FEEDBACK_LEVEL;
  assign integrator_down = integrator_base - FEEDBACK_LEVEL;
  assign integrator_next = decision ? saturate(integrator_down) : saturate(integrator_up);
  assign integrator_clipped = decision ? overflows(integrator_down) : overflows(integrator_up);

  // first state of each pair, from the old states
  logic signed [UPDATE_WIDTH-1:0] first_total [PAIRS];
  logic [PAIRS-1:0] first_clipped;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : first_update
    logic signed [UPDATE_WIDTH-1:0] drive;
    logic signed [UPDATE_WIDTH-1:0] feedback [3];

    assign drive = UPDATE_WIDTH'(state[2 * pair] >>> INPUT_SHIFT[pair]);

    for (genvar digit = 0; digit < 3; digit++) begin : digits
      if (FEEDBACK_NEGATIVE[3 * pair + digit]) begin : add
        assign feedback[digit] = UPDATE_WIDTH'(second_state[pair] >>> FEEDBACK_SHIFT[3 * pair + digit]);
      end else begin : subtract
        assign feedback[digit] = -UPDATE_WIDTH'(second_state[pair] >>> FEEDBACK_SHIFT[3 * pair + digit]);
      end
    end

    assign first_total[pair] = UPDATE_WIDTH'(first_state[pair]) + drive + feedback[0] + feedback[1] + feedback[2];
    assign first_clipped[pair] = overflows(first_total[pair]);
  end

  // decision edge
  logic muted;
  logic decide_clipped;

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_out <= 1'b0;
      muted <= 1'b1;
      decide_clipped <= 1'b0;
      integrator <= '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        first_state[pair] <= '0;
      end
    end else if (frame_muted) begin
      bit_out <= 1'b0;
      muted <= 1'b1;
      decide_clipped <= 1'b0;
      integrator <= '0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        first_state[pair] <= '0;
      end
    end else begin
      bit_out <= decision;
      muted <= 1'b0;
      decide_clipped <= integrator_clipped || (|first_clipped);
      integrator <= integrator_next;
      for (int pair = 0; pair < PAIRS; pair++) begin
        first_state[pair] <= saturate(first_total[pair]);
      end
    end
  end

  // second state of each pair, from the new first state
  logic signed [UPDATE_WIDTH-1:0] second_total [PAIRS];
  logic [PAIRS-1:0] second_clipped;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : second_update
    assign second_total[pair] = UPDATE_WIDTH'(second_state[pair]) + UPDATE_WIDTH'(first_state[pair] >>> COUPLING_SHIFT[pair]);
    assign second_clipped[pair] = overflows(second_total[pair]);
  end

  // coupling edge
  always_ff @(posedge couple_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        second_state[pair] <= '0;
      end
    end else if (muted) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        second_state[pair] <= '0;
      end
    end else begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        second_state[pair] <= saturate(second_total[pair]);
      end
    end
  end

  // one overload pulse per frame, after the coupling edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overload <= 1'b0;
    end else begin
      overload <= couple_enable && !muted && (decide_clipped || (|second_clipped));
    end
  end

endmodule
