// Four-state check that reset leaves no unknown on the outputs
`timescale 1ns/10ps

module xcheck_tb;

  localparam real CLK_PERIOD = 7.3814;
  localparam real RING_PERIOD = 40.0;
  localparam int FRAMES = 40;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] stem_bit = '0;
  logic stem_strobe = 1'b0;
  logic ring_in_valid = 1'b0;
  logic ring_in_first = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire [1:0] master_bit;
  wire master_strobe;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  hapuku_dsp dut (
    .clk(clk),
    .rst_n(rst_n),
    .stem_bit(stem_bit),
    .stem_strobe(stem_strobe),
    .master_bit(master_bit),
    .master_strobe(master_strobe),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  bit checking = 0;
  int core_errors = 0;
  int ring_errors = 0;
  int core_samples = 0;
  int ring_samples = 0;
  int strobes = 0;
  int ring_words = 0;
  int seed = 5;

  // Icarus 13 reports every concatenation as unknown in $isunknown.
  function automatic bit unknown(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  // outputs sampled half a cycle after each edge
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if (unknown({master_strobe, master_bit, scan_out})) begin
        if (core_errors < 5) begin
          $display("FAIL at %0.1f ns: master_strobe %b master_bit %b scan_out %b", $realtime, master_strobe,
                   master_bit, scan_out);
        end
        core_errors++;
      end
      if (master_strobe === 1'b1) strobes++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if (unknown({ring_out_valid, ring_out_first}) || (ring_out_valid === 1'b1 && unknown(ring_out_data))) begin
        if (ring_errors < 5) begin
          $display("FAIL at %0.1f ns: ring_out_valid %b ring_out_first %b ring_out_data %h", $realtime,
                   ring_out_valid, ring_out_first, ring_out_data);
        end
        ring_errors++;
      end
      if (ring_out_valid === 1'b1) ring_words++;
    end
  end

  // stems, one strobe every twelve cycles
  initial begin
    wait (rst_n);
    repeat (20) @(posedge clk);
    forever begin
      @(negedge clk);
      stem_strobe = 1'b1;
      stem_bit = $random(seed);
      @(negedge clk);
      stem_strobe = 1'b0;
      repeat (10) @(negedge clk);
    end
  end

  // ring packets: a read of INFO, then a write of CONTROL
  task automatic send_packet(input logic [15:0] header, input logic [31:0] data);
    for (int word = 0; word < 10; word++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = (word == 0);
      case (word)
        0: ring_in_data = header;
        1: ring_in_data = data[31:16];
        2: ring_in_data = data[15:0];
        default: ring_in_data = 16'h0000;
      endcase
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1;
    repeat (6) @(posedge ring_clk);
    send_packet(16'h8803, 32'h0);
    repeat (4) @(posedge ring_clk);
    send_packet(16'h4800, 32'h1);
    repeat (4) @(posedge ring_clk);
    send_packet(16'h8801, 32'h0);
  end

  initial begin
    wait (rst_n);
    repeat (FRAMES * 12 + 40) @(posedge clk);
    if (strobes == 0) begin
      $display("FAIL no master_strobe after %0d frames", FRAMES);
      core_errors++;
    end
    $display("%s core outputs: %0d cycles, %0d with an unknown, %0d strobes", core_errors ? "FAIL" : "PASS",
             core_samples, core_errors, strobes);
    if (ring_words == 0) begin
      $display("FAIL no ring word came out");
      ring_errors++;
    end
    $display("%s ring outputs: %0d cycles, %0d with an unknown, %0d words passed", ring_errors ? "FAIL" : "PASS",
             ring_samples, ring_errors, ring_words);
    if (core_errors + ring_errors > 0) begin
      $display("xcheck: FAIL");
      $fatal(1);
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
