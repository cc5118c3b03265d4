"""Reference model of the Bolsena-BSC combiner.

The data path functions are bit-true to the specification, section
"Arithmetic". They take Python integers or NumPy integer arrays and return the
same kind. The solver follows the same section in real numbers, and ``Block``
models the whole combiner at the level of transfers and register accesses.
"""

from __future__ import annotations

import math
import re
from pathlib import Path

import numpy as np

# Sizes

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "bsc_pkg.sv"
REVISION_PACKAGE = PACKAGE.with_name("bsc_revision_pkg.sv")


def package_value(name: str, path: Path = PACKAGE) -> int:
    """Return an integer localparam of a package, failing if it is not found.

    The value may be a plain decimal or a sized literal such as 8'h02.
    """
    text = path.read_text()
    match = re.search(rf"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+{name}\s*=\s*"
                      rf"(?:\d+'([bdh]))?([0-9a-fA-F_]+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    base = {"b": 2, "d": 10, "h": 16, None: 10}[match.group(1)]
    return int(match.group(2).replace("_", ""), base)


# SUBBANDS follows the package because it is chosen after trial synthesis
SUBBANDS = package_value("SUBBANDS")
CHAINS = 8
CARRIERS = 2
SUBCARRIERS = 4096
PILOTS = 512
PILOT_STEP = 8
WORDS = PILOTS // 2
PHASE_BITS = 24
PHASE_MOD = 1 << PHASE_BITS
SAMPLE_BITS = 12
SUM_BITS = 20
PRODUCT_BITS = 18
LAYER_BITS = 16
WEIGHT_ONE = 1 << 14

# Register reset values
RESET_THRESHOLD = 0x0800
RESET_SPACING = 0x0D05
RESET_PILOT_MASK = 0x0004
RESET_OCCUPIED_FIRST = 464
RESET_OCCUPIED_LAST = 3631
RESET_WEIGHT = 0x00004000


# Integer helpers

def _is_scalar(x) -> bool:
    return np.ndim(x) == 0 and not isinstance(x, np.ndarray)


def _result(x, scalar: bool):
    return int(x) if scalar else x


def _int_array(x):
    return np.asarray(x, dtype=np.int64)


def sat(x, width: int):
    """Clamp x to the width-bit two's complement range."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if _is_scalar(x):
        return max(low, min(high, int(x)))
    return np.clip(_int_array(x), low, high)


def wrap_signed(x, width: int):
    """Keep the low width bits of x as a two's complement value."""
    half = 1 << (width - 1)
    if _is_scalar(x):
        return ((int(x) + half) % (1 << width)) - half
    return ((_int_array(x) + half) % (1 << width)) - half


def to_unsigned(x, width: int):
    """Two's complement value x as a width-bit field."""
    if _is_scalar(x):
        return int(x) % (1 << width)
    return _int_array(x) % (1 << width)


def popcount(x: int) -> int:
    return bin(x).count("1")


# Pilot sequence

def lfsr_pilots(carrier: int, tag: int, count: int = PILOTS) -> np.ndarray:
    """QPSK pilots of one carrier and symbol tag as an array (count, 2) of (a, b).

    Each value is +1 or -1, and pilot n is a + jb.
    """
    state = (1 << 14) | ((carrier & 1) << 13) | ((tag & 0xF) << 9) | 0x0A5
    pilots = np.empty((count, 2), dtype=np.int64)
    for n in range(count):
        for part in range(2):
            bit = (state >> 14) & 1
            feedback = ((state >> 14) ^ (state >> 13)) & 1
            state = ((state << 1) & 0x7FFF) | feedback
            pilots[n, part] = 1 - 2 * bit
    return pilots


_PILOT_CACHE: dict[tuple[int, int], np.ndarray] = {}


def cached_pilots(carrier: int, tag: int) -> np.ndarray:
    """lfsr_pilots() of a whole symbol, kept after the first call."""
    key = (carrier, tag & 0xF)
    if key not in _PILOT_CACHE:
        _PILOT_CACHE[key] = lfsr_pilots(carrier, tag)
    return _PILOT_CACHE[key]


# Pilot derotation and storage

def derotate(i, q, a, b):
    """Derotated pilot d = x * conj(p) for x = i + jq and p = a + jb."""
    scalar = _is_scalar(i)
    i, q, a, b = (_int_array(v) for v in (i, q, a, b))
    d_i = a * i + b * q
    d_q = a * q - b * i
    return _result(d_i, scalar), _result(d_q, scalar)


def pilot_values(samples, carrier: int, tag: int) -> np.ndarray:
    """Derotated pilots of one chain and carrier.

    samples is an array (4096, 2) of (I, Q) in subcarrier order k. Returns an
    array (512, 2) of (d_i, d_q).
    """
    samples = _int_array(samples)
    pilots = cached_pilots(carrier, tag)
    taps = samples[::PILOT_STEP]
    d_i, d_q = derotate(taps[:, 0], taps[:, 1], pilots[:, 0], pilots[:, 1])
    return np.stack([d_i, d_q], axis=1)


def pack_pilot(d_i: int, d_q: int) -> int:
    return (int(d_i) & 0xFFFF) | ((int(d_q) & 0xFFFF) << 16)


def unpack_pilot(half: int) -> tuple[int, int]:
    return wrap_signed(half & 0xFFFF, 16), wrap_signed((half >> 16) & 0xFFFF, 16)


def pilot_words(values) -> list[int]:
    """The 256 snapshot words (64-bit) of one carrier from its derotated pilots."""
    values = _int_array(values)
    words = []
    for w in range(WORDS):
        low = pack_pilot(values[2 * w, 0], values[2 * w, 1])
        high = pack_pilot(values[2 * w + 1, 0], values[2 * w + 1, 1])
        words.append(low | (high << 32))
    return words


def words_to_values(words) -> np.ndarray:
    """Read the derotated pilots (512, 2) back from 256 snapshot words."""
    values = np.empty((PILOTS, 2), dtype=np.int64)
    for w, word in enumerate(words):
        values[2 * w] = unpack_pilot(word & 0xFFFFFFFF)
        values[2 * w + 1] = unpack_pilot(word >> 32)
    return values


def occupied_pilots(first: int, last: int) -> np.ndarray:
    """Boolean mask (512,) of pilots whose bin 8n lies in [first, last]."""
    bins = np.arange(PILOTS) * PILOT_STEP
    return (bins >= first) & (bins <= last)


def pilot_sums(values, first: int, last: int, subbands: int = SUBBANDS) -> np.ndarray:
    """Subband sums (subbands, 2) of the occupied derotated pilots.

    A subband with no occupied pilot sums to 0. The sums are 20-bit values.
    """
    return subband_sums(values, occupied_pilots(first, last), subbands)


def subband_sums(values, occupied, subbands: int = SUBBANDS) -> np.ndarray:
    """Subband sums (subbands, 2) of the pilots that the mask (512,) marks occupied."""
    masked = _int_array(values) * np.asarray(occupied)[:, None]
    per_subband = PILOTS // subbands
    sums = masked.reshape(subbands, per_subband, 2).sum(axis=1)
    return wrap_signed(sums, SUM_BITS)


def pack_sum(sum_i: int, sum_q: int) -> int:
    """Solver bus word of one subband sum: I [19:0], Q [51:32], sign-extended."""
    return (int(sum_i) & 0xFFFFFFFF) | ((int(sum_q) & 0xFFFFFFFF) << 32)


def capture(samples, tag: int, first: int, last: int, subbands: int = SUBBANDS):
    """Pilot capture of one chain over one symbol.

    samples is an array (2, 4096, 2) of (I, Q) per carrier in bin order.
    Returns (sums, words): sums an array (2, subbands, 2) and words a pair of
    256-word lists.
    """
    sums = []
    words = []
    for carrier in range(CARRIERS):
        values = pilot_values(samples[carrier], carrier, tag)
        sums.append(pilot_sums(values, first, last, subbands))
        words.append(pilot_words(values))
    return np.stack(sums), words


# Sine table

def sine_table() -> np.ndarray:
    """The 257-entry quarter-wave table T[i] = floor(32767 sin(pi i / 512) + 0.5)."""
    return np.array(
        [math.floor(32767 * math.sin(math.pi * i / 512) + 0.5) for i in range(257)],
        dtype=np.int64,
    )


TABLE = sine_table()


def quarter_sine(m):
    """Interpolated quarter-wave value Q(m) for m in 0 to 65,536."""
    scalar = _is_scalar(m)
    m = _int_array(m)
    index = m >> 8
    fraction = m & 255
    upper = np.minimum(index + 1, 256)
    base = TABLE[index]
    value = base + (((TABLE[upper] - base) * fraction) >> 8)
    value = np.where(index == 256, TABLE[256], value)
    return _result(value, scalar)


def sin24(p):
    """16-bit sine of a 24-bit phase p (turns times 2^24)."""
    scalar = _is_scalar(p)
    p = _int_array(p) % PHASE_MOD
    quadrant = p >> 22
    a = (p >> 6) & 0xFFFF
    m = np.where((quadrant & 1) == 0, a, 65536 - a)
    value = quarter_sine(m)
    value = np.where((quadrant & 2) != 0, -value, value)
    return _result(value, scalar)


def cos24(p):
    """16-bit cosine of a 24-bit phase p, as sin24(p + 2^22)."""
    scalar = _is_scalar(p)
    value = sin24((_int_array(p) + (1 << 22)) % PHASE_MOD)
    return _result(value, scalar)


# Rotation, layer weights and combiner

def ramp_phase(phase, slope, k):
    """Rotator phase (phase + k * slope) mod 2^24 of subcarrier k."""
    scalar = _is_scalar(phase) and _is_scalar(slope) and _is_scalar(k)
    value = (_int_array(phase) + _int_array(k) * _int_array(slope)) % PHASE_MOD
    return _result(value, scalar)


def rotate(i, q, phi):
    """Rotated value r = x * exp(-j phi) of x = i + jq, 17 bits each."""
    scalar = _is_scalar(i)
    i, q = _int_array(i), _int_array(q)
    c = _int_array(cos24(phi))
    s = _int_array(sin24(phi))
    r_i = (i * c + q * s) >> 11
    r_q = (q * c - i * s) >> 11
    return _result(r_i, scalar), _result(r_q, scalar)


def split_weight(weight):
    """(w_i, w_q) of a 32-bit weight register value, [15:0] I and [31:16] Q."""
    scalar = _is_scalar(weight)
    weight = _int_array(weight)
    w_i = wrap_signed(weight & 0xFFFF, 16)
    w_q = wrap_signed((weight >> 16) & 0xFFFF, 16)
    return _result(w_i, scalar), _result(w_q, scalar)


def layer(r_i, r_q, w_i, w_q):
    """Layer product p = r * w, saturated to 18 bits each."""
    scalar = _is_scalar(r_i)
    r_i, r_q, w_i, w_q = (_int_array(v) for v in (r_i, r_q, w_i, w_q))
    p_i = sat((r_i * w_i - r_q * w_q) >> 14, PRODUCT_BITS)
    p_q = sat((r_i * w_q + r_q * w_i) >> 14, PRODUCT_BITS)
    return _result(p_i, scalar), _result(p_q, scalar)


def combine(products):
    """Combined layer value sat((sum of the eight products + 4) >>> 3, 16).

    products holds the eight chains on its first axis (I or Q of one layer).
    """
    products = _int_array(products)
    total = products.sum(axis=0)
    scalar = np.ndim(total) == 0
    return _result(sat((total + 4) >> 3, LAYER_BITS), scalar)


def chain_output(i, q, phase, slope, k, weight0, weight1):
    """Both layer products of one chain for subcarrier k.

    phase is the start phase of the subcarrier's carrier and slope the chain's
    slope, both from the ramp bank the subcarrier carries. weight0 and weight1
    are 32-bit weight values. Returns (p0_i, p0_q, p1_i, p1_q).
    """
    phi = ramp_phase(phase, slope, k)
    r_i, r_q = rotate(i, q, phi)
    p0_i, p0_q = layer(r_i, r_q, *split_weight(weight0))
    p1_i, p1_q = layer(r_i, r_q, *split_weight(weight1))
    return p0_i, p0_q, p1_i, p1_q


def pack_out_data(p0_i, p0_q, p1_i, p1_q) -> int:
    """Partition out_data: layer 0 I [17:0], Q [35:18], layer 1 I [53:36], Q [71:54]."""
    mask = (1 << PRODUCT_BITS) - 1
    fields = (p0_i, p0_q, p1_i, p1_q)
    return sum((int(v) & mask) << (PRODUCT_BITS * n) for n, v in enumerate(fields))


def pack_fft_data(samples) -> int:
    """Top fft_data from an array (8, 2) of (I, Q): chain c I [24c+11:24c], Q [24c+23:24c+12]."""
    value = 0
    for c in range(CHAINS):
        value |= (int(samples[c][0]) & 0xFFF) << (24 * c)
        value |= (int(samples[c][1]) & 0xFFF) << (24 * c + 12)
    return value


def pack_layer_data(y) -> int:
    """Top layer_data from an array (2, 2) of layer (I, Q): layer l I [32l+15:32l], Q [32l+31:32l+16]."""
    value = 0
    for index in range(2):
        value |= (int(y[index][0]) & 0xFFFF) << (32 * index)
        value |= (int(y[index][1]) & 0xFFFF) << (32 * index + 16)
    return value


# Solver

class Settings:
    """Settings a solver pass latches at its start."""

    def __init__(self, threshold: int = RESET_THRESHOLD, spacing: int = RESET_SPACING,
                 occupied_first: int = RESET_OCCUPIED_FIRST,
                 occupied_last: int = RESET_OCCUPIED_LAST, subbands: int = SUBBANDS):
        self.threshold = threshold
        self.spacing = spacing
        self.occupied_first = occupied_first
        self.occupied_last = occupied_last
        self.subbands = subbands

    def __repr__(self) -> str:
        return (f"Settings(threshold={self.threshold}, spacing={self.spacing}, "
                f"occupied=({self.occupied_first}, {self.occupied_last}), "
                f"subbands={self.subbands})")


class Ramp:
    """A chain's phase ramp: start phases of both carriers and the slope.

    phase0 and phase1 are 24-bit fields. slope is kept signed, in 2^-24 turns
    per carrier 0 bin.
    """

    def __init__(self, phase0: int = 0, phase1: int = 0, slope: int = 0):
        self.phase0 = phase0 % PHASE_MOD
        self.phase1 = phase1 % PHASE_MOD
        self.slope = wrap_signed(slope, PHASE_BITS)

    def phase(self, carrier: int) -> int:
        return self.phase1 if carrier else self.phase0

    def fields(self) -> tuple[int, int, int]:
        """The three 24-bit values in bus order: phase0, phase1, slope."""
        return self.phase0, self.phase1, to_unsigned(self.slope, PHASE_BITS)

    def __eq__(self, other) -> bool:
        return isinstance(other, Ramp) and self.fields() == other.fields()

    def __repr__(self) -> str:
        return f"Ramp(phase0={self.phase0:#08x}, phase1={self.phase1:#08x}, slope={self.slope})"


def wrap_turn(x: float) -> float:
    """x moved by whole turns into [-0.5, 0.5)."""
    return x - math.floor(x + 0.5)


def round_half_away(x: float) -> int:
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def weighted_line(f, u, weight) -> tuple[float, float]:
    """Weighted least-squares line u = a + s f, returned as (a, s)."""
    f = np.asarray(f, dtype=float)
    u = np.asarray(u, dtype=float)
    weight = np.asarray(weight, dtype=float)
    total = weight.sum()
    f_mean = (weight * f).sum() / total
    u_mean = (weight * u).sum() / total
    spread = (weight * (f - f_mean) ** 2).sum()
    s = (weight * (f - f_mean) * (u - u_mean)).sum() / spread
    return u_mean - s * f_mean, s


def subband_points(sums, carrier: int, settings: Settings):
    """Angles, frequencies and weights of one carrier's used subbands.

    sums is an array (subbands, 2) of (I, Q). Returns three lists: the angle in
    turns, the mean bin of the occupied pilots (plus SPACING on carrier 1) and
    the count of occupied pilots. Subbands without an occupied pilot are left out.
    """
    occupied = occupied_pilots(settings.occupied_first, settings.occupied_last)
    per_subband = PILOTS // settings.subbands
    angles, frequencies, weights = [], [], []
    for b in range(settings.subbands):
        pilots = np.nonzero(occupied[b * per_subband:(b + 1) * per_subband])[0]
        if len(pilots) == 0:
            continue
        bins = (pilots + b * per_subband) * PILOT_STEP
        angles.append(math.atan2(float(sums[b][1]), float(sums[b][0])) / (2 * math.pi))
        frequencies.append(float(bins.mean()) + (settings.spacing if carrier else 0))
        weights.append(len(pilots))
    return angles, frequencies, weights


def unwrap(angles) -> list[float]:
    """Unwrap along frequency: each angle within half a turn of the one before."""
    result = []
    for theta in angles:
        if result:
            result.append(result[-1] + wrap_turn(theta - result[-1]))
        else:
            result.append(theta)
    return result


def fit_ramp(sums, settings: Settings):
    """Fit of one chain from its subband sums, an array (2, subbands, 2).

    Returns (Ramp, line) where line is the exact (a, s) in turns and turns per
    bin, or (None, None) when the chain has fewer than two used subbands on
    carrier 0 or none on carrier 1.
    """
    angles0, f0, n0 = subband_points(sums[0], 0, settings)
    angles1, f1, n1 = subband_points(sums[1], 1, settings)
    if len(angles0) < 2 or len(angles1) < 1:
        return None, None
    u0 = unwrap(angles0)
    u1 = unwrap(angles1)

    # Carrier alignment
    a0, s0 = weighted_line(f0, u0, n0)
    predicted = a0 + s0 * f1[0]
    turns = round_half_away(predicted - u1[0])
    u1 = [u + turns for u in u1]

    a, s = weighted_line(f0 + f1, u0 + u1, n0 + n1)
    slope = math.floor(s * PHASE_MOD + 0.5)
    phase0 = math.floor(a * PHASE_MOD + 0.5)
    phase1 = math.floor((a + s * settings.spacing) * PHASE_MOD + 0.5)
    return Ramp(phase0, phase1, slope), (a, s)


def residual_energies(values, ramp: Ramp, settings: Settings) -> tuple[float, float]:
    """Residual energies (E_re, E_im) of one chain.

    values is an array (2, 512, 2) of the derotated pilots of both carriers, as
    read back from the snapshot words. Every occupied pilot is rotated by the
    ramp's phase at bin 8n, computed as the rotator computes it, and the
    rotation itself is exact.
    """
    occupied = occupied_pilots(settings.occupied_first, settings.occupied_last)
    n = np.nonzero(occupied)[0]
    e_re = 0.0
    e_im = 0.0
    for carrier in range(CARRIERS):
        phi = ramp_phase(ramp.phase(carrier), ramp.slope, n * PILOT_STEP)
        angle = 2 * np.pi * phi.astype(float) / PHASE_MOD
        d = values[carrier][n, 0].astype(float) + 1j * values[carrier][n, 1].astype(float)
        r = d * np.exp(-1j * angle)
        e_re += float((r.real ** 2).sum())
        e_im += float((r.imag ** 2).sum())
    return e_re, e_im


def ratio_test(e_re: float, e_im: float, threshold: int) -> bool:
    """The residual test E_im * 65536 < T * E_re."""
    return e_im * 65536 < threshold * e_re


def solve_chain(sums, words, settings: Settings):
    """Solver result of one chain: (ramp, e_re, e_im, passed).

    sums is an array (2, subbands, 2) of the subband sums of both carriers and
    words a pair of 256-word snapshot lists, carrier 0 first. A chain that
    cannot be fitted returns (None, 0.0, 0.0, False).
    """
    ramp, _ = fit_ramp(sums, settings)
    if ramp is None:
        return None, 0.0, 0.0, False
    values = np.stack([words_to_values(words[0]), words_to_values(words[1])])
    e_re, e_im = residual_energies(values, ramp, settings)
    return ramp, e_re, e_im, ratio_test(e_re, e_im, settings.threshold)


# Transaction-level block

ADDRESS_ID = 0x000
ADDRESS_STATUS = 0x001
ADDRESS_CONTROL = 0x002
ADDRESS_THRESHOLD = 0x003
ADDRESS_SPACING = 0x004
ADDRESS_PILOT_MASK = 0x005
ADDRESS_OCCUPIED = 0x006
ADDRESS_PASS_COUNT = 0x008
ADDRESS_COMMIT_COUNT = 0x009
ADDRESS_REJECT_COUNT = 0x00A
ADDRESS_OVERRUN_COUNT = 0x00B
ADDRESS_LAST_PASS = 0x00C
ADDRESS_WEIGHT = 0x100
ADDRESS_RAMP = 0x200
# 'BSC' and the revision byte, which a metal revision changes
BLOCK_ID = (0x425343 << 8) | package_value("REVISION", REVISION_PACKAGE)

# Pass lengths in cycles, from the plan's estimate of the solver steps
PASS_CYCLES = 4620
SLOW_PASS_CYCLES = PASS_CYCLES + 8 * WORDS * 2


class Event:
    """Something the block did at a transfer.

    kind is one of "boundary", "layer_commit", "ramp_commit", "overrun",
    "pass_start" and "pass_done". transfer is the index of the transfer at
    which it happens (counted from the first transfer fed to the block) and
    cycle its cycle. detail holds the kind's own values.
    """

    def __init__(self, kind: str, transfer: int, cycle: int, **detail):
        self.kind = kind
        self.transfer = transfer
        self.cycle = cycle
        self.detail = detail

    def __repr__(self) -> str:
        return f"Event({self.kind}, transfer={self.transfer}, cycle={self.cycle}, {self.detail})"


class Output:
    """Results of a run of transfers, in input order.

    layers (N, 2, 2) holds layer l's I and Q, products (N, 8, 2, 2) each
    chain's layer products, phi (N, 8) the rotator phases, and k, symbol and
    carrier (N,) the subcarrier index and the tags.
    """

    def __init__(self, layers, products, phi, k, symbol, carrier):
        self.layers = layers
        self.products = products
        self.phi = phi
        self.k = k
        self.symbol = symbol
        self.carrier = carrier

    def __len__(self) -> int:
        return len(self.k)


class _Pass:
    def __init__(self, start_cycle: int, length: int, ramps, energies, accepted: int,
                 rejected: int):
        self.finish_cycle = start_cycle + length
        self.ramps = ramps
        self.energies = energies
        self.accepted = accepted
        self.rejected = rejected


class Block:
    """The combiner seen at its FFT, equalizer and register ports.

    Transfers go in through feed(), register accesses through write() and
    read() between them, or both through run(). A register write reaches the
    core at once, so a caller that checks the RTL must leave time for the
    register crossing. Timing inside the core follows the transfers' cycles.
    A solver pass that starts at the first transfer of symbol s+1 ends
    pass_cycles later (slow_cycles with CONTROL.solver_slow), and is stopped
    as an overrun if symbol s+2 has started by then. The pass lengths are
    estimates of the RTL's, so a test should keep its symbols well clear of
    them.

    Where the specification leaves a choice, the model takes these: the first
    transfer after a reset is not a symbol boundary, the solver counters and
    RAMP registers clear with the core, and a layer commit counts as committed
    in the register file from the moment it is written.

    A new block stands as after both resets with rst_n released first, so
    STATUS reads 0x10.
    """

    def __init__(self, subbands: int = SUBBANDS, pass_cycles: int = PASS_CYCLES,
                 slow_cycles: int = SLOW_PASS_CYCLES):
        self.subbands = subbands
        self.pass_cycles = pass_cycles
        self.slow_cycles = slow_cycles
        self.events: list[Event] = []
        self.transfer_count = 0
        self.cycle = -1
        self._reset_registers()
        self.status = 0x10
        self._reset_core()

    # Register file

    def _reset_registers(self):
        self.control = 0x1
        self.threshold = RESET_THRESHOLD
        self.spacing = RESET_SPACING
        self.pilot_mask = RESET_PILOT_MASK
        self.occupied_first = RESET_OCCUPIED_FIRST
        self.occupied_last = RESET_OCCUPIED_LAST
        self.weights = np.full((CHAINS, 2), RESET_WEIGHT, dtype=np.int64)
        self.committed_weights = self.weights.copy()
        self.held: list[tuple[int, int]] = []

    def _reset_core(self):
        self.tag = None
        self.carrier_tag = [None, None]
        self.k = [0, 0]
        self.capturing = [False, False]
        self.started = [False, False]
        self.symbol_pilots = False
        self.snapshot = np.zeros((CARRIERS, PILOTS, CHAINS, 2), dtype=np.int64)
        self.snapshot_occupied = np.zeros((CARRIERS, PILOTS), dtype=bool)
        self.ramp_active = [Ramp() for _ in range(CHAINS)]
        self.ramp_shadow = [Ramp() for _ in range(CHAINS)]
        self.ramp_armed = 0
        self.weight_active = self.committed_weights.copy()
        self.weight_shadow = self.weights.copy()
        self.layer_armed = False
        self.solver = None
        self.pass_count = 0
        self.commit_count = 0
        self.reject_count = 0
        self.overrun_count = 0
        self.last_pass = 0
        self.ramp_registers = [Ramp() for _ in range(CHAINS)]

    def reset_core(self):
        """Core reset alone: the core is cleared and the register file resends."""
        self._reset_core()
        self.status |= 0x1

    def reset_both(self, core_released_first: bool = True):
        """Both resets: STATUS.core_reset is set unless rst_n is released first."""
        self._reset_registers()
        self.status = 0x10 if core_released_first else 0x11
        self._reset_core()

    def reset_registers(self):
        """Register reset alone: reset values go to the core and the weights commit."""
        self._reset_registers()
        self.status = 0x10
        self.weight_shadow = self.weights.copy()
        self.layer_armed = True

    def settings(self) -> Settings:
        return Settings(self.threshold, self.spacing, self.occupied_first,
                        self.occupied_last, self.subbands)

    def write(self, address: int, value: int) -> bool:
        """Register write. Returns False when it waits for a layer commit.

        A held write completes, in order with any held behind it, once the
        pending layer commit has flipped at the next symbol boundary.
        """
        weight_access = (ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 2 * CHAINS
                         or (address == ADDRESS_CONTROL and value & 0x2))
        if self.held or (self.layer_armed and weight_access):
            self.held.append((address, value))
            return False
        self._write(address, value)
        return True

    def _write(self, address: int, value: int):
        value &= 0xFFFFFFFF
        if address == ADDRESS_STATUS:
            self.status &= ~(value & 0x11)
        elif address == ADDRESS_CONTROL:
            self.control = value & 0x5
            if value & 0x2:
                self.committed_weights = self.weights.copy()
                self.layer_armed = True
        elif address == ADDRESS_THRESHOLD:
            self.threshold = value & 0xFFFF
        elif address == ADDRESS_SPACING:
            self.spacing = value & 0xFFFF
        elif address == ADDRESS_PILOT_MASK:
            self.pilot_mask = value & 0xFFFF
        elif address == ADDRESS_OCCUPIED:
            self.occupied_first = value & 0xFFF
            self.occupied_last = (value >> 16) & 0xFFF
        elif ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 2 * CHAINS:
            chain, index = divmod(address - ADDRESS_WEIGHT, 2)
            self.weights[chain, index] = value
            self.weight_shadow[chain, index] = value

    def read(self, address: int) -> int:
        """Register read as the core's state stands now."""
        if address == ADDRESS_ID:
            return BLOCK_ID
        if address == ADDRESS_STATUS:
            busy = 0x4 if self.solver is not None else 0
            pending = 0x2 if self.layer_armed else 0
            return self.status | busy | pending
        registers = {
            ADDRESS_CONTROL: self.control,
            ADDRESS_THRESHOLD: self.threshold,
            ADDRESS_SPACING: self.spacing,
            ADDRESS_PILOT_MASK: self.pilot_mask,
            ADDRESS_OCCUPIED: self.occupied_first | (self.occupied_last << 16),
            ADDRESS_PASS_COUNT: self.pass_count & 0xFFFF,
            ADDRESS_COMMIT_COUNT: self.commit_count & 0xFFFF,
            ADDRESS_REJECT_COUNT: self.reject_count & 0xFFFF,
            ADDRESS_OVERRUN_COUNT: self.overrun_count & 0xFFFF,
            ADDRESS_LAST_PASS: self.last_pass,
        }
        if address in registers:
            return registers[address]
        if ADDRESS_WEIGHT <= address < ADDRESS_WEIGHT + 2 * CHAINS:
            chain, index = divmod(address - ADDRESS_WEIGHT, 2)
            return int(self.weights[chain, index])
        if ADDRESS_RAMP <= address < ADDRESS_RAMP + 4 * CHAINS:
            chain, index = divmod(address - ADDRESS_RAMP, 4)
            if index < 3:
                return self.ramp_registers[chain].fields()[index]
        return 0

    # Solver

    def _start_pass(self, index: int):
        settings = self.settings()
        ramps = []
        energies = []
        accepted = 0
        for chain in range(CHAINS):
            values = self.snapshot[:, :, chain]
            sums = np.stack([subband_sums(values[c], self.snapshot_occupied[c], self.subbands)
                             for c in range(CARRIERS)])
            words = [pilot_words(values[c]) for c in range(CARRIERS)]
            ramp, e_re, e_im, passed = solve_chain(sums, words, settings)
            ramps.append(ramp)
            energies.append((e_re, e_im))
            if passed:
                accepted |= 1 << chain
        rejected = accepted ^ 0xFF
        length = self.slow_cycles if self.control & 0x4 else self.pass_cycles
        self.solver = _Pass(self.cycle, length, ramps, energies, accepted, rejected)
        self.events.append(Event("pass_start", index, self.cycle, settings=settings))

    def _finish_pass(self, index: int):
        result = self.solver
        self.solver = None
        for chain in range(CHAINS):
            if result.accepted >> chain & 1:
                self.ramp_shadow[chain] = result.ramps[chain]
                self.ramp_registers[chain] = result.ramps[chain]
        self.ramp_armed |= result.accepted
        self.pass_count += 1
        self.commit_count += popcount(result.accepted)
        self.reject_count += popcount(result.rejected)
        self.last_pass = result.accepted | (result.rejected << 8)
        self.events.append(Event("pass_done", index, result.finish_cycle,
                                 accepted=result.accepted, rejected=result.rejected,
                                 ramps=result.ramps, energies=result.energies))

    # Transfers

    def _boundary(self, index: int, tag: int):
        complete_pilots = self.symbol_pilots and all(self.started)
        self.events.append(Event("boundary", index, self.cycle, tag=tag))

        # The first change of tag after a reset synchronizes both carriers,
        # also one that had no transfer in the partial symbol
        self.carrier_tag = [self.tag if known is None else known for known in self.carrier_tag]

        if self.solver is not None:
            self.overrun_count += 1
            self.solver = None
            self.events.append(Event("overrun", index, self.cycle))

        if self.ramp_armed:
            self.ramp_active = [self.ramp_shadow[chain] if self.ramp_armed >> chain & 1 else ramp
                                for chain, ramp in enumerate(self.ramp_active)]
            self.events.append(Event("ramp_commit", index, self.cycle, chains=self.ramp_armed))
            self.ramp_armed = 0
        if self.layer_armed:
            self.weight_active = self.weight_shadow.copy()
            self.layer_armed = False
            self.events.append(Event("layer_commit", index, self.cycle,
                                     weights=self.weight_active.copy()))
            held = self.held
            self.held = []
            for address, value in held:
                self.write(address, value)

        if complete_pilots and self.control & 0x1:
            self._start_pass(index)

        self.symbol_pilots = bool(self.pilot_mask >> tag & 1)
        self.started = [False, False]
        self.capturing = [False, False]

    def _advance(self, index: int, tag: int, carrier: int):
        if self.solver is not None and self.cycle > self.solver.finish_cycle:
            self._finish_pass(index)

        if self.tag is None:
            self.tag = tag
        elif tag != self.tag:
            self._boundary(index, tag)
            self.tag = tag

        if self.carrier_tag[carrier] is None:
            self.carrier_tag[carrier] = tag
            self.k[carrier] = 0
        elif tag != self.carrier_tag[carrier]:
            self.carrier_tag[carrier] = tag
            self.k[carrier] = 0
            self.started[carrier] = True
            self.capturing[carrier] = self.symbol_pilots
            self.snapshot_occupied[carrier] = occupied_pilots(self.occupied_first,
                                                              self.occupied_last)
        else:
            self.k[carrier] += 1
        return self.k[carrier]

    def _ramp_version(self) -> int:
        if not self._ramp_tables or self._ramp_tables[-1][0] is not self.ramp_active:
            phases = np.array([[r.phase(c) for r in self.ramp_active] for c in range(CARRIERS)])
            slopes = np.array([r.slope for r in self.ramp_active])
            self._ramp_tables.append((self.ramp_active, phases, slopes))
        return len(self._ramp_tables) - 1

    def _weight_version(self) -> int:
        if not self._weight_tables or self._weight_tables[-1] is not self.weight_active:
            self._weight_tables.append(self.weight_active)
        return len(self._weight_tables) - 1

    def wait(self, cycle: int):
        """Let cycles pass without transfers up to the given cycle."""
        self.cycle = max(self.cycle, cycle)
        if self.solver is not None and self.cycle > self.solver.finish_cycle:
            self._finish_pass(self.transfer_count)

    def feed(self, data, symbol, carrier, cycles=None):
        """Run transfers through the block and return (Output, new events).

        data is an array (N, 8, 2) of each chain's (I, Q), symbol and carrier
        are arrays (N,) of tags, and cycles (N,) the cycle of each transfer,
        by default one transfer per cycle after the last one.
        """
        data = _int_array(data)
        symbol = _int_array(symbol)
        carrier = _int_array(carrier)
        count = len(symbol)
        if cycles is None:
            cycles = self.cycle + 1 + np.arange(count)
        first_event = len(self.events)
        if count == 0:
            empty = np.zeros(0, dtype=np.int64)
            output = Output(np.zeros((0, 2, 2), dtype=np.int64),
                            np.zeros((0, CHAINS, 2, 2), dtype=np.int64),
                            np.zeros((0, CHAINS), dtype=np.int64), empty, empty, empty)
            return output, []

        k = np.empty(count, dtype=np.int64)
        ramp_index = np.empty(count, dtype=np.int64)
        weight_index = np.empty(count, dtype=np.int64)
        self._ramp_tables = []
        self._weight_tables = []
        for n in range(count):
            index = self.transfer_count + n
            self.cycle = int(cycles[n])
            c = int(carrier[n])
            k[n] = self._advance(index, int(symbol[n]), c)

            if self.capturing[c] and k[n] % PILOT_STEP == 0 and k[n] < SUBCARRIERS:
                pilot = k[n] // PILOT_STEP
                a, b = cached_pilots(c, int(symbol[n]))[pilot]
                d_i, d_q = derotate(data[n, :, 0], data[n, :, 1], a, b)
                self.snapshot[c, pilot, :, 0] = d_i
                self.snapshot[c, pilot, :, 1] = d_q

            ramp_index[n] = self._ramp_version()
            weight_index[n] = self._weight_version()
        self.transfer_count += count

        # Data path over the whole run
        phases = np.array([table[1] for table in self._ramp_tables])
        slopes = np.array([table[2] for table in self._ramp_tables])
        phase = phases[ramp_index, carrier]
        slope = slopes[ramp_index]
        weights = np.array(self._weight_tables)[weight_index]
        phi = ramp_phase(phase, slope, k[:, None])
        r_i, r_q = rotate(data[:, :, 0], data[:, :, 1], phi)
        products = np.empty((count, CHAINS, 2, 2), dtype=np.int64)
        for index in range(2):
            w_i, w_q = split_weight(weights[:, :, index])
            products[:, :, index, 0], products[:, :, index, 1] = layer(r_i, r_q, w_i, w_q)
        layers = combine(np.moveaxis(products, 1, 0))
        output = Output(layers, products, phi, k, symbol, carrier)
        return output, self.events[first_event:]

    def run(self, data, symbol, carrier, accesses=(), cycles=None):
        """feed() with register writes placed between transfers.

        accesses holds (transfer, address, value) tuples, each written just
        before the transfer with that index in this run. Returns the joined
        Output and the new events.
        """
        data = _int_array(data)
        symbol = _int_array(symbol)
        carrier = _int_array(carrier)
        if cycles is not None:
            cycles = _int_array(cycles)
        first_event = len(self.events)
        parts = []
        start = 0
        for position, address, value in sorted(accesses, key=lambda access: access[0]):
            if position > start:
                part = slice(start, position)
                parts.append(self.feed(data[part], symbol[part], carrier[part],
                                       None if cycles is None else cycles[part])[0])
                start = position
            self.write(address, value)
        part = slice(start, len(symbol))
        parts.append(self.feed(data[part], symbol[part], carrier[part],
                               None if cycles is None else cycles[part])[0])
        output = Output(*(np.concatenate([getattr(p, name) for p in parts])
                          for name in ("layers", "products", "phi", "k", "symbol", "carrier")))
        return output, self.events[first_event:]

