Crossfade drop of the final revision: diff -ruN against the base, applied to a copy by scripts/eco_apply.sh
diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -43,7 +43,9 @@
       "+test=commit",
       "+test=overload",
       "+test=framing",
-      "+test=registers"
+      "+test=registers",
+      "+test=crossfade",
+      "+test=ramp_writes"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ a/model/hapuku_model.py b/model/hapuku_model.py
--- a/model/hapuku_model.py
+++ b/model/hapuku_model.py
@@ -12,8 +12,13 @@
 
 ADDR_EQ_COMMIT = 0x802
 ADDR_GAIN_BASE = 0x810
+ADDR_XFADE_TARGET_BASE = 0x820
+ADDR_XFADE_STEP_BASE = 0x830
 ADDR_EQ_BASE = 0x900
 
+GAIN_WIDTH = 18
+XFADE_STEP_WIDTH = 8
+
 SILENCE_PATTERN = 0x69
 PASS_THROUGH = (1 << 24, 0, 0, 0, 0, 0)
 
@@ -63,6 +68,8 @@
         self.loaded = bytearray(TABLE_WORDS)
         self.loaded_count = 0
         self.gains = [[0] * BUSES for _ in range(STEMS)]
+        self.targets = [[0] * BUSES for _ in range(STEMS)]
+        self.steps = [[0] * BUSES for _ in range(STEMS)]
         self.shadow = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
         self.active = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
         self.history = [0] * STEMS
@@ -90,7 +97,30 @@
             self.loaded_count += 1
 
     def set_gain(self, stem, bus, value):
-        self.gains[stem][bus] = signed(value, 18)
+        """GAIN write: sets the gain and its target, which stops a running ramp."""
+        self.gains[stem][bus] = signed(value, GAIN_WIDTH)
+        self.targets[stem][bus] = self.gains[stem][bus]
+
+    def set_xfade_target(self, stem, bus, value):
+        self.targets[stem][bus] = signed(value, GAIN_WIDTH)
+
+    def set_xfade_step(self, stem, bus, value):
+        self.steps[stem][bus] = value & ((1 << XFADE_STEP_WIDTH) - 1)
+
+    def advance_ramps(self):
+        """Once per frame, after the mixer: every gain moves by its step toward its target and
+        stops exactly there."""
+        for stem in range(STEMS):
+            for bus in range(BUSES):
+                gain = self.gains[stem][bus]
+                target = self.targets[stem][bus]
+                step = self.steps[stem][bus]
+                if abs(target - gain) <= step:
+                    self.gains[stem][bus] = target
+                elif target > gain:
+                    self.gains[stem][bus] = gain + step
+                else:
+                    self.gains[stem][bus] = gain - step
 
     def set_eq_shadow(self, section, bus, c, value):
         if c == 5:
@@ -99,23 +129,35 @@
             self.shadow[section][bus][c] = signed(value, 28)
 
     def write(self, address, value):
-        """Apply a register write by address (tables, gains and EQ coefficients only)."""
+        """Apply a register write by address (tables, gains, crossfades and EQ coefficients)."""
         if address < TABLE_WORDS:
             self.load_table_word(address, value)
         elif ADDR_GAIN_BASE <= address < ADDR_GAIN_BASE + 2 * STEMS:
             offset = address - ADDR_GAIN_BASE
             self.set_gain(offset >> 1, offset & 1, value)
+        elif ADDR_XFADE_TARGET_BASE <= address < ADDR_XFADE_TARGET_BASE + 2 * STEMS:
+            offset = address - ADDR_XFADE_TARGET_BASE
+            self.set_xfade_target(offset >> 1, offset & 1, value)
+        elif ADDR_XFADE_STEP_BASE <= address < ADDR_XFADE_STEP_BASE + 2 * STEMS:
+            offset = address - ADDR_XFADE_STEP_BASE
+            self.set_xfade_step(offset >> 1, offset & 1, value)
         elif ADDR_EQ_BASE <= address < ADDR_EQ_BASE + 0x20 * self.eq_sections:
             offset = address - ADDR_EQ_BASE
             c = offset & 0xF
             if c <= 5:
                 self.set_eq_shadow(offset >> 5, (offset >> 4) & 1, c, value)
         else:
-            raise ValueError("write(0x%03x) is not a table, gain or EQ coefficient" % address)
+            raise ValueError("write(0x%03x) is not a table, gain, crossfade or EQ coefficient"
+                             % address)
 
     # one input frame
 
     def step(self, stem_bits, muted, copy_sections=()):
+        outputs = self.process(stem_bits, muted, copy_sections)
+        self.advance_ramps()
+        return outputs
+
+    def process(self, stem_bits, muted, copy_sections):
         for section in copy_sections:
             for bus in range(BUSES):
                 coefficients = list(self.shadow[section][bus])
