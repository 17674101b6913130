#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# xeng_model.py: bit-exact reference model of the X-engine
# ---------------------------------------------------------------------------

import argparse
import sys

import numpy as np

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

RX_SYNC        = 0xA7
TX_SYNC        = 0xB4
PAYLOAD_WORDS  = 1024
FRAME_WORDS    = 1152
SAMPLES        = 64
CHANNELS       = 8
SLOT_CYCLES    = 40
READ_SLOTS     = 2 * SAMPLES
READ_CYCLES    = READ_SLOTS * SLOT_CYCLES
RELEASE_OFFSET = (READ_SLOTS - 1) * SLOT_CYCLES + 4

STATION_BITS   = 7

COUNTER_NAMES = ("BLOCKS", "FRAMES", "OVERRUNS", "ORPHANS", "MALFORMED", "DISCARDS", "SEQ_GAPS")

TILE_PAIRS = [(i, j) for i in range(8) for j in range(i, 8)]

# a and b of every visibility in frame order
BEAT_A = np.array([4 * i + m // 4 for i, j in TILE_PAIRS for m in range(16)])
BEAT_B = np.array([4 * j + m % 4 for i, j in TILE_PAIRS for m in range(16)])


# ---------------------------------------------------------------------------
# Samples and visibilities
# ---------------------------------------------------------------------------

def rx_header(group, seq, sync=RX_SYNC, reserved=0):
    return (sync << 56) | ((reserved & ((1 << 39) - 1)) << 17) | ((group & 1) << 16) | (seq & 0xFFFF)


def check_station(station):
    if station is not None and not 0 <= station < (1 << STATION_BITS):
        raise ValueError(f"station number {station} does not fit in {STATION_BITS} bits")
    return station


def tx_header(seq, round_index, station=None):
    """Header word; station None is a core without the number (valid flag 0, bits 23:17 zero)."""
    check_station(station)
    valid, number = (0, 0) if station is None else (1, station)
    return (TX_SYNC << 56) | (valid << 24) | (number << 17) | (round_index << 16) | (seq & 0xFFFF)


def decode_payload(words):
    """Return (re, im) int arrays indexed [t, c, input within group]."""
    raw = np.array(words, dtype="<u8").view(np.uint8).reshape(SAMPLES, CHANNELS, 2, 8)
    raw = raw.reshape(SAMPLES, CHANNELS, 16).astype(np.int64)
    re = ((raw >> 4) ^ 8) - 8
    im = ((raw & 15) ^ 8) - 8
    return re, im


def block_samples(group0_words, group1_words):
    """Return (re, im) int arrays indexed [t, c, input]."""
    re0, im0 = decode_payload(group0_words)
    re1, im1 = decode_payload(group1_words)
    return np.concatenate((re0, re1), axis=2), np.concatenate((im0, im1), axis=2)


def visibilities(re, im):
    """V(a, b) = sum over t of x_a * conj(x_b) for re, im indexed [t, input]."""
    vis_re = re.T @ re + im.T @ im
    vis_im = im.T @ re - re.T @ im
    return vis_re, vis_im


def pack_visibility(vis_re, vis_im):
    return ((vis_im & 0xFFFF) << 16) | (vis_re & 0xFFFF)


def block_frames(seq, group0_words, group1_words, station=None):
    """Return both frames of a full set as (seq, round, [header] + 1,152 data words)."""
    re, im = block_samples(group0_words, group1_words)
    frames = []
    for round_index in range(2):
        packed = []
        for partition in range(4):
            channel = 4 * round_index + partition
            vis_re, vis_im = visibilities(re[:, channel, :], im[:, channel, :])
            packed.append(pack_visibility(vis_re[BEAT_A, BEAT_B], vis_im[BEAT_A, BEAT_B]).tolist())
        words = [tx_header(seq, round_index, station)]
        for beat in range(len(TILE_PAIRS) * 16):
            words.append((packed[1][beat] << 32) | packed[0][beat])
            words.append((packed[3][beat] << 32) | packed[2][beat])
        frames.append((seq & 0xFFFF, round_index, words))
    return frames


# ---------------------------------------------------------------------------
# Corner-turn set and packet state
# ---------------------------------------------------------------------------

class CornerSet:
    def __init__(self, index):
        self.index = index
        self.state = "free"
        self.seq = None
        self.rows = [None, None]
        self.group0_done = False
        self.read_start = None
        self.free_at = None
        # cycle of the last release by a read, None when free since reset or a discard
        self.released_at = None


class Packet:
    def __init__(self, group, seq):
        self.group = group
        self.seq = seq
        self.count = 0
        self.long = False
        self.words = []
        self.corner_set = None


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class XengModel:
    def __init__(self, slot_phase=0, rx_enable=1, station=None):
        self.slot_phase = slot_phase % SLOT_CYCLES
        self.rx_enable = rx_enable
        self.station = check_station(station)
        self.cycle = 0
        self.sets = [CornerSet(0), CornerSet(1)]
        self.packet = None
        self.expected_seq = None
        self.reader_next = 0
        self.counts = dict.fromkeys(COUNTER_NAMES, 0)
        self.frames = []
        self.read_log = []
        self.decisions = []

    # cycle input
    def step(self, rx_valid, rx_sop, rx_data, tu_sync=0):
        self._release(self.cycle)

        # A pulse in the same cycle as a receive word acts first, so a header
        # in that cycle opens a new packet and a payload word is ignored.
        if tu_sync:
            self._sync()

        if rx_valid:
            if rx_sop:
                self._header(rx_data)
            else:
                self._payload(rx_data)

        self.cycle += 1

    def idle(self, count):
        self.cycle += count

    # The core's copy of STATION, None until it has the number. Frames take
    # it when their block is full, so a change must not fall between a
    # block's last word and the headers of its frames.
    def set_station(self, station):
        self.station = check_station(station)

    def run(self, entries):
        for entry in entries:
            if entry[0] == "I":
                self.idle(entry[1])
            else:
                self.step(*entry)
        return self

    # results
    def finish(self):
        """Let every full set be read, as the testbench waits for every frame."""
        pending = [s.free_at for s in self.sets if s.state in ("full", "reading")]
        self._release(max(pending + [self.cycle]))
        return self

    def counters(self):
        # FRAMES as read once every frame has been sent
        values = dict(self.counts)
        values["FRAMES"] = len(self.frames)
        return {name: values[name] & 0xFFFFFFFF for name in COUNTER_NAMES}

    def set_states(self):
        self._release(self.cycle)
        return [s.state for s in self.sets]

    def decision_margin(self):
        """Smallest distance of a set-free decision from a release, None if none depends on one."""
        margins = [margin for cycle, margin in self.decisions if margin is not None]
        return min(margins) if margins else None

    # set release
    def _release(self, cycle):
        for corner_set in self.sets:
            if corner_set.state in ("full", "reading"):
                if cycle >= corner_set.free_at:
                    corner_set.state = "free"
                    corner_set.released_at = corner_set.free_at
                    corner_set.rows = [None, None]
                elif cycle >= corner_set.read_start:
                    corner_set.state = "reading"

    def _discard(self, corner_set):
        self.counts["DISCARDS"] += 1
        corner_set.state = "free"
        corner_set.released_at = None
        corner_set.rows = [None, None]
        corner_set.group0_done = False

    def _schedule_read(self, corner_set):
        full_cycle = self.cycle

        # "begins after the set is full" is read as strictly later than the
        # cycle of the last payload word.
        start = full_cycle + 1 + (self.slot_phase - full_cycle - 1) % SLOT_CYCLES
        start = max(start, self.reader_next)
        self.reader_next = start + READ_CYCLES
        corner_set.read_start = start
        corner_set.free_at = start + RELEASE_OFFSET
        self.read_log.append((corner_set.index, corner_set.seq, full_cycle, start, corner_set.free_at))

    # sync pulse
    def _sync(self):
        self.packet = None

        # A set whose group 0 is complete and waits for its partner is filling too.
        for corner_set in self.sets:
            if corner_set.state == "filling":
                self._discard(corner_set)
        self.expected_seq = None

    # packet framing
    def _end_packet(self):
        packet = self.packet
        self.packet = None
        if packet is None or packet.count >= PAYLOAD_WORDS:
            return

        # Short: only packets still being judged or written count, a group 0
        # cut before its first row included. A dropped packet is counted once
        # already.
        self.counts["MALFORMED"] += 1
        if packet.corner_set is not None:
            self._discard(packet.corner_set)

    def _header(self, data):
        # Every header ends the packet before it, a bad or disabled one too.
        self._end_packet()

        if (data >> 56) != RX_SYNC:
            self.counts["MALFORMED"] += 1
            return
        if not self.rx_enable:
            return

        group = (data >> 16) & 1
        seq = data & 0xFFFF
        packet = Packet(group, seq)

        if group == 1:
            waiting = [s for s in self.sets
                       if s.state == "filling" and s.group0_done and s.seq == seq]
            if not waiting:
                # Every group-1 packet not written counts here, also the
                # partner of a dropped or cut group-0 packet.
                self.counts["ORPHANS"] += 1
                return
            packet.corner_set = waiting[0]
            waiting[0].rows[1] = packet.words

        self.packet = packet

    def _payload(self, data):
        packet = self.packet
        if packet is None:
            return

        packet.count += 1
        if packet.count > PAYLOAD_WORDS:
            if not packet.long:
                self.counts["MALFORMED"] += 1
                packet.long = True
            return
        packet.words.append(data)

        if packet.group == 0 and packet.count == 2:
            self._claim(packet)
            if self.packet is None:
                return

        if packet.count == PAYLOAD_WORDS:
            self._complete(packet)

    def _claim(self, packet):
        filling = [s for s in self.sets if s.state == "filling"]
        if filling:
            corner_set = filling[0]
            self._discard(corner_set)
        else:
            self._note_decision()
            free = [s for s in self.sets if s.state == "free"]
            if not free:
                self.counts["OVERRUNS"] += 1
                self.packet = None
                return
            corner_set = free[0]

        # sequence check
        if self.expected_seq is not None and packet.seq != self.expected_seq:
            self.counts["SEQ_GAPS"] += 1
        # expected number wraps with the 16-bit field
        self.expected_seq = (packet.seq + 1) & 0xFFFF

        corner_set.state = "filling"
        corner_set.seq = packet.seq
        corner_set.group0_done = False
        corner_set.rows = [packet.words, None]
        packet.corner_set = corner_set

    def _complete(self, packet):
        # A long packet is complete at its 1,024th word, before it ends.
        corner_set = packet.corner_set
        if packet.group == 0:
            corner_set.group0_done = True
            return

        corner_set.state = "full"
        self.counts["BLOCKS"] += 1
        self._schedule_read(corner_set)
        self.frames.extend(block_frames(corner_set.seq, corner_set.rows[0], corner_set.rows[1], self.station))

    def _note_decision(self):
        free = [s for s in self.sets if s.state == "free"]
        if any(s.released_at is None for s in free):
            margin = None
        elif free:
            margin = max(self.cycle - s.released_at for s in free)
        else:
            margin = min(s.free_at - self.cycle for s in self.sets)
        self.decisions.append((self.cycle, margin))


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

def read_stimulus(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "I" and len(fields) == 2:
                entries.append(("I", int(fields[1])))
            elif len(fields) == 4 and len(fields[2]) == 16:
                entries.append((int(fields[0]), int(fields[1]), int(fields[2], 16), int(fields[3])))
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    return entries


def read_frames(path):
    """Return the frames of an expected_frames file as lists of words."""
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or len(fields[1]) != 16 or fields[0] not in ("0", "1"):
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            word = int(fields[1], 16)
            if fields[0] == "1":
                frames.append([word])
            elif not frames:
                raise ValueError(f"{path}:{number}: data word before the first header")
            else:
                frames[-1].append(word)
    return frames


def read_counters(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[0] not in COUNTER_NAMES:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            values[fields[0]] = int(fields[1])
    return values


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def report(model, out=sys.stdout):
    counters = model.counters()
    print(f"cycles {model.cycle}, frames {len(model.frames)}", file=out)
    for name in COUNTER_NAMES:
        print(f"  {name:<10} {counters[name]}", file=out)
    for index, seq, full_cycle, start, free_at in model.read_log:
        print(f"  set {index} seq {seq:5d}: full {full_cycle:6d}, read {start:6d}, free {free_at:6d}", file=out)
    margin = model.decision_margin()
    margin_text = "none depends on a release" if margin is None else f"{margin} cycles"
    print(f"  smallest set-free decision margin: {margin_text}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a stimulus file.")
    parser.add_argument("stimulus")
    parser.add_argument("--phase", type=int, default=0, help="slot counter phase at stimulus line 0")
    parser.add_argument("--station", type=int, default=None,
                        help="station number held by the core (default: none, valid flag 0)")
    args = parser.parse_args()

    model = XengModel(slot_phase=args.phase, station=args.station).run(read_stimulus(args.stimulus)).finish()
    report(model)


if __name__ == "__main__":
    main()
