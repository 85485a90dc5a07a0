// Scan shift through the eight chains of the stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int EXTRA = 96;
  localparam int LONGEST = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  wire [1:0] master_bit;
  wire master_strobe;
  wire ring_out_valid;
  wire ring_out_first;
  wire [15:0] ring_out_data;

  hapuku_dsp dut (
    .clk(clk),
    .rst_n(1'b1),
    .stem_bit(8'h00),
    .stem_strobe(1'b0),
    .master_bit(master_bit),
    .master_strobe(master_strobe),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_in_valid(1'b0),
    .ring_in_first(1'b0),
    .ring_in_data(16'h0000),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [8];
  bit pattern [8][LONGEST + EXTRA];
  int errors [8];
  int compared [8];
  int core_edges = 0;
  int ring_edges = 0;
  int core_cycles;
  int ring_cycles;

  // clocks, ring_clk a quarter period behind
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // compare what has come out, then present the next bit
  task automatic step(input int first, input int last, input int edges);
    for (int chain = first; chain <= last; chain++) begin
      if (edges >= length[chain] && edges - length[chain] < EXTRA) begin
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][edges - length[chain]]) begin
          if (errors[chain] < 4) begin
            $display("FAIL chain %0d: bit %0d came out as %b, %b was shifted in", chain,
                     edges - length[chain], scan_out[chain], pattern[chain][edges - length[chain]]);
          end
          errors[chain]++;
        end
      end
      scan_in[chain] = pattern[chain][edges];
    end
  endtask

  always @(posedge clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;
  always @(negedge clk) step(0, 6, core_edges);
  always @(negedge ring_clk) step(7, 7, ring_edges);

  initial begin
    int failed;
    int seed;
    int value;
    core_cycles = 0;
    ring_cycles = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1 || value > LONGEST) begin
        $display("FAIL chain %0d: no usable +length%0d", chain, chain);
        $fatal(1);
      end
      length[chain] = value;
      seed = 17 + chain;
      for (int bit_index = 0; bit_index < LONGEST + EXTRA; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
      if (chain < 7 && length[chain] > core_cycles) core_cycles = length[chain];
      if (chain == 7) ring_cycles = length[chain];
    end

    wait (core_edges >= core_cycles + EXTRA + 1 && ring_edges >= ring_cycles + EXTRA + 1);
    failed = 0;
    for (int chain = 0; chain < 8; chain++) begin
      if (errors[chain] == 0 && compared[chain] == EXTRA) begin
        $display("PASS chain %0d: %0d bits out after %0d %0s edges", chain, compared[chain], length[chain],
                 chain == 7 ? "ring_clk" : "clk");
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d edges", chain, errors[chain], compared[chain],
                 length[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL");
      $fatal(1);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
