#!/usr/bin/env python3
"""Error of the fixed-point model against floating-point MMSE detection."""

import argparse
import math
import sys

import numpy as np

import walnut_model as wm

SNR_POINTS_DB = ((-5, 0, 5, 10), (5, 10, 15, 20), (10, 15, 20, 25), (15, 20, 25, 30))
CHANNELS = 150
RES_PER_CHANNEL = 24
SEED = 20240


def constellation(modulation):
    """Unit-power points of 3GPP TS 38.211 section 5.1 and their bits, column i is b(i)."""
    bits_per_symbol = wm.BITS_PER_SYMBOL[modulation]
    bits = (np.arange(1 << bits_per_symbol)[:, None] >> np.arange(bits_per_symbol)) & 1
    s = 1 - 2 * bits
    if modulation == 0:
        points = s[:, 0] + 1j * s[:, 1]
    elif modulation == 1:
        points = s[:, 0] * (2 - s[:, 2]) + 1j * s[:, 1] * (2 - s[:, 3])
    elif modulation == 2:
        points = s[:, 0] * (4 - s[:, 2] * (2 - s[:, 4])) + 1j * s[:, 1] * (4 - s[:, 3] * (2 - s[:, 5]))
    else:
        points = (s[:, 0] * (8 - s[:, 2] * (4 - s[:, 4] * (2 - s[:, 6])))
                  + 1j * s[:, 1] * (8 - s[:, 3] * (4 - s[:, 5] * (2 - s[:, 7]))))
    return points / math.sqrt(wm.NORM[modulation]), bits


def float_llrs(yc, sinr, modulation):
    """Max-log LLRs in output LSBs (0.25) over the whole constellation, yc (...), result (..., Qm)."""
    points, bits = constellation(modulation)
    distance = np.abs(yc[..., None] - points) ** 2
    llr = [distance[..., bits[:, i] == 1].min(axis=-1) - distance[..., bits[:, i] == 0].min(axis=-1)
           for i in range(bits.shape[1])]
    return 4 * sinr[..., None] * np.stack(llr, axis=-1)


def register_terms(noise_convention, gain, noise_power, mse, dterm):
    sample_noise = gain ** 2 * noise_power
    if noise_convention == "scaled":
        noise_var = wm.noise_var_for(sample_noise)
        return noise_var, wm.dterms_for(noise_var, mse)
    noise_var = int(round(sample_noise * 65536))
    dterms = np.clip(np.rint(dterm / gain ** 2 * 4096), 0, 0xFFFF).astype(np.int64)
    return noise_var, dterms


def sinr_limits(bounds, noise_var, dterm, mse, sinr, amplitude):
    """SINR error range in dB, widened by the steps of d, p >> 12, q and qs."""
    d_step = 0.5 / max(int(dterm), 1) / (1 - mse)
    e16 = max((noise_var * int(dterm)) >> 12, 1)
    low = 1 / (256 * sinr) + 1 / (1024 * amplitude * sinr) + d_step
    high = 1 / e16 / (1 - mse) + d_step
    return bounds[0] - 10 * math.log10(1 + low), bounds[1] + 10 * math.log10(1 + high)


