import random
from fractions import Fraction

import numpy
import pytest

import plumet_tnc as tnc


def lagrange(points, m):
    p_early, p0, p1, p2 = points
    scale = 256
    numerator = (-p_early * m * (m - scale) * (m - 2 * scale)
                 + 3 * p0 * (m + scale) * (m - scale) * (m - 2 * scale)
                 - 3 * p1 * (m + scale) * m * (m - 2 * scale)
                 + p2 * (m + scale) * m * (m - scale))
    return Fraction(numerator, 6 * scale ** 3)


def farrow_bound(points, m):
    # stage roundings give at most 1.5 on w0, the 1/6 constant is 2/393216 high
    w0 = 6 * (lagrange(points, m) - points[1])
    return Fraction(1, 2) + Fraction(3, 2) * Fraction(10923, 65536) + abs(w0) * Fraction(2, 393216)


def random_points(generator, scale=32768):
    return [generator.randint(-scale, scale - 1) for _ in range(4)]


def test_farrow_zero_mu_is_identity():
    generator = random.Random(1)
    for _ in range(2000):
        points = random_points(generator)
        assert tnc.farrow(*points, 0) == points[1]


def test_farrow_matches_exact_lagrange_within_rounding():
    generator = random.Random(2)
    cases = [random_points(generator) for _ in range(150)]
    cases += [[32767, -32768, 32767, -32768], [-32768, 32767, 32767, -32768],
              [32767, 32767, 32767, 32767], [-32768] * 4, [0, 1, -1, 0]]
    worst = Fraction(0)
    for points in cases:
        for m in range(256):
            exact = lagrange(points, m)
            error = abs(tnc.farrow(*points, m) - max(-32768, min(32767, exact)))
            assert error <= farrow_bound(points, m), (points, m)
            worst = max(worst, error)
    assert worst < 3


def test_farrow_saturates_on_overshoot():
    points = [-32768, 32767, 32767, -32768]
    assert lagrange(points, 128) > 32767
    assert tnc.farrow(*points, 128) == 32767
    assert tnc.farrow(*[-p - 1 for p in points], 128) == -32768


def test_farrow_product_width():
    # w0 * 10923 is the widest product of the Farrow: it needs 34 bits signed
    largest = 0
    for points in ([-32768, 32767, 32767, -32768], [32767, -32768, -32768, 32767],
                   [32767, -32768, 32767, -32768], [-32768, 32767, -32768, 32767]):
        for m in range(256):
            k1 = -2 * points[0] - 3 * points[1] + 6 * points[2] - points[3]
            k2 = 3 * points[0] - 6 * points[1] + 3 * points[2]
            k3 = -points[0] + 3 * points[1] - 3 * points[2] + points[3]
            w2 = k2 + ((k3 * m + 128) >> 8)
            w1 = k1 + ((w2 * m + 128) >> 8)
            w0 = (w1 * m + 128) >> 8
            for value in (k1, k2, k3, w2, w1, w0):
                assert abs(value) < 1 << 20
            largest = max(largest, abs(w0 * 10923))
    assert 1 << 31 < largest < 1 << 33


def test_cancel_saturates():
    assert tnc.cancel((32767, -32768), (-5, 5)) == (32767, -32768)
    assert tnc.cancel((-32768, 32767), (40000, -40000)) == (-32768, 32767)
    assert tnc.cancel((100, -100), (30, -30)) == (70, -70)


def test_fir_unit_tap_passes_sample():
    taps = [tnc.ZERO] * tnc.TAPS
    taps[3] = (16384, 0)
    line = [(j * 1000 - 7000, 5000 - j * 777) for j in range(tnc.TAPS)]
    assert tnc.fir_estimate(taps, line) == line[3]
    taps[3] = (0, 16384)
    assert tnc.fir_estimate(taps, line) == (-line[3][1], line[3][0])


def test_fir_rounds_half_up():
    taps = [tnc.ZERO] * tnc.TAPS
    taps[0] = (8192, 0)
    line = [(1, -1)] + [tnc.ZERO] * (tnc.TAPS - 1)
    assert tnc.fir_estimate(taps, line) == (1, 0)


