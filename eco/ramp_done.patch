Ramp end flag of revision 3: diff -ruN against the final revision 2's copy, applied after eco/crossfade.patch and eco/ramp_status.patch by scripts/r3_apply.sh
diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -46,7 +46,7 @@
       "+test=registers",
       "+test=crossfade",
       "+test=ramp_writes",
-      "+test=ramp_status"
+      "+test=ramp_status +then=ramp_done"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ a/model/hapuku_model.py b/model/hapuku_model.py
--- a/model/hapuku_model.py
+++ b/model/hapuku_model.py
@@ -21,8 +21,9 @@
 GAIN_WIDTH = 18
 XFADE_STEP_WIDTH = 8
 
-REVISION = 2
+REVISION = 3
 STATUS_RAMP = 1 << 5
+STATUS_RAMP_DONE = 1 << 6
 
 SILENCE_PATTERN = 0x69
 PASS_THROUGH = (1 << 24, 0, 0, 0, 0, 0)
@@ -76,6 +77,7 @@
         self.targets = [[0] * BUSES for _ in range(STEMS)]
         self.steps = [[0] * BUSES for _ in range(STEMS)]
         self.ramp_active = False
+        self.ramp_done = False
         self.shadow = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
         self.active = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
         self.history = [0] * STEMS
@@ -118,7 +120,8 @@
     def advance_ramps(self):
         """Once per frame, after the mixer: every gain moves by its step toward its target and
         stops exactly there. STATUS.RAMP then tells whether any of the 16 moves fell short of
-        its target."""
+        its target, and STATUS.RAMP_DONE is set when RAMP falls."""
+        was_active = self.ramp_active
         for stem in range(STEMS):
             for bus in range(BUSES):
                 gain = self.gains[stem][bus]
@@ -132,6 +135,8 @@
                     self.gains[stem][bus] = gain - step
         self.ramp_active = any(self.gains[stem][bus] != self.targets[stem][bus]
                                for stem in range(STEMS) for bus in range(BUSES))
+        if was_active and not self.ramp_active:
+            self.ramp_done = True
 
     def set_eq_shadow(self, section, bus, c, value):
         if c == 5:
@@ -140,7 +145,8 @@
             self.shadow[section][bus][c] = signed(value, 28)
 
     def write(self, address, value):
-        """Apply a register write by address (tables, gains, crossfades and EQ coefficients)."""
+        """Apply a register write by address (tables, gains, crossfades, EQ coefficients and the
+        RAMP_DONE clear of STATUS)."""
         if address < TABLE_WORDS:
             self.load_table_word(address, value)
         elif ADDR_GAIN_BASE <= address < ADDR_GAIN_BASE + 2 * STEMS:
@@ -157,17 +163,22 @@
             c = offset & 0xF
             if c <= 5:
                 self.set_eq_shadow(offset >> 5, (offset >> 4) & 1, c, value)
+        elif address == ADDR_STATUS:
+            if value & STATUS_RAMP_DONE:
+                self.ramp_done = False
         else:
-            raise ValueError("write(0x%03x) is not a table, gain, crossfade or EQ coefficient"
-                             % address)
+            raise ValueError("write(0x%03x) is not a table, gain, crossfade, EQ coefficient or "
+                             "STATUS" % address)
 
     def read(self, address):
         """Read data of a register that the model keeps, as the core returns it.
 
