from dataclasses import dataclass, field

import numpy as np

from syncdl_codes import codes

SUBFRAME = 6400
WINDOW = 64
SEGMENT = 16
SEGMENTS = 4
CODES = 32
PAIRS = 64
SCORE_MAX = 65535
ACCUM_MAX = 85
CAPTURE = 1024
TS0_TO_SYNC_END = 959
MIDAMBLE_OFFSET = 368
MIDAMBLE = 128
SHIFTS = 16
S1 = (1, 0, 2, 1)
S2 = (3, 2, 3, 0)
ID = 0x4F4C0300                                    # byte 1 is the base-layer revision, byte 0 the metal revision

CODE_BITS = np.array(codes(), dtype=np.int64)
CODE_SIGNS = 1 - 2 * CODE_BITS


# NUMBERS

def rotate(i, q, r):
    """(-j)^r * (i + jq), as the fixed wiring of the rotation table."""
    r = np.asarray(r) % 4
    i = np.asarray(i)
    q = np.asarray(q)
    out_i = np.select([r == 0, r == 1, r == 2], [i, q, -i], -q)
    out_q = np.select([r == 0, r == 1, r == 2], [q, -i, -q], i)
    return out_i, out_q


def magnitude(i, q):
    a = np.abs(i)
    b = np.abs(q)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def complex_code(bits):
    n = np.arange(len(bits))
    return (1j ** ((n + 1) % 4)) * (1 - 2 * np.asarray(bits))


def to_unsigned(value, width):
    return int(value) & ((1 << width) - 1)


# SAMPLE INPUT

def chips_from_samples(samples):
    """Pairs samples into chips, phase 0 first. Returns chip arrays (chips, phase) of I and Q."""
    samples = np.asarray(samples, dtype=np.int64)
    count = len(samples) // 2
    pairs = samples[:2 * count].reshape(count, 2, 2)
    return pairs[:, :, 0], pairs[:, :, 1]


@dataclass
class ChipStream:
    chip_i: np.ndarray
    chip_q: np.ndarray

    @classmethod
    def from_samples(cls, samples):
        return cls(*chips_from_samples(samples))

    def __len__(self):
        return len(self.chip_i)

    def window(self, chips):
        """Window of each global chip number in chips, shape (positions, 64, 2). The core reset clears the
        window, so chips before the first one read as zero."""
        chips = np.asarray(chips, dtype=np.int64)
        if chips.max() >= len(self):
            raise ValueError(f"chip {chips.max()} is past the end of the stream")
        index = chips[:, None] - (WINDOW - 1) + np.arange(WINDOW)
        inside = (index >= 0)[:, :, None]
        safe = np.clip(index, 0, len(self) - 1)
        return np.where(inside, self.chip_i[safe], 0), np.where(inside, self.chip_q[safe], 0)


# SWEEP AND COMBINER

def segment_sums(window_i, window_q):
    """seg(t, k) for every pair and segment, shape (positions, 64, 4) for I and Q."""
    rotation = (np.arange(WINDOW) + 1) % 4
    y_i, y_q = rotate(window_i, window_q, rotation[None, :, None])
    y_i = y_i.reshape(-1, SEGMENTS, SEGMENT, 2)
    y_q = y_q.reshape(-1, SEGMENTS, SEGMENT, 2)
    signs = CODE_SIGNS.reshape(CODES, SEGMENTS, SEGMENT)
    seg_i = np.einsum("pksh,cks->pchk", y_i, signs).reshape(-1, PAIRS, SEGMENTS)
    seg_q = np.einsum("pksh,cks->pchk", y_q, signs).reshape(-1, PAIRS, SEGMENTS)
    return seg_i, seg_q


def pair_values(seg_i, seg_q):
    return magnitude(seg_i, seg_q).sum(axis=-1)


def best_pairs(values):
    """Best pair of each position: a later pair wins only if strictly larger."""
    best = np.argmax(values, axis=-1)
    value = np.take_along_axis(values, best[..., None], axis=-1)[..., 0]
    return best, value >> 4


def sweep(stream, chips):
    seg_i, seg_q = segment_sums(*stream.window(chips))
    best, value = best_pairs(pair_values(seg_i, seg_q))
    return value, best >> 1, best & 1


