# ============================================================================
# sabha_bf_model.py : bit-exact reference model of the beamformer
# ============================================================================

import argparse
import math
import sys
from collections import Counter
from pathlib import Path

STAVES = 32
BRANCHES = 16
TAPS = 4
SUBBANDS = 16
BEAMS = 32
FANS = 4
SNAPSHOT_INSTANTS = 16
PHASE_MASK = (1 << 24) - 1

REVISIONS = ("base", "eco")


# ============================================================================
# Integer helpers
# ============================================================================

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def sat16(value):
    return max(-32768, min(32767, value))


def saturate(value, clamps, stage, component):
    """sat16 that counts its clamps by (stage, component, sign) when clamps is a Counter."""
    result = sat16(value)
    if clamps is not None and result != value:
        clamps[(stage, component, "+" if value > 0 else "-")] += 1
    return result


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_word(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)


def unpack_word(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


# ============================================================================
# Tables
# ============================================================================

# Kaiser (beta 6) times sinc((n - 31.5) / 16), largest branch sum of |h| 32001
PROTOTYPE = [
    -7, -34, -84, -164, -277, -426, -606, -810,
    -1024, -1226, -1392, -1486, -1473, -1311, -960, -384,
    452, 1569, 2980, 4683, 6659, 8873, 11276, 13800,
    16367, 18891, 21280, 23442, 25291, 26751, 27761, 28277,
    28277, 27761, 26751, 25291, 23442, 21280, 18891, 16367,
    13800, 11276, 8873, 6659, 4683, 2980, 1569, 452,
    -384, -960, -1311, -1473, -1486, -1392, -1226, -1024,
    -810, -606, -426, -277, -164, -84, -34, -7,
]

TWIDDLE = [
    (round_half_away(16384 * math.cos(2 * math.pi * e / 16)),
     round_half_away(-16384 * math.sin(2 * math.pi * e / 16)))
    for e in range(10)
]

SINE = [round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024))
        for i in range(256)]


# ============================================================================
# Stave ingress
# ============================================================================

class StaveIngress:

    def __init__(self):
        self.expected = 0
        self.discarding = True
        self.discard_count = 0
        self.order_errors = 0
        self.inserted_words = 0

    def _drop(self):
        self.discard_count = min(self.discard_count + 1, 0xFFFF)

    def push(self, stave, tdata):
        """Return the (stave, I, Q) samples that one input word puts into the FIFO."""
        if self.discarding:
            if stave != 0:
                self._drop()
                return []
            self.discarding = False
        elif stave != self.expected:
            self.order_errors += 1
            self._drop()
            filler = [(t, 0, 0) for t in range(self.expected, STAVES)] if self.expected else []
            self.inserted_words += len(filler)
            self.expected = 0
            self.discarding = True
            return filler

        self.expected = (stave + 1) % STAVES
        return [(stave, to_signed(tdata, 12), to_signed(tdata >> 16, 12))]


# ============================================================================
# Channelizer
# ============================================================================

def branch_sums(history):
    """history[k] is frame m-k of one stave (16 (I, Q) samples) or None."""
    sums = []
    for branch in range(BRANCHES):
        acc_i = 0
        acc_q = 0
        for tap in range(TAPS):
            frame = history[tap]
            if frame is None:
                continue
            coefficient = PROTOTYPE[BRANCHES * (TAPS - 1 - tap) + branch]
            acc_i += coefficient * frame[branch][0]
            acc_q += coefficient * frame[branch][1]
        sums.append(((acc_i + 1024) >> 11, (acc_q + 1024) >> 11))
    return sums


def _add(x, y):
    return x[0] + y[0], x[1] + y[1]


def _sub(x, y):
    return x[0] - y[0], x[1] - y[1]


def _minus_j(x):
    return x[1], -x[0]


def bit_reverse4(value):
    return int(f"{value:04b}"[::-1], 2)