-        The model has no lock, overload or refusal flags, so STATUS gives RAMP alone.
+        The model has no lock, overload or refusal flags, so STATUS gives RAMP and RAMP_DONE
+        alone.
         """
         if address == ADDR_STATUS:
-            return STATUS_RAMP if self.ramp_active else 0
+            ramp = STATUS_RAMP if self.ramp_active else 0
+            return ramp | (STATUS_RAMP_DONE if self.ramp_done else 0)
         if address == ADDR_INFO:
             return (REVISION << 4) | self.eq_sections
         offset = address & 0xF
@@ -399,15 +410,18 @@
     report("crossfade ramps through run()", [gain for gain, _ in ramp[4:]] == left
            and [gain for _, gain in ramp] == right)
 
-    # STATUS.RAMP and INFO
+    # STATUS.RAMP, STATUS.RAMP_DONE and INFO
     # A target is written before lock, two ramps land in frames 14 and 52, a step of 0 holds
     # stem 2 left away from its target until a gain write in frame 70, and a target equal
-    # to its gain sets RAMP for its own frame only.
+    # to its gain sets RAMP for its own frame only. RAMP_DONE is cleared in frames 20, 52
+    # and 56, and the landing in frame 52 sets it again at once.
     status = []
+    done = []
 
     class StatusRecorder(HapukuModel):
         def step(self, stem_bits, muted, copy_sections=()):
-            status.append(self.read(ADDR_STATUS) >> 5)
+            status.append(int(bool(self.read(ADDR_STATUS) & STATUS_RAMP)))
+            done.append(int(bool(self.read(ADDR_STATUS) & STATUS_RAMP_DONE)))
             return super().step(stem_bits, muted, copy_sections)
 
     recorder = StatusRecorder(1, eq_class, requantizer_class)
@@ -416,19 +430,25 @@
     writes = {0: [(ADDR_XFADE_STEP_BASE + 3, 100)],
               9: [(ADDR_XFADE_STEP_BASE + 14, 7)], 10: [(ADDR_XFADE_TARGET_BASE + 14, -300)],
               11: [(ADDR_XFADE_STEP_BASE + 1, 30)], 12: [(ADDR_XFADE_TARGET_BASE + 1, 90)],
+              20: [(ADDR_STATUS, STATUS_RAMP_DONE)], 52: [(ADDR_STATUS, STATUS_RAMP_DONE)],
+              56: [(ADDR_STATUS, STATUS_RAMP_DONE)],
               60: [(ADDR_XFADE_TARGET_BASE + 4, 1000)], 70: [(ADDR_GAIN_BASE + 4, 77)],
+              75: [(ADDR_STATUS, 0xFFFFFFFF & ~STATUS_RAMP_DONE)],
               80: [(ADDR_XFADE_TARGET_BASE + 6, 0)]}
     run([0] * 90, [True] * 90, recorder, writes)
     expected = [int(frame <= 4 or 10 < frame <= 52 or 60 < frame <= 70) for frame in range(90)]
+    expected_done = [int(4 < frame < 20 or 52 < frame < 56 or frame > 70) for frame in range(90)]
     read_frames = [frame for frame in range(90) if frame not in writes]
     stopped = recorder.read(ADDR_GAIN_BASE + 4) == recorder.read(ADDR_XFADE_TARGET_BASE + 4) == 77
     recorder.write(ADDR_XFADE_TARGET_BASE + 5, 1)
     raised = recorder.read(ADDR_STATUS)
     recorder.reset()
-    report("STATUS.RAMP through run()", before_lock == 1 and stopped and raised == 0x20
+    report("STATUS.RAMP through run()", before_lock == 1 and stopped and raised == 0x60
            and recorder.read(ADDR_STATUS) == 0
            and [status[frame] for frame in read_frames] == [expected[frame] for frame in read_frames])
-    report("INFO", recorder.read(ADDR_INFO) == 0x21, "(0x%02x)" % recorder.read(ADDR_INFO))
+    report("STATUS.RAMP_DONE through run()", [done[frame] for frame in read_frames]
+           == [expected_done[frame] for frame in read_frames])
+    report("INFO", recorder.read(ADDR_INFO) == 0x31, "(0x%02x)" % recorder.read(ADDR_INFO))
 
     # silence pattern and its restart
     model.reset()
diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -19,7 +19,7 @@
 
 from .dsd_source import pack_frames, tone_stem
 from .eq import design_peaking, register_words
-from .hapuku_model import REVISION, HapukuModel, commit_frames
+from .hapuku_model import REVISION, STATUS_RAMP, STATUS_RAMP_DONE, HapukuModel, commit_frames
 from .tables import table_words
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -181,7 +181,12 @@
 RAMP_STATUS_LOCK_GAIN = 0x1000
 RAMP_STATUS_LOCK_STEP = 0x50
 
-# ramp.hex of the ramp_status run, mirrored in tb/hapuku_tb.sv
+# ramps of the ramp_done run: gain index, step and moves to the target (negative: falling)
+RAMP_DONE_RAMPS = [(6, 0x50, 30), (14, 0x40, 25), (10, 0x20, -28), (13, 0x30, 25),
+                   (2, 0x50, -25), (11, 0x10, 500), (4, 0x30, -400)]
+RAMP_DONE_STOP_GAIN = 0x0ABC
+
+# ramp.hex of the ramp_status and ramp_done runs, mirrored in tb/hapuku_tb.sv
 RAMP_SEGMENT_WORDS = 16
 RAMP_ROW_WORDS = 3
 
@@ -318,21 +323,29 @@
     (c // CANDIDATES^i) % CANDIDATES for timed write i, as independent epoch events do.
     Row r of a candidate gives what a read applied in frame origin + r returns: STATUS and
     the gains of the two watched indices. The segment after a core reset counts its rows
-    from the lock frame (origin 0).
+    from the lock frame (origin 0). In an aimed segment the bench sends every timed write
+    after the first at its planned frame plus the first one's digit, so only candidates
+    with equal digits occur.
     """
 
-    def __init__(self, writes, watch, origin, frames, reset_after=False):
+    def __init__(self, writes, watch, origin, frames, reset_after=False, aimed=False):
         self.writes = list(writes)
         self.watch = watch
         self.origin = origin
         self.frames = frames
         self.reset_after = reset_after
+        self.aimed = aimed
         self.timed = sum(frame > 0 for frame, _, _ in self.writes)
         self.rows = []
 
 
 def register_state(model):
