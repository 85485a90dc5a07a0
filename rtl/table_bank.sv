// The eight partial-sum tables, their address mux and read registers.
//
// In an unmuted frame every table is read once per stem, at E1 to E8, with the
// address taken from the stem's history through a mux whose select is a
// registered one-hot stem count. Ring accesses are decided by the register file
// at the apply edge, registered here and taken by the SRAM one edge later, only
// in muted frames, so the two never meet. The read registers sit right at the
// SRAM outputs and are clocked only in the cycle after an access.
module table_bank
  import hapuku_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,
  input  logic [3:0]                              phase,
  input  logic                                    frame_start,
  input  logic                                    frame_muted,
  input  logic [STEMS-1:0][HISTORY_LENGTH-1:0]    history,
  input  logic                                    table_write,
  input  logic                                    table_read,
  input  logic [2:0]                              table_index,
  input  logic [7:0]                              table_entry,
  input  logic [TABLE_WIDTH-1:0]                  table_wdata,
  output logic [TABLE_WIDTH-1:0]                  table_rdata,
  output logic [TABLES-1:0][TABLE_WIDTH-1:0]      read_data
);

  logic [STEMS-1:0] stem_select;
  logic             stream_read;
  logic             ring_read_any;
  logic             capture_enable;
  logic             capture_clk;
  logic [2:0]       rdata_index;

  logic [TABLES-1:0][TABLE_ENTRY_WIDTH-1:0] stream_addr;
  logic [TABLES-1:0][TABLE_WIDTH-1:0]       sram_rdata;
  logic [TABLES-1:0]                        ring_select;
  logic [TABLES-1:0]                        ring_write;
  logic [TABLES-1:0]                        ring_read;
  logic [TABLES-1:0]                        sram_men;
  logic [TABLES-1:0]                        sram_wen;
  logic [TABLES-1:0]                        sram_ren;
  logic [TABLES-1:0][TABLE_ENTRY_WIDTH-1:0] sram_addr;
  logic [TABLE_ENTRY_WIDTH-1:0]             ring_entry;
  logic [TABLE_WIDTH-1:0]                   ring_wdata;

  // stem select, high in the cycle that ends at E1+s
  // A select set at an E0 edge is taken from frame_start, which is also high at
  // the lock edge, where the phase still rests outside the frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stem_select <= '0;
    end else begin
      for (int stem = 0; stem < STEMS; stem++) begin
        if ((TABLE_READ_EDGE + stem - 1) % FRAME_CYCLES == 0) begin
          stem_select[stem] <= frame_start;
        end else begin
          stem_select[stem] <= (phase == 4'((TABLE_READ_EDGE + stem - 1) % FRAME_CYCLES));
        end
      end
    end
  end

  assign stream_read = (|stem_select) && !frame_muted;

  // ring command registers
  // The SRAM pins are far from the register file and need a long setup, so the
  // command is registered here and the pins see only flops and the address mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_select <= '0;
      ring_write <= '0;
      ring_read <= '0;
      ring_read_any <= 1'b0;
    end else begin
      for (int table_number = 0; table_number < TABLES; table_number++) begin
        ring_select[table_number] <= (table_write || table_read) && table_index == 3'(table_number);
        ring_write[table_number] <= table_write && table_index == 3'(table_number);
        ring_read[table_number] <= table_read && table_index == 3'(table_number);
      end
      ring_read_any <= table_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_entry <= '0;
    end else if (table_write || table_read) begin
      ring_entry <= table_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wdata <= '0;
    end else if (table_write) begin
      ring_wdata <= table_wdata;
    end
  end

  // history address mux
  always_comb begin
    stream_addr = '0;
    for (int table_number = 0; table_number < TABLES; table_number++) begin
      for (int stem = 0; stem < STEMS; stem++) begin
        stream_addr[table_number] |= history[stem][TABLE_ENTRY_WIDTH*table_number +: TABLE_ENTRY_WIDTH] & {TABLE_ENTRY_WIDTH{stem_select[stem]}};
      end
    end
  end

  // SRAM controls
  // Memory enables are held low during scan shift, so the random chain contents
  // never write a table.
  always_comb begin
    for (int table_number = 0; table_number < TABLES; table_number++) begin
      sram_men[table_number] = !scan_en && (stream_read || ring_select[table_number]);
      sram_wen[table_number] = ring_write[table_number];
      sram_ren[table_number] = stream_read || ring_read[table_number];
      sram_addr[table_number] = ring_select[table_number] ? ring_entry : stream_addr[table_number];
    end
  end

  for (genvar table_number = 0; table_number < TABLES; table_number++) begin : tables
    table_ram ram (
      .clk(clk),
      .men(sram_men[table_number]),
      .wen(sram_wen[table_number]),
      .ren(sram_ren[table_number]),
      .addr(sram_addr[table_number]),
      .wdata(ring_wdata),
      .rdata(sram_rdata[table_number])
    );
  end

  // read registers
  // The SRAM clock-to-output takes most of the cycle, so nothing may be placed
  // between A_DOUT and these flops. The capture is made by gating their clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= stream_read || ring_read_any;
    end
  end

  clock_gate capture_gate (
    .clk(clk),
    .enable(capture_enable),
    .test_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_rdata;
    end
  end

  // ring read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_index <= '0;
    end else if (table_read) begin
      rdata_index <= table_index;
    end
  end

  assign table_rdata = read_data[rdata_index];

endmodule
