import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import plumet_tnc as tnc
from gen_cases import LeakChannel, power_db

# clock grids and frame spacing of checks/restart/restart_tb.v, in ps and clock edges
DSP_PERIOD = 8680
DSP_FIRST = 5000
RING_PERIOD = 40000
RING_FIRST = 3300
FRAME_EDGES = 14
STREAM_LEAD = 40
AUX_PERIOD = 32550

# worst cases that the plan allows for, in polls of FRAME_EDGES clk_ring edges
STOPPED_POLLS = 5
RUNNING_POLLS = 4
FIRST_RING_EDGE = 12

# clk_dsp cycles from clk_aux starting at a random phase to the restore, as the RTL run showed: eight clk_aux
# edges of the aux reset synchronizer, its release flop, the ready synchronizer and the port registers
READY_AFTER_AUX = 46

BLOCK = tnc.block_samples(0)
RESTART_MARGIN = 32
PAST_WINDOW = 24
RESIDUAL_SAMPLES = 96
RESIDUAL_BELOW_DB = 3
GAINS = [[(2500, 1500), (9000, -4000), (-3000, 2000)],
         [(-6000, -7000), (3000, 1000)],
         [(1500, 0), (7000, 6000), (-2000, -2500), (1000, 500)],
         [(8000, 3000), (-2500, 4000), (1200, -900)]]

DESCRIPTIONS = {
    "solver": "stopped while the solver reads the block that has just closed, woken before that solve could end (DR-2)",
    "boundary": "stopped so that the last accepted sample closes a block in the drain",
    "mid": "stopped in mid-block",
    "restore": "woken and stopped again while the restore writes its taps",
    "late": "clk_aux halted after the stop and started late, after the wake, so ready waits for it (DR-7)",
    "edges": "clk_aux halted, then 1 to 7 edges during the wake, too few for the aux reset synchronizer (DR-7)",
    "abort": "a wake waiting for a halted clk_aux is aborted by a stop, then the branch wakes normally (R-14)",
}


def dsp_time(edge):
    return DSP_FIRST + edge * DSP_PERIOD


def ring_time(edge):
    return RING_FIRST + edge * RING_PERIOD


def first_dsp_edge_after(moment):
    return 0 if moment < DSP_FIRST else (moment - DSP_FIRST) // DSP_PERIOD + 1


