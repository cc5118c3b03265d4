"""Tests of the reference model."""

import math

import numpy as np
import pytest

import bsc_model as model
import channel as ch


def turn_distance(a: int, b: int) -> int:
    """Distance of two 24-bit phases, in LSB, across the wrap."""
    return abs(model.wrap_signed(a - b, model.PHASE_BITS))


def assert_ramp_near(ramp, ideal, slope_lsb=16, phase_lsb=1 << 16):
    assert ramp is not None
    assert abs(ramp.slope - ideal.slope) <= slope_lsb
    assert turn_distance(ramp.phase0, ideal.phase0) <= phase_lsb
    assert turn_distance(ramp.phase1, ideal.phase1) <= phase_lsb


PILOTS_PER_SUBBAND = model.PILOTS // model.SUBBANDS

# Largest slope that the unwrap follows: half a turn between subband centres
MAX_SLOPE = 0.5 / (model.PILOT_STEP * PILOTS_PER_SUBBAND)


def solve(chain, tag=2, seed=5, settings=None, subbands=model.SUBBANDS):
    settings = settings or model.Settings(subbands=subbands)
    chains = [chain] + [ch.ChainChannel()] * (model.CHAINS - 1)
    channel = ch.Channel(chains, seed=seed, occupied_first=settings.occupied_first,
                         occupied_last=settings.occupied_last, spacing=settings.spacing)
    samples = channel.symbol(tag, pilots=True)[:, :, 0]
    sums, words = model.capture(samples, tag, settings.occupied_first,
                                settings.occupied_last, settings.subbands)
    return sums, words, model.solve_chain(sums, words, settings)


# Sine table

def test_sine_table_endpoints():
    table = model.sine_table()
    assert len(table) == 257
    assert table[0] == 0
    assert table[256] == 32767
    assert table[1] == 201
    assert table[128] == 23170
    assert np.all(np.diff(table) > 0)


def test_sine_symmetry():
    p = np.arange(0, 1 << 22, 64 * 37)
    quarter = 1 << 22
    assert np.array_equal(model.sin24(p), model.sin24(2 * quarter - p))
    assert np.array_equal(model.sin24(p + 2 * quarter), -model.sin24(p))
    assert np.array_equal(model.cos24(p), model.sin24(quarter - p))
    assert model.sin24(quarter) == 32767
    assert model.sin24(2 * quarter) == 0
    assert model.sin24(3 * quarter) == -32767
    assert model.cos24(0) == 32767
    assert model.quarter_sine(65536) == 32767


def test_sine_accuracy():
    p = np.arange(0, 1 << 24, 4099)
    exact = 32767 * np.sin(2 * np.pi * p / (1 << 24))
    assert np.max(np.abs(model.sin24(p) - exact)) < 2.5


# Rotation, layer weights and combiner

def test_rotate_known_vectors():
    assert model.rotate(1000, 0, 0) == (15999, 0)
    assert model.rotate(1000, 0, 1 << 22) == (0, -16000)
    assert model.rotate(1000, 0, 1 << 21) == (11313, -11314)
    assert model.rotate(-2048, -2048, 0) == (-32767, -32767)
    assert model.rotate(-2047, 0, 1 << 23) == (32751, 0)


def test_rotate_undoes_phase():
    phi = np.arange(0, 1 << 24, 1 << 18)
    angle = 2 * np.pi * phi / (1 << 24)
    i = np.rint(1500 * np.cos(angle)).astype(np.int64)
    q = np.rint(1500 * np.sin(angle)).astype(np.int64)
    r_i, r_q = model.rotate(i, q, phi)
    assert np.all(np.abs(r_i - 24000) < 24)
    assert np.all(np.abs(r_q) < 24)


def test_ramp_phase_wraps():
    assert model.ramp_phase(0xFFFFF0, 4, 4) == 0
    assert model.ramp_phase(0, -1, 1) == 0xFFFFFF
    assert model.ramp_phase(0x123456, 0, 4095) == 0x123456


def test_layer_saturation():
    assert model.layer(65535, -65536, 32767, 32767) == (131071, -2)
    assert model.layer(-65536, 65535, 32767, 32767) == (-131072, -2)
    assert model.layer(1234, -567, model.WEIGHT_ONE, 0) == (1234, -567)
    assert model.layer(-3, 5, -model.WEIGHT_ONE, 0) == (3, -5)
    assert model.split_weight(0x8000C000) == (-16384, -32768)


