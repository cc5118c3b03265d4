"""Receive chain channels for the Bolsena-BSC model and testbench cases."""

from __future__ import annotations

import math

import numpy as np

try:
    from . import bsc_model as model
except ImportError:
    import bsc_model as model

SUBCARRIER_SPACING = 120e3
TYPICAL_AMPLITUDE = 600.0


def delay_to_slope(delay: float, spacing: float = SUBCARRIER_SPACING) -> float:
    """Phase slope in turns per bin of a delay in seconds."""
    return -delay * spacing


class ChainChannel:
    """One chain: phase(f) = phase + slope * f turns, with f in carrier 0 bins.

    amplitude is the magnitude of a unit-power symbol at the FFT output, in
    LSB, and noise the RMS of the complex noise in LSB.
    """

    def __init__(self, slope: float = 0.0, phase: float = 0.0,
                 amplitude: float = TYPICAL_AMPLITUDE, noise: float = 0.0):
        self.slope = slope
        self.phase = phase
        self.amplitude = amplitude
        self.noise = noise

    def response(self, frequency: np.ndarray) -> np.ndarray:
        return self.amplitude * np.exp(2j * np.pi * (self.phase + self.slope * frequency))

    def ideal_ramp(self, spacing: int = model.RESET_SPACING) -> model.Ramp:
        """The ramp that removes this chain's phase exactly, rounded to the LSB."""
        phase0 = math.floor(self.phase * model.PHASE_MOD + 0.5)
        phase1 = math.floor((self.phase + self.slope * spacing) * model.PHASE_MOD + 0.5)
        slope = math.floor(self.slope * model.PHASE_MOD + 0.5)
        return model.Ramp(phase0, phase1, slope)


def qpsk(rng: np.random.Generator, count: int) -> np.ndarray:
    bits = rng.integers(0, 2, size=(count, 2))
    return ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / math.sqrt(2)


def qam16(rng: np.random.Generator, count: int) -> np.ndarray:
    levels = np.array([-3, -1, 1, 3])
    points = levels[rng.integers(0, 4, size=count)] + 1j * levels[rng.integers(0, 4, size=count)]
    return points / math.sqrt(10)


class Channel:
    """Eight chain channels fed by one transmitted signal.

    Every bin outside [occupied_first, occupied_last] is zero on every chain.
    Pilot symbols carry the pilot sequence on every eighth subcarrier at the
    symbol amplitude, and all other occupied bins carry random data. The
    output is deterministic for a given seed and call sequence.
    """

    def __init__(self, chains, seed: int = 1, modulation: str = "qam16",
                 occupied_first: int = model.RESET_OCCUPIED_FIRST,
                 occupied_last: int = model.RESET_OCCUPIED_LAST,
                 spacing: int = model.RESET_SPACING):
        if len(chains) != model.CHAINS:
            raise ValueError(f"need {model.CHAINS} chains, got {len(chains)}")
        if modulation not in ("qpsk", "qam16"):
            raise ValueError(f"unknown modulation {modulation}")
        self.chains = list(chains)
        self.rng = np.random.default_rng(seed)
        self.modulation = modulation
        self.occupied_first = occupied_first
        self.occupied_last = occupied_last
        self.spacing = spacing

    def transmitted(self, carrier: int, tag: int, pilots: bool) -> np.ndarray:
        bins = np.arange(model.SUBCARRIERS)
        if self.modulation == "qpsk":
            symbols = qpsk(self.rng, model.SUBCARRIERS)
        else:
            symbols = qam16(self.rng, model.SUBCARRIERS)
        if pilots:
            sequence = model.lfsr_pilots(carrier, tag)
            symbols[::model.PILOT_STEP] = (sequence[:, 0] + 1j * sequence[:, 1]) / math.sqrt(2)
        occupied = (bins >= self.occupied_first) & (bins <= self.occupied_last)
        return np.where(occupied, symbols, 0)

    def symbol(self, tag: int, pilots: bool = True) -> np.ndarray:
        """One symbol as an integer array (2 carriers, 4096 bins, 8 chains, I/Q)."""
        samples = np.zeros((model.CARRIERS, model.SUBCARRIERS, model.CHAINS, 2), dtype=np.int64)
        bins = np.arange(model.SUBCARRIERS)
        occupied = (bins >= self.occupied_first) & (bins <= self.occupied_last)
        for carrier in range(model.CARRIERS):
            sent = self.transmitted(carrier, tag, pilots)
            frequency = bins + (self.spacing if carrier else 0)
            for index, chain in enumerate(self.chains):
                received = sent * chain.response(frequency)
                if chain.noise > 0:
                    noise = self.rng.normal(size=(model.SUBCARRIERS, 2)) * chain.noise / math.sqrt(2)
                    received = received + noise[:, 0] + 1j * noise[:, 1]
                received = np.where(occupied, received, 0)
                samples[carrier, :, index, 0] = model.sat(np.rint(received.real), model.SAMPLE_BITS)
                samples[carrier, :, index, 1] = model.sat(np.rint(received.imag), model.SAMPLE_BITS)
        return samples


def full_scale_symbol(rng: np.random.Generator) -> np.ndarray:
    """A symbol of uniformly random 12-bit I and Q on every bin and chain."""
    limit = 1 << (model.SAMPLE_BITS - 1)
    shape = (model.CARRIERS, model.SUBCARRIERS, model.CHAINS, 2)
    return rng.integers(-limit, limit, size=shape, dtype=np.int64)


def interleave(symbol: np.ndarray, tag: int, order: str = "alternate",
               rng: np.random.Generator | None = None):
    """Transfers of one symbol as (data (8192, 8, 2), symbol (8192,), carrier (8192,)).

    order is "alternate" (carrier 0 and 1 in turn), "sequential" (all of
    carrier 0 first) or "random" (a random merge that keeps each carrier's
    bin order, which needs rng).
    """
    count = model.SUBCARRIERS
    if order == "alternate":
        carriers = np.tile([0, 1], count)
    elif order == "sequential":
        carriers = np.repeat([0, 1], count)
    elif order == "random":
        carriers = np.repeat([0, 1], count)
        rng.shuffle(carriers)
    else:
        raise ValueError(f"unknown order {order}")
    index = np.zeros(len(carriers), dtype=np.int64)
    for carrier in range(model.CARRIERS):
        index[carriers == carrier] = np.arange(count)
    data = symbol[carriers, index]
    tags = np.full(len(carriers), tag, dtype=np.int64)
    return data, tags, carriers.astype(np.int64)


def stream(channel: Channel, tags, pilot_mask: int = model.RESET_PILOT_MASK,
           order: str = "alternate"):
    """Transfers of a run of symbols with the given tags, concatenated."""
    parts = []
    for tag in tags:
        pilots = bool((pilot_mask >> tag) & 1)
        parts.append(interleave(channel.symbol(tag, pilots), tag, order, channel.rng))
    return tuple(np.concatenate(arrays) for arrays in zip(*parts))