def run_point(rng, modulation, snr_db, args):
    noise_power = 10 ** (-snr_db / 10)
    bits_per_symbol = wm.BITS_PER_SYMBOL[modulation]
    amplitude = 1 / math.sqrt(wm.NORM[modulation])
    gain = wm.sample_scale(noise_power)
    points, _ = constellation(modulation)
    stats = {"sinr": [], "sinr_error": [], "bias_error": [], "llr_error": [], "llr_float": [],
             "llr_limit": [], "hard_float": [], "hard_fixed": [], "clipped_layers": 0, "layers": 0,
             "redrawn": 0, "clipped_samples": 0, "sinr_failures": 0}

    for _ in range(CHANNELS):
        # channel, redrawn while a weight is out of the s16 Q13 range
        while True:
            h = (rng.standard_normal((8, 4)) + 1j * rng.standard_normal((8, 4))) / math.sqrt(2)
            gram_inverse = np.linalg.inv(h.conj().T @ h + noise_power * np.eye(4))
            w = gram_inverse @ h.conj().T
            if np.abs(np.concatenate([w.real, w.imag])).max() / gain < 4 - 2 ** -13:
                break
            stats["redrawn"] += 1
        dterm = gram_inverse.diagonal().real
        mse = noise_power * dterm

        symbols = points[rng.integers(0, len(points), (RES_PER_CHANNEL, 4))]
        noise = rng.standard_normal((RES_PER_CHANNEL, 8, 2)) @ np.array([1, 1j]) * math.sqrt(noise_power / 2)
        r = symbols @ h.T + noise

        # float reference
        y_float = r @ w.T
        sinr_float = (1 - mse) / mse
        llr_float = float_llrs(y_float / (1 - mse), np.broadcast_to(sinr_float, y_float.shape), modulation)

        # fixed point
        noise_var, dterms = register_terms(args.noise, gain, noise_power, mse, dterm)
        sample = wm.quantize(r * gain, 15)
        y = wm.combine(wm.quantize(w / gain, 13), sample)

        # REs with a clipped sample are left out, clipping is the front end's error
        unclipped = np.abs(sample).max(axis=(-1, -2)) < 32767
        stats["clipped_samples"] += int(np.sum(~unclipped))

        for layer in range(4):
            scale, corr = wm.sinr_entry(noise_var, dterms[layer], modulation)
            stats["layers"] += 1
            stats["sinr"].append(sinr_float[layer])
            if scale in (0x00, 0xFF) or corr == 0xFF or mse[layer] >= 1:
                stats["clipped_layers"] += 1
                continue

            sinr_fixed = wm.scale_value(scale) / (4 * amplitude)
            sinr_error = 10 * math.log10(sinr_fixed / sinr_float[layer])
            low, high = sinr_limits(args.sinr_bound, noise_var, dterms[layer], mse[layer], sinr_float[layer], amplitude)
            stats["sinr_error"].append(sinr_error)
            stats["sinr_failures"] += not low <= sinr_error <= high
            stats["bias_error"].append((1 + corr / 256) * (1 - mse[layer]) - 1)

            # LLR bound: rounding, the SINR range, and a step of corr on yc between adjacent levels
            llr_fixed = wm.layer_llrs(y[unclipped, layer], scale, corr, modulation, clamp=False)
            reference = llr_float[unclipped, layer]
            yc = np.abs(wm.bias_correct(y[unclipped, layer], corr))
            yc_bits = np.tile(yc, bits_per_symbol // 2)
            relative = max(1 - 10 ** (low / 10), 10 ** (high / 10) - 1)
            slope = 4 * wm.scale_value(scale) / 4096
            limit = args.llr_bound + relative * np.abs(reference) + slope * (yc_bits / 256 + 4)

            stats["llr_error"].append((llr_fixed - reference).ravel())
            stats["llr_float"].append(reference.ravel())
            stats["llr_limit"].append(limit.ravel())
            stats["hard_fixed"].append((np.clip(llr_fixed, -127, 127) < 0).ravel())
            stats["hard_float"].append((reference < 0).ravel())

    for key in ("llr_error", "llr_float", "llr_limit", "hard_fixed", "hard_float"):
        stats[key] = np.concatenate(stats[key]) if stats[key] else np.zeros(0)
    return stats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinr-bound", type=float, nargs=2, default=(-0.27, 0.01), metavar=("LOW", "HIGH"),
                        help="SINR error range in dB before the resolution terms")
    parser.add_argument("--bias-bound", type=float, default=0.005, help="relative bias factor error")
    parser.add_argument("--llr-bound", type=float, default=1.0, help="LLR error in LSB on top of the derived terms")
    parser.add_argument("--noise", choices=("scaled", "plain"), default="scaled",
                        help="NOISE_VAR and d split: scaled into (0x1000, 0x2000], or plain sample units")
    parser.add_argument("--ka-factor", type=float, default=1.0, help="multiply KA by this (corrupts the model)")
    args = parser.parse_args()

    if args.ka_factor != 1.0:
        wm.KA = tuple(int(round(value * args.ka_factor)) for value in wm.KA)

    # constants against their definitions
    failures = []
    for modulation, norm in enumerate(wm.NORM):
        ka_exact = 4 / math.sqrt(norm) * 2 ** 16
        a12_exact = 2 ** 12 / math.sqrt(norm)
        if abs(wm.KA[modulation] / ka_exact - 1) > 1e-4:
            failures.append("KA[%d] = %d against %.2f" % (modulation, wm.KA[modulation], ka_exact))
        if abs(wm.A12[modulation] - a12_exact) > 0.5:
            failures.append("A12[%d] = %d against %.2f" % (modulation, wm.A12[modulation], a12_exact))

    rng = np.random.default_rng(SEED)
    print("%-7s %4s %6s %6s %15s %7s %8s %8s %8s %7s %7s %7s" % (
        "mod", "SNR", "SINR", "out", "SINR err dB", "bias %", "LLR max", "LLR rms", "agree %", "worst",
        "redrawn", "clipped"))
    for modulation, snr_points in enumerate(SNR_POINTS_DB):
        for snr_db in snr_points:
            stats = run_point(rng, modulation, snr_db, args)
            name = "%s %d dB" % (wm.MODULATION_NAMES[modulation], snr_db)
            if not stats["sinr_error"]:
                failures.append("%s: no layer inside the table range" % name)
                continue

            sinr_error = np.array(stats["sinr_error"])
            bias_error = np.abs(stats["bias_error"])
            in_range = np.abs(stats["llr_float"]) <= 127
            llr_error = stats["llr_error"][in_range]
            beyond = np.abs(stats["llr_error"]) > stats["llr_limit"]
            disagree = stats["hard_fixed"] != stats["hard_float"]
            worst = np.abs(stats["llr_float"][disagree]).max() if disagree.any() else 0.0

            print("%-7s %4d %6.1f %5.1f%% %7.3f %7.3f %7.3f %8.2f %8.2f %8.3f %7.2f %7d %7d" % (
                wm.MODULATION_NAMES[modulation], snr_db, 10 * np.log10(np.median(stats["sinr"])),
                100 * stats["clipped_layers"] / stats["layers"], sinr_error.min(), sinr_error.max(),
                100 * bias_error.max(), np.abs(llr_error).max(), np.sqrt(np.mean(llr_error ** 2)),
                100 * (1 - disagree.mean()), worst, stats["redrawn"], stats["clipped_samples"]))

            if stats["sinr_failures"]:
                failures.append("%s: SINR error out of range in %d layers" % (name, stats["sinr_failures"]))
            if bias_error.max() > args.bias_bound:
                failures.append("%s: bias factor error %.4f" % (name, bias_error.max()))
            if np.any(beyond & in_range):
                failures.append("%s: LLR error beyond the bound in %d bits" % (name, np.sum(beyond & in_range)))
            if np.any(disagree & (np.abs(stats["llr_float"]) > stats["llr_limit"])):
                failures.append("%s: hard decision differs outside the LLR bound" % name)

    print()
    print("out: layers with scale or corr saturated or MSE >= 1, left out of the errors")
    print("redrawn: channels with a weight beyond s16 Q13, clipped: REs with a clipped sample, left out")
    print("worst: largest |float LLR| where the hard decisions differ")
    print("SINR error %.2f..%+.2f dB widened by the d, p >> 12, q and qs steps, bias factor error %.1f%%" % (
        args.sinr_bound[0], args.sinr_bound[1], 100 * args.bias_bound))
    print("LLR error %.1f LSB + SINR range * |LLR| + corr step on yc, for |float LLR| <= 127" % args.llr_bound)
    for failure in failures:
        print("FAIL", failure)
    if failures:
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
