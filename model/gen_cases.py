import pathlib
import sys
import time
from dataclasses import dataclass, field

import numpy as np

import olingo_model as model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

TS0_DATA = 352
TS0_MIDAMBLE = 144
TS0 = 864
DWPTS_GUARD = 32
SYNC_DL = 64
GUARD_PERIOD = 96
UPPTS = 160
TIMESLOT = 864
MIDAMBLE_PREFIX = 16
TAIL_CHIPS = 256  # midamble unit and quadrant after the last capture, with room to spare
NO_DETECTION = 0xFFFFFFFF


@dataclass
class Path:
    delay: int = 0
    search_gain: complex = 1.0  # during the search subframes
    track_gain: complex = 1.0  # from the first chip after the deciding subframe


@dataclass
class Case:
    name: str
    seed: int
    position: int
    code: int
    phase: int
    midamble: int
    quadrants: list  # per capture
    rate: int = 36
    accum: int = 1
    threshold: int = 120
    restarts: int = 0
    loading: int = 0
    paths: list = field(default_factory=lambda: [Path()])
    silent_chips: int = 0  # no signal before this chip
    other_phase: str = "half"  # the weaker sample phase, or "equal"
    noise: float = 6.0
    sync_amplitude: float = 40.0
    midamble_amplitude: float = 40.0
    data_amplitude: float = 20.0
    shift: int = 0  # expected shift of the largest tap
    tie_position: int = None  # second SYNC_DL with a bit-identical window
    multiframe: str = None


# SIGNAL

def midamble_group(rng):
    return rng.integers(0, 2, size=(4, model.MIDAMBLE))


def mid_code_words(bits):
    words = []
    for k in range(4):
        for word in range(4):
            chunk = bits[k, 32 * word:32 * word + 32]
            words.append(sum(int(bit) << n for n, bit in enumerate(chunk)))
    return words


def data_chips(rng, count, amplitude):
    return amplitude * ((1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count)))


def subframe(rng, case, midamble_bits, quadrant):
    """One subframe of chips from the first chip of TS0."""
    chips = np.zeros(model.SUBFRAME, dtype=complex)
    chips[:TS0_DATA] = data_chips(rng, TS0_DATA, case.data_amplitude)

    basic = model.complex_code(midamble_bits[case.midamble])
    shifted = (np.arange(TS0_MIDAMBLE) - MIDAMBLE_PREFIX) % model.MIDAMBLE
    chips[TS0_DATA:TS0_DATA + TS0_MIDAMBLE] = case.midamble_amplitude * basic[shifted]

    second = TS0_DATA + TS0_MIDAMBLE
    chips[second:second + TS0_DATA] = data_chips(rng, TS0_DATA, case.data_amplitude)

    # DwPTS phase: 45 + 90 q degrees against the midamble, so the quadrant never sits on an axis.
    sync = TS0 + DWPTS_GUARD
    rotation = np.exp(1j * np.pi / 4) * 1j ** quadrant
    chips[sync:sync + SYNC_DL] = case.sync_amplitude * rotation * model.complex_code(model.CODE_BITS[case.code])

    traffic = sync + SYNC_DL + GUARD_PERIOD + UPPTS
    chips[traffic:] = data_chips(rng, 6 * TIMESLOT, case.data_amplitude)
    return chips


