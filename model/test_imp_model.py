#!/usr/bin/env python3
# =============================================================================
# test_imp_model.py : unit tests of the reference model
# =============================================================================
import ctypes
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import imp_model as m


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def linear_points(step=1000):
    return [step * j for j in range(m.POINTS)]


def engine_with_tables(flows=256, profile=m.LossProfile(0, 0, 0, 0), points=None, release="1.3"):
    engine = m.Engine(flows, release)
    for row in range(m.LOSS_ROWS):
        engine.write_loss_profile(row, profile)
    for distribution in range(m.DISTRIBUTIONS):
        engine.delay_tables.load_distribution(distribution, points or linear_points())
    return engine


def descriptor(flow=0, arrival=0, reorder=False, length=64, handle=0, loss=0, delay=0):
    return m.Descriptor(flow, length, arrival, handle, loss, delay, reorder)


def expect_raises(exception, function, *arguments):
    try:
        function(*arguments)
    except exception:
        return
    raise AssertionError(f"{exception.__name__} not raised")


def generator_giving(u_delay, u_trans=0, u_loss=0):
    """A generator stub whose next output carries the given uniforms."""
    class Fixed:
        def next(self):
            return u_trans | u_loss << 16 | u_delay << 32
    return Fixed()


# -----------------------------------------------------------------------------
# Independent xorshift128+ implementations
# -----------------------------------------------------------------------------
class CStyleXorshift:
    """The published C form, with C's unsigned 64-bit arithmetic."""

    def __init__(self, s0, s1):
        self.state = [ctypes.c_uint64(s0), ctypes.c_uint64(s1)]

    def next(self):
        s1 = ctypes.c_uint64(self.state[0].value)
        s0 = ctypes.c_uint64(self.state[1].value)
        self.state[0] = s0
        s1.value ^= ctypes.c_uint64(s1.value << 23).value
        self.state[1] = ctypes.c_uint64(s1.value ^ s0.value ^ (s1.value >> 17) ^ (s0.value >> 26))
        return ctypes.c_uint64(self.state[1].value + s0.value).value


def to_bits(value):
    return [(value >> k) & 1 for k in range(64)]


def from_bits(bits):
    return sum(bit << k for k, bit in enumerate(bits))


def bits_left(bits, amount):
    return [0] * amount + bits[:64 - amount]


def bits_right(bits, amount):
    return bits[amount:] + [0] * amount


def bits_xor(*words):
    return [sum(column) & 1 for column in zip(*words)]


def bits_add(first, second):
    result = []
    carry = 0
    for a, b in zip(first, second):
        result.append(a ^ b ^ carry)
        carry = (a & b) | (carry & (a ^ b))
    return result


class BitListXorshift:
    """Gate-level form: every word a list of 64 bits, a ripple-carry adder."""

    def __init__(self, s0, s1):
        self.s0 = to_bits(s0)
        self.s1 = to_bits(s1)

    def next(self):
        x = self.s0
        y = self.s1
        self.s0 = y
        x = bits_xor(x, bits_left(x, 23))
        self.s1 = bits_xor(x, y, bits_right(x, 17), bits_right(y, 26))
        return from_bits(bits_add(self.s1, y))


# -----------------------------------------------------------------------------
# Generator
# -----------------------------------------------------------------------------
def test_generator_matches_c_form_for_default_seeds():
    for port in range(m.PORTS):
        model = m.Xorshift128Plus.default(port)
        reference = CStyleXorshift(m.DEFAULT_S0 ^ port, m.DEFAULT_S1 ^ (port << 32))
        for _ in range(2000):
            assert model.next() == reference.next()


def test_generator_matches_bit_level_form():
    randomizer = random.Random(11)
    seeds = [(m.DEFAULT_S0, m.DEFAULT_S1), (1, 0), (0, 1), (m.MASK64, m.MASK64)]
    seeds += [(randomizer.getrandbits(64), randomizer.getrandbits(64)) for _ in range(4)]
    for s0, s1 in seeds:
        model = m.Xorshift128Plus(s0, s1)
        reference = BitListXorshift(s0, s1)
        for _ in range(200):
            assert model.next() == reference.next()


def test_generator_first_outputs_from_unit_seed():
    # s0 = 1, s1 = 0 worked by hand: x = 1 ^ (1 << 23), s1' = x ^ (x >> 17) = 0x800041, r = s1' + 0
    generator = m.Xorshift128Plus(1, 0)
    assert generator.next() == 0x800041
    assert (generator.s0, generator.s1) == (0, 0x800041)


