Crossfade status of revision 2 (Release 1.2): diff -ruN against the final revision's copy, applied after eco/crossfade.patch by scripts/r2_apply.sh
diff -ruN -x __pycache__ a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=framing",
       "+test=registers",
       "+test=crossfade",
-      "+test=ramp_writes"
+      "+test=ramp_writes",
+      "+test=ramp_status"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ a/model/hapuku_model.py b/model/hapuku_model.py
--- a/model/hapuku_model.py
+++ b/model/hapuku_model.py
@@ -10,7 +10,9 @@
 EQ_INPUT_EDGE = 14
 EQ_SECTION_CYCLES = 4
 
+ADDR_STATUS = 0x801
 ADDR_EQ_COMMIT = 0x802
+ADDR_INFO = 0x803
 ADDR_GAIN_BASE = 0x810
 ADDR_XFADE_TARGET_BASE = 0x820
 ADDR_XFADE_STEP_BASE = 0x830
@@ -19,6 +21,9 @@
 GAIN_WIDTH = 18
 XFADE_STEP_WIDTH = 8
 
+REVISION = 2
+STATUS_RAMP = 1 << 5
+
 SILENCE_PATTERN = 0x69
 PASS_THROUGH = (1 << 24, 0, 0, 0, 0, 0)
 
@@ -70,6 +75,7 @@
         self.gains = [[0] * BUSES for _ in range(STEMS)]
         self.targets = [[0] * BUSES for _ in range(STEMS)]
         self.steps = [[0] * BUSES for _ in range(STEMS)]
+        self.ramp_active = False
         self.shadow = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
         self.active = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
         self.history = [0] * STEMS
@@ -102,14 +108,17 @@
         self.targets[stem][bus] = self.gains[stem][bus]
 
     def set_xfade_target(self, stem, bus, value):
+        """XFADE_TARGET write: sets STATUS.RAMP at once, also before lock."""
         self.targets[stem][bus] = signed(value, GAIN_WIDTH)
