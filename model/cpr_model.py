#!/usr/bin/env python3
# ============================================================================
# cpr_model.py : bit-exact reference model and channel of Slioch-CPR
# ============================================================================

import argparse
import math
import os
import sys

import numpy as np

# ============================================================================
# Block constants
# ============================================================================

SUBCARRIERS        = 8
SYMBOLS            = 4
LEVELS             = (-72, -24, 24, 72)
DESKEW_MAX         = 40
WINDOW_CYCLES      = 8
WINDOW_BEFORE      = 3
LATENCY            = 67

ANGLES_DEFAULT     = 20
DIST_WIDTH_DEFAULT = 6
DIST_SHIFT_DEFAULT = 5

CASE_CYCLES        = 3000

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ============================================================================
# Arithmetic shared by the angle units and the derotator
# ============================================================================

def round_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return -magnitude if value < 0 else magnitude


def test_angles(angles):
    return np.array([(b / angles - 0.5) * math.pi / 2 for b in range(angles)])


def coefficients(angles):
    phi = test_angles(angles)
    cosine = np.array([round_away(128 * math.cos(p)) for p in phi], dtype=np.int64)
    sine = np.array([round_away(128 * math.sin(p)) for p in phi], dtype=np.int64)
    return cosine, sine


def rotate(real, imag, cosine, sine):
    rotated_real = (real * cosine - imag * sine + 64) >> 7
    rotated_imag = (real * sine + imag * cosine + 64) >> 7
    return rotated_real, rotated_imag


def level(value):
    return np.where(value < -48, -72, np.where(value < 0, -24, np.where(value < 48, 24, 72)))


# ============================================================================
# Angle units
# ============================================================================

def angle_distances(real, imag, valid, angles, dist_width, dist_shift):
    cosine, sine = coefficients(angles)
    limit = (1 << dist_width) - 1
    distances = np.zeros(real.shape + (angles,), dtype=np.int64)
    for b in range(angles):
        rotated_real, rotated_imag = rotate(real, imag, cosine[b], sine[b])
        error_real = rotated_real - level(rotated_real)
        error_imag = rotated_imag - level(rotated_imag)
        raw = error_real * error_real + error_imag * error_imag
        distances[..., b] = np.where(valid, np.minimum(limit, raw >> dist_shift), 0)
    return distances


def float_distances(real, imag, valid, angles):
    symbol = real.astype(float) + 1j * imag.astype(float)
    distances = np.zeros(real.shape + (angles,))
    for b, phi in enumerate(test_angles(angles)):
        rotated = symbol * np.exp(1j * phi)
        error_real = rotated.real - level(rotated.real)
        error_imag = rotated.imag - level(rotated.imag)
        distances[..., b] = np.where(valid, error_real ** 2 + error_imag ** 2, 0.0)
    return distances


# ============================================================================
# Tree, window, minimum and unwrap
# ============================================================================

# Results are indexed by aligned time t = c + d. The window of t covers the
# aligned times t-3 .. t+4, which is the estimate that the word of t is
# derotated with.
def estimate(distances, valid, deskew, angles):
    cycles = distances.shape[0]
    span = cycles + DESKEW_MAX + WINDOW_CYCLES
    tree = np.zeros((span, angles), dtype=distances.dtype)
    tree_valid = np.zeros(span, dtype=bool)
    for k in range(SUBCARRIERS):
        tree[deskew[k]:deskew[k] + cycles] += distances[:, k]
        tree_valid[deskew[k]:deskew[k] + cycles] |= valid[:, k]

    after = WINDOW_CYCLES - WINDOW_BEFORE - 1
    padded = np.concatenate([np.zeros((WINDOW_BEFORE, angles), dtype=tree.dtype), tree,
                             np.zeros((after, angles), dtype=tree.dtype)])
    padded_valid = np.concatenate([np.zeros(WINDOW_BEFORE, dtype=bool), tree_valid,
                                   np.zeros(after, dtype=bool)])
    window = np.zeros((span, angles), dtype=tree.dtype)
    window_valid = np.zeros(span, dtype=bool)
    for offset in range(WINDOW_CYCLES):
        window += padded[offset:offset + span]
        window_valid |= padded_valid[offset:offset + span]

    best = np.argmin(window, axis=1)
    return unwrap(best, window_valid, angles)


