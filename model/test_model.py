# Reference model self-checks

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pnc_model as pm
import pnc_signal as ps

failures = []


def check(name, ok, detail=""):
    print(f"  {'pass' if ok else 'FAIL'}  {name}{'  ' + detail if detail else ''}", flush=True)
    if not ok:
        failures.append(name)


def expect_caught(name, problems):
    """A checker fed a corrupted value must report it."""
    check(f"negative: {name} is caught", bool(problems), f"{len(problems)} mismatches reported")


# Checkers

def primitive_problems(table):
    return [(text, got, want) for text, got, want in table if got != want]


def recip_problems(function, low, high, tolerance):
    problems = []
    for v in range(low, high):
        x, s = function(v)
        ideal = 2.0 ** (30 - s) / v
        if abs(x - ideal) > tolerance:
            problems.append((v, x, s, ideal))
    return problems


def rsqrt_problems(function, low, high, tolerance):
    problems = []
    for v in range(low, high):
        y, s = function(v)
        ideal = 32768.0 * math.sqrt(32768.0 / v) / 2.0 ** s
        if abs(y - ideal) > tolerance:
            problems.append((v, y, s, ideal))
    return problems


def polar_problems(values, phasor_of, mag_of):
    problems = []
    for z in values:
        p = phasor_of(z)
        m = mag_of(z)
        angle = math.atan2(p[1], p[0]) - math.atan2(z[1], z[0])
        angle = (angle + math.pi) % (2 * math.pi) - math.pi
        size = math.hypot(z[0], z[1])
        if abs(angle) > 2e-4 or abs(math.hypot(*p) - 32768) > 8:
            problems.append(("phasor", z, p))
        if size < 2 ** 17 and abs(m - size) > 3 + 2e-4 * size:
            problems.append(("mag", z, m))
    return problems


def gold_bit_serial(c_init, length):
    x1 = 1
    x2 = c_init & 0x7FFFFFFF
    bits = []
    for n in range(pm.GOLD_OFFSET + length):
        if n >= pm.GOLD_OFFSET:
            bits.append((x1 ^ x2) & 1)
        feedback1 = ((x1 >> 3) ^ x1) & 1
        feedback2 = ((x2 >> 3) ^ (x2 >> 2) ^ (x2 >> 1) ^ x2) & 1
        x1 = (x1 >> 1) | (feedback1 << 30)
        x2 = (x2 >> 1) | (feedback2 << 30)
    return bits


def sequence_problems(got, want):
    return [n for n, (a, b) in enumerate(zip(got, want)) if a != b] + ([len(got)] if len(got) != len(want) else [])


def observation_rows(bins, cfg, leak_taps, codes):
    L = leak_taps
    lower = {}
    upper = {}
    for q, j in enumerate(pm.pilot_positions(cfg)):
        lower[j] = complex(*pm.pilot_value(codes[2 * q]))
        upper[j] = complex(*pm.pilot_value(codes[2 * q + 1]))
    received = np.array([complex(i, q) for i, q in bins])
    rows, y, ym = [], [], []
    for j in pm.observation_positions(cfg, L):
        rows.append([lower[j - l] for l in range(-L, L + 1)])
        y.append(received[j])
        ym.append(received[pm.BINS - 1 - j])
        rows.append([upper[j + l] for l in range(-L, L + 1)])
        y.append(received[pm.BINS - 1 - j])
        ym.append(received[j])
    return np.array(rows), np.array(y), np.array(ym)


def sums_problems(sums, rows, y, ym, leak_taps):
    L = leak_taps
    R = rows.conj().T @ rows
    RY = rows.conj().T @ y
    S = rows.conj().T @ ym.conj()
    problems = []
    for (l, lp), value in sums.R.items():
        if complex(*value) != R[l + L, lp + L]:
            problems.append(("R", l, lp))
    for i in range(2 * L + 1):
        if complex(*sums.RY[i]) != RY[i]:
            problems.append(("RY", i))
        if complex(*sums.S[i]) != S[i]:
            problems.append(("S", i))
    if complex(*sums.T) != np.sum(y * ym):
        problems.append(("T",))
    if sums.G != np.sum(np.abs(ym) ** 2):
        problems.append(("G",))
    return problems


