import numpy as np
import pytest

import gen_cases
import olingo_model as model


def empty_window():
    return np.zeros((1, model.WINDOW, 2), dtype=np.int64), np.zeros((1, model.WINDOW, 2), dtype=np.int64)


# NUMBERS

def test_rotation_table():
    table = {0: (3, -5), 1: (-5, -3), 2: (-3, 5), 3: (5, 3)}
    for r, expected in table.items():
        assert tuple(int(x) for x in model.rotate(3, -5, r)) == expected
        product = (-1j) ** r * complex(3, -5)
        assert expected == (round(product.real), round(product.imag))


def test_segment_sum_by_hand():
    window_i, window_q = empty_window()
    window_i[0, 6, 0], window_q[0, 6, 0] = 3, 5
    window_i[0, 13, 0], window_q[0, 13, 0] = -2, 7
    window_i[0, 20, 0], window_q[0, 20, 0] = 10, -4
    seg_i, seg_q = model.segment_sums(window_i, window_q)

    # code 0 has bits 6 and 20 clear and bit 13 set
    assert (seg_i[0, 0, 0], seg_q[0, 0, 0]) == (-7, 10)
    assert (seg_i[0, 0, 1], seg_q[0, 0, 1]) == (-4, -10)
    assert not seg_i[0, 0, 2:].any() and not seg_q[0, 0, 2:].any()
    assert not seg_i[0, 1::2].any() and not seg_q[0, 1::2].any()
    assert model.pair_values(seg_i, seg_q)[0, 0] == 13 + 12


def test_segment_sums_match_complex_correlation():
    rng = np.random.default_rng(3)
    window_i = rng.integers(-128, 128, size=(5, model.WINDOW, 2))
    window_q = rng.integers(-128, 128, size=(5, model.WINDOW, 2))
    seg_i, seg_q = model.segment_sums(window_i, window_q)
    for c in (0, 17, 31):
        code = model.complex_code(model.CODE_BITS[c])
        for ph in (0, 1):
            terms = np.conj(code) * (window_i[:, :, ph] + 1j * window_q[:, :, ph])
            expected = terms.reshape(5, 4, 16).sum(axis=2)
            assert np.array_equal(seg_i[:, 2 * c + ph], expected.real.round())
            assert np.array_equal(seg_q[:, 2 * c + ph], expected.imag.round())


def test_midamble_taps_match_complex_correlation():
    rng = np.random.default_rng(4)
    chip_i = rng.integers(-128, 128, size=(model.CAPTURE, 2))
    chip_q = rng.integers(-128, 128, size=(model.CAPTURE, 2))
    bits = rng.integers(0, 2, size=(4, model.MIDAMBLE))
    tap_i, tap_q = model.midamble_taps(chip_i, chip_q, bits)
    x = chip_i[368:496] + 1j * chip_q[368:496]
    for k, tau, ph in [(0, 0, 0), (2, 5, 1), (3, 15, 0)]:
        code = model.complex_code(bits[k])
        expected = sum(x[i, ph] * np.conj(code[(i - tau) % 128]) for i in range(128))
        assert (tap_i[k, tau, ph], tap_q[k, tau, ph]) == (round(expected.real), round(expected.imag))


# SCORES

def test_score_saturates():
    assert model.accumulate(np.array([65500]), [100], first=False)[0] == 65535
    assert model.accumulate(np.array([65535]), [768], first=False)[0] == 65535
    assert model.accumulate(np.array([65000]), [7], first=True)[0] == 7

    scores = np.zeros(1, dtype=np.int64)
    for subframe in range(model.ACCUM_MAX):
        scores = model.accumulate(scores, [768], subframe == 0)
    assert scores[0] == 65280
    with pytest.raises(ValueError):
        model.search(model.ChipStream.from_samples(np.zeros((4, 2))), 86, 0)


# TIE RULES

def test_lowest_pair_wins_a_tie():
    values = np.zeros((1, model.PAIRS), dtype=np.int64)
    values[0, [9, 40]] = 500
    best, value = model.best_pairs(values)
    assert (best[0], value[0]) == (9, 500 >> 4)


def test_lowest_position_wins_a_tie():
    scores = np.zeros(model.SUBFRAME, dtype=np.int64)
    scores[[700, 3000]] = 90
    codes = np.arange(model.SUBFRAME) % 32
    phases = np.arange(model.SUBFRAME) % 2
    assert model.peak(scores, codes, phases) == (90, 700, 700 % 32, 0)


def test_peak_keeps_its_start_without_a_score():
    codes = np.full(model.SUBFRAME, 5)
    phases = np.ones(model.SUBFRAME, dtype=np.int64)
    assert model.peak(np.zeros(model.SUBFRAME, dtype=np.int64), codes, phases) == (0, 0, 0, 0)


def test_midamble_candidate_order():
    magnitudes = np.zeros((4, model.SHIFTS, 2), dtype=np.int64)
    magnitudes[1, 7, 1] = 900
    magnitudes[1, 7, 0] = 900
    magnitudes[3, 0, 0] = 900
    assert model.best_tap(magnitudes) == (1, 7, 0, 900)


# PHASE

def test_quadrant_counts_zero_as_positive():
    assert model.quadrant((0, 0), (0, 0)) == 0
    assert model.quadrant((-5, 0), (1, 0)) == 1
    assert model.quadrant((0, -5), (1, 0)) == 3
    assert model.quadrant((-5, -5), (1, 0)) == 2
    assert model.quadrant((3, 4), (0, 1)) == 3


