"""Wetzlar-HIST reference model."""

from collections import deque

CHANNELS = 8
BINS = 1024
WORDS = 128
RING_ENTRIES = 1024
WINDOW_MIN = 2
WINDOW_MAX = 64
COUNT_MAX = (1 << 32) - 1

WINDOW = 0x00
IRQ_ENABLE = 0x04
IRQ_STATUS = 0x08
DROPPED = 0x0C
PARITY_ERRORS = 0x10

OKAY = 0
SLVERR = 2

# Stored byte for each 7-bit count, parity in bit 7
GOOD_BYTE = bytes(count | ((count.bit_count() & 1) << 7) for count in range(128))


def byte_is_bad(value):
    return GOOD_BYTE[value & 0x7F] != value


def lane(photon=False, shot_end=False, channel=0, bin=0):
    if not 0 <= channel < CHANNELS or not 0 <= bin < BINS:
        raise ValueError(f"channel {channel} or bin {bin} out of range")
    return (int(photon) << 15) | (int(shot_end) << 14) | (channel << 10) | bin


def beat(lanes):
    lanes = list(lanes)
    if len(lanes) > 4:
        raise ValueError("a beat holds four lanes")
    data = 0
    for index, value in enumerate(lanes):
        data |= (value & 0xFFFF) << (16 * index)
    return data


def ring_entry(channel, bin):
    value = (channel << 10) | bin
    return value | (entry_parity(value) << 13)


def entry_parity(value):
    return (value & 0x1FFF).bit_count() & 1


class Readout:
    """One read-out: 128 words of 512 bits, channel c in bits 64c+63:64c."""

    __slots__ = ("shot", "window", "words")

    def __init__(self, shot, window, words):
        self.shot = shot
        self.window = window
        self.words = words

    def channel_word(self, channel, word):
        return (self.words[word] >> (64 * channel)) & ((1 << 64) - 1)

    def byte(self, channel, bin):
        return (self.words[bin >> 3] >> (64 * channel + 8 * (bin & 7))) & 0xFF

    def count(self, channel, bin):
        return self.byte(channel, bin) & 0x7F

    def counts(self, channel):
        result = []
        for word in range(WORDS):
            value = self.channel_word(channel, word)
            result.extend((value >> (8 * k)) & 0x7F for k in range(8))
        return result

    def bad_bytes(self):
        total = 0
        for word in self.words:
            for value in word.to_bytes(64, "little"):
                total += byte_is_bad(value)
        return total

    def __eq__(self, other):
        if not isinstance(other, Readout):
            return NotImplemented
        return self.shot == other.shot and self.words == other.words

    def __repr__(self):
        return f"Readout(shot={self.shot}, window={self.window})"