def solve_problems(A, cy, cs, tolerance):
    N = len(A)
    matrix = np.array([[complex(*A[i][k]) for k in range(N)] for i in range(N)]) / 32768
    right = np.array([[complex(*A[i][N]), complex(*A[i][N + 1])] for i in range(N)])
    solution = np.linalg.solve(matrix, right)
    problems = []
    for i in range(N):
        for got, want in ((cy[i], solution[i, 0]), (cs[i], solution[i, 1])):
            if abs(complex(*got) - want) > tolerance:
                problems.append((i, got, want))
    return problems


def fit_problems(fitted, true, c0_tolerance, beta_tolerance):
    problems = []
    if abs(fitted[0] - true[0]) > c0_tolerance * abs(true[0]):
        problems.append(("c0", fitted[0], true[0]))
    if abs(fitted[1] - true[1]) > beta_tolerance:
        problems.append(("beta", fitted[1], true[1]))
    return problems


def compensator_problems(bins, beta, w, out, leak_taps):
    """Float form of the compensator; exact except at rounding ties and saturation."""
    received = np.array([complex(i, q) for i, q in bins])
    b = complex(*beta)
    ytilde = received - b * np.conj(received[::-1]) / 32768
    ytilde = np.clip(ytilde.real, -32768, 32767) + 1j * np.clip(ytilde.imag, -32768, 32767)
    z = np.zeros(pm.BINS, dtype=complex)
    for i, tap in enumerate(w):
        l = i - leak_taps
        if l >= 0:
            z[l:] += complex(*tap) * ytilde[:pm.BINS - l]
        else:
            z[:l] += complex(*tap) * ytilde[-l:]
    z = z / 8192
    z = np.clip(z.real, -32768, 32767) + 1j * np.clip(z.imag, -32768, 32767)
    return [n for n in range(pm.BINS) if abs(complex(*out[n]) - z[n]) > 2.5]


# Checks

def check_primitives():
    print("primitives", flush=True)
    table = [
        ("sat(70000, 16)", pm.sat(70000, 16), 32767),
        ("sat(-70000, 16)", pm.sat(-70000, 16), -32768),
        ("sat18(-131073)", pm.sat18(-131073), -131072),
        ("rnd(-3, 1)", pm.rnd(-3, 1), -1),
        ("rnd(-1, 1)", pm.rnd(-1, 1), 0),
        ("rnd(5, 0)", pm.rnd(5, 0), 5),
        ("rnd(-16384, 15)", pm.rnd(-16384, 15), 0),
        ("rnd(-16385, 15)", pm.rnd(-16385, 15), -1),
        ("mul(32768, 32768)", pm.mul(32768, 32768), 32768),
        ("mul(131071, 131071)", pm.mul(131071, 131071), 131071),
        ("neg(-131072)", pm.neg(-131072), 131071),
        ("scale(-3, -1)", pm.scale(-3, -1), -1),
        ("scale(40000, 2)", pm.scale(40000, 2), 131071),
        ("norm(1)", pm.norm(1), 14),
        ("norm(16384)", pm.norm(16384), 0),
        ("norm(32768)", pm.norm(32768), -1),
        ("cmul((0,32768),(0,32768))", pm.cmul((0, 32768), (0, 32768)), (-32768, 0)),
        ("cmulc((0,32768),(0,32768))", pm.cmulc((0, 32768), (0, 32768)), (32768, 0)),
        ("cmulc conj of -131072", pm.cmulc((0, 32768), (0, -131072)), (-131072, 0)),
        ("recip(0) = recip(1)", pm.recip(0), pm.recip(1)),
        ("rsqrt(-5) = rsqrt(1)", pm.rsqrt(-5), pm.rsqrt(1)),
        ("rsqrt shift of 8191", pm.rsqrt_shift(8191), 2),
        ("rsqrt shift of 65536", pm.rsqrt_shift(65536), -2),
        ("phasor(0)", pm.phasor((0, 0)), (32768, 0)),
        ("mag(0)", pm.mag((0, 0)), 0),
        ("wrap(2**18, 19)", pm.wrap(1 << 18, 19), -(1 << 18)),
    ]
    problems = primitive_problems(table)
    check("hand values", not problems, str(problems) if problems else f"{len(table)} values")
    expect_caught("corrupted hand value", primitive_problems([("rnd(-3, 1)", pm.rnd(-3, 1), -2)]))


