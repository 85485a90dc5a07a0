"""Bit-exact, frame-level reference model of the Hapuku-DSP datapath."""

STEMS = 8
BUSES = 2
TABLE_WORDS = 2048
HISTORY_MASK = (1 << 64) - 1

FRAME_CYCLES = 12
APPLY_PHASE = 4
EQ_INPUT_EDGE = 14
EQ_SECTION_CYCLES = 4

ADDR_EQ_COMMIT = 0x802
ADDR_GAIN_BASE = 0x810
ADDR_EQ_BASE = 0x900

SILENCE_PATTERN = 0x69
PASS_THROUGH = (1 << 24, 0, 0, 0, 0, 0)

SAMPLE_MAX = (1 << 23) - 1
SAMPLE_MIN = -(1 << 23)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def sat24(value):
    if value > SAMPLE_MAX:
        return SAMPLE_MAX
    if value < SAMPLE_MIN:
        return SAMPLE_MIN
    return value


def commit_frames(apply_frame, eq_sections):
    """First input frame that uses the new set of each section, for a commit applied in apply_frame.

    Section j copies at E(14 + 4j) of the apply frame, the edge that loads that frame's EQ
    input, so every section switches with the apply frame itself.
    """
    return {section: apply_frame for section in range(eq_sections)}


class HapukuModel:

    def __init__(self, eq_sections=2, eq_class=None, requantizer_class=None):
        if eq_class is None:
            from .eq import EqSection as eq_class
        if requantizer_class is None:
            from .requantizer import Requantizer as requantizer_class
        self.eq_sections = eq_sections
        self.eq = [[eq_class() for _ in range(BUSES)] for _ in range(eq_sections)]
        self.requantizers = [requantizer_class() for _ in range(BUSES)]
        self.reset()

    def reset(self):
        """State after a core reset; the tables are undefined until loaded again."""
        self.tables = [[0] * 256 for _ in range(8)]
        self.loaded = bytearray(TABLE_WORDS)
        self.loaded_count = 0
        self.gains = [[0] * BUSES for _ in range(STEMS)]
        self.shadow = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
        self.active = [[list(PASS_THROUGH) for _ in range(BUSES)] for _ in range(self.eq_sections)]
        self.history = [0] * STEMS
        self.silence_index = 0
        self.previous_muted = True

        for section in range(self.eq_sections):
            for bus in range(BUSES):
                self.eq[section][bus].reset()
                self.eq[section][bus].set_coefficients(*PASS_THROUGH)
        for requantizer in self.requantizers:
            requantizer.reset()

        self.fir = [0] * STEMS
        self.mix = (0, 0)
        self.eq_out = [(0, 0)] * self.eq_sections

    # register effects

    def load_table_word(self, address, value):
        address &= TABLE_WORDS - 1
        self.tables[address >> 8][address & 0xFF] = signed(value, 32)
        if not self.loaded[address]:
            self.loaded[address] = 1
            self.loaded_count += 1

    def set_gain(self, stem, bus, value):
        self.gains[stem][bus] = signed(value, 18)

    def set_eq_shadow(self, section, bus, c, value):
        if c == 5:
            self.shadow[section][bus][5] = value & 0xF
        else:
            self.shadow[section][bus][c] = signed(value, 28)

    def write(self, address, value):
        """Apply a register write by address (tables, gains and EQ coefficients only)."""
        if address < TABLE_WORDS:
            self.load_table_word(address, value)
        elif ADDR_GAIN_BASE <= address < ADDR_GAIN_BASE + 2 * STEMS:
            offset = address - ADDR_GAIN_BASE
            self.set_gain(offset >> 1, offset & 1, value)
        elif ADDR_EQ_BASE <= address < ADDR_EQ_BASE + 0x20 * self.eq_sections:
            offset = address - ADDR_EQ_BASE
            c = offset & 0xF
            if c <= 5:
                self.set_eq_shadow(offset >> 5, (offset >> 4) & 1, c, value)
        else:
            raise ValueError("write(0x%03x) is not a table, gain or EQ coefficient" % address)

    # one input frame

    def step(self, stem_bits, muted, copy_sections=()):
        for section in copy_sections:
            for bus in range(BUSES):
                coefficients = list(self.shadow[section][bus])
                self.active[section][bus] = coefficients
                self.eq[section][bus].set_coefficients(*coefficients)

        history = self.history
        for stem in range(STEMS):
            history[stem] = ((history[stem] << 1) | ((stem_bits >> stem) & 1)) & HISTORY_MASK

        if muted:
            if not self.previous_muted:
                self.silence_index = 0
            bit = (SILENCE_PATTERN >> (7 - self.silence_index)) & 1
            self.silence_index = (self.silence_index + 1) & 7
            self.previous_muted = True
            for sections in self.eq:
                for section in sections:
                    section.clear()
            for requantizer in self.requantizers:
                requantizer.clear()
            self.fir = [0] * STEMS
            self.mix = (0, 0)
            self.eq_out = [(0, 0)] * self.eq_sections
            return bit, bit, False, False

        if self.loaded_count < TABLE_WORDS:
            raise RuntimeError("unmuted frame with %d table words not loaded since reset"
                               % (TABLE_WORDS - self.loaded_count))
        self.previous_muted = False

        # FIR tables
        t0, t1, t2, t3, t4, t5, t6, t7 = self.tables
        fir = []
        for stem in range(STEMS):
            h = history[stem]
            total = (t0[h & 0xFF] + t1[(h >> 8) & 0xFF] + t2[(h >> 16) & 0xFF]
                     + t3[(h >> 24) & 0xFF] + t4[(h >> 32) & 0xFF] + t5[(h >> 40) & 0xFF]
                     + t6[(h >> 48) & 0xFF] + t7[(h >> 56) & 0xFF])
            fir.append(sat24((total + (1 << 7)) >> 8))

        # mixer
        gains = self.gains
        sum_left = 0
        sum_right = 0
        for stem in range(STEMS):
            sum_left += fir[stem] * gains[stem][0]
            sum_right += fir[stem] * gains[stem][1]
        x_left = sat24((sum_left + (1 << 15)) >> 16)
        x_right = sat24((sum_right + (1 << 15)) >> 16)

        # EQ sections
        self.fir = fir
        self.mix = (x_left, x_right)
        eq_out = []
        for left, right in self.eq:
            x_left = left.step(x_left)
            x_right = right.step(x_right)
            eq_out.append((x_left, x_right))
        self.eq_out = eq_out

        # requantizers
        bit_left, clipped_left = self.requantizers[0].step(x_left)
        bit_right, clipped_right = self.requantizers[1].step(x_right)
        return bit_left, bit_right, bool(clipped_left), bool(clipped_right)


