# ============================================================================
# test_model.py : self-checks of the reference model
# ============================================================================

import argparse
import cmath
import math
import random
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sabha_bf_model as model  # noqa: E402

# Twiddle table as the specification types it
SPECIFIED_TWIDDLE = [
    (16384, 0), (15137, -6270), (11585, -11585), (6270, -15137), (0, -16384),
    (-6270, -15137), (-11585, -11585), (-15137, -6270), (-16384, 0), (-15137, 6270),
]

# Array geometry and medium
SOUND_SPEED = 1500.0
DESIGN_FREQUENCY = 400e3
STAVE_PITCH = SOUND_SPEED / DESIGN_FREQUENCY / 2
SUBBAND_SPACING = 12.5e3

# Phase law limits, in degrees
PHASE_LAW_LIMIT = 3.0
REJECTED_PLAN_MINIMUM = 40.0

HALF_LSB_COMPLEX = math.sqrt(0.5)

failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<28} {detail}")
    if not passed:
        failures.append(name)


# ============================================================================
# FFT against a floating-point DFT
# ============================================================================

def exact_first_stages(v):
    """Stages A and B are exact, so |b| is known before the twiddle rounding."""
    a = [None] * 16
    for i in range(8):
        a[i] = v[i] + v[i + 8]
        a[i + 8] = v[i] - v[i + 8]
    b = [None] * 16
    for half in range(2):
        for i in range(4):
            p = 8 * half + i
            t = a[p + 4] if half == 0 else -1j * a[p + 4]
            b[p] = a[p] + t
            b[p + 4] = a[p] - t
    return b


def check_fft(generator):
    check("twiddle table", model.TWIDDLE == SPECIFIED_TWIDDLE,
          "equals the specified W[0..9]" if model.TWIDDLE == SPECIFIED_TWIDDLE else
          f"differs at e = {[e for e in range(10) if model.TWIDDLE[e] != SPECIFIED_TWIDDLE[e]]}")

    # Each output sums four twiddled terms, each with a rounding of half an LSB a component
    # and a coefficient error of at most half an LSB a component of 2^14.
    worst_ratio = 0.0
    worst_error = 0.0
    for trial in range(300):
        scale = 32767 if trial % 2 else 4000
        values = [complex(generator.randint(-scale - 1, scale), generator.randint(-scale - 1, scale))
                  for _ in range(16)]
        spectrum = model.fft16([(int(x.real), int(x.imag)) for x in values])
        b = exact_first_stages(values)
        for k in range(16):
            reference = sum(values[n] * cmath.exp(-2j * math.pi * n * k / 16) for n in range(16))
            error = abs(complex(*spectrum[k]) - reference)
            p = model.bit_reverse4(k)
            group = p & ~3
            bound = sum(HALF_LSB_COMPLEX + abs(b[q]) * HALF_LSB_COMPLEX / 16384 for q in range(group, group + 4))
            worst_ratio = max(worst_ratio, error / bound)
            worst_error = max(worst_error, error)
    check("FFT against DFT", worst_ratio <= 1.0,
          f"worst error {worst_error:.2f} LSB, {100 * worst_ratio:.0f}% of its rounding bound")


# ============================================================================
# Sine table against math.sin
# ============================================================================

def check_sine():
    check("sine table ends", (model.SINE[0], model.SINE[255]) == (101, 32767),
          f"T[0] = {model.SINE[0]}, T[255] = {model.SINE[255]}")
    worst = 0.0
    for p in range(1024):
        angle = 2 * math.pi * (p + 0.5) / 1024
        worst = max(worst,
                    abs(model.table_sine(p) - 32767 * math.sin(angle)),
                    abs(model.table_cosine(p) - 32767 * math.cos(angle)))
    check("sine and cosine", worst <= 0.5, f"worst error {worst:.3f} LSB over 1024 phases (limit 0.5)")


# ============================================================================
# Sine table typed into the rotation lane
# ============================================================================

LANE_RTL = Path(__file__).resolve().parent.parent / "rtl" / "rotation_lane.sv"
TABLE_CASE = re.compile(r"function\s+automatic\s+logic\s*\[14:0\]\s*quarter_sine\b.*?\bcase\s*\(index\)(.*?)\bendcase\b",
                        re.S)
TABLE_ENTRY = re.compile(r"8'd(\d+)\s*:\s*quarter_sine\s*=\s*15'd(\d+)\s*;")