-    return (model.gains, model.targets, model.steps, model.ramp_active)
+    return (model.gains, model.targets, model.steps, model.ramp_active, model.ramp_done)
+
+
+def occurs(segment, candidate):
+    digits = {(candidate // CANDIDATES ** number) % CANDIDATES for number in range(segment.timed)}
+    return not segment.aimed or len(digits) <= 1
 
 
 def simulate_ramps(segment, base):
@@ -364,7 +377,8 @@
         segment.rows.append(rows)
         if left is None:
             left = model
-        elif not segment.reset_after and register_state(model) != register_state(left):
+        elif (not segment.reset_after and occurs(segment, candidate)
+              and register_state(model) != register_state(left)):
             raise SystemExit("ramp segment at frame %d: candidates end in different states"
                              % segment.origin)
     if not segment.reset_after and left.ramp_active:
@@ -647,10 +661,64 @@
                                  (0, ADDR_XFADE_TARGET + 6, 30 * RAMP_STATUS_LOCK_STEP)],
                                 (6, 6), 0, lock_idle_read + int(SEQUENTIAL_FRAMES * 3)))
     runs["ramp_status"] = dict(
-        epochs=[playing], ramps=segments, ramp_events={0: 1, 1: 0},
+        epochs=[playing], ramps=segments, ramp_events={0: 1, 1: 0}, ramp_plan=plan_ramps,
         run=[(REVISION << 4) | sections, ring_reset, core_reset, lock_idle_read],
         frames=core_reset + 200, no_clipping=True)
 
+    # ramp end flag (STATUS.RAMP_DONE), muted
+    # The run takes a core reset of its own first and counts its frames from the lock
+    # after it, so it can also follow ramp_status in one simulation. Before the lock the
+    # bench writes every step and the first target. The W1C reads outside the segments
+    # are judged against constants.
+    (index0, step0, moves0), *later = RAMP_DONE_RAMPS
+
+    def ramp_target(step, moves):
+        return gain_word(step * moves)
+
+    setup_writes = [(0, ADDR_XFADE_STEP + index, step) for index, step, _ in RAMP_DONE_RAMPS]
+    segments = [RampSegment(setup_writes + [(0, ADDR_XFADE_TARGET + index0,
+                                             ramp_target(step0, moves0))],
+                            (index0, index0), 0, moves0 + int(SEQUENTIAL_FRAMES * 3) + 4)]
+
+    # landing from a cleared flag, and a later ramp that finds it set
+    cursor = moves0 + int(SEQUENTIAL_FRAMES * 8) + 10
+    index, step, moves = later[0]
+    segments.append(RampSegment([(0, ADDR_STATUS, STATUS_RAMP_DONE),
+                                 (cursor, ADDR_XFADE_TARGET + index, ramp_target(step, moves))],
+                                (index, index), cursor, 40))
+    cursor += 40
+    index, step, moves = later[1]
+    segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + index, ramp_target(step, moves))],
+                                (index, index), cursor, 50))
+
+    # clears aimed at the landing frame and at the frame after it
+    for offset, (index, step, moves) in ((0, later[2]), (1, later[3])):
+        cursor = segments[-1].origin + segments[-1].frames
+        clear = cursor + abs(moves) - 1 + offset
+        segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + index, ramp_target(step, moves)),
+                                     (clear, ADDR_STATUS, STATUS_RAMP_DONE)],
+                                    (index, index), cursor, 50, aimed=True))
+
+    # a gain write that stops the last ramp
+    cursor = segments[-1].origin + segments[-1].frames
+    index, step, moves = later[4]
+    stop = cursor + int(SEQUENTIAL_FRAMES * 3) + 10
+    segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + index, ramp_target(step, moves)),
+                                 (stop, ADDR_GAIN + index, RAMP_DONE_STOP_GAIN)],
+                                (index, index), cursor, stop + int(SEQUENTIAL_FRAMES * 5) - cursor))
+
+    # a ring reset and then a core reset in mid-ramp
+    cursor = segments[-1].origin + segments[-1].frames
+    index, step, moves = later[5]
+    ring_reset = cursor + int(SEQUENTIAL_FRAMES * 3) + 10
+    core_reset = ring_reset + int(SEQUENTIAL_FRAMES * 3) + 10
+    segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + index, ramp_target(step, moves))],
+                                (index, index), cursor, core_reset + 2 - cursor, reset_after=True))
+    runs["ramp_done"] = dict(
+        epochs=[], ramps=segments, ramp_plan=plan_ramp_done,
+        run=[(REVISION << 4) | sections, ring_reset, core_reset],
+        frames=int(start + core_reset + SEQUENTIAL_FRAMES * (40 + len(setup_writes))))
+
     # no model comparison
     runs["ring_rate"] = dict(epochs=[], run=[], frames=int(start + 800))
     runs["registers"] = dict(epochs=[], run=[], frames=int(start + 4000))
@@ -726,9 +794,10 @@
             raise SystemExit("%s epoch %d: the model clips in %d frames" % (name, number, clipped))
     if "overload" in plan:
         check_overload(name, plan)
-    if "ramps" in plan:
+    if "ramp_events" in plan:
         check_event_digits(name, plan["epochs"][0], plan["ramp_events"])
-        plan_ramps(name, plan, sections)
+    if "ramps" in plan:
+        plan["ramp_plan"](name, plan, sections)
 
     folder = os.path.join(output, name)
     os.makedirs(folder, exist_ok=True)
@@ -786,6 +855,56 @@
         raise SystemExit("%s: the ramp after the lock lands too late for its idle read" % name)
 
 