def test_default_seeds_differ_per_port():
    first = set()
    for port in range(m.PORTS):
        generator = m.Xorshift128Plus.default(port)
        assert generator.s0 == 0x9E3779B97F4A7C15 ^ port
        assert generator.s1 == 0xD1B54A32D192ED03 ^ (port << 32)
        first.add(generator.next())
    assert len(first) == m.PORTS


def test_zero_seed_gives_zero_forever():
    generator = m.Xorshift128Plus(0, 0)
    assert all(generator.next() == 0 for _ in range(100))


def test_uniform_fields():
    uniforms = m.Uniforms.from_output(0xFEDC_BA98_7654_3210)
    assert (uniforms.trans, uniforms.loss, uniforms.delay) == (0x3210, 0x7654, 0xBA98)


def test_seed_write_through_axi():
    engine = engine_with_tables()
    words = [0x11111111, 0x22222222, 0x33333333, 0x44444444]
    for word, value in enumerate(words):
        assert engine.axi_write(0x04000 + 5 * 16 + word * 4, value) == m.OKAY
    generator = engine.ports[5].generator
    assert generator.s0 == 0x2222222211111111
    assert generator.s1 == 0x4444444433333333
    assert engine.ports[4].generator.s0 == m.DEFAULT_S0 ^ 4


def test_engine_draws_one_output_per_descriptor():
    engine = engine_with_tables()
    reference = CStyleXorshift(m.DEFAULT_S0 ^ 3, m.DEFAULT_S1 ^ (3 << 32))
    for index in range(50):
        verdict = engine.accept(3, descriptor(flow=index % 4, arrival=100 * index))
        assert verdict.uniforms == m.Uniforms.from_output(reference.next())


# -----------------------------------------------------------------------------
# Seed rule by release
# -----------------------------------------------------------------------------
def write_seed(engine, port, seed):
    """Four seed words, word 3 last; returns the commit's response."""
    for word in range(3):
        assert engine.axi_write(0x04000 + port * 16 + word * 4, (seed >> (32 * word)) & m.MASK32) == m.OKAY
    return engine.axi_write(0x04000 + port * 16 + 12, seed >> 96)


def test_zero_seed_stored_up_to_release_1_3():
    for release in (None, "1.2", "1.3"):
        engine = m.Engine() if release is None else m.Engine(release=release)
        assert write_seed(engine, 5, 0) == m.OKAY
        assert (engine.ports[5].generator.s0, engine.ports[5].generator.s1) == (0, 0)
        assert engine.ports[5].generator.next() == 0


def test_zero_seed_refused_from_release_1_3_1():
    for release in ("1.3.1", "1.4"):
        engine = engine_with_tables(release=release)
        for port in range(m.PORTS):
            for index in range(port + 1):
                engine.accept(port, descriptor(arrival=10 * index))
            generator = engine.ports[port].generator
            reference = m.Xorshift128Plus(generator.s0, generator.s1)
            assert write_seed(engine, port, 0) == m.SLVERR
            assert (generator.s0, generator.s1) == (reference.s0, reference.s1)
            assert engine.staging == [0, 0, 0]
            for index in range(4):
                verdict = engine.accept(port, descriptor(arrival=1000 + index))
                assert verdict.uniforms == m.Uniforms.from_output(reference.next())


def test_every_single_bit_seed_accepted():
    for release in ("1.3", "1.3.1"):
        engine = m.Engine(release=release)
        for bit in range(128):
            port = bit % m.PORTS
            assert write_seed(engine, port, 1 << bit) == m.OKAY
            generator = engine.ports[port].generator
            assert generator.s0 | generator.s1 << 64 == 1 << bit
            reference = m.Xorshift128Plus((1 << bit) & m.MASK64, (1 << bit) >> 64)
            assert [generator.next() for _ in range(8)] == [reference.next() for _ in range(8)]


def test_seed_with_zero_s0_accepted():
    randomizer = random.Random(13)
    engine = m.Engine(release="1.3.1")
    for s1 in (1, 1 << 63, m.MASK64, randomizer.getrandbits(64)):
        assert write_seed(engine, 2, s1 << 64) == m.OKAY
        assert (engine.ports[2].generator.s0, engine.ports[2].generator.s1) == (0, s1)
        assert engine.ports[2].generator.next() == CStyleXorshift(0, s1).next()


