"""Bit-exact reference model of the Walnut-LLR datapath and its streams."""

import numpy as np

LAYERS = 4
BEAMS = 8
GROUPS = 128
SUBCARRIERS_PER_PRB = 12
BITS_PER_SYMBOL = (2, 4, 6, 8)
NORM = (2, 10, 42, 170)
KA = (185364, 82897, 40451, 20106)
A12 = (2896, 1295, 632, 314)

MODULATION_NAMES = ("qpsk", "qam16", "qam64", "qam256")


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


# Combiner

def combine(weight, sample):
    """y of every layer for a set of REs.

    weight is an integer array (4, 8, 2) of layer, beam and I/Q. sample is an
    integer array (..., 8, 2). The result is (..., 4, 2) in s16 with 12
    fraction bits.
    """
    weight = np.asarray(weight, dtype=np.int64)
    sample = np.asarray(sample, dtype=np.int64)
    weight_i = weight[..., 0]
    weight_q = weight[..., 1]
    sample_i = sample[..., 0]
    sample_q = sample[..., 1]

    acc_i = sample_i @ weight_i.T - sample_q @ weight_q.T
    acc_q = sample_q @ weight_i.T + sample_i @ weight_q.T

    y = np.stack([acc_i, acc_q], axis=-1)
    return saturate((y + (1 << 15)) >> 16, 16)


# SINR unit