@@ -304,6 +346,26 @@
     expected = [(0, 0, 0)] * 3 + [(-1, 0, 0)] * 5 + [(-1, 3, -1)] * 2
     report("register writes and commit through run()", seen == expected)
 
+    # crossfade ramps: exact stop, a new target from the current gain, a gain write stops
+    writes = {2: [(ADDR_GAIN_BASE + 4, 0x3D000), (ADDR_XFADE_STEP_BASE + 4, 200)],
+              4: [(ADDR_XFADE_TARGET_BASE + 4, 0x4000)],
+              50: [(ADDR_XFADE_STEP_BASE + 11, 9), (ADDR_XFADE_TARGET_BASE + 11, 0x38000)],
+              60: [(ADDR_XFADE_TARGET_BASE + 4, 0x3F800), (ADDR_GAIN_BASE + 11, 0x1000)]}
+    ramp = []
+
+    class RampRecorder(HapukuModel):
+        def step(self, stem_bits, muted, copy_sections=()):
+            outputs = super().step(stem_bits, muted, copy_sections)
+            ramp.append((self.gains[2][0], self.gains[5][1]))
+            return outputs
+
+    run([0] * 100, [True] * 100, RampRecorder(1, eq_class, requantizer_class), writes)
+    left = [-0x3000 + 200 * (frame - 3) for frame in range(4, 60)]
+    left += [-1088 - 200 * (frame - 59) for frame in range(60, 64)] + [-0x800] * 36
+    right = [0] * 50 + [-9 * (frame - 49) for frame in range(50, 60)] + [0x1000] * 40
+    report("crossfade ramps through run()", [gain for gain, _ in ramp[4:]] == left
+           and [gain for _, gain in ramp] == right)
+
     # silence pattern and its restart
     model.reset()
     for address, word in enumerate(table_words(taps)):
diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -54,6 +54,8 @@
 
 ADDR_EQ_COMMIT = 0x802
 ADDR_GAIN = 0x810
+ADDR_XFADE_TARGET = 0x820
+ADDR_XFADE_STEP = 0x830
 ADDR_EQ = 0x900
 
 # bench timing, in frames of 12 clk cycles, with the ring at 40 ns
@@ -148,6 +150,16 @@
 WORKLOAD_GAINS = [[0x5000, 0x1800], [0x1000, 0x4800], [-0x3000, 0x2800], [0x2000, 0x3800],
                   [0x3c00, -0x0c00], [0x2400, 0x2400], [0x0800, 0x4000], [0x3000, 0x1400]]
 
+XFADE_STEPS = [(37 * index + 11) & 0xFF for index in range(16)]
+XFADE_STEPS[4] = 200
+XFADE_STEPS[11] = 9
+
+# ramps of the ramp_writes run, mirrored in tb/hapuku_tb.sv
+RAMP_STOPPED_TARGET = -0x1000
+RAMP_STOP_GAIN = 0x0C00
+RAMP_SPED_TARGET = -0x1800
+RAMP_FAST_STEP = 255
+
 OVERLOAD_GAINS = [[0x1FFFF, -0xE000], [0xE000, -0x1FFFF]] + [[0x1000, 0x1000]] * 6
 
 
@@ -159,7 +171,7 @@
     """An unmuted stretch of a run, compared with the model."""
 
     def __init__(self, table_mode, setup, unmute_send, match_frames=None, mute_send=0,
-                 events=(), event_candidates=1, shared_event=0):
+                 events=(), event_candidates=1, shared_event=0, independent_events=False):
         self.table_mode = table_mode
         self.setup = list(setup)
         self.unmute_send = unmute_send
@@ -167,6 +179,9 @@
         self.events = list(events)
         self.event_candidates = event_candidates
         self.shared_event = shared_event
+        # Independent events each get their own apply frame; candidate e then holds digit
+        # (e // CANDIDATES^i) % CANDIDATES for timed event i.
+        self.independent_events = independent_events
         self.first_unmuted = unmute_send + 1
         if mute_send:
             self.match_frames = mute_send - self.first_unmuted - CANDIDATES
@@ -214,10 +229,15 @@
             model = copy.deepcopy(base)
             copies = {}
             writes = {}
+            timed_number = 0
             for send, address, value in epoch.events:
                 if send == 0:
                     continue
-                apply_frame = send + event
+                if epoch.independent_events:
+                    apply_frame = send + (event // CANDIDATES ** timed_number) % CANDIDATES
+                else:
+                    apply_frame = send + event
+                timed_number += 1
                 if address == ADDR_EQ_COMMIT:
                     for section, frame in commit_frames(apply_frame, sections).items():
                         if (value >> section) & 1:
@@ -380,6 +400,58 @@
         epochs=[Epoch(TABLES_REAL, setup, unmute, mute_send=mute)],
         run=[late, early, missing], frames=mute + 60, no_clipping=True)
 