+def plan_ramp_done(name, plan, sections):
+    """Rows of the ramp_done segments, from a core reset, and checks that the reads and the
+    aimed clears meet their frames."""
+    model = HapukuModel(sections)
+    starts = []
+    for segment in plan["ramps"]:
+        starts.append(model)
+        model = simulate_ramps(segment, model)
+    locked, landing, later, _, _, stopped, reset = plan["ramps"]
+
+    # The bench reads STATUS after the lock and in the landing frame of the ramp set up
+    # before it, then a few frames later. It reads the next two landings in the frame after.
+    last = ramp_frames(locked, 0, True)[-1]
+    if not 4 + 2 * SEQUENTIAL_FRAMES + 3 <= last < locked.frames - 2 * SEQUENTIAL_FRAMES:
+        raise SystemExit("%s: the ramp set up before the lock lands at frame %d, out of reach of "
+                         "its reads" % (name, last))
+    for segment in (landing, later):
+        for candidate in range(len(segment.rows)):
+            landed = ramp_frames(segment, candidate, True)[-1] + 1
+            last_read = segment.origin + segment.frames - SEQUENTIAL_FRAMES
+            if not segment.origin + 25 <= landed < last_read:
+                raise SystemExit("%s: the ramp from frame %d lands at frame %d, out of reach of "
+                                 "its read" % (name, segment.origin, landed - 1))
+    if any(words[0] & STATUS_RAMP_DONE for words in landing.rows[0][:25]):
+        raise SystemExit("%s: RAMP_DONE is not clear while the ramp from frame %d runs"
+                         % (name, landing.origin))
+
+    # The aimed clears must fall in the landing frame and in the frame after it.
+    for number, offset in ((3, 0), (4, 1)):
+        segment = plan["ramps"][number]
+        alone = RampSegment(segment.writes[:1], segment.watch, segment.origin, segment.frames)
+        simulate_ramps(alone, starts[number])
+        for digit in range(CANDIDATES):
+            if ramp_frames(alone, digit, True)[-1] + offset != segment.writes[1][0] + digit:
+                raise SystemExit("%s: the clear planned for frame %d misses its frame"
+                                 % (name, segment.writes[1][0]))
+
+    # The gain write must stop a running ramp with RAMP_DONE clear, and the resets must
+    # come while the last ramp runs.
+    for candidate, rows in enumerate(stopped.rows):
+        words = rows[stopped.writes[1][0] + candidate // CANDIDATES - stopped.origin]
+        if words[0] != STATUS_RAMP:
+            raise SystemExit("%s: the gain write planned for frame %d finds STATUS %02x"
+                             % (name, stopped.writes[1][0], words[0]))
+    if any(words[0] != STATUS_RAMP | STATUS_RAMP_DONE
+           for rows in reset.rows for words in rows[CANDIDATES:]):
+        raise SystemExit("%s: the ramp from frame %d ends before the core reset"
+                         % (name, reset.origin))
+
+
 def check_overload(name, plan):
     """Clipping around the planned STATUS reads, judged as the bench judges them."""
     epoch = plan["epochs"][0]
diff -ruN -x __pycache__ a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -98,6 +98,9 @@
   logic                                              ramp_missed;
   logic                                              ramp_unreached;
   logic                                              ramp_active;
+  logic                                              ramp_active_next;
+  logic                                              status_write;
+  logic                                              ramp_done;
 
   // apply edge
   // Before lock the frame timer's phase means nothing, so a local count keeps
@@ -168,7 +171,7 @@
       read_value[1:0] = {muted_history[0], mute_request};
     end
     if (is_status) begin
-      read_value[5:0] = {ramp_active, locked, status_flags};
+      read_value[6:0] = {ramp_done, ramp_active, locked, status_flags};
     end
     if (is_commit) begin
       read_value[EQ_SECTIONS-1:0] = commit_pending | commit_armed;
@@ -393,6 +396,27 @@
     end
   end
 
+  // ramp end flag (STATUS bit 6, RAMP_DONE)
+  // ramp_active_next is RAMP's next state, written apart from the load of
+  // ramp_active. Written as that load, it would be merged with it, and
+  // synthesis would then drop the enable of the released flop.
+  // RAMP falls only at E13 and a ring write applies at E4, so a set and a
+  // clear never meet. The set still wins, as for the other flags.
+  assign ramp_active_next = ramp_write[STEMS-1] && !(write_accepted && is_target)
+                            ? ramp_unreached || ramp_missed
+                            : ramp_active || (write_accepted && is_target);
+  assign status_write = write_accepted && is_status;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ramp_done <= 1'b0;
+    end else if (ramp_active && !ramp_active_next) begin
+      ramp_done <= 1'b1;
+    end else if (status_write && cmd_wdata[6]) begin
+      ramp_done <= 1'b0;
+    end
+  end
+
   // Gates stay open during reset, so that a simulator that misses the reset's
   // first edge still loads the reset values at a clock edge.
 
diff -ruN -x __pycache__ a/rtl/hapuku_pkg.sv b/rtl/hapuku_pkg.sv
--- a/rtl/hapuku_pkg.sv
+++ b/rtl/hapuku_pkg.sv
@@ -48,7 +48,7 @@
   localparam logic [11:0] ADDR_XFADE_STEP_BASE = 12'h830;
   localparam logic [11:0] ADDR_EQ_BASE = 12'h900;
 
-  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [3:0] REVISION = 4'd3;
 
   // frame schedule: phases of the 12-cycle frame
   localparam int APPLY_PHASE = 4;
diff -ruN -x __pycache__ a/tb/hapuku_tb.sv b/tb/hapuku_tb.sv
--- a/tb/hapuku_tb.sv
+++ b/tb/hapuku_tb.sv
@@ -59,7 +59,7 @@
   localparam logic [11:0] ADDR_XFADE_TARGET = 12'h820;
   localparam logic [11:0] ADDR_XFADE_STEP = 12'h830;
   localparam logic [11:0] ADDR_EQ = 12'h900;
-  localparam logic [3:0] REVISION = 4'd2;
+  localparam logic [3:0] REVISION = 4'd3;
 
   localparam logic [1:0] OP_NONE = 2'b00;
   localparam logic [1:0] OP_WRITE = 2'b01;
@@ -82,6 +82,7 @@
   localparam logic [31:0] STATUS_REFUSED = 32'h08;
   localparam logic [31:0] STATUS_LOCKED = 32'h10;
   localparam logic [31:0] STATUS_RAMP = 32'h20;
+  localparam logic [31:0] STATUS_RAMP_DONE = 32'h40;
 
   localparam logic [7:0] SILENCE = 8'h69;
 
@@ -139,6 +140,7 @@
 
   // case data
   string test_name = "workload";
+  string next_test = "";
   string cases_root = "";
   string case_dir = "";
   logic [31:0] params [PARAM_WORDS];
@@ -220,13 +222,19 @@
   end
 
   // watchdog
+  // A run that follows another (+then) moves the end on by its own case's time.
+  realtime watchdog_end = 0.0;
+
   initial begin
     #1;
     if (!$value$plusargs("watchdog_ns=%d", watchdog_ns) && param(P_WATCHDOG) > 0) begin
       watchdog_ns = param(P_WATCHDOG);
     end
-    #(real'(watchdog_ns));
-    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
+    watchdog_end = real'(watchdog_ns);
+    while ($realtime < watchdog_end) begin
+      #(watchdog_end - $realtime);
+    end
+    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_end));
     $finish;
   end
 
