// Output register of the two master bits, with the silence pattern for muted frames.
module master_out
  import hapuku_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] phase,
  input  logic       frame_muted,
  input  logic       bit_left,
  input  logic       bit_right,
  output logic [1:0] master_bit,
  output logic       master_strobe
);

  localparam logic [3:0] LAUNCH_PHASE = 4'(OUTPUT_EDGE % FRAME_CYCLES);

  logic       launch;
  logic [2:0] silence_position;
  logic       silence_bit;

  // The frame timer holds phase at 15 until lock, so launch stays low before it.
  assign launch = (phase == LAUNCH_PHASE);
  assign silence_bit = SILENCE_PATTERN[3'd7 - silence_position];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_strobe <= 1'b0;
    end else begin
      master_strobe <= launch;
    end
  end

  // the pattern restarts with every run of muted frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_bit <= 2'b00;
      silence_position <= 3'd0;
    end else if (launch) begin
      if (frame_muted) begin
        master_bit <= {silence_bit, silence_bit};
        silence_position <= silence_position + 3'd1;
      end else begin
        master_bit <= {bit_right, bit_left};
        silence_position <= 3'd0;
      end
    end
  end

endmodule
