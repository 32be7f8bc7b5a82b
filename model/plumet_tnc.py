import os
import re


def read_taps(path=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tnc_defines.vh")):
    """TAPS as the RTL sets it, so that the model, the cases and the RTL cannot disagree."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise RuntimeError("cannot read TAPS: %s" % error) from error
    found = re.findall(r"^\s*`define\s+TNC_TAPS\s+(\d+)\s*(?://.*)?$", text, re.MULTILINE)
    if len(found) != 1:
        raise RuntimeError("cannot read TAPS: %s needs exactly one `define TNC_TAPS <number>, found %d"
                           % (path, len(found)))
    taps = int(found[0])
    if not 8 <= taps <= 13:
        raise RuntimeError("cannot read TAPS: %s sets %d, outside the legal 8 .. 13" % (path, taps))
    return taps


TAPS = read_taps()
BRANCHES = 4
SLOT = 15
MAIN_LATENCY = 8
DELAY_MIN = 5
DELAY_MAX = 500
MU_STEPS = 256
UPDATE_SPACING = 16
PRODUCT_SHIFT = 9
BANK_WORDS = 256
DCD_ITERATIONS = 64
DCD_TOP_LEVEL = 14
RESIDUAL_BITS = 56
SOLUTION_BITS = 24
TRACK_MIN_ENERGY = 1 << 20
ID_VALUE = 0x544E4301

ADDRESS_ID = 0x00
ADDRESS_RUN = 0x01
ADDRESS_STATE = 0x02
ADDRESS_STICKY = 0x03
ADDRESS_CONFIG = 0x04
ADDRESS_DELAY = 0x10
ADDRESS_BLOCKS = 0x14
ADDRESS_TAP = 0x40

CONFIG_STEP_RESET = 32
ZERO = (0, 0)


def sat16(value):
    return max(-32768, min(32767, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(sample):
    re, im = sample
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    return wrap(word >> 16, 16), wrap(word, 16)


def block_samples(updates_code):
    return UPDATE_SPACING * (32 << updates_code)


# farrow_delay

def farrow(p_early, p0, p1, p2, m):
    k1 = -2 * p_early - 3 * p0 + 6 * p1 - p2
    k2 = 3 * p_early - 6 * p0 + 3 * p1
    k3 = -p_early + 3 * p0 - 3 * p1 + p2
    w2 = k2 + ((k3 * m + 128) >> 8)
    w1 = k1 + ((w2 * m + 128) >> 8)
    w0 = (w1 * m + 128) >> 8
    return sat16(p0 + ((w0 * 10923 + 32768) >> 16))


def farrow_sample(aux, index, delay, readable):
    """x[index] at delay (D, m); aux entries at or beyond readable are late.

    Returns the sample and whether a late entry was read.
    """
    if index < 0:
        return ZERO, False
    integer, mu = delay
    points = []
    late = False
    for offset in (1, 0, -1, -2):
        source = index - integer + offset
        if source < 0:
            points.append(ZERO)
        elif source >= readable:
            points.append(ZERO)
            late = True
        else:
            points.append(aux[source])
    re = farrow(*(point[0] for point in points), mu)
    im = farrow(*(point[1] for point in points), mu)
    return (re, im), late


# fir_mac and cancel_out

def fir_estimate(taps, line):
    acc_re = 0
    acc_im = 0
    for (h_re, h_im), (x_re, x_im) in zip(taps, line):
        acc_re += h_re * x_re - h_im * x_im
        acc_im += h_re * x_im + h_im * x_re
    return (acc_re + 8192) >> 14, (acc_im + 8192) >> 14


def cancel(rx, estimate):
    return sat16(rx[0] - estimate[0]), sat16(rx[1] - estimate[1])


# cov_engine and cov_banks

def product_shift(value):
    return (value + (1 << (PRODUCT_SHIFT - 1))) >> PRODUCT_SHIFT


def conj_product(a, b):
    return a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0]


def p_address(j):
    return j


def r_address(j, k):
    return TAPS + j * TAPS - j * (j - 1) // 2 + (k - j)


class CovarianceBank:
    def __init__(self):
        self.words = [None] * BANK_WORDS
        self.updates = 0

    def accumulate(self, address, product, first):
        re = product_shift(product[0])
        im = product_shift(product[1])
        if not first:
            re += self.words[address][0]
            im += self.words[address][1]
        self.words[address] = (wrap(re, 32), wrap(im, 32))

    def update(self, line, rx):
        first = self.updates == 0
        for j in range(TAPS):
            self.accumulate(p_address(j), conj_product(line[j], rx), first)
            for k in range(j, TAPS):
                self.accumulate(r_address(j, k), conj_product(line[j], line[k]), first)
        self.updates += 1


# dcd_solver

def dcd_solve(words):
    def r_entry(i, j):
        if i <= j:
            return words[r_address(i, j)]
        re, im = words[r_address(j, i)]
        return re, -im

    level = DCD_TOP_LEVEL
    solution = [[0, 0] for _ in range(TAPS)]
    residual = [[wrap(words[p_address(j)][part] << DCD_TOP_LEVEL, RESIDUAL_BITS)
                 for part in (0, 1)] for j in range(TAPS)]

    for _ in range(DCD_ITERATIONS):
        # leading element, lowest j and re first on ties
        best_j, best_part, best = 0, 0, -1
        for j in range(TAPS):
            for part in (0, 1):
                if abs(residual[j][part]) > best:
                    best_j, best_part, best = j, part, abs(residual[j][part])

        diagonal = words[r_address(best_j, best_j)][0]
        while 2 * best <= (diagonal << level):
            level -= 1
            if level < 0:
                break
        if level < 0:
            break

        sign = 1 if residual[best_j][best_part] > 0 else -1
        solution[best_j][best_part] = wrap(solution[best_j][best_part] + (sign << level), SOLUTION_BITS)
        for i in range(TAPS):
            r_re, r_im = r_entry(i, best_j)
            if best_part == 0:
                residual[i][0] -= sign * (r_re << level)
                residual[i][1] -= sign * (r_im << level)
            else:
                residual[i][0] += sign * (r_im << level)
                residual[i][1] -= sign * (r_re << level)
            residual[i][0] = wrap(residual[i][0], RESIDUAL_BITS)
            residual[i][1] = wrap(residual[i][1], RESIDUAL_BITS)

    return [(sat16(re), sat16(im)) for re, im in solution]


# delay_tracker

def edge_energies(taps):
    first = sum(re * re + im * im for re, im in taps[:2])
    last = sum(re * re + im * im for re, im in taps[-2:])
    return first, last


def track_delay(taps, collected, following, enabled, step):
    total = following[0] * MU_STEPS + following[1]
    if enabled and collected == following:
        first, last = edge_energies(taps)
        if last > 2 * first and last >= TRACK_MIN_ENERGY:
            total += step
        elif first > 2 * last and first >= TRACK_MIN_ENERGY:
            total -= step
        total = max(DELAY_MIN * MU_STEPS, min(DELAY_MAX * MU_STEPS, total))
    return total // MU_STEPS, total % MU_STEPS


def tap_shift(collected, live):
    change = (live[0] * MU_STEPS + live[1]) - (collected[0] * MU_STEPS + collected[1])
    return (change + MU_STEPS // 2) >> 8


def shift_taps(taps, shift):
    return [taps[i + shift] if 0 <= i + shift < TAPS else ZERO for i in range(TAPS)]


# tap_store

class TapStore:
    def __init__(self):
        self.taps = [ZERO] * TAPS
        self.delay = (DELAY_MIN, 0)
        self.pending = None
        self.blocks = 0

    def commit(self):
        self.taps, self.delay = self.pending
        self.pending = None
        self.blocks = (self.blocks + 1) & 0xFFFF


class Solve:
    def __init__(self, block, collected, solved, delay, taps):
        self.block = block
        self.collected = collected
        self.solved = solved
        self.delay = delay
        self.taps = taps


# tnc_branch from one start to its stop

class Branch:
    def __init__(self, store, updates_code, tracking, aux_lag=0):
        self.store = store
        self.block_samples = block_samples(updates_code)
        self.tracking = tracking
        self.aux_lag = aux_lag
        self.aux = []
        self.count = 0
        restored = (list(store.taps), store.delay)
        self.schedule = {0: restored, 1: restored}
        self.bank = CovarianceBank()
        self.line = None
        self.line_delay = None
        self.late = False
        self.solves = []

    def in_force(self, n):
        return self.schedule[n // self.block_samples]

    def regressor_value(self, index, delay):
        value, late = farrow_sample(self.aux, index, delay, index + 1 - self.aux_lag)
        self.late |= late
        return value

    def regressor(self, n, delay):
        # at a delay change the whole line is recomputed at the new delay (shadow line)
        if delay != self.line_delay:
            self.line = [self.regressor_value(n - j, delay) for j in range(TAPS)]
            self.line_delay = delay
        else:
            self.line = [self.regressor_value(n, delay)] + self.line[:-1]
        return self.line

    def accept(self, rx, aux):
        n = self.count
        self.aux.append(aux)
        taps, delay = self.in_force(n)
        line = self.regressor(n, delay)
        cor = cancel(rx, fir_estimate(taps, line))
        if n % UPDATE_SPACING == 0:
            self.bank.update(line, rx)
        self.count += 1
        if self.count % self.block_samples == 0:
            self.close_block(n // self.block_samples)
        return cor

    def close_block(self, block):
        if self.store.pending is not None:
            self.store.commit()
        collected = self.schedule[block][1]
        following = self.schedule[block + 1][1]
        solved = dcd_solve(self.bank.words)
        enabled, step = self.tracking()
        delay = track_delay(solved, collected, following, enabled, step)
        taps = shift_taps(solved, tap_shift(collected, delay))
        self.schedule[block + 2] = (taps, delay)
        self.store.pending = (taps, delay)
        self.solves.append(Solve(block, collected, solved, delay, taps))
        self.bank = CovarianceBank()

    def stop(self):
        self.store.pending = None
        restored = self.in_force(self.count)
        assert (self.store.taps, self.store.delay) == (restored[0], restored[1])


# stop at the ports: the rx samples that a branch still accepts after a RUN write clears its bit, counted in
# clk_dsp edges from the first one after the clk_ring edge that follows the one sampling byte 5 of the write

STOP_LAST_ACCEPTED = 5
STOP_FIRST_DROPPED = 7


def stop_accepts(sample_edge, first_edge):
    """True when the rx sample sampled at clk_dsp edge sample_edge is accepted, False when it is dropped, and
    None at the one edge where the ring synchronizer decides."""
    if sample_edge <= first_edge + STOP_LAST_ACCEPTED:
        return True
    if sample_edge >= first_edge + STOP_FIRST_DROPPED:
        return False
    return None


# plumet_tnc: registers, tap_store and the stop and restart rules

class Top:
    def __init__(self):
        self.power_up()

    def power_up(self):
        self.run = 0
        self.updates_code = 0
        self.track_enable = 0
        self.track_step = CONFIG_STEP_RESET
        self.sticky = 0
        self.stores = [TapStore() for _ in range(BRANCHES)]
        self.branches = [None] * BRANCHES
        self.aux_lag = [0] * BRANCHES

    def tracking(self):
        return bool(self.track_enable) and self.track_step != 0, self.track_step

    def running(self, b):
        return self.branches[b] is not None

    def wake(self, b):
        self.branches[b] = Branch(self.stores[b], self.updates_code, self.tracking, self.aux_lag[b])

    def stop(self, b):
        self.branches[b].stop()
        self.branches[b] = None

    def accept(self, b, rx, aux):
        branch = self.branches[b]
        cor = branch.accept(rx, aux)
        if branch.late:
            self.sticky |= 1 << b
            branch.late = False
        return cor

    def write(self, address, value):
        value &= 0xFFFFFFFF
        if address == ADDRESS_RUN:
            request = value & 0xF
            for b in range(BRANCHES):
                if request >> b & 1 and not self.running(b):
                    self.wake(b)
                elif not request >> b & 1 and self.running(b):
                    self.stop(b)
            self.run = request
        elif address == ADDRESS_STICKY:
            self.sticky &= ~value & 0xFF
        elif address == ADDRESS_CONFIG:
            self.updates_code = value & 3
            self.track_enable = value >> 8 & 1
            self.track_step = value >> 16 & 0xFF
        elif ADDRESS_DELAY <= address < ADDRESS_DELAY + BRANCHES:
            b = address - ADDRESS_DELAY
            if not self.running(b):
                integer = max(DELAY_MIN, min(DELAY_MAX, value & 0x1FF))
                self.stores[b].delay = (integer, value >> 16 & 0xFF)
        elif ADDRESS_TAP <= address < ADDRESS_TAP + 16 * BRANCHES:
            b, j = divmod(address - ADDRESS_TAP, 16)
            if j < TAPS and not self.running(b):
                taps = list(self.stores[b].taps)
                taps[j] = unpack(value)
                self.stores[b].taps = taps

    def state(self):
        running = sum(1 << b for b in range(BRANCHES) if self.running(b))
        return running | (~running & 0xF) << 4 | running << 8

    def read(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_RUN:
            return self.run
        if address == ADDRESS_STATE:
            return self.state()
        if address == ADDRESS_STICKY:
            return self.sticky
        if address == ADDRESS_CONFIG:
            return self.updates_code | self.track_enable << 8 | self.track_step << 16
        if ADDRESS_DELAY <= address < ADDRESS_DELAY + BRANCHES:
            integer, mu = self.stores[address - ADDRESS_DELAY].delay
            return integer | mu << 16
        if ADDRESS_BLOCKS <= address < ADDRESS_BLOCKS + BRANCHES:
            return self.stores[address - ADDRESS_BLOCKS].blocks
        if ADDRESS_TAP <= address < ADDRESS_TAP + 16 * BRANCHES:
            b, j = divmod(address - ADDRESS_TAP, 16)
            return pack(self.stores[b].taps[j]) if j < TAPS else 0
        return 0