def check_recip_rsqrt():
    print("recip and rsqrt over every 17-bit input", flush=True)
    problems = recip_problems(pm.recip, 1, 1 << 17, 5.0)
    check("recip within 5 LSB", not problems, str(problems[:3]))
    problems = rsqrt_problems(pm.rsqrt, 1, 1 << 17, 5.0)
    check("rsqrt within 5 LSB", not problems, str(problems[:3]))

    def bad_recip(v):
        x, s = pm.recip(v)
        return (x + 6, s) if v == 20000 else (x, s)

    def bad_rsqrt(v):
        y, s = pm.rsqrt(v)
        return (y, s + 1) if v == 9000 else (y, s)

    expect_caught("recip off by 6 LSB", recip_problems(bad_recip, 19990, 20010, 5.0))
    expect_caught("rsqrt with a wrong shift", rsqrt_problems(bad_rsqrt, 8990, 9010, 5.0))


def check_polar():
    print("phasor and magnitude", flush=True)
    rng = np.random.default_rng(7)
    values = []
    for width in (3, 8, 16, 18, 19, 24):
        for _ in range(400):
            values.append((int(rng.integers(-(1 << (width - 1)), 1 << (width - 1))),
                           int(rng.integers(-(1 << (width - 1)), 1 << (width - 1)))))
    values += [(-262144, -262144), (262143, 0), (0, -1), (1, 1), (-32768, 0), (-131072, 131071)]
    values = [v for v in values if v != (0, 0)]
    problems = polar_problems(values, pm.phasor, pm.mag)
    check("phasor angle and magnitude", not problems, f"{len(values)} values" if not problems else str(problems[:3]))
    expect_caught("phasor with Q negated",
                  polar_problems([(1000, 700)], lambda z: pm.conj(pm.phasor(z)), pm.mag))


def check_gold():
    print("Gold sequence against a bit-serial generator", flush=True)
    problems = []
    for seed, index in ((0, 0), (0x1234, 0), (0xBEEF, 17), (0xFFFF, 1119), (1, 1)):
        init = pm.c_init(seed, index)
        problems += sequence_problems(pm.gold_sequence(init, 512), gold_bit_serial(init, 512))
    check("sequence matches for five c_init values", not problems, str(problems[:3]))
    corrupted = pm.gold_sequence(pm.c_init(0x1234, 3), 512)
    corrupted[100] ^= 1
    expect_caught("flipped Gold bit", sequence_problems(corrupted, gold_bit_serial(pm.c_init(0x1234, 3), 512)))

    cfg = pm.Config()
    codes = pm.pilot_codes(0x1234, 3, cfg)
    bits = gold_bit_serial(pm.c_init(0x1234, 3), 4 * cfg.pilot_count)
    want = [bits[2 * v] * 2 + bits[2 * v + 1] for v in range(2 * cfg.pilot_count)]
    check("pilot codes take c(2v) as bit 1", codes == want, f"{len(codes)} codes")


def check_pattern():
    print("pilot pattern", flush=True)
    cfg = pm.Config(taps=1, iterations=6, cluster_len=5, cluster_count=25, cluster_spacing=30, cluster_offset=67)
    positions = pm.pilot_positions(cfg)
    check("pattern ends at bin 791", positions[-1] == 791 and len(positions) == 125)
    check("observation count", len(pm.observation_positions(cfg, 1)) == 25 * 3
          and len(pm.observation_positions(cfg, 2)) == 25)
    check("valid pattern accepted", not pm.config_errors(cfg, 1))
    bad = [
        pm.Config(cluster_len=2),
        pm.Config(cluster_len=16, cluster_count=8, cluster_spacing=16),
        pm.Config(cluster_count=0),
        pm.Config(cluster_len=5, cluster_count=26, cluster_spacing=30, cluster_offset=0),
        pm.Config(cluster_spacing=2),
        pm.Config(cluster_len=5, cluster_count=25, cluster_spacing=30, cluster_offset=68),
        pm.Config(taps=2),
        pm.Config(iterations=5),
        pm.Config(iterations=13),
    ]
    refused = [bool(pm.config_errors(c, 1)) for c in bad]
    check("bad patterns refused", all(refused), str(refused))
    check("L_c 3 refused with LEAK_TAPS 2", bool(pm.config_errors(pm.Config(taps=2), 2)))

    # observation positions, P = N_c (L_c - 2L)
    for leak_taps, length in ((1, 3), (2, 5)):
        few = pm.Config(taps=leak_taps, cluster_len=length, cluster_count=4, cluster_spacing=30)
        check(f"L {leak_taps}: four clusters of {length} bins refused", pm.config_errors(few, leak_taps) == [
            "observation positions"], str(pm.config_errors(few, leak_taps)))
        short = pm.Config(taps=leak_taps, cluster_len=length, cluster_count=23, cluster_spacing=30)
        check(f"L {leak_taps}: 23 positions refused", pm.config_errors(short, leak_taps) == ["observation positions"],
              str(pm.config_errors(short, leak_taps)))
        least = pm.Config(taps=leak_taps, cluster_len=length, cluster_count=24, cluster_spacing=30)
        check(f"L {leak_taps}: 24 positions accepted", not pm.config_errors(least, leak_taps),
              str(pm.config_errors(least, leak_taps)))


