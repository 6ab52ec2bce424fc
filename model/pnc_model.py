# Andkhoy-PNC reference model

from dataclasses import dataclass, field

BINS = 1584
HALF = 792
MIN_POSITIONS = 24
GOLD_OFFSET = 1600
MAX_ITERATIONS = 12
MAX_PILOT_VALUES = 256
REF_RESET = (32768, 0)


# Integer primitives

def wrap(v, b):
    v &= (1 << b) - 1
    return v - (1 << b) if v >> (b - 1) else v


def sat(v, b):
    high = (1 << (b - 1)) - 1
    low = -(1 << (b - 1))
    return max(low, min(high, v))


def sat16(v):
    return sat(v, 16)


def sat18(v):
    return sat(v, 18)


def rnd(v, k):
    if k == 0:
        return v
    return (v + (1 << (k - 1))) >> k


def shift(v, k):
    return v << k if k >= 0 else v >> -k


def mul(a, b):
    return sat18(rnd(a * b, 15))


def neg(a):
    return sat18(-a)


def add(a, b):
    return sat18(a + b)


def sub(a, b):
    return sat18(a - b)


def scale(v, s):
    if s >= 0:
        return sat18(v << s)
    return sat18(rnd(v, -s))


def norm(m):
    assert m > 0
    return 15 - m.bit_length()


# Complex primitives on (I, Q) integer pairs

def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (add(a[0], b[0]), add(a[1], b[1]))


def csub(a, b):
    return (sub(a[0], b[0]), sub(a[1], b[1]))


def cneg(a):
    return (neg(a[0]), neg(a[1]))


def cmul(a, b):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    return (sat18(rnd(real, 15)), sat18(rnd(imag, 15)))


def cmulc(a, b):
    return cmul(a, conj(b))


def rmul(a, r):
    return (mul(a[0], r), mul(a[1], r))


def cscale(a, s):
    return (scale(a[0], s), scale(a[1], s))


def recip(v):
    if v <= 0:
        v = 1
    k = norm(v)
    u = shift(v, k)
    x = 92521 - mul(61682, u)
    for _ in range(3):
        e = mul(u, x)
        x = mul(x, 65536 - e)
    return (x, k)


def rsqrt_shift(v):
    k = 15 - v.bit_length()
    if k % 2:
        k -= 1
    return k


def rsqrt(v):
    if v <= 0:
        v = 1
    k = rsqrt_shift(v)
    u = shift(v, k)
    y = 72090 - mul(40960, u)
    for _ in range(3):
        a = mul(y, y)
        b = mul(u, a)
        y = mul(y, 49152 - rnd(b, 1))
    return (y, k // 2)


def _polar(z):
    magnitude = max(abs(z[0]), abs(z[1]))
    if magnitude == 0:
        return None
    k = norm(magnitude)
    zn = (shift(z[0], k), shift(z[1], k))
    q = add(mul(zn[0], zn[0]), mul(zn[1], zn[1]))
    y, s = rsqrt(q)
    return k, zn, q, y, s


def phasor(z):
    polar = _polar(z)
    if polar is None:
        return (32768, 0)
    k, zn, q, y, s = polar
    return (scale(mul(zn[0], y), s), scale(mul(zn[1], y), s))


def mag(z):
    polar = _polar(z)
    if polar is None:
        return 0
    k, zn, q, y, s = polar
    return scale(mul(q, y), s - k)


# Configuration and pilot pattern

@dataclass
class Config:
    taps: int = 1
    iterations: int = 6
    cluster_len: int = 3
    cluster_count: int = 32
    cluster_spacing: int = 24
    cluster_offset: int = 10

    @property
    def pilot_count(self):
        return self.cluster_len * self.cluster_count


def config_errors(cfg, leak_taps):
    errors = []
    if not 2 * leak_taps + 1 <= cfg.cluster_len <= 15:
        errors.append("cluster length")
    if cfg.cluster_count < 1 or cfg.pilot_count > 128:
        errors.append("cluster count")
    if cfg.cluster_count * (cfg.cluster_len - 2 * leak_taps) < MIN_POSITIONS:
        errors.append("observation positions")
    if cfg.cluster_spacing < cfg.cluster_len:
        errors.append("cluster spacing")
    last = cfg.cluster_offset + (cfg.cluster_count - 1) * cfg.cluster_spacing + cfg.cluster_len - 1
    if last > HALF - 1:
        errors.append("pattern end")
    if not 0 <= cfg.taps <= leak_taps:
        errors.append("taps")
    if not 6 <= cfg.iterations <= 12:
        errors.append("iterations")
    return errors


def pilot_positions(cfg):
    positions = []
    for cluster in range(cfg.cluster_count):
        start = cfg.cluster_offset + cluster * cfg.cluster_spacing
        for t in range(cfg.cluster_len):
            positions.append(start + t)
    return positions


def observation_positions(cfg, leak_taps):
    positions = []
    for cluster in range(cfg.cluster_count):
        start = cfg.cluster_offset + cluster * cfg.cluster_spacing
        for t in range(leak_taps, cfg.cluster_len - leak_taps):
            positions.append(start + t)
    return positions


# Pilot reference

def gold_sequence(c_init, length):
    total = GOLD_OFFSET + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for b in range(31):
        x2[b] = (c_init >> b) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return [x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length)]