+        self.ramp_active = True
 
     def set_xfade_step(self, stem, bus, value):
         self.steps[stem][bus] = value & ((1 << XFADE_STEP_WIDTH) - 1)
 
     def advance_ramps(self):
         """Once per frame, after the mixer: every gain moves by its step toward its target and
-        stops exactly there."""
+        stops exactly there. STATUS.RAMP then tells whether any of the 16 moves fell short of
+        its target."""
         for stem in range(STEMS):
             for bus in range(BUSES):
                 gain = self.gains[stem][bus]
@@ -121,6 +130,8 @@
                     self.gains[stem][bus] = gain + step
                 else:
                     self.gains[stem][bus] = gain - step
+        self.ramp_active = any(self.gains[stem][bus] != self.targets[stem][bus]
+                               for stem in range(STEMS) for bus in range(BUSES))
 
     def set_eq_shadow(self, section, bus, c, value):
         if c == 5:
@@ -150,6 +161,28 @@
             raise ValueError("write(0x%03x) is not a table, gain, crossfade or EQ coefficient"
                              % address)
 
+    def read(self, address):
+        """Read data of a register that the model keeps, as the core returns it.
+
+        The model has no lock, overload or refusal flags, so STATUS gives RAMP alone.
+        """
+        if address == ADDR_STATUS:
+            return STATUS_RAMP if self.ramp_active else 0
+        if address == ADDR_INFO:
+            return (REVISION << 4) | self.eq_sections
+        offset = address & 0xF
+        stem, bus = offset >> 1, offset & 1
+        if ADDR_GAIN_BASE <= address < ADDR_GAIN_BASE + 2 * STEMS:
+            return self.gains[stem][bus] & ((1 << GAIN_WIDTH) - 1)
+        if ADDR_XFADE_TARGET_BASE <= address < ADDR_XFADE_TARGET_BASE + 2 * STEMS:
+            return self.targets[stem][bus] & ((1 << GAIN_WIDTH) - 1)
+        if ADDR_XFADE_STEP_BASE <= address < ADDR_XFADE_STEP_BASE + 2 * STEMS:
+            return self.steps[stem][bus]
+        if ADDR_EQ_BASE <= address < ADDR_EQ_BASE + 0x20 * self.eq_sections and offset <= 5:
+            value = self.shadow[(address - ADDR_EQ_BASE) >> 5][(address >> 4) & 1][offset]
+            return value & ((1 << 28) - 1)
+        raise ValueError("read(0x%03x) is not a register that the model keeps" % address)
+
     # one input frame
 
     def step(self, stem_bits, muted, copy_sections=()):
@@ -366,6 +399,37 @@
     report("crossfade ramps through run()", [gain for gain, _ in ramp[4:]] == left
            and [gain for _, gain in ramp] == right)
 
+    # STATUS.RAMP and INFO
+    # A target is written before lock, two ramps land in frames 14 and 52, a step of 0 holds
+    # stem 2 left away from its target until a gain write in frame 70, and a target equal
+    # to its gain sets RAMP for its own frame only.
+    status = []
+
+    class StatusRecorder(HapukuModel):
+        def step(self, stem_bits, muted, copy_sections=()):
+            status.append(self.read(ADDR_STATUS) >> 5)
+            return super().step(stem_bits, muted, copy_sections)
+
+    recorder = StatusRecorder(1, eq_class, requantizer_class)
+    recorder.write(ADDR_XFADE_TARGET_BASE + 3, 500)
+    before_lock = recorder.read(ADDR_STATUS) >> 5
+    writes = {0: [(ADDR_XFADE_STEP_BASE + 3, 100)],
+              9: [(ADDR_XFADE_STEP_BASE + 14, 7)], 10: [(ADDR_XFADE_TARGET_BASE + 14, -300)],
+              11: [(ADDR_XFADE_STEP_BASE + 1, 30)], 12: [(ADDR_XFADE_TARGET_BASE + 1, 90)],
+              60: [(ADDR_XFADE_TARGET_BASE + 4, 1000)], 70: [(ADDR_GAIN_BASE + 4, 77)],
+              80: [(ADDR_XFADE_TARGET_BASE + 6, 0)]}
+    run([0] * 90, [True] * 90, recorder, writes)
+    expected = [int(frame <= 4 or 10 < frame <= 52 or 60 < frame <= 70) for frame in range(90)]
+    read_frames = [frame for frame in range(90) if frame not in writes]
+    stopped = recorder.read(ADDR_GAIN_BASE + 4) == recorder.read(ADDR_XFADE_TARGET_BASE + 4) == 77
+    recorder.write(ADDR_XFADE_TARGET_BASE + 5, 1)
+    raised = recorder.read(ADDR_STATUS)
+    recorder.reset()
+    report("STATUS.RAMP through run()", before_lock == 1 and stopped and raised == 0x20
+           and recorder.read(ADDR_STATUS) == 0
+           and [status[frame] for frame in read_frames] == [expected[frame] for frame in read_frames])
+    report("INFO", recorder.read(ADDR_INFO) == 0x21, "(0x%02x)" % recorder.read(ADDR_INFO))
+
     # silence pattern and its restart
     model.reset()
     for address, word in enumerate(table_words(taps)):
diff -ruN -x __pycache__ a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -19,7 +19,7 @@
 
 from .dsd_source import pack_frames, tone_stem
 from .eq import design_peaking, register_words
-from .hapuku_model import HapukuModel, commit_frames
+from .hapuku_model import REVISION, HapukuModel, commit_frames
 from .tables import table_words
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -52,6 +52,7 @@
 CANDIDATES = 5
 WORKLOAD_FRAMES = 16000
 
+ADDR_STATUS = 0x801
 ADDR_EQ_COMMIT = 0x802
 ADDR_GAIN = 0x810
 ADDR_XFADE_TARGET = 0x820
@@ -162,6 +163,26 @@
 
 OVERLOAD_GAINS = [[0x1FFFF, -0xE000], [0xE000, -0x1FFFF]] + [[0x1000, 0x1000]] * 6
 
+# ramps of the ramp_status run, each on a gain of its own (index 2s+b). Steps of 0 and of
+# the sizes below are set up together with the workload gains, so only the target writes
+# start ramps. Stem 4 right keeps a step of 0 until the run writes RAMP_STATUS_LATE_STEP.
+RAMP_STATUS_STEPS = list(XFADE_STEPS)
+RAMP_STATUS_STEPS[1] = 0x80
+RAMP_STATUS_STEPS[14] = 100
+RAMP_STATUS_STEPS[7] = 0x90
+RAMP_STATUS_STEPS[9] = 0
+RAMP_STATUS_STEPS[12] = 0x10
+RAMP_STATUS_STEPS[5] = 0x20
+RAMP_STATUS_STEPS[3] = 0x30
+RAMP_STATUS_LATE_STEP = 0xA0
+RAMP_STATUS_STOP_GAIN = 0x1234
+RAMP_STATUS_LOCK_GAIN = 0x1000
+RAMP_STATUS_LOCK_STEP = 0x50
+
+# ramp.hex of the ramp_status run, mirrored in tb/hapuku_tb.sv
+RAMP_SEGMENT_WORDS = 16
+RAMP_ROW_WORDS = 3
+
 
 # ------------------------------------------------------------------------------------------
 # model runs
@@ -271,6 +292,107 @@
             seen.setdefault(key, index)
 
 
+def check_event_digits(name, epoch, events_of_bus):
+    """The bench reads the apply frame of each ramp event back from the stream that matches the
+    bus that the event's gain feeds, so the candidates of that event must differ there."""
+    per_unmute = epoch.event_candidates
+    for bus, event in events_of_bus.items():
+        for unmute in range(CANDIDATES):
+            seen = {}
+            for candidate in range(per_unmute):
+                digit = (candidate // CANDIDATES ** event) % CANDIDATES
+                stream = epoch.streams[unmute * per_unmute + candidate]
+                key = tuple(outputs[bus] for outputs in stream[:epoch.match_frames])
+                if seen.setdefault(key, digit) != digit:
+                    raise SystemExit("%s: apply frames %d and %d of event %d give the same output "
+                                     "on bus %d" % (name, seen[key], digit, event, bus))
+
+
+class RampSegment:
+    """Ring writes whose STATUS.RAMP and gains the bench reads back frame by frame.
+
+    A write planned at frame 0 is applied before the first row. Each timed write gets
+    CANDIDATES apply frames from its planned frame on, and candidate c holds digit
+    (c // CANDIDATES^i) % CANDIDATES for timed write i, as independent epoch events do.
+    Row r of a candidate gives what a read applied in frame origin + r returns: STATUS and
+    the gains of the two watched indices. The segment after a core reset counts its rows
+    from the lock frame (origin 0).
+    """
+
+    def __init__(self, writes, watch, origin, frames, reset_after=False):
+        self.writes = list(writes)
+        self.watch = watch
+        self.origin = origin
+        self.frames = frames
+        self.reset_after = reset_after
+        self.timed = sum(frame > 0 for frame, _, _ in self.writes)
+        self.rows = []
+
+
+def register_state(model):
+    return (model.gains, model.targets, model.steps, model.ramp_active)
+
+
+def simulate_ramps(segment, base):
+    """Rows of every candidate. Ramps and RAMP do not depend on the mute, so muted steps serve
+    for the frames that play. Returns the model state that the segment leaves."""
+    left = None
+    segment.rows = []
+    for candidate in range(CANDIDATES ** segment.timed):
+        model = copy.deepcopy(base)
+        applied = {}
+        number = 0
+        for frame, address, value in segment.writes:
+            if frame == 0:
+                model.write(address, value)
+                continue
+            applied.setdefault(frame + (candidate // CANDIDATES ** number) % CANDIDATES, []).append(
+                (address, value))
+            number += 1
+        last = segment.origin + segment.frames
+        if applied and not (segment.origin <= min(applied) and max(applied) < last):
+            raise SystemExit("ramp segment at frame %d: writes outside its rows" % segment.origin)
+        rows = []
+        for frame in range(segment.origin, segment.origin + segment.frames):
+            rows.append((model.read(ADDR_STATUS), model.read(ADDR_GAIN + segment.watch[0]),
+                         model.read(ADDR_GAIN + segment.watch[1])))
+            for address, value in applied.get(frame, ()):
+                model.write(address, value)
+            model.step(0, True)
+        segment.rows.append(rows)
+        if left is None:
+            left = model
+        elif not segment.reset_after and register_state(model) != register_state(left):
+            raise SystemExit("ramp segment at frame %d: candidates end in different states"
+                             % segment.origin)
+    if not segment.reset_after and left.ramp_active:
+        raise SystemExit("ramp segment at frame %d: a ramp still runs at its end" % segment.origin)
+    return left
+
+
+def ramp_frames(segment, candidate, value):
+    """Frames of a candidate whose read sees STATUS.RAMP equal to value."""
+    return [segment.origin + row for row, words in enumerate(segment.rows[candidate])
+            if bool(words[0] & 0x20) == value]
+
+
+def ramp_words(segments):
+    """ramp.hex: the segment count, a header of RAMP_SEGMENT_WORDS per segment, then the writes
+    (planned frame, address, value) and the rows of each segment."""
+    headers = [len(segments)]
+    data = []
+    offset = 1 + RAMP_SEGMENT_WORDS * len(segments)
+    for segment in segments:
+        write_offset = offset + len(data)
+        data.extend(word for write in segment.writes for word in write)
+        row_offset = offset + len(data)
+        data.extend(word for rows in segment.rows for row in rows for word in row)
+        header = [segment.origin, segment.frames, len(segment.rows), segment.watch[0],
+                  segment.watch[1], row_offset, write_offset, len(segment.writes)]
+        headers.extend(header + [0] * (RAMP_SEGMENT_WORDS - len(header)))
+    return headers + data
+
+
 def clipping(epoch, stream, bus, first, last):
     """Frames in [first, last] where the stream clips on the bus."""
     start = epoch.first_unmuted + stream // epoch.event_candidates
@@ -452,6 +574,67 @@
                       event_candidates=CANDIDATES ** 2, independent_events=True)],
         run=[reads0, reads1], frames=mute1 + 60, no_clipping=True)
 