def test_bank_layout_is_dense():
    addresses = [tnc.p_address(j) for j in range(tnc.TAPS)]
    addresses += [tnc.r_address(j, k) for j in range(tnc.TAPS) for k in range(j, tnc.TAPS)]
    words = tnc.TAPS * (tnc.TAPS + 1) // 2 + tnc.TAPS
    assert sorted(addresses) == list(range(words))
    assert words <= tnc.BANK_WORDS


def test_covariance_bound_at_full_scale():
    generator = random.Random(3)
    extremes = (-32768, 32767)
    bank = tnc.CovarianceBank()
    exact = {}
    for update in range(256):
        if update < 128:
            line = [(-32768, -32768)] * tnc.TAPS
            rx = (-32768, -32768)
        else:
            line = [(generator.choice(extremes), generator.choice(extremes)) for _ in range(tnc.TAPS)]
            rx = (generator.choice(extremes), generator.choice(extremes))
        bank.update(line, rx)
        for j in range(tnc.TAPS):
            pairs = [(tnc.p_address(j), rx)] + [(tnc.r_address(j, k), line[k]) for k in range(j, tnc.TAPS)]
            for address, other in pairs:
                product = tnc.conj_product(line[j], other)
                old = exact.get(address, (0, 0))
                exact[address] = (old[0] + tnc.product_shift(product[0]),
                                  old[1] + tnc.product_shift(product[1]))
    assert tnc.product_shift(1 << 31) == 1 << 22
    assert bank.words[tnc.r_address(0, 0)][0] >= 128 << 22
    for address, value in exact.items():
        assert bank.words[address] == value
        assert abs(value[0]) <= 1 << 30 and abs(value[1]) <= 1 << 30


def test_first_update_writes_without_reading():
    bank = tnc.CovarianceBank()
    bank.words = [(123456, -654321)] * tnc.BANK_WORDS
    line = [(1000, 0)] * tnc.TAPS
    bank.update(line, (1000, 0))
    assert bank.words[tnc.r_address(0, 0)] == (tnc.product_shift(10 ** 6), 0)


def bank_matrices(words):
    r = numpy.zeros((tnc.TAPS, tnc.TAPS), dtype=complex)
    p = numpy.zeros(tnc.TAPS, dtype=complex)
    for j in range(tnc.TAPS):
        p[j] = complex(*words[tnc.p_address(j)])
        for k in range(j, tnc.TAPS):
            r[j, k] = complex(*words[tnc.r_address(j, k)])
            r[k, j] = numpy.conj(r[j, k])
    return r, p


def test_dcd_converges_to_least_squares():
    generator = random.Random(4)
    truth = [tnc.ZERO] * tnc.TAPS
    truth[4] = (9000, -3000)
    truth[5] = (-2500, 6000)
    truth[7] = (1200, 800)
    bank = tnc.CovarianceBank()
    for _ in range(256):
        line = [(generator.randint(-6000, 6000), generator.randint(-6000, 6000)) for _ in range(tnc.TAPS)]
        estimate = tnc.fir_estimate(truth, line)
        rx = (estimate[0] + generator.randint(-100, 100), estimate[1] + generator.randint(-100, 100))
        bank.update(line, rx)
    r, p = bank_matrices(bank.words)
    assert numpy.linalg.cond(r) < 10
    reference = numpy.linalg.lstsq(r, p, rcond=None)[0] * 16384
    solved = numpy.array([complex(*tap) for tap in tnc.dcd_solve(bank.words)])
    assert numpy.max(numpy.abs(solved - reference)) < 8
    assert numpy.linalg.norm(solved - reference) < 0.002 * numpy.linalg.norm(reference)


def test_dcd_of_empty_bank_is_zero():
    words = [(0, 0)] * tnc.BANK_WORDS
    assert tnc.dcd_solve(words) == [tnc.ZERO] * tnc.TAPS


def test_tap_shift():
    taps = [(j + 1, -j - 1) for j in range(tnc.TAPS)]
    assert tnc.shift_taps(taps, 0) == taps
    assert tnc.shift_taps(taps, 1) == taps[1:] + [tnc.ZERO]
    assert tnc.shift_taps(taps, -2) == [tnc.ZERO] * 2 + taps[:-2]
    assert tnc.shift_taps(taps, tnc.TAPS) == [tnc.ZERO] * tnc.TAPS
    assert tnc.shift_taps(taps, -tnc.TAPS) == [tnc.ZERO] * tnc.TAPS