def test_multiframe_after_four_quadrants():
    history = model.PhaseHistory()
    registers = []
    for value in (3,) + model.S1:
        history.add(value)
        registers.append(history.register)
    assert [word >> 16 & 1 for word in registers] == [0, 0, 0, 0, 1]
    assert registers[-1] == (1 | 2 << 2 | 0 << 4 | 1 << 6 | 4 << 8 | 1 << 16)
    history.clear()
    assert history.register == 0


# CAPTURE

def test_capture_window_wraps():
    assert model.capture_start(959) == 0
    assert model.capture_start(958) == 6399
    assert model.capture_start(0) == 5441
    assert model.capture_indices(6335)[-1] == 6399
    assert list(model.capture_indices(6336)[-2:]) == [6399, 0]
    wrapping = [p for p in range(model.SUBFRAME) if model.capture_indices(p)[-1] < model.capture_start(p)]
    assert len(wrapping) == 1023


def test_capture_follows_the_window_start():
    chips = 2 * model.SUBFRAME + 1100
    ramp = np.arange(4 * chips).reshape(-1, 2) % 256 - 128
    stream = model.ChipStream.from_samples(ramp)
    found = model.Search(True, 0, 100, 0, 3, 1, model.SUBFRAME - 1)
    bits = np.zeros((4, model.MIDAMBLE), dtype=np.int64)
    capture = model.track(stream, found, bits, 1)[0]
    start = model.SUBFRAME + 5441
    assert capture.start_chip == start and capture.sram == 0
    assert np.array_equal(capture.chip_i, stream.chip_i[start:start + model.CAPTURE])
    word = capture.words[0]
    chip = [int(x) & 0xFF for x in (stream.chip_i[start, 0], stream.chip_q[start, 0],
                                    stream.chip_i[start, 1], stream.chip_q[start, 1])]
    assert word & 0xFFFFFFFF == chip[0] | chip[1] << 8 | chip[2] << 16 | chip[3] << 24


def test_register_packing():
    found = model.Search(True, 0, 300, 6399, 31, 1, 0)
    assert found.timing == 0x011F18FF
    assert model.to_unsigned(-2, 16) == 0xFFFE


# STROBE AND ID

def test_strobe_lasts_two_cycles():
    detections = [0, 1, 0, 0, 0, 0, 1, 0, 0, 0]
    assert model.strobe(detections) == [0, 0, 1, 1, 0, 0, 0, 1, 1, 0]


def test_aclk_samples_each_strobe_once():
    for first in range(4, 8):
        detections = [0] * 16
        detections[first] = 1
        levels = model.strobe(detections)
        assert sum(levels[0::2]) == 1 and sum(levels[1::2]) == 1


def test_core_reset_cuts_the_second_cycle():
    assert model.strobe([0, 1, 0, 0, 0], reset={3}) == [0, 0, 1, 0, 0]
    assert model.strobe([0, 1, 0, 0, 0], reset={2}) == [0, 0, 0, 0, 0]


def test_test_mode_gives_one_cycle():
    assert model.strobe([0, 1, 0, 0, 0], test_mode=set(range(5))) == [0, 0, 1, 0, 0]
    assert model.strobe([0, 1, 0, 0, 0], test_mode={2}) == [0, 0, 1, 0, 0]


def test_id_holds_the_revisions():
    # byte 1 is the base-layer revision, byte 0 the metal revision; the strobe is two cycles wide from 0x0101
    assert model.ID == 0x4F4C0300
    assert (model.ID >> 8) & 0xFF == 3
    assert model.ID & 0xFF == 0
    assert model.ID & 0xFFFF >= 0x0101


# GENERATED CASES

def test_generated_case_detects_at_its_position(tmp_path):
    case = next(case for case in gen_cases.cases() if case.name == "wrap_6399")
    count, expect, found, captures = gen_cases.write_case(case, tmp_path)
    assert found.detected and found.position == case.position == expect[0] & 0x1FFF
    assert (found.code, found.phase) == (case.code, case.phase)
    assert captures[0].midamble == case.midamble and captures[0].shift == 0
    lines = (tmp_path / "wrap_6399.samples.hex").read_text().split()
    assert len(lines) == count and all(len(line) == 4 for line in lines)


def test_every_case_is_written():
    names = sorted(path.name.split(".")[0] for path in gen_cases.CASES.glob("*.config.hex"))
    assert names == sorted(case.name for case in gen_cases.cases())
    for name in names:
        assert (gen_cases.CASES / f"{name}.samples.hex").is_file()
        assert (gen_cases.CASES / f"{name}.expect.hex").is_file()


@pytest.mark.parametrize("name", [case.name for case in gen_cases.cases()])
def test_written_case_matches_the_model(name):
    config = gen_cases.read_hex(gen_cases.CASES / f"{name}.config.hex")
    words = gen_cases.read_hex(gen_cases.CASES / f"{name}.samples.hex")
    assert len(config) == 23 and len(words) == config[0]

    stream = model.ChipStream.from_samples(gen_cases.samples_from_words(words))
    found = model.search(stream, config[1], config[2])
    bits = gen_cases.mid_code_bits(config[5:21])
    captures = model.track(stream, found, bits, config[21], config[4] == 0) if found.detected else []
    assert found.restarts == config[22]
    assert gen_cases.expect_words(found, captures) == gen_cases.read_hex(gen_cases.CASES / f"{name}.expect.hex")