def unwrap(best, window_valid, angles):
    half = angles // 2
    quadrant = 0
    last = half
    quadrants = np.zeros(len(best), dtype=np.int64)
    indices = np.zeros(len(best), dtype=np.int64)
    for t, (candidate, valid) in enumerate(zip(best.tolist(), window_valid.tolist())):
        if valid:
            delta = candidate - last
            if delta < -half:
                quadrant = (quadrant + 1) % 4
            elif delta >= half:
                quadrant = (quadrant - 1) % 4
            last = candidate
        quadrants[t] = quadrant
        indices[t] = last
    return quadrants, indices


def phase_angle(quadrant, index, angles):
    return (index / angles - 0.5) * math.pi / 2 + quadrant * math.pi / 2


# ============================================================================
# Derotator
# ============================================================================

def derotate(real, imag, quadrant, index, angles):
    cosine, sine = coefficients(angles)
    rotated_real, rotated_imag = rotate(real, imag, cosine[index], sine[index])
    out_real = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                         [rotated_real, -rotated_imag, -rotated_real], rotated_imag)
    out_imag = np.select([quadrant == 0, quadrant == 1, quadrant == 2],
                         [rotated_imag, rotated_real, -rotated_imag], -rotated_real)
    return np.clip(out_real, -128, 127), np.clip(out_imag, -128, 127)


# ============================================================================
# Whole block
# ============================================================================

def select_symbols(rx_real, rx_imag, aligned):
    selected = np.where(aligned % 2 == 0, 0, 2)[..., None]
    return (np.take_along_axis(rx_real, selected, axis=2)[..., 0],
            np.take_along_axis(rx_imag, selected, axis=2)[..., 0])


# enable is the ENABLE byte for the whole stream, or the partitions'
# cfg_enable pins in every cycle as an array (cycles, subcarrier). The pins
# before the first cycle equal those of the first.
def enable_pins(enable, cycles):
    if np.ndim(enable) == 0:
        bits = np.array([(int(enable) >> k) & 1 for k in range(SUBCARRIERS)], dtype=bool)
        return np.tile(bits, (cycles, 1))
    return np.asarray(enable, dtype=bool)


# A pin change reaches the port register in cycle s, one cycle after the
# pin, and the lines are cleared at the edge that ends s. The words driven
# in s - 62 to s - 1 are dropped, and those from s - d - 2 on had not yet
# left the deskew line, so their distances are lost as well.
def enable_clears(pins, deskew):
    dropped = np.zeros(pins.shape, dtype=bool)
    unseen = np.zeros(pins.shape, dtype=bool)
    for k in range(SUBCARRIERS):
        for pin_cycle in np.flatnonzero(pins[1:, k] != pins[:-1, k]) + 1:
            change = pin_cycle + 1
            dropped[max(0, change - 62):change, k] = True
            unseen[max(0, change - deskew[k] - 2):change, k] = True
    return dropped, unseen


# Index 0 of every array is the first cycle of the stream, and every cycle
# before it is taken as rx_valid = 0 since reset. tx arrays are LATENCY
# cycles longer than rx. Symbols are arrays (cycles, subcarrier, symbol) in
# the word order X0, X1, Y0, Y1.
def run_block(rx_valid, rx_real, rx_imag, deskew, enable,
              angles=ANGLES_DEFAULT, dist_width=DIST_WIDTH_DEFAULT, dist_shift=DIST_SHIFT_DEFAULT):
    deskew = np.asarray(deskew, dtype=np.int64)
    cycles = rx_valid.shape[0]
    pins = enable_pins(enable, cycles)
    dropped, unseen = enable_clears(pins, deskew)
    taken = rx_valid.astype(bool) & pins
    counted = taken & ~unseen
    valid = taken & ~dropped

    aligned = np.arange(cycles)[:, None] + deskew[None, :]
    select_real, select_imag = select_symbols(rx_real, rx_imag, aligned)
    distances = angle_distances(select_real, select_imag, counted, angles, dist_width, dist_shift)

    quadrant, index = estimate(distances, counted, deskew, angles)
    word_quadrant = quadrant[aligned]
    word_index = index[aligned]
    out_real, out_imag = derotate(rx_real, rx_imag, word_quadrant[..., None], word_index[..., None], angles)

    tx_valid = np.zeros((cycles + LATENCY, SUBCARRIERS), dtype=bool)
    tx_real = np.zeros((cycles + LATENCY, SUBCARRIERS, SYMBOLS), dtype=np.int64)
    tx_imag = np.zeros_like(tx_real)
    tx_valid[LATENCY:] = valid
    tx_real[LATENCY:] = np.where(valid[..., None], out_real, 0)
    tx_imag[LATENCY:] = np.where(valid[..., None], out_imag, 0)
    return {
        "tx_valid": tx_valid, "tx_real": tx_real, "tx_imag": tx_imag,
        "quadrant": word_quadrant, "index": word_index, "valid": valid,
    }