def check_lane_sine(path):
    try:
        text = path.read_text()
    except OSError as error:
        check("lane sine table", False, f"cannot read {path}: {error.strerror}")
        return
    case = TABLE_CASE.search(text)
    if case is None:
        check("lane sine table", False, f"no quarter_sine case table in {path}")
        return

    entries = {}
    problems = []
    for line in case.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        entry = TABLE_ENTRY.fullmatch(line)
        if entry is None:
            problems.append(f"unparsed line '{line}'")
            continue
        index, value = int(entry.group(1)), int(entry.group(2))
        if index in entries:
            problems.append(f"index {index} given twice")
        if index > 255 or value >= 1 << 15:
            problems.append(f"entry {index} = {value} does not fit 8 and 15 bits")
        entries[index] = value

    missing = [i for i in range(256) if i not in entries]
    if missing:
        problems.append(f"{len(missing)} indices missing, first {missing[0]}")
    for i in range(256):
        if i in entries and entries[i] != model.SINE[i]:
            problems.append(f"T[{i}] is {entries[i]} in the RTL and {model.SINE[i]} in the model")
    check("lane sine table", not problems,
          f"{len(entries)} entries of {path.name} equal the model's table" if not problems else
          "; ".join(problems[:4]) + (f"; {len(problems) - 4} more" if len(problems) > 4 else ""))


# ============================================================================
# Channelizer against a windowed DFT
# ============================================================================

def designed_prototype():
    n = np.arange(64)
    window = np.kaiser(64, 6.0) * np.sinc((n - 31.5) / 16)
    largest_branch = max(np.abs(window[b::16]).sum() for b in range(16))
    return window * 32001 / largest_branch


def check_channelizer(generator, swap_taps):
    design = designed_prototype()
    table = np.array(model.PROTOTYPE, dtype=float)
    coefficient_error = np.abs(table - design)
    symmetric = all(model.PROTOTYPE[n] == model.PROTOTYPE[63 - n] for n in range(32))
    check("prototype table", coefficient_error.max() <= 1.5 and symmetric,
          f"within {coefficient_error.max():.2f} of the Kaiser design, symmetric: {symmetric}")

    # Record of one stave: noise plus two tones, the first three frames partly before reset
    frames = 8
    samples = np.arange(16 * frames)
    signal = (900 * np.exp(2j * np.pi * (3 + 0.2) * samples / 16)
              + 500 * np.exp(2j * np.pi * (-5 + 0.45) * samples / 16 + 1.0)
              + generator.normal(0, 150, samples.size) + 1j * generator.normal(0, 150, samples.size))
    quantized = np.clip(np.round(signal.real), -2048, 2047) + 1j * np.clip(np.round(signal.imag), -2048, 2047)

    worst_ratio = 0.0
    worst_error = 0.0
    history = [None] * 4
    kernel = np.exp(-2j * np.pi * np.outer(np.arange(16), np.arange(64)) / 16)
    for frame in range(frames):
        history = [[(int(x.real), int(x.imag)) for x in quantized[16 * frame:16 * frame + 16]]] + history[:3]
        model_history = [history[0], history[2], history[1], history[3]] if swap_taps else history
        words = model.channelize_stave(model_history)

        window = np.zeros(64, dtype=complex)
        for tap in range(4):
            if frame - tap >= 0:
                start = 16 * (frame - tap)
                window[16 * (3 - tap):16 * (4 - tap)] = quantized[start:start + 16]
        reference = kernel @ (table * window) / 2048 / 16

        branch_sums = [complex(*v) for v in model.branch_sums(history)]
        b = exact_first_stages(branch_sums)
        fft_bound = max(sum(HALF_LSB_COMPLEX + abs(b[q]) * HALF_LSB_COMPLEX / 16384
                            for q in range(group, group + 4)) for group in range(0, 16, 4))
        bound = HALF_LSB_COMPLEX + fft_bound / 16 + HALF_LSB_COMPLEX
        for k in range(16):
            clamped = complex(model.sat16(reference[k].real), model.sat16(reference[k].imag))
            error = abs(complex(*words[k]) - clamped)
            worst_error = max(worst_error, error)
            worst_ratio = max(worst_ratio, error / bound)
    check("channelizer against DFT", worst_ratio <= 1.0,
          f"worst error {worst_error:.2f} LSB over {frames} frames, {100 * worst_ratio:.0f}% of its bound")


# ============================================================================
# Focusing phase law from the physics
# ============================================================================

def curvature_register(target_range):
    return round(2 ** 24 * SUBBAND_SPACING * STAVE_PITCH ** 2 / (target_range * SOUND_SPEED))


def wrap_degrees(turns):
    return abs((turns + 0.5) % 1.0 - 0.5) * 360