def edge_taps(first, last):
    taps = [tnc.ZERO] * tnc.TAPS
    taps[0] = (first, 0)
    taps[-1] = (last, 0)
    return taps


def test_tracker_steps_toward_energy():
    delay = (20, 100)
    assert tnc.track_delay(edge_taps(0, 2000), delay, delay, True, 32) == (20, 132)
    assert tnc.track_delay(edge_taps(2000, 0), delay, delay, True, 255) == (19, 101)
    assert tnc.track_delay(edge_taps(0, 1023), delay, delay, True, 32) == delay
    assert tnc.track_delay(edge_taps(1500, 1500), delay, delay, True, 32) == delay
    assert tnc.track_delay(edge_taps(0, 2000), delay, delay, False, 32) == delay
    assert tnc.track_delay(edge_taps(0, 2000), (20, 99), delay, True, 32) == delay
    assert tnc.track_delay(edge_taps(0, 2000), (500, 0), (500, 0), True, 200) == (500, 0)
    assert tnc.track_delay(edge_taps(2000, 0), (5, 10), (5, 10), True, 200) == (5, 0)


def leak_stream(count, seed, leak_delay):
    generator = random.Random(seed)
    aux = [(generator.randint(-8000, 8000), generator.randint(-8000, 8000)) for _ in range(count)]
    rx = []
    for n in range(count):
        source = aux[n - leak_delay] if n >= leak_delay else tnc.ZERO
        rx.append((source[0] // 2 + generator.randint(-50, 50), source[1] // 2 + generator.randint(-50, 50)))
    return rx, aux


def run_branch(count, rx, aux, code=0):
    top = tnc.Top()
    top.write(tnc.ADDRESS_CONFIG, code)
    top.write(tnc.ADDRESS_DELAY, 10 | 40 << 16)
    top.write(tnc.ADDRESS_RUN, 1)
    for n in range(count):
        top.accept(0, rx[n], aux[n])
    return top


def test_taps_go_live_two_blocks_after_their_block():
    rx, aux = leak_stream(2600, 5, 16)
    top = run_branch(2600, rx, aux)
    branch = top.branches[0]
    size = branch.block_samples
    for solve in branch.solves:
        assert branch.schedule.get(solve.block + 2, (solve.taps, solve.delay)) == (solve.taps, solve.delay)
        if solve.block + 2 < 2600 // size:
            assert branch.in_force((solve.block + 2) * size) == (solve.taps, solve.delay)
    assert branch.in_force(0)[0] == [tnc.ZERO] * tnc.TAPS
    assert branch.in_force(size)[0] == [tnc.ZERO] * tnc.TAPS
    assert any(tap != tnc.ZERO for tap in branch.in_force(2 * size)[0])
    assert top.stores[0].blocks == 2600 // size - 1


@pytest.mark.parametrize("count", [700, 1024, 1030, 1536])
def test_restored_state_is_the_state_for_the_next_sample(count):
    rx, aux = leak_stream(count + 1, 6, 16)
    stopped = run_branch(count, rx, aux)
    twin = run_branch(count + 1, rx, aux)
    expected = twin.branches[0].in_force(count)
    blocks = stopped.stores[0].blocks
    stopped.write(tnc.ADDRESS_RUN, 0)
    assert stopped.stores[0].pending is None
    assert (stopped.stores[0].taps, stopped.stores[0].delay) == expected
    assert stopped.stores[0].blocks == blocks
    stopped.write(tnc.ADDRESS_RUN, 1)
    restarted = stopped.branches[0]
    assert restarted.in_force(0) == expected
    assert restarted.in_force(restarted.block_samples) == expected


def test_stop_discards_pending():
    rx, aux = leak_stream(1600, 7, 16)
    top = run_branch(1540, rx, aux)
    store = top.stores[0]
    assert store.pending is not None
    committed = (store.taps, store.delay, store.blocks)
    top.write(tnc.ADDRESS_RUN, 0)
    assert (store.taps, store.delay, store.blocks) == committed
    top.write(tnc.ADDRESS_RUN, 1)
    for n in range(512):
        top.accept(0, rx[n], aux[n])
    assert store.blocks == committed[2]
    assert store.taps == committed[0]


def test_registers():
    top = tnc.Top()
    assert top.read(tnc.ADDRESS_ID) == 0x544E4301
    assert top.read(tnc.ADDRESS_CONFIG) == 32 << 16
    assert top.read(tnc.ADDRESS_STATE) == 0xF0
    top.write(tnc.ADDRESS_CONFIG, 0xFFFFFFFF)
    assert top.read(tnc.ADDRESS_CONFIG) == 0x00FF0103
    top.write(tnc.ADDRESS_DELAY + 1, 3)
    assert top.read(tnc.ADDRESS_DELAY + 1) == 5
    top.write(tnc.ADDRESS_DELAY + 2, 0xFFFFFFFF)
    assert top.read(tnc.ADDRESS_DELAY + 2) == 500 | 255 << 16
    top.write(tnc.ADDRESS_TAP + 16 + tnc.TAPS - 1, 0x8000_7FFF)
    assert top.stores[1].taps[tnc.TAPS - 1] == (-32768, 32767)
    assert top.read(tnc.ADDRESS_TAP + 16 + tnc.TAPS - 1) == 0x8000_7FFF
    for beyond in range(tnc.TAPS, 16):
        top.write(tnc.ADDRESS_TAP + 16 + beyond, 0x1234_5678)
        assert top.read(tnc.ADDRESS_TAP + 16 + beyond) == 0
    assert len(top.stores[1].taps) == tnc.TAPS
    top.write(tnc.ADDRESS_RUN, 2)
    assert top.read(tnc.ADDRESS_STATE) == 0x2D2
    top.write(tnc.ADDRESS_TAP + 16, 0x0001_0001)
    top.write(tnc.ADDRESS_DELAY + 1, 77)
    assert top.read(tnc.ADDRESS_TAP + 16) == 0
    assert top.read(tnc.ADDRESS_DELAY + 1) == 5
    top.sticky = 0x13
    top.write(tnc.ADDRESS_STICKY, 0x02)
    assert top.read(tnc.ADDRESS_STICKY) == 0x11
    for address in (0x05, 0x0F, 0x18, 0x3F, 0x80, 0xFF):
        assert top.read(address) == 0


def test_taps_come_from_the_rtl_define(tmp_path):
    defines = tmp_path / "tnc_defines.vh"
    defines.write_text("`ifndef TNC_DEFINES_VH\n`define TNC_DEFINES_VH\n\n`define TNC_TAPS 11\n\n`endif\n")
    assert tnc.read_taps(str(defines)) == 11
    assert tnc.read_taps() == tnc.TAPS


@pytest.mark.parametrize("text", ["", "`define TNC_TAPS\n", "`define TNC_TAPS twelve\n",
                                  "`define TNC_TAPS 7\n", "`define TNC_TAPS 14\n",
                                  "`define TNC_TAPS 8\n`define TNC_TAPS 9\n"])
def test_taps_define_that_cannot_be_read_fails(tmp_path, text):
    defines = tmp_path / "tnc_defines.vh"
    defines.write_text(text)
    with pytest.raises(RuntimeError, match="cannot read TAPS"):
        tnc.read_taps(str(defines))


def test_taps_define_missing_fails(tmp_path):
    with pytest.raises(RuntimeError, match="cannot read TAPS"):
        tnc.read_taps(str(tmp_path / "missing.vh"))


def test_tap_shift_rounds_total_delay_change():
    assert tnc.tap_shift((10, 0), (10, 255)) == 1
    assert tnc.tap_shift((10, 240), (11, 16)) == 0
    assert tnc.tap_shift((10, 0), (10, 127)) == 0
    assert tnc.tap_shift((10, 0), (9, 0)) == -1
    assert tnc.tap_shift((10, 0), (11, 0)) == 1


def test_stop_accepts_a_prefix_with_one_undecided_edge():
    decisions = [tnc.stop_accepts(edge, 100) for edge in range(95, 115)]
    assert decisions.index(None) == 100 + tnc.STOP_LAST_ACCEPTED + 1 - 95
    assert decisions.count(None) == 1
    assert all(decisions[:decisions.index(None)])
    assert not any(decisions[decisions.index(None) + 1:])