def sinr_entry(noise_var, dterm, modulation):
    """Table entry (scale, corr) of one layer."""
    p = int(noise_var) * int(dterm)
    if p >= 1 << 28:
        return 0x00, 0xFF
    e16 = p >> 12
    if e16 == 0:
        return 0xFF, 0x00

    n = 65536 - e16
    q = (n << 8) // e16
    qs = (q * KA[modulation]) >> 16
    corr = min(255, (e16 << 8) // n)

    if qs == 0:
        return 0x00, corr
    leading = qs.bit_length() - 1
    k = leading - 8
    if k < -4:
        scale = 0x00
    elif k > 11:
        scale = 0xFF
    else:
        mantissa = ((qs << 4) >> leading) & 15
        scale = ((k + 4) << 4) | mantissa
    return scale, corr


def scale_value(scale):
    """Real value of a scale code (4*A*SINR as the LLR generator applies it)."""
    if scale == 0:
        return 0.0
    return (16 + (scale & 15)) / 16 * 2.0 ** ((scale >> 4) - 4)


# LLR generator

def pam_levels(bits):
    """Gray-mapped PAM levels of one dimension and the bits of each level.

    Bit j of a dimension is b(2j) for I and b(2j+1) for Q, following the
    nested form of 3GPP TS 38.211 section 5.1.
    """
    levels = []
    codes = []
    for code in range(1 << bits):
        c = [(code >> (bits - 1 - j)) & 1 for j in range(bits)]
        v = 1 - 2 * c[bits - 1]
        for j in range(bits - 2, -1, -1):
            v = (1 - 2 * c[j]) * ((1 << (bits - 1 - j)) - v)
        levels.append(v)
        codes.append(c)
    return np.array(levels, dtype=np.int64), np.array(codes, dtype=np.int64)


def bias_correct(y, corr):
    y = np.asarray(y, dtype=np.int64)
    return y + ((y * corr + 128) >> 8)


def distance_terms(yc, modulation):
    """D of every bit of one dimension, shape (..., bits per dimension)."""
    bits = BITS_PER_SYMBOL[modulation] // 2
    amplitude = A12[modulation]
    levels, codes = pam_levels(bits)
    yc = np.asarray(yc, dtype=np.int64)[..., None]
    distance = np.abs(yc - levels * amplitude)

    terms = []
    for j in range(bits):
        zero_levels = levels[codes[:, j] == 0]
        one_levels = levels[codes[:, j] == 1]
        k0 = zero_levels[np.argmin(distance[..., codes[:, j] == 0], axis=-1)]
        k1 = one_levels[np.argmin(distance[..., codes[:, j] == 1], axis=-1)]
        terms.append(2 * yc[..., 0] * (k0 - k1) + amplitude * (k1 * k1 - k0 * k0))
    return np.stack(terms, axis=-1)


def scale_terms(distance, scale):
    """Rounded M*D >> sh before saturation (zero when scale is zero)."""
    if scale == 0:
        return np.zeros_like(distance)
    exponent = scale >> 4
    mantissa = 16 + (scale & 15)
    shift = 20 - exponent
    return (mantissa * distance + (1 << (shift - 1))) >> shift


def layer_llrs(y, scale, corr, modulation, clamp=True):
    """LLRs b0..b(Qm-1) of one layer, y is (..., 2) and the result (..., Qm)."""
    y = np.asarray(y, dtype=np.int64)
    yc = bias_correct(y, corr)
    llr_i = scale_terms(distance_terms(yc[..., 0], modulation), scale)
    llr_q = scale_terms(distance_terms(yc[..., 1], modulation), scale)

    # b0 b1 b2 ... alternate between I and Q
    llr = np.stack([llr_i, llr_q], axis=-1).reshape(y.shape[:-1] + (-1,))
    if clamp:
        llr = np.clip(llr, -127, 127)
    return llr


def re_llrs(y, entries, modulation):
    """LLR bytes of REs, y is (..., 4, 2), entries four (scale, corr) pairs.

    The result is (..., 4*Qm), layer 0 first.
    """
    per_layer = [layer_llrs(y[..., layer, :], scale, corr, modulation)
                 for layer, (scale, corr) in enumerate(entries)]
    return np.concatenate(per_layer, axis=-1)


# Estimator side

SAMPLE_RMS = 0.35


def sample_scale(noise_power):
    """Gain from the channel model to s16 samples, an AGC on the average power of four layers."""
    return SAMPLE_RMS / np.sqrt(LAYERS + noise_power)


def noise_var_for(noise_power):
    """NOISE_VAR for a sample noise power, scaled by a power of two into (0x1000, 0x2000].

    Only the product sigma2 * d reaches the SINR unit, so the estimator
    divides the same factor out of d (dterms_for). This keeps both terms
    near full precision, and d can reach MSE >= 1, which needs sigma2 above
    0x1000.
    """
    scaled = noise_power * 65536.0
    while scaled <= 0x1000:
        scaled *= 2.0
    while scaled > 0x2000:
        scaled /= 2.0
    return int(round(scaled))


def dterms_for(noise_var, mse):
    dterms = np.rint(np.asarray(mse) * 2.0 ** 28 / noise_var)
    return np.clip(dterms, 0, 0xFFFF).astype(np.int64)


def quantize(value, fraction_bits):
    """Round a complex array to integer I/Q pairs (..., 2), s16."""
    value = np.asarray(value) * 2.0 ** fraction_bits
    pair = np.stack([np.rint(value.real), np.rint(value.imag)], axis=-1)
    return saturate(pair, 16).astype(np.int64)


def qam_symbols(bits, modulation):
    """Unit-power 3GPP symbols from bits (..., Qm)."""
    per_dimension = BITS_PER_SYMBOL[modulation] // 2
    levels, codes = pam_levels(per_dimension)
    weights = 1 << np.arange(per_dimension - 1, -1, -1)
    code_i = bits[..., 0::2] @ weights
    code_q = bits[..., 1::2] @ weights
    lookup = np.zeros(1 << per_dimension, dtype=np.int64)
    lookup[codes @ weights] = levels
    return (lookup[code_i] + 1j * lookup[code_q]) / np.sqrt(NORM[modulation])


# Streams

def group_index(subcarrier, group_size):
    return subcarrier // (SUBCARRIERS_PER_PRB * group_size)


def pack_word(pairs):
    """Integer I/Q pairs to a word, element j at [32j+15:32j] (I), [32j+31:32j+16] (Q)."""
    word = 0
    for j, (value_i, value_q) in enumerate(pairs):
        word |= (int(value_i) & 0xFFFF) << (32 * j)
        word |= (int(value_q) & 0xFFFF) << (32 * j + 16)
    return word


def unpack_word(word, count):
    pairs = []
    for j in range(count):
        value_i = (word >> (32 * j)) & 0xFFFF
        value_q = (word >> (32 * j + 16)) & 0xFFFF
        pairs.append((value_i - ((value_i & 0x8000) << 1), value_q - ((value_q & 0x8000) << 1)))
    return pairs


def weight_set_beats(group, slot, first, dterms, weight):
    """Nine (tdata, tlast) beats of one set, weight is (4, 8, 2)."""
    header = 0
    for layer, dterm in enumerate(dterms):
        header |= int(dterm) << (16 * layer)
    header |= group << 64
    header |= (slot & 1) << 72
    header |= ((slot >> 1) & 1) << 73
    header |= int(first) << 74

    # word-major beats
    beats = [header]
    for word in range(2):
        for layer in range(LAYERS):
            beats.append(pack_word(weight[layer, 4 * word:4 * word + 4]))
    return [(tdata, int(beat == 8)) for beat, tdata in enumerate(beats)]


def sample_re_beats(sample, slot, start_symbol, start_slot, last):
    """Four (tdata, tuser, tlast) beats of one RE, sample is (8, 2)."""
    tuser = int(start_symbol or start_slot) | (int(start_slot) << 1) | ((slot & 3) << 2)
    beats = []
    for beat in range(4):
        tdata = pack_word(sample[2 * beat:2 * beat + 2])
        beats.append((tdata, tuser if beat == 0 else 0, int(last and beat == 3)))
    return beats


def pack_llr_beats(llr_bytes):
    """128-bit (tdata, tlast) beats of one slot's LLR bytes."""
    llr_bytes = [int(value) & 0xFF for value in llr_bytes]
    beats = []
    for start in range(0, len(llr_bytes), 16):
        tdata = 0
        for offset, value in enumerate(llr_bytes[start:start + 16]):
            tdata |= value << (8 * offset)
        beats.append((tdata, int(start + 16 >= len(llr_bytes))))
    return beats


# Slot and stream level

class Settings:
    def __init__(self, noise_var, group_size_m1, modulation):
        self.noise_var = noise_var
        self.group_size_m1 = group_size_m1
        self.modulation = modulation

    @property
    def group_size(self):
        return self.group_size_m1 + 1

    @property
    def bytes_per_re(self):
        return LAYERS * BITS_PER_SYMBOL[self.modulation]


def res_llr_bytes(settings, weight_sets, groups, samples):
    """LLR bytes of a run of REs, one after another.

    groups[i] is the key of RE i in weight_sets, which holds (dterms,
    weight), or None for an RE that gives zero bytes.
    """
    output = np.zeros((len(samples), settings.bytes_per_re), dtype=np.int64)
    for group in set(groups) - {None}:
        dterms, weight = weight_sets[group]
        entries = [sinr_entry(settings.noise_var, dterm, settings.modulation) for dterm in dterms]
        indices = [index for index, key in enumerate(groups) if key == group]
        y = combine(weight, np.array([samples[index] for index in indices]))
        output[indices] = re_llrs(y, entries, settings.modulation)
    return output.ravel()


def slot_llr_bytes(settings, weight_sets, symbols):
    """LLR bytes of a slot.

    weight_sets maps a group to (dterms, weight). symbols is a list of
    sample arrays (subcarriers, 8, 2). Groups of 128 and above, and groups
    without a set, give zero bytes.
    """
    groups = []
    samples = []
    for symbol in symbols:
        for subcarrier, sample in enumerate(symbol):
            group = group_index(subcarrier, settings.group_size)
            groups.append(group if group < GROUPS and group in weight_sets else None)
            samples.append(sample)
    return res_llr_bytes(settings, weight_sets, groups, samples)


def parse_weight_sets(beats):
    """Sets of a weight stream as dicts, with the loader's framing rules."""
    sets = []
    current = []
    discarding = False
    for tdata, tlast in beats:
        if discarding:
            discarding = not tlast
            continue
        current.append(tdata)
        if not tlast and len(current) < 9:
            continue

        header = current[0]
        weight = np.zeros((LAYERS, BEAMS, 2), dtype=np.int64)
        for beat, word in enumerate(current[1:]):
            layer = beat % 4
            beam = 4 * (beat // 4)
            weight[layer, beam:beam + 4] = unpack_word(word, 4)
        sets.append({
            "dterms": [(header >> (16 * layer)) & 0xFFFF for layer in range(LAYERS)],
            "group": (header >> 64) & 0x7F,
            "slot": (header >> 72) & 3,
            "first": (header >> 74) & 1,
            "weight": weight,
            "bad": len(current) < 9 or not tlast,
        })
        discarding = len(current) == 9 and not tlast
        current = []
    return sets


def parse_sample_slots(beats):
    """Slots of a sample stream, each a dict with its slot number and REs.

    An RE is a dict with its beats, start-of-symbol flag and a malformed
    flag. REs before the first start of slot are discarded, as after a
    core reset.
    """
    slots = []
    current = None
    for tdata, tuser, tlast in beats:
        starts = tuser & 3
        if starts or current is None or len(current["beats"]) == 4:
            if current is not None and len(current["beats"]) < 4:
                current["malformed"] = True
            if tuser & 2:
                slots.append({"slot": (tuser >> 2) & 3, "res": [], "ended": False})
            if not slots or slots[-1]["ended"]:
                current = None
                continue
            current = {"beats": [], "symbol": bool(starts), "malformed": False}
            slots[-1]["res"].append(current)
        current["beats"].append(tdata)
        if tlast:
            current["malformed"] |= len(current["beats"]) < 4
            slots[-1]["ended"] = True
            current = None
    return slots


def model_streams(settings, weight_beats, sample_beats):
    """Expected LLR beats and error counts for whole weight and sample streams.

    Sets are taken in slot order from the first set with the first-set flag.
    A sample slot whose number does not match the next weight slot is
    discarded while no slot has been taken yet, as after a core reset. A
    group that has no set in its slot is taken as bad, which is what the
    block does once the next slot's first set has closed the buffer.
    """
    counts = {"wgt_set": 0, "re_frame": 0, "re_badgroup": 0, "re_oversize": 0}
    weight_slots = []
    for weight_set in parse_weight_sets(weight_beats):
        counts["wgt_set"] += weight_set["bad"]
        if not weight_slots and not weight_set["first"]:
            continue
        if not weight_slots or weight_slots[-1]["slot"] != weight_set["slot"]:
            weight_slots.append({"slot": weight_set["slot"], "groups": {}})
        weight_slots[-1]["groups"][weight_set["group"]] = weight_set

    llr_beats = []
    taken = 0
    for slot in parse_sample_slots(sample_beats):
        if taken == len(weight_slots) or slot["slot"] != weight_slots[taken]["slot"]:
            if taken == 0:
                continue
            raise ValueError("sample slot %d has no weight slot" % slot["slot"])
        weight_sets = {group: (weight_set["dterms"], weight_set["weight"])
                       for group, weight_set in weight_slots[taken]["groups"].items() if not weight_set["bad"]}
        taken += 1

        groups = []
        samples = []
        subcarrier = 0
        for re in slot["res"]:
            if re["symbol"]:
                subcarrier = 0
            group = group_index(subcarrier, settings.group_size)
            subcarrier += 1
            if re["malformed"]:
                counts["re_frame"] += 1
                group = None
            elif group >= GROUPS:
                counts["re_oversize"] += 1
                group = None
            elif group not in weight_sets:
                counts["re_badgroup"] += 1
                group = None
            groups.append(group)
            samples.append([pair for word in re["beats"] for pair in unpack_word(word, 2)])
        llr_beats += pack_llr_beats(res_llr_bytes(settings, weight_sets, groups, samples))
    return llr_beats, counts


# Vector files

def write_hex(path, lines, digits):
    with open(path, "w") as handle:
        handle.write("// generated by model/gen_cases.py, do not edit\n")
        for value in lines:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def wide_lines(beats):
    """Lines {tlast, tdata[127:0]} of weight or LLR beats."""
    return [(tlast << 128) | tdata for tdata, tlast in beats]


def sample_lines(beats):
    return [(tlast << 68) | (tuser << 64) | tdata for tdata, tuser, tlast in beats]


def split_wide_line(value):
    return value & ((1 << 128) - 1), (value >> 128) & 1


def split_sample_line(value):
    return value & ((1 << 64) - 1), (value >> 64) & 15, (value >> 68) & 1
