import math
from dataclasses import dataclass, field

__all__ = [
    "CLEAR", "PSUM_FIRST", "COEF_BOUNDARY", "WEIGHT_LEAD",
    "WINDOW", "FRAME", "SLOT", "BRANCHES", "CHANNELS", "ELEMENTS", "BEAMS",
    "rnd", "sat", "signed", "unsigned",
    "cadd", "csub", "cmul", "cconj", "crnd", "csat", "cneg_j",
    "window_sample", "window_first_edge", "window_last_edge",
    "coef_frame_edge", "weight_frame_edge", "psum_edge",
    "pack_coef_words", "unpack_coef_words", "pack_weight_transfer", "unpack_weight_transfer",
    "polyphase_branch", "twiddle", "fft16", "dft16_float",
    "psum_tag", "weight_channel", "weight_frame", "corr_result",
    "array_sum", "tone_reference", "tone_phase", "tone_for_frame",
    "loop_update", "engine_weight",
    "Transfer", "TileStimulus", "CorrGroup", "TileResult", "run_tile",
]

# TILE TIMING CONSTANTS
CLEAR = 128
PSUM_FIRST = 608
COEF_BOUNDARY = 16
WEIGHT_LEAD = 16
WINDOW = 16
FRAME = 256
SLOT = 4
BRANCHES = 16
CHANNELS = 16
ELEMENTS = 4
BEAMS = 4


# NUMBER FORMATS

def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, w):
    low = -(1 << (w - 1))
    high = (1 << (w - 1)) - 1
    return max(low, min(high, x))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# COMPLEX HELPERS

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cconj(a):
    return (a[0], -a[1])


def crnd(a, k):
    return (rnd(a[0], k), rnd(a[1], k))


def csat(a, w):
    return (sat(a[0], w), sat(a[1], w))


def cneg_j(a, power=1):
    for _ in range(power % 4):
        a = (a[1], -a[0])
    return a


# INPUT WINDOWS

def window_first_edge(window):
    return CLEAR + WINDOW * window


def window_last_edge(window):
    return CLEAR + WINDOW * window + WINDOW - 1


def window_sample(valid_samples):
    if len(valid_samples) == 1:
        return valid_samples[0], False
    if not valid_samples:
        return (0, 0), True
    return valid_samples[-1], True


# FRAME BOUNDARIES

def coef_frame_edge(frame):
    return CLEAR + FRAME * frame + COEF_BOUNDARY


def weight_frame_edge(frame):
    return PSUM_FIRST + FRAME * frame - WEIGHT_LEAD


def psum_edge(frame, tag):
    return PSUM_FIRST + FRAME * frame + SLOT * tag


# RAM WORD LAYOUTS

def pack_coef_words(coefs):
    words = []
    for branch in range(BRANCHES):
        bits = 0
        for tap, value in enumerate(coefs[branch]):
            bits |= unsigned(value, 14) << (14 * tap)
        words.append(bits & ((1 << 64) - 1))
        words.append((bits >> 64) & ((1 << 64) - 1))
    return words


def unpack_coef_words(words, taps):
    coefs = []
    for branch in range(BRANCHES):
        bits = words[2 * branch] | (words[2 * branch + 1] << 64)
        coefs.append([signed(bits >> (14 * tap), 14) for tap in range(taps)])
    return coefs


def pack_weight_transfer(beams):
    data = 0
    for beam, (wi, wq) in enumerate(beams):
        data |= ((unsigned(wi, 12) << 12) | unsigned(wq, 12)) << (24 * beam)
    return data


def unpack_weight_transfer(data):
    beams = []
    for beam in range(BEAMS):
        field_bits = (data >> (24 * beam)) & 0xFFFFFF
        beams.append((signed(field_bits >> 12, 12), signed(field_bits, 12)))
    return beams


# POLYPHASE FILTER

def polyphase_branch(history, coefs):
    # history[t] is the sample t frames back, t = 0 newest
    acc_i = 0
    acc_q = 0
    for tap, coef in enumerate(coefs):
        sample = history[tap] if tap < len(history) else (0, 0)
        acc_i += coef * sample[0]
        acc_q += coef * sample[1]
    return (sat(rnd(acc_i, 12), 16), sat(rnd(acc_q, 12), 16))


