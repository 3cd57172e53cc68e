import sys
import tempfile
import traceback
from pathlib import Path

import numpy as np

import acq_model as model
import make_cases


# C/A CODE

def test_first_ten_chips():
    wrong = [prn for prn in range(1, 33) if model.first_ten_chips(prn) != model.FIRST_TEN_CHIPS[prn]]
    assert not wrong, f"first ten chips differ for PRN {wrong}"


def test_code_period():
    for prn in range(1, 33):
        chips = model.code_chips(prn, 2 * model.CODE_LENGTH)
        assert chips[model.CODE_LENGTH:] == chips[:model.CODE_LENGTH], f"PRN {prn} does not repeat"
        for divisor in (3, 11, 31, 33, 93, 341):
            assert chips[divisor:divisor + 600] != chips[:600], f"PRN {prn} repeats after {divisor}"


def test_code_sample():
    nominal = model.NOMINAL_NCO
    assert model.code_sample(4, 0, nominal) == 0
    assert model.code_sample(5, 0, nominal) == 1
    assert model.code_sample(4096, 0, nominal) == 0
    assert model.code_sample(0, 1, nominal) == 1022
    assert model.code_sample(32767, 2047, 0xFFFFFFFF) == 28
    n = np.arange(model.SAMPLES)
    assert (model.code_samples(5, 0x3FEFF3B3)[n % 997 == 0] ==
            [model.code_sample(int(k), 5, 0x3FEFF3B3) for k in n[n % 997 == 0]]).all()


# MATCHED FILTER

def direct_sums(nibbles, prn, offset, nco_word, sub_blocks):
    values = {0: 1, 1: 3, 2: -1, 3: -3}
    chips = model.code_chips(prn)
    sums = []
    for s in sub_blocks:
        total_i = 0
        total_q = 0
        for n in range(256 * s, 256 * s + 256):
            chip = ((n - 2 * offset) * nco_word // 2**32) % 1023
            code = -1 if chips[chip] else 1
            total_i += values[(int(nibbles[n]) >> 2) & 3] * code
            total_q += values[int(nibbles[n]) & 3] * code
        sums.append((total_i, total_q))
    return sums


def test_partial_sums():
    rng = np.random.default_rng(11)
    nibbles = rng.integers(0, 16, model.SAMPLES)
    i_values, q_values = model.decode_samples(nibbles)
    offsets = [2047, 0, 1, 9, 15]
    sub_blocks = [0, 1, 63, 64, 127]
    for nco_word in (model.NOMINAL_NCO, 0x3FEFF3B3):
        sum_i, sum_q = model.partial_sums(i_values, q_values, 7, offsets, nco_word)
        for lane, offset in enumerate(offsets):
            expected = direct_sums(nibbles, 7, offset, nco_word, sub_blocks)
            got = [(int(sum_i[lane][s]), int(sum_q[lane][s])) for s in sub_blocks]
            assert got == expected, f"lane {lane}, NCO {nco_word:08X}: {got} != {expected}"


def test_sample_encoding():
    i_values, q_values = model.decode_samples([0x0, 0x1, 0x6, 0xB, 0xF])
    assert list(i_values) == [1, 1, 3, -1, -3]
    assert list(q_values) == [1, 3, -1, -3, -3]
    assert list(model.encode_samples(i_values, q_values)) == [0x0, 0x1, 0x6, 0xB, 0xF]


# PASS SIGNATURE

def polynomial_remainder(value, polynomial):
    while value.bit_length() >= polynomial.bit_length():
        value ^= polynomial << (value.bit_length() - polynomial.bit_length())
    return value


def test_signature_placement():
    sum_i = np.zeros((16, 128), dtype=np.int64)
    sum_q = np.zeros((16, 128), dtype=np.int64)
    sum_i[6][0] = 0x123
    sum_q[1][0] = -1
    sum_i[9][0] = -2
    assert model.fold_word(model.group_word(sum_i, sum_q, 0, 0)) == 0x1230 ^ 0x0FFF0000
    assert model.fold_word(model.group_word(sum_i, sum_q, 0, 1)) == 0xE00000FF


def test_signature_tiny():
    sum_i = np.zeros((16, 128), dtype=np.int64)
    sum_q = np.zeros((16, 128), dtype=np.int64)
    assert model.pass_signature(sum_i, sum_q) == 0

    # One sum in the first group, followed by 255 steps of the register alone.
    sum_i[0][0] = 1
    polynomial = (1 << 32) | model.SIGNATURE_POLYNOMIAL
    assert model.pass_signature(sum_i, sum_q) == polynomial_remainder(0x1000 << 255, polynomial)


# PEAK LIST

def test_tie_rule():
    magnitudes = [5, 7, 5, 9, 7, 7, 1, 5, 5, 7, 9, 3]
    candidates = [model.Candidate(m, index, 0, 0) for index, m in enumerate(magnitudes)]
    peaks = model.peak_list(candidates)
    assert [entry.offset for entry in peaks] == [3, 10, 1, 4, 5, 9, 0, 2]

    short = model.peak_list(candidates[:3])
    assert [entry.offset for entry in short] == [1, 0, 2]
    assert model.result_words(short)[6:] == [0] * 10


def test_result_words():
    entry = model.Candidate(0x3FFFF, 2047, 127, 1)
    assert model.result_mag_word(entry) == 0x8003FFFF
    assert model.result_cell_word(entry) == 0x017F07FF
    entry = model.Candidate(14977, 347, 10, 0)
    assert model.result_words([entry])[:2] == [0x80003A81, 0x000A015B]


# TEST CASES

def test_cases_current():
    for lanes in make_cases.LANE_COUNTS:
        with tempfile.TemporaryDirectory() as folder:
            make_cases.write_cases(Path(folder), lanes)
            written = make_cases.case_folder(lanes, Path(folder))
            fresh = sorted(written.glob("*/*.hex"))
            assert fresh, f"no cases written at {lanes} lanes"
            for path in fresh:
                committed = make_cases.case_folder(lanes) / path.relative_to(written)
                assert committed.exists(), f"{committed} is missing"
                assert committed.read_bytes() == path.read_bytes(), f"{committed} differs from make_cases.py"


def test_lane_offsets():
    assert model.lane_offsets(2040, 1, 16) == list(range(2056, 2072))
    assert make_cases.window_lead(8) == 16
    assert make_cases.window_lead(16) == 40


def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