def test_zero_rows_of_tables_still_accepted_from_release_1_3_1():
    engine = m.Engine(release="1.3.1")
    assert engine.axi_write(0x01000 + 3 * 8, 0) == m.OKAY
    assert engine.axi_write(0x01000 + 3 * 8 + 4, 0) == m.OKAY
    assert engine.loss_rows[3] == 0
    for word in range(4):
        assert engine.axi_write(0x03000 + 7 * 16 + word * 4, 0) == m.OKAY
    assert engine.delay_tables.rows[1][7] == 0


def test_id_value_by_release():
    for release, value in ((None, 0x494D5001), ("1.2", 0x494D5001), ("1.3", 0x494D5001),
                           ("1.3.1", 0x494D5002), ("1.4", 0x494D5002)):
        engine = m.Engine() if release is None else m.Engine(release=release)
        assert engine.axi_read(0x00000) == (m.OKAY, value)
        assert engine.axi_write(0x00000, 0) == m.SLVERR


# -----------------------------------------------------------------------------
# Gilbert-Elliott loss
# -----------------------------------------------------------------------------
def test_event_probability_zero_and_certain():
    assert not any(m.event(u, 0x0000) for u in range(1 << 16))
    assert all(m.event(u, 0xFFFF) for u in range(1 << 16))


def test_event_compare_edge():
    assert m.event(0x1233, 0x1234)
    assert not m.event(0x1234, 0x1234)
    assert not m.event(0xFFFE, 0xFFFE)


def test_state_transitions():
    profile = m.LossProfile(good_to_bad=0x8000, bad_to_good=0x4000, loss_good=0, loss_bad=0)
    assert m.gilbert_elliott(m.GOOD, 0x7FFF, 0, profile) == (m.BAD, False)
    assert m.gilbert_elliott(m.GOOD, 0x8000, 0, profile) == (m.GOOD, False)
    assert m.gilbert_elliott(m.BAD, 0x3FFF, 0, profile) == (m.GOOD, False)
    assert m.gilbert_elliott(m.BAD, 0x4000, 0, profile) == (m.BAD, False)


def test_loss_uses_new_state():
    profile = m.LossProfile(good_to_bad=0xFFFF, bad_to_good=0, loss_good=0, loss_bad=0xFFFF)
    assert m.gilbert_elliott(m.GOOD, 0xFFFF, 0xFFFF, profile) == (m.BAD, True)
    profile = m.LossProfile(good_to_bad=0, bad_to_good=0xFFFF, loss_good=0, loss_bad=0xFFFF)
    assert m.gilbert_elliott(m.BAD, 0xFFFF, 0, profile) == (m.GOOD, False)


def test_loss_row_layout():
    profile = m.LossProfile.from_row(0x4444_3333_2222_1111)
    assert profile == m.LossProfile(0x1111, 0x2222, 0x3333, 0x4444)
    assert profile.to_row() == 0x4444_3333_2222_1111


def run_drops(profile, packets=10000):
    engine = engine_with_tables(profile=profile)
    verdicts = [engine.accept(0, descriptor(flow=index % 2, arrival=10 * index)) for index in range(packets)]
    return [verdict.drop for verdict in verdicts], [verdict.new_state for verdict in verdicts]


def test_dr6_certain_and_never_in_both_states():
    drops, states = run_drops(m.LossProfile(0, 0, 0, 0))
    assert not any(drops) and not any(states)
    drops, states = run_drops(m.LossProfile(0, 0, 0xFFFF, 0))
    assert all(drops) and not any(states)
    drops, states = run_drops(m.LossProfile(0xFFFF, 0, 0, 0xFFFF))
    assert all(drops) and all(states)
    drops, states = run_drops(m.LossProfile(0xFFFF, 0, 0xFFFF, 0))
    assert not any(drops) and all(states)
    drops, states = run_drops(m.LossProfile(0xFFFF, 0xFFFF, 0, 0xFFFF))
    assert states == [1, 1, 0, 0] * 2500
    assert drops == [True, True, False, False] * 2500


def test_state_is_stored_for_dropped_packets():
    engine = engine_with_tables(profile=m.LossProfile(0xFFFF, 0, 0, 0xFFFF))
    first = engine.accept(0, descriptor(flow=1, arrival=0))
    assert first.drop and first.new_state == m.BAD
    assert m.entry_state(engine.ports[0].entries[1]) == m.BAD


