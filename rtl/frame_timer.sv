// Frame lock and phase counter.
module frame_timer
  import hapuku_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       stem_strobe,
  output logic       locked,
  output logic [3:0] phase,
  output logic       shift_enable,
  output logic       frame_error
);

  localparam logic [3:0] LAST_PHASE = 4'(FRAME_CYCLES - 1);

  // Phase rests at 15 until lock. No unit acts at that phase, so nothing is
  // processed before the first strobe.
  localparam logic [3:0] UNLOCKED_PHASE = 4'hF;

  logic frame_start;

  assign frame_start = (phase == 4'd0);

  // lock and phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      phase <= UNLOCKED_PHASE;
    end else if (!locked) begin
      if (stem_strobe) begin
        locked <= 1'b1;
        phase <= 4'd1;
      end
    end else if (phase == LAST_PHASE) begin
      phase <= 4'd0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign shift_enable = locked ? frame_start : stem_strobe;

  // misplaced or missing strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= locked && (frame_start != stem_strobe);
    end
  end

endmodule