def synthetic(seed, cfg, leak_taps, index=None, **channel):
    rng = np.random.default_rng(seed)
    codes = pm.pilot_codes(0x1234, seed % 1120 if index is None else index, cfg)
    settings = dict(cpe=0.9, gain=1.05, beta=0.045 * np.exp(2.2j), ici=ps.random_ici(rng, leak_taps, 0.04),
                    noise=0.0)
    settings.update(channel)
    return ps.make_symbol(rng, cfg, codes, ps.Channel(**settings)), codes


def self_combine(iteration, est):
    return (8 * est[0], 8 * est[1])


def check_estimator():
    print("estimator against numpy least squares, noise free", flush=True)
    for leak_taps, cfg in ((1, pm.Config()),
                           (1, pm.Config(taps=1, iterations=12, cluster_len=4, cluster_count=32,
                                         cluster_spacing=24, cluster_offset=4)),
                           (2, pm.Config(taps=2, iterations=6, cluster_len=5, cluster_count=24,
                                         cluster_spacing=32, cluster_offset=10))):
        label = f"L {leak_taps}, L_c {cfg.cluster_len}, N_c {cfg.cluster_count}"
        symbol, codes = synthetic(11 + leak_taps + cfg.cluster_len, cfg, leak_taps)
        sums = pm.estimate(symbol.bins, cfg, leak_taps, codes)
        rows, y, ym = observation_rows(symbol.bins, cfg, leak_taps, codes)
        problems = sums_problems(sums, rows, y, ym, leak_taps)
        check(f"{label}: exact sums", not problems, str(problems[:3]))
        if leak_taps == 1:
            corrupted = pm.Sums(dict(sums.R), list(sums.RY), list(sums.S), sums.T, sums.G + 1, sums.D)
            expect_caught("G off by one", sums_problems(corrupted, rows, y, ym, leak_taps))

        # float fit of the same observations
        design = np.column_stack([rows, ym.conj()])
        solution = np.linalg.lstsq(design, y, rcond=None)[0]
        true_c0 = symbol.true_c0
        true_beta = symbol.channel.beta * 32768
        problems = fit_problems((solution[leak_taps], solution[-1] * 32768), (true_c0, true_beta), 1e-3, 2.0)
        check(f"{label}: numpy fit matches the channel", not problems,
              f"c0 {solution[leak_taps]:.1f} vs {true_c0:.1f}, beta {solution[-1] * 32768:.1f} vs {true_beta:.1f}")

        # fixed-point solve
        solve = pm.convert(sums, cfg, leak_taps)
        cy, cs = pm.eliminate(solve.A)
        problems = solve_problems(solve.A, cy, cs, 4.0)
        check(f"{label}: elimination within 4 LSB of a float solve", not problems, str(problems[:2]))
        if leak_taps == 1:
            corrupted = list(cy)
            corrupted[1] = (cy[1][0] + 9, cy[1][1])
            expect_caught("cy off by 9 LSB", solve_problems(solve.A, corrupted, cs, 4.0))

        # model fit after the iterations
        result = pm.chain_model(symbol.bins, cfg, leak_taps, codes, pm.REF_RESET, True, self_combine)
        c0 = complex(*result.c[leak_taps])
        beta = complex(*result.beta)
        problems = fit_problems((c0, beta), (true_c0, true_beta), 0.015, 100.0)
        check(f"{label}: model c0 and beta close to the channel", not problems,
              f"c0 {c0:.0f} vs {true_c0:.0f}, beta {beta:.0f} vs {true_beta:.0f}")
        for l in range(-leak_taps, leak_taps + 1):
            if l:
                tap = complex(*result.c[l + leak_taps])
                true_tap = symbol.taps[l] * symbol.channel.pilot_level * 32768
                check(f"{label}: leakage tap {l:+d}", abs(tap - true_tap) < 0.01 * abs(true_c0),
                      f"{tap:.0f} vs {true_tap:.0f}")
    expect_caught("c0 with a 2 percent error", fit_problems((1.02 * 10000, 0j), (10000, 0j), 0.015, 100.0))