def dwpts_sum(stream, chip, pair):
    seg_i, seg_q = segment_sums(*stream.window([chip]))
    return int(seg_i[0, pair].sum()), int(seg_q[0, pair].sum())


# SCORES AND DECISION

def accumulate(scores, values, first):
    values = np.asarray(values, dtype=np.int64)
    if first:
        return values.copy()
    return np.minimum(scores + values, SCORE_MAX)


def peak(scores, codes_of_position, phases_of_position):
    """Peak tracker: starts at (0, 0, 0, 0) and takes only a strictly larger score, lowest index first."""
    position = int(np.argmax(scores))
    if scores[position] <= 0:
        return 0, 0, 0, 0
    return int(scores[position]), position, int(codes_of_position[position]), int(phases_of_position[position])


@dataclass
class Search:
    detected: bool
    restarts: int
    score: int = 0
    position: int = 0
    code: int = 0
    phase: int = 0
    end_chip: int = -1
    scores: np.ndarray = None

    @property
    def pair(self):
        return 2 * self.code + self.phase

    @property
    def timing(self):
        return self.position | self.code << 16 | self.phase << 24

    @property
    def peak_score(self):
        return self.score


def search(stream, accum, threshold):
    """Runs decisions until one detects or the stream ends. Without a detection, score is the last peak."""
    if not 1 <= accum <= ACCUM_MAX:
        raise ValueError(f"ACCUM {accum} outside 1 to {ACCUM_MAX}")
    restarts = 0
    start = 0
    last_peak = 0
    while True:
        scores = np.zeros(SUBFRAME, dtype=np.int64)
        for subframe in range(accum):
            first = start + subframe * SUBFRAME
            if first + SUBFRAME > len(stream):
                return Search(False, restarts, last_peak)
            value, code, phase = sweep(stream, np.arange(first, first + SUBFRAME))
            scores = accumulate(scores, value, subframe == 0)
        score, position, best_code, best_phase = peak(scores, code, phase)
        end = start + accum * SUBFRAME - 1
        if score >= threshold:
            return Search(True, restarts, score, position, best_code, best_phase, end, scores)
        restarts += 1
        last_peak = score
        start = end + 1


# CAPTURE

def capture_start(position):
    return (position - TS0_TO_SYNC_END) % SUBFRAME


def capture_indices(position):
    return (capture_start(position) + np.arange(CAPTURE)) % SUBFRAME