def test_combine_rounding_and_saturation():
    def combined(values):
        return model.combine(np.array(values))

    assert combined([131071] * 8) == 32767
    assert combined([-131072] * 8) == -32768
    assert combined([4, 0, 0, 0, 0, 0, 0, 0]) == 1
    assert combined([3, 0, 0, 0, 0, 0, 0, 0]) == 0
    assert combined([-4, 0, 0, 0, 0, 0, 0, 0]) == 0
    assert combined([-5, 0, 0, 0, 0, 0, 0, 0]) == -1
    assert combined([40000] * 8) == 32767
    assert combined([32767, 32767, 0, 0, 0, 0, 0, 1]) == 8192


def test_sat_and_wrap():
    assert model.sat(70000, 17) == 65535
    assert model.sat(-70000, 17) == -65536
    assert model.wrap_signed(0xFFFFF, 20) == -1
    assert model.to_unsigned(-1, 24) == 0xFFFFFF


# Pilots

def test_lfsr_first_values():
    # Stepped by hand from the start state {1, carrier, tag, 9'h0A5}
    first = [(-1, 1), (1, 1), (1, 1), (1, -1), (1, -1), (1, 1), (-1, 1), (-1, -1),
             (1, 1), (1, 1), (1, -1), (-1, -1)]
    assert [tuple(p) for p in model.lfsr_pilots(0, 0, 12)] == first
    assert [tuple(p) for p in model.lfsr_pilots(1, 2, 4)] == [(-1, -1), (1, 1), (-1, 1), (1, -1)]
    sequence = model.lfsr_pilots(0, 5)
    assert sequence.shape == (512, 2)
    assert abs(sequence.sum()) < 100


def test_derotate_and_words():
    assert model.derotate(100, -50, -1, 1) == (-150, -50)
    assert model.derotate(-2048, -2048, 1, 1) == (-4096, 0)
    values = np.zeros((512, 2), dtype=np.int64)
    values[0] = (-4096, 4095)
    values[1] = (1, -1)
    values[511] = (-2, 3)
    words = model.pilot_words(values)
    assert words[0] == 0xFFFF_0001_0FFF_F000
    assert words[255] == 0x0003_FFFE_0000_0000
    assert np.array_equal(model.words_to_values(words), values)


def test_sums_follow_occupancy():
    values = np.ones((512, 2), dtype=np.int64)
    sums = model.pilot_sums(values, 464, 3631, 16)
    counts = sums[:, 0]
    assert counts[0] == 0 and counts[15] == 0
    assert counts[1] == 6 and counts[14] == 6
    assert counts.sum() == 396
    assert model.pilot_sums(values, 0, 4095, 8)[0, 0] == 64


# Solver

def test_fit_recovers_delay_and_phase():
    for fraction, phase in ((0.6, 0.3), (-0.4, -0.45), (0.0, 0.05)):
        chain = ch.ChainChannel(slope=fraction * MAX_SLOPE, phase=phase, amplitude=600)
        _, _, (ramp, e_re, e_im, passed) = solve(chain)
        assert_ramp_near(ramp, chain.ideal_ramp())
        assert passed


def test_guard_subbands_constant_phase():
    # The edge subbands hold no occupied pilot and must stay out of the fit
    phase = 3 / (2 * math.pi)
    chain = ch.ChainChannel(slope=0.0, phase=phase, amplitude=600)
    # With 8 subbands the real occupancy leaves no subband empty, so narrow it
    occupied = (600, 3500) if model.SUBBANDS == 8 else (464, 3631)
    settings = model.Settings(threshold=1, occupied_first=occupied[0], occupied_last=occupied[1])
    sums, _, (ramp, e_re, e_im, passed) = solve(chain, settings=settings)
    assert np.all(sums[:, 0] == 0) and np.all(sums[:, -1] == 0)
    assert ramp.slope == 0
    target = round(phase * model.PHASE_MOD)
    assert turn_distance(ramp.phase0, target) <= 1 << 12
    assert turn_distance(ramp.phase1, target) <= 1 << 12
    assert passed


def test_ratio_test_separates_strong_and_blocked():
    strong = ch.ChainChannel(slope=0.3 * MAX_SLOPE, phase=0.2, amplitude=1200)
    sums, words, _ = solve(strong)
    values = np.stack([model.words_to_values(words[0]), model.words_to_values(words[1])])
    error = round(3 / 360 * model.PHASE_MOD)
    ideal = strong.ideal_ramp()
    off = model.Ramp(ideal.phase0 + error, ideal.phase1 + error, ideal.slope)
    settings = model.Settings()
    strong_re, strong_im = model.residual_energies(values, off, settings)

    blocked = ch.ChainChannel(slope=0.3 * MAX_SLOPE, phase=0.2, amplitude=20, noise=60)
    _, _, (ramp, blocked_re, blocked_im, blocked_passed) = solve(blocked, seed=11)

    assert strong_im > blocked_im
    assert model.ratio_test(strong_re, strong_im, settings.threshold)
    assert strong_im / strong_re == pytest.approx(math.tan(math.radians(3)) ** 2, rel=0.1)
    assert ramp is not None
    assert not blocked_passed


