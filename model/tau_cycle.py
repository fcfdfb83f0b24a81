#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# tau_cycle.py : cycle model of issue, fills and output
# -----------------------------------------------------------------------------
"""Cycle model of the Auburn-TAU issue path, fills, AXI memory and output queue.

    python3 model/tau_cycle.py                 throughput table of the sustained case
    python3 model/tau_cycle.py --cases         cycles of every testbench case

Frames, reads and fills come from the function model (tau_model.py). From a script,
CycleModel(case_items(records, lanes), lanes, depth, ready=function of the cycle)
runs a case with output backpressure, and output_spans(records, lanes, depth) gives
the cycles from the first to the last output beat of each frame.
"""

import argparse
import functools
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases
import gen_cases
import tau_model as tm

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

STAGES          = 12
QUEUE_BEATS     = 128
OUTQ_DEPTH      = 16
INPUT_DELAY     = 2
MEMORY_LATENCY  = 100
AR_PORT_DELAY   = 1
R_PORT_DELAY    = 1
OUTSTANDING     = 16
POWER_UP_WAIT   = 42
SUSTAINED_FRAME = 1


# -----------------------------------------------------------------------------
# Work taken from the function model
# -----------------------------------------------------------------------------

def cell_reads(reads):
    """Bank mask, highest window row and (bank, word) list of one cell's reads."""
    if reads is None:
        return 0, -1, ()
    mask = 0
    for bank, _, _, _ in reads:
        mask |= 1 << bank
    return mask, max(v for _, _, _, v in reads), tuple((bank, word) for bank, word, _, _ in reads)


class PassWork:
    """Issue slots of every beat and the cells of every fill beat of one pass."""

    def __init__(self, frame, outcome, lanes):
        self.filled = outcome.filled
        self.slots = []
        self.last_read = [-1] * tm.WINDOW
        for number, (left, right) in enumerate(outcome.reads):
            if not frame.aligned:
                self.slots.append(((0, -1, ()),))
                continue
            for reads in (left, right):
                for _, _, _, v in reads or ():
                    self.last_read[v] = number
            left_slot = cell_reads(left)
            right_slot = cell_reads(right)
            words = {bank: word for bank, word, _, _ in left or ()}
            conflict = any(bank in words and words[bank] != word for bank, word, _, _ in right or ())
            if lanes == 4 or conflict:
                # The first issue waits for the rows of both cells, as the
                # arbiter's row need covers the whole pair.
                need = max(left_slot[1], right_slot[1])
                self.slots.append(((left_slot[0], need, left_slot[2]), right_slot))
            else:
                self.slots.append(((left_slot[0] | right_slot[0], max(left_slot[1], right_slot[1]),
                                    tuple(set(left_slot[2] + right_slot[2]))),))

        # fill bursts: (window row, beats), each beat a list of (bank, v)
        self.bursts = []
        self.row_cells = [0] * tm.WINDOW
        for burst in outcome.bursts:
            beats = [[] for _ in range(burst.beats)]
            for beat, _, u, v, _ in tm.burst_cells(burst, outcome.footprint):
                bank, word = tm.window_address(u, v, outcome.index & 1)
                beats[beat].append((bank, word, v))
                self.row_cells[v] += 1
            self.bursts.append((burst.row, beats))


class FrameWork:
    def __init__(self, frame, lanes):
        self.aligned = frame.aligned
        self.passes = [PassWork(frame, outcome, lanes) for outcome in frame.passes]
        self.beats = len(frame.beats)


def case_items(records, lanes):
    """Stream items of a case: ("packet",), ("wait", extra cycles), ("frame", FrameWork)."""
    model = tm.Model()
    tm.run_case(records, model)
    frames = iter(model.frames)
    items = []
    previous_aligned = False
    for record in records:
        if isinstance(record, tm.Packet):
            items.append(("packet",))
        elif isinstance(record, tm.Release):
            items.append(("wait", 0))
        elif isinstance(record, tm.Frame):
            work = FrameWork(next(frames), lanes)
            if record.mode == "A":
                items.append(("wait", POWER_UP_WAIT if work.aligned and not previous_aligned else 0))
            items.append(("frame", work))
            previous_aligned = work.aligned
    return items


# -----------------------------------------------------------------------------
# State
# -----------------------------------------------------------------------------

class Bank:
    def __init__(self):
        self.queue = deque()
        self.count = 0
        self.reads = 0
        self.writes = 0


class PassState:
    def __init__(self, work):
        self.work = work
        self.remaining = list(work.row_cells)
        self.fill_left = sum(work.row_cells)
        self.rows_ready = 0
        self.issued = 0
        self.done = None
        self.taken = False
        self.advance()

    def advance(self):
        while self.rows_ready < tm.WINDOW and self.remaining[self.rows_ready] == 0:
            self.rows_ready += 1