def run_float(rx_valid, rx_real, rx_imag, deskew, angles):
    deskew = np.asarray(deskew, dtype=np.int64)
    cycles = rx_valid.shape[0]
    valid = rx_valid.astype(bool)
    aligned = np.arange(cycles)[:, None] + deskew[None, :]
    select_real, select_imag = select_symbols(rx_real, rx_imag, aligned)
    distances = float_distances(select_real, select_imag, valid, angles)
    quadrant, index = estimate(distances, valid, deskew, angles)
    word_quadrant = quadrant[aligned]
    word_index = index[aligned]
    angle = phase_angle(word_quadrant, word_index, angles)
    rotated = (rx_real + 1j * rx_imag) * np.exp(1j * angle)[..., None]
    return {"quadrant": word_quadrant, "index": word_index, "derotated": rotated}


# ============================================================================
# Channel
# ============================================================================

# Subcarrier k's word in cycle c was sent at time c + d(k) cycles, so the
# deskew lines bring every subcarrier back to one laser phase. X0 and Y0 are
# sent at the start of the cycle, X1 and Y1 half a cycle later.
def channel(cycles, deskew, esn0_db, linewidth_hz, drift_per_cycle, rng, cycle_s=1.0e-9):
    deskew = np.asarray(deskew, dtype=np.int64)
    half_slots = 2 * (cycles + DESKEW_MAX + 1)
    step_variance = 2 * math.pi * linewidth_hz * cycle_s / 2
    steps = rng.normal(0.0, math.sqrt(step_variance), half_slots)
    steps[0] = rng.uniform(-math.pi, math.pi)
    phase = np.cumsum(steps) + drift_per_cycle * np.arange(half_slots) / 2

    levels = np.array(LEVELS, dtype=np.int64)
    sent_real = levels[rng.integers(0, 4, (cycles, SUBCARRIERS, SYMBOLS))]
    sent_imag = levels[rng.integers(0, 4, (cycles, SUBCARRIERS, SYMBOLS))]

    sent_time = np.arange(cycles)[:, None] + deskew[None, :]
    slot = 2 * sent_time[..., None] + np.array([0, 1, 0, 1])[None, None, :]
    symbol_phase = phase[slot]

    energy = 2 * np.mean(np.square(levels))
    noise_sigma = math.sqrt(energy / 10 ** (esn0_db / 10) / 2)
    noise = rng.normal(0.0, noise_sigma, (2,) + sent_real.shape)
    received = (sent_real + 1j * sent_imag) * np.exp(1j * symbol_phase) + noise[0] + 1j * noise[1]
    rx_real = np.clip(np.rint(received.real), -128, 127).astype(np.int64)
    rx_imag = np.clip(np.rint(received.imag), -128, 127).astype(np.int64)
    word_phase = 0.5 * (phase[2 * sent_time] + phase[2 * sent_time + 1])
    return {
        "sent_real": sent_real, "sent_imag": sent_imag, "rx_real": rx_real, "rx_imag": rx_imag,
        "symbol_phase": symbol_phase, "word_phase": word_phase,
    }


