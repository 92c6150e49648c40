"""Reference model tests."""

import os
import random
import sys
from collections import Counter

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from wetzlar_model import (  # noqa: E402
    COUNT_MAX, DROPPED, IRQ_ENABLE, IRQ_STATUS, OKAY, PARITY_ERRORS, SLVERR,
    WINDOW, HistogramModel, beat, lane,
)
from rate_model import RateModel  # noqa: E402


def photon(channel, bin, end=False):
    return lane(photon=True, shot_end=end, channel=channel, bin=bin)


END = lane(shot_end=True)


def byte_value(count):
    return count | ((count.bit_count() & 1) << 7)


def send_shot(model, photons, window=None):
    """Send (channel, bin) photons in full beats, the shot end on the last lane."""
    readouts = []
    lanes = [photon(channel, bin) for channel, bin in photons]
    if lanes:
        lanes[-1] |= END
    else:
        lanes = [END]
    for start in range(0, len(lanes), 4):
        readouts += model.accept_beat(beat(lanes[start:start + 4]), window)
    assert len(readouts) == 1
    return readouts[0]


def histogram(photons):
    counts = Counter(photons)
    return [[counts[(channel, bin)] % 128 for bin in range(1024)] for channel in range(8)]


def readout_counts(readout):
    return [readout.counts(channel) for channel in range(8)]


# Basic read-outs
def test_single_photon():
    model = HistogramModel()
    readouts = model.accept_beat(beat([photon(3, 17), END]))
    assert len(readouts) == 1
    readout = readouts[0]
    assert readout.shot == 0 and readout.window == 64
    expected = [0] * 128
    expected[2] = 0x81 << (64 * 3 + 8)
    assert readout.words == expected
    assert readout.count(3, 17) == 1
    assert model.dropped == 0 and model.parity_errors == 0


def test_shot_end_without_photons():
    model = HistogramModel()
    readouts = model.accept_beat(beat([END]))
    assert [readout.shot for readout in readouts] == [0]
    assert readouts[0].words == [0] * 128
    assert model.shot == 1


def test_empty_lanes_and_reserved_bit():
    model = HistogramModel()
    assert model.accept_beat(beat([0, 1 << 13, photon(0, 1) | (1 << 13)])) == []
    readout = model.accept_beat(beat([END]))[0]
    assert readout.count(0, 1) == 1
    assert sum(sum(counts) for counts in readout_counts(readout)) == 1


def test_several_shot_ends_in_one_beat():
    model = HistogramModel()
    model.write_window(2)
    readouts = model.accept_beat(beat([photon(0, 0, end=True), photon(1, 8, end=True), END, photon(2, 16)]))
    assert [readout.shot for readout in readouts] == [0, 1, 2]
    assert readouts[0].words[:3] == [0x81, 0, 0]
    assert readouts[1].words[:3] == [0x81, 0x81 << 64, 0]
    assert readouts[2].words[:3] == [0, 0x81 << 64, 0]

    # Photon after the third marker belongs to shot 3
    last = model.accept_beat(beat([END]))[0]
    assert last.shot == 3
    assert last.words[:3] == [0, 0, 0x81 << 128]
    assert all(word == 0 for word in last.words[3:])


# Window
def test_window_two_slides():
    model = HistogramModel()
    model.write_window(2)
    for shot in range(8):
        readout = send_shot(model, [(5, shot)])
        expected = [0] * 1024
        expected[shot] = 1
        if shot:
            expected[shot - 1] = 1
        assert readout.counts(5) == expected, f"shot {shot}"
    assert model.dropped == 0


def test_window_write_applies_at_next_shot_end():
    model = HistogramModel()
    model.write_window(4)
    seen = []
    for shot in range(12):
        if shot == 4:
            model.write_window(2)
        if shot == 6:
            model.write_window(6)
        readout = send_shot(model, [(0, shot)])
        counts = readout.counts(0)
        seen.append([bin for bin in range(16) if counts[bin]])
        assert readout.window == model.window

    # Read-out 4 already holds only the last two shots
    assert seen[3] == [0, 1, 2, 3]
    assert seen[4] == [3, 4]
    assert seen[5] == [4, 5]

    # Departed shots never return after the window grows
    assert seen[6] == [5, 6]
    assert seen[9] == [5, 6, 7, 8, 9]
    assert seen[10] == [5, 6, 7, 8, 9, 10]
    assert seen[11] == [6, 7, 8, 9, 10, 11]


