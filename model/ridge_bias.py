# Ridge bias of the image fit

import argparse
import multiprocessing
import sys

import numpy as np

import pnc_model as pm
import pnc_signal as ps

SEEDS = 1 << 16
INDICES = 1120
CHUNK = 16384


def gold_bits(inits, length):
    """pm.gold_sequence for many c_init values at once. Each bit of x2 is kept as
    the mask of the c_init bits whose parity gives it."""
    total = pm.GOLD_OFFSET + length
    x1 = [1] + [0] * (total + 30)
    x2 = [1 << bit for bit in range(31)] + [0] * total
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    bits = np.empty((len(inits), length), np.uint8)
    for n in range(length):
        parity = np.bitwise_count(inits & x2[pm.GOLD_OFFSET + n]) & 1
        bits[:, n] = parity ^ x1[pm.GOLD_OFFSET + n]
    return bits


def exact_fit(inits, cluster_len, cluster_count, leak_taps, iterations=range(6, 13)):
    """The solve's alternation in exact arithmetic for a noise-free symbol with
    c0 = 1, no leakage and no image. Returns, over the given iteration counts, the
    largest abs(beta) and the smallest and largest abs(c0) of each symbol."""
    codes = gold_bits(inits, 8 * cluster_len * cluster_count).astype(np.int64)
    values = (1 - 2 * codes[:, 0::2]) + 1j * (1 - 2 * codes[:, 1::2])
    lower = values[:, 0::2]
    upper = values[:, 1::2]

    # observation rows, lower then upper sideband of every position; with
    # contiguous clusters from bin 0 a position's bin is its pilot index
    packed = pm.Config(cluster_len=cluster_len, cluster_count=cluster_count, cluster_spacing=cluster_len,
                       cluster_offset=0)
    rows, y, mirror = [], [], []
    for q in pm.observation_positions(packed, leak_taps):
        rows.append(np.stack([lower[:, q - l] for l in range(-leak_taps, leak_taps + 1)], 1))
        y.append(lower[:, q])
        mirror.append(upper[:, q])
        rows.append(np.stack([upper[:, q + l] for l in range(-leak_taps, leak_taps + 1)], 1))
        y.append(upper[:, q])
        mirror.append(lower[:, q])
    a = np.stack(rows, 1)
    y = np.stack(y, 1)
    mirror = np.stack(mirror, 1)

    # sums of the estimator
    R = np.einsum('bmi,bmj->bij', a.conj(), a)
    by = np.einsum('bmi,bm->bi', a.conj(), y)
    bs = np.einsum('bmi,bm->bi', a.conj(), mirror.conj())
    T = np.sum(y * mirror, 1)
    G = np.sum(abs(mirror) ** 2, 1)

    # ridge of 128 on A = R << (15 - e), in units of R
    D = 2 * a.shape[1]
    ridge = 128.0 * 2.0 ** (D.bit_length() - 15)
    A = R + ridge * np.eye(2 * leak_taps + 1)[None]
    cy = np.linalg.solve(A, by[..., None])[..., 0]
    cs = np.linalg.solve(A, bs[..., None])[..., 0]

    beta = np.zeros(len(inits), complex)
    image = np.zeros(len(inits))
    c0_low = np.full(len(inits), np.inf)
    c0_high = np.zeros(len(inits))
    for iteration in range(1, max(iterations) + 1):
        c = cy - beta[:, None] * cs
        beta = (T - np.einsum('bi,bi->b', bs.conj(), c)) / G
        if iteration in iterations:
            image = np.maximum(image, abs(beta))
            c0_low = np.minimum(c0_low, abs(c[:, leak_taps]))
            c0_high = np.maximum(c0_high, abs(c[:, leak_taps]))
    return image, c0_low, c0_high


def chunk_worst(job):
    inits, cluster_len, cluster_count, leak_taps = job
    image, c0_low, c0_high = exact_fit(inits, cluster_len, cluster_count, leak_taps)
    at = int(np.argmax(image))
    return float(image[at]), int(inits[at]), float(c0_low.min()), float(c0_high.max())


def model_symbols(args, cfg, rng):
    """The bit-exact model on symbols of eight chains: common phase only, no image,
    QPSK data and 1 LSB of noise per part. The gain error is split into the
    ridge's share (exact arithmetic, same codes), q0's own rounding and the rest."""
    figures = {level: [] for level in args.levels}
    for symbol in range(args.model):
        level = args.levels[symbol % len(args.levels)]
        seed, index = args.code if args.code else (int(rng.integers(SEEDS)), int(rng.integers(INDICES)))
        codes = pm.pilot_codes(seed, index, cfg)
        _, c0_low, _ = exact_fit(np.array([seed * 2048 + index]), cfg.cluster_len, cfg.cluster_count,
                                 cfg.taps, [cfg.iterations])
        ridge = 1 / c0_low[0]
        symbols = ps.low_level_symbols(rng, cfg, codes, level)
        results, _ = pm.top_model([x.bins for x in symbols], cfg, cfg.taps, codes, [pm.REF_RESET] * 8, 1, 0xFF)
        for x, result in zip(symbols, results):
            fit = ps.output_fit(x, result.out)
            c0 = result.c[cfg.taps]
            q0 = pm.add(pm.mul(c0[0], c0[0]), pm.mul(c0[1], c0[1]))
            rounding = (c0[0] ** 2 + c0[1] ** 2) / 32768 / q0
            image = 20 * np.log10(max(abs(fit[1]) / abs(fit[0]), 1e-9))
            figures[level].append((image, abs(fit[0]) - 1, ridge - 1, rounding - 1,
                                   abs(fit[0]) / ridge / rounding - 1))
        if (symbol + 1) % 50 == 0:
            print(f"  {symbol + 1} of {args.model} symbols", flush=True)

    print(f"bit-exact model, {args.model} symbols of 8 chains; gain error and its parts in %, min to max",
          flush=True)
    print("pilots   image dBc   gain error       ridge            q0               rest", flush=True)
    for level, rows in figures.items():
        if not rows:
            continue
        parts = np.array(rows)
        spans = "  ".join(f"{100 * parts[:, k].min():+6.2f} {100 * parts[:, k].max():+6.2f}" for k in range(1, 5))
        print(f"{100 * level:5.2f}%   {parts[:, 0].max():7.1f}   {spans}", flush=True)


