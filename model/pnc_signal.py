# Synthetic receive symbols

from dataclasses import dataclass

import numpy as np

import pnc_model as pm

FULL_SCALE = 32768


@dataclass
class Channel:
    cpe: float = 0.0
    gain: float = 1.0
    beta: complex = 0j
    ici: dict = None
    noise: float = 1e-3
    pilot_level: float = 0.56
    data_level: float = 0.25
    modulation: str = "16qam"


@dataclass
class Symbol:
    bins: list
    sent: np.ndarray
    pilot_mask: np.ndarray
    channel: Channel
    taps: dict

    @property
    def true_c0(self):
        return self.taps[0] * self.channel.pilot_level * FULL_SCALE


def constellation(rng, count, modulation):
    if modulation == "qpsk":
        levels = np.array([-1.0, 1.0])
    elif modulation == "16qam":
        levels = np.array([-3.0, -1.0, 1.0, 3.0])
    else:
        raise ValueError(modulation)
    points = rng.choice(levels, count) + 1j * rng.choice(levels, count)
    return points / np.sqrt(np.mean(np.abs(levels) ** 2) * 2)


def random_ici(rng, leak_taps, level):
    ici = {}
    for l in range(-leak_taps, leak_taps + 1):
        if l:
            size = level * rng.uniform(0.5, 1.0) / abs(l)
            ici[l] = size * np.exp(2j * np.pi * rng.uniform())
    return ici


def quantize(values):
    parts = []
    for v in values:
        i = int(np.clip(np.round(v.real * FULL_SCALE), -32768, 32767))
        q = int(np.clip(np.round(v.imag * FULL_SCALE), -32768, 32767))
        parts.append((i, q))
    return parts


def make_symbol(rng, cfg, codes, channel):
    ici = channel.ici or {}

    # place data and pilots
    sent = channel.data_level * constellation(rng, pm.BINS, channel.modulation)
    pilot_mask = np.zeros(pm.BINS, dtype=bool)
    for q, j in enumerate(pm.pilot_positions(cfg)):
        for bin_index, code in ((j, codes[2 * q]), (pm.BINS - 1 - j, codes[2 * q + 1])):
            value = pm.pilot_value(code)
            sent[bin_index] = channel.pilot_level * complex(value[0], value[1])
            pilot_mask[bin_index] = True

    # apply phase, gain and leakage
    taps = {0: channel.gain * np.exp(1j * channel.cpe)}
    for l, relative in ici.items():
        taps[l] = taps[0] * relative
    filtered = np.zeros(pm.BINS, dtype=complex)
    for l, tap in taps.items():
        if l >= 0:
            filtered[l:] += tap * sent[:pm.BINS - l]
        else:
            filtered[:l] += tap * sent[-l:]

    # add the image of the mirror bin
    beta = channel.beta
    received = (filtered + beta * np.conj(filtered[::-1])) / (1 - abs(beta) ** 2)

    noise = channel.noise * (rng.standard_normal(pm.BINS) + 1j * rng.standard_normal(pm.BINS))
    received = received + noise / np.sqrt(2)
    return Symbol(quantize(received), sent, pilot_mask, channel, taps)


def low_level_symbols(rng, cfg, codes, level, chains=8):
    """Pilots and QPSK data at one level per part, a random common phase a chain,
    no leakage or image, 1 LSB of noise per part."""
    symbols = []
    for _ in range(chains):
        channel = Channel(cpe=rng.uniform(-np.pi, np.pi), gain=1.0, beta=0j, ici={}, noise=np.sqrt(2) / FULL_SCALE,
                          pilot_level=level, data_level=level * np.sqrt(2), modulation="qpsk")
        symbols.append(make_symbol(rng, cfg, codes, channel))
    return symbols


def output_fit(symbol, out):
    """Least-squares fit of the data bins of a compensated output to a x[n] +
    b conj(x[1583 - n]), where x is the sent symbol over twice the pilot level,
    so that a = 1 is the nominal gain."""
    data = ~symbol.pilot_mask
    sent = symbol.sent / (2 * symbol.channel.pilot_level)
    design = np.column_stack([sent, np.conj(sent[::-1])])[data]
    return np.linalg.lstsq(design, bins_to_complex(out)[data], rcond=None)[0]


def evm(values, reference):
    return float(np.sqrt(np.mean(np.abs(values - reference) ** 2) / np.mean(np.abs(reference) ** 2)))


def bins_to_complex(bins):
    return np.array([complex(i, q) for i, q in bins]) / FULL_SCALE


def evm_before(symbol):
    received = bins_to_complex(symbol.bins)
    data = ~symbol.pilot_mask
    return evm(received[data], symbol.channel.gain * symbol.sent[data])


def evm_after(symbol, out):
    compensated = bins_to_complex(out)
    data = ~symbol.pilot_mask
    return evm(compensated[data], symbol.sent[data] / (2 * symbol.channel.pilot_level))