def first_ring_edge_at(moment):
    return 0 if moment <= RING_FIRST else -(-(moment - RING_FIRST) // RING_PERIOD)


def ring_edge_after_dsp(edge):
    return first_ring_edge_at(dsp_time(edge)) + 1


def dsp_edge_after_ring(edge):
    return first_dsp_edge_after(ring_time(edge))


def cut_edge(write_edge):
    """First clk_dsp edge after the clk_ring edge that follows the one sampling byte 5 of a write started at
    clk_ring edge write_edge."""
    return first_dsp_edge_after(ring_time(write_edge + 7))


class Stream:
    def __init__(self, first, delay, restarted, lead):
        self.first = first
        self.delay = delay
        self.restarted = restarted
        self.lead = lead

    def edge(self, k):
        return self.first + tnc.SLOT * k


class Plan:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.top = tnc.Top()
        self.channels = [None] * tnc.BRANCHES
        self.timed = []
        self.ring = []
        self.ring_free = FIRST_RING_EDGE
        self.words = {kind: [[] for _ in range(tnc.BRANCHES)] for kind in ("rx", "aux", "cor")}
        self.delays = [None] * tnc.BRANCHES
        self.streams = [None] * tnc.BRANCHES
        self.history = [[] for _ in range(tnc.BRANCHES)]
        self.residuals = [[] for _ in range(tnc.BRANCHES)]
        self.wakes = [0] * tnc.BRANCHES
        self.stream_end = [0] * tnc.BRANCHES

    # timed commands at clk_dsp edges

    def at(self, name, b, edge, *values, order=None):
        values = list(values) + [0] * (5 - len(values))
        self.timed.append((edge if order is None else order, len(self.timed), name, [b, edge] + values))

    def aux_clock(self, b, edge):
        period = AUX_PERIOD + self.random.randint(-10, 10)
        self.at("auxclk", b, edge, period, self.random.randrange(period) + dsp_time(edge))

    # ring frames, exact at a clk_ring edge or as soon as the ring is free; the plan keeps the worst case

    def frame(self, name, edge, values, exact, frames=1):
        if exact and edge < self.ring_free:
            raise RuntimeError("ring frame planned at edge %d while the ring is busy to %d" % (edge, self.ring_free))
        start = edge if exact else max(edge, self.ring_free)
        values = list(values) + [0] * (5 - len(values))
        self.ring.append((name, [1 if exact else 0, edge] + values))
        self.ring_free = start + FRAME_EDGES * frames
        return start

    def write(self, address, value, edge=0, exact=False):
        self.top.write(address, value)
        return self.frame("write", edge, [address, value], exact)

    def read(self, address, mask=0xFFFFFFFF, edge=0, value=None):
        return self.frame("read", edge, [address, self.top.read(address) if value is None else value, mask], False)

    def poll(self, mask, value, polls, edge=0):
        return self.frame("poll", edge, [tnc.ADDRESS_STATE, mask, value, polls], False, polls)

    def taps(self, b):
        for j in range(tnc.TAPS):
            self.read(tnc.ADDRESS_TAP + 16 * b + j)

    def run(self, mask, edge=0, exact=False):
        return self.write(tnc.ADDRESS_RUN, mask, edge, exact)

    # streams

    def start_stream(self, b, first, restarted):
        lead = self.random.randint(-(tnc.SLOT * DSP_PERIOD - 1000), tnc.SLOT * DSP_PERIOD - 1000)
        self.streams[b] = Stream(first, self.top.stores[b].delay[0], restarted, lead)

    def close_stream(self, b, presented, accepted):
        stream = self.streams[b]
        channel = self.channels[b]
        branch = self.top.branches[b]
        for k in range(presented):
            rx, aux, leak, clean = channel.sample()
            self.words["rx"][b].append(tnc.pack(rx))
            self.words["aux"][b].append(tnc.pack(aux))
            if k < accepted:
                block = branch.count // branch.block_samples
                cor = self.top.accept(b, rx, aux)
                self.words["cor"][b].append(tnc.pack(cor))
                self.residuals[b].append((self.wakes[b], block, leak, (cor[0] - clean[0], cor[1] - clean[1])))
        self.at("stream", b, stream.first, presented, accepted, stream.delay if stream.restarted else -1,
                stream.lead, order=stream.first - STREAM_LEAD)
        self.stream_end[b] = stream.edge(presented) + tnc.MAIN_LATENCY + 2
        self.history[b].append((accepted, presented))
        self.streams[b] = None

    def idle(self, b, edges):
        self.channels[b].idle(max(0, edges) // tnc.SLOT)

    # stops

    def stop_edge(self, b, earliest, accepted=None):
        """First clk_ring edge from earliest at which a stop of branch b leaves no rx sample undecided, and, with
        accepted given, at which exactly that many samples are accepted."""
        stream = self.streams[b]
        edge = max(earliest, self.ring_free)
        for _ in range(400):
            first = cut_edge(edge)
            count = 0 if stream is None else max(0, (first + tnc.STOP_LAST_ACCEPTED - stream.first) // tnc.SLOT + 1)
            undecided = stream is not None and any(
                tnc.stop_accepts(stream.edge(k), first) is None for k in (count, count + 1))
            if not undecided and (accepted is None or count == accepted):
                return edge, count
            if accepted is not None and count > accepted:
                return None
            edge += 1
        return None

    def stop(self, b, edge, count, mute_early):
        """Stop branch b with its RUN write at clk_ring edge edge; count samples are accepted. The radio mutes both
        streams a few samples after the cut, or before it."""
        if self.streams[b] is not None:
            if mute_early and count > 1:
                accepted = count - self.random.randint(1, min(5, count - 1))
                presented = accepted
            else:
                accepted = count
                presented = count + self.random.choice([0, 0, 1, 2, 5, 12])
            self.close_stream(b, presented, accepted)
        self.run(self.top.run & ~(1 << b), edge, exact=True)
        return self.poll(0x10 << b, 0x10 << b, STOPPED_POLLS)

    def stopped_edge(self):
        """clk_dsp edge by which the last stop of the plan has been seen, at worst."""
        return dsp_edge_after_ring(self.ring_free)

    def wake_and_run(self, b, earliest=0):
        self.wakes[b] += 1
        self.run(self.top.run | 1 << b, earliest)
        self.poll(1 << b, 1 << b, RUNNING_POLLS)

    def halt_aux(self, b, edge):
        self.at("auxhalt", b, edge)

    def restart_aux(self, b, edge):
        self.aux_clock(b, edge)
        self.at("auxrun", b, edge)


def configure(plan):
    plan.write(tnc.ADDRESS_CONFIG, 0 | 1 << 8 | 32 << 16, FIRST_RING_EDGE)
    ranges = [(tnc.DELAY_MIN, 16), (16, 48), (48, 120), (120, 240)]
    plan.random.shuffle(ranges)
    for b in range(tnc.BRANCHES):
        integer = plan.random.randint(*ranges[b])
        mu = plan.random.randrange(tnc.MU_STEPS)
        offset = (tnc.TAPS - len(GAINS[b])) // 2
        plan.channels[b] = LeakChannel(plan.random.randrange(1 << 30), GAINS[b], (integer + offset) * tnc.MU_STEPS + mu)
        plan.delays[b] = (integer, mu)
        plan.write(tnc.ADDRESS_DELAY + b, integer | mu << 16)
        for j, (re, im) in enumerate(plan.channels[b].matching_taps((integer, mu))):
            if (re, im) != tnc.ZERO:
                plan.write(tnc.ADDRESS_TAP + 16 * b + j, tnc.pack((re * 3 // 4, im * 3 // 4)))
        period = AUX_PERIOD + plan.random.randint(-10, 10)
        plan.at("auxclk", b, 0, period, plan.random.randrange(period))


def restart(plan, b, kind, desired):
    """One stop and wake of branch b; returns the first clk_dsp edge of its next stream."""
    stream = plan.streams[b]
    target = None
    if kind == "boundary":
        blocks = max(1, ((desired - stream.first) // tnc.SLOT + 1) // BLOCK)
        step = plan.random.choice([0, 0, -1, 1])
        for target in (blocks * BLOCK + step, (blocks + 1) * BLOCK + step):
            found = plan.stop_edge(b, first_ring_edge_at(dsp_time(stream.edge(target - 1) - 8)) - 9, target)
            if found is not None:
                break
        if found is None:
            kind = "mid"
    if target is None or found is None:
        found = plan.stop_edge(b, ring_edge_after_dsp(desired))
    edge, count = found
    plan.history[b].append(kind)
    mute_early = kind == "mid" and plan.random.random() < 0.25
    plan.stop(b, edge, count, mute_early)
    plan.idle(b, 2000)

    # stopped: the committed set is the state for the sample after the last accepted one
    plan.read(tnc.ADDRESS_BLOCKS + b)
    if kind in ("boundary", "abort"):
        plan.taps(b)
    stopped = plan.stopped_edge()

    after = []
    if kind == "solver":
        plan.wake_and_run(b)
        after = [lambda: plan.read(tnc.ADDRESS_BLOCKS + b), lambda: plan.taps(b)]
    elif kind == "mid":
        if plan.random.random() < 0.6:
            halt = stopped + plan.random.randint(0, 200)
            plan.halt_aux(b, halt)
            run = halt + plan.random.randint(20, 300)
            plan.restart_aux(b, run)
            plan.wake_and_run(b, ring_edge_after_dsp(run))
        else:
            plan.wake_and_run(b)
    elif kind == "boundary":
        plan.wake_and_run(b)
    elif kind == "restore":
        # clk_aux is halted through the wake and started so that ready rises about when the stop arrives; the
        # stop then lands while the wake waits for ready, during the restore or just after it
        halt = stopped + plan.random.randint(0, 200)
        plan.halt_aux(b, halt)
        plan.wakes[b] += 1
        wake = plan.run(plan.top.run | 1 << b, ring_edge_after_dsp(halt))
        stop = wake + FRAME_EDGES + plan.random.randint(8, 16)
        arrival = cut_edge(stop) + 3
        plan.restart_aux(b, max(halt + 1, arrival - READY_AFTER_AUX + plan.random.randint(-12, 12)))
        plan.stop(b, stop, 0, False)
        plan.read(tnc.ADDRESS_BLOCKS + b)
        plan.wake_and_run(b)
    elif kind == "late":
        halt = stopped + plan.random.randint(0, 300)
        plan.halt_aux(b, halt)
        plan.wakes[b] += 1
        plan.run(plan.top.run | 1 << b, ring_edge_after_dsp(halt))
        plan.read(tnc.ADDRESS_STATE, 0x101 << b, value=0)
        run = plan.stopped_edge() + plan.random.randint(20, 500)
        plan.restart_aux(b, run)
        plan.poll(1 << b, 1 << b, RUNNING_POLLS, ring_edge_after_dsp(run))
    elif kind == "edges":
        halt = stopped + plan.random.randint(0, 300)
        plan.halt_aux(b, halt)
        plan.wakes[b] += 1
        wake = plan.run(plan.top.run | 1 << b, ring_edge_after_dsp(halt))
        edges = dsp_edge_after_ring(wake + FRAME_EDGES) + plan.random.randint(0, 60)
        plan.at("auxedges", b, edges, plan.random.randint(1, 7))
        plan.read(tnc.ADDRESS_STATE, 0x101 << b, ring_edge_after_dsp(edges + 40), value=0)
        run = plan.stopped_edge() + plan.random.randint(0, 100)
        plan.restart_aux(b, run)
        plan.poll(1 << b, 1 << b, RUNNING_POLLS, ring_edge_after_dsp(run))
    elif kind == "abort":
        halt = stopped + plan.random.randint(0, 300)
        plan.halt_aux(b, halt)
        plan.wakes[b] += 1
        plan.run(plan.top.run | 1 << b, ring_edge_after_dsp(halt))
        plan.read(tnc.ADDRESS_STATE, 0x101 << b, value=0)
        plan.stop(b, plan.ring_free, 0, False)
        plan.read(tnc.ADDRESS_DELAY + b)
        plan.read(tnc.ADDRESS_BLOCKS + b)
        run = plan.stopped_edge() + plan.random.randint(0, 200)
        plan.restart_aux(b, run)
        plan.wake_and_run(b, ring_edge_after_dsp(run))
    first = plan.stopped_edge() + STREAM_LEAD + 8
    plan.start_stream(b, first, True)
    for check in after:
        check()
    return first


def shortest(plan, b):
    return plan.delays[b][0] + RESTART_MARGIN + PAST_WINDOW


def schedule(plan, target):
    plan.wakes = [1] * tnc.BRANCHES
    plan.run(0xF)
    plan.poll(0xF, 0xF, RUNNING_POLLS)
    base = plan.stopped_edge() + STREAM_LEAD + 8

    # first streams of one or two blocks, their closes spread so that the solver is free at each; three branches
    # stop during the solver read of their last block and one at the close of its second block
    offsets = [0, 1900, 3800, 5700]
    plan.random.shuffle(offsets)
    firsts = [("solver", 1), ("solver", 1), ("solver", 2), ("boundary", 2)]
    plan.random.shuffle(firsts)
    desired = [0] * tnc.BRANCHES
    kinds = []
    for b in range(tnc.BRANCHES):
        plan.start_stream(b, base + offsets[b] + plan.random.randint(0, 60), False)
        kind, blocks = firsts[b]
        close = plan.streams[b].edge(blocks * BLOCK - 1)
        desired[b] = close + (plan.random.randint(40, 600) if kind == "solver" else 0)
        kinds.append([firsts[b][0]])

    # every kind after the first stop runs on two branches, first in each branch's list; the rest stop in mid-block
    required = ["restore", "late", "edges", "abort"] * 2
    plan.random.shuffle(required)
    for index, kind in enumerate(required):
        kinds[index % tnc.BRANCHES].append(kind)
    for b in range(tnc.BRANCHES):
        kinds[b] += ["mid"] * 4

    active = set(range(tnc.BRANCHES))
    while active:
        b = min(active, key=lambda branch: desired[branch])
        kind = kinds[b].pop(0) if kinds[b] else None
        stream = plan.streams[b]
        # a restart that cannot be followed by a full restart window ends the branch's plan
        room = target - desired[b] - 2500 - shortest(plan, b) * tnc.SLOT
        if kind is None or room < 0:
            last = max(shortest(plan, b), (target - stream.first) // tnc.SLOT + 1)
            plan.close_stream(b, last, last)
            active.discard(b)
            continue
        first = restart(plan, b, kind, desired[b])
        spare = (target - first) // tnc.SLOT - shortest(plan, b) * (len(kinds[b]) + 1)
        length = shortest(plan, b) + plan.random.randint(0, max(0, spare // (len(kinds[b]) + 1)))
        desired[b] = first + length * tnc.SLOT + plan.random.randrange(tnc.SLOT)

    end = max(plan.stream_end)
    checks = ring_edge_after_dsp(end)
    for b in range(tnc.BRANCHES):
        plan.read(tnc.ADDRESS_BLOCKS + b, edge=checks)
    plan.taps(plan.random.randrange(tnc.BRANCHES))
    plan.read(tnc.ADDRESS_STICKY)
    plan.at("finish", 0, plan.stopped_edge() + 20)


def residual_check(plan):
    """DR-6: past its restart window, every stream after a wake cancels the leak with the restored taps."""
    failures = []
    print("dB below the leak past the restart window of each stream, and by block")
    for b in range(tnc.BRANCHES):
        streams = {}
        for number, block, leak, residual in plan.residuals[b]:
            streams.setdefault(number, []).append((block, leak, residual))
        for number, samples in sorted(streams.items()):
            later = samples[plan.delays[b][0] + RESTART_MARGIN:]
            if len(later) < RESIDUAL_SAMPLES:
                continue
            by_block = {}
            for block, leak, residual in samples:
                by_block.setdefault(block, ([], []))
                by_block[block][0].append(leak)
                by_block[block][1].append(residual)
            below = power_db([leak for _, leak, _ in later]) - power_db([residual for _, _, residual in later])
            blocks = " ".join("%5.1f" % (power_db(leaks) - power_db(residuals)) for leaks, residuals in
                              (by_block[block] for block in sorted(by_block)))
            print("  branch %d wake %d: %5.1f dB over %4d samples; blocks %s" % (b, number, below, len(later), blocks))
            if number > 1 and below < RESIDUAL_BELOW_DB:
                failures.append((b, number))
    return failures


def write_case(plan, folder):
    os.makedirs(folder, exist_ok=True)
    lines = []
    for b in range(tnc.BRANCHES):
        lines.append(("words", [b, len(plan.words["rx"][b]), len(plan.words["aux"][b]), len(plan.words["cor"][b]), 0, 0, 0]))
    timed = [(name, values) for _, _, name, values in sorted(plan.timed, key=lambda item: item[:2])]
    lines.extend(line for line in timed if line[0] != "finish")
    lines.extend(plan.ring)
    lines.extend(line for line in timed if line[0] == "finish")
    with open(os.path.join(folder, "plan.txt"), "w") as handle:
        for name, values in lines:
            handle.write("%s %s\n" % (name, " ".join(str(value) for value in values)))
    for kind, streams in plan.words.items():
        for b, words in enumerate(streams):
            with open(os.path.join(folder, "%s_b%d.hex" % (kind, b)), "w") as handle:
                handle.writelines("%08x\n" % word for word in words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=40000)
    arguments = parser.parse_args()

    plan = Plan(arguments.seed)
    configure(plan)
    schedule(plan, arguments.cycles)
    write_case(plan, arguments.out)

    finish = [values[1] for _, _, name, values in plan.timed if name == "finish"][0]
    print("restart case, seed %d: traffic to clk_dsp edge %d, finish at edge %d" % (arguments.seed, max(plan.stream_end), finish))
    for b in range(tnc.BRANCHES):
        streams = [item for item in plan.history[b] if isinstance(item, tuple)]
        stops = [item for item in plan.history[b] if isinstance(item, str)]
        print("  branch %d: delay %d/%d, %d samples accepted of %d presented in %d streams, stops %s"
              % (b, plan.delays[b][0], plan.delays[b][1], sum(a for a, _ in streams), sum(p for _, p in streams),
                 len(streams), " ".join(stops)))
    for kind, text in DESCRIPTIONS.items():
        print("  %-8s %s" % (kind, text))
    failures = residual_check(plan)
    if failures:
        sys.exit("restart case: the residual is not %d dB below the leak after wakes %s" % (RESIDUAL_BELOW_DB, failures))


if __name__ == "__main__":
    main()