+    # crossfades while playing: a ramp up, turned round by a new target before it ends, then
+    # a long ramp on the right bus stopped by a gain write. Every write has its own apply frame.
+    # Stem 2 left runs from -0x3000 at 200 per frame and passes -0x800 after 52 frames.
+    xfade_setup = (setup + [(ADDR_XFADE_STEP + index, XFADE_STEPS[index]) for index in range(16)]
+                   + [(ADDR_XFADE_TARGET + 2 * stem + bus, gain_word(WORKLOAD_GAINS[stem][bus]))
+                      for stem in range(8) for bus in range(2)])
+    unmute0 = after(start, setup_frames(sections, 2048, len(xfade_setup))
+                    + SEQUENTIAL_FRAMES * 32)
+    ramp_up = unmute0 + 40
+    turn = ramp_up + 62
+    mute0 = turn + 120
+    events0 = [(ramp_up, ADDR_XFADE_TARGET + 4, 0x4000), (turn, ADDR_XFADE_TARGET + 4, 0x3F800)]
+    unmute1 = after(mute0 + CANDIDATES + 40, setup_frames(sections, 256, 0)
+                    + SEQUENTIAL_FRAMES * (2 + 32 + 16 + 12 * sections + 32))
+    ramp_down = unmute1 + 40
+    stop = ramp_down + 60
+    mute1 = stop + 120
+    events1 = [(ramp_down, ADDR_XFADE_TARGET + 11, 0x38000), (stop, ADDR_GAIN + 11, 0x1000)]
+    runs["crossfade"] = dict(
+        epochs=[Epoch(TABLES_REAL, xfade_setup, unmute0, mute_send=mute0, events=events0,
+                      event_candidates=CANDIDATES ** 2, independent_events=True),
+                Epoch(TABLES_REAL_TABLE3, [], unmute1, mute_send=mute1, events=events1,
+                      event_candidates=CANDIDATES ** 2, independent_events=True)],
+        run=[], frames=mute1 + 60, no_clipping=True)
+
+    # ring writes against running ramps, on the stems whose ramp slots lie next to the apply
+    # edge (stem 0 steps at E5 and E6, stem 7 at E12 and E13). A gain write stops the ramp of
+    # stem 7 left, and a step write speeds up the ramp of stem 0 right, which then ends
+    # exactly on its target. The bench reads the ramping registers between the two writes.
+    unmute0 = after(start, setup_frames(sections, 2048, len(xfade_setup))
+                    + SEQUENTIAL_FRAMES * 32)
+    fall = unmute0 + 40
+    reads0 = fall + 12
+    stop = fall + 50
+    mute0 = stop + 100
+    events0 = [(fall, ADDR_XFADE_TARGET + 14, gain_word(RAMP_STOPPED_TARGET)),
+               (stop, ADDR_GAIN + 14, gain_word(RAMP_STOP_GAIN))]
+    unmute1 = after(mute0 + CANDIDATES + 40, setup_frames(sections, 256, 0)
+                    + SEQUENTIAL_FRAMES * (2 + 32 + 16 + 12 * sections + 32))
+    speed_up = unmute1 + 40
+    reads1 = speed_up + 12
+    faster = speed_up + 50
+    mute1 = faster + 120
+    events1 = [(speed_up, ADDR_XFADE_TARGET + 1, gain_word(RAMP_SPED_TARGET)),
+               (faster, ADDR_XFADE_STEP + 1, RAMP_FAST_STEP)]
+    runs["ramp_writes"] = dict(
+        epochs=[Epoch(TABLES_REAL, xfade_setup, unmute0, mute_send=mute0, events=events0,
+                      event_candidates=CANDIDATES ** 2, independent_events=True),
+                Epoch(TABLES_REAL_TABLE3, [], unmute1, mute_send=mute1, events=events1,
+                      event_candidates=CANDIDATES ** 2, independent_events=True)],
+        run=[reads0, reads1], frames=mute1 + 60, no_clipping=True)
+
     # no model comparison
     runs["ring_rate"] = dict(epochs=[], run=[], frames=int(start + 800))
     runs["registers"] = dict(epochs=[], run=[], frames=int(start + 4000))
diff -ruN -x __pycache__ a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -3,7 +3,9 @@
 // edge, decides it there and answers three edges later with cmd_done. Gains and
 // coefficient sets sit behind clock gates because they change only on a write,
 // and each EQ section copies its shadow set to the active set at its own input
-// edge of the frame in which the commit was applied.
+// edge of the frame in which the commit was applied. Each bus has one ramp unit
+// that visits the stems in the mixer's order and steps every gain once a frame
+// toward its crossfade target.
 
 module core_regs
   import hapuku_pkg::*;
@@ -36,6 +38,8 @@
 
   output logic [3:0]            muted_history,
   output logic [STEMS-1:0][BUSES-1:0][GAIN_WIDTH-1:0] gain,
