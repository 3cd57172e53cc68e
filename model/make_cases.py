import math
import sys
from pathlib import Path

import numpy as np

import acq_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SAMPLE_RATE = 4.096e6
CHIP_RATE = 1.023e6
CARRIER_TO_CODE = 1540
QUANTIZER_THRESHOLD = 1.0
LANE_COUNTS = (8, 16)


def nco_word(code_doppler):
    """CODE_NCO word for the nominal chip rate plus a code Doppler in chips per second."""
    return round((CHIP_RATE + code_doppler) / SAMPLE_RATE * 2**32)


# SNAPSHOTS

def planted_signal(prn, offset, doppler, amplitude, phase, nco=model.NOMINAL_NCO, flip_at=None):
    """Complex baseband of one satellite whose code meets sample n at chip c(n, offset)."""
    n = np.arange(model.SAMPLES)
    code = model.code_signs(prn)[model.code_samples(offset, nco)].astype(float)
    if flip_at is not None:
        code[flip_at:] = -code[flip_at:]
    return amplitude * code * np.exp(1j * (2 * math.pi * doppler * n / SAMPLE_RATE + phase))


def quantize(signal, rng):
    """Two-bit sign and magnitude of signal plus unit Gaussian noise on I and Q."""
    noisy = signal + rng.normal(0.0, 1.0, model.SAMPLES) + 1j * rng.normal(0.0, 1.0, model.SAMPLES)

    def component(values):
        return np.where(values < 0, -1, 1) * np.where(np.abs(values) >= QUANTIZER_THRESHOLD, 3, 1)

    return component(noisy.real), component(noisy.imag)


def noisy_snapshot(seed, satellites):
    rng = np.random.default_rng(seed)
    signal = np.zeros(model.SAMPLES, dtype=complex)
    for satellite in satellites:
        signal += planted_signal(phase=rng.uniform(0, 2 * math.pi), **satellite)
    return quantize(signal, rng)


# FILES

def write_hex(path, values, digits, case):
    lines = [f"// case {case}, written by model/make_cases.py"]
    lines += [f"{value:0{digits}X}" for value in values]
    path.write_text("\n".join(lines) + "\n")


def write_case(cases, name, i_values, q_values, searches, lanes):
    """searches: list of (prn, first_offset, passes, nco_word)."""
    folder = cases / name
    folder.mkdir(parents=True, exist_ok=True)

    summaries = []
    search_words = []
    result_words = []
    signatures = []
    for prn, first_offset, passes, nco in searches:
        result = model.search(i_values, q_values, prn, first_offset, passes, nco, lanes)
        search_words += [prn, first_offset, passes, nco]
        result_words += model.result_words(result.peaks)
        signatures += result.signatures
        summary = f"{name}, {lanes} lanes: PRN {prn} from offset {first_offset}, {passes} passes, NCO {nco:08X}"
        for entry in result.peaks:
            summary += f"\n    M {entry.magnitude:6d}  offset {entry.offset:4d}  bin {entry.bin:3d}  flip {entry.flip}"
        summaries.append(summary)

    write_hex(folder / "samples.hex", model.encode_samples(i_values, q_values), 1, name)
    write_hex(folder / "searches.hex", search_words, 8, name)
    write_hex(folder / "results.hex", result_words, 8, name)
    write_hex(folder / "signatures.hex", signatures, 8, name)
    return summaries


# CASES

def workload(cases, lanes):
    # PRN 5 sits in the last lane of pass 2 of search 0, PRN 17 in lane 0 of pass 2 of search 1, whose
    # offsets wrap past 2047. PRN 17 has a code Doppler of -3 chip/s, matched by that search's NCO word.
    prn17_doppler = -4625.0
    prn17_nco = nco_word(prn17_doppler / CARRIER_TO_CODE)
    satellites = [
        dict(prn=5, offset=347, doppler=1250.0, amplitude=0.25),
        dict(prn=17, offset=4, doppler=prn17_doppler, amplitude=0.25, nco=prn17_nco),
        dict(prn=24, offset=1500, doppler=3500.0, amplitude=0.25),
    ]
    i_values, q_values = noisy_snapshot(1, satellites)
    searches = [
        (5, 347 - 2 * lanes - (lanes - 1), 4, model.NOMINAL_NCO),
        (17, 2048 + 4 - 2 * lanes, 4, prn17_nco),
    ]
    return write_case(cases, "workload", i_values, q_values, searches, lanes)


