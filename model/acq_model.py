from functools import lru_cache
from typing import NamedTuple

import numpy as np

from fft import fft128, magnitude

LANES = 8
SAMPLES = 32768
SUB_BLOCKS = 128
SUB_BLOCK_SAMPLES = 256
OFFSETS = 2048
CODE_LENGTH = 1023
NOMINAL_NCO = 0x3FF00000
LIST_LENGTH = 8
SIGNATURE_POLYNOMIAL = 0x04C11DB7

# G2 phase selector taps and first ten chips (octal) per PRN, typed from IS-GPS-200, Navstar GPS Space
# Segment/Navigation User Segment Interfaces, section 3.3.2.3 (C/A-code generation), table 3-Ia (code
# phase assignments).
G2_TAPS = {
    1: (2, 6), 2: (3, 7), 3: (4, 8), 4: (5, 9), 5: (1, 9), 6: (2, 10), 7: (1, 8), 8: (2, 9),
    9: (3, 10), 10: (2, 3), 11: (3, 4), 12: (5, 6), 13: (6, 7), 14: (7, 8), 15: (8, 9), 16: (9, 10),
    17: (1, 4), 18: (2, 5), 19: (3, 6), 20: (4, 7), 21: (5, 8), 22: (6, 9), 23: (1, 3), 24: (4, 6),
    25: (5, 7), 26: (6, 8), 27: (7, 9), 28: (8, 10), 29: (1, 6), 30: (2, 7), 31: (3, 8), 32: (4, 9),
}

FIRST_TEN_CHIPS = {
    1: 0o1440, 2: 0o1620, 3: 0o1710, 4: 0o1744, 5: 0o1133, 6: 0o1455, 7: 0o1131, 8: 0o1454,
    9: 0o1626, 10: 0o1504, 11: 0o1642, 12: 0o1750, 13: 0o1764, 14: 0o1772, 15: 0o1775, 16: 0o1776,
    17: 0o1156, 18: 0o1467, 19: 0o1633, 20: 0o1715, 21: 0o1746, 22: 0o1763, 23: 0o1063, 24: 0o1706,
    25: 0o1743, 26: 0o1761, 27: 0o1770, 28: 0o1774, 29: 0o1127, 30: 0o1453, 31: 0o1625, 32: 0o1712,
}

SAMPLE_VALUES = np.array([1, 3, -1, -3], dtype=np.int64)


class Candidate(NamedTuple):
    magnitude: int
    offset: int
    bin: int
    flip: int


class SearchResult(NamedTuple):
    signatures: list
    peaks: list


# C/A CODE

def code_chips(prn, length=CODE_LENGTH):
    """Chips 0 to length - 1 of the PRN's C/A code, as 0 and 1."""
    first_tap, second_tap = G2_TAPS[prn]
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(length):
        chips.append(g1[9] ^ g2[first_tap - 1] ^ g2[second_tap - 1])
        g1_feedback = g1[2] ^ g1[9]
        g2_feedback = g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


def first_ten_chips(prn):
    """The first ten chips as an integer, chip 0 in the most significant bit."""
    value = 0
    for chip in code_chips(prn, 10):
        value = (value << 1) | chip
    return value


@lru_cache(maxsize=None)
def code_signs(prn):
    """The code as +1 for chip value 0 and -1 for chip value 1."""
    return 1 - 2 * np.array(code_chips(prn), dtype=np.int64)


def code_sample(n, offset, nco_word):
    """Chip c(n, o) that meets snapshot sample n at code offset o."""
    return ((n - 2 * offset) * nco_word >> 32) % CODE_LENGTH


def code_samples(offset, nco_word):
    """c(n, o) for every sample of the snapshot."""
    n = np.arange(SAMPLES, dtype=np.int64)
    return ((n - 2 * offset) * nco_word >> 32) % CODE_LENGTH


# SAMPLES

def decode_samples(nibbles):
    """I and Q values from {i[1:0], q[1:0]} sample nibbles."""
    nibbles = np.asarray(nibbles, dtype=np.int64)
    return SAMPLE_VALUES[(nibbles >> 2) & 3], SAMPLE_VALUES[nibbles & 3]


def encode_samples(i_values, q_values):
    """Sample nibbles from I and Q values of +/-1 and +/-3."""
    def bits(values):
        values = np.asarray(values, dtype=np.int64)
        return (values < 0).astype(np.int64) * 2 + (np.abs(values) == 3).astype(np.int64)
    return bits(i_values) * 4 + bits(q_values)