# ============================================================================
# Figures of merit
# ============================================================================

def wrap(angle):
    return (angle + math.pi) % (2 * math.pi) - math.pi


# The pi/2 ambiguity is fixed once, from the first estimate in aligned time.
# A later cycle slip therefore stays in both figures.
def score(estimate_angle, word_phase, decided_real, decided_imag, sent_real, sent_imag, keep, deskew):
    deskew = np.asarray(deskew)
    aligned = np.arange(keep.shape[0])[:, None] + deskew[None, :]
    first = np.unravel_index(np.argmin(np.where(keep, aligned, np.iinfo(np.int64).max)), keep.shape)
    error = estimate_angle + word_phase
    turns = int(np.round(error[first] / (math.pi / 2))) % 4
    residual = wrap(error - turns * math.pi / 2)
    rms = math.sqrt(np.mean(np.square(residual[keep])))
    slipped = np.round(residual[keep[:, 0], 0] / (math.pi / 2))
    slips = int(np.count_nonzero(np.diff(slipped)))

    expected_real, expected_imag = sent_real, sent_imag
    for _ in range(turns):
        expected_real, expected_imag = -expected_imag, expected_real
    wrong = (level(decided_real) != expected_real) | (level(decided_imag) != expected_imag)
    symbol_error_rate = float(np.mean(wrong[keep]))
    return rms, symbol_error_rate, slips


def full_window_words(cycles, deskew):
    aligned = np.arange(cycles)[:, None] + np.asarray(deskew)[None, :]
    first = max(deskew) + WINDOW_BEFORE
    last = cycles - 1 + min(deskew) - (WINDOW_CYCLES - WINDOW_BEFORE - 1)
    return (aligned >= first) & (aligned <= last)


def figures(arguments):
    rng_deskew = np.random.default_rng(arguments.seed)
    deskew = rng_deskew.integers(0, DESKEW_MAX + 1, SUBCARRIERS)
    cycles = arguments.cycles
    step_variance = 2 * math.pi * arguments.linewidth * 1.0e-9
    keep = full_window_words(cycles, deskew)
    rx_valid = np.ones((cycles, SUBCARRIERS), dtype=bool)

    print(f"FIGURE linewidth_hz {arguments.linewidth:.0f}")
    print(f"FIGURE phase_variance_per_cycle_rad2 {step_variance:.4e}")
    print(f"FIGURE cycles {cycles}")
    print(f"FIGURE symbols_scored {int(keep.sum()) * SYMBOLS}")
    print(f"FIGURE deskew {','.join(str(d) for d in deskew)}")

    for esn0 in arguments.esn0:
        rng = np.random.default_rng([arguments.seed, int(round(esn0 * 10))])
        link = channel(cycles, deskew, esn0, arguments.linewidth, 0.0, rng)
        sent = (link["sent_real"], link["sent_imag"])
        received = (link["rx_real"], link["rx_imag"])
        tag = f"es{esn0:g}"

        ideal = (link["rx_real"] + 1j * link["rx_imag"]) * np.exp(-1j * link["symbol_phase"])
        wrong = (level(ideal.real) != sent[0]) | (level(ideal.imag) != sent[1])
        print(f"FIGURE ser.{tag}.known_phase {np.mean(wrong[keep]):.3e}")

        for angles in arguments.angles:
            result = run_float(rx_valid, *received, deskew, angles)
            angle = phase_angle(result["quadrant"], result["index"], angles)
            rms, ser, slips = score(angle, link["word_phase"], result["derotated"].real,
                                    result["derotated"].imag, *sent, keep, deskew)
            print(f"FIGURE phase_rms_mrad.{tag}.n{angles}.float {1000 * rms:.1f}")
            print(f"FIGURE ser.{tag}.n{angles}.float {ser:.3e}")
            print(f"FIGURE slips.{tag}.n{angles}.float {slips}")

            settings = [(DIST_WIDTH_DEFAULT, shift) for shift in arguments.shifts]
            if angles == ANGLES_DEFAULT:
                settings += [(width, shift) for shift in arguments.shifts for width in arguments.widths
                             if width != DIST_WIDTH_DEFAULT]
            for width, shift in settings:
                result = run_block(rx_valid, *received, deskew, 0xFF, angles, width, shift)
                angle = phase_angle(result["quadrant"], result["index"], angles)
                tx_real = result["tx_real"][LATENCY:]
                tx_imag = result["tx_imag"][LATENCY:]
                rms, ser, slips = score(angle, link["word_phase"], tx_real, tx_imag, *sent, keep, deskew)
                name = f"{tag}.n{angles}.s{shift}" + (f".w{width}" if width != DIST_WIDTH_DEFAULT else "")
                print(f"FIGURE phase_rms_mrad.{name} {1000 * rms:.1f}")
                print(f"FIGURE ser.{name} {ser:.3e}")
                print(f"FIGURE slips.{name} {slips}")
            sys.stdout.flush()