+  input  logic [BUSES-1:0][GAIN_WIDTH-1:0]            visited_gain,
+  input  logic [STEMS-1:0]                            stem_select,
   output logic [EQ_SECTIONS-1:0][BUSES-1:0][COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] coef_active,
   output logic [EQ_SECTIONS-1:0][BUSES-1:0][SHIFT_WIDTH-1:0] shift_active
 );
@@ -52,6 +56,8 @@
   logic                  is_commit;
   logic                  is_info;
   logic                  is_gain;
+  logic                  is_target;
+  logic                  is_step;
   logic                  is_coef;
   logic [2:0]            coef_section;
   logic                  coef_bus;
@@ -78,6 +84,17 @@
   logic [EQ_SECTIONS-1:0][BUSES-1:0][COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] coef_shadow;
   logic [EQ_SECTIONS-1:0][BUSES-1:0][SHIFT_WIDTH-1:0] shift_shadow;
 
+  logic [STEMS-1:0][BUSES-1:0][GAIN_WIDTH-1:0]       target;
+  logic [STEMS-1:0][BUSES-1:0][XFADE_STEP_WIDTH-1:0] step;
+  logic [STEMS-1:0]                                  read_stem;
+  logic [STEMS-1:0]                                  visit;
+  logic [BUSES-1:0][GAIN_WIDTH-1:0]                  visited_target;
+  logic [BUSES-1:0][XFADE_STEP_WIDTH-1:0]            visited_step;
+  logic [STEMS-1:0]                                  ramp_write;
+  logic                                              ramp_writing;
+  logic [BUSES-1:0][GAIN_WIDTH-1:0]                  ramp_next;
+  logic [BUSES-1:0][GAIN_WIDTH-1:0]                  gain_data;
+
   // apply edge
   // Before lock the frame timer's phase means nothing, so a local count keeps
   // the ring served at the same rate until the first strobe arrives.
@@ -101,6 +118,8 @@
   assign is_commit = cmd_addr == ADDR_EQ_COMMIT;
   assign is_info = cmd_addr == ADDR_INFO;
   assign is_gain = cmd_addr[11:4] == ADDR_GAIN_BASE[11:4];
+  assign is_target = cmd_addr[11:4] == ADDR_XFADE_TARGET_BASE[11:4];
+  assign is_step = cmd_addr[11:4] == ADDR_XFADE_STEP_BASE[11:4];
 
   assign coef_section = cmd_addr[7:5];
   assign coef_bus = cmd_addr[4];
@@ -120,7 +139,7 @@
       if (cmd_write) begin
         reason = REASON_READ_ONLY;
       end
-    end else if (!(is_control || is_status || is_commit || is_gain || is_coef)) begin
+    end else if (!(is_control || is_status || is_commit || is_gain || is_target || is_step || is_coef)) begin
       reason = REASON_UNMAPPED;
     end
   end
@@ -156,6 +175,12 @@
     if (is_gain) begin
       read_value[GAIN_WIDTH-1:0] = gain[cmd_addr[3:1]][cmd_addr[0]];
     end
+    if (is_target) begin
+      read_value[GAIN_WIDTH-1:0] = visited_target[cmd_addr[0]];
+    end
+    if (is_step) begin
+      read_value[XFADE_STEP_WIDTH-1:0] = visited_step[cmd_addr[0]];
+    end
     if (is_coef) begin
       if (coef_select == SHIFT_SELECT) begin
         read_value[SHIFT_WIDTH-1:0] = shift_shadow[coef_section][coef_bus];
@@ -254,18 +279,111 @@
   // Gates stay open during reset, so that a simulator that misses the reset's
   // first edge still loads the reset values at a clock edge.
 