# FFT

def twiddle(m):
    angle = 2 * math.pi * m / 16
    return (math.floor(16384 * math.cos(angle) + 0.5), -math.floor(16384 * math.sin(angle) + 0.5))


def fft16(v):
    s1 = [[cadd(v[n], v[n + 8]) if k1 == 0 else csub(v[n], v[n + 8]) for n in range(8)]
          for k1 in range(2)]

    s2 = {}
    for k1 in range(2):
        for k2 in range(2):
            for n3 in range(4):
                term = cneg_j(s1[k1][n3 + 4], k1)
                s2[k1, k2, n3] = cadd(s1[k1][n3], term) if k2 == 0 else csub(s1[k1][n3], term)

    s3 = {}
    for (k1, k2, n3), value in s2.items():
        s3[k1, k2, n3] = crnd(cmul(value, twiddle(n3 * (k1 + 2 * k2))), 14)

    out = [None] * 16
    for k1 in range(2):
        for k2 in range(2):
            s4 = {}
            for k3a in range(2):
                for n3b in range(2):
                    a = s3[k1, k2, n3b]
                    b = s3[k1, k2, n3b + 2]
                    s4[k3a, n3b] = cadd(a, b) if k3a == 0 else csub(a, b)
            for k3a in range(2):
                for k3b in range(2):
                    term = cneg_j(s4[k3a, 1], k3a)
                    s5 = cadd(s4[k3a, 0], term) if k3b == 0 else csub(s4[k3a, 0], term)
                    out[k1 + 2 * k2 + 4 * k3a + 8 * k3b] = csat(crnd(s5, 5), 16)
    return out


def dft16_float(v):
    out = []
    for k in range(16):
        acc = 0j
        for n in range(16):
            acc += complex(v[n][0], v[n][1]) * complex(math.cos(2 * math.pi * n * k / 16),
                                                       -math.sin(2 * math.pi * n * k / 16))
        out.append(acc)
    return out


# WEIGHTING AND CORRELATOR

def psum_tag(channel, beam):
    return (channel << 2) | beam


def weight_channel(weights, channel_values, beam):
    # weights[e] and channel_values[e] for the tile's elements
    acc = (0, 0)
    for w, x in zip(weights, channel_values):
        acc = cadd(acc, cmul(w, x))
    return csat(crnd(acc, 10), 20)


def weight_frame(weight_bank, channels):
    # weight_bank[e][c][m], channels[e][c]; result indexed by tag
    frame = []
    for channel in range(CHANNELS):
        for beam in range(BEAMS):
            frame.append(weight_channel([weight_bank[e][channel][beam] for e in range(ELEMENTS)],
                                        [channels[e][channel] for e in range(ELEMENTS)], beam))
    return frame


def corr_result(products, frames_log2):
    acc = (0, 0)
    for p in products:
        acc = cadd(acc, p)
    return csat(crnd(acc, frames_log2 + 5), 24)


# SPINE ARITHMETIC

def array_sum(psums):
    acc = (0, 0)
    for p in psums:
        acc = cadd(acc, p)
    return csat(crnd(acc, 3), 20)


def tone_reference(index):
    angle = 2 * math.pi * index / 256
    return (math.floor(2047 * math.cos(angle) + 0.5), math.floor(2047 * math.sin(angle) + 0.5))


def tone_phase(step, frame):
    return (step * frame) & 0xFFFF


def tone_for_frame(step, frame):
    return tone_reference(tone_phase(step, frame) >> 8)


def loop_update(gain, result, target, shift):
    # returns the new gain and whether a part saturated
    largest = max(abs(result[0]), abs(result[1]))
    if largest < 64:
        return gain, False
    m = largest.bit_length() - 1
    tone = crnd(cmul(gain, result), 14)
    error = csub(target, tone)
    update = cmul(error, cconj(result))
    raw = cadd(gain, crnd(update, shift + 2 * m + 3 - 14))
    new_gain = csat(raw, 16)
    return new_gain, new_gain != raw