# MATCHED FILTER

def lane_offsets(first_offset, pass_index, lanes=LANES):
    # Unwrapped: the code delay of a lane keeps growing past offset 2047, and only the reported offset wraps.
    return [first_offset + lanes * pass_index + k for k in range(lanes)]


def partial_sums(i_values, q_values, prn, offsets, nco_word=NOMINAL_NCO):
    """S_I and S_Q as arrays [lane][sub-block]."""
    signs = code_signs(prn)
    codes = np.stack([signs[code_samples(offset, nco_word)] for offset in offsets])
    shape = (len(offsets), SUB_BLOCKS, SUB_BLOCK_SAMPLES)
    sum_i = (codes * i_values).reshape(shape).sum(axis=2)
    sum_q = (codes * q_values).reshape(shape).sum(axis=2)
    return sum_i, sum_q


# PASS SIGNATURE

def group_word(sum_i, sum_q, sub_block, group):
    """192-bit write word D of one group of eight lanes."""
    word = 0
    for bank in range(4):
        low = 8 * group + bank
        high = low + 4
        bank_word = 0
        for value in (sum_i[high][sub_block], sum_q[high][sub_block],
                      sum_i[low][sub_block], sum_q[low][sub_block]):
            bank_word = (bank_word << 12) | (int(value) & 0xFFF)
        word |= bank_word << (48 * bank)
    return word


def fold_word(word):
    """XOR of the six 32-bit slices of a 192-bit word."""
    folded = 0
    for slice_index in range(6):
        folded ^= (word >> (32 * slice_index)) & 0xFFFFFFFF
    return folded


def signature_step(signature, folded):
    feedback = SIGNATURE_POLYNOMIAL if signature & 0x80000000 else 0
    return ((signature << 1) & 0xFFFFFFFF) ^ feedback ^ folded


def pass_signature(sum_i, sum_q):
    groups = len(sum_i) // 8
    signature = 0
    for sub_block in range(SUB_BLOCKS):
        for group in range(groups):
            signature = signature_step(signature, fold_word(group_word(sum_i, sum_q, sub_block, group)))
    return signature


# DOPPLER TRANSFORM AND PEAK LIST

def pass_candidates(sum_i, sum_q, offsets):
    """Candidates of one pass in arrival order."""
    candidates = []
    for lane, offset in enumerate(offsets):
        re = [int(value) for value in sum_i[lane]]
        im = [int(value) for value in sum_q[lane]]
        for flip in (0, 1):
            for doppler_bin, out_re, out_im in fft128(re, im, flip == 1):
                candidates.append(Candidate(magnitude(out_re, out_im), offset % OFFSETS, doppler_bin, flip))
    return candidates


def insert_candidate(peaks, candidate):
    """Insert below every entry of equal or greater magnitude, keeping the eight strongest."""
    position = len(peaks)
    while position > 0 and peaks[position - 1].magnitude < candidate.magnitude:
        position -= 1
    if position < LIST_LENGTH:
        peaks.insert(position, candidate)
        del peaks[LIST_LENGTH:]
    return peaks


def peak_list(candidates):
    peaks = []
    for candidate in candidates:
        insert_candidate(peaks, candidate)
    return peaks


# SEARCH

def search(i_values, q_values, prn, first_offset, passes, nco_word=NOMINAL_NCO, lanes=LANES):
    """Pass signatures and the result list of one search."""
    signatures = []
    peaks = []
    for pass_index in range(passes):
        offsets = lane_offsets(first_offset, pass_index, lanes)
        sum_i, sum_q = partial_sums(i_values, q_values, prn, offsets, nco_word)
        signatures.append(pass_signature(sum_i, sum_q))
        for candidate in pass_candidates(sum_i, sum_q, offsets):
            insert_candidate(peaks, candidate)
    return SearchResult(signatures, peaks)


# RESULT REGISTERS

def result_mag_word(entry):
    if entry is None:
        return 0
    return (1 << 31) | (entry.magnitude & 0x3FFFF)


def result_cell_word(entry):
    if entry is None:
        return 0
    return (entry.flip << 24) | ((entry.bin & 0x7F) << 16) | (entry.offset & 0x7FF)


def result_words(peaks):
    """RESULT_MAG 0, RESULT_CELL 0, ... RESULT_CELL 7."""
    words = []
    for index in range(LIST_LENGTH):
        entry = peaks[index] if index < len(peaks) else None
        words.append(result_mag_word(entry))
        words.append(result_cell_word(entry))
    return words