+    # crossfade status (STATUS.RAMP) while playing, in muted frames and across both resets
+    # The bench learns the apply frame of each write and read from the ring edge that
+    # pushed it, reads STATUS in the frames where RAMP should change, and checks against
+    # the rows of the ramp segments. Two ramps run while playing: stem 0 right lands
+    # first, and stem 7 left, the stem written last in a frame, lands later.
+    ramp_setup = setup + [(ADDR_XFADE_STEP + index, RAMP_STATUS_STEPS[index])
+                          for index in range(16)]
+    unmute = after(start, setup_frames(sections, 2048, len(ramp_setup)) + SEQUENTIAL_FRAMES * 34)
+    first_ramp = unmute + 40
+    second_ramp = first_ramp + 30
+    mute = first_ramp + 140
+    events = [(first_ramp, ADDR_XFADE_TARGET + 1, gain_word(0x1800 - 44 * 0x80 - 77)),
+              (second_ramp, ADDR_XFADE_TARGET + 14, gain_word(0x3000 + 50 * 100))]
+    playing = Epoch(TABLES_REAL, ramp_setup, unmute, mute_send=mute, events=events,
+                    event_candidates=CANDIDATES ** 2, independent_events=True)
+    segments = [RampSegment(events, (1, 14), first_ramp, mute - first_ramp)]
+
+    # muted: a ramp of stem 3 right, read in the frame after it lands
+    cursor = int(mute + CANDIDATES + 40 + SEQUENTIAL_FRAMES * (60 + 12 * sections))
+    segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + 7, gain_word(0x3800 - 30 * 0x90))],
+                                (7, 7), cursor, 50))
+
+    # a step of 0 away from the target, STATUS writes, then a step that lets the gain rise
+    # onto the target, read in the frame after it lands
+    cursor += 50
+    late_step = cursor + int(SEQUENTIAL_FRAMES * 7) + 15
+    segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + 9, 0x80),
+                                 (late_step, ADDR_XFADE_STEP + 9, RAMP_STATUS_LATE_STEP)],
+                                (9, 9), cursor,
+                                late_step + 45 + int(SEQUENTIAL_FRAMES * 3) - cursor))
+
+    # a gain write that stops a long ramp of stem 6 left
+    cursor = segments[-1].origin + segments[-1].frames
+    stop = cursor + int(SEQUENTIAL_FRAMES * 3) + 10
+    segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + 12, 0x2100),
+                                 (stop, ADDR_GAIN + 12, RAMP_STATUS_STOP_GAIN)],
+                                (12, 12), cursor, stop + int(SEQUENTIAL_FRAMES * 5) - cursor))
+
+    # a ring reset while stem 2 right ramps, read in the frame after its last, shorter step
+    cursor = segments[-1].origin + segments[-1].frames
+    ring_reset = cursor + int(SEQUENTIAL_FRAMES * 3) + 10
+    segments.append(RampSegment(
+        [(cursor, ADDR_XFADE_TARGET + 5, gain_word(0x2800 - 59 * 0x20 - 5))], (5, 5), cursor, 75))
+
+    # a core reset while stem 1 right ramps, then a ramp of stem 3 left set up before the lock
+    # The bench reads back every gain, target and step before it.
+    cursor = int(segments[-1].origin + segments[-1].frames
+                 + SEQUENTIAL_FRAMES * (48 + 12 * sections))
+    core_reset = cursor + int(SEQUENTIAL_FRAMES * 3) + 10
+    segments.append(RampSegment([(cursor, ADDR_XFADE_TARGET + 3, gain_word(0x4800 - 80 * 0x30))],
+                                (3, 3), cursor, core_reset + 2 - cursor, reset_after=True))
+    lock_idle_read = 45
+    segments.append(RampSegment([(0, ADDR_GAIN + 3, RAMP_STATUS_LOCK_GAIN),
+                                 (0, ADDR_XFADE_STEP + 6, RAMP_STATUS_LOCK_STEP),
+                                 (0, ADDR_XFADE_TARGET + 6, 30 * RAMP_STATUS_LOCK_STEP)],
+                                (6, 6), 0, lock_idle_read + int(SEQUENTIAL_FRAMES * 3)))
+    runs["ramp_status"] = dict(
+        epochs=[playing], ramps=segments, ramp_events={0: 1, 1: 0},
+        run=[(REVISION << 4) | sections, ring_reset, core_reset, lock_idle_read],
+        frames=core_reset + 200, no_clipping=True)
+
     # no model comparison
     runs["ring_rate"] = dict(epochs=[], run=[], frames=int(start + 800))
     runs["registers"] = dict(epochs=[], run=[], frames=int(start + 4000))