# -----------------------------------------------------------------------------
# Delay
# -----------------------------------------------------------------------------
def test_dr1_odd_index_row():
    tables = m.DelayTables()
    for distribution in range(m.DISTRIBUTIONS):
        tables.load_distribution(distribution, linear_points())
    assert tables.delay(0, 0x0780) == 7500
    assert tables.delay(7, 0x0780) == 7500
    for k in range(31):
        i = 8 * k + 7
        assert tables.points(7, i) == (1000 * i, 1000 * (i + 1))
        assert tables.delay(7, i << 8 | 128) == 1000 * i + 500


def test_delay_row_layout():
    tables = m.DelayTables()
    tables.load_distribution(3, [0x1000 + j for j in range(m.POINTS)])
    assert tables.rows[0][3 * 32 + 1] == 0x0000100E_0000100C_0000100A_00001008
    assert tables.rows[1][3 * 32 + 1] == 0x0000100F_0000100D_0000100B_00001009


def test_delay_sweep_against_point_list():
    randomizer = random.Random(5)
    tables = m.DelayTables()
    distributions = []
    for distribution in range(m.DISTRIBUTIONS):
        points = [randomizer.getrandbits(32) for _ in range(m.POINTS)]
        distributions.append(points)
        tables.load_distribution(distribution, points)
    for distribution, points in enumerate(distributions):
        for i in range(m.POINTS):
            a = points[i]
            b = points[min(i + 1, m.POINTS - 1)]
            for f in (0, 1, 127, 128, 255):
                expected = a + (b - a) * f // 256
                assert tables.delay(distribution, i << 8 | f) == expected
                assert 0 <= expected <= m.MASK32


def test_last_index_uses_own_point():
    tables = m.DelayTables()
    points = linear_points()
    points[255] = 77
    tables.load_distribution(2, points)
    for f in (0, 1, 128, 255):
        assert tables.delay(2, 0xFF00 | f) == 77


def test_decreasing_pair_floors_toward_minus_infinity():
    assert m.interpolate(10, 0, 1) == 9
    assert m.interpolate(10, 0, 255) == 0
    assert m.interpolate(m.MASK32, 0, 255) == m.MASK32 - (m.MASK32 * 255 + 255) // 256
    assert m.interpolate(0, m.MASK32, 255) == m.MASK32 * 255 // 256


def test_mixed_commit_pairs_old_and_new_points():
    tables = m.DelayTables()
    tables.load_distribution(0, linear_points())
    tables.write_row(1, 0, 0x7000_00005000_00003000_00010000)
    assert tables.points(0, 0) == (0, 0x10000)
    assert tables.delay(0, 0x0080) == 0x8000


def test_delay_rows_through_axi():
    engine = engine_with_tables()
    for word in range(4):
        assert engine.axi_write(0x02000 + 0x21 * 16 + word * 4, 100 * (word + 1)) == m.OKAY
    for word in range(4):
        assert engine.axi_write(0x03000 + 0x21 * 16 + word * 4, 100 * (word + 1) + 50) == m.OKAY
    assert engine.delay_tables.points(1, 8) == (100, 150)
    assert engine.delay_tables.points(1, 9) == (150, 200)
    assert engine.delay_tables.points(1, 7) == (7000, 100)


# -----------------------------------------------------------------------------
# Release and flow state
# -----------------------------------------------------------------------------
def port_with_history(previous_release, arrival):
    port = m.Port(0, 256)
    port.initialise(arrival)
    port.entries[0] = m.entry(m.GOOD, previous_release)
    port.own_entries[0] = port.entries[0]
    return port


def test_release_in_order_and_reordered():
    port = port_with_history(previous_release=10_000, arrival=1000)
    assert port.update(0, 1000, 5000, False, 0, False)[:2] == (10_000, False)
    port = port_with_history(previous_release=10_000, arrival=1000)
    assert port.update(0, 1000, 5000, True, 0, False)[:2] == (6000, True)
    assert m.entry_release(port.entries[0]) == 10_000


def test_reordered_is_strict():
    port = port_with_history(previous_release=6000, arrival=1000)
    assert port.update(0, 1000, 5000, True, 0, False)[:2] == (6000, False)
    port = port_with_history(previous_release=6001, arrival=1000)
    assert port.update(0, 1000, 5000, True, 0, False)[:2] == (6000, True)