-  // gains
+  // ramp schedule
+  // The ramp of stem s reads its gain at E5+s, the edge at which the mixer takes
+  // it, so it uses the mixer's stem select, and writes the next gain at E6+s.
+  // These slots never meet the apply edge, so a ring write and a ramp step never
+  // load the same register at once. The phase rests outside the frame until
+  // lock, so the ramps wait for it too.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ramp_write <= '0;
+    end else begin
+      ramp_write <= stem_select;
+    end
+  end
+
+  assign ramp_writing = |ramp_write;
+
+  // Reads of targets and steps go through the ramp units' selects, which are
+  // free at the apply edge.
+  always_comb begin
+    for (int stem = 0; stem < STEMS; stem++) begin
+      read_stem[stem] = cmd_addr[3:1] == 3'(stem);
+    end
+  end
+
+  assign visit = |stem_select ? stem_select : read_stem;
+
+  // ramp units
+  for (genvar bus = 0; bus < BUSES; bus++) begin : ramp
+    logic [GAIN_WIDTH-1:0]       selected_gain;
+    logic [GAIN_WIDTH-1:0]       selected_target;
+    logic [XFADE_STEP_WIDTH-1:0] selected_step;
+    logic                        falling;
+    logic [GAIN_WIDTH:0]         moved;
+    logic                        target_falling;
+    logic [GAIN_WIDTH-1:0]       target_value;
+    logic [GAIN_WIDTH:0]         candidate;
+    logic [GAIN_WIDTH+1:0]       remaining;
+    logic                        reached;
+
+    assign selected_gain = visited_gain[bus];
+    assign visited_target[bus] = selected_target;
+    assign visited_step[bus] = selected_step;
+
+    always_comb begin
+      selected_target = '0;
+      selected_step = '0;
+      for (int stem = 0; stem < STEMS; stem++) begin
+        selected_target |= target[stem][bus] & {GAIN_WIDTH{visit[stem]}};
+        selected_step |= step[stem][bus] & {XFADE_STEP_WIDTH{visit[stem]}};
+      end
+    end
+
+    // one step toward the target
+    assign falling = $signed(selected_target) < $signed(selected_gain);
+    assign moved = falling ? {selected_gain[GAIN_WIDTH-1], selected_gain} - (GAIN_WIDTH+1)'(selected_step)
+                           : {selected_gain[GAIN_WIDTH-1], selected_gain} + (GAIN_WIDTH+1)'(selected_step);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        target_falling <= 1'b0;
+        target_value <= '0;
+        candidate <= '0;
+      end else begin
+        target_falling <= falling;
+        target_value <= selected_target;
+        candidate <= moved;
+      end
+    end
+
+    // stop exactly at the target
+    // The candidate may pass the 18-bit range only when it passes the target
+    // too, so it is kept to 19 bits here and never stored in that case.
+    assign remaining = {{2{target_value[GAIN_WIDTH-1]}}, target_value} - {candidate[GAIN_WIDTH], candidate};
+    assign reached = target_falling ? !remaining[GAIN_WIDTH+1] : remaining[GAIN_WIDTH+1] || remaining == '0;
+    assign ramp_next[bus] = reached ? target_value : candidate[GAIN_WIDTH-1:0];
+
+    assign gain_data[bus] = ramp_writing ? ramp_next[bus] : cmd_wdata[GAIN_WIDTH-1:0];
+  end
+
+  // Gates stay open during reset, so that a simulator that misses the reset's
+  // first edge still loads the reset values at a clock edge.
+
+  // gains, crossfade targets and steps
+  // A gain write also sets the target, which stops a running ramp.
   for (genvar stem = 0; stem < STEMS; stem++) begin : gain_bank
     for (genvar bus = 0; bus < BUSES; bus++) begin : gain_word
-      logic                  load;
-      logic                  gated_clk;
-      logic [GAIN_WIDTH-1:0] value;
-
-      assign load = write_accepted && is_gain && cmd_addr[3:0] == 4'(2 * stem + bus);
+      logic                        index_hit;
+      logic                        load;
+      logic                        target_load;
+      logic                        step_load;
+      logic                        gated_clk;
+      logic                        target_clk;
+      logic                        step_clk;
+      logic [GAIN_WIDTH-1:0]       value;
+      logic [GAIN_WIDTH-1:0]       target_word;
+      logic [XFADE_STEP_WIDTH-1:0] step_word;
+
+      assign index_hit = write_accepted && cmd_addr[3:0] == 4'(2 * stem + bus);
+      assign load = index_hit && is_gain;
+      assign target_load = index_hit && (is_gain || is_target);
+      assign step_load = index_hit && is_step;
 
       clock_gate gate (
         .clk(clk),
-        .enable(load || !rst_n),
+        .enable(load || ramp_write[stem] || !rst_n),
         .test_enable(scan_en),
         .gclk(gated_clk)
       );
@@ -274,11 +392,43 @@
         if (!rst_n) begin
           value <= '0;
         end else begin
-          value <= cmd_wdata[GAIN_WIDTH-1:0];
+          value <= gain_data[bus];
+        end
+      end
+
+      clock_gate target_gate (
+        .clk(clk),
+        .enable(target_load || !rst_n),
+        .test_enable(scan_en),
+        .gclk(target_clk)
+      );
+
+      always_ff @(posedge target_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          target_word <= '0;
+        end else begin
+          target_word <= cmd_wdata[GAIN_WIDTH-1:0];
+        end
+      end
+
+      clock_gate step_gate (
+        .clk(clk),
+        .enable(step_load || !rst_n),
+        .test_enable(scan_en),
+        .gclk(step_clk)
+      );
+
+      always_ff @(posedge step_clk or negedge rst_n) begin
+        if (!rst_n) begin
+          step_word <= '0;
+        end else begin
+          step_word <= cmd_wdata[XFADE_STEP_WIDTH-1:0];
         end
       end
 
       assign gain[stem][bus] = value;
+      assign target[stem][bus] = target_word;
+      assign step[stem][bus] = step_word;
     end
   end
 
diff -ruN -x __pycache__ a/rtl/hapuku_dsp.sv b/rtl/hapuku_dsp.sv
--- a/rtl/hapuku_dsp.sv
+++ b/rtl/hapuku_dsp.sv
@@ -62,6 +62,8 @@
   logic [SAMPLE_WIDTH-1:0]              fir_value;
 
   logic [STEMS-1:0][BUSES-1:0][GAIN_WIDTH-1:0] gain;
+  logic [BUSES-1:0][GAIN_WIDTH-1:0] visited_gain;
+  logic [STEMS-1:0] stem_select;
   logic [EQ_SECTIONS-1:0][BUSES-1:0][COEFS_PER_BUS-1:0][COEF_WIDTH-1:0] coef_active;
   logic [EQ_SECTIONS-1:0][BUSES-1:0][SHIFT_WIDTH-1:0] shift_active;
 
@@ -183,7 +185,9 @@
     .fir_value(fir_value),
     .gain(gain),
     .x_left(sample_left[0]),
-    .x_right(sample_right[0])
+    .x_right(sample_right[0]),
+    .visited_gain(visited_gain),
+    .stem_select(stem_select)
   );
 
   // EQ chain