def fft16(v):
    """Radix-2^2 decimation in frequency. Returns X[k] in subband order."""
    a = [None] * 16
    for i in range(8):
        a[i] = _add(v[i], v[i + 8])
        a[i + 8] = _sub(v[i], v[i + 8])

    b = [None] * 16
    for half in range(2):
        for i in range(4):
            p = 8 * half + i
            t = a[p + 4] if half == 0 else _minus_j(a[p + 4])
            b[p] = _add(a[p], t)
            b[p + 4] = _sub(a[p], t)

    c = []
    for p in range(16):
        k1, k2, n3 = p >> 3, (p >> 2) & 1, p & 3
        wr, wi = TWIDDLE[n3 * (k1 + 2 * k2)]
        b_i, b_q = b[p]
        c.append(((b_i * wr - b_q * wi + 8192) >> 14, (b_i * wi + b_q * wr + 8192) >> 14))

    d = [None] * 16
    for g in (0, 4, 8, 12):
        for i in range(2):
            d[g + i] = _add(c[g + i], c[g + 2 + i])
            d[g + 2 + i] = _sub(c[g + i], c[g + 2 + i])

    o = [None] * 16
    for g in range(0, 16, 2):
        t = d[g + 1] if (g // 2) % 2 == 0 else _minus_j(d[g + 1])
        o[g] = _add(d[g], t)
        o[g + 1] = _sub(d[g], t)

    return [o[bit_reverse4(k)] for k in range(16)]


def channelize_stave(history, clamps=None):
    """Snapshot words of one stave, subband order."""
    spectrum = fft16(branch_sums(history))
    return [(saturate((x_i + 8) >> 4, clamps, "snapshot", "I"),
             saturate((x_q + 8) >> 4, clamps, "snapshot", "Q"))
            for x_i, x_q in spectrum]


# ============================================================================
# Focus sequencer and rotation lane
# ============================================================================

def subband_offset(subband):
    return subband if subband < 8 else subband - 16


def start_values(g, u, curvature):
    """(phase0, step0, curv2) of one beam and subband, all modulo 2^24."""
    step0 = (g * u - 15 * g * curvature) & PHASE_MASK
    curv2 = (g * curvature) & PHASE_MASK
    phase0 = ((-124 * g * u + 961 * g * curvature) % (1 << 27)) >> 3
    return phase0, step0, curv2


def phase_sequence(phase0, step0, curv2):
    phases = []
    phase = phase0
    step = step0
    for _ in range(STAVES):
        phases.append(phase)
        phase = (phase + step) & PHASE_MASK
        step = (step + curv2) & PHASE_MASK
    return phases


def table_sine(p):
    quadrant, index = p >> 8, p & 255
    if quadrant == 0:
        return SINE[index]
    if quadrant == 1:
        return SINE[255 - index]
    if quadrant == 2:
        return -SINE[index]
    return -SINE[255 - index]


def table_cosine(p):
    return table_sine((p + 256) & 1023)


def rotate_accumulate(column, phases, clamps=None):
    """Y of one beam and subband from the 32 stave words of that subband."""
    acc_i = 0
    acc_q = 0
    for (word_i, word_q), phase in zip(column, phases):
        p = phase >> 14
        sine = table_sine(p)
        cosine = table_cosine(p)
        acc_i += (word_i * cosine - word_q * sine + 16384) >> 15
        acc_q += (word_i * sine + word_q * cosine + 16384) >> 15
    return (saturate((acc_i + 16) >> 5, clamps, "beam", "I"),
            saturate((acc_q + 16) >> 5, clamps, "beam", "Q"))


# ============================================================================
# Recombiner
# ============================================================================

def fan_subbands(fan_map0, fan_map1):
    fan_map = (fan_map1 << 32) | fan_map0
    return [[(fan_map >> (4 * (4 * fan + slot))) & 0xF for slot in range(4)] for fan in range(FANS)]


def recombine(beams, fan_map0, fan_map1, clamps=None):
    """Pencil beams of one snapshot as (tuser, tlast, I, Q), in output order."""
    output = []
    for fan, subbands in enumerate(fan_subbands(fan_map0, fan_map1)):
        for beam in range(BEAMS):
            sum_i = sum(beams[beam][s][0] for s in subbands)
            sum_q = sum(beams[beam][s][1] for s in subbands)
            tuser = fan * BEAMS + beam
            output.append((tuser, int(tuser == 127),
                           saturate((sum_i + 2) >> 2, clamps, "recombiner", "I"),
                           saturate((sum_q + 2) >> 2, clamps, "recombiner", "Q")))
    return output


# ============================================================================
# Register file
# ============================================================================

REGISTER_ADDRESSES = {
    "ID": 0x0000,
    "STATUS": 0x0001,
    "DISCARD_COUNT": 0x0002,
    "RANGE": 0x0003,
    "BEAM_START": 0x0004,
    "BEAM_SPACING": 0x0005,
    "CARRIER": 0x0006,
    "FAN_MAP0": 0x0007,
    "FAN_MAP1": 0x0008,
    "ZONE_COUNT": 0x0009,
    "PING": 0x000A,
}
REGISTER_NAMES = {address: name for name, address in REGISTER_ADDRESSES.items()}
ZONE_BOUNDARY_BASE = 0x0010
ZONE_CURV_BASE = 0x0020
ZONES = 16

FIELD_WIDTHS = {
    "BEAM_START": 24,
    "BEAM_SPACING": 24,
    "CARRIER": 8,
    "FAN_MAP0": 32,
    "FAN_MAP1": 32,
    "ZONE_COUNT": 5,
}

RESET_VALUES = {
    "BEAM_START": 0xFC0000,
    "BEAM_SPACING": 0x004000,
    "CARRIER": 32,
    "FAN_MAP0": 0x76543210,
    "FAN_MAP1": 0xFEDCBA98,
    "ZONE_COUNT": 1,
}


class RegisterFile:

    def __init__(self, lanes=4):
        self.lanes = lanes
        self.fields = dict(RESET_VALUES)
        self.zone_boundary = [0] * 16
        self.zone_curv = [0] * 16
        self.ping_pending = False
        self.order_error = False
        self.range_count = 0
        self.range_zone = 0
        self.discard_count = 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        name = REGISTER_NAMES.get(address)
        if name in FIELD_WIDTHS:
            self.fields[name] = data & ((1 << FIELD_WIDTHS[name]) - 1)
        elif name == "STATUS":
            if data & 1:
                self.order_error = False
        elif name == "PING":
            self.ping_pending = True
        elif ZONE_BOUNDARY_BASE <= address < ZONE_BOUNDARY_BASE + 16:
            self.zone_boundary[address - ZONE_BOUNDARY_BASE] = data & 0xFFFF
        elif ZONE_CURV_BASE <= address < ZONE_CURV_BASE + 16:
            self.zone_curv[address - ZONE_CURV_BASE] = data & PHASE_MASK

    def read(self, address):
        """Register value as read over the port. STATUS.INPUT_STALL depends on cycle timing and reads 0 here."""
        name = REGISTER_NAMES.get(address)
        if name == "ID":
            return (0x5AB0 << 16) | ((self.lanes & 0xFF) << 8) | 0x01
        if name == "STATUS":
            return int(self.order_error)
        if name == "DISCARD_COUNT":
            return self.discard_count
        if name == "RANGE":
            return (self.range_zone << 16) | self.range_count
        if name == "PING":
            return int(self.ping_pending)
        if name in FIELD_WIDTHS:
            return self.fields[name]
        if ZONE_BOUNDARY_BASE <= address < ZONE_BOUNDARY_BASE + 16:
            return self.zone_boundary[address - ZONE_BOUNDARY_BASE]
        if ZONE_CURV_BASE <= address < ZONE_CURV_BASE + 16:
            return self.zone_curv[address - ZONE_CURV_BASE]
        return 0


# ============================================================================
# Snapshot preparation
# ============================================================================

def prepare_snapshot(registers, revision):
    """Range and zone update of one preparation step. Returns the working settings."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    zone_count = min(registers.fields["ZONE_COUNT"] or 1, ZONES)
    zone = registers.range_zone
    count_next = min(registers.range_count + 1, 65535)

    crossing = zone + 1 < zone_count and count_next >= registers.zone_boundary[zone + 1]
    ping = registers.ping_pending
    curv = registers.zone_curv

    if revision == "base":
        curvature = curv[zone + 1] if crossing else (curv[0] if ping else curv[zone])
    else:
        curvature = curv[0] if ping else (curv[zone + 1] if crossing else curv[zone])

    if ping:
        registers.range_count = 0
        registers.range_zone = 0
        registers.ping_pending = False
    else:
        registers.range_count = count_next
        registers.range_zone = zone + 1 if crossing else zone

    return {
        "beam_start": to_signed(registers.fields["BEAM_START"], 24),
        "beam_spacing": to_signed(registers.fields["BEAM_SPACING"], 24),
        "carrier": registers.fields["CARRIER"],
        "curvature": to_signed(curvature, 24),
        "ping": ping,
        "crossing": crossing,
    }


def form_beams(snapshot, settings, clamps=None):
    """Y[beam][subband] from the snapshot words S[subband][stave]."""
    beams = []
    for beam in range(BEAMS):
        u = to_signed(settings["beam_start"] + beam * settings["beam_spacing"], 24)
        row = []
        for subband in range(SUBBANDS):
            g = settings["carrier"] + subband_offset(subband)
            phases = phase_sequence(*start_values(g, u, settings["curvature"]))
            row.append(rotate_accumulate(snapshot[subband], phases, clamps))
        beams.append(row)
    return beams


# ============================================================================
# Whole block
# ============================================================================

class SabhaBF:
    """Word-level model of one core reset segment.

    unwritten lists instants, counted from the first accepted stave 0, whose
    samples never reach the history SRAMs (sent while scan_mode holds them
    deselected). Their slots keep the sample of the same branch four frames
    earlier.
    """

    def __init__(self, revision="base", lanes=4, writes=(), unwritten=()):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.unwritten = frozenset(unwritten)
        self.registers = RegisterFile(lanes)
        self.ingress = StaveIngress()
        self.pending_writes = {}
        for snapshot, address, data in writes:
            self.pending_writes.setdefault(snapshot, []).append((address, data))
        self.frames = [[] for _ in range(STAVES)]
        self.histories = [[None] * TAPS for _ in range(STAVES)]
        self.samples = 0
        self.snapshots = []
        self.clamps = Counter()

    def push(self, tuser, tdata):
        """Feed one stave word. Returns the records of snapshots completed by it."""
        completed = []
        errors_before = self.ingress.order_errors
        for stave, sample_i, sample_q in self.ingress.push(tuser, tdata):
            stored = None if self.samples in self.unwritten else (sample_i, sample_q)
            self.frames[stave].append(stored)
            if stave == STAVES - 1:
                self.samples += 1
                if self.samples % SNAPSHOT_INSTANTS == 0:
                    completed.append(self._complete_snapshot())
        self.registers.discard_count = self.ingress.discard_count
        if self.ingress.order_errors != errors_before:
            self.registers.order_error = True
        return completed

    def _complete_snapshot(self):
        snapshot_words = [[None] * STAVES for _ in range(SUBBANDS)]
        for stave in range(STAVES):
            history = self.histories[stave]
            frame = self.frames[stave]
            if None in frame:
                if history[TAPS - 1] is None:
                    raise ValueError("an unwritten sample needs the frame four before it")
                frame = [sample if sample is not None else history[TAPS - 1][branch]
                         for branch, sample in enumerate(frame)]
            history[1:] = history[:-1]
            history[0] = frame
            self.frames[stave] = []
            for subband, word in enumerate(channelize_stave(history, self.clamps)):
                snapshot_words[subband][stave] = word

        index = len(self.snapshots)
        for address, data in self.pending_writes.get(index, []):
            self.registers.write(address, data)

        settings = prepare_snapshot(self.registers, self.revision)
        beams = form_beams(snapshot_words, settings, self.clamps)
        fan_map0 = self.registers.fields["FAN_MAP0"]
        fan_map1 = self.registers.fields["FAN_MAP1"]
        record = {
            "index": index,
            "snapshot": snapshot_words,
            "settings": settings,
            "range": self.registers.read(REGISTER_ADDRESSES["RANGE"]),
            "beams": beams,
            "fan_map": (fan_map0, fan_map1),
            "output": recombine(beams, fan_map0, fan_map1, self.clamps),
        }
        self.snapshots.append(record)
        return record


def run_segment(words, writes=(), revision="base", lanes=4, unwritten=()):
    """Model one segment from a core reset. words: (tuser, tdata); writes: (snapshot, addr, data)."""
    model = SabhaBF(revision, lanes, writes, unwritten)
    for tuser, tdata in words:
        model.push(tuser, tdata)
    return model


def output_words(model):
    """Expected beam stream of a segment as (tuser, tlast, tdata)."""
    return [(tuser, tlast, pack_word(out_i, out_q))
            for record in model.snapshots
            for tuser, tlast, out_i, out_q in record["output"]]


# ============================================================================
# Vector files
# ============================================================================

def _data_lines(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if text and not text.startswith("#"):
            yield number, text.split()


def read_input(path):
    words = []
    for number, fields in _data_lines(path):
        if len(fields) != 2:
            raise ValueError(f"{path}:{number}: expected 'tuser tdata'")
        words.append((int(fields[0], 16), int(fields[1], 16)))
    return words


def read_config(path):
    writes = []
    for number, fields in _data_lines(path):
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected 'snapshot addr data'")
        writes.append((int(fields[0], 10), int(fields[1], 16), int(fields[2], 16)))
    return writes


def read_expected(path):
    words = []
    for number, fields in _data_lines(path):
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: expected 'tuser tlast tdata'")
        words.append((int(fields[0], 16), int(fields[1], 16), int(fields[2], 16)))
    return words


def format_input(words):
    return [f"{tuser:02x} {tdata:08x}" for tuser, tdata in words]


def format_config(writes):
    return [f"{snapshot} {address:04x} {data:08x}" for snapshot, address, data in writes]


def format_expected(words):
    return [f"{tuser:02x} {tlast:1x} {tdata:08x}" for tuser, tlast, tdata in words]


# ============================================================================
# Case check
# ============================================================================

def read_unwritten(case_dir):
    """Instants of segment a that case.txt lists as unwritten."""
    path = Path(case_dir) / "case.txt"
    if not path.exists():
        return []
    for line in path.read_text().splitlines():
        key, _, value = line.partition("=")
        if key.strip() == "unwritten_instants":
            return [int(field) for field in value.split()]
    return []


def check_case(case_dir):
    """Recompute a case's expected files from its input and config. Returns the mismatch count."""
    case_dir = Path(case_dir)
    unwritten = read_unwritten(case_dir)
    targets = [("a", "expected_a.txt", "base"), ("a", "expected_eco.txt", "eco"),
               ("b", "expected_b.txt", "base")]
    mismatches = 0
    checked = 0
    for segment, expected_name, revision in targets:
        expected_path = case_dir / expected_name
        if not expected_path.exists():
            continue
        config_path = case_dir / f"config_{segment}.txt"
        writes = read_config(config_path) if config_path.exists() else []
        model = run_segment(read_input(case_dir / f"input_{segment}.txt"), writes, revision,
                            unwritten=unwritten if segment == "a" else ())
        got = output_words(model)
        want = read_expected(expected_path)
        checked += 1
        if got != want:
            first = next((n for n, (x, y) in enumerate(zip(got, want)) if x != y), min(len(got), len(want)))
            detail = ""
            if first < min(len(got), len(want)):
                detail = (f", tuser {want[first][0]:02x}: model {unpack_word(got[first][2])}, "
                          f"file {unpack_word(want[first][2])}")
            print(f"{case_dir.name}/{expected_name}: MISMATCH at word {first} "
                  f"({len(got)} modelled, {len(want)} in the file{detail})")
            mismatches += 1
        else:
            print(f"{case_dir.name}/{expected_name}: {len(got)} words match")
    if checked == 0:
        print(f"{case_dir}: no expected file found")
        mismatches += 1
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Recompute and compare the expected output of test cases.")
    parser.add_argument("cases", nargs="+", help="case directories under tests/cases")
    arguments = parser.parse_args()
    failures = sum(check_case(case) for case in arguments.cases)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