def test_carrier_alignment_many_turns():
    for slope in (0.9 * MAX_SLOPE, -0.85 * MAX_SLOPE):
        chain = ch.ChainChannel(slope=slope, phase=0.1, amplitude=600)
        assert abs(slope * model.RESET_SPACING) > 2.5
        _, _, (ramp, _, _, passed) = solve(chain, tag=9)
        assert_ramp_near(ramp, chain.ideal_ramp())
        assert passed


def test_unfit_chain_fails():
    settings = model.Settings(occupied_first=464, occupied_last=500)
    chain = ch.ChainChannel(slope=0.0, phase=0.1, amplitude=600)
    _, _, (ramp, _, _, passed) = solve(chain, settings=settings)
    assert ramp is None
    assert not passed


# Block

CHANNELS = [ch.ChainChannel(slope=ch.delay_to_slope(1e-9 * (c - 3.5)), phase=0.11 * c,
                            amplitude=250, noise=4) for c in range(model.CHAINS)]


def first_transfer(position):
    return position * 2 * model.SUBCARRIERS


@pytest.fixture(scope="module")
def symbols():
    channel = ch.Channel(CHANNELS, seed=21)
    tags = [1, 2, 3, 4, 2, 5]
    return tags, ch.stream(channel, tags)


def events_of(events, kind):
    return [event for event in events if event.kind == kind]


def test_block_commit_at_second_boundary(symbols):
    tags, (data, tag, carrier) = symbols
    block = model.Block()
    output, events = block.feed(data, tag, carrier)

    # Tag 1 is the partial symbol after reset and tag 2 the first pilot symbol
    starts = events_of(events, "pass_start")
    assert [event.transfer for event in starts] == [first_transfer(2), first_transfer(5)]
    commits = events_of(events, "ramp_commit")
    assert len(commits) == 1
    assert commits[0].transfer == first_transfer(3)
    assert commits[0].detail["chains"] == 0xFF

    before = commits[0].transfer - 1
    after = commits[0].transfer
    assert np.all(output.phi[before] == 0)
    ramps = events_of(events, "pass_done")[0].detail["ramps"]
    for chain, ramp in enumerate(ramps):
        assert output.phi[after, chain] == ramp.phase(carrier[after])
        assert_ramp_near(ramp, CHANNELS[chain].ideal_ramp())

    # Chains add in phase once the ramps are in force
    products = output.products[after:after + 4000, :, 0]
    phase = np.angle(products[..., 0] + 1j * products[..., 1])
    spread = np.angle(np.exp(1j * (phase - phase[:, :1])))
    strong = np.abs(products[:, 0, 0]) > 100
    assert np.max(np.abs(spread[strong])) < 0.2
    assert block.read(model.ADDRESS_PASS_COUNT) == 2
    assert block.read(model.ADDRESS_COMMIT_COUNT) == 16
    assert block.read(model.ADDRESS_LAST_PASS) == 0xFF


def test_block_overrun_discards(symbols):
    tags, (data, tag, carrier) = symbols
    block = model.Block()
    block.write(model.ADDRESS_CONTROL, 0x5)
    output, events = block.feed(data, tag, carrier)
    assert len(events_of(events, "overrun")) == 1
    assert not events_of(events, "ramp_commit")
    assert np.all(output.phi == 0)
    assert block.read(model.ADDRESS_OVERRUN_COUNT) == 1
    assert block.read(model.ADDRESS_PASS_COUNT) == 0


def test_block_layer_group_apart(symbols):
    tags, (data, tag, carrier) = symbols
    block = model.Block()
    weight = 0x0000C000

    # A weight written without a commit stays in the shadow through the ramp flip
    split = first_transfer(2) + 100
    block.feed(data[:split], tag[:split], carrier[:split])
    assert block.write(model.ADDRESS_WEIGHT + 2 * 3, weight)
    output, events = block.feed(data[split:], tag[split:], carrier[split:])
    assert events_of(events, "ramp_commit")
    assert not events_of(events, "layer_commit")
    assert np.all(output.products[:, 3, 0] == output.products[:, 3, 1])

    # A commit takes effect at the next boundary, and a weight write waits for it
    block = model.Block()
    block.feed(data[:100], tag[:100], carrier[:100])
    assert block.write(model.ADDRESS_WEIGHT + 2 * 3, weight)
    assert block.write(model.ADDRESS_CONTROL, 0x3)
    assert not block.write(model.ADDRESS_WEIGHT + 2 * 3 + 1, weight)
    assert not block.write(model.ADDRESS_CONTROL, 0x3)
    assert block.read(model.ADDRESS_STATUS) & 0x2
    output, events = block.feed(data[100:], tag[100:], carrier[100:])
    commits = events_of(events, "layer_commit")
    assert [event.transfer for event in commits] == [first_transfer(1), first_transfer(2)]
    first, second = (event.transfer - 100 for event in commits)
    p = output.products[:, 3]
    assert np.array_equal(p[:first, 0], p[:first, 1])
    assert np.array_equal(p[first:second, 0], -p[first:second, 1])
    assert np.array_equal(p[second:, 0], p[second:, 1])
    assert np.any(p[second:, 0] != 0)