def run(stem_frames, mute_per_frame, model=None, writes=None, flags=False):
    """Step a model through a list of frames, applying register writes at their frames.

    writes maps an input frame to the (address, value) writes applied at its apply edge. Table
    writes in unmuted frames are dropped, as the core refuses them, and EQ_COMMIT writes are
    turned into shadow copies at the frames given by commit_frames().
    """
    if model is None:
        model = HapukuModel()
    writes = writes or {}

    copies = {}
    for frame, frame_writes in writes.items():
        for address, value in frame_writes:
            if address != ADDR_EQ_COMMIT:
                continue
            first = commit_frames(frame, model.eq_sections)
            for section in range(model.eq_sections):
                if (value >> section) & 1:
                    copies.setdefault(max(first[section], 0), set()).add(section)

    results = []
    for frame, stem_bits in enumerate(stem_frames):
        muted = bool(mute_per_frame[frame])
        for address, value in writes.get(frame, ()):
            if address == ADDR_EQ_COMMIT:
                continue
            if address < TABLE_WORDS and not muted:
                continue
            model.write(address, value)
        outputs = model.step(stem_bits, muted, copies.get(frame, ()))
        results.append(outputs if flags else outputs[:2])
    return results


def self_check(frames=3000, eq_class=None, requantizer_class=None):
    """Consistency checks of the model against direct formulas; returns the failure count."""
    import random
    import time

    from .dsd_source import pack_frames, random_stem, tone_stem
    from .tables import design_taps, table_words

    failures = 0

    def report(name, passed, detail=""):
        nonlocal failures
        failures += 0 if passed else 1
        print("%-44s %s %s" % (name, "pass" if passed else "FAIL", detail))

    taps = design_taps()
    model = HapukuModel(2, eq_class, requantizer_class)
    for address, word in enumerate(table_words(taps)):
        model.load_table_word(address, word)
    generator = random.Random(1)
    for stem in range(STEMS):
        for bus in range(BUSES):
            model.set_gain(stem, bus, generator.randrange(-(1 << 17), 1 << 17))

    # tables against the direct convolution
    stems = [random_stem(frames, seed) for seed in range(4)]
    stems += [tone_stem(frames, [(1000.0 * (stem + 1), 0.45)], stem) for stem in range(4)]
    stem_frames = pack_frames(stems)
    fir_errors = 0
    mix_errors = 0
    pass_errors = 0
    for frame, stem_bits in enumerate(stem_frames):
        model.step(stem_bits, False)
        for stem in range(STEMS):
            total = 0
            for tap in range(64):
                bit = stems[stem][frame - tap] if frame >= tap else 0
                total += taps[tap] if bit else -taps[tap]
            if model.fir[stem] != sat24((total + 128) >> 8):
                fir_errors += 1
        for bus in range(BUSES):
            total = sum(model.fir[stem] * model.gains[stem][bus] for stem in range(STEMS))
            if model.mix[bus] != sat24((total + (1 << 15)) >> 16):
                mix_errors += 1
        if model.eq_out[-1] != model.mix:
            pass_errors += 1
    report("FIR tables = direct convolution", fir_errors == 0,
           "(%d stem-frames, %d errors)" % (frames * STEMS, fir_errors))
    report("mixer = direct sum", mix_errors == 0, "(%d errors)" % mix_errors)
    report("reset EQ coefficients pass x unchanged", pass_errors == 0, "(%d errors)" % pass_errors)

    # user tables with negative entries that drive the tree into saturation
    wide_taps = [generator.randrange(-(1 << 28) + 1, 1 << 28) for _ in range(64)]
    model.reset()
    for address, word in enumerate(table_words(wide_taps)):
        model.load_table_word(address, word)
    clipped = 0
    wide_errors = 0
    for frame, stem_bits in enumerate(stem_frames[:500]):
        model.step(stem_bits, False)
        for stem in range(STEMS):
            total = 0
            for tap in range(64):
                bit = stems[stem][frame - tap] if frame >= tap else 0
                total += wide_taps[tap] if bit else -wide_taps[tap]
            clipped += abs((total + 128) >> 8) > SAMPLE_MAX
            if model.fir[stem] != sat24((total + 128) >> 8):
                wide_errors += 1
    report("FIR with random 28-bit taps, saturating", wide_errors == 0 and clipped > 0,
           "(%d saturated, %d errors)" % (clipped, wide_errors))

    # register writes and commits through run()
    writes = {3: [(0x810 + 2 * 5 + 1, 0x3FFFF)], 5: [(0x900 + 0x20 + 0x10 + 2, 0xFFFFFFF)],
              6: [(0x900 + 0x05, 3)], 8: [(ADDR_EQ_COMMIT, 0x3)]}
    seen = []

    class Recorder(HapukuModel):
        def step(self, stem_bits, muted, copy_sections=()):
            outputs = super().step(stem_bits, muted, copy_sections)
            seen.append((self.gains[5][1], self.active[0][0][5], self.active[1][1][2]))
            return outputs

    run([0] * 10, [True] * 10, Recorder(2, eq_class, requantizer_class), writes)
    expected = [(0, 0, 0)] * 3 + [(-1, 0, 0)] * 5 + [(-1, 3, -1)] * 2
    report("register writes and commit through run()", seen == expected)

    # silence pattern and its restart
    model.reset()
    for address, word in enumerate(table_words(taps)):
        model.load_table_word(address, word)
    mutes = [True] * 11 + [False] * 5 + [True] * 9
    bits = [model.step(0, muted)[0] for muted in mutes]
    pattern = [0, 1, 1, 0, 1, 0, 0, 1]
    expected = pattern + pattern[:3]
    report("silence pattern 0x69, restart after unmute",
           bits[:11] == expected and bits[16:] == pattern + pattern[:1])

    # a muted run clears every state
    def tail(mute_frames):
        fresh = HapukuModel(2, eq_class, requantizer_class)
        for address, word in enumerate(table_words(taps)):
            fresh.load_table_word(address, word)
        for stem in range(STEMS):
            fresh.set_gain(stem, 0, 0x18000)
            fresh.set_gain(stem, 1, 0x0C000)
        outputs = []
        for frame, stem_bits in enumerate(stem_frames[:600]):
            outputs.append(fresh.step(stem_bits, frame in mute_frames))
        return outputs[400:]
    report("unmuted frame after mute starts from cleared states",
           tail(set(range(300, 400))) == tail(set(range(0, 400))))

    # commit timing
    table = {j: commit_frames(10, 3)[j] - 10 for j in range(3)}
    report("commit_frames offsets j=0,1,2", table == {0: 0, 1: 0, 2: 0}, str(table))

    # speed
    model = HapukuModel(2, eq_class, requantizer_class)
    for address, word in enumerate(table_words(taps)):
        model.load_table_word(address, word)
    start = time.perf_counter()
    run(stem_frames, [False] * frames, model)
    rate = frames / (time.perf_counter() - start)
    report("speed", rate > 2000, "(%.0f frames/s)" % rate)
    return failures


if __name__ == "__main__":
    import sys
    sys.exit(1 if self_check() else 0)