class HistogramModel:
    """Functional model of wetzlar_hist, one call per accepted beat.

    Window rule.  The read-out of shot n, whose shot end was accepted with
    window W, holds the shots from n-W+1 to n that are still in the window.
    Shots older than n-W+1 leave before the sweep, and shot n-W+1 leaves
    after it, so with an unchanged window the next read-out again holds W
    shots.  A shot that has left never returns, so after WINDOW grows the
    read-outs hold fewer than W shots until new shots fill the window.

    Eviction.  At most 1,024 photons of shots in the window are kept.  A
    photon that arrives while 1,024 are kept evicts the oldest kept photon,
    which is decremented and counted in DROPPED.  Photons of departed shots
    are never counted.

    Memory faults.  flip_histogram_bit and flip_ring_bit change the stored
    bits at the point of the call in the stream of beats.  The model applies
    every update and every replay decrement before it returns from a call,
    so a flip stands for one made while the block is idle, with no update,
    replay or read-out in flight.  The first update to a flipped word then
    reads the macro and checks all eight bytes.  A flip made while another
    update to the same word is in flight would be read through the
    forwarding registers unchecked, and the model does not cover that case.
    """

    def __init__(self):
        self.reset_config()
        self.reset_core()

    # Resets
    def reset_config(self):
        self.window = WINDOW_MAX
        self.irq_enable = 0

    def reset_core(self):
        self.memory = [bytearray(BINS) for _ in range(CHANNELS)]
        self._suspect = set()
        self.ring = [0] * RING_ENTRIES
        self._head = 0
        self._live = 0
        self._tail = 0
        self._shot_start = deque([0])
        self._first_shot = 0
        self.shot = 0
        self.photons_accepted = 0
        self.dropped = 0
        self.parity_errors = 0

    # Registers
    def write_window(self, value):
        self.window = min(max(int(value), WINDOW_MIN), WINDOW_MAX)

    def clear_dropped(self):
        self.dropped = 0

    def clear_parity(self):
        self.parity_errors = 0

    @property
    def irq_status(self):
        return int(self.dropped != 0) | (int(self.parity_errors != 0) << 1)

    @property
    def irq(self):
        return int((self.irq_status & self.irq_enable) != 0)

    def read_register(self, address):
        offset = address & 0xFC
        if offset == WINDOW:
            return self.window, OKAY
        if offset == IRQ_ENABLE:
            return self.irq_enable, OKAY
        if offset == IRQ_STATUS:
            return self.irq_status, OKAY
        if offset == DROPPED:
            return self.dropped, OKAY
        if offset == PARITY_ERRORS:
            return self.parity_errors, OKAY
        return 0, SLVERR

    def write_register(self, address, data, strobe=0xF):
        offset = address & 0xFC
        if offset == WINDOW:
            if strobe & 1:
                self.write_window(data & 0xFF)
            return OKAY
        if offset == IRQ_ENABLE:
            if strobe & 1:
                self.irq_enable = data & 0x3
            return OKAY
        if offset == IRQ_STATUS:
            return OKAY
        if offset == DROPPED:
            self.clear_dropped()
            return OKAY
        if offset == PARITY_ERRORS:
            self.clear_parity()
            return OKAY
        return SLVERR

    # Ring pointers, 10 bits and a wrap bit
    @property
    def ring_head(self):
        return self._head & 0x7FF

    @property
    def ring_live(self):
        return self._live & 0x7FF

    @property
    def ring_tail(self):
        return self._tail & 0x7FF

    def photon_entry(self, index):
        """Ring entry that holds the photon with this number since the core reset."""
        return index % RING_ENTRIES

    # Event stream
    def accept_beat(self, data64: int, window: int | None = None) -> list[Readout]:
        """Take one beat and return the read-outs of the shots that it ends."""
        if window is None:
            window = self.window
        if not WINDOW_MIN <= window <= WINDOW_MAX:
            raise ValueError(f"WINDOW holds 2 to 64, not {window}")
        readouts = []
        for index in range(4):
            value = (data64 >> (16 * index)) & 0xFFFF
            if value & 0x8000:
                self._add_photon((value >> 10) & 7, value & 0x3FF)
            if value & 0x4000:
                readouts.append(self._end_shot(window))
        return readouts

    def _add_photon(self, channel, bin):
        # Evict the oldest photon still in the window
        if self._head - self._live + 1 > RING_ENTRIES:
            self._live += 1
            self.dropped = min(self.dropped + 1, COUNT_MAX)
            self._replay()

        self.ring[self._head % RING_ENTRIES] = ring_entry(channel, bin)
        self._head += 1
        self.photons_accepted += 1
        self._update(channel, bin, 1)

    def _end_shot(self, window):
        # Drop shots outside this shot end's window before the sweep
        self._depart(self.shot - window + 1)
        readout = self._read_out(window)

        # Keep the last window-1 shots for the next read-out
        self._depart(self.shot - window + 2)

        self.shot += 1
        self._shot_start.append(self._head)
        return readout

    def _depart(self, first_kept):
        while self._first_shot < first_kept:
            self._shot_start.popleft()
            self._first_shot += 1
        self._live = max(self._live, self._shot_start[0])
        self._replay()

    def _replay(self):
        while self._tail < self._live:
            value = self.ring[self._tail % RING_ENTRIES]
            if entry_parity(value) != (value >> 13) & 1:
                self.parity_errors = min(self.parity_errors + 1, COUNT_MAX)
            self._tail += 1
            self._update((value >> 10) & 7, value & 0x3FF, -1)

    def _update(self, channel, bin, delta):
        memory = self.memory[channel]
        word = bin >> 3
        if (channel, word) in self._suspect:
            self._suspect.discard((channel, word))
            base = word * 8
            bad = 0
            for position in range(base, base + 8):
                if byte_is_bad(memory[position]):
                    bad += 1
                memory[position] = GOOD_BYTE[memory[position] & 0x7F]
            if bad:
                self.parity_errors = min(self.parity_errors + bad, COUNT_MAX)
        memory[bin] = GOOD_BYTE[((memory[bin] & 0x7F) + delta) & 0x7F]

    def _read_out(self, window):
        bad = 0
        for channel, word in self._suspect:
            for value in self.memory[channel][word * 8:word * 8 + 8]:
                bad += byte_is_bad(value)
        if bad:
            self.parity_errors = min(self.parity_errors + bad, COUNT_MAX)

        words = []
        for word in range(WORDS):
            start = word * 8
            raw = b"".join(bytes(self.memory[channel][start:start + 8]) for channel in range(CHANNELS))
            words.append(int.from_bytes(raw, "little"))
        return Readout(self.shot, window, words)

    # Memory faults
    def flip_histogram_bit(self, channel, word, bit):
        """Flip one stored bit (0 to 63) of a channel word.

        Read-outs send the byte as stored and count it while it is bad.  The
        next update of the word checks all eight bytes and writes every byte
        back with good parity around its stored count.  This assumes that no
        other update to the word is in flight when that update reads it,
        because the pipeline would then forward the word unchecked.
        """
        if not (0 <= channel < CHANNELS and 0 <= word < WORDS and 0 <= bit < 64):
            raise ValueError(f"no histogram bit {channel}/{word}/{bit}")
        self.memory[channel][word * 8 + bit // 8] ^= 1 << (bit % 8)
        self._suspect.add((channel, word))

    def flip_ring_bit(self, entry, bit):
        """Flip one stored bit of a ring entry.

        The replay counts an entry with bad parity in PARITY_ERRORS and still
        decrements the channel and bin as read.  Bits 15:14 are outside the
        parity and are ignored on replay.  An entry in the word that the ring
        writer still holds (the word at head, once partly filled) is written
        again from the writer's register, so a flip there is refused.
        """
        if not (0 <= entry < RING_ENTRIES and 0 <= bit < 16):
            raise ValueError(f"no ring bit {entry}/{bit}")
        head = self._head % RING_ENTRIES
        if head % 4 and entry // 4 == head // 4:
            raise ValueError(f"ring entry {entry} is in the word held by the writer")
        self.ring[entry] ^= 1 << bit

    def flip_ring_entry_parity(self, entry):
        self.flip_ring_bit(entry, 13)