def phase_law_errors(target_range, sine_theta, carrier, curvature, single_curvature):
    """Worst phase error (degrees) of every subband against the exact path lengths."""
    u = round(sine_theta * 2 ** 18)
    cos_theta = math.sqrt(1 - sine_theta ** 2)
    errors = []
    for subband in range(16):
        g = carrier + model.subband_offset(subband)
        frequency = g * SUBBAND_SPACING
        phase0, step0, curv2 = model.start_values(g, u, curvature)
        if single_curvature:
            curv2 = (carrier * curvature) & model.PHASE_MASK
            phase0 = ((-124 * g * u + 961 * carrier * curvature) % (1 << 27)) >> 3
            step0 = (g * u - 15 * carrier * curvature) & model.PHASE_MASK
        phases = model.phase_sequence(phase0, step0, curv2)
        differences = []
        for stave, phase in enumerate(phases):
            x = (15.5 - stave) * STAVE_PITCH
            path = math.hypot(target_range * sine_theta - x, target_range * cos_theta)
            ideal = frequency * (path - target_range) / SOUND_SPEED
            applied = ((phase >> 14) + 0.5) / 1024
            differences.append(applied - ideal)

        # A phase common to all staves does not change the beam, so the mean is removed.
        mean = cmath.phase(sum(cmath.exp(2j * math.pi * d) for d in differences)) / (2 * math.pi)
        errors.append(max(wrap_degrees(d - mean) for d in differences))
    return errors


def check_focusing(range_scale, plan_as_built):
    carrier = 32
    print(f"      stave pitch {1e3 * STAVE_PITCH:.4f} mm, aperture {1e3 * 31 * STAVE_PITCH:.1f} mm")

    # Judged where one curvature per zone suits every beam: the x^3 and cos^2 terms grow off broadside.
    judged = ((0.15, 0.0), (0.2, 0.0), (0.3, 1 / 16), (0.3, -1 / 16), (1.0, 1 / 8), (2.0, -1 / 4))
    for target_range, sine_theta in judged:
        curvature = curvature_register(target_range * range_scale)
        errors = phase_law_errors(target_range, sine_theta, carrier, curvature, False)
        check(f"phase law {target_range:.2f} m", max(errors) <= PHASE_LAW_LIMIT,
              f"sin = {sine_theta:+.4f}, K = {curvature}: worst {max(errors):.2f} deg over 16 subbands "
              f"and 32 staves (limit {PHASE_LAW_LIMIT})")

    curvature = curvature_register(0.15 * range_scale)
    rejected = phase_law_errors(0.15, 0.0, carrier, curvature, not plan_as_built)
    worst_subband = max(range(16), key=lambda s: rejected[s])
    check("one curvature 0.15 m", max(rejected) >= REJECTED_PLAN_MINIMUM,
          f"sin = +0.0000: a single curvature misses by {max(rejected):.1f} deg at subband {worst_subband} "
          f"(at least {REJECTED_PLAN_MINIMUM})")

    worse = []
    for target_range in (0.1, 0.15, 0.3, 1.0):
        curvature = curvature_register(target_range * range_scale)
        for sine_theta in (0.0, 1 / 8, -1 / 4):
            law = max(phase_law_errors(target_range, sine_theta, carrier, curvature, False))
            single = max(phase_law_errors(target_range, sine_theta, carrier, curvature, not plan_as_built))
            if law >= single:
                worse.append((target_range, sine_theta))
            if sine_theta == -1 / 4 and target_range < 0.3:
                print(f"note  outside the judged range: R = {target_range:.2f} m, sin = -0.2500 "
                      f"leaves {law:.1f} deg (single curvature {single:.1f} deg)")
    check("per-subband law is better", not worse,
          "at every range 0.1 to 1 m and sin 0, 1/8, -1/4" if not worse else f"not better at {worse}")


def check_recurrence(generator, centre):
    worst = 0.0
    for _ in range(200):
        g = generator.randint(-8, 262)
        u = generator.randint(-(1 << 23), (1 << 23) - 1)
        curvature = generator.randint(-(1 << 14), 1 << 14)
        phases = model.phase_sequence(*model.start_values(g, u, curvature))
        for stave, phase in enumerate(phases):
            exact = g * u * (stave - centre) + g * curvature * (stave - centre) ** 2 / 2
            difference = (phase - exact) % (1 << 24)
            worst = max(worst, min(difference, (1 << 24) - difference))
    check("phase recurrence", worst <= 1.0,
          f"largest distance from the closed form {worst:.3f} phase LSB (limit 1, from phase0's truncation)")


# ============================================================================
# Stave ingress rules
# ============================================================================