class FrameStats:
    def __init__(self, work, start, banks, counters, beats_before=0):
        self.work = work
        self.start = start
        self.first_out = None
        self.end = None
        self.beats_before = beats_before
        self.bank_start = [(bank.reads, bank.writes) for bank in banks]
        self.peaks = [bank.count for bank in banks]
        self.counter_start = dict(counters)


# -----------------------------------------------------------------------------
# Cycle model
# -----------------------------------------------------------------------------

class CycleModel:
    def __init__(self, items, lanes=8, depth=8, handover="window", ready=None):
        self.items = deque(items)
        self.slots_total = sum(len(slots) for item in items if item[0] == "frame"
                               for work in item[1].passes for slots in work.slots)
        self.lanes = lanes
        self.depth = depth
        self.handover = handover
        self.ready = ready or (lambda cycle: True)
        self.banks = [Bank() for _ in range(tm.BANKS)]
        self.writer = [dict() for _ in range(tm.BANKS)]
        self.counters = dict.fromkeys(("issue", "split", "hold", "fill_wait", "credit_wait", "beat_wait",
                                       "r_beats", "r_stall", "stale_fill"), 0)
        self.frames = []

        # stream input and current-feature queue
        self.input_frame = None
        self.input_left = 0
        self.wait_until = None
        self.arrivals = deque()
        self.queue_held = 0
        self.queue_beats = 0
        self.pending_frames = deque()

        # issue side
        self.frame = None
        self.states = []
        self.pass_pointer = 0
        self.beat_pointer = 0
        self.slot = 0
        self.frame_base = 0
        self.beats_issued = 0

        # prefetch and memory
        self.take_pointer = 0
        self.ar_queue = deque()
        self.r_bursts = deque()
        self.r_next = 0
        self.outstanding = 0

        # output
        self.pipeline = deque()
        self.out_queue = deque()
        self.credits = 0
        self.credit_return = 0
        self.delivered = 0
        self.beats_total = 0
        self.open_stats = deque()

    # ---------------------------------------------------------------- run
    def run(self, limit=5_000_000):
        cycle = 0
        while cycle < limit:
            self.stream_input(cycle)
            counts = [bank.count for bank in self.banks]
            read_mask = self.issue(cycle, counts)
            self.bank_writes(counts, read_mask)
            self.fill_send(cycle, counts)
            self.read_request(cycle)
            self.pass_take(cycle)
            self.output(cycle)
            for stats in self.open_stats:
                stats.peaks = [max(peak, bank.count) for peak, bank in zip(stats.peaks, self.banks)]
            cycle += 1
            if self.finished():
                break
        self.cycles = cycle
        self.check_end()
        return self

    def check_end(self):
        if not self.finished():
            raise tm.CaseError(f"case not finished after {self.cycles} cycles")
        if any(bank.queue for bank in self.banks) or self.ar_queue or self.r_bursts:
            raise tm.CaseError("fills left in flight at the end")
        if any(pass_state.fill_left for pass_state in self.states):
            raise tm.CaseError("a pass of the last frame was never completely filled")
        if self.counters["issue"] != self.slots_total:
            raise tm.CaseError("issue cycles do not add up to the issue slots of the case")

    def finished(self):
        return (not self.items and self.input_left == 0 and self.frame is None and not self.pending_frames
                and self.delivered == self.beats_total)

    # ---------------------------------------------------------------- input
    def stream_input(self, cycle):
        if self.wait_until is not None and cycle >= self.wait_until:
            self.wait_until = None
        if self.input_left == 0 and self.items and self.wait_until is None:
            kind = self.items[0][0]
            if kind == "wait":
                if self.delivered == self.beats_total:
                    self.wait_until = cycle + self.items.popleft()[1]
            elif kind == "packet":
                self.items.popleft()
                self.input_left = -2
            else:
                self.input_frame = self.items.popleft()[1]
                self.input_left = self.input_frame.beats
                self.beats_total += self.input_frame.beats

        if self.input_left < 0:
            self.input_left += 1
        elif self.input_left > 0 and self.queue_held < QUEUE_BEATS:
            if self.input_left == self.input_frame.beats:
                stats = FrameStats(self.input_frame, cycle, self.banks, self.counters,
                                   self.beats_total - self.input_frame.beats)
                self.frames.append(stats)
                self.open_stats.append(stats)
                self.pending_frames.append(self.input_frame)
            self.arrivals.append(cycle + INPUT_DELAY)
            self.queue_held += 1
            self.input_left -= 1
        while self.arrivals and self.arrivals[0] <= cycle:
            self.arrivals.popleft()
            self.queue_beats += 1

    # ---------------------------------------------------------------- issue
    def issue(self, cycle, counts):
        if self.frame is None:
            if self.pending_frames:
                self.frame = self.pending_frames.popleft()
                self.states = [PassState(work) for work in self.frame.passes]
                self.pass_pointer = self.beat_pointer = self.slot = 0
                self.take_pointer = 0
                self.frame_base = self.beats_issued
            return 0

        state = self.states[self.pass_pointer]
        slots = state.work.slots[self.beat_pointer]
        mask, row, reads = slots[self.slot]
        first = self.slot == 0
        beat_number = self.frame_base + self.pass_pointer * tm.PASS_BEATS + self.beat_pointer
        if first and any(count >= self.depth for count in counts):
            self.counters["hold"] += 1
            return 0
        if beat_number >= self.queue_beats:
            self.counters["beat_wait"] += 1
            return 0
        if first and self.credits >= OUTQ_DEPTH:
            self.counters["credit_wait"] += 1
            return 0
        # A first cell that reads no bank still waits for the second cell's
        # rows, so the wait keys on the row and not on the slot's banks.
        if row >= 0 and (not state.taken or row >= state.rows_ready):
            if not first:
                raise tm.CaseError("second cell of a beat held for fills")
            self.counters["fill_wait"] += 1
            return 0

        self.counters["issue"] += 1
        for bank, word in reads:
            if self.writer[bank].get(word) is not state:
                raise tm.CaseError(f"bank {bank} word {word} read before its own pass wrote it")
        if first:
            self.credits += 1
        if len(slots) == 2 and first and self.lanes == 8:
            self.counters["split"] += 1
        self.slot += 1
        if self.slot == len(slots):
            self.slot = 0
            self.pipeline.append(cycle + STAGES)
            self.beats_issued += 1
            self.queue_held -= 1
            self.beat_pointer += 1
            state.issued = self.beat_pointer
            if self.beat_pointer == tm.PASS_BEATS:
                state.done = cycle
                self.beat_pointer = 0
                self.pass_pointer += 1
                if self.pass_pointer == len(self.states):
                    self.frame = None
        return mask

    # ---------------------------------------------------------------- banks
    def bank_writes(self, counts, read_mask):
        for index, bank in enumerate(self.banks):
            if read_mask >> index & 1:
                bank.reads += 1
            elif counts[index]:
                state, word, v = bank.queue.popleft()
                self.writer[index][word] = state
                bank.count -= 1
                bank.writes += 1
                state.remaining[v] -= 1
                state.fill_left -= 1
                if v == state.rows_ready:
                    state.advance()

    # ---------------------------------------------------------------- prefetch
    def fill_send(self, cycle, counts):
        if not self.r_bursts:
            return
        entry = self.r_bursts[0]
        accept, state, beats, index = entry
        available = max(self.r_next, accept + MEMORY_LATENCY + R_PORT_DELAY) if index == 0 else self.r_next
        if available > cycle:
            return
        cells = beats[index]
        if any(counts[bank] >= self.depth for bank, _, _ in cells):
            self.counters["r_stall"] += 1
            return
        for bank, word, v in cells:
            self.banks[bank].queue.append((state, word, v))
            self.banks[bank].count += 1
        self.r_next = cycle + 1
        self.counters["r_beats"] += 1
        if index + 1 == len(beats):
            self.r_bursts.popleft()
            self.outstanding -= 1
        else:
            entry[3] = index + 1

    def read_request(self, cycle):
        if not self.ar_queue or self.outstanding >= OUTSTANDING:
            return
        previous, state, (row, beats) = self.ar_queue[0]
        if previous is not None:
            if previous.work.last_read[row] >= previous.issued:
                return
        self.ar_queue.popleft()
        self.r_bursts.append([cycle + AR_PORT_DELAY, state, beats, 0])
        self.outstanding += 1

    def pass_take(self, cycle):
        if self.take_pointer >= len(self.states):
            return
        p = self.take_pointer
        if self.handover == "window" and p >= 2:
            previous = self.states[p - 2]
            if previous.done is None or previous.done >= cycle:
                return
            if previous.fill_left:
                self.counters["stale_fill"] += 1
        state = self.states[p]
        state.taken = True
        previous = self.states[p - 2] if self.handover == "row" and p >= 2 else None
        if state.work.filled:
            for burst in state.work.bursts:
                self.ar_queue.append((previous, state, burst))
        self.take_pointer += 1

    # ---------------------------------------------------------------- output
    def output(self, cycle):
        while self.pipeline and self.pipeline[0] <= cycle:
            self.out_queue.append(self.pipeline.popleft())
        self.credits -= self.credit_return
        self.credit_return = 0
        if self.out_queue and self.ready(cycle):
            self.out_queue.popleft()
            self.credit_return = 1
            self.delivered += 1
            for stats in self.open_stats:
                if stats.first_out is None and self.delivered == stats.beats_before + 1:
                    stats.first_out = cycle
            while self.open_stats:
                stats = self.open_stats[0]
                done = sum(frame.work.beats for frame in self.frames[:self.frames.index(stats) + 1])
                if self.delivered < done:
                    break
                stats.end = cycle
                stats.bank_end = [(bank.reads, bank.writes) for bank in self.banks]
                stats.counter_end = dict(self.counters)
                self.open_stats.popleft()


# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

GOAL = 1.4


@functools.lru_cache(maxsize=None)
def cached_items(name, lanes):
    return tuple(case_items(gen_cases.build_records(cases.CASES[name]), lanes))


def sustained(name, lanes, depth, handover):
    model = CycleModel(cached_items(name, lanes), lanes, depth, handover).run()
    return model.frames[SUSTAINED_FRAME]


def output_spans(records, lanes, depth):
    """Cycles from the first to the last output beat of each frame of a case."""
    model = CycleModel(case_items(records, lanes), lanes, depth).run()
    return [stats.end - stats.first_out + 1 for stats in model.frames]


def frame_figures(stats):
    cycles = stats.end - stats.start + 1
    delta = {key: stats.counter_end[key] - stats.counter_start[key] for key in stats.counter_end}
    return 2 * stats.work.beats / cycles, cycles, delta


def throughput_table(handovers, depths):
    print(f"{'case':9s} {'handover':8s} {'lanes':>5s} {'depth':>5s} {'cycles':>7s} {'cells/cycle':>11s} "
          f"{'splits':>6s} {'holds':>6s} {'fill wait':>9s} {'r stall':>7s} {'axi busy':>8s}")
    results = {}
    for name in ("workload", "zero_deg"):
        for handover in handovers:
            for lanes in (8, 4):
                for depth in depths:
                    stats = sustained(name, lanes, depth, handover)
                    rate, cycles, delta = frame_figures(stats)
                    print(f"{name:9s} {handover:8s} {lanes:5d} {depth:5d} {cycles:7d} {rate:11.3f} "
                          f"{delta['split']:6d} {delta['hold']:6d} {delta['fill_wait']:9d} {delta['r_stall']:7d} "
                          f"{delta['r_beats'] / cycles:8.2f}")
                    results[(name, handover, lanes, depth)] = (rate, stats)
    return results