def test_window_edges():
    arrival = 0x1234_5678_9ABC
    stored = m.entry(0, arrival + (1 << 32) - 1)
    assert m.stored_offset(stored, arrival) == (1 << 32) - 1
    stored = m.entry(0, arrival - (1 << 32))
    assert m.stored_offset(stored, arrival) == -(1 << 32)
    stored = m.entry(0, arrival + (1 << 32))
    assert m.stored_offset(stored, arrival) == -(1 << 32)
    assert m.release_update(m.entry(0, arrival + m.MASK32), arrival, 0, False)[0] == arrival + m.MASK32
    assert m.release_update(m.entry(0, arrival - (1 << 32)), arrival, 0, True)[:2] == (arrival, False)


def test_release_wraps_at_48_bits():
    arrival = m.MASK48 - 99
    port = port_with_history(previous_release=arrival - 5, arrival=arrival)
    assert port.update(0, arrival, 300, False, 0, False)[:2] == (200, False)
    assert m.stored_offset(port.entries[0], 150) == 50


def test_dr2_first_descriptor_after_reset():
    for arrival in (5_000_000_000, 1_000_000_000, (1 << 33) + 17, (1 << 48) - 1000):
        for reorder in (False, True):
            engine = engine_with_tables()
            verdict = engine.accept(0, descriptor(flow=9, arrival=arrival, reorder=reorder))
            assert verdict.rebuild == "initialise"
            assert verdict.release == (arrival + verdict.delay) & m.MASK48
            assert not verdict.reordered
            assert engine.ports[0].entries[8] == m.entry(m.GOOD, arrival - (1 << 31))


def test_dr2_first_arrival_example():
    engine = engine_with_tables(points=[0] * m.POINTS)
    verdict = engine.accept(0, descriptor(arrival=5_000_000_000))
    assert verdict.release == 5_000_000_000


