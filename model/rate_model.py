#!/usr/bin/env python3
"""Wetzlar-HIST update rate model."""

import argparse
import math
import random
import sys
from collections import deque

CHANNELS = 8
RING_ENTRIES = 1024
LANES = 4
SHOT_PERIOD = 1060

# Edges from a grant to the queue entry and from a pop to the macro write
QUEUE_DELAY = 3
WRITE_DELAY = 4


class Source:
    """Photon channels and word addresses for one traffic pattern."""

    def __init__(self, pattern, rng):
        self.pattern = pattern
        self.rng = rng

    def entry(self):
        if self.pattern == "uniform":
            return self.rng.randrange(CHANNELS), self.rng.randrange(1024) >> 3
        if self.pattern == "channel":
            return 0, self.rng.randrange(1024) >> 3
        return 0, 0

    def shot(self, beats):
        return [[self.entry() for _ in range(LANES)] for _ in range(beats)]


class Shot:
    __slots__ = ("index", "beats", "first", "last", "barrier", "resume", "decrements", "backlog")

    def __init__(self, index, beats, first):
        self.index = index
        self.beats = beats
        self.first = first
        self.last = None
        self.barrier = None
        self.resume = None
        self.decrements = 0
        self.backlog = 0


class RateModel:
    def __init__(self, depth, seed, pattern="uniform", window=2, shot_beats=689,
                 sweep=128, ring=False, replay_latency=2, credit_delay=1, source=None):
        self.depth = depth
        self.credit_delay = credit_delay
        self.window = window
        self.shot_beats = shot_beats
        self.sweep = sweep
        self.ring = ring
        self.replay_latency = replay_latency
        self.source = source or Source(pattern, random.Random(seed))

        self.queues = [deque() for _ in range(CHANNELS)]
        self.credits = [depth] * CHANNELS
        self.returns = [0] * CHANNELS
        self.inflight = deque([[] for _ in range(QUEUE_DELAY)])
        self.last_write = -1
        self.cycle = 0

        # Replay of departing shots, one ring word of four entries at a time
        self.backlog = deque()

        # Event ring, only used with ring=True
        self.ring_entry = [None] * RING_ENTRIES
        self.departed_at = [0] * RING_ENTRIES
        self.head = 0
        self.live = 0
        self.tail = 0
        self.dropped = 0
        self.evicted_for_beat = False

        self.shots = []
        self.shot_entries = []
        self.shot_start = []
        self.state = "run"
        self.increments = 0
        self.decrements = 0
        self._start_shot(0)

    # Shot sequencing
    def _start_shot(self, cycle):
        index = len(self.shots)
        self.shots.append(Shot(index, self.shot_beats, cycle))
        self.current = self.source.shot(self.shot_beats)
        self.next_beat = 0
        self.shot_entries.append([entry for lanes in self.current for entry in lanes])
        self.shot_start.append(self.head)

    def _apply_window_rule(self, cycle):
        ended = len(self.shots) - 1
        first_kept = ended - self.window + 2
        if self.ring:
            if first_kept >= 0:
                self._depart(self.shot_start[first_kept], cycle)
        else:
            departing = first_kept - 1
            if departing >= 0:
                entries = self.shot_entries[departing]
                for start in range(0, len(entries), LANES):
                    self.backlog.append(entries[start:start + LANES])
        if first_kept - 1 >= 0:
            self.shot_entries[first_kept - 1] = None

    def _depart(self, new_live, cycle):
        while self.live < new_live:
            self.departed_at[self.live % RING_ENTRIES] = cycle
            self.live += 1

    # Replay word at the allocator
    def _replay_word(self, cycle):
        if not self.ring:
            return self.backlog[0] if self.backlog else None
        if self.tail >= self.live:
            return None
        end = min(self.live, (self.tail // LANES + 1) * LANES)
        word = []
        position = self.tail
        while position < end and self.departed_at[position % RING_ENTRIES] <= cycle - self.replay_latency:
            word.append(self.ring_entry[position % RING_ENTRIES])
            position += 1
        return word or None

    def _take_replay_word(self, word):
        if self.ring:
            self.tail += len(word)
        else:
            self.backlog.popleft()

    def _replay_pending(self):
        return self.tail < self.live if self.ring else bool(self.backlog)

    # One clock cycle: the edge, then the allocation decision
    def step(self):
        cycle = self.cycle

        # Return credits popped at the last edge
        for channel in range(CHANNELS):
            self.credits[channel] += self.returns[channel]
            self.returns[channel] = 0

        # Pop one update, or two on one word
        for channel, queue in enumerate(self.queues):
            if queue:
                word = queue.popleft()
                popped = 1
                if queue and queue[0] == word:
                    queue.popleft()
                    popped = 2
                self.returns[channel] = popped
                self.last_write = cycle + WRITE_DELAY

        # Bypass the credit return register when asked
        if self.credit_delay == 0:
            for channel in range(CHANNELS):
                self.credits[channel] += self.returns[channel]
                self.returns[channel] = 0

        # Move granted updates from the crossbar register into the queues
        for channel, word in self.inflight.popleft():
            queue = self.queues[channel]
            queue.append(word)
            if len(queue) > self.depth:
                raise AssertionError(f"queue {channel} overflows at cycle {cycle}")

        granted = []
        taken = [0] * CHANNELS
        shot = self.shots[-1]
        updates_allowed = self.state != "sweep"

        # Evict ahead of the ring write
        beat = None
        if self.state == "run" and self.next_beat < len(self.current):
            beat = self.current[self.next_beat]
            if self.ring and not self.evicted_for_beat:
                excess = self.head - self.live + len(beat) - RING_ENTRIES
                if excess > 0:
                    self.dropped += excess
                    self._depart(self.live + excess, cycle)
                self.evicted_for_beat = True

        # Grant the replay word first
        if updates_allowed:
            word = self._replay_word(cycle)
            if word is not None:
                counts = [0] * CHANNELS
                for channel, _ in word:
                    counts[channel] += 1
                if all(counts[channel] <= min(LANES, self.credits[channel]) for channel in range(CHANNELS)):
                    for channel in range(CHANNELS):
                        self.credits[channel] -= counts[channel]
                        taken[channel] = counts[channel]
                    granted.extend(word)
                    self._take_replay_word(word)
                    self.decrements += len(word)
                    if self.state == "run":
                        shot.decrements += len(word)

        # Grant the beat with what is left
        if beat is not None:
            counts = [0] * CHANNELS
            for channel, _ in beat:
                counts[channel] += 1
            fits = all(counts[channel] <= self.credits[channel] and counts[channel] + taken[channel] <= LANES
                       for channel in range(CHANNELS))
            if fits and self.ring:
                fits = self.head - self.tail + len(beat) <= RING_ENTRIES
            if fits:
                for channel in range(CHANNELS):
                    self.credits[channel] -= counts[channel]
                granted.extend(beat)
                if self.ring:
                    for entry in beat:
                        self.ring_entry[self.head % RING_ENTRIES] = entry
                        self.head += 1
                    self.evicted_for_beat = False
                self.increments += len(beat)
                self.next_beat += 1
                if self.next_beat == len(self.current):
                    shot.last = cycle
                    shot.backlog = len(self.backlog) * LANES if not self.ring else self.live - self.tail
                    self.state = "barrier"
        self.inflight.append(granted)

        # Wait for every update and decrement, then sweep
        if self.state == "barrier" and not self._replay_pending() and not granted \
                and not any(self.queues) and not any(self.inflight):
            shot.barrier = cycle
            shot.resume = max(self.last_write, cycle) + self.sweep
            self.state = "sweep"
        if self.state == "sweep" and cycle + 1 >= shot.resume:
            self._apply_window_rule(cycle + 1)
            self._start_shot(cycle + 1)
            self.state = "run"

        self.cycle += 1


def batch_rate(values, weights):
    """Ratio estimate and its standard error over independent shots."""
    total = sum(values) / sum(weights)
    if len(values) < 2:
        return total, float("nan")
    ratios = [value / weight for value, weight in zip(values, weights)]
    mean = sum(ratios) / len(ratios)
    variance = sum((ratio - mean) ** 2 for ratio in ratios) / (len(ratios) - 1)
    return total, math.sqrt(variance / len(ratios))


def measure(model, cycles, warmup_shots, progress=True, label=""):
    report_every = max(cycles // 10, 1)
    for cycle in range(cycles):
        model.step()
        if progress and (cycle + 1) % report_every == 0:
            done = [shot for shot in model.shots if shot.last is not None]
            print(f"{label}cycle {cycle + 1}/{cycles}: {len(done)} shots done, "
                  f"{model.increments} increments, {model.decrements} decrements", flush=True)
    return summarize(model, warmup_shots)


def summarize(model, warmup_shots):
    shots = model.shots
    complete = [shot for shot in shots[warmup_shots:-1] if shot.resume is not None]
    if len(complete) < 2:
        raise SystemExit("too few complete shots: raise --cycles or lower --shot-beats")
    events = [shot.beats * LANES for shot in complete]
    in_shot = [shot.last - shot.first + 1 for shot in complete]
    periods = [shots[shot.index + 1].first - shot.first for shot in complete]
    pauses = [shots[shot.index + 1].first - shot.last - 1 for shot in complete]
    decrements = [shot.decrements for shot in complete]
    rate, rate_error = batch_rate(events, in_shot)
    long_run, long_error = batch_rate(events, periods)
    return {
        "shots": len(complete),
        "rate": rate,
        "rate_error": rate_error,
        "updates": (sum(events) + sum(decrements)) / sum(in_shot),
        "long_run": long_run,
        "long_error": long_error,
        "period": sum(periods) / len(periods),
        "pause": sum(pauses) / len(pauses),
        "pause_max": max(pauses),
        "backlog": sum(shot.backlog for shot in complete) / len(complete),
        "dropped": model.dropped,
        "beats": model.shot_beats,
    }


def build(arguments, beats):
    return RateModel(arguments.depth, arguments.seed, arguments.pattern, arguments.window, beats,
                     arguments.sweep, arguments.ring, arguments.replay_latency, arguments.credit_delay)


def period_for(arguments, beats, shots):
    model = build(arguments, beats)
    warmup = arguments.window
    while len(model.shots) < warmup + shots + 1:
        model.step()
    return summarize(model, warmup)


def search_long_run(arguments, first_guess):
    """Largest shot, in beats, whose mean period fits the laser period."""
    low, high = 1, SHOT_PERIOD
    best = None
    probe = first_guess
    while low < high:
        if not low < probe <= high:
            probe = (low + high + 1) // 2
        result = period_for(arguments, probe, arguments.long_shots)
        print(f"  {probe} beats a shot: period {result['period']:.1f} cycles, "
              f"pause {result['pause']:.1f}", flush=True)
        if result["period"] <= SHOT_PERIOD:
            low, best = probe, result
        else:
            high = probe - 1
        probe = (low + high + 1) // 2
    if best is None or best["beats"] != low:
        best = period_for(arguments, low, arguments.long_shots)
    return low, best


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=8, help="QUEUE_DEPTH")
    parser.add_argument("--cycles", type=int, default=200_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", choices=["uniform", "channel", "word"], default="uniform")
    parser.add_argument("--window", type=int, default=2, help="WINDOW in shots")
    parser.add_argument("--shot-beats", type=int, default=689, help="full beats in each shot")
    parser.add_argument("--sweep", type=int, default=128, help="cycles from the last write to the next grant")
    parser.add_argument("--ring", action="store_true", help="model the 1,024-entry ring and eviction")
    parser.add_argument("--replay-latency", type=int, default=2,
                        help="cycles from an entry leaving the window to its replay grant (with --ring)")
    parser.add_argument("--credit-delay", type=int, choices=[0, 1], default=1,
                        help="cycles from a merge pop to the allocator seeing its credit")
    parser.add_argument("--long-shots", type=int, default=40, help="shots for each period in the search")
    parser.add_argument("--no-search", action="store_true", help="skip the long-run search")
    arguments = parser.parse_args(argv)

    print(f"depth {arguments.depth}, pattern {arguments.pattern}, window {arguments.window}, "
          f"{arguments.shot_beats} beats a shot, seed {arguments.seed}, ring {'on' if arguments.ring else 'off'}, "
          f"credit delay {arguments.credit_delay}",
          flush=True)
    model = build(arguments, arguments.shot_beats)
    result = measure(model, arguments.cycles, arguments.window)
    print(f"in-shot: {result['rate']:.3f} +- {result['rate_error']:.3f} events/cycle, "
          f"{result['updates']:.3f} updates/cycle over {result['shots']} shots", flush=True)
    print(f"back-to-back shots: period {result['period']:.1f} cycles, pause {result['pause']:.1f} "
          f"(max {result['pause_max']}), {result['long_run']:.3f} events/cycle, "
          f"replay backlog at shot end {result['backlog']:.0f} entries, dropped {result['dropped']}", flush=True)

    if arguments.no_search or arguments.pattern != "uniform":
        return 0
    first_guess = int(result["rate"] * (SHOT_PERIOD - result["pause"]) / LANES)
    print(f"long-run search at {SHOT_PERIOD} cycles a shot", flush=True)
    beats, best = search_long_run(arguments, first_guess)
    print(f"long-run: {beats * LANES} events a shot fit {SHOT_PERIOD} cycles "
          f"(period {best['period']:.1f}, pause {best['pause']:.1f}), "
          f"{beats * LANES / SHOT_PERIOD:.3f} events/cycle", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