def check_compensator():
    print("compensator on synthetic symbols", flush=True)
    cfg = pm.Config()
    for seed, cpe, beta in ((21, 0.6, 0.05 * np.exp(1j)), (22, -2.5, 0.06 * np.exp(-2j)), (23, 3.1, 0.03)):
        symbol, codes = synthetic(seed, cfg, 1, cpe=cpe, beta=beta, noise=3e-4)
        result = pm.chain_model(symbol.bins, cfg, 1, codes, pm.REF_RESET, True, self_combine)
        before = ps.evm_before(symbol)
        after = ps.evm_after(symbol, result.out)
        check(f"cpe {math.degrees(cpe):6.1f} deg, |beta| {abs(beta):.3f}: image and phase removed",
              before > 0.3 and after < 0.02, f"evm before {before:.4f}, after {after:.4f}")
        problems = compensator_problems(symbol.bins, result.beta, result.w, result.out, 1)
        check("compensator matches its float form", not problems, f"{len(problems)} bins differ")
    # The check allows 2.5 LSB and a good bin can already sit that far off, so only a bin
    # moved by more than 5 LSB is surely caught.
    corrupted = list(result.out)
    corrupted[791] = (corrupted[791][0] + 6, corrupted[791][1])
    expect_caught("output bin off by 6 LSB", compensator_problems(symbol.bins, result.beta, result.w, corrupted, 1))

    # without the image cancellation the image stays
    plain = pm.compensate(symbol.bins, (0, 0), result.w, 1)
    check("image left in place when beta is zero", ps.evm_after(symbol, plain) > 2 * after,
          f"evm {ps.evm_after(symbol, plain):.4f}")


def check_top():
    print("top model in lockstep", flush=True)
    cfg = pm.Config()
    chain_bins = []
    symbols = []
    for c in range(8):
        symbol, codes = synthetic(40 + c, cfg, 1, index=40, cpe=math.radians(45 * c + 10), noise=5e-4)
        chain_bins.append(symbol.bins)
        symbols.append(symbol)
    for mask in (0xFF, 0x5A):
        refs = [pm.REF_RESET] * 8
        results, combined = pm.top_model(chain_bins, cfg, 1, codes, refs, 1, mask)
        problems = []
        for it, common in enumerate(combined):
            want = [0, 0]
            for c in range(8):
                if (mask >> c) & 1:
                    want[0] += results[c].estimates[it][0]
                    want[1] += results[c].estimates[it][1]
            if tuple(want) != common:
                problems.append(it)
        check(f"mask {mask:02x}: combined vector is the masked sum", not problems)
        worst = max(ps.evm_after(symbols[c], results[c].out) for c in range(8))
        check(f"mask {mask:02x}: every chain compensated, phases 10 to 325 degrees", worst < 0.03,
              f"worst evm {worst:.4f}")

        # the same chain run alone with the recorded combined vectors
        replay = pm.chain_model(chain_bins[3], cfg, 1, codes, pm.REF_RESET, 1,
                                lambda iteration, est: combined[iteration - 1])
        check(f"mask {mask:02x}: chain 3 alone matches its lockstep run",
              replay.out == results[3].out and replay.estimates == results[3].estimates)
        angles = [math.degrees(math.atan2(r.estimates[0][1], r.estimates[0][0])) for r in results]
        check(f"mask {mask:02x}: reference symbol estimates are real", max(abs(a) for a in angles) < 0.1,
              f"largest angle {max(abs(a) for a in angles):.3f} deg")


def image_left(symbol, out):
    """Image left in the output, dBc: a least-squares fit of the data bins to the sent
    symbols and their mirrors."""
    fit = ps.output_fit(symbol, out)
    return 20 * math.log10(max(abs(fit[1]) / abs(fit[0]), 1e-9))