def block_samples(total):
    """256 samples of +/-1 and +/-3 that add up to an even total within +/-768."""
    steps = (total + 768) // 2
    levels = np.zeros(model.SUB_BLOCK_SAMPLES, dtype=np.int64)
    levels[:steps // 3] = 3
    if steps % 3:
        levels[steps // 3] = steps % 3
    return 2 * levels - 3


def tied_frame():
    """First-half sums of two tones at bins 3 and 20 whose magnitudes tie exactly.

    Rounding in the FFT breaks exact ties between tones, so small even perturbations are tried from
    fixed seeds until the two peaks are equal and above every other bin.
    """
    s = np.arange(model.SUB_BLOCKS // 2)
    tones = 300 * np.exp(2j * np.pi * 3 * s / 128) + 300 * np.exp(2j * np.pi * 20 * s / 128)
    base_re = 2 * np.round(tones.real / 2).astype(np.int64)
    base_im = 2 * np.round(tones.imag / 2).astype(np.int64)
    zeros = [0] * (model.SUB_BLOCKS // 2)
    for seed in range(1000):
        rng = np.random.default_rng(seed)
        re = [int(v) for v in base_re + 2 * rng.integers(-1, 2, len(s))] + zeros
        im = [int(v) for v in base_im + 2 * rng.integers(-1, 2, len(s))] + zeros
        ranked = sorted((model.magnitude(r, i), position, doppler_bin)
                        for position, (doppler_bin, r, i) in enumerate(model.fft128(re, im, False)))
        (third, _, _), (second, _, _), (first, _, _) = ranked[-3:]
        if first == second and third < first:
            return re, im
    raise RuntimeError("no tied frame found")


def ties(cases, lanes):
    # A zero NCO word keeps every lane on chip 0 (code -1) at every sample, so all lanes see the same
    # sums. The second half sums to zero, which makes the flip 1 transform equal to the flip 0 one, and
    # each transform has two tied peaks. The eight entries are then lanes 0 and 1, flip 0 before flip 1,
    # and within a transform the peak emitted first.
    sum_re, sum_im = tied_frame()
    i_values = np.concatenate([block_samples(-total) for total in sum_re])
    q_values = np.concatenate([block_samples(-total) for total in sum_im])
    return write_case(cases, "ties", i_values, q_values, [(9, 2046, 1, 0)], lanes)


def flip(cases, lanes):
    # PRN 12 carries a data-bit change at the snapshot midpoint, so its flip 1 cell is the strongest.
    satellites = [
        dict(prn=12, offset=1021, doppler=-2375.0, amplitude=0.25, flip_at=model.SAMPLES // 2),
        dict(prn=30, offset=200, doppler=500.0, amplitude=0.25),
    ]
    i_values, q_values = noisy_snapshot(3, satellites)
    return write_case(cases, "flip", i_values, q_values, [(12, 1024 - 2 * lanes, 2, model.NOMINAL_NCO)], lanes)


def seek(cases, lanes):
    # Odd first offsets and code rates well off nominal, so the code generator seeks start chips and
    # sample phases that the other cases leave out. The second search crosses offset 2047 and is queued
    # at several times near the end of the first one.
    prn7_doppler = 3.5
    prn30_doppler = -1.75
    satellites = [
        dict(prn=7, offset=1009, doppler=-1500.0, amplitude=0.25, nco=nco_word(prn7_doppler)),
        dict(prn=30, offset=2, doppler=2750.0, amplitude=0.25, nco=nco_word(prn30_doppler)),
    ]
    i_values, q_values = noisy_snapshot(5, satellites)
    searches = [
        (7, 1003, 1, nco_word(prn7_doppler)),
        (30, 2041, 3, nco_word(prn30_doppler)),
    ]
    return write_case(cases, "seek", i_values, q_values, searches, lanes)


def window_lead(lanes):
    """Samples from the first code sample of the window to lane 0's first sample of a pass."""
    groups = lanes // 8
    fill = (7 + 2 * (lanes - 1) + 8 * (groups - 1)) // 8 + 1
    return 8 * (fill - 1)


def farthest_seek(nco, lanes):
    """The first offset whose seek steps the generator to start chip 1,022."""
    for offset in range(model.OFFSETS):
        if model.code_sample(-window_lead(lanes), offset, nco) == model.CODE_LENGTH - 1:
            return offset
    raise RuntimeError(f"no offset seeks chip 1022 at NCO {nco:08X}")


def limits(cases, lanes):
    # The searches of the queue run. C (2 passes) starts from idle and B (4 passes) is queued one cycle
    # after the deadline, so each has a lead-in whose seek steps to chip 1,022. A covers all 2,048
    # offsets from offset 2047, the farthest code delay, and B is queued behind it at the deadline.
    # Every code rate is off nominal.
    nco_a = nco_word(1.5)
    nco_b = nco_word(-3.25)
    nco_c = nco_word(2.75)
    offset_b = farthest_seek(nco_b, lanes)
    offset_c = farthest_seek(nco_c, lanes)
    satellites = [
        dict(prn=21, offset=700, doppler=3125.0, amplitude=0.25, nco=nco_a),
        dict(prn=3, offset=offset_b + lanes + 3, doppler=-875.0, amplitude=0.25, nco=nco_b),
        dict(prn=28, offset=offset_c + 5, doppler=1750.0, amplitude=0.25, nco=nco_c),
    ]
    i_values, q_values = noisy_snapshot(7, satellites)
    search_b = (3, offset_b, 4, nco_b)
    searches = [
        (28, offset_c, 2, nco_c),
        search_b,
        (21, 2047, model.OFFSETS // lanes, nco_a),
        search_b,
    ]
    return write_case(cases, "limits", i_values, q_values, searches, lanes)


def case_folder(lanes, cases=CASES):
    """The 8-lane cases lie in the folder itself and those of another lane count in lanesN."""
    return cases if lanes == 8 else cases / f"lanes{lanes}"


def write_cases(cases=CASES, lanes=8):
    folder = case_folder(lanes, cases)
    return (workload(folder, lanes) + ties(folder, lanes) + flip(folder, lanes) + seek(folder, lanes)
            + limits(folder, lanes))


if __name__ == "__main__":
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    for lanes in LANE_COUNTS:
        print("\n".join(write_cases(folder, lanes)))