def worst_over(pool, inits, shape, leak_taps, progress=False):
    """Worst image, its c_init, and the range of c0 of one cluster shape over inits."""
    jobs = [(inits[k:k + CHUNK], shape[0], shape[1], leak_taps) for k in range(0, len(inits), CHUNK)]
    worst, worst_init, low, high = 0.0, 0, 9.0, 0.0
    for done, (image, init, c0_low, c0_high) in enumerate(pool.imap_unordered(chunk_worst, jobs), 1):
        if image > worst or (image == worst and init > worst_init):
            worst, worst_init = image, init
        low = min(low, c0_low)
        high = max(high, c0_high)
        if progress and done % 500 == 0:
            print(f"  {done} of {len(jobs)} chunks", flush=True)
    return worst, worst_init, low, high


def describe(image, init, low, high):
    return (f"image up to {20 * np.log10(image):6.1f} dBc (seed {init >> 11}, index {init & 2047})  "
            f"c0 lowered by {100 * (1 - high):.2f}% to {100 * (1 - low):.2f}%")


def sweep(args, shapes):
    """Worst image and c0 bias of each cluster shape over random seeds and indices."""
    rng = np.random.default_rng(args.rng)
    inits = rng.integers(0, SEEDS, args.samples) * 2048 + rng.integers(0, INDICES, args.samples)
    print(f"L {args.leak_taps}, {len(shapes)} cluster shapes, {args.samples} random seeds and indices "
          f"(rng {args.rng}) each, 6 to 12 iterations, {args.workers} workers", flush=True)
    with multiprocessing.Pool(args.workers) as pool:
        for length, count in shapes:
            positions = count * (length - 2 * args.leak_taps)
            figures = describe(*worst_over(pool, inits, (length, count), args.leak_taps))
            print(f"P {positions:3d}  L_c {length:2d}  N_c {count:3d}  {figures}", flush=True)


def every_code(args):
    """Worst image and c0 bias of one cluster shape over every seed and index."""
    inits = (np.arange(SEEDS)[:, None] * 2048 + np.arange(INDICES)[None, :]).ravel()
    print(f"L {args.leak_taps}, L_c {args.cluster_len}, N_c {args.cluster_count}, every seed and index, "
          f"{len(inits)} symbols, 6 to 12 iterations, {args.workers} workers", flush=True)
    with multiprocessing.Pool(args.workers) as pool:
        figures = worst_over(pool, inits, (args.cluster_len, args.cluster_count), args.leak_taps, progress=True)
    print(describe(*figures), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Image and c0 bias that the solve's ridge leaves, in exact "
                                                 "arithmetic, or in the bit-exact model with --model.")
    parser.add_argument("--leak-taps", type=int, default=1)
    parser.add_argument("--cluster-len", type=int, help="one cluster shape; without it, every shape whose "
                                                        "positions lie in --positions")
    parser.add_argument("--cluster-count", type=int)
    parser.add_argument("--positions", type=int, nargs=2, default=[pm.MIN_POSITIONS, 32])
    parser.add_argument("--samples", type=int, default=0, help="random seeds and indices; 0 takes every one")
    parser.add_argument("--rng", type=int, default=1)
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--model", type=int, default=0, help="symbols to run through the bit-exact model")
    parser.add_argument("--code", type=int, nargs=2, metavar=("SEED", "INDEX"),
                        help="with --model, every symbol takes this seed and index")
    parser.add_argument("--levels", type=float, nargs="+", default=[0.0315, 0.036, 0.1, 0.3, 0.7])
    args = parser.parse_args()

    if args.cluster_len is None:
        low, high = args.positions
        shapes = [(length, count) for length in range(2 * args.leak_taps + 1, 16)
                  for count in range(1, 128 // length + 1)
                  if low <= count * (length - 2 * args.leak_taps) <= high]
        shapes.sort(key=lambda shape: (shape[1] * (shape[0] - 2 * args.leak_taps), shape[0]))
        return sweep(args, shapes)

    if args.model:
        cfg = pm.Config(taps=args.leak_taps, cluster_len=args.cluster_len, cluster_count=args.cluster_count,
                        cluster_spacing=max(args.cluster_len, (pm.HALF - 10) // args.cluster_count),
                        cluster_offset=10)
        assert not pm.config_errors(cfg, args.leak_taps), pm.config_errors(cfg, args.leak_taps)
        print(f"L {args.leak_taps}, L_c {args.cluster_len}, N_c {args.cluster_count}, S {cfg.cluster_spacing}, "
              f"rng {args.rng}", flush=True)
        return model_symbols(args, cfg, np.random.default_rng(args.rng))

    if args.samples:
        return sweep(args, [(args.cluster_len, args.cluster_count)])
    return every_code(args)


if __name__ == "__main__":
    sys.exit(main())
