#!/usr/bin/env python3
"""Write the testbench vectors in tests/cases/ from the reference model."""

import argparse
import filecmp
import math
import os
import sys
import tempfile

import numpy as np

import walnut_model as wm

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
FILES = ("settings.hex", "wgt.hex", "smp.hex", "llr.hex")

# seed, modulation, PRBs per group, subcarriers and symbols per slot, SNR in dB
REALISTIC = {
    "qpsk": (101, 0, 16, 196, 2, 2.0),
    "qam16": (102, 1, 1, 36, 3, 10.0),
    "qam64": (103, 2, 2, 51, 3, 16.0),
    "qam256": (104, 3, 3, 75, 2, 22.0),
}


def draw_group(rng, noise_power, gain):
    """Channel of one group and its weights, redrawn while a weight is out of range."""
    while True:
        h = (rng.standard_normal((8, 4)) + 1j * rng.standard_normal((8, 4))) / math.sqrt(2)
        gram_inverse = np.linalg.inv(h.conj().T @ h + noise_power * np.eye(4))
        w = gram_inverse @ h.conj().T
        if np.abs(np.concatenate([w.real, w.imag])).max() / gain < 4 - 2 ** -13:
            return h, wm.quantize(w / gain, 13), noise_power * gram_inverse.diagonal().real


def channel_slot(rng, modulation, noise_power, noise_var, group_size, subcarriers, symbols):
    """Sets and samples of one slot over random channels, one channel per group."""
    gain = wm.sample_scale(noise_power)
    groups = wm.group_index(subcarriers - 1, group_size) + 1
    channels = [draw_group(rng, noise_power, gain) for _ in range(groups)]
    sets = {group: (wm.dterms_for(noise_var, mse), weight) for group, (_, weight, mse) in enumerate(channels)}

    sample_symbols = []
    for _ in range(symbols):
        samples = np.zeros((subcarriers, 8, 2), dtype=np.int64)
        for subcarrier in range(subcarriers):
            h = channels[wm.group_index(subcarrier, group_size)][0]
            bits = rng.integers(0, 2, (4, wm.BITS_PER_SYMBOL[modulation]))
            noise = rng.standard_normal((8, 2)) @ np.array([1, 1j]) * math.sqrt(noise_power / 2)
            samples[subcarrier] = wm.quantize(gain * (h @ wm.qam_symbols(bits, modulation) + noise), 15)
        sample_symbols.append(samples)
    return sets, sample_symbols


def full_scale(rng, shape):
    return rng.integers(-32768, 32768, shape, dtype=np.int64)


def realistic_case(name):
    seed, modulation, group_size, subcarriers, symbols, snr_db = REALISTIC[name]
    rng = np.random.default_rng(seed)
    noise_power = 10 ** (-snr_db / 10)
    noise_var = wm.noise_var_for(wm.sample_scale(noise_power) ** 2 * noise_power)
    slots = []
    for slot in range(2):
        sets, samples = channel_slot(rng, modulation, noise_power, noise_var, group_size, subcarriers, symbols)
        slots.append((slot, sets, samples))
    return wm.Settings(noise_var, group_size - 1, modulation), slots


def first_dterm(noise_var, modulation, condition, candidates):
    return next(d for d in candidates if condition(wm.sinr_entry(noise_var, d, modulation)[0]))


def saturate_case():
    rng = np.random.default_rng(105)
    modulation = 3
    noise_var = 0x4000
    settings = wm.Settings(noise_var, 0, modulation)

    # d terms at the edges of the scale code, with sigma2 = 0x4000 every d >= 0x4000 is MSE >= 1
    below = range(0x3FFF, 0, -1)
    above = range(1, 0x4000)
    exponent_top = first_dterm(noise_var, modulation, lambda scale: scale != 0xFF, above)
    exponent_bottom = first_dterm(noise_var, modulation, lambda scale: scale != 0x00, below)
    scale_zero = first_dterm(noise_var, modulation, lambda scale: scale == 0x00, range(exponent_bottom, 0x4000))
    edges = [
        [0, 0, 0, 0],                                                   # MSE 0
        [0x4000, 0xFFFF, 0x8000, 0x4001],                               # MSE 1 and above
        [0x3FFF, 0x3000, 0x2000, 0x1FFF],                               # corr saturated
        [exponent_top - 1, exponent_top, exponent_bottom, scale_zero],  # exponent ends
    ]

    slots = []
    for slot in range(2):
        sets, samples = channel_slot(rng, modulation, 10 ** -2.0, noise_var, 1, 60, 2)
        if slot == 0:
            for group, dterms in enumerate(edges, start=1):
                sets[group] = (np.array(dterms), sets[group][1])
        else:
            # full-scale weights and samples so that y and yc saturate, with corr up to 255
            for group, dterms in ((0, [1, 0x100, 0x1000, 0x2000]), (1, [0x2000, 0x3FF0, 0x3000, 0x10])):
                sets[group] = (np.array(dterms), full_scale(rng, (4, 8, 2)))
                for symbol in samples:
                    symbol[12 * group:12 * group + 12] = full_scale(rng, (12, 8, 2))
        slots.append((slot, sets, samples))
    return settings, slots