def bank_table(stats, title):
    cycles = stats.end - stats.start + 1
    print(title)
    print(f"  {'bank':>4s} {'read':>6s} {'write':>6s} {'busy':>6s} {'peak':>4s}")
    for index in range(tm.BANKS):
        reads = stats.bank_end[index][0] - stats.bank_start[index][0]
        writes = stats.bank_end[index][1] - stats.bank_start[index][1]
        print(f"  {index:4d} {reads / cycles:6.3f} {writes / cycles:6.3f} {(reads + writes) / cycles:6.3f} "
              f"{stats.peaks[index]:4d}")


def case_cycles(depth):
    print(f"{'case':10s} {'beats':>7s} {'cycles':>8s} {'splits':>6s} {'holds':>6s} {'stale':>5s}")
    total = 0
    for name in cases.CASES:
        model = CycleModel(cached_items(name, 8), 8, depth).run()
        beats = sum(stats.work.beats for stats in model.frames)
        total += model.cycles
        counters = model.counters
        print(f"{name:10s} {beats:7d} {model.cycles:8d} {counters['split']:6d} {counters['hold']:6d} "
              f"{counters['stale_fill']:5d}")
    print(f"{'all':10s} {'':7s} {total:8d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", action="store_true")
    parser.add_argument("--depths", default="4,6,8,12")
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--handover", default="window", choices=("window", "row", "both"))
    arguments = parser.parse_args()
    if arguments.cases:
        case_cycles(arguments.depth)
        return

    depths = [int(depth) for depth in arguments.depths.split(",")]
    handovers = ("window", "row") if arguments.handover == "both" else (arguments.handover,)
    results = throughput_table(handovers, depths)

    # smallest depth of at least 6 that reaches the goal at 8 lanes and 5 degrees
    handover = handovers[0]
    reaching = [depth for depth in depths if depth >= 6 and results[("workload", handover, 8, depth)][0] >= GOAL]
    if not reaching:
        print(f"no depth of at least 6 reaches {GOAL} cells per cycle with the {handover} hand-over")
        return
    chosen = min(reaching)
    print(f"chosen write-queue depth {chosen}: {results[('workload', handover, 8, chosen)][0]:.3f} cells per cycle")
    for name in ("workload", "zero_deg"):
        for lanes in (8, 4):
            bank_table(results[(name, handover, lanes, chosen)][1],
                       f"{name}, {lanes} lanes, depth {chosen}, {handover} hand-over")


if __name__ == "__main__":
    main()