def test_gap_rule_measured_from_floor():
    assert not m.gap_required(1000 + (1 << 31) - 1, 1000)
    assert m.gap_required(1000 + (1 << 31), 1000)
    assert m.gap_required(1000 + (1 << 33), 1000)
    assert not m.gap_required(5, m.MASK48 - 10)
    for gap, rebuilds in (((1 << 31) - 1, ""), (1 << 31, "gap"), (1 << 33, "gap")):
        engine = engine_with_tables()
        engine.accept(0, descriptor(arrival=1000))
        engine.accept(0, descriptor(flow=1, arrival=1000 + gap // 2))
        verdict = engine.accept(0, descriptor(arrival=1000 + gap))
        assert verdict.rebuild == rebuilds
        assert verdict.release == 1000 + gap + verdict.delay


def test_gap_rebuild_across_48_bit_wrap():
    floor_g = (1 << 48) - 1000
    old = m.entry(0, (1 << 48) - (1 << 31))
    arrival = (1 << 31) + 5000
    rebuilt = m.rebuild_entry(old, floor_g, arrival)
    assert rebuilt == m.entry(0, 5000)
    assert m.stored_offset(rebuilt, arrival) == -(1 << 31)
    assert m.release_update(rebuilt, arrival, 10, False)[0] == arrival + 10


def test_idle_just_under_wrap_is_held_and_rebuilt():
    points = [3_000_000_000 + 4_600_000 * j for j in range(m.POINTS)]
    assert not m.gap_required(1000 + (1 << 30) - 1, 1000)
    assert m.gap_required(1000 + (1 << 30) - 1, 1000, 1000 + (1 << 30))
    for short_of in (1, 1000, 1 << 20, 1 << 26):
        engine = engine_with_tables(points=points)
        arrival = 1000
        for i in range(256):
            arrival += 1 << 22
            engine.accept(0, descriptor(flow=7 if i % 2 else 8 + i % 16, arrival=arrival))
        arrival = (arrival + (1 << 48) - short_of) & m.MASK48
        engine.delay_tables.load_distribution(0, linear_points())
        verdict = engine.accept(0, descriptor(flow=7, arrival=arrival))
        assert verdict.rebuild == "gap"
        assert verdict.release == (arrival + verdict.delay) & m.MASK48


def test_idle_flow_across_gap_is_walk_dependent():
    engine = engine_with_tables(points=[0] + [m.MASK32] * 255)
    engine.ports[0].generator = generator_giving(u_delay=0xFF00)
    engine.accept(0, descriptor(flow=1, arrival=0))
    arrival = 0
    for _ in range(6):
        arrival += (1 << 31) - 1
        engine.accept(0, descriptor(flow=2, arrival=arrival))
    engine.ports[0].generator = generator_giving(u_delay=0x0000)
    verdict = engine.accept(0, descriptor(flow=1, arrival=arrival, reorder=True))
    assert (verdict.release, verdict.reordered) == (arrival, False)
    assert verdict.walk_dependent


def test_dropped_packet_keeps_release_and_takes_floor():
    port = port_with_history(previous_release=9000, arrival=1000)
    assert port.update(0, 1000, 5000, False, 1, True) == (1000, False, False)
    assert port.entries[0] == m.entry(1, 9000)
    port = port_with_history(previous_release=0, arrival=1 << 31)
    port.walk_bound = (1 << 31) + 500
    port.update(0, (1 << 31) + 1000, 0, False, 0, True)
    assert m.entry_release(port.entries[0]) == 500


def test_rebuild_raises_to_bound():
    floor_g = 1 << 40
    old = m.entry(1, floor_g - (1 << 31) + 5)
    assert m.rebuild_entry(old, floor_g, floor_g) == m.entry(1, floor_g - (1 << 31) + 5)
    assert m.rebuild_entry(old, floor_g, floor_g + 10) == m.entry(1, floor_g - (1 << 31) + 10)
    high = m.entry(0, floor_g + (1 << 32) + (1 << 31) - 1)
    assert m.rebuild_entry(high, floor_g, floor_g + (1 << 31)) == high
    assert m.rebuild_entry(old, floor_g, floor_g + (1 << 40)) == m.entry(1, floor_g + (1 << 40) - (1 << 31))


def ideal_releases(packets):
    high_water = {}
    results = []
    for flow, arrival, delay, reorder, drop in packets:
        previous = high_water.get(flow)
        if drop:
            results.append((arrival & m.MASK48, False))
            continue
        release = arrival + delay
        reordered = reorder and previous is not None and release < previous
        if not reorder and previous is not None:
            release = max(release, previous)
        high_water[flow] = max(arrival + delay, previous if previous is not None else 0)
        results.append((release & m.MASK48, reordered))
    return results


def test_releases_match_unbounded_arithmetic():
    randomizer = random.Random(3)
    points = sorted(randomizer.getrandbits(32) for _ in range(m.POINTS))
    points[-1] = m.MASK32
    engine = engine_with_tables(profile=m.LossProfile(0x2000, 0x4000, 0x0800, 0x8000), points=points)
    gaps = [0, 0, 1, 1000, 1 << 20, 1 << 30, (1 << 31) - 1, 1 << 31, 1 << 32, 1 << 33, 1 << 40]
    arrival = (1 << 48) - (1 << 36)
    packets = []
    model_results = []
    walk_dependent = 0
    for _ in range(4000):
        arrival += randomizer.choice(gaps)
        flow = randomizer.randrange(6)
        reorder = randomizer.random() < 0.5
        verdict = engine.accept(0, descriptor(flow=flow, arrival=arrival & m.MASK48, reorder=reorder))
        packets.append((flow, arrival, verdict.delay, reorder, verdict.drop))
        model_results.append((verdict.release, verdict.reordered))
        walk_dependent += verdict.walk_dependent
    assert arrival > 1 << 48
    assert model_results == ideal_releases(packets)
    assert any(reordered for _, reordered in model_results)
    assert walk_dependent > 0


def test_flow_state_write_resets_ordering():
    engine = engine_with_tables(profile=m.LossProfile(0, 0, 0, 0xFFFF))
    assert engine.axi_write(0x08000 + 2 * 0x800 + 7 * 4, 1) == m.SLVERR
    engine.ports[2].generator = generator_giving(u_delay=0xFF00)
    first = engine.accept(2, descriptor(flow=7, arrival=1000))
    assert first.release == 1000 + 255_000 and not first.drop
    assert engine.axi_write(0x08000 + 2 * 0x800 + 7 * 4, 0) == m.OKAY
    engine.ports[2].generator = generator_giving(u_delay=0x0100)
    second = engine.accept(2, descriptor(flow=7, arrival=2000))
    assert second.release == 3000
    assert engine.axi_write(0x08000 + 2 * 0x800 + 7 * 4, 0xFFFF_FFFF) == m.OKAY
    third = engine.accept(2, descriptor(flow=7, arrival=3000))
    assert third.drop and third.new_state == m.BAD


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------
def counter_words(engine, port, flow):
    base = 0x20000 + port * 0x4000 + flow * 32
    words = [engine.axi_read(base + 4 * word) for word in range(5)]
    assert all(response == m.OKAY for response, _ in words)
    return [data for _, data in words]


def test_counter_fields_and_readout():
    engine = engine_with_tables()
    for index in range(3):
        engine.accept(1, descriptor(flow=4, arrival=index, length=1500))
    assert counter_words(engine, 1, 4) == [3, 4500, 0, 0, 0]
    assert counter_words(engine, 1, 5) == [0, 0, 0, 0, 0]


def reordered_event(engine, flow, preload):
    """Accept two packets of a flow, the second one reordered, with counters preloaded before it."""
    engine.ports[0].generator = generator_giving(u_delay=0xFF00)
    engine.accept(0, descriptor(flow=flow, arrival=0))
    engine.banks[0].rows[flow] = preload
    engine.ports[0].generator = generator_giving(u_delay=0x0000)
    verdict = engine.accept(0, descriptor(flow=flow, arrival=10, length=1, reorder=True))
    assert verdict.reordered


def test_counter_wrap_each_field():
    engine = engine_with_tables(profile=m.LossProfile(0, 0, 0xFFFF, 0))
    engine.banks[0].rows[3] = m.Counters(m.MASK32, (1 << 40) - 10, (1 << 28) - 1, 0)
    engine.accept(0, descriptor(flow=3, arrival=0, length=20))
    assert counter_words(engine, 0, 3) == [0, 10, 0, 0, 0]

    engine = engine_with_tables(points=[0] + [1 << 20] * 255)
    reordered_event(engine, 3, m.Counters(5, (1 << 32) - 1, 0, (1 << 28) - 1))
    assert counter_words(engine, 0, 3) == [6, 0, 1, 0, 0]


def test_counter_top_bits_kept():
    engine = engine_with_tables(profile=m.LossProfile(0, 0, 0xFFFF, 0))
    engine.banks[0].rows[3] = m.Counters((1 << 31) - 1, (1 << 39) - 1, (1 << 27) - 1, (1 << 27) - 1)
    engine.accept(0, descriptor(flow=3, arrival=0, length=1))
    assert counter_words(engine, 0, 3) == [1 << 31, 0, 0x80, 1 << 27, (1 << 27) - 1]

    engine = engine_with_tables(points=[0] + [1 << 20] * 255)
    reordered_event(engine, 3, m.Counters(0, 0, 0, (1 << 27) - 1))
    assert counter_words(engine, 0, 3)[4] == 1 << 27


def test_counter_row_layout():
    row = m.Counters(0x11, 0xAB_2222_2222, 0x333_3333, 0x444_4444).to_row()
    assert row == 0x4444444_3333333_AB22222222_00000011
    assert m.Counters.from_row(row).words() == [0x11, 0x2222_2222, 0xAB, 0x333_3333, 0x444_4444]


def test_snapshot_is_held_until_next_word0():
    engine = engine_with_tables()
    engine.accept(0, descriptor(flow=1, arrival=0, length=100))
    base = 0x20000 + 1 * 32
    assert engine.axi_read(base) == (m.OKAY, 1)
    engine.accept(0, descriptor(flow=1, arrival=1, length=100))
    assert engine.axi_read(base + 4) == (m.OKAY, 100)
    assert engine.axi_read(base + 32 * 9 + 4) == (m.OKAY, 100)
    assert engine.axi_read(base) == (m.OKAY, 2)
    assert engine.axi_read(base + 4) == (m.OKAY, 200)


def test_counter_clear():
    engine = engine_with_tables()
    engine.accept(6, descriptor(flow=2, arrival=0))
    base = 0x20000 + 6 * 0x4000 + 2 * 32
    assert engine.axi_write(base + 4, 0) == m.SLVERR
    assert counter_words(engine, 6, 2)[0] == 1
    assert engine.axi_write(base, 0x1234) == m.OKAY
    assert counter_words(engine, 6, 2) == [0, 0, 0, 0, 0]


def test_core_reset_clears_counters_and_keeps_tables():
    engine = engine_with_tables(profile=m.LossProfile(0, 0, 0xFFFF, 0))
    engine.accept(0, descriptor(flow=1, arrival=0))
    engine.core_reset()
    assert counter_words(engine, 0, 1) == [0, 0, 0, 0, 0]
    assert engine.status() == 0x100
    assert engine.accept(0, descriptor(flow=1, arrival=50)).drop
    assert engine.ports[0].generator.s0 != m.DEFAULT_S0


# -----------------------------------------------------------------------------
# Address map
# -----------------------------------------------------------------------------
def test_read_only_registers():
    engine = engine_with_tables(flows=128)
    assert engine.axi_read(0x00000) == (m.OKAY, 0x494D5001)
    assert engine.axi_read(0x00003) == (m.OKAY, 0x494D5001)
    assert engine.axi_read(0x00008) == (m.OKAY, 128)
    assert engine.axi_read(0x00004) == (m.OKAY, 0x100)
    engine.accept(3, descriptor(arrival=0))
    assert engine.axi_read(0x00004) == (m.OKAY, 0x108)
    for address in (0x00000, 0x00004, 0x00008):
        assert engine.axi_write(address, 0) == m.SLVERR


def test_write_only_regions_refuse_reads():
    engine = engine_with_tables()
    for address in (0x01000, 0x013FC, 0x02000, 0x03FFC, 0x04000, 0x0407C, 0x08000, 0x0BFFC):
        assert engine.axi_read(address) == (m.SLVERR, 0)


def test_unmapped_addresses():
    engine = engine_with_tables()
    for address in (0x0000C, 0x00FFC, 0x01400, 0x01FFC, 0x04080, 0x07FFC, 0x0C000, 0x1FFFC,
                    0x20000 + 5 * 4, 0x20000 + 7 * 4):
        assert engine.axi_read(address) == (m.DECERR, 0)
        assert engine.axi_write(address, 0) == m.DECERR
    expect_raises(ValueError, engine.axi_read, 0x40000)


def test_flows_beyond_parameter():
    engine = engine_with_tables(flows=128)
    engine.accept(0, descriptor(arrival=0))
    assert engine.axi_write(0x08000 + 127 * 4, 1) == m.OKAY
    assert engine.axi_write(0x08000 + 128 * 4, 1) == m.SLVERR
    assert engine.axi_read(0x20000 + 127 * 32)[0] == m.OKAY
    assert engine.axi_read(0x20000 + 128 * 32) == (m.SLVERR, 0)
    assert engine.axi_write(0x20000 + 511 * 32, 0) == m.SLVERR


def test_strobe_must_be_full():
    engine = engine_with_tables()
    assert engine.axi_write(0x01000 + 5 * 8, 0xAAAA_AAAA) == m.OKAY
    assert engine.axi_write(0x01000 + 5 * 8, 0xBBBB_BBBB, strobe=0x7) == m.SLVERR
    assert engine.axi_write(0x01000 + 5 * 8 + 4, 0xCCCC_CCCC, strobe=0xE) == m.SLVERR
    assert engine.loss_rows[5] == 0
    assert engine.axi_write(0x01000 + 5 * 8 + 4, 0xCCCC_CCCC) == m.OKAY
    assert engine.loss_rows[5] == 0xCCCC_CCCC_AAAA_AAAA


def test_staging_is_shared_by_all_tables():
    engine = engine_with_tables()
    for word, value in enumerate((1, 2, 3)):
        engine.axi_write(0x02000 + 16 * 40 + word * 4, value)
    engine.axi_write(0x01000 + 9 * 8, 0x77)
    engine.axi_write(0x03000 + 16 * 40 + 12, 4)
    assert engine.delay_tables.rows[1][40] == 4 << 96 | 3 << 64 | 2 << 32 | 0x77


def test_staging_is_cleared_by_axi_reset():
    engine = engine_with_tables()
    engine.axi_write(0x02008, 3)
    engine.axi_reset()
    engine.axi_write(0x02000, 1)
    engine.axi_write(0x02004, 2)
    engine.axi_write(0x0200C, 4)
    assert engine.delay_tables.rows[0][0] == 4 << 96 | 0 << 64 | 2 << 32 | 1


def test_core_not_ready_answers_slverr():
    engine = engine_with_tables()
    engine.core_ready = False
    assert engine.axi_read(0x00000) == (m.SLVERR, 0)
    assert engine.axi_write(0x01000, 0) == m.SLVERR
    assert engine.axi_write(0x0C000, 0) == m.SLVERR


# -----------------------------------------------------------------------------
# Bus pass-through
# -----------------------------------------------------------------------------
def test_bus_four_cycles():
    bus = m.BusPassThrough()
    outputs = [bus.clock(value) for value in range(10)]
    assert outputs == [None] * 4 + list(range(6))


# -----------------------------------------------------------------------------
# Runner without pytest
# -----------------------------------------------------------------------------
def main():
    tests = [(name, test) for name, test in globals().items() if name.startswith("test_") and callable(test)]
    passed = 0
    failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