@@ -527,6 +710,9 @@
             raise SystemExit("%s epoch %d: the model clips in %d frames" % (name, number, clipped))
     if "overload" in plan:
         check_overload(name, plan)
+    if "ramps" in plan:
+        check_event_digits(name, plan["epochs"][0], plan["ramp_events"])
+        plan_ramps(name, plan, sections)
 
     folder = os.path.join(output, name)
     os.makedirs(folder, exist_ok=True)
@@ -534,9 +720,46 @@
     if plan["epochs"]:
         write_hex(os.path.join(folder, "expect.hex"), expect)
         write_hex(os.path.join(folder, "writes.hex"), writes)
+    if "ramps" in plan:
+        write_hex(os.path.join(folder, "ramp.hex"), ramp_words(plan["ramps"]))
     return len(expect)
 
 
+def plan_ramps(name, plan, sections):
+    """Rows of the ramp segments, each starting from the registers that the one before left,
+    and checks that the bench's reads in the frames where RAMP changes can be made in time."""
+    epoch = plan["epochs"][0]
+    model = HapukuModel(sections)
+    apply_settings(model, epoch.setup, sections)
+    for segment in plan["ramps"]:
+        if segment.origin == 0:
+            model = HapukuModel(sections)
+        model = simulate_ramps(segment, model)
+
+    # While playing, the bench reads STATUS in the frame after the first ramp lands and in
+    # the frame in which the second one lands, each well after the access before it.
+    playing, muted, late, _, ring, _, locked = plan["ramps"]
+    target = playing.writes[0][2]
+    for candidate, rows in enumerate(playing.rows):
+        first_landed = playing.origin + [words[1] for words in rows].index(target)
+        last_landing = ramp_frames(playing, candidate, True)[-1]
+        if not playing.writes[1][0] + 12 <= first_landed <= last_landing - 16:
+            raise SystemExit("%s: candidate %d lands at frames %d and %d, too close for the reads"
+                             % (name, candidate, first_landed - 1, last_landing))
+    # In muted frames it reads STATUS in the frame after a ramp lands, for one that falls
+    # onto its target, one that rises onto it and one whose last step is shorter.
+    reads = [(muted, muted.origin + 25), (late, late.writes[1][0] + 16),
+             (ring, plan["run"][1] + 25)]
+    for segment, earliest in reads:
+        for candidate in range(len(segment.rows)):
+            landed = ramp_frames(segment, candidate, True)[-1] + 1
+            if not earliest <= landed < segment.origin + segment.frames - 1:
+                raise SystemExit("%s: the ramp from frame %d lands at frame %d, out of reach of "
+                                 "its read" % (name, segment.origin, landed - 1))
+    if ramp_frames(locked, 0, True)[-1] + 12 > plan["run"][3]:
+        raise SystemExit("%s: the ramp after the lock lands too late for its idle read" % name)
+
+
 def check_overload(name, plan):
     """Clipping around the planned STATUS reads, judged as the bench judges them."""
     epoch = plan["epochs"][0]
diff -ruN -x __pycache__ a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -94,6 +94,10 @@
   logic                                              ramp_writing;
   logic [BUSES-1:0][GAIN_WIDTH-1:0]                  ramp_next;
   logic [BUSES-1:0][GAIN_WIDTH-1:0]                  gain_data;
+  logic [BUSES-1:0]                                  ramp_reached;
+  logic                                              ramp_missed;
+  logic                                              ramp_unreached;
+  logic                                              ramp_active;
 
   // apply edge
   // Before lock the frame timer's phase means nothing, so a local count keeps
@@ -164,7 +168,7 @@
       read_value[1:0] = {muted_history[0], mute_request};
     end
     if (is_status) begin
-      read_value[4:0] = {locked, status_flags};
+      read_value[5:0] = {ramp_active, locked, status_flags};
     end
     if (is_commit) begin
       read_value[EQ_SECTIONS-1:0] = commit_pending | commit_armed;
@@ -354,10 +358,41 @@
     assign remaining = {{2{target_value[GAIN_WIDTH-1]}}, target_value} - {candidate[GAIN_WIDTH], candidate};
     assign reached = target_falling ? !remaining[GAIN_WIDTH+1] : remaining[GAIN_WIDTH+1] || remaining == '0;
     assign ramp_next[bus] = reached ? target_value : candidate[GAIN_WIDTH-1:0];
+    assign ramp_reached[bus] = reached;
 
     assign gain_data[bus] = ramp_writing ? ramp_next[bus] : cmd_wdata[GAIN_WIDTH-1:0];
   end
 
+  // crossfade status (STATUS bit 5, RAMP)
+  // At each ramp slot both ramp units tell whether the step reached the target,
+  // so the gain just written equals its target. ramp_unreached collects the
+  // frame's 16 moves: stem 0's slot (E6) starts it and stem 7's slot (E13) ends
+  // it, and RAMP takes the result at E13. Between E13 and the next E6 the
+  // collector follows the idle ramp units, and E6 drops that. An accepted
+  // XFADE_TARGET write sets RAMP at the apply edge (E4), which lies outside the
+  // ramp slots; before lock no slot runs, so RAMP then stays 1 until the first
+  // frame after lock in which every move reaches its target. A GAIN write makes
+  // its gain equal to its target and leaves RAMP to the next E13.
+  assign ramp_missed = !(&ramp_reached);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ramp_unreached <= 1'b0;
+    end else begin
+      ramp_unreached <= ramp_missed || (ramp_unreached && !ramp_write[0]);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ramp_active <= 1'b0;
+    end else if (write_accepted && is_target) begin
+      ramp_active <= 1'b1;
+    end else if (ramp_write[STEMS-1]) begin
+      ramp_active <= ramp_unreached || ramp_missed;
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
 
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   // frame schedule: phases of the 12-cycle frame
   localparam int APPLY_PHASE = 4;
diff -ruN -x __pycache__ a/tb/hapuku_tb.sv b/tb/hapuku_tb.sv
--- a/tb/hapuku_tb.sv
+++ b/tb/hapuku_tb.sv
@@ -13,6 +13,8 @@
   localparam int WRITE_WORDS = 3072;
   localparam int PARAM_WORDS = 128;
   localparam int MAX_STATUS_CHECKS = 256;