def test_block_both_groups_one_boundary(symbols):
    tags, (data, tag, carrier) = symbols
    block = model.Block()
    split = first_transfer(2) + 100
    accesses = [(split, model.ADDRESS_WEIGHT + 2 * 5, 0x40000000), (split, model.ADDRESS_CONTROL, 0x3)]
    output, events = block.run(data, tag, carrier, accesses)
    flip = first_transfer(3)
    assert [event.transfer for event in events_of(events, "ramp_commit")] == [flip]
    assert [event.transfer for event in events_of(events, "layer_commit")] == [flip]
    p = output.products[:, 5]
    assert np.array_equal(p[:flip, 0], p[:flip, 1])
    assert np.array_equal(p[flip:, 0, 0], -p[flip:, 1, 1])
    assert np.array_equal(p[flip:, 0, 1], p[flip:, 1, 0])
    assert np.all(output.phi[flip - 1] == 0) and np.all(output.phi[flip] != 0)


def test_block_core_reset_partial_symbol(symbols):
    tags, (data, tag, carrier) = symbols
    block = model.Block()
    split = first_transfer(1) + 3000
    block.feed(data[:split], tag[:split], carrier[:split])
    block.reset_core()
    output, events = block.feed(data[split:], tag[split:], carrier[split:])

    # The rest of the pilot symbol counts from 0 and starts no pass
    assert output.k[0] == 0 and output.k[1] == 0
    assert [event.transfer for event in events_of(events, "pass_start")] == [first_transfer(5)]
    assert block.read(model.ADDRESS_STATUS) & 0x1
    block.write(model.ADDRESS_STATUS, 0x1)
    assert not block.read(model.ADDRESS_STATUS) & 0x1


@pytest.mark.parametrize("partial", ["carrier 0", "carrier 1", "one transfer", "one then idle symbol"])
def test_block_core_reset_one_carrier(partial):
    # After a core reset the partial symbol holds one carrier only, and the
    # next pilot symbol must still be captured on both
    clean = [ch.ChainChannel(slope=1000 / model.PHASE_MOD, phase=0.1 * c, amplitude=1000)
             for c in range(model.CHAINS)]
    channel = ch.Channel(clean, seed=3)
    pilot_tag = 6
    tags = [9, pilot_tag, 10, 11] if partial != "one then idle symbol" else [9, 12, pilot_tag, 10, 11]
    data, tag, carrier = ch.stream(channel, tags, pilot_mask=1 << pilot_tag, order="sequential")
    first = np.flatnonzero(tag == 9)
    kept_carrier, count = {"carrier 0": (0, 25), "carrier 1": (1, 25), "one transfer": (0, 1),
                           "one then idle symbol": (1, 1)}[partial]
    keep = first[carrier[first] == kept_carrier][-count:]
    rest = np.flatnonzero(tag != 9)
    order = np.concatenate([keep, rest])

    block = model.Block()
    block.write(model.ADDRESS_PILOT_MASK, 1 << pilot_tag)
    block.reset_core()
    _, events = block.feed(data[order], tag[order], carrier[order])
    done = events_of(events, "pass_done")
    assert len(done) == 1
    assert done[0].detail["accepted"] == 0xFF
    for chain, ramp in enumerate(done[0].detail["ramps"]):
        assert_ramp_near(ramp, clean[chain].ideal_ramp())


def test_block_pilot_mask_next_boundary(symbols):
    tags, (data, tag, carrier) = symbols
    block = model.Block()

    # Tag 3 is already running when its bit is set, and tag 2 has lost its bit by its next symbol
    accesses = [(first_transfer(2) + 10, model.ADDRESS_PILOT_MASK, 0x0008)]
    _, events = block.run(data, tag, carrier, accesses)
    assert [event.transfer for event in events_of(events, "pass_start")] == [first_transfer(2)]
