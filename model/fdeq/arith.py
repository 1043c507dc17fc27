import numpy as np

POINTS = 512
BLOCK = 384
FORWARD_SPANS = (128, 32, 8, 2)
INVERSE_SPANS = (2, 8, 32, 128)
SYNC_SOFT = 240
SCALE_LIMIT = 16384


def rnd(x, s):
    x = np.asarray(x, dtype=np.int64)
    s = np.asarray(s, dtype=np.int64)
    half = np.where(s > 0, np.left_shift(1, np.maximum(s - 1, 0)), 0)
    return (x + half) >> s


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(x, dtype=np.int64), low, high)


def round_away(value):
    value = np.asarray(value, dtype=np.float64)
    return (np.sign(value) * np.floor(np.abs(value) + 0.5)).astype(np.int64)


def twiddle_table():
    t = np.arange(POINTS)
    angle = 2.0 * np.pi * t / POINTS
    tw_re = np.clip(round_away(2048.0 * np.cos(angle)), -2048, 2047)
    tw_im = np.clip(round_away(-2048.0 * np.sin(angle)), -2048, 2047)
    tw_re[0] = 2048
    tw_im[0] = 0
    return tw_re, tw_im


def recip_table():
    i = np.arange(256)
    return round_away(2.0 ** 17 / (256 + i))


def tanh_table():
    i = np.arange(64)
    return round_away(64.0 * np.tanh(i / 16.0))


TW_RE, TW_IM = twiddle_table()
RECIP = recip_table()
TANH = tanh_table()


def cmul(ar, ai, br, bi):
    return ar * br - ai * bi, ar * bi + ai * br