@@ -274,6 +278,8 @@
     .frame_error(frame_error),
     .muted_history(muted_history),
     .gain(gain),
+    .visited_gain(visited_gain),
+    .stem_select(stem_select),
     .coef_active(coef_active),
     .shift_active(shift_active)
   );
diff -ruN -x __pycache__ a/rtl/hapuku_pkg.sv b/rtl/hapuku_pkg.sv
--- a/rtl/hapuku_pkg.sv
+++ b/rtl/hapuku_pkg.sv
@@ -13,6 +13,7 @@
   localparam int TABLE_WIDTH = 32;
   localparam int SAMPLE_WIDTH = 24;
   localparam int GAIN_WIDTH = 18;
+  localparam int XFADE_STEP_WIDTH = 8;
   localparam int COEF_WIDTH = 28;
   localparam int SHIFT_WIDTH = 4;
   localparam int COEFS_PER_BUS = 5;
@@ -47,7 +48,7 @@
   localparam logic [11:0] ADDR_XFADE_STEP_BASE = 12'h830;
   localparam logic [11:0] ADDR_EQ_BASE = 12'h900;
 
-  localparam logic [3:0] REVISION = 4'd0;
+  localparam logic [3:0] REVISION = 4'd1;
 
   // frame schedule: phases of the 12-cycle frame
   localparam int APPLY_PHASE = 4;
diff -ruN -x __pycache__ a/rtl/mix_bus.sv b/rtl/mix_bus.sv
--- a/rtl/mix_bus.sv
+++ b/rtl/mix_bus.sv
@@ -15,7 +15,9 @@
   input  logic [SAMPLE_WIDTH-1:0]                      fir_value,
   input  logic [STEMS-1:0][BUSES-1:0][GAIN_WIDTH-1:0]  gain,
   output logic [SAMPLE_WIDTH-1:0]                      x_left,
-  output logic [SAMPLE_WIDTH-1:0]                      x_right
+  output logic [SAMPLE_WIDTH-1:0]                      x_right,
+  output logic [BUSES-1:0][GAIN_WIDTH-1:0]             visited_gain,
+  output logic [STEMS-1:0]                             stem_select
 );
 
   localparam int DIGITS = SAMPLE_WIDTH / 2;
@@ -43,7 +45,6 @@
 
   localparam logic [PRODUCT_WIDTH-1:0] SIGN_CORRECTION = sign_correction();
 
-  logic [STEMS-1:0]  stem_select;
   logic              round_load;
   logic              output_load;
   logic [DIGITS-1:0] digit_one;
@@ -226,6 +227,11 @@
     end
   end
 
+  // The crossfade ramps step the gain that the mixer takes, so they share its select.
+  for (genvar bus = 0; bus < BUSES; bus++) begin : visited
+    assign visited_gain[bus] = lane[bus].stem_gain;
+  end
+
   assign x_left = lane[0].eq_input;
   assign x_right = lane[1].eq_input;
 
diff -ruN -x __pycache__ a/tb/hapuku_tb.sv b/tb/hapuku_tb.sv
--- a/tb/hapuku_tb.sv
+++ b/tb/hapuku_tb.sv
@@ -57,6 +57,7 @@
   localparam logic [11:0] ADDR_XFADE_TARGET = 12'h820;
   localparam logic [11:0] ADDR_XFADE_STEP = 12'h830;
   localparam logic [11:0] ADDR_EQ = 12'h900;
+  localparam logic [3:0] REVISION = 4'd1;
 
   localparam logic [1:0] OP_NONE = 2'b00;
   localparam logic [1:0] OP_WRITE = 2'b01;
@@ -795,6 +796,8 @@
   // ------------------------------------------------------------------------------------------
 
   logic [31:0] gain_value [16];
+  logic [31:0] target_value [16];
+  logic [31:0] step_value [16];
   logic [31:0] coef_value [128];
   bit refused_flag = 1'b0;
 