def c_init(seed, symbol_index):
    return seed * 2 ** 11 + symbol_index


def pilot_codes(seed, symbol_index, cfg):
    count = 2 * cfg.pilot_count
    c = gold_sequence(c_init(seed, symbol_index), 2 * count)
    return [(c[2 * v] << 1) | c[2 * v + 1] for v in range(count)]


def pilot_value(code):
    return (1 - 2 * ((code >> 1) & 1), 1 - 2 * (code & 1))


# Estimator sums

@dataclass
class Sums:
    R: dict
    RY: list
    S: list
    T: tuple
    G: int
    D: int


def _conj_product(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def _product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def _acc(total, term):
    return (total[0] + term[0], total[1] + term[1])


def estimate(bins, cfg, leak_taps, codes):
    L = leak_taps
    N = 2 * L + 1
    lower = {}
    upper = {}
    for q, j in enumerate(pilot_positions(cfg)):
        lower[j] = pilot_value(codes[2 * q])
        upper[j] = pilot_value(codes[2 * q + 1])

    R = {(l, lp): (0, 0) for l in range(-L, L + 1) for lp in range(l, L + 1)}
    RY = [(0, 0)] * N
    S = [(0, 0)] * N
    T = (0, 0)
    G = 0

    # accumulate lower and upper observations
    positions = observation_positions(cfg, L)
    for j in positions:
        observations = (
            ([lower[j - l] for l in range(-L, L + 1)], bins[j], bins[BINS - 1 - j]),
            ([upper[j + l] for l in range(-L, L + 1)], bins[BINS - 1 - j], bins[j]),
        )
        for a, y, ym in observations:
            for l in range(-L, L + 1):
                for lp in range(l, L + 1):
                    R[(l, lp)] = _acc(R[(l, lp)], _conj_product(a[l + L], a[lp + L]))
                RY[l + L] = _acc(RY[l + L], _conj_product(a[l + L], y))
                S[l + L] = _acc(S[l + L], _conj_product(a[l + L], conj(ym)))
            T = _acc(T, _product(y, ym))
            G += ym[0] * ym[0] + ym[1] * ym[1]

    D = R[(0, 0)][0]
    assert D == 4 * len(positions)
    return Sums(R, RY, S, T, G, D)


# Solve

@dataclass
class SolveInput:
    A: list
    t: tuple
    g: int
    e: int
    k: int


def image_shift(G, e):
    return min(14, max(0, 30 + e - G.bit_length()))


def convert(sums, cfg, leak_taps):
    L = leak_taps
    N = 2 * L + 1
    e = sums.D.bit_length()
    A = [[(0, 0)] * (N + 2) for _ in range(N)]

    # scale the normal equations
    for i in range(N):
        for ip in range(i, N):
            r = sums.R[(i - L, ip - L)]
            entry = (r[0] << (15 - e), r[1] << (15 - e))
            A[i][ip] = entry
            if ip != i:
                A[ip][i] = conj(entry)
        A[i][i] = (A[i][i][0] + 128, A[i][i][1])
        A[i][N] = (sat18(sums.RY[i][0] >> e), sat18(sums.RY[i][1] >> e))
        A[i][N + 1] = (sat18(sums.S[i][0] >> e), sat18(sums.S[i][1] >> e))

    # scale the image fit to the pilot level
    k = image_shift(sums.G, e)
    t = (sat18(sums.T[0] >> (15 + e - k)), sat18(sums.T[1] >> (15 + e - k)))
    g = sat18(sums.G >> (15 + e - k))

    # isolate the inactive taps
    for i in range(N):
        if abs(i - L) > cfg.taps:
            for col in range(N + 2):
                A[i][col] = (0, 0)
            for j in range(N):
                A[j][i] = (0, 0)
            A[i][i] = (32768, 0)
    return SolveInput(A, t, g, e, k)


def eliminate(A):
    N = len(A)
    A = [row[:] for row in A]
    for i in range(N):
        r, s = recip(A[i][i][0])
        for k in range(i + 1, N + 2):
            A[i][k] = cscale(rmul(A[i][k], r), s)
        for j in range(N):
            if j == i:
                continue
            f = A[j][i]
            for k in range(i + 1, N + 2):
                A[j][k] = csub(A[j][k], cmul(f, A[i][k]))
    cy = [A[i][N] for i in range(N)]
    cs = [A[i][N + 1] for i in range(N)]
    return cy, cs


def phase_est_word(c0, ref):
    est = cmulc(c0, ref)
    return (sat(rnd(est[0], 2), 16), sat(rnd(est[1], 2), 16))


def image_term(b, c, k):
    real = b[0] * c[0] + b[1] * c[1]
    imag = b[0] * c[1] - b[1] * c[0]
    return (sat18(rnd(real, 15 - k)), sat18(rnd(imag, 15 - k)))


def image_update(t, bs, c, rg, sg, k):
    acc = t
    for i in range(len(c)):
        acc = csub(acc, image_term(bs[i], c[i], k))
    return cscale(rmul(acc, rg), sg)


def taps(c, leak_taps):
    L = leak_taps
    c0 = c[L]
    q0 = add(mul(c0[0], c0[0]), mul(c0[1], c0[1]))
    r0, s0 = recip(q0)
    w = [(0, 0)] * len(c)
    w[L] = (scale(mul(c0[0], r0), s0 - 3), scale(mul(neg(c0[1]), r0), s0 - 3))
    for i in range(len(c)):
        if i != L:
            ratio = cscale(cmul(c[i], w[L]), 3)
            w[i] = cneg(cmul(ratio, w[L]))
    return w


# Compensator

def cancel_image(bins, beta):
    ytilde = []
    for n in range(BINS):
        y = bins[n]
        ym = bins[BINS - 1 - n]
        image = _product(beta, conj(ym))
        ytilde.append((sat16(y[0] - rnd(image[0], 15)), sat16(y[1] - rnd(image[1], 15))))
    return ytilde


def compensate(bins, beta, w, leak_taps):
    L = leak_taps
    ytilde = cancel_image(bins, beta)
    out = []
    for n in range(BINS):
        z = (0, 0)
        for i in range(len(w)):
            m = n - (i - L)
            if 0 <= m < BINS:
                z = _acc(z, _product(w[i], ytilde[m]))
        out.append((sat16(rnd(z[0], 13)), sat16(rnd(z[1], 13))))
    return out


# Chain model

@dataclass
class ChainResult:
    estimates: list
    combined: list
    out: list
    ref: tuple
    beta: tuple
    c: list
    w: list
    sums: Sums = None
    solve: SolveInput = None
    cy: list = field(default_factory=list)
    cs: list = field(default_factory=list)


def chain_process(bins, cfg, leak_taps, codes, ref, sym_ref, sums=None):
    """Yields each phase_est and expects the combined vector back by send().

    Given sums, the solve starts from them instead of from the estimator.
    """
    L = leak_taps
    N = 2 * L + 1
    assert not config_errors(cfg, leak_taps), config_errors(cfg, leak_taps)
    assert len(codes) >= 2 * cfg.pilot_count

    if sums is None:
        sums = estimate(bins, cfg, L, codes)
    solve = convert(sums, cfg, L)
    cy, cs = eliminate(solve.A)
    bs = [solve.A[i][N + 1] for i in range(N)]
    rg, sg = recip(solve.g)

    beta = (0, 0)
    estimates = []
    combined = []
    for iteration in range(cfg.iterations):
        # remove the image from the tap estimate
        c = [csub(cy[i], cmul(beta, cs[i])) for i in range(N)]
        if sym_ref and iteration == 0:
            ref = phasor(c[L])

        # exchange the estimate for the combined vector
        est = phase_est_word(c[L], ref)
        estimates.append(est)
        common = yield est
        combined.append(common)

        # rotate c0 onto the combined phase
        p = phasor(common)
        m = mag(c[L])
        w = cmul(p, ref)
        c[L] = rmul(w, m)

        beta = image_update(solve.t, bs, c, rg, sg, solve.k)

    w = taps(c, L)
    out = compensate(bins, beta, w, L)
    return ChainResult(estimates, combined, out, ref, beta, c, w, sums, solve, cy, cs)


def chain_model(bins, cfg, leak_taps, codes, ref, sym_ref, combine):
    """Runs one symbol; combine(iteration, phase_est) returns the 19-bit combined vector."""
    process = chain_process(bins, cfg, leak_taps, codes, ref, sym_ref)
    est = next(process)
    iteration = 1
    while True:
        common = combine(iteration, est)
        assert all(-(1 << 18) <= v < (1 << 18) for v in common)
        try:
            est = process.send(common)
        except StopIteration as stop:
            return stop.value
        iteration += 1


def combine_sum(estimates, mask):
    total_i = 0
    total_q = 0
    for chain, est in enumerate(estimates):
        if (mask >> chain) & 1:
            total_i += est[0]
            total_q += est[1]
    return (wrap(total_i, 19), wrap(total_q, 19))


def top_model(chain_bins, cfg, leak_taps, codes, refs, sym_ref, mask):
    """Runs eight chains in lockstep; returns the chain results and the combined vectors."""
    processes = [chain_process(chain_bins[c], cfg, leak_taps, codes, refs[c], sym_ref)
                 for c in range(len(chain_bins))]
    estimates = [next(p) for p in processes]
    results = [None] * len(processes)
    combined = []
    while True:
        common = combine_sum(estimates, mask)
        combined.append(common)
        finished = 0
        for c, p in enumerate(processes):
            try:
                estimates[c] = p.send(common)
            except StopIteration as stop:
                results[c] = stop.value
                finished += 1
        if finished:
            assert finished == len(processes)
            return results, combined


# Word packing

def pack_bin(z):
    return ((z[0] & 0xFFFF) << 16) | (z[1] & 0xFFFF)


def unpack_bin(word):
    return (wrap(word >> 16, 16), wrap(word & 0xFFFF, 16))


def pack_common(v):
    return ((v[0] & 0x7FFFF) << 19) | (v[1] & 0x7FFFF)