+  localparam int RAMP_WORDS = 32768;
+  localparam int RING_HISTORY = 65536;
 
   // case parameters
   localparam int P_SECTIONS = 0;
@@ -57,7 +59,7 @@
   localparam logic [11:0] ADDR_XFADE_TARGET = 12'h820;
   localparam logic [11:0] ADDR_XFADE_STEP = 12'h830;
   localparam logic [11:0] ADDR_EQ = 12'h900;
-  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [3:0] REVISION = 4'd2;
 
   localparam logic [1:0] OP_NONE = 2'b00;
   localparam logic [1:0] OP_WRITE = 2'b01;
@@ -79,6 +81,7 @@
   localparam logic [31:0] STATUS_FRAME_ERR = 32'h04;
   localparam logic [31:0] STATUS_REFUSED = 32'h08;
   localparam logic [31:0] STATUS_LOCKED = 32'h10;
+  localparam logic [31:0] STATUS_RAMP = 32'h20;
 
   localparam logic [7:0] SILENCE = 8'h69;
 
@@ -521,6 +524,20 @@
     ring_edge_count <= ring_edge_count + 1;
   end
 
+  // clk edges seen before each ring_clk edge, for the frame in which the core applies an entry
+  int clk_edges_at_ring [RING_HISTORY];
+  realtime last_clk_time = 0.0;
+  realtime clk_spacing = 0.0;
+
+  always @(posedge clk) begin
+    clk_spacing = $realtime - last_clk_time;
+    last_clk_time = $realtime;
+  end
+
+  always @(posedge ring_clk) begin
+    clk_edges_at_ring[(ring_edge_count + 1) % RING_HISTORY] = edge_count;
+  end
+
   always @(negedge ring_clk) begin
     if (transmit_position >= transmit_request.words && transmit_queue.size() > 0) begin
       transmit_request = transmit_queue.pop_front();
@@ -867,9 +884,28 @@
     end
   endtask
 
+  // true while every target equals its gain in the register model, so that no ramp runs
+  function automatic bit ramps_settled();
+    for (int index = 0; index < 16; index++) begin
+      if (target_value[index] != gain_value[index]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
   // reads STATUS; bits outside the mask are not judged here
+  // RAMP must read 0 once no ramp runs. A target write equal to its gain sets RAMP only
+  // until the ramp slots of its own frame, so every later read finds it clear.
   task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string what, output int id);