# ============================================================================
# Hex files of the top testbench
# ============================================================================

def pack_words(real, imag):
    symbol = ((imag & 0xFF) << 8) | (real & 0xFF)
    words = np.zeros(real.shape[:2], dtype=np.uint64)
    for s in range(SYMBOLS):
        words |= symbol[..., s].astype(np.uint64) << np.uint64(16 * s)
    return words


def unpack_words(words):
    real = np.zeros(words.shape + (SYMBOLS,), dtype=np.int64)
    imag = np.zeros_like(real)
    for s in range(SYMBOLS):
        symbol = (words >> np.uint64(16 * s)) & np.uint64(0xFFFF)
        real[..., s] = (symbol & np.uint64(0xFF)).astype(np.int64)
        imag[..., s] = (symbol >> np.uint64(8)).astype(np.int64)
    real = np.where(real > 127, real - 256, real)
    imag = np.where(imag > 127, imag - 256, imag)
    return real, imag


def format_lines(valid, words):
    lines = []
    for cycle in range(valid.shape[0]):
        valid_byte = sum(int(valid[cycle, k]) << k for k in range(SUBCARRIERS))
        data = "".join(f"{int(words[cycle, k]):016x}" for k in reversed(range(SUBCARRIERS)))
        lines.append(f"{valid_byte:02x}{data}\n")
    return lines


def parse_lines(lines):
    valid = np.zeros((len(lines), SUBCARRIERS), dtype=bool)
    words = np.zeros((len(lines), SUBCARRIERS), dtype=np.uint64)
    for cycle, line in enumerate(lines):
        text = line.strip()
        valid_byte = int(text[:2], 16)
        for k in range(SUBCARRIERS):
            valid[cycle, k] = (valid_byte >> k) & 1
            start = 2 + 16 * (SUBCARRIERS - 1 - k)
            words[cycle, k] = np.uint64(int(text[start:start + 16], 16))
    return valid, words


def read_case(folder):
    with open(os.path.join(folder, "cfg.hex")) as handle:
        values = [int(line.split()[0], 16) for line in handle if line.strip()]
    deskew, enable = values[:SUBCARRIERS], values[SUBCARRIERS]
    with open(os.path.join(folder, "rx.hex")) as handle:
        rx_valid, rx_words = parse_lines(handle.readlines())
    with open(os.path.join(folder, "tx.hex")) as handle:
        tx_valid, tx_words = parse_lines(handle.readlines())
    return deskew, enable, rx_valid, rx_words, tx_valid, tx_words


# ============================================================================
# Test cases
# ============================================================================

# Each case runs the channel with a quadrant-turning phase drift, drops words
# at random, blanks every subcarrier for one stretch of aligned time, puts
# full-range bytes into a few words and leaves the last lines invalid, so
# that whatever the bench drives after the file cannot reach a checked word.
CASES = {
    "phase_noise": {"seed": 52011, "deskew": "random", "enable": 0xFF},
    "deskew_zero": {"seed": 52012, "deskew": 0, "enable": 0xFF},
    "deskew_max":  {"seed": 52013, "deskew": DESKEW_MAX, "enable": 0xDB},
}

CASE_ESN0_DB     = 18.0
CASE_LINEWIDTH   = 100.0e3
CASE_TURNS       = 2.5
CASE_DROP        = 0.05
CASE_OUTLIERS    = 0.005
CASE_BLANK_START = 1500
CASE_BLANK_CYCLES = 24
CASE_TAIL        = 48