def test_window_at_acceptance_overrides_register():
    model = HistogramModel()
    for shot in range(3):
        readout = send_shot(model, [(1, shot)], window=2)
        assert readout.window == 2
    assert [bin for bin, count in enumerate(readout.counts(1)) if count] == [1, 2]
    assert model.window == 64
    with pytest.raises(ValueError):
        model.accept_beat(beat([END]), window=1)


# Eviction and DROPPED
def test_ring_full_at_window_64():
    model = HistogramModel()
    first_shot = [(index % 8, index // 8) for index in range(1000)]
    readout = send_shot(model, first_shot)
    assert sum(sum(counts) for counts in readout_counts(readout)) == 1000
    later = [(7, 1000 + index) for index in range(10)]

    for shot in range(1, 70):
        readout = send_shot(model, later)
        expected = max(0, 1000 + 10 * min(shot, 63) - 1024)
        assert model.dropped == expected, f"shot {shot}"
        if shot == 63:
            assert model.dropped == 606
            assert readout.counts(7)[1000:1010] == [63] * 10
            kept = [index for index in range(1000) if readout.count(index % 8, index // 8)]
            assert kept == list(range(606, 1000))
        if shot == 64:
            assert readout.counts(7)[1000:1010] == [64] * 10
            assert all(readout.count(index % 8, index // 8) == 0 for index in range(1000))
        if shot == 65:
            assert readout.counts(7)[1000:1010] == [64] * 10
    assert model.dropped == 606


def test_departing_shot_is_not_dropped():
    model = HistogramModel()
    model.write_window(2)
    rng = random.Random(7)
    shots = [[(rng.randrange(8), rng.randrange(1024)) for _ in range(512)] for _ in range(5)]
    readouts = [send_shot(model, photons) for photons in shots]
    assert model.dropped == 0
    assert readout_counts(readouts[2]) == histogram(shots[1] + shots[2])
    assert readout_counts(readouts[4]) == histogram(shots[3] + shots[4])


def test_eviction_counts_only_window_photons():
    model = HistogramModel()
    model.write_window(2)
    rng = random.Random(11)
    shots = [[(rng.randrange(8), rng.randrange(1024)) for _ in range(600)] for _ in range(4)]
    expected_dropped = [0, 176, 352, 528]
    for index, photons in enumerate(shots):
        readout = send_shot(model, photons)
        assert model.dropped == expected_dropped[index]
        if index:
            kept = shots[index - 1][176:] + photons
            assert readout_counts(readout) == histogram(kept)


def test_dropped_saturates_and_clears():
    model = HistogramModel()
    send_shot(model, [(0, 0)] * 1024)
    model.dropped = COUNT_MAX - 1
    send_shot(model, [(0, 0)] * 3)
    assert model.dropped == COUNT_MAX
    model.clear_dropped()
    assert model.dropped == 0


# Count arithmetic
def test_counts_wrap_modulo_128():
    model = HistogramModel()
    model.write_window(2)
    first = send_shot(model, [(4, 1023)] * 130)
    assert first.byte(4, 1023) == 0x82
    assert first.words[127] == 0x82 << (64 * 4 + 56)
    assert send_shot(model, []).count(4, 1023) == 2
    assert send_shot(model, []).words == [0] * 128
    assert send_shot(model, [(4, 1023)] * 128).byte(4, 1023) == 0
    assert model.parity_errors == 0


# Histogram parity
def test_histogram_flip_then_readouts():
    model = HistogramModel()
    model.flip_histogram_bit(2, 3, 0)
    for expected in (1, 2):
        readout = send_shot(model, [])
        assert readout.byte(2, 24) == 0x01
        assert readout.bad_bytes() == 1
        assert model.parity_errors == expected

    # Update read checks the word and heals the parity, keeping the count
    readout = send_shot(model, [(2, 25)])
    assert model.parity_errors == 3
    assert readout.byte(2, 24) == 0x81
    assert readout.byte(2, 25) == 0x81
    send_shot(model, [])
    assert model.parity_errors == 3


def test_histogram_flip_counts_every_bad_byte_of_word():
    model = HistogramModel()
    send_shot(model, [(0, 1)])
    model.flip_histogram_bit(0, 0, 7)
    model.flip_histogram_bit(0, 0, 13)
    model.flip_histogram_bit(5, 100, 63)
    readout = send_shot(model, [])
    assert readout.byte(0, 0) == 0x80
    assert readout.byte(0, 1) == 0xA1
    assert model.parity_errors == 3

    # Update of another word leaves the bad bytes
    readout = send_shot(model, [(0, 8)])
    assert model.parity_errors == 6

    readout = send_shot(model, [(0, 5)])
    assert model.parity_errors == 6 + 2 + 1
    assert readout.byte(0, 0) == 0x00
    assert readout.byte(0, 1) == byte_value(33)
    assert readout.byte(0, 5) == byte_value(1)
    assert readout.byte(5, 807) == 0x80


def test_double_flip_restores_byte():
    model = HistogramModel()
    model.flip_histogram_bit(1, 9, 4)
    model.flip_histogram_bit(1, 9, 4)
    assert send_shot(model, []).words == [0] * 128
    assert model.parity_errors == 0


def test_decrement_heals_flipped_word():
    model = HistogramModel()
    model.write_window(2)
    send_shot(model, [(6, 40)])
    model.flip_histogram_bit(6, 5, 9)

    # Shot 0 departs after read-out 1 and its decrement reads the word
    readout = send_shot(model, [])
    assert readout.byte(6, 41) == 0x02
    assert model.parity_errors == 2
    readout = send_shot(model, [])
    assert model.parity_errors == 2
    assert readout.byte(6, 41) == byte_value(2)
    assert readout.count(6, 40) == 0


# Ring parity
def test_ring_entry_parity_flip():
    model = HistogramModel()
    model.write_window(2)
    model.accept_beat(beat([photon(1, bin) for bin in range(10, 14)]))
    assert model.ring_head == 4
    model.flip_ring_entry_parity(1)
    model.flip_ring_bit(2, 0)
    send_shot(model, [])
    assert model.parity_errors == 0

    # Replay after read-out 1 counts both entries and applies them as read
    readout = send_shot(model, [])
    assert readout.counts(1)[10:14] == [1, 1, 1, 1]
    assert model.parity_errors == 2
    readout = send_shot(model, [])
    assert readout.counts(1)[10:14] == [0, 0, 1, 127]
    assert model.ring_tail == model.ring_live == model.ring_head == 4


def test_ring_flip_in_writer_word_is_refused():
    model = HistogramModel()
    model.accept_beat(beat([photon(0, 0), photon(0, 1)]))
    with pytest.raises(ValueError):
        model.flip_ring_entry_parity(0)
    model.flip_ring_entry_parity(4)
    model.flip_ring_entry_parity(1020)


def test_ring_pointers_wrap():
    model = HistogramModel()
    model.write_window(2)
    for _ in range(5):
        send_shot(model, [(3, 3)] * 400)
    assert model.photons_accepted == 2000
    assert model.ring_head == 2000 & 0x7FF
    assert model.ring_live == 1600
    assert model.photon_entry(1999) == 1999 % 1024


# Registers and resets
def test_window_clamp():
    model = HistogramModel()
    for written, stored in ((0, 2), (1, 2), (2, 2), (33, 33), (64, 64), (65, 64), (255, 64)):
        model.write_window(written)
        assert model.window == stored


def test_register_access():
    model = HistogramModel()
    assert model.read_register(WINDOW) == (64, OKAY)
    assert model.write_register(WINDOW, 0x1234_5605, strobe=0xE) == OKAY
    assert model.window == 64
    assert model.write_register(WINDOW | 3, 0x1234_5605) == OKAY
    assert model.window == 5
    assert model.write_register(IRQ_ENABLE, 0xFF) == OKAY
    assert model.read_register(IRQ_ENABLE) == (3, OKAY)
    assert model.read_register(0x14) == (0, SLVERR)
    assert model.write_register(0x40, 1) == SLVERR

    model.flip_histogram_bit(0, 0, 0)
    send_shot(model, [])
    assert model.read_register(IRQ_STATUS) == (2, OKAY)
    assert model.irq == 1
    assert model.write_register(PARITY_ERRORS, 0, strobe=0) == OKAY
    assert model.read_register(PARITY_ERRORS) == (0, OKAY)
    assert model.irq == 0
    model.dropped = 9
    assert model.read_register(DROPPED) == (9, OKAY)
    model.write_register(DROPPED, 0)
    assert model.dropped == 0


def test_resets():
    model = HistogramModel()
    model.write_window(5)
    model.irq_enable = 1
    send_shot(model, [(0, 0)] * 1030)
    model.flip_histogram_bit(0, 1, 1)
    assert model.dropped == 6

    model.reset_core()
    assert model.window == 5 and model.irq_enable == 1
    assert model.shot == 0 and model.dropped == 0 and model.parity_errors == 0
    readout = send_shot(model, [])
    assert readout.shot == 0 and readout.words == [0] * 128 and readout.window == 5

    model.reset_config()
    assert model.window == 64 and model.irq_enable == 0
    assert model.shot == 1


# Random streams against a photon list
def photon_list_run(stream):
    """Second implementation of the window rule on a plain photon list."""
    kept = []
    dropped = 0
    shot = 0
    results = []
    for data, window in stream:
        histograms = []
        for index in range(4):
            value = (data >> (16 * index)) & 0xFFFF
            if value & 0x8000:
                if len(kept) == 1024:
                    kept.pop(0)
                    dropped += 1
                kept.append((shot, (value >> 10) & 7, value & 0x3FF))
            if value & 0x4000:
                kept = [entry for entry in kept if entry[0] >= shot - window + 1]
                histograms.append(histogram([(channel, bin) for _, channel, bin in kept]))
                kept = [entry for entry in kept if entry[0] >= shot - window + 2]
                shot += 1
        results.append((histograms, dropped))
    return results


@pytest.mark.parametrize("seed", range(4))
def test_random_streams_match_photon_list(seed):
    rng = random.Random(seed)
    stream = []
    window = 64
    for _ in range(3000):
        if rng.random() < 0.01:
            window = rng.choice([2, 3, 4, 8, 17, 64])
        lanes = []
        for _ in range(4):
            photon_bit = rng.random() < 0.9
            end_bit = rng.random() < 0.01
            lanes.append(lane(photon_bit, end_bit, rng.randrange(8), rng.randrange(1024)))
        stream.append((beat(lanes), window))

    expected = photon_list_run(stream)
    model = HistogramModel()
    readouts = 0
    for index, ((data, window), reference) in enumerate(zip(stream, expected)):
        histograms = [readout_counts(readout) for readout in model.accept_beat(data, window)]
        assert (histograms, model.dropped) == reference, f"beat {index}"
        readouts += len(histograms)
    assert readouts > 50
    assert model.dropped > 0


# Rate model timing
class FixedSource:
    def __init__(self, make_beat):
        self.make_beat = make_beat
        self.beats = 0

    def shot(self, beats):
        result = []
        for _ in range(beats):
            result.append(self.make_beat(self.beats))
            self.beats += 1
        return result


def run_first_shot(model):
    while model.shots[0].last is None:
        model.step()
    return model


def grant_cycles(model, beats):
    cycles = []
    while len(cycles) < beats:
        before = model.increments
        model.step()
        if model.increments != before:
            cycles.append(model.cycle - 1)
    return cycles


def one_word_beat(index):
    return [(0, 0)] * 4


def one_channel_beat(index):
    return [(0, (4 * index + lane) % 128) for lane in range(4)]


def four_channel_beat(index):
    return [(lane, (4 * index + lane) % 128 // 4) for lane in range(4)]


def test_rate_model_without_contention():
    model = RateModel(8, 0, window=64, shot_beats=1, source=FixedSource(four_channel_beat))
    while len(model.shots) < 2:
        model.step()
    assert model.shots[0].last == 0
    assert model.shots[0].barrier == 4
    assert model.last_write == 8
    assert model.shots[1].first == 8 + 128


@pytest.mark.parametrize("depth, make_beat, expected", [
    (4, one_channel_beat, [0, 8, 16, 24, 32]),
    (8, one_channel_beat, [0, 1, 8, 12, 16, 20]),
    (8, one_word_beat, [0, 1, 6, 8, 12, 14, 18, 20]),
])
def test_rate_model_credit_loop(depth, make_beat, expected):
    model = RateModel(depth, 0, window=64, shot_beats=100, source=FixedSource(make_beat))
    assert grant_cycles(model, len(expected)) == expected


def test_rate_model_full_window_waits_for_replay():
    model = RateModel(8, 0, window=64, shot_beats=300, ring=True, replay_latency=2,
                      source=FixedSource(four_channel_beat))
    run_first_shot(model)
    assert model.dropped == (300 - 256) * 4
    assert model.shots[0].last == 258 + 3 * (299 - 256)