@@ -817,6 +825,7 @@
   logic [31:0] step_value [16];
   logic [31:0] coef_value [128];
   bit refused_flag = 1'b0;
+  bit ramp_done_flag = 1'b0;
 
   function automatic logic [11:0] eq_address(int section, int bus, int coefficient);
     return ADDR_EQ + 12'(32 * section + 16 * bus + coefficient);
@@ -842,11 +851,14 @@
       coef_value[index] = (index % 16 == 0) ? 32'h0100_0000 : 32'h0;
     end
     refused_flag = 1'b0;
+    ramp_done_flag = 1'b0;
   endtask
 
   // remembers a gain, crossfade or coefficient write, as it should read back
   // A gain write also sets the target. Ramps are not followed here, so a run that
-  // starts one sets the gain it expects once the ramp has ended.
+  // starts one sets the gain it expects once the ramp has ended. RAMP_DONE is
+  // expected once every ramp has ended, so a target write counts it as set and a
+  // clear counts only while no ramp runs.
   task automatic model_write(input logic [11:0] addr, input logic [31:0] data);
     int offset;
     if (addr >= ADDR_GAIN && addr < ADDR_GAIN + 16) begin
@@ -854,6 +866,11 @@
       target_value[addr - ADDR_GAIN] = data & 32'h0003_ffff;
     end else if (addr >= ADDR_XFADE_TARGET && addr < ADDR_XFADE_TARGET + 16) begin
       target_value[addr - ADDR_XFADE_TARGET] = data & 32'h0003_ffff;
+      ramp_done_flag = 1'b1;
+    end else if (addr == ADDR_STATUS) begin
+      if (data[6] && ramps_settled()) begin
+        ramp_done_flag = 1'b0;
+      end
     end else if (addr >= ADDR_XFADE_STEP && addr < ADDR_XFADE_STEP + 16) begin
       step_value[addr - ADDR_XFADE_STEP] = data & 32'h0000_00ff;
     end else if (addr >= ADDR_EQ && addr < ADDR_EQ + 12'(32 * sections)) begin
@@ -896,16 +913,20 @@
 
   // reads STATUS; bits outside the mask are not judged here
   // RAMP must read 0 once no ramp runs. A target write equal to its gain sets RAMP only
-  // until the ramp slots of its own frame, so every later read finds it clear.
+  // until the ramp slots of its own frame, so every later read finds it clear, and
+  // RAMP_DONE set.
   task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what, output int id);
     logic [31:0] judged;
-    judged = mask | 32'hffff_ffc0;
+    logic [31:0] value;
+    judged = mask | 32'hffff_ff80;
+    value = expected & ~(STATUS_RAMP | STATUS_RAMP_DONE);
     if (ramps_settled()) begin
-      judged |= STATUS_RAMP;
+      judged |= STATUS_RAMP | STATUS_RAMP_DONE;
+      value |= ramp_done_flag ? STATUS_RAMP_DONE : 32'h0;
     end else begin