def butterflies(span):
    n = np.arange(POINTS)
    base = n[(n & (3 * span)) == 0]
    index = [base + v * span for v in range(4)]
    twiddle = [v * (base % span) * (POINTS // 4 // span) for v in range(4)]
    return index, twiddle


def digit_reversal():
    # frequency bin held at each frame index once the radix-2 pair is formed
    n = np.arange(POINTS)
    digits = [(n >> 7) & 3, (n >> 5) & 3, (n >> 3) & 3, (n >> 1) & 3]
    return digits[0] + 4 * digits[1] + 16 * digits[2] + 64 * digits[3] + 256 * (n & 1)


def dif_stage(re, im, span):
    index, twiddle = butterflies(span)
    ar = [re[i] for i in index]
    ai = [im[i] for i in index]

    ur = [ar[0] + ar[1] + ar[2] + ar[3],
          ar[0] + ai[1] - ar[2] - ai[3],
          ar[0] - ar[1] + ar[2] - ar[3],
          ar[0] - ai[1] - ar[2] + ai[3]]
    ui = [ai[0] + ai[1] + ai[2] + ai[3],
          ai[0] - ar[1] - ai[2] + ar[3],
          ai[0] - ai[1] + ai[2] - ai[3],
          ai[0] + ar[1] - ai[2] - ar[3]]

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for v in range(4):
        pr, pi = cmul(ur[v], ui[v], TW_RE[twiddle[v]], TW_IM[twiddle[v]])
        out_re[index[v]] = sat(rnd(pr, 12), 16)
        out_im[index[v]] = sat(rnd(pi, 12), 16)
    return out_re, out_im


def dit_stage(re, im, span):
    index, twiddle = butterflies(span)
    ar = [re[index[0]]]
    ai = [im[index[0]]]
    for v in range(1, 4):
        pr, pi = cmul(re[index[v]], im[index[v]], TW_RE[twiddle[v]], -TW_IM[twiddle[v]])
        ar.append(sat(rnd(pr, 11), 18))
        ai.append(sat(rnd(pi, 11), 18))

    ur = [ar[0] + ar[1] + ar[2] + ar[3],
          ar[0] - ai[1] - ar[2] + ai[3],
          ar[0] - ar[1] + ar[2] - ar[3],
          ar[0] + ai[1] - ar[2] - ai[3]]
    ui = [ai[0] + ai[1] + ai[2] + ai[3],
          ai[0] + ar[1] - ai[2] - ar[3],
          ai[0] - ai[1] + ai[2] - ai[3],
          ai[0] - ar[1] - ai[2] + ar[3]]

    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    for v in range(4):
        out_re[index[v]] = sat(rnd(ur[v], 1), 16)
        out_im[index[v]] = sat(rnd(ui[v], 1), 16)
    return out_re, out_im


def forward_transform(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for span in FORWARD_SPANS:
        re, im = dif_stage(re, im, span)
    return re, im


def inverse_transform(re, im):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    for span in INVERSE_SPANS:
        re, im = dit_stage(re, im, span)
    return re, im


def input_points(re, im=None):
    re = np.asarray(re, dtype=np.int64) << 5
    if im is None:
        return re, np.zeros_like(re)
    return re, np.asarray(im, dtype=np.int64) << 5


def output_fields(re):
    return sat(rnd(np.asarray(re, dtype=np.int64)[:BLOCK], 5), 10)


def leading_one(value):
    value = np.asarray(value, dtype=np.int64)
    position = np.zeros_like(value)
    for bit in range(1, 63):
        position += (value >> bit) > 0
    return position


def gain_scale(chan_re, chan_im, v, noise_var):
    # 1 / gamma in units of 1/1024, with gamma the weight-channel product of a bin at the mean channel power
    chan_re = np.asarray(chan_re, dtype=np.int64)
    chan_im = np.asarray(chan_im, dtype=np.int64)
    power = int(rnd(int(np.sum(rnd(chan_re * chan_re + chan_im * chan_im, 13))), 9))
    signal = int(rnd(power * int(v), 10))
    if signal < 4:
        return SCALE_LIMIT
    total = max(256, signal + int(noise_var))
    e = int(leading_one(signal))
    r = int(RECIP[((signal << 8) >> e) - 256])
    return min(SCALE_LIMIT, int(rnd(total * r, e - 1)))


def x_sweep(re, im, spec_re, spec_im, chan_re, chan_im, vbar, noise_var, lms_step, first):
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    spec_re = np.array(spec_re, dtype=np.int64)
    spec_im = np.array(spec_im, dtype=np.int64)
    hr = np.array(chan_re, dtype=np.int64)
    hi = np.array(chan_im, dtype=np.int64)

    # radix-2 pair into sum and difference bins
    bins_re = np.empty(POINTS, dtype=np.int64)
    bins_im = np.empty(POINTS, dtype=np.int64)
    bins_re[0::2] = sat(rnd(re[0::2] + re[1::2], 1), 16)
    bins_im[0::2] = sat(rnd(im[0::2] + im[1::2], 1), 16)
    bins_re[1::2] = sat(rnd(re[0::2] - re[1::2], 1), 16)
    bins_im[1::2] = sat(rnd(im[0::2] - im[1::2], 1), 16)

    if first:
        yr, yi = bins_re, bins_im
        spec_re, spec_im = bins_re.copy(), bins_im.copy()
        sr = np.zeros(POINTS, dtype=np.int64)
        si = np.zeros(POINTS, dtype=np.int64)
        v = 1024
    else:
        yr, yi = spec_re, spec_im
        sr, si = bins_re, bins_im
        v = int(vbar)

    scale = gain_scale(hr, hi, v, noise_var)

    # residual
    pr, pi = cmul(hr, hi, sr, si)
    er = sat(yr - sat(rnd(pr, 13), 16), 16)
    ei = sat(yi - sat(rnd(pi, 13), 16), 16)

    # channel update
    if not first:
        qr, qi = cmul(er, ei, sr, -si)
        qr = rnd(qr, 16)
        qi = rnd(qi, 16)
        hr = sat(hr + rnd(qr * int(lms_step), 12), 16)
        hi = sat(hi + rnd(qi * int(lms_step), 12), 16)

    # mmse weight
    m = rnd(hr * hr + hi * hi, 13)
    d = np.maximum(256, rnd(m * v, 10) + int(noise_var))
    e = leading_one(d)
    r = RECIP[(d >> (e - 8)) - 256]
    # the weight takes conj(H), so that a complex channel is derotated
    vhr = rnd(hr * v, 10)
    vhi = rnd(-hi * v, 10)
    gr = sat(rnd(vhr * r, e - 4), 16)
    gi = sat(rnd(vhi * r, e - 4), 16)

    # unbiased weight, so that no symbol's own soft symbol reaches its estimate
    gr = sat(rnd(gr * scale, 10), 16)
    gi = sat(rnd(gi * scale, 10), 16)

    # cancellation
    pr, pi = cmul(gr, gi, er, ei)
    zr = sat(sr + rnd(pr, 13), 16)
    zi = sat(si + rnd(pi, 13), 16)

    out_re = np.empty(POINTS, dtype=np.int64)
    out_im = np.empty(POINTS, dtype=np.int64)
    out_re[0::2] = sat(zr[0::2] + zr[1::2], 16)
    out_im[0::2] = sat(zi[0::2] + zi[1::2], 16)
    out_re[1::2] = sat(zr[0::2] - zr[1::2], 16)
    out_im[1::2] = sat(zi[0::2] - zi[1::2], 16)
    return out_re, out_im, spec_re, spec_im, hr, hi


# trellis of the specification: state s = 2*s0 + s1
TRANSITIONS = []
for _state in range(4):
    for _y in range(2):
        for _z2 in range(2):
            _s0 = _state >> 1
            _s1 = _state & 1
            _level = 2 * (4 * _z2 + 2 * _y + _s1) - 7
            TRANSITIONS.append((_state, _y, _z2, _s1, 2 * _s1 + (_y ^ _s0), _level))
METRIC_LIMIT = 16383


def encode_level(state, z2, z1):
    s0 = state >> 1
    s1 = state & 1
    level = 2 * (4 * z2 + 2 * z1 + s1) - 7
    return level, 2 * s1 + (z1 ^ s0)


class TrellisEncoder:
    def __init__(self):
        self.state = 0
        self.last_z2 = 0

    def encode(self, x2, x1):
        # precoder on the upper bit, then the 4-state code on the lower
        z2 = x2 ^ self.last_z2
        self.last_z2 = z2
        level, self.state = encode_level(self.state, z2, x1)
        return level, z2, x1


def branch_costs(z):
    return {x: (2304 * x * x - 96 * x * z) >> 7 for x in range(-7, 8, 2)}


def normalize(metric):
    low = min(metric)
    return [min(METRIC_LIMIT, value - low) for value in metric]


def decode_trellis(values, llr_scale):
    costs = [branch_costs(int(z)) for z in values]
    steps = len(costs)

    alpha = [[0, 0, 0, 0]]
    for t in range(steps):
        new = [None] * 4
        for state, _, _, _, following, level in TRANSITIONS:
            value = alpha[t][state] + costs[t][level]
            if new[following] is None or value < new[following]:
                new[following] = value
        alpha.append(normalize(new))

    beta = [[0, 0, 0, 0]] * (steps + 1)
    for t in range(steps - 1, -1, -1):
        new = [None] * 4
        for state, _, _, _, following, level in TRANSITIONS:
            value = beta[t + 1][following] + costs[t][level]
            if new[state] is None or value < new[state]:
                new[state] = value
        beta[t] = normalize(new)

    llrs = []
    for t in range(steps):
        best = [[None, None], [None, None], [None, None]]
        for state, y, z2, z0, following, level in TRANSITIONS:
            m = alpha[t][state] + costs[t][level] + beta[t + 1][following]
            for bit, value in enumerate((z2, y, z0)):
                if best[bit][value] is None or m < best[bit][value]:
                    best[bit][value] = m
        llrs.append([llr_from_metric(best[bit][0] - best[bit][1], llr_scale) for bit in range(3)])
    return llrs


def llr_from_metric(raw, llr_scale):
    return int(np.clip(int(rnd(raw * int(llr_scale), 12)), -1023, 1023))


def soft_bit(llr):
    magnitude = int(TANH[min(63, abs(llr))])
    return magnitude if llr > 0 else -magnitude if llr < 0 else 0


def llr5(llr):
    return int(np.clip((llr + 4) >> 3, -15, 15))


def sync_mask(sync_start, sync_len):
    position = np.arange(BLOCK)
    return (position >= sync_start) & (position < sync_start + sync_len)


def siso_decode(z, sync_start, sync_len, llr_scale):
    # L(Z2), L(Z1), L(Z0) by block position, zero at sync positions
    z = np.asarray(z, dtype=np.int64)
    is_sync = sync_mask(sync_start, sync_len)
    llr = np.zeros((BLOCK, 3), dtype=np.int64)
    for trellis in range(12):
        positions = [j for j in range(trellis, BLOCK, 12) if not is_sync[j]]
        if positions:
            llr[positions] = decode_trellis(z[positions], llr_scale)
    return llr, is_sync


def siso_pass(z, sync_start, sync_len, last_pass, llr_scale):
    llr, is_sync = siso_decode(z, sync_start, sync_len, llr_scale)
    return fields_from_llr(z, llr, is_sync, last_pass)


def fields_from_llr(z, llr, is_sync, last_pass):
    fields = np.array(z, dtype=np.int64)
    variance = 0
    for j in np.flatnonzero(~is_sync):
        t2, t1, t0 = (soft_bit(int(value)) for value in llr[j])
        variance += 16 * (4096 - t2 * t2) + 4 * (4096 - t1 * t1) + (4096 - t0 * t0)
        if last_pass:
            fields[j] = ((llr5(int(llr[j, 0])) & 31) << 5) | (llr5(int(llr[j, 1])) & 31)
        else:
            fields[j] = (48 * (4 * t2 + 2 * t1 + t0) + 32) >> 6
    if not last_pass:
        fields[is_sync] = np.where(fields[is_sync] >= 0, SYNC_SOFT, -SYNC_SOFT)
    return fields, min(1023, variance >> 15)