def make_case(name, settings, arguments):
    rng = np.random.default_rng(settings["seed"])
    if settings["deskew"] == "random":
        deskew = rng.integers(0, DESKEW_MAX + 1, SUBCARRIERS)
    else:
        deskew = np.full(SUBCARRIERS, settings["deskew"], dtype=np.int64)
    cycles = CASE_CYCLES
    drift = 2 * math.pi * CASE_TURNS / cycles
    link = channel(cycles, deskew, CASE_ESN0_DB, CASE_LINEWIDTH, drift, rng)
    rx_real = link["rx_real"].copy()
    rx_imag = link["rx_imag"].copy()

    rx_valid = rng.random((cycles, SUBCARRIERS)) >= CASE_DROP
    aligned = np.arange(cycles)[:, None] + deskew[None, :]
    blank = (aligned >= CASE_BLANK_START) & (aligned < CASE_BLANK_START + CASE_BLANK_CYCLES)
    rx_valid &= ~blank
    rx_valid[cycles - CASE_TAIL:] = False

    garbage = (~rx_valid[..., None]) | (rng.random((cycles, SUBCARRIERS, 1)) < CASE_OUTLIERS)
    garbage = np.broadcast_to(garbage, rx_real.shape)
    rx_real = np.where(garbage, rng.integers(-128, 128, rx_real.shape), rx_real)
    rx_imag = np.where(garbage, rng.integers(-128, 128, rx_imag.shape), rx_imag)

    result = run_block(rx_valid, rx_real, rx_imag, deskew, settings["enable"],
                       arguments.angles, arguments.dist_width, arguments.dist_shift)

    folder = os.path.join(arguments.output, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "cfg.hex"), "w") as handle:
        handle.writelines(f"{int(d):02x}\n" for d in deskew)
        handle.write(f"{settings['enable']:02x}\n")
    with open(os.path.join(folder, "rx.hex"), "w") as handle:
        handle.writelines(format_lines(rx_valid, pack_words(rx_real, rx_imag)))
    with open(os.path.join(folder, "tx.hex"), "w") as handle:
        handle.writelines(format_lines(result["tx_valid"], pack_words(result["tx_real"], result["tx_imag"])))

    used = result["quadrant"][result["valid"]]
    print(f"CASE {name} deskew {','.join(str(int(d)) for d in deskew)} enable {settings['enable']:02x} "
          f"valid words {int(result['valid'].sum())} quadrants {sorted(set(used.tolist()))}")


def cases(arguments):
    for name, settings in CASES.items():
        make_case(name, settings, arguments)


# ============================================================================
# Self checks
# ============================================================================

def scalar_unit(real, imag, cosine, sine, dist_width, dist_shift):
    rotated_real = (real * cosine - imag * sine + 64) >> 7
    rotated_imag = (real * sine + imag * cosine + 64) >> 7
    nearest = [min(LEVELS, key=lambda point: (abs(value - point), -point)) for value in
               (rotated_real, rotated_imag)]
    raw = (rotated_real - nearest[0]) ** 2 + (rotated_imag - nearest[1]) ** 2
    return min((1 << dist_width) - 1, raw >> dist_shift)


def scalar_derotate(real, imag, quadrant, cosine, sine):
    rotated = ((real * cosine - imag * sine + 64) >> 7, (real * sine + imag * cosine + 64) >> 7)
    for _ in range(quadrant):
        rotated = (-rotated[1], rotated[0])
    return tuple(max(-128, min(127, value)) for value in rotated)