@@ -815,6 +818,8 @@
   task automatic reset_register_model();
     for (int index = 0; index < 16; index++) begin
       gain_value[index] = 32'h0;
+      target_value[index] = 32'h0;
+      step_value[index] = 32'h0;
     end
     for (int index = 0; index < 128; index++) begin
       coef_value[index] = (index % 16 == 0) ? 32'h0100_0000 : 32'h0;
@@ -822,11 +827,18 @@
     refused_flag = 1'b0;
   endtask
 
-  // remembers a gain or coefficient write, as it should read back
+  // remembers a gain, crossfade or coefficient write, as it should read back
+  // A gain write also sets the target. Ramps are not followed here, so a run that
+  // starts one sets the gain it expects once the ramp has ended.
   task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
     int offset;
     if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 16) begin
       gain_value[addr - ADDR_GAIN] = data & 32'h0003_ffff;
+      target_value[addr - ADDR_GAIN] = data & 32'h0003_ffff;
+    end else if (addr >= ADDR_XFADE_TARGET && addr < ADDR_XFADE_TARGET + 16) begin
+      target_value[addr - ADDR_XFADE_TARGET] = data & 32'h0003_ffff;
+    end else if (addr >= ADDR_XFADE_STEP && addr < ADDR_XFADE_STEP + 16) begin
+      step_value[addr - ADDR_XFADE_STEP] = data & 32'h0000_00ff;
     end else if (addr >= ADDR_EQ && addr < ADDR_EQ + 12'(32 * sections)) begin
       offset = int'(addr - ADDR_EQ);
       if (offset % 16 <= 5) begin
@@ -848,6 +860,13 @@
     end
   endtask
 
+  task automatic check_crossfade_settings(input string what);
+    for (int index = 0; index < 16; index++) begin
+      check_register(ADDR_XFADE_TARGET + 12'(index), target_value[index], what);
+      check_register(ADDR_XFADE_STEP + 12'(index), step_value[index], what);
+    end
+  endtask
+
   // reads STATUS; bits outside the mask are not judged here
   task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what, output int id);
     access(OP_READ, ADDR_STATUS, 32'h0, ACCEPTED, 4'd0, expected, mask | 32'hffff_ffe0, what);
@@ -1342,7 +1361,7 @@
   task automatic check_info();
     logic [31:0] info;
     read_register(ADDR_INFO, info);
-    if (info[31:8] != 24'h0 || info[7:4] > 4'd1) begin
+    if (info[31:8] != 24'h0 || info[7:4] != REVISION) begin
       fail($sformatf("INFO reads %h", info));
     end
     if (int'(info[3:0]) != sections) begin
@@ -1792,10 +1811,17 @@
     check_status_now(STATUS_LOCKED | STATUS_REFUSED, "STATUS after writing 0 to REFUSED");
     write_register(ADDR_STATUS, STATUS_REFUSED);
     check_status_now(STATUS_LOCKED, "STATUS after clearing REFUSED");
+
+    // crossfade registers: reset values, then steps that stay idle while every target
+    // equals its gain
+    check_crossfade_settings("crossfade registers after reset");
     for (int index = 0; index < 16; index++) begin
-      refused_access(index % 2 ? OP_WRITE : OP_READ, ADDR_XFADE_TARGET + 12'(index), 32'h1, REASON_UNMAPPED, "crossfade target");
-      refused_access(index % 2 ? OP_READ : OP_WRITE, ADDR_XFADE_STEP + 12'(index), 32'h1, REASON_UNMAPPED, "crossfade step");
+      value = random_word();
+      write_register(ADDR_XFADE_STEP + 12'(index), value);
+      model_write(ADDR_XFADE_STEP + 12'(index), value);
+      write_register(ADDR_XFADE_TARGET + 12'(index), 32'h0);
     end
+    check_crossfade_settings("crossfade registers written");
     refused_access(OP_READ, ADDR_EQ + 12'(32 * sections), 32'h0, REASON_UNMAPPED, "EQ section beyond N");
     for (int coefficient = 6; coefficient < 16; coefficient++) begin
       refused_access(OP_WRITE, eq_address(coefficient % sections, coefficient % 2, coefficient), 32'h1, REASON_UNMAPPED, "EQ coefficient 6-15");
@@ -1817,7 +1843,7 @@
           6: begin
             case (random_word() % 6)
               0: addr = 12'h804 + 12'(random_word() % 12);
-              1: addr = 12'h820 + 12'(random_word() % 32);
+              1: addr = 12'h840 + 12'(random_word() % 16);
               2: addr = 12'h840 + 12'(random_word() % 192);
               3: addr = eq_address(int'(random_word() % sections), int'(random_word() % 2), 6 + int'(random_word() % 10));
               4: addr = ADDR_EQ + 12'(32 * sections) + 12'(random_word() % (12'h700 - 32 * sections));
@@ -1872,7 +1898,7 @@
                 mask = 32'h0;
               end
             end
-            7: value = 32'(sections);
+            7: value = {24'h0, REVISION, 4'(sections)};
             8: value = STATUS_LOCKED | (refused_flag ? STATUS_REFUSED : 32'h0);
             9: value = 32'h3;
             default: value = 32'h0;
@@ -1883,6 +1909,83 @@
       wait_packet(id);
     end
     check_all_settings("after random traffic");
+    check_crossfade_settings("after random traffic");
+  endtask
+
+  // crossfade ramps against the model, each write with its own apply frame
+  task automatic run_crossfade();
+    epoch_setup(0);
+    check_crossfade_settings("crossfade settings read-back");
+    epoch_unmute(0);
+    epoch_events(0, 0, 1);
+    epoch_mute(0);
+    epoch_check(0);
+    silence_start();
+    gain_value[4] = 32'h0003_f800;
+    check_all_settings("gains after a ramp that was turned round");
+    check_crossfade_settings("crossfade settings after the first epoch");
+
+    epoch_setup(1);
+    epoch_unmute(1);
+    epoch_events(1, 0, 1);
+    epoch_mute(1);
+    epoch_check(1);
+    silence_start();
+    check_all_settings("gains after a ramp stopped by a gain write");
+    check_crossfade_settings("crossfade settings after a gain write");
+  endtask
+
+  // ring writes against running ramps
+  localparam logic [31:0] RAMP_STOPPED_TARGET = 32'h0003_f000;
+  localparam logic [31:0] RAMP_STOP_GAIN = 32'h0000_0c00;
+  localparam logic [31:0] RAMP_SPED_TARGET = 32'h0003_e800;
+  localparam logic [31:0] RAMP_FAST_STEP = 32'h0000_00ff;
+
+  // A gain read while its ramp runs must lie on the ramp, at least one step from its start.
+  task automatic check_ramping_gain(input int index, input int start, input string what);
+    logic [31:0] word;
+    int gain;
+    int target;
+    int step;
+    int moved;
+    read_register(ADDR_GAIN + 12'(index), word);
+    gain = int'({{14{word[17]}}, word[17:0]});
+    target = int'({{14{target_value[index][17]}}, target_value[index][17:0]});
+    step = int'(step_value[index]);
+    moved = target < start ? start - gain : gain - start;
+    if (word[31:18] != 14'h0 || moved < step || moved % step != 0 || moved > (target < start ? start - target : target - start)) begin
+      fail($sformatf("%s: gain %0d reads %h, not on the ramp from %h toward %h by %0d", what, index, word, 18'(start), 18'(target), step));
+    end
+    check_register(ADDR_XFADE_TARGET + 12'(index), target_value[index], what);
+    check_register(ADDR_XFADE_STEP + 12'(index), step_value[index], what);
+  endtask
+
+  task automatic run_ramp_writes();
+    epoch_setup(0);
+    check_crossfade_settings("crossfade settings read-back");
+    epoch_unmute(0);
+    epoch_events(0, 0, 0);
+    wait_timeline(run_param(0), "reads while stem 7 ramps");
+    check_ramping_gain(14, int'(gain_value[14]), "gain of stem 7 left while it ramps");
+    epoch_events(0, 1, 1);
+    epoch_mute(0);
+    epoch_check(0);
+    silence_start();
+    check_all_settings("gains after a ramp stopped by a gain write");
+    check_crossfade_settings("crossfade settings after a gain write");
+
+    epoch_setup(1);
+    epoch_unmute(1);
+    epoch_events(1, 0, 0);
+    wait_timeline(run_param(1), "reads while stem 0 ramps");
+    check_ramping_gain(1, int'(gain_value[1]), "gain of stem 0 right while it ramps");
+    epoch_events(1, 1, 1);
+    epoch_mute(1);
+    epoch_check(1);
+    silence_start();
+    gain_value[1] = RAMP_SPED_TARGET;
+    check_all_settings("gains after a ramp sped up by a step write");
+    check_crossfade_settings("crossfade settings after a step write");
   endtask
 
   // every run in a process of its own, which keeps each one small to compile
@@ -1961,6 +2064,22 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "crossfade") begin
+      run_crossfade();
+      run_finished = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "ramp_writes") begin
+      run_ramp_writes();
+      run_finished = 1'b1;
+    end
+  end
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("max_errors=%d", max_errors));
@@ -1995,7 +2114,7 @@
 
     bring_up();
     case (test_name)
-      "workload", "core_reset", "ring_reset", "unmuted_table", "ring_rate", "commit", "overload", "framing", "registers": begin
+      "workload", "core_reset", "ring_reset", "unmuted_table", "ring_rate", "commit", "overload", "framing", "registers", "crossfade", "ramp_writes": begin
         run_started = 1'b1;
         wait (run_finished);
       end