-      note({what, ": RAMP not judged while a ramp may run"});
+      note({what, ": RAMP and RAMP_DONE not judged while a ramp may run"});
     end
-    access(OP_READ, ADDR_STATUS, 32'h0, ACCEPTED, 4'd0, expected & ~STATUS_RAMP, judged, what);
+    access(OP_READ, ADDR_STATUS, 32'h0, ACCEPTED, 4'd0, value, judged, what);
     id = access_id;
   endtask
 
@@ -1844,6 +1865,7 @@
     refused_access(OP_WRITE, ADDR_INFO, 32'h0, REASON_READ_ONLY, "write to INFO");
     check_status_now(STATUS_LOCKED | STATUS_REFUSED, "STATUS after a refused write");
     write_register(ADDR_STATUS, 32'hffff_fff7);
+    model_write(ADDR_STATUS, 32'hffff_fff7);
     check_status_now(STATUS_LOCKED | STATUS_REFUSED, "STATUS after writing 0 to REFUSED");
     write_register(ADDR_STATUS, STATUS_REFUSED);
     check_status_now(STATUS_LOCKED, "STATUS after clearing REFUSED");
@@ -1856,6 +1878,7 @@
       write_register(ADDR_XFADE_STEP + 12'(index), value);
       model_write(ADDR_XFADE_STEP + 12'(index), value);
       write_register(ADDR_XFADE_TARGET + 12'(index), 32'h0);
+      model_write(ADDR_XFADE_TARGET + 12'(index), 32'h0);
     end
     check_crossfade_settings("crossfade registers written");
     refused_access(OP_READ, ADDR_EQ + 12'(32 * sections), 32'h0, REASON_UNMAPPED, "EQ section beyond N");
@@ -1919,8 +1942,9 @@
             model_write(addr, value);
           end else if (kind <= 5) begin
             table_written[int'(addr)] = value;
-          end else if (kind == 8 && value[3]) begin
-            refused_flag = 1'b0;
+          end else if (kind == 8) begin
+            refused_flag &= !value[3];
+            model_write(addr, value);
           end
         end else begin
           mask = 32'hffff_ffff;
@@ -1935,7 +1959,7 @@
               end
             end
             7: value = {24'h0, REVISION, 4'(sections)};
-            8: value = STATUS_LOCKED | (refused_flag ? STATUS_REFUSED : 32'h0);
+            8: value = STATUS_LOCKED | (refused_flag ? STATUS_REFUSED : 32'h0) | (ramp_done_flag ? STATUS_RAMP_DONE : 32'h0);
             9: value = 32'h3;
             default: value = 32'h0;
           endcase
@@ -2036,6 +2060,7 @@
   localparam int R_WATCH = 3;
   localparam int R_ROWS = 5;
   localparam int R_WRITES = 6;
+  localparam int R_WRITE_COUNT = 7;
   localparam int ROW_STATUS = 0;
   localparam int ROW_GAIN = 1;
   localparam int CANDIDATES = 5;
@@ -2044,20 +2069,29 @@
   int segment_candidate [10];
   int segment_timed [10];
   int lock_frame = 0;
+  int segment_base = 0;
 
   function automatic int segment_param(int segment, int field);
     return int'(ramp_words[1 + RAMP_SEGMENT_WORDS * segment + field]);
   endfunction
 
-  // The rows of the segment after a core reset count from the lock frame.
+  // The rows of the segment after a core reset count from the lock frame, and those of
+  // ramp_done from segment_base, its lock frame.
   function automatic int segment_origin(int segment);
-    return segment_param(segment, R_ORIGIN) == 0 ? lock_frame : segment_param(segment, R_ORIGIN);
+    return segment_param(segment, R_ORIGIN) == 0 ? lock_frame : segment_base + segment_param(segment, R_ORIGIN);
   endfunction
 
   function automatic logic [31:0] segment_write_word(int segment, int index, int field);
     return ramp_words[segment_param(segment, R_WRITES) + 3 * index + field];
   endfunction
 
+  // planned frame of a write, 0 for one sent before the rows begin
+  function automatic int segment_planned(int segment, int index);
+    int planned;
+    planned = int'(segment_write_word(segment, index, 0));
+    return planned > 0 ? segment_base + planned : 0;
+  endfunction
+
   // row word of the segment's candidate for a read applied in the frame
   function automatic logic [31:0] segment_row(int segment, int frame, int word);
     int row;
@@ -2142,7 +2176,7 @@
     bit uncertain;
     logic [11:0] addr;
     logic [31:0] value;
-    planned = int'(segment_write_word(segment, index, 0));
+    planned = segment_planned(segment, index);
     addr = 12'(segment_write_word(segment, index, 1));
     value = segment_write_word(segment, index, 2);
     if (aim >= 0) begin
@@ -2208,9 +2242,10 @@
   endtask
 
   // the second write of a segment in the frame in which the first write's ramp lands, which is
-  // its planned frame plus the digit that the first write took
+  // its planned frame plus the digit that the first write took (ramp_done also aims one at the
+  // frame after)
   task automatic segment_write_on_landing(input int segment, input bit status_behind, output int status_id);
-    segment_write_body(segment, 1, int'(segment_write_word(segment, 1, 0)) + segment_candidate[segment], status_behind, status_id);
+    segment_write_body(segment, 1, segment_planned(segment, 1) + segment_candidate[segment], status_behind, status_id);
   endtask
 
   // STATUS read, in the given frame unless that is -1; other gives its bits besides RAMP
@@ -2422,6 +2457,120 @@
     check_crossfade_settings("crossfade settings after the ramp set up before the lock");
   endtask
 
+  // ------------------------------------------------------------------------------------------
+  // Ramp end flag
+  // ------------------------------------------------------------------------------------------
+
+  // A core reset with the stems held back, so that the lock frame is known, and a STATUS
+  // read in the first ring cycle after it.
+  task automatic held_core_reset(input string what);
+    int id;
+    @(negedge clk);
+    #1;
+    rst_n = 1'b0;
+    awaiting_lock = 1'b0;
+    first_launch_edge = -1;
+    silence_on = 1'b0;
+    stems_on = 1'b0;
+    wait_ring_cycles(3);
+    core_reset_release();
+    @(posedge ring_clk);
+    @(posedge ring_clk);
+    first_status_read({"STATUS in the first ring cycle after ", what}, id);
+    if (packet_rdata[id] !== 32'h0) begin
+      fail($sformatf("STATUS in the first ring cycle after %s reads %h, expected 00000000", what, packet_rdata[id]));
+    end
+  endtask
+
+  // the rows of ramp_done count from this lock frame
+  task automatic release_stems();
+    lock_frame = frame_count;
+    segment_base = lock_frame;
+    stems_on = 1'b1;
+    wait_frame(lock_frame + 4);
+    silence_start();
+    check_launch_phase();
+  endtask
+
+  task automatic run_ramp_done();
+    int id;
+    int status_id;
+    for (int segment = 0; segment < 10; segment++) begin
+      segment_candidate[segment] = 0;
+      segment_timed[segment] = 0;
+    end
+
+    // own core reset, which also lets the run follow another one
+    held_core_reset("a core reset");
+    check_register(ADDR_INFO, run_param(0), "INFO as the model reads it");
+
+    // every step, and a target before the lock
+    for (int index = 0; index < segment_param(0, R_WRITE_COUNT); index++) begin
+      segment_write(0, index);
+    end
+    check_register(ADDR_STATUS, ramp_words[segment_param(0, R_ROWS) + ROW_STATUS], "STATUS after a target write before the lock");
+    release_stems();
+    segment_status(0, -1, STATUS_LOCKED, "STATUS after the lock while the ramp set up before it runs");
+    segment_status(0, segment_last_ramp_frame(0), STATUS_LOCKED, "STATUS in the frame in which that ramp lands");
+    segment_status(0, -1, STATUS_LOCKED, "STATUS after that ramp");
+
+    // writes of 0 to RAMP_DONE and of 1 to the other bits
+    refused_access(OP_WRITE, ADDR_INFO, 32'h0, REASON_READ_ONLY, "write to INFO");
+    check_register(ADDR_STATUS, STATUS_LOCKED | STATUS_REFUSED | STATUS_RAMP_DONE, "STATUS with REFUSED and RAMP_DONE set");
+    write_register(ADDR_STATUS, ~STATUS_RAMP_DONE);
+    check_register(ADDR_STATUS, STATUS_LOCKED | STATUS_RAMP_DONE, "STATUS after writing 1 to every bit but RAMP_DONE");
+
+    // a clear, then a landing from the cleared flag
+    segment_write(1, 0);
+    check_register(ADDR_STATUS, STATUS_LOCKED, "STATUS after writing 1 to RAMP_DONE");
+    segment_write(1, 1);
+    segment_status(1, -1, STATUS_LOCKED, "STATUS while stem 7 left ramps after the clear");
+    segment_status(1, segment_last_ramp_frame(1) + 1, STATUS_LOCKED, "STATUS in the frame after stem 7 left lands");
+
+    // a later ramp finds the flag set
+    segment_write(2, 0);
+    segment_status(2, -1, STATUS_LOCKED, "STATUS while stem 5 left ramps with RAMP_DONE set");
+    segment_status(2, segment_last_ramp_frame(2) + 1, STATUS_LOCKED, "STATUS in the frame after stem 5 left lands");
+    segment_status(2, -1, STATUS_LOCKED, "STATUS read again after stem 5 left");
+
+    // clears aimed at E4 of the landing frame and of the frame after it
+    segment_write(3, 0);
+    segment_status(3, -1, STATUS_LOCKED, "STATUS while stem 6 right ramps");
+    segment_write_on_landing(3, 1'b1, status_id);
+    judge_segment_read(3, status_id, ROW_STATUS, STATUS_LOCKED, "STATUS behind a RAMP_DONE clear in the landing frame of stem 6 right");
+    segment_write(4, 0);
+    segment_status(4, -1, STATUS_LOCKED, "STATUS while stem 1 left ramps");
+    segment_write_on_landing(4, 1'b1, status_id);
+    judge_segment_read(4, status_id, ROW_STATUS, STATUS_LOCKED, "STATUS behind a RAMP_DONE clear in the frame after stem 1 left lands");
+    segment_status(4, -1, STATUS_LOCKED, "STATUS read again after the clear");
+
+    // a gain write stops the last ramp
+    segment_write(5, 0);
+    segment_status(5, -1, STATUS_LOCKED, "STATUS while stem 5 right ramps");
+    segment_write_body(5, 1, -1, 1'b1, status_id);
+    judge_segment_read(5, status_id, ROW_STATUS, STATUS_LOCKED, "STATUS right behind the gain write that stops stem 5 right");
+    segment_status(5, -1, STATUS_LOCKED, "STATUS after the gain write");
+
+    // a ring reset and then a core reset while stem 2 left ramps
+    segment_write(6, 0);
+    segment_status(6, -1, STATUS_LOCKED, "STATUS while stem 2 left ramps");
+    wait_timeline(segment_base + run_param(1), "ring reset");
+    ring_push(OP_READ, ADDR_STATUS, 32'h0, id);
+    wait_ring_cycles(5);
+    ring_reset_assert();
+    transmit_queue.delete();
+    transmit_position = transmit_request.words;
+    wait_ring_cycles(4);
+    ring_reset_release();
+    first_status_read("STATUS in the first ring cycle after a ring reset", id);
+    judge_segment_read(6, id, ROW_STATUS, STATUS_LOCKED, "STATUS in the first ring cycle after a ring reset");
+    wait_timeline(segment_base + run_param(2), "core reset");
+    held_core_reset("a core reset in mid-ramp");
+    check_register(ADDR_STATUS, 32'h0, "STATUS before the lock after a core reset in mid-ramp");
+    release_stems();
+    check_register(ADDR_STATUS, STATUS_LOCKED, "STATUS after the lock");
+  endtask
+
   // every run in a process of its own, which keeps each one small to compile
   bit run_started = 1'b0;
   bit run_finished = 1'b0;
@@ -2522,6 +2671,21 @@
     end
   end
 
+  // ramp_done may also follow another run (+then=ramp_done), because sign-off's bench
+  // check takes twelve runs at most
+  bit follow_started = 1'b0;
+
+  initial begin
+    wait (run_started);
+    if (test_name != "ramp_done") begin
+      wait (follow_started);
+    end
+    if (test_name == "ramp_done") begin
+      run_ramp_done();
+      run_finished = 1'b1;
+    end
+  end
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("max_errors=%d", max_errors));
@@ -2547,7 +2711,7 @@
       $readmemh({case_dir, "expect.hex"}, expect_words);
       $readmemh({case_dir, "writes.hex"}, write_words);
     end
-    if (test_name == "ramp_status") begin
+    if (test_name == "ramp_status" || test_name == "ramp_done") begin
       $readmemh({case_dir, "ramp.hex"}, ramp_words);
     end
     sections = param(P_SECTIONS);
@@ -2559,13 +2723,40 @@
 
     bring_up();
     case (test_name)
-      "workload", "core_reset", "ring_reset", "unmuted_table", "ring_rate", "commit", "overload", "framing", "registers", "crossfade", "ramp_writes", "ramp_status": begin
+      "workload", "core_reset", "ring_reset", "unmuted_table", "ring_rate", "commit", "overload", "framing", "registers", "crossfade", "ramp_writes", "ramp_status", "ramp_done": begin
         run_started = 1'b1;
         wait (run_finished);
       end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    // a run that follows in the same simulation, from its own case folder
+    if ($value$plusargs("then=%s", next_test) && next_test != "ramp_done") begin
+      fail($sformatf("test %s cannot follow another run", next_test));
+    end else if (next_test == "ramp_done") begin
+      test_name = next_test;
+      case_dir = {cases_root, test_name, "/"};
+      for (int index = 0; index < PARAM_WORDS; index++) begin
+        params[index] = 32'h0;
+      end
+      $readmemh({case_dir, "params.hex"}, params);
+      if (param(P_MAGIC) != int'(CASE_MAGIC)) begin
+        $display("BENCH FAIL: no case files for test %s in %s", test_name, case_dir);
+        $finish;
+      end
+      if (param(P_SECTIONS) != sections) begin
+        fail($sformatf("the case files in %s were made for %0d EQ sections", case_dir, param(P_SECTIONS)));
+      end
+      $readmemh({case_dir, "ramp.hex"}, ramp_words);
+      if (!$test$plusargs("watchdog_ns=")) begin
+        watchdog_end = $realtime + real'(param(P_WATCHDOG));
+      end
+      note($sformatf("test %s follows", test_name));
+      run_finished = 1'b0;
+      follow_started = 1'b1;
+      wait (run_finished);
+    end
+
     print_figures();
     if (errors == 0) begin
       $display("BENCH PASS");
diff -ruN -x __pycache__ a/tests/cases/README b/tests/cases/README
--- a/tests/cases/README
+++ b/tests/cases/README
@@ -9,3 +9,4 @@
 NAME/expect.hex         model output bits and overload flags, 16 frames per word
 ramp_status/ramp.hex    ramp segments: writes with planned frames, then the STATUS and two
                         gains that a read in each frame returns, for every candidate
+ramp_done/ramp.hex      the same for the ramp_done run, with frames counted from its lock