def check(arguments):
    outcomes = []
    angles = arguments.angles

    def report(name, passed):
        outcomes.append(bool(passed))
        print(f"CHECK {name} {'PASS' if passed else 'FAIL'}")

    # every input byte pair against scalar arithmetic
    grid = np.arange(-128, 128, dtype=np.int64)
    real, imag = np.meshgrid(grid, grid, indexing="ij")
    vector = angle_distances(real, imag, np.ones_like(real, dtype=bool), angles,
                             arguments.dist_width, arguments.dist_shift)
    cosine, sine = coefficients(angles)
    passed = True
    for b in range(angles):
        for i in range(256):
            for q in range(256):
                expected = scalar_unit(int(grid[i]), int(grid[q]), int(cosine[b]), int(sine[b]),
                                       arguments.dist_width, arguments.dist_shift)
                passed &= int(vector[i, q, b]) == expected
    report("angle_unit_scalar", passed)

    passed = True
    for quadrant in range(4):
        for b in range(angles):
            out_real, out_imag = derotate(real, imag, np.full(real.shape, quadrant), np.full(real.shape, b), angles)
            for i in range(0, 256, 7):
                for q in range(0, 256, 3):
                    expected = scalar_derotate(int(grid[i]), int(grid[q]), quadrant, int(cosine[b]), int(sine[b]))
                    passed &= (int(out_real[i, q]), int(out_imag[i, q])) == expected
    report("derotator_scalar", passed)

    # identity at zero phase
    rng = np.random.default_rng(1)
    deskew = rng.integers(0, DESKEW_MAX + 1, SUBCARRIERS)
    levels = np.array(LEVELS)
    cycles = 400
    rx_real = levels[rng.integers(0, 4, (cycles, SUBCARRIERS, SYMBOLS))]
    rx_imag = levels[rng.integers(0, 4, (cycles, SUBCARRIERS, SYMBOLS))]
    rx_valid = rng.random((cycles, SUBCARRIERS)) > 0.1
    result = run_block(rx_valid, rx_real, rx_imag, deskew, 0xFF, angles,
                       arguments.dist_width, arguments.dist_shift)
    passed = bool(np.all(result["tx_valid"][LATENCY:] == rx_valid))
    passed &= not result["tx_valid"][:LATENCY].any()
    passed &= bool(np.all(result["tx_real"][LATENCY:][rx_valid] == rx_real[rx_valid]))
    passed &= bool(np.all(result["tx_imag"][LATENCY:][rx_valid] == rx_imag[rx_valid]))
    passed &= bool(np.all(result["tx_real"][LATENCY:][~rx_valid] == 0))
    report("zero_phase_identity", passed)

    # slow rotation through four turns, noise free
    link = channel(4000, deskew, 60.0, 0.0, -2 * math.pi * 4 / 4000, np.random.default_rng(2))
    all_valid = np.ones((4000, SUBCARRIERS), dtype=bool)
    result = run_block(all_valid, link["rx_real"], link["rx_imag"], deskew, 0xFF, angles,
                       arguments.dist_width, arguments.dist_shift)
    keep = full_window_words(4000, deskew)
    angle = phase_angle(result["quadrant"], result["index"], angles)
    rms, ser, _ = score(angle, link["word_phase"], result["tx_real"][LATENCY:], result["tx_imag"][LATENCY:],
                        link["sent_real"], link["sent_imag"], keep, deskew)
    report("rotation_tracking", rms < math.pi / (2 * angles) and ser == 0.0)

    # skew invariance: one aligned stream, two sets of deskew values
    aligned_cycles = 600
    aligned_real = levels[rng.integers(0, 4, (aligned_cycles, SUBCARRIERS, SYMBOLS))]
    aligned_imag = levels[rng.integers(0, 4, (aligned_cycles, SUBCARRIERS, SYMBOLS))]
    outputs = []
    for offsets in (np.zeros(SUBCARRIERS, dtype=np.int64), deskew):
        cycles = aligned_cycles + DESKEW_MAX
        shifted_real = np.zeros((cycles, SUBCARRIERS, SYMBOLS), dtype=np.int64)
        shifted_imag = np.zeros_like(shifted_real)
        shifted_valid = np.zeros((cycles, SUBCARRIERS), dtype=bool)
        for k in range(SUBCARRIERS):
            start = DESKEW_MAX - offsets[k]
            shifted_real[start:start + aligned_cycles, k] = aligned_real[:, k]
            shifted_imag[start:start + aligned_cycles, k] = aligned_imag[:, k]
            shifted_valid[start:start + aligned_cycles, k] = True
        rotated = derotate(shifted_real, shifted_imag, np.full(shifted_real.shape, 1),
                           np.full(shifted_real.shape, 3), angles)
        result = run_block(shifted_valid, rotated[0], rotated[1], offsets, 0xFF, angles,
                           arguments.dist_width, arguments.dist_shift)
        realigned = np.stack([result["tx_real"][LATENCY + DESKEW_MAX - offsets[k]:][:aligned_cycles, k]
                              for k in range(SUBCARRIERS)], axis=1)
        outputs.append(realigned)
    report("skew_invariance", bool(np.array_equal(outputs[0], outputs[1])))

    # enable edges: subcarrier k's pin falls in cycle 100 + k and rises in
    # cycle 250 + 2k, so tx_valid is 1 up to cycle 105 + k, 0 from 106 + k
    # and 1 again from 318 + 2k
    cycles = 400
    pins = np.ones((cycles, SUBCARRIERS), dtype=bool)
    expected = np.zeros((cycles + LATENCY, SUBCARRIERS), dtype=bool)
    for k in range(SUBCARRIERS):
        pins[100 + k:250 + 2 * k, k] = False
        expected[LATENCY:106 + k, k] = True
        expected[318 + 2 * k:, k] = True
    edge_real = levels[rng.integers(0, 4, (cycles, SUBCARRIERS, SYMBOLS))]
    edge_imag = levels[rng.integers(0, 4, (cycles, SUBCARRIERS, SYMBOLS))]
    result = run_block(np.ones((cycles, SUBCARRIERS), dtype=bool), edge_real, edge_imag, deskew, pins, angles,
                       arguments.dist_width, arguments.dist_shift)
    report("enable_edges", bool(np.array_equal(result["tx_valid"], expected)))

    # committed cases replay
    for name in CASES:
        folder = os.path.join(arguments.output, name)
        if not os.path.isdir(folder):
            report(f"case_{name}", False)
            continue
        deskew_case, enable, rx_valid, rx_words, tx_valid, tx_words = read_case(folder)
        real, imag = unpack_words(rx_words)
        result = run_block(rx_valid, real, imag, deskew_case, enable, angles,
                           arguments.dist_width, arguments.dist_shift)
        expected = pack_words(result["tx_real"], result["tx_imag"])
        passed = len(rx_valid) == CASE_CYCLES and len(tx_valid) == CASE_CYCLES + LATENCY
        passed = passed and bool(np.array_equal(result["tx_valid"], tx_valid))
        passed = passed and bool(np.array_equal(expected, tx_words))
        report(f"case_{name}", passed)

    failures = outcomes.count(False)
    print(f"{len(outcomes) - failures} passed, {failures} failed")
    return 1 if failures else 0


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(prog="cpr_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    case_parser = commands.add_parser("cases", help="write tests/cases")
    check_parser = commands.add_parser("check", help="self checks and replay of tests/cases")
    for sub in (case_parser, check_parser):
        sub.add_argument("--angles", type=int, default=ANGLES_DEFAULT)
        sub.add_argument("--dist-width", type=int, default=DIST_WIDTH_DEFAULT)
        sub.add_argument("--dist-shift", type=int, default=DIST_SHIFT_DEFAULT)
        sub.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))

    figure_parser = commands.add_parser("figures", help="sizing figures against a float reference")
    figure_parser.add_argument("--cycles", type=int, default=200000)
    figure_parser.add_argument("--seed", type=int, default=7)
    figure_parser.add_argument("--linewidth", type=float, default=100.0e3)
    figure_parser.add_argument("--esn0", type=float, nargs="+", default=[12.0, 16.0, 20.0])
    figure_parser.add_argument("--angles", type=int, nargs="+", default=[12, 16, 20])
    figure_parser.add_argument("--shifts", type=int, nargs="+", default=[2, 3, 4, 5])
    figure_parser.add_argument("--widths", type=int, nargs="+", default=[5, 6, 7])

    arguments = parser.parse_args()
    if arguments.command == "cases":
        cases(arguments)
        return 0
    if arguments.command == "check":
        return check(arguments)
    figures(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