def engine_weight(steering, gain, correctable=True):
    if not correctable:
        return (0, 0)
    return csat(crnd(cmul(steering, gain), 18), 12)


# TILE MODEL

@dataclass
class Transfer:
    edge: int
    valid: bool = True
    kind: int = 0                # 0 weights, 1 coefficients
    addr: int = 0
    data: int = 0
    swap_weights: bool = False
    swap_coefs: bool = False


@dataclass
class TileStimulus:
    cycles: int                  # edges E0 to E(cycles - 1) are modelled
    taps: int = 8
    elements: list = field(default_factory=list)    # (edge, element, i, q) for each valid
    transfers: list = field(default_factory=list)   # Transfer
    tones: list = field(default_factory=list)       # (edge, i, q) for each tone_valid
    config: list = field(default_factory=list)      # (edge, tone_channel, frames_log2, enable)


@dataclass
class CorrGroup:
    group: int
    first_frame: int
    last_frame: int
    earliest_edge: int
    deadline_edge: int
    values: list                 # R for elements 0 to 3
    optional: bool = False       # enable changed while the group was processed


@dataclass
class TileResult:
    samples: list                # samples[e][w]
    errors: list                 # (window, element, last edge)
    channels: list               # channels[f][e][c]
    coef_banks: list             # coefficients used by input frame f
    weight_banks: list           # weights used by psum frame f
    psum_frames: list            # psum_frames[f][tag]
    psums: list                  # (edge, tag, (i, q)) with edge < cycles
    corr: list                   # CorrGroup for every group that is or may be sent


def _bank_schedule(transfers, kind, frames, boundary, swap_field, empty, write):
    # Flips are decided at each boundary edge from swaps accepted at earlier edges.
    # A write at a boundary edge lands after the flip.
    events = []
    for frame in range(frames):
        events.append((boundary(frame), 0, frame, None))
    for order, tr in enumerate(transfers):
        if tr.edge < CLEAR:
            continue
        events.append((tr.edge, 1, order, tr))
    events.sort(key=lambda item: (item[0], item[1], item[2]))

    banks = [empty(), empty()]
    active = 0
    pending = False
    chosen = []
    for _edge, phase, frame, tr in events:
        if phase == 0:
            if pending:
                active ^= 1
                pending = False
            chosen.append(_copy_bank(banks[active]))
            continue
        if tr.valid and tr.kind == kind:
            write(banks[1 - active], tr)
        if getattr(tr, swap_field):
            pending = True
    return chosen


def _copy_bank(bank):
    if isinstance(bank, list) and bank and isinstance(bank[0], list):
        return [_copy_bank(item) for item in bank]
    return list(bank)


def _write_coef(bank, tr):
    bank[tr.addr & 31] = tr.data & ((1 << 64) - 1)


def _write_weight(bank, tr):
    element = (tr.addr >> 4) & 3
    channel = tr.addr & 15
    bank[element][channel] = unpack_weight_transfer(tr.data)


def _empty_weights():
    return [[[(0, 0)] * BEAMS for _ in range(CHANNELS)] for _ in range(ELEMENTS)]


def _config_at(config, edge):
    value = (0, 0, False)
    for item in sorted(config, key=lambda c: c[0]):
        if item[0] <= edge:
            value = (item[1], item[2], bool(item[3]))
    return value


def _config_over(config, first, last):
    values = {_config_at(config, first)}
    for item in config:
        if first < item[0] <= last:
            values.add(_config_at(config, item[0]))
    return values