def virus_case():
    rng = np.random.default_rng(106)
    modulation = 3
    settings = wm.Settings(int(rng.integers(0x1001, 0x2001)), 0, modulation)
    slots = []
    for slot in range(4):
        sets = {group: (rng.integers(1, 0x8000, 4), full_scale(rng, (4, 8, 2))) for group in range(7)}
        slots.append((slot, sets, [full_scale(rng, (75, 8, 2)) for _ in range(2)]))
    return settings, slots


def case_streams(settings, slots, order_rng):
    weight_beats = []
    sample_beats = []
    llr_beats = []
    for slot, sets, symbols in slots:
        for position, group in enumerate(order_rng.permutation(sorted(sets))):
            dterms, weight = sets[group]
            weight_beats += wm.weight_set_beats(int(group), slot, position == 0, dterms, weight)

        for index, samples in enumerate(symbols):
            for subcarrier, sample in enumerate(samples):
                last = index == len(symbols) - 1 and subcarrier == len(samples) - 1
                sample_beats += wm.sample_re_beats(sample, slot, subcarrier == 0, subcarrier == 0 and index == 0, last)

        llr_beats += wm.pack_llr_beats(wm.slot_llr_bytes(settings, sets, symbols))

    # the stream-level model must read the same LLRs back from the beats
    streamed, counts = wm.model_streams(settings, weight_beats, sample_beats)
    if streamed != llr_beats or any(counts.values()):
        raise RuntimeError("stream model disagrees with the slot model")
    return weight_beats, sample_beats, llr_beats


def write_case(directory, settings, slots, seed):
    weight_beats, sample_beats, llr_beats = case_streams(settings, slots, np.random.default_rng(seed))
    os.makedirs(directory, exist_ok=True)
    counts = [settings.noise_var, settings.group_size_m1, settings.modulation,
              len(weight_beats), len(sample_beats), len(llr_beats)]
    wm.write_hex(os.path.join(directory, "settings.hex"), counts, 8)
    wm.write_hex(os.path.join(directory, "wgt.hex"), wm.wide_lines(weight_beats), 33)
    wm.write_hex(os.path.join(directory, "smp.hex"), wm.sample_lines(sample_beats), 18)
    wm.write_hex(os.path.join(directory, "llr.hex"), wm.wide_lines(llr_beats), 33)
    return len(sample_beats) // 4


def generate(cases_dir, verbose):
    cases = {name: realistic_case(name) for name in REALISTIC}
    cases["saturate"] = saturate_case()
    cases["virus"] = virus_case()
    for seed, (name, (settings, slots)) in enumerate(sorted(cases.items()), start=200):
        res = write_case(os.path.join(cases_dir, name), settings, slots, seed)
        if verbose:
            print("%-9s %4d REs  noise_var 0x%04x  group size %2d" % (
                name, res, settings.noise_var, settings.group_size))
    return sorted(cases)


def check(cases_dir):
    with tempfile.TemporaryDirectory() as fresh:
        names = generate(fresh, False)
        differences = []
        committed = sorted(entry for entry in os.listdir(cases_dir)
                           if os.path.isdir(os.path.join(cases_dir, entry))) if os.path.isdir(cases_dir) else []
        differences += ["unexpected case %s" % name for name in committed if name not in names]
        for name in names:
            for file_name in FILES:
                path = os.path.join(cases_dir, name, file_name)
                if not os.path.exists(path):
                    differences.append("missing %s/%s" % (name, file_name))
                elif not filecmp.cmp(path, os.path.join(fresh, name, file_name), shallow=False):
                    differences.append("differs %s/%s" % (name, file_name))
    for difference in differences:
        print(difference)
    print("%s: %d cases, %s" % (cases_dir, len(names), "FAIL" if differences else "PASS"))
    return 1 if differences else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIR, help="cases folder (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="regenerate in a temporary folder and compare")
    args = parser.parse_args()
    if args.check:
        return check(args.out)
    generate(args.out, True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