-    access(OP_READ, ADDR_STATUS, 32'h0, ACCEPTED, 4'd0, expected, mask | 32'hffff_ffe0, what);
+    logic [31:0] judged;
+    judged = mask | 32'hffff_ffc0;
+    if (ramps_settled()) begin
+      judged |= STATUS_RAMP;
+    end else begin
+      note({what, ": RAMP not judged while a ramp may run"});
+    end
+    access(OP_READ, ADDR_STATUS, 32'h0, ACCEPTED, 4'd0, expected & ~STATUS_RAMP, judged, what);
     id = access_id;
   endtask
 
@@ -1713,8 +1749,8 @@
     wait_ring_cycles(20);
     clk_enable = 1'b1;
     wait_frame(frame_count + 8);
-    gain_value[0] = 32'h0003_3333;
-    gain_value[1] = 32'h0002_2222;
+    model_write(ADDR_GAIN + 0, 32'h0003_3333);
+    model_write(ADDR_GAIN + 1, 32'h0002_2222);
     check_register(ADDR_GAIN + 0, 32'h0003_3333, "queued writes applied in order");
     check_register(ADDR_GAIN + 1, 32'h0002_2222, "queued write applied");
     check_register(ADDR_GAIN + 2, gain_value[2], "write refused by a full FIFO");
@@ -1988,6 +2024,375 @@
     check_crossfade_settings("crossfade settings after a step write");
   endtask
 
+  // ------------------------------------------------------------------------------------------
+  // Crossfade status
+  // ------------------------------------------------------------------------------------------
+
+  // ramp.hex: segments of writes whose STATUS and gains are read back against model rows
+  localparam int RAMP_SEGMENT_WORDS = 16;
+  localparam int RAMP_ROW_WORDS = 3;
+  localparam int R_ORIGIN = 0;
+  localparam int R_FRAMES = 1;
+  localparam int R_WATCH = 3;
+  localparam int R_ROWS = 5;
+  localparam int R_WRITES = 6;
+  localparam int ROW_STATUS = 0;
+  localparam int ROW_GAIN = 1;
+  localparam int CANDIDATES = 5;
+
+  logic [31:0] ramp_words [RAMP_WORDS];
+  int segment_candidate [8];
+  int segment_timed [8];
+  int lock_frame = 0;
+
+  function automatic int segment_param(int segment, int field);
+    return int'(ramp_words[1 + RAMP_SEGMENT_WORDS * segment + field]);
+  endfunction
+
+  // The rows of the segment after a core reset count from the lock frame.
+  function automatic int segment_origin(int segment);
+    return segment_param(segment, R_ORIGIN) == 0 ? lock_frame : segment_param(segment, R_ORIGIN);
+  endfunction
+
+  function automatic logic [31:0] segment_write_word(int segment, int index, int field);
+    return ramp_words[segment_param(segment, R_WRITES) + 3 * index + field];
+  endfunction
+
+  // row word of the segment's candidate for a read applied in the frame
+  function automatic logic [31:0] segment_row(int segment, int frame, int word);
+    int row;
+    row = frame - segment_origin(segment);
+    if (row < 0 || row >= segment_param(segment, R_FRAMES)) begin
+      return 32'hxxxx_xxxx;
+    end
+    return ramp_words[segment_param(segment, R_ROWS)
+                      + RAMP_ROW_WORDS * (segment_candidate[segment] * segment_param(segment, R_FRAMES) + row) + word];
+  endfunction
+
+  // first frame whose row word has the value, and last frame whose read sees RAMP set
+  function automatic int segment_first_frame(int segment, int word, logic [31:0] value);
+    for (int frame = segment_origin(segment); frame < segment_origin(segment) + segment_param(segment, R_FRAMES); frame++) begin
+      if (segment_row(segment, frame, word) == value) begin
+        return frame;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int segment_last_ramp_frame(int segment);
+    int last;
+    last = -1;
+    for (int frame = segment_origin(segment); frame < segment_origin(segment) + segment_param(segment, R_FRAMES); frame++) begin
+      if (segment_row(segment, frame, ROW_STATUS) & STATUS_RAMP) begin
+        last = frame;
+      end
+    end
+    return last;
+  endfunction
+
+  // The core applies an entry at the first apply edge (E4) at least four clk edges after the
+  // last clk edge before the ring edge that pushed it: two synchronizer flops and the command
+  // register (specification, Register path). That is the first frame whose E0 is at or after
+  // that clk edge. If E0 is that very edge, a synchronizer that resolves one edge late moves
+  // the entry to the next frame, so the frame is then uncertain by one.
+  task automatic applied_frame(input int id, output int frame, output bit uncertain);
+    int clk_edge;
+    clk_edge = clk_edges_at_ring[(packet_first_edge[id] + (packet_op[id] == OP_WRITE ? 2 : 0)) % RING_HISTORY];
+    frame = frame_count - 1;
+    while (frame > 0 && e0_edge[frame - 1] >= clk_edge) begin
+      frame--;
+    end
+    uncertain = e0_edge[frame] == clk_edge;
+    if (e0_edge[frame] < clk_edge) begin
+      fail($sformatf("packet %0d pushed after clk edge %0d is not applied in any frame so far", id, clk_edge));
+    end
+  endtask
+
+  // Queues a packet at a ring edge from which it reaches the core at least two clk edges away
+  // from the last edge that still makes its frame, so that its frame is known exactly, and in
+  // the given frame unless that is -1. The ring must be idle. The push of a read comes 40 ns
+  // after the ring edge waited for, that of a write 120 ns after.
+  task automatic ring_push_clear(input logic [1:0] op, input logic [11:0] addr, input logic [31:0] data, input int frame, output int id);
+    int clk_edge;
+    int first_e0;
+    int distance;
+    forever begin
+      @(posedge ring_clk);
+      clk_edge = edge_count + int'($floor(($realtime + (op == OP_WRITE ? 3.0 : 1.0) * ring_period_ns - last_clk_time) / clk_spacing));
+      first_e0 = e0_edge[frame_count - 1];
+      distance = frame >= 0 ? first_e0 + 12 * (frame - frame_count + 1) - clk_edge : ((first_e0 - clk_edge) % 12 + 12) % 12;
+      if (frame >= 0 && distance < 2) begin
+        fail($sformatf("case timeline: read planned for frame %0d, bench already at frame %0d", frame, frame_count - 1));
+        break;
+      end
+      if (distance >= 2 && distance <= 10) begin
+        break;
+      end
+    end
+    ring_push(op, addr, data, id);
+  endtask
+
+  // Sends write index of a segment, a timed one in its planned frame, and takes its digit of
+  // the segment's candidate from the frame in which the core applies it. With status_behind
+  // a STATUS read follows on the ring right behind the write.
+  task automatic segment_write_body(input int segment, input int index, input bit status_behind, output int status_id);
+    int planned;
+    int id;
+    int frame;
+    bit uncertain;
+    logic [11:0] addr;
+    logic [31:0] value;
+    planned = int'(segment_write_word(segment, index, 0));
+    addr = 12'(segment_write_word(segment, index, 1));
+    value = segment_write_word(segment, index, 2);
+    if (planned > 0) begin
+      wait_timeline(planned, "ramp write");
+      ring_push_clear(OP_WRITE, addr, value, -1, id);
+    end else begin
+      ring_push(OP_WRITE, addr, value, id);
+    end
+    expect_packet(id, ACCEPTED, 4'd0, 32'h0, 32'h0, "ramp write");
+    status_id = -1;
+    if (status_behind) begin
+      ring_push(OP_READ, ADDR_STATUS, 32'h0, status_id);
+      expect_packet(status_id, ACCEPTED, 4'd0, 32'h0, 32'h0, "STATUS right behind a ramp write");
+      wait_packet(status_id);
+    end
+    wait_packet(id);
+    model_write(addr, value);
+    if (planned > 0) begin
+      applied_frame(id, frame, uncertain);
+      if (frame < planned || frame >= planned + CANDIDATES || uncertain) begin
+        fail($sformatf("case timeline: ramp write to %h planned for frame %0d applied in frame %0d%s", addr, planned, frame, uncertain ? " or the next" : ""));
+      end
+      segment_candidate[segment] += (frame - planned) * CANDIDATES ** segment_timed[segment];
+      segment_timed[segment]++;
+      note($sformatf("ramp write to %h applied in frame %0d", addr, frame));
+    end
+  endtask
+
+  task automatic segment_write(input int segment, input int index);
+    int status_id;
+    segment_write_body(segment, index, 1'b0, status_id);
+  endtask
+
+  // Judges a finished read against the row of the frame in which the core applied it. Where
+  // that frame is uncertain by one, bits that differ between the two rows are not judged.
+  task automatic judge_segment_read(input int segment, input int id, input int word, input logic [31:0] other, input string what);
+    int frame;
+    bit uncertain;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    applied_frame(id, frame, uncertain);
+    expected = segment_row(segment, frame, word);
+    mask = 32'hffff_ffff;
+    if (uncertain) begin
+      mask = ~(expected ^ segment_row(segment, frame + 1, word));
+      if (mask != 32'hffff_ffff) begin
+        note($sformatf("%s: applied in frame %0d or %0d, bits %h not judged", what, frame, frame + 1, ~mask));
+      end else begin
+        note($sformatf("%s: applied in frame %0d or %0d, which read the same", what, frame, frame + 1));
+      end
+    end
+    note($sformatf("%s: %h reads %h in frame %0d", what, packet_addr[id], packet_rdata[id], frame));
+    if ($isunknown(expected)) begin
+      fail($sformatf("case timeline: %s in frame %0d, outside the rows of ramp segment %0d", what, frame, segment));
+    end else if (((packet_rdata[id] ^ (expected | other)) & mask) != 32'h0) begin
+      fail($sformatf("%s: register %h reads %h in frame %0d, expected %h", what, packet_addr[id], packet_rdata[id], frame, expected | other));
+    end
+  endtask
+
+  // STATUS read, in the given frame unless that is -1; other gives its bits besides RAMP
+  task automatic segment_status(input int segment, input int frame, input logic [31:0] other, input string what);
+    int id;
+    int applied;
+    bit uncertain;
+    ring_push_clear(OP_READ, ADDR_STATUS, 32'h0, frame, id);
+    expect_packet(id, ACCEPTED, 4'd0, 32'h0, 32'h0, what);
+    wait_packet(id);
+    applied_frame(id, applied, uncertain);
+    if (frame >= 0 && applied != frame) begin
+      fail($sformatf("%s: meant for frame %0d, applied in frame %0d", what, frame, applied));
+    end
+    judge_segment_read(segment, id, ROW_STATUS, other, what);
+  endtask
+
+  // read of watched gain 0 or 1 of a segment
+  task automatic segment_gain(input int segment, input int which, input string what);
+    int id;
+    ring_push_clear(OP_READ, ADDR_GAIN + 12'(segment_param(segment, R_WATCH + which)), 32'h0, -1, id);
+    expect_packet(id, ACCEPTED, 4'd0, 32'h0, 32'h0, what);
+    wait_packet(id);
+    judge_segment_read(segment, id, ROW_GAIN + which, 32'h0, what);
+  endtask
+
+  // STATUS read whose header comes in the first ring cycle after a reset ends. With the
+  // probes' random delay the ring side may leave a core reset one edge later, and then the
+  // read is refused with reason 1 as the interface allows, so it is sent again at once.
+  task automatic first_status_read(input string what, output int id);
+    int seed;
+    seed = 0;
+    void'($value$plusargs("sync_jitter=%d", seed));
+    ring_push(OP_READ, ADDR_STATUS, 32'h0, id);
+    wait_packet(id);
+    if (seed != 0 && packet_outcome[id] == REFUSED && packet_reason[id] == REASON_CORE_RESET) begin
+      note({what, ": refused while the ring side was still in reset, sent again"});
+      ring_push(OP_READ, ADDR_STATUS, 32'h0, id);
+      wait_packet(id);
+    end
+    if (packet_outcome[id] != ACCEPTED || packet_reason[id] != 4'd0) begin
+      fail($sformatf("%s: got outcome %b reason %0d", what, packet_outcome[id], packet_reason[id]));
+    end
+  endtask
+
+  // A ramp has ended on its target, as the register model should now read it.
+  function automatic void ramp_landed(int index);
+    gain_value[index] = target_value[index];
+  endfunction
+
+  task automatic run_ramp_status();
+    int id;
+    int status_id;
+    for (int segment = 0; segment < 8; segment++) begin
+      segment_candidate[segment] = 0;
+      segment_timed[segment] = 0;
+    end
+    check_register(ADDR_INFO, run_param(0), "INFO as the model reads it");
+
+    // steps on every gain and no target away from its gain
+    epoch_setup(0);
+    check_status_now(STATUS_LOCKED, "STATUS with every step set and no ramp");
+    check_crossfade_settings("crossfade settings read-back");
+
+    // while playing, stem 0 right ramps alone, then stem 7 left joins and lands last
+    epoch_unmute(0);
+    segment_write(0, 0);
+    segment_gain(0, 0, "gain of stem 0 right while it ramps alone");
+    segment_status(0, -1, STATUS_LOCKED, "STATUS while stem 0 right ramps alone");
+    segment_write(0, 1);
+    segment_status(0, segment_first_frame(0, ROW_GAIN, segment_write_word(0, 0, 2)), STATUS_LOCKED,
+                   "STATUS in the frame after stem 0 right lands, stem 7 left still ramping");
+    segment_gain(0, 1, "gain of stem 7 left while it ramps alone");
+    segment_status(0, segment_last_ramp_frame(0), STATUS_LOCKED, "STATUS in the frame in which stem 7 left lands");
+    segment_status(0, -1, STATUS_LOCKED, "STATUS after both ramps");
+    epoch_mute(0);
+    epoch_check(0);
+    silence_start();
+    if (epoch_candidate_right[0] % CANDIDATES != segment_candidate[0] % CANDIDATES
+        || epoch_candidate_left[0] / CANDIDATES % CANDIDATES != segment_candidate[0] / CANDIDATES) begin
+      fail($sformatf("the matched streams (%0d, %0d) disagree with the apply frames taken from the ring edges (candidate %0d)",
+                     epoch_candidate_left[0], epoch_candidate_right[0], segment_candidate[0]));
+    end
+    ramp_landed(1);
+    ramp_landed(14);
+    check_all_settings("gains after both ramps");
+    check_crossfade_settings("crossfade settings after both ramps");
+
+    // muted, stem 3 right ramps and is read in the frame after it lands
+    segment_write(1, 0);
+    segment_gain(1, 0, "gain of stem 3 right while it ramps muted");
+    segment_status(1, -1, STATUS_LOCKED, "STATUS while stem 3 right ramps muted");
+    segment_status(1, segment_last_ramp_frame(1) + 1, STATUS_LOCKED, "STATUS in the frame after stem 3 right lands");
+    ramp_landed(7);
+
+    // a step of 0 holds stem 4 right away from its target; STATUS writes leave RAMP alone
+    segment_write(2, 0);
+    segment_status(2, -1, STATUS_LOCKED, "STATUS with a step of 0 away from the target");
+    segment_gain(2, 0, "gain held by a step of 0");
+    check_register(ADDR_XFADE_TARGET + 9, target_value[9], "target held away by a step of 0");
+    refused_access(OP_WRITE, ADDR_INFO, 32'h0, REASON_READ_ONLY, "write to INFO");
+    segment_status(2, -1, STATUS_LOCKED | STATUS_REFUSED, "STATUS with REFUSED and RAMP set");
+    write_register(ADDR_STATUS, STATUS_RAMP | 32'hf);
+    segment_status(2, -1, STATUS_LOCKED, "STATUS after writing 1 to RAMP and to every flag while RAMP is set");
+    segment_write(2, 1);
+    segment_status(2, -1, STATUS_LOCKED, "STATUS while the new step ramps");
+    segment_status(2, segment_last_ramp_frame(2) + 1, STATUS_LOCKED, "STATUS in the frame after stem 4 right lands");
+    write_register(ADDR_STATUS, STATUS_RAMP);
+    segment_status(2, -1, STATUS_LOCKED, "STATUS after writing 1 to RAMP while it is clear");
+    ramp_landed(9);
+
+    // a gain write stops a long ramp of stem 6 left; a STATUS read follows right behind it
+    segment_write(3, 0);
+    segment_gain(3, 0, "gain of stem 6 left while it ramps");
+    segment_status(3, -1, STATUS_LOCKED, "STATUS while stem 6 left ramps");
+    segment_write_body(3, 1, 1'b1, status_id);
+    judge_segment_read(3, status_id, ROW_STATUS, STATUS_LOCKED, "STATUS right behind the gain write that stops the ramp");
+    check_register(ADDR_GAIN + 12, gain_value[12], "gain of stem 6 left after the gain write");
+    check_register(ADDR_XFADE_TARGET + 12, target_value[12], "target of stem 6 left after the gain write");
+
+    // a ring reset cuts a packet while stem 2 right ramps; the ramp and RAMP go on
+    segment_write(4, 0);
+    segment_gain(4, 0, "gain of stem 2 right while it ramps");
+    wait_timeline(run_param(1), "ring reset");
+    ring_push(OP_READ, ADDR_STATUS, 32'h0, id);
+    wait_ring_cycles(5);
+    ring_reset_assert();
+    transmit_queue.delete();
+    transmit_position = transmit_request.words;
+    wait_ring_cycles(4);
+    ring_reset_release();
+    first_status_read("STATUS in the first ring cycle after a ring reset", id);
+    judge_segment_read(4, id, ROW_STATUS, STATUS_LOCKED, "STATUS in the first ring cycle after a ring reset");
+    segment_gain(4, 0, "gain of stem 2 right after the ring reset");
+    segment_status(4, segment_last_ramp_frame(4) + 1, STATUS_LOCKED, "STATUS in the frame after stem 2 right lands");
+    ramp_landed(5);
+    check_all_settings("gains after the muted ramps");
+    check_crossfade_settings("crossfade settings after the muted ramps");
+
+    // A core reset while stem 1 right ramps, with the stems held back. Before the lock no
+    // ramp slot runs to load RAMP again, so only there a STATUS write or a ring reset could
+    // change RAMP for longer than a frame.
+    segment_write(5, 0);
+    segment_gain(5, 0, "gain of stem 1 right while it ramps");
+    wait_timeline(run_param(2), "core reset");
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
+    first_status_read("STATUS in the first ring cycle after a core reset", id);
+    if (packet_rdata[id] !== 32'h0) begin
+      fail($sformatf("STATUS in the first ring cycle after a core reset reads %h, expected 00000000", packet_rdata[id]));
+    end
+    check_register(ADDR_GAIN + 3, 32'h0, "gain of stem 1 right after a core reset");
+    write_register(ADDR_STATUS, STATUS_RAMP | 32'hf);
+    check_register(ADDR_STATUS, 32'h0, "STATUS after writing 1 to RAMP while it is clear before the lock");
+    segment_write(6, 0);
+    segment_write(6, 1);
+    check_register(ADDR_STATUS, 32'h0, "STATUS after a gain write and a step write before the lock");
+    segment_write(6, 2);
+    check_register(ADDR_STATUS, ramp_words[segment_param(6, R_ROWS) + ROW_STATUS], "STATUS after a target write before the lock");
+    write_register(ADDR_STATUS, STATUS_RAMP | 32'hf);
+    check_register(ADDR_STATUS, ramp_words[segment_param(6, R_ROWS) + ROW_STATUS], "STATUS after writing 1 to RAMP while it is set before the lock");
+    ring_reset_assert();
+    wait_ring_cycles(4);
+    ring_reset_release();
+    first_status_read("STATUS in the first ring cycle after a ring reset before the lock", id);
+    if (packet_rdata[id] !== ramp_words[segment_param(6, R_ROWS) + ROW_STATUS]) begin
+      fail($sformatf("STATUS in the first ring cycle after a ring reset before the lock reads %h, expected %h",
+                     packet_rdata[id], ramp_words[segment_param(6, R_ROWS) + ROW_STATUS]));
+    end
+    check_register(ADDR_GAIN + 6, 32'h0, "gain of stem 3 left before the lock");
+    lock_frame = frame_count;
+    stems_on = 1'b1;
+    wait_frame(lock_frame + 4);
+    silence_start();
+    check_launch_phase();
+    segment_gain(6, 0, "gain of stem 3 left after the lock");
+    segment_status(6, segment_last_ramp_frame(6), STATUS_LOCKED, "STATUS in the frame in which the ramp set up before the lock lands");
+    wait_timeline(lock_frame + run_param(3), "STATUS read after the ramp set up before the lock");
+    segment_status(6, -1, STATUS_LOCKED, "STATUS after the ramp set up before the lock");
+    ramp_landed(6);
+    check_all_settings("gains after the ramp set up before the lock");
+    check_crossfade_settings("crossfade settings after the ramp set up before the lock");
+  endtask
+
   // every run in a process of its own, which keeps each one small to compile
   bit run_started = 1'b0;
   bit run_finished = 1'b0;
@@ -2080,6 +2485,14 @@
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "ramp_status") begin
+      run_ramp_status();
+      run_finished = 1'b1;
+    end
+  end
+
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("max_errors=%d", max_errors));
@@ -2105,6 +2518,9 @@
       $readmemh({case_dir, "expect.hex"}, expect_words);
       $readmemh({case_dir, "writes.hex"}, write_words);
     end
+    if (test_name == "ramp_status") begin
+      $readmemh({case_dir, "ramp.hex"}, ramp_words);
+    end
     sections = param(P_SECTIONS);
     stem_frames = param(P_STEM_FRAMES);
     latency_expected = 18 + 4 * sections;
@@ -2114,7 +2530,7 @@
 
     bring_up();
     case (test_name)
-      "workload", "core_reset", "ring_reset", "unmuted_table", "ring_rate", "commit", "overload", "framing", "registers", "crossfade", "ramp_writes": begin
+      "workload", "core_reset", "ring_reset", "unmuted_table", "ring_rate", "commit", "overload", "framing", "registers", "crossfade", "ramp_writes", "ramp_status": begin
         run_started = 1'b1;
         wait (run_finished);
       end