def capture_words(chip_i, chip_q):
    """SRAM words of one capture: chip i in word i >> 1, {q1, i1, q0, i0} in bits 31..0 for even i."""
    lanes = np.stack([chip_i[:, 0], chip_q[:, 0], chip_i[:, 1], chip_q[:, 1]], axis=1) & 0xFF
    chip_words = (lanes << np.array([0, 8, 16, 24])).sum(axis=1)
    return [int(chip_words[2 * w]) | int(chip_words[2 * w + 1]) << 32 for w in range(CAPTURE // 2)]


# STROBE

def strobe(detections, test_mode=(), reset=()):
    """subframe_strobe in each clk cycle, from the detected chip in each cycle. The strobe flop takes the detection
    or the hold register, which holds the previous cycle's detection, so each detection gives two cycles. A core
    reset in a cycle clears both flops, and test mode holds the hold register clear."""
    hold = level = 0
    levels = []
    for cycle, detected in enumerate(detections):
        if cycle in reset:
            hold = level = 0
        if cycle in test_mode:
            hold = 0
        levels.append(level)
        level, hold = int(detected) | hold, int(detected)
    return levels


# MIDAMBLE

def midamble_taps(chip_i, chip_q, midamble_bits):
    """tap(k, tau, ph) over the capture's offsets 368..495, shape (4, 16, 2) for I and Q."""
    bits = np.asarray(midamble_bits, dtype=np.int64)
    x_i = chip_i[MIDAMBLE_OFFSET:MIDAMBLE_OFFSET + MIDAMBLE]
    x_q = chip_q[MIDAMBLE_OFFSET:MIDAMBLE_OFFSET + MIDAMBLE]
    tap_i = np.zeros((len(bits), SHIFTS, 2), dtype=np.int64)
    tap_q = np.zeros((len(bits), SHIFTS, 2), dtype=np.int64)
    for tau in range(SHIFTS):
        n = (np.arange(MIDAMBLE) - tau) % MIDAMBLE
        y_i, y_q = rotate(x_i, x_q, ((n + 1) % 4)[:, None])
        signs = 1 - 2 * bits[:, n]
        tap_i[:, tau, :] = signs @ y_i
        tap_q[:, tau, :] = signs @ y_q
    return tap_i, tap_q


def best_tap(magnitudes):
    """Candidates in the order k, tau, ph; a later one wins only if strictly larger."""
    flat = int(np.argmax(magnitudes.reshape(-1)))
    k, tau, ph = np.unravel_index(flat, magnitudes.shape)
    return int(k), int(tau), int(ph), int(magnitudes[k, tau, ph])


# PHASE

def quadrant(d, h):
    real = d[0] * h[0] + d[1] * h[1]
    imag = d[1] * h[0] - d[0] * h[1]
    if real >= 0:
        return 0 if imag >= 0 else 3
    return 1 if imag >= 0 else 2


@dataclass
class PhaseHistory:
    quadrants: list = field(default_factory=list)

    def add(self, value):
        self.quadrants = (self.quadrants + [value])[-4:]

    def clear(self):
        self.quadrants = []

    @property
    def s1(self):
        return tuple(self.quadrants) == S1

    @property
    def s2(self):
        return tuple(self.quadrants) == S2

    @property
    def register(self):
        word = 0
        for age, value in enumerate(reversed(self.quadrants)):
            word |= value << (2 * age)
        return word | len(self.quadrants) << 8 | int(self.s1) << 16 | int(self.s2) << 17


# TRACKING

@dataclass
class Capture:
    number: int
    start_chip: int
    chip_i: np.ndarray
    chip_q: np.ndarray
    ran: bool = False
    midamble: int = 0
    shift: int = 0
    tap_phase: int = 0
    tap_magnitude: int = 0
    main_tap: tuple = (0, 0)
    dwpts: tuple = (0, 0)
    quadrant: int = 0
    registers: dict = None

    @property
    def sram(self):
        return self.number % 2

    @property
    def words(self):
        return capture_words(self.chip_i, self.chip_q)


def track(stream, found, midamble_bits, count, loaded=True):
    """Captures 0 .. count-1 after a detection. loaded is one flag for all captures or a list per capture."""
    flags = [loaded] * count if isinstance(loaded, bool) else list(loaded)
    first = found.end_chip + 1 + capture_start(found.position)
    history = PhaseHistory()
    registers = {"MIDAMBLE": 0, "MAIN_TAP": 0, "DWPTS": 0}
    captures = []
    for number in range(count):
        start = first + number * SUBFRAME
        # The last chip is written when the next one enters the window.
        if start + CAPTURE + 1 > len(stream):
            raise ValueError(f"stream ends before capture {number} is written")
        capture = Capture(number, start, stream.chip_i[start:start + CAPTURE], stream.chip_q[start:start + CAPTURE])
        if flags[number]:
            tap_i, tap_q = midamble_taps(capture.chip_i, capture.chip_q, midamble_bits)
            k, tau, ph, mag = best_tap(magnitude(tap_i, tap_q))
            h = (int(tap_i[k, 0, found.phase]), int(tap_q[k, 0, found.phase]))
            d = dwpts_sum(stream, start + TS0_TO_SYNC_END, found.pair)
            capture.ran = True
            capture.midamble, capture.shift, capture.tap_phase, capture.tap_magnitude = k, tau, ph, mag
            capture.main_tap, capture.dwpts = h, d
            capture.quadrant = quadrant(d, h)
            history.add(capture.quadrant)
            registers["MIDAMBLE"] = k | tau << 8 | ph << 12 | mag << 16
            registers["MAIN_TAP"] = to_unsigned(h[0], 16) | to_unsigned(h[1], 16) << 16
            registers["DWPTS"] = to_unsigned(d[0], 16) | to_unsigned(d[1], 16) << 16
        else:
            history.clear()
        capture.registers = dict(registers, PHASE=history.register)
        captures.append(capture)
    return captures


def run(samples, accum, threshold, midamble_bits, count, loaded=True):
    stream = ChipStream.from_samples(samples)
    found = search(stream, accum, threshold)
    captures = track(stream, found, midamble_bits, count, loaded) if found.detected and count else []
    return found, captures