def check_ingress():
    def instant(staves):
        return [(t, ((t + 1) << 16) | (t + 1)) for t in staves]

    cases = []

    # Discard after reset up to stave 0
    words = instant(range(13, 32)) + instant(range(32))
    ingress = model.StaveIngress()
    accepted = [s for w in words for s in ingress.push(*w)]
    cases.append(("after reset", len(accepted) == 32 and ingress.discard_count == 19
                  and ingress.order_errors == 0 and ingress.inserted_words == 0))

    # Lost stave at e = 10
    words = instant(range(10)) + instant(range(11, 32)) + instant(range(32))
    ingress = model.StaveIngress()
    accepted = [s for w in words for s in ingress.push(*w)]
    zeros = [s for s in accepted[10:32] if s[1:] == (0, 0)]
    cases.append(("lost stave", len(accepted) == 64 and len(zeros) == 22
                  and ingress.discard_count == 21 and ingress.inserted_words == 22))

    # Error with e = 0
    words = instant(range(32)) + instant(range(3, 32)) + instant(range(32))
    ingress = model.StaveIngress()
    accepted = [s for w in words for s in ingress.push(*w)]
    cases.append(("error at e = 0", len(accepted) == 64 and ingress.inserted_words == 0
                  and ingress.discard_count == 29 and ingress.order_errors == 1))

    bad = [name for name, passed in cases if not passed]
    check("ingress rules", not bad, "reset discard, lost stave, error at e = 0" if not bad else f"failed: {bad}")


# ============================================================================
# Zone count
# ============================================================================

def check_zone_count():
    def steps(zone_count):
        registers = model.RegisterFile()
        registers.fields["ZONE_COUNT"] = zone_count
        for zone in range(16):
            registers.zone_boundary[zone] = zone
            registers.zone_curv[zone] = 1000 * (zone + 1)
        result = []
        for _ in range(20):
            settings = model.prepare_snapshot(registers, "base")
            result.append((registers.range_zone, settings["curvature"], settings["crossing"]))
        return result

    # ZONE_BOUNDARY[k] = k crosses at every step, so the last four steps are
    # taken at zone 15, where a count above 16 finds no zone above.
    bad = []
    try:
        reference = steps(16)
        if [zone for zone, _, _ in reference[-5:]] != [15] * 5:
            bad.append("zone 15 not held with ZONE_COUNT 16")
        if steps(0) != steps(1):
            bad.append("0")
        bad += [str(value) for value in range(17, 32) if steps(value) != reference]
    except (IndexError, ValueError) as error:
        bad.append(f"stopped with {error!r}")
    check("zone count limits", not bad,
          "0 acts as 1, and 17 to 31 act as 16 at zone 15" if not bad else f"failed: {', '.join(bad)}")


# ============================================================================
# Corruptions for showing that each check can fail
# ============================================================================

CORRUPTIONS = ("fft", "sine", "prototype", "channelizer", "recurrence", "focus", "plan", "ingress", "zones")


def corrupt(name):
    if name == "fft":
        model.TWIDDLE[3] = (model.TWIDDLE[3][0] + 40, model.TWIDDLE[3][1])
    elif name == "sine":
        model.SINE[0] += 2
    elif name == "prototype":
        model.PROTOTYPE[20] += 60
        model.PROTOTYPE[43] += 60
    elif name == "zones":
        model.ZONES = 32
    elif name == "ingress":
        original = model.StaveIngress.push

        def push_without_filler(self, stave, tdata):
            return [s for s in original(self, stave, tdata) if not (s[1:] == (0, 0) and self.discarding)]

        model.StaveIngress.push = push_without_filler


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--corrupt", choices=CORRUPTIONS,
                        help="alter one value of the model or of the test input, to see the check fail")
    parser.add_argument("--lane-rtl", type=Path, default=LANE_RTL,
                        help="rotation lane source whose sine table is compared with the model's")
    arguments = parser.parse_args()
    if arguments.corrupt:
        corrupt(arguments.corrupt)
        print(f"corrupted: {arguments.corrupt}")

    generator = random.Random(7)
    check_fft(generator)
    check_sine()
    check_lane_sine(arguments.lane_rtl)
    check_channelizer(np.random.default_rng(11), arguments.corrupt == "channelizer")
    check_recurrence(generator, 15.0 if arguments.corrupt == "recurrence" else 15.5)
    check_focusing(1.25 if arguments.corrupt == "focus" else 1.0, arguments.corrupt == "plan")
    check_ingress()
    check_zone_count()

    print(f"{len(failures)} check(s) failed" if failures else "all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