def capture_subframes(case, search_subframes):
    """Signal subframe j ends its SYNC_DL at chip position + 6400 j; returns j of each capture."""
    first = search_subframes * model.SUBFRAME + model.capture_start(case.position) + model.TS0_TO_SYNC_END
    return [(first + m * model.SUBFRAME - case.position) // model.SUBFRAME for m in range(len(case.quadrants))]


def stream_chips(case):
    search_subframes = (case.restarts + 1) * case.accum
    chips = (search_subframes * model.SUBFRAME + model.capture_start(case.position)
             + (len(case.quadrants) - 1) * model.SUBFRAME + model.CAPTURE + TAIL_CHIPS)
    if not case.quadrants:
        chips = search_subframes * model.SUBFRAME + TAIL_CHIPS
    return search_subframes, chips


def samples(case, midamble_bits):
    rng = np.random.default_rng(case.seed)
    search_subframes, count = stream_chips(case)
    wanted = dict(zip(capture_subframes(case, search_subframes), case.quadrants))

    # transmitted chips, one subframe at a time
    margin = max(path.delay for path in case.paths) + 2
    signal = np.zeros(count + 2 * margin, dtype=complex)
    first = case.position - model.TS0_TO_SYNC_END
    j = -1
    while first + j * model.SUBFRAME < count:
        start = first + j * model.SUBFRAME
        filler = int(rng.integers(0, 4))
        chips = subframe(rng, case, midamble_bits, wanted.get(j, filler))
        low = max(start, -margin)
        high = min(start + model.SUBFRAME, count + margin)
        if high > low:
            signal[low + margin:high + margin] = chips[low - start:high - start]
        j += 1

    # paths, with the channel changing after the search
    received = np.zeros(count + margin, dtype=complex)
    switch = search_subframes * model.SUBFRAME
    index = np.arange(-1, count + margin - 1)
    for path in case.paths:
        delayed = signal[margin - path.delay - 1:margin - path.delay - 1 + len(received)]
        received += np.where(index < switch, path.search_gain, path.track_gain) * delayed
    received[index < case.silent_chips] = 0

    # sample phases; received[n + 1] is chip n
    on_time = received[1:count + 1]
    if case.other_phase == "equal":
        off_time = on_time
    elif case.phase == 0:
        off_time = 0.5 * (received[1:count + 1] + received[2:count + 2])
    else:
        off_time = 0.5 * (received[0:count] + received[1:count + 1])
    phases = [on_time, off_time] if case.phase == 0 else [off_time, on_time]

    # noise and 8-bit saturation
    values = np.stack(phases, axis=1)
    noise = case.noise * (rng.standard_normal(values.shape) + 1j * rng.standard_normal(values.shape))
    if case.other_phase == "equal":
        noise[:, 1] = noise[:, 0]
    values = (values + noise).reshape(-1)
    out = np.stack([np.rint(values.real), np.rint(values.imag)], axis=1)
    out = np.clip(out, -128, 127).astype(np.int64)

    if case.tie_position is not None:
        out = plant_tie(make_tie_odd(out, case), case)
    return out


def window_values(chips, position):
    window = chips[position - model.WINDOW + 1:position + 1]
    seg_i, seg_q = model.segment_sums(window[None, :, :, 0], window[None, :, :, 1])
    return model.pair_values(seg_i, seg_q)[0]


def make_tie_odd(out, case):
    """Steps one chip of the planted window until the tied pair value is odd. With an even value the best-pair
    comparison can lose its low bit and still keep the lower pair."""
    chips = out.reshape(-1, 2, 2)
    pair = 2 * case.code
    values = window_values(chips, case.position)
    if values[pair] % 2 == 1:
        return out
    for chip in range(case.position - model.WINDOW + 1, case.position + 1):
        for step in (1, -1):
            trial = chips.copy()
            trial[chip, :, 0] = np.clip(trial[chip, :, 0] + step, -128, 127)
            values = window_values(trial, case.position)
            if values[pair] % 2 == 1 and values[pair] == values.max() > values[:pair].max():
                return trial.reshape(-1, 2)
    raise SystemExit(f"{case.name}: no single step makes the tied value odd")


def plant_tie(out, case):
    """Copies the window of the detected position to the tie position, in the search subframe."""
    chips = out.reshape(-1, 2, 2).copy()
    window = np.arange(case.position - model.WINDOW + 1, case.position + 1)
    chips[window + case.tie_position - case.position] = chips[window]
    return chips.reshape(-1, 2)


# CHECKS

def check(case, found, captures, stream):
    def require(condition, what):
        if not condition:
            raise SystemExit(f"{case.name}: {what}")

    if not case.quadrants:
        require(not found.detected, "detected although no detection is planted")
        require(found.restarts == case.restarts, f"{found.restarts} restarts, planted {case.restarts}")
        return
    require(found.detected, "not detected")
    require(found.restarts == case.restarts, f"{found.restarts} restarts, planted {case.restarts}")
    require((found.position, found.code, found.phase) == (case.position, case.code, case.phase),
            f"found p {found.position} code {found.code} phase {found.phase}")
    for capture, wanted in zip(captures, case.quadrants):
        require(capture.midamble == case.midamble, f"capture {capture.number} midamble {capture.midamble}")
        require(capture.shift == case.shift, f"capture {capture.number} shift {capture.shift}")
        require(capture.tap_phase == case.phase, f"capture {capture.number} tap phase {capture.tap_phase}")
        require(capture.quadrant == wanted, f"capture {capture.number} quadrant {capture.quadrant}, planted {wanted}")
    if case.multiframe:
        bit = 16 if case.multiframe == "S1" else 17
        flags = [capture.registers["PHASE"] >> bit & 1 for capture in captures]
        require(flags == [0] * (len(captures) - 1) + [1], f"{case.multiframe} flags {flags}")
    if case.tie_position is not None:
        require(found.scores[case.position] == found.scores[case.tie_position], "tie scores differ")
        seg_i, seg_q = model.segment_sums(*stream.window([found.end_chip - model.SUBFRAME + 1 + case.position]))
        values = model.pair_values(seg_i, seg_q)[0]
        require(values[2 * case.code] == values[2 * case.code + 1] == values.max(), "pair tie not planted")
        require(values[2 * case.code] % 2 == 1, "tied pair value is even")
    if case.paths[0].track_gain.real < 0:
        require(all(capture.main_tap[0] < 0 for capture in captures), "main tap real part not negative")


# FILES

def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def mid_code_bits(words):
    return np.array([[words[4 * k + n // 32] >> (n % 32) & 1 for n in range(model.MIDAMBLE)] for k in range(4)])


def expect_words(found, captures):
    words = [found.timing if found.detected else NO_DETECTION, found.peak_score]
    for capture in captures:
        registers = capture.registers
        words += [registers["MIDAMBLE"], registers["MAIN_TAP"], registers["DWPTS"], registers["PHASE"], capture.number]
    return words


def sample_words(stream_samples):
    return (stream_samples[:, 0] & 0xFF) << 8 | (stream_samples[:, 1] & 0xFF)


def samples_from_words(words):
    words = np.asarray(words, dtype=np.int64)
    return np.stack([((words >> 8) ^ 0x80) - 0x80, ((words & 0xFF) ^ 0x80) - 0x80], axis=1)


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def write_case(case, directory):
    bits = midamble_group(np.random.default_rng(case.seed + 1000))
    stream_samples = samples(case, bits)
    stream = model.ChipStream.from_samples(stream_samples)
    found = model.search(stream, case.accum, case.threshold)
    captures = model.track(stream, found, bits, len(case.quadrants), case.loading == 0) if found.detected else []
    check(case, found, captures, stream)

    config = [len(stream_samples), case.accum, case.threshold, case.rate, case.loading] + mid_code_words(bits)
    config += [len(captures), found.restarts]
    expect = expect_words(found, captures)

    words = sample_words(stream_samples)
    (directory / f"{case.name}.samples.hex").write_text(hex_lines(words, 4))
    (directory / f"{case.name}.config.hex").write_text(hex_lines(config, 8))
    (directory / f"{case.name}.expect.hex").write_text(hex_lines(expect, 8))
    return len(stream_samples), expect, found, captures


# CASE LIST

def cases():
    wrap = [(0, 5, 0, 1, 1), (958, 12, 1, 2, 0), (959, 30, 0, 3, 0), (6335, 17, 1, 0, 0), (6336, 2, 0, 1, 0),
            (6399, 24, 1, 2, 0)]
    listed = [
        # The workload and sweep_end channels turn after the search, so their main taps (phase 0 and phase 1) have
        # negative real parts.
        Case("workload", 11, position=1000, code=9, phase=0, midamble=2, quadrants=list(model.S1), rate=48,
             paths=[Path(track_gain=complex(-0.9, -0.4))], multiframe="S1"),
        # The detected position is the first chip of an arriving pair, so the next sweep follows at once.
        Case("sweep_end", 12, position=960, code=31, phase=1, midamble=1, quadrants=[3],
             paths=[Path(track_gain=complex(-0.9, 0.4))]),
    ]
    for position, code, phase, midamble, restarts in wrap:
        # Below chip 63 the first subframe sees the reset window, so the SYNC_DL is found one subframe later.
        listed.append(Case(f"wrap_{position}", 20 + position, position, code, phase, midamble, [position % 4],
                           restarts=restarts))
    listed += [
        Case("tie", 13, position=1000, code=7, phase=0, midamble=0, quadrants=[2], tie_position=4500,
             other_phase="equal"),
        Case("restart", 14, position=3000, code=20, phase=1, midamble=3, quadrants=[1], restarts=1,
             silent_chips=model.SUBFRAME),
        # The echo gains during tracking, so it wins the midamble while the first path keeps the timing. The bench
        # loads the midambles after capture 0, so captures 1 to 4 carry S2.
        Case("multipath", 15, position=1000, code=4, phase=0, midamble=1, quadrants=[1] + list(model.S2), shift=3,
             paths=[Path(), Path(3, 0.85j, 1.15j)], multiframe="S2"),
        # Three subframes per decision, for the extra bench: the design's bench runs every case at ACCUM 1.
        Case("accum_3", 16, position=2000, code=13, phase=0, midamble=2, quadrants=[2], accum=3),
    ]
    return listed


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    (CASES / "GENERATED").write_text("Every file in this folder is written by model/gen_cases.py. Run it again "
                                     "instead of editing them.\n")
    wanted = set(sys.argv[1:])
    total = 0
    for case in cases():
        if wanted and case.name not in wanted:
            continue
        began = time.time()
        count, expect, found, captures = write_case(case, CASES)
        cycles = count * case.rate
        total += cycles
        print(f"{case.name:10s} samples {count:6d} cycles {cycles / 1e6:5.2f} M restarts {found.restarts} "
              f"TIMING {expect[0]:08x} PEAK_SCORE {expect[1]} ({time.time() - began:.1f} s)")
        for capture in captures:
            r = capture.registers
            print(f"{'':10s} capture {capture.number} MIDAMBLE {r['MIDAMBLE']:08x} MAIN_TAP {r['MAIN_TAP']:08x} "
                  f"DWPTS {r['DWPTS']:08x} PHASE {r['PHASE']:08x}")
    print(f"total {total / 1e6:.2f} M cycles")


if __name__ == "__main__":
    main()