def run_tile(stim):
    for tr in stim.transfers:
        if tr.edge < CLEAR and (tr.swap_coefs or tr.swap_weights):
            raise ValueError("swap strobe during the RAM clear at E%d" % tr.edge)

    # input windows
    windows = max(0, (stim.cycles - CLEAR) // WINDOW)
    valids = [[[] for _ in range(windows)] for _ in range(ELEMENTS)]
    for edge, element, si, sq in sorted(stim.elements, key=lambda item: item[0]):
        if edge < CLEAR or edge >= CLEAR + WINDOW * windows:
            continue
        valids[element][(edge - CLEAR) // WINDOW].append((si, sq))
    samples = [[None] * windows for _ in range(ELEMENTS)]
    errors = []
    for w in range(windows):
        for element in range(ELEMENTS):
            value, error = window_sample(valids[element][w])
            samples[element][w] = value
            if error:
                errors.append((w, element, window_last_edge(w)))

    # polyphase filter and FFT
    frames = windows // BRANCHES
    coef_words = _bank_schedule(stim.transfers, 1, frames, coef_frame_edge, "swap_coefs",
                                lambda: [0] * 32, _write_coef)
    coef_banks = [unpack_coef_words(words, stim.taps) for words in coef_words]
    channels = []
    for f in range(frames):
        per_element = []
        for element in range(ELEMENTS):
            v = []
            for b in range(BRANCHES):
                history = []
                for t in range(stim.taps):
                    w = BRANCHES * (f - t) + b
                    history.append(samples[element][w] if w >= 0 else (0, 0))
                v.append(polyphase_branch(history, coef_banks[f][b]))
            per_element.append(fft16(v))
        channels.append(per_element)

    # weighting
    psum_frame_count = 0
    while psum_frame_count < frames and psum_edge(psum_frame_count, 0) < stim.cycles:
        psum_frame_count += 1
    weight_banks = _bank_schedule(stim.transfers, 0, psum_frame_count, weight_frame_edge,
                                  "swap_weights", _empty_weights, _write_weight)
    psum_frames = []
    psums = []
    for f in range(psum_frame_count):
        frame = weight_frame(weight_banks[f], channels[f])
        psum_frames.append(frame)
        for tag, value in enumerate(frame):
            edge = psum_edge(f, tag)
            if edge < stim.cycles:
                psums.append((edge, tag, value))

    # tone references
    refs = [None] * frames
    for edge, ti, tq in stim.tones:
        if edge < CLEAR:
            continue
        f = (edge - CLEAR) // FRAME
        if f >= frames:
            continue
        if refs[f] is not None:
            raise ValueError("two tone references in window frame %d" % f)
        refs[f] = (ti, tq)

    # correlator, with the configuration checked over each frame's processing span
    frame_enable = []
    frame_setting = []
    for f in range(frames):
        first = CLEAR + FRAME * (f + 1) - 4
        last = PSUM_FIRST + FRAME * f + 16 * 15 + 32
        values = _config_over(stim.config, first, last)
        enables = {value[2] for value in values}
        settings = {value[:2] for value in values}
        frame_enable.append(enables.pop() if len(enables) == 1 else None)
        frame_setting.append(settings.pop() if len(settings) == 1 else None)

    corr = []
    f = 0
    while f < frames:
        if frame_enable[f] is False:
            f += 1
            continue
        if frame_setting[f] is None:
            raise ValueError("correlator configuration changes while frame %d is processed" % f)
        tone_channel, frames_log2 = frame_setting[f]
        group = f >> frames_log2
        first = group << frames_log2
        last = first + (1 << frames_log2) - 1
        if last >= frames:
            break
        span = range(first, last + 1)
        if any(frame_enable[g] is False for g in span):
            f = last + 1
            continue
        optional = any(frame_enable[g] is None for g in span)
        if any(frame_setting[g] != (tone_channel, frames_log2) for g in span):
            raise ValueError("correlator configuration changes inside group %d" % group)
        if any(refs[g] is None for g in span):
            raise ValueError("no tone reference for a frame of group %d" % group)
        values = []
        for element in range(ELEMENTS):
            products = [cmul(channels[g][element][tone_channel], cconj(refs[g])) for g in span]
            values.append(corr_result(products, frames_log2))
        corr.append(CorrGroup(group, first, last, CLEAR + FRAME * (last + 1),
                              PSUM_FIRST + FRAME * (last + 3), values, optional))
        f = last + 1

    return TileResult(samples, errors, channels, coef_banks, weight_banks, psum_frames, psums, corr)