def low_level_images(leak_taps, level, seed, cfg=None, gold_seed=0x1234, index=None):
    """Eight aligned chains, pilots and QPSK data at one level per part, common phase
    only, 1 LSB of noise per part; the worst image left."""
    if cfg is None:
        cfg = pm.Config(**({} if leak_taps == 1 else dict(taps=2, cluster_len=5, cluster_count=24,
                                                          cluster_spacing=32)))
    rng = np.random.default_rng(seed)
    codes = pm.pilot_codes(gold_seed, seed % 1120 if index is None else index, cfg)
    symbols = ps.low_level_symbols(rng, cfg, codes, level)
    results, _ = pm.top_model([s.bins for s in symbols], cfg, leak_taps, codes, [pm.REF_RESET] * 8, 1, 0xFF)
    return max(image_left(s, r.out) for s, r in zip(symbols, results))


def check_low_level():
    print("image fit at low pilot levels, no image in the input", flush=True)
    for leak_taps, level in ((1, 0.030), (1, 0.036), (1, 0.040), (1, 0.045), (1, 0.30), (2, 0.030), (2, 0.040)):
        worst = low_level_images(leak_taps, level, 61 + int(level * 1000))
        check(f"L {leak_taps}, pilots at {100 * level:4.1f}% of full scale: image left below -30 dBc",
              worst < -30.0, f"worst of 8 chains {worst:.1f} dBc")

    # the fixed shift of t, g and the image terms must fail the same bound
    scaled = pm.image_shift
    pm.image_shift = lambda G, e: 0
    try:
        worst = low_level_images(1, 0.036, 61 + 36)
    finally:
        pm.image_shift = scaled
    check("negative: image fit without the shift k is caught", worst >= -30.0, f"worst {worst:.1f} dBc")

    # every cluster shape at the fewest positions that a commit accepts
    for leak_taps in (1, 2):
        worst = -99.0
        shapes = [(length, pm.MIN_POSITIONS // (length - 2 * leak_taps)) for length in range(2 * leak_taps + 1, 16)
                  if pm.MIN_POSITIONS % (length - 2 * leak_taps) == 0]
        for n, (length, count) in enumerate(shapes):
            cfg = pm.Config(taps=leak_taps, cluster_len=length, cluster_count=count, cluster_spacing=length + 3)
            for trial in range(3):
                level = (0.030, 0.036, 0.10)[trial]
                worst = max(worst, low_level_images(leak_taps, level, 700 + 10 * n + trial, cfg,
                                                    gold_seed=(4099 * n + 977 * trial) % 65536))
        check(f"L {leak_taps}, {len(shapes)} cluster shapes with {pm.MIN_POSITIONS} positions: image left below -30 dBc",
              worst < -30.0, f"worst of {3 * len(shapes)} symbols of 8 chains {worst:.1f} dBc")

    # four clusters of 2L + 1 bins, which a commit refuses, leave more than the bound
    limit = pm.MIN_POSITIONS
    pm.MIN_POSITIONS = 0
    try:
        worst = max(low_level_images(leak_taps, level, 800 + leak_taps,
                                     pm.Config(taps=leak_taps, cluster_len=length, cluster_count=4,
                                               cluster_spacing=spacing), gold_seed=gold_seed, index=0)
                    for leak_taps, length, spacing, gold_seed in ((1, 3, 24, 48656), (2, 5, 30, 21655))
                    for level in (0.032, 0.30))
    finally:
        pm.MIN_POSITIONS = limit
    check("negative: image left with four clusters of 2L + 1 bins is caught", worst >= -30.0,
          f"worst {worst:.1f} dBc")


def check_reference():
    print("reference symbol after a reset", flush=True)
    cfg = pm.Config()
    symbol, codes = synthetic(31, cfg, 1, cpe=math.radians(180.0), noise=5e-4)
    fresh = pm.chain_model(symbol.bins, cfg, 1, codes, pm.REF_RESET, 1, self_combine)
    stale = pm.chain_model(symbol.bins, cfg, 1, codes, (-23170, 23170), 1, self_combine)
    check("results independent of the starting phasor",
          fresh.out == stale.out and fresh.estimates == stale.estimates and fresh.ref == stale.ref)
    later = pm.chain_model(symbol.bins, cfg, 1, codes, (-23170, 23170), 0, self_combine)
    check("a non-reference symbol keeps the old phasor", later.ref == (-23170, 23170) and later.estimates != fresh.estimates)


def main():
    check_primitives()
    check_recip_rsqrt()
    check_polar()
    check_gold()
    check_pattern()
    check_estimator()
    check_compensator()
    check_top()
    check_low_level()
    check_reference()
    if failures:
        print(f"{len(failures)} checks failed: {', '.join(failures)}")
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
