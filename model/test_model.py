#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# test_model.py: unit tests of the reference model
# ---------------------------------------------------------------------------

import os
import random
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
from xeng_model import (COUNTER_NAMES, PAYLOAD_WORDS, TILE_PAIRS, XengModel, read_counters,
                        read_frames, read_stimulus, rx_header, tx_header)


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def nibble(value):
    return value & 15


def sample_byte(re, im):
    return (nibble(re) << 4) | nibble(im)


def payload_from_bytes(lookup):
    """Build 1,024 payload words, lookup(t, c, input within group) giving a byte."""
    words = []
    for n in range(PAYLOAD_WORDS):
        t, c, w = n // 16, (n // 2) % 8, n % 2
        word = 0
        for k in range(8):
            word |= lookup(t, c, 8 * w + k) << (8 * k)
        words.append(word)
    return words


def random_payload(rng):
    return [rng.getrandbits(64) for _ in range(PAYLOAD_WORDS)]


def send(model, header, payload, gap=0):
    model.step(1, 1, header)
    model.idle(gap)
    for word in payload:
        model.step(1, 0, word)
        model.idle(gap)


def send_block(model, seq, payload0, payload1, gap=0):
    send(model, rx_header(0, seq), payload0, gap)
    send(model, rx_header(1, seq), payload1, gap)


def beat_index(a, b):
    """Position (data word, partition pair half) of V(a, b) in a frame, or None."""
    i, j = a // 4, b // 4
    if i > j:
        return None
    k = TILE_PAIRS.index((i, j))
    return k * 16 + (a % 4) * 4 + b % 4


def frame_visibility(frame, partition, a, b):
    """Return (re, im) of V(a, b) for a partition from a frame's word list."""
    beat = beat_index(a, b)
    word = frame[2][1 + 2 * beat + partition // 2]
    packed = (word >> (32 * (partition % 2))) & 0xFFFFFFFF
    re, im = packed & 0xFFFF, packed >> 16
    return (re - 0x10000 if re & 0x8000 else re), (im - 0x10000 if im & 0x8000 else im)


def signed_nibble(value):
    return value - 16 if value & 8 else value


def direct_visibility(payload0, payload1, channel, a, b):
    """V(a, b) from payload words with Python complex arithmetic."""
    def sample(t, x):
        words = payload0 if x < 16 else payload1
        word = words[16 * t + 2 * channel + (x % 16) // 8]
        byte = (word >> (8 * (x % 8))) & 0xFF
        return complex(signed_nibble(byte >> 4), signed_nibble(byte & 15))

    total = sum(sample(t, a) * sample(t, b).conjugate() for t in range(64))
    return int(total.real), int(total.imag)


# ---------------------------------------------------------------------------
# Visibilities and frame layout
# ---------------------------------------------------------------------------

class FrameTests(unittest.TestCase):
    def test_all_minus_eight(self):
        full_scale = payload_from_bytes(lambda t, c, x: 0x88)
        model = XengModel()
        send_block(model, 7, full_scale, full_scale)
        model.finish()

        self.assertEqual(len(model.frames), 2)
        for seq, round_index, words in model.frames:
            self.assertEqual(words[0], tx_header(7, round_index))
            self.assertEqual(len(words), 1153)
            for word in words[1:]:
                self.assertEqual(word, (8192 << 32) | 8192)

    def test_single_nonzero_input(self):
        def lookup(t, c, x):
            return sample_byte(3, -2) if (t, c, x) == (5, 6, 1) else 0

        zero = payload_from_bytes(lambda t, c, x: 0)
        model = XengModel()
        send_block(model, 1, zero, payload_from_bytes(lookup))
        model.finish()

        frame = model.frames[1]
        beat = beat_index(17, 17)
        for index, word in enumerate(frame[2][1:]):
            expected = 13 if index == 2 * beat + 1 else 0
            self.assertEqual(word, expected, f"data word {index}")

    def test_cross_product_and_conjugate(self):
        def lookup0(t, c, x):
            return sample_byte(1, 2) if (t, c, x) == (9, 1, 2) else 0

        def lookup1(t, c, x):
            return sample_byte(3, -1) if (t, c, x) == (9, 1, 3) else 0

        model = XengModel()
        send_block(model, 1, payload_from_bytes(lookup0), payload_from_bytes(lookup1))
        model.finish()

        frame = model.frames[0]
        self.assertEqual(frame_visibility(frame, 1, 2, 19), (1, 7))
        self.assertEqual(frame_visibility(frame, 1, 2, 2), (5, 0))
        self.assertEqual(frame_visibility(frame, 1, 19, 19), (10, 0))
        self.assertEqual(frame_visibility(frame, 0, 2, 19), (0, 0))
        nonzero = [index for index, word in enumerate(frame[2][1:]) if word]
        self.assertEqual(len(nonzero), 3)

    def test_diagonal_tile_carries_conjugates(self):
        rng = random.Random(3)
        payload0, payload1 = random_payload(rng), random_payload(rng)
        model = XengModel()
        send_block(model, 2, payload0, payload1)
        model.finish()

        frame = model.frames[1]
        for partition in range(4):
            re, im = frame_visibility(frame, partition, 21, 22)
            self.assertEqual(frame_visibility(frame, partition, 22, 21), (re, -im))

    def test_random_block_against_complex_arithmetic(self):
        rng = random.Random(5)
        payload0, payload1 = random_payload(rng), random_payload(rng)
        model = XengModel()
        send_block(model, 3, payload0, payload1)
        model.finish()

        for round_index in range(2):
            frame = model.frames[round_index]
            for partition in range(4):
                for a, b in ((0, 0), (3, 28), (12, 17), (15, 16), (30, 31), (31, 31)):
                    expected = direct_visibility(payload0, payload1, 4 * round_index + partition, a, b)
                    self.assertEqual(frame_visibility(frame, partition, a, b), expected)


# ---------------------------------------------------------------------------
# Station field of the transmit header
# ---------------------------------------------------------------------------

class StationTests(unittest.TestCase):
    def setUp(self):
        rng = random.Random(29)
        self.payloads = [random_payload(rng) for _ in range(4)]

    def test_header_fields(self):
        self.assertEqual(tx_header(0x1234, 1), 0xB400_0000_0001_1234)
        self.assertEqual(tx_header(0x1234, 1, 0), 0xB400_0000_0101_1234)
        self.assertEqual(tx_header(0xFFFF, 0, 0x7F), 0xB400_0000_01FE_FFFF)
        self.assertEqual(tx_header(5, 1, 0x55), 0xB400_0000_01AB_0005)
        for station in range(128):
            header = tx_header(0xFFFF, 1, station)
            self.assertEqual((header >> 17) & 0x7F, station)
            self.assertEqual((header >> 24) & 1, 1)
            self.assertEqual((header >> 25) & ((1 << 31) - 1), 0)

    def test_station_out_of_range(self):
        for station in (-1, 128, 0x1FF):
            with self.assertRaises(ValueError):
                tx_header(1, 0, station)
            with self.assertRaises(ValueError):
                XengModel(station=station)

    def test_default_is_never_written(self):
        model = XengModel()
        send_block(model, 9, self.payloads[0], self.payloads[1])
        model.finish()
        for seq, round_index, words in model.frames:
            self.assertEqual(words[0] >> 17 & 0xFF, 0)

    def test_station_input(self):
        model = XengModel(station=0x2A)
        send_block(model, 9, self.payloads[0], self.payloads[1])
        model.finish()
        reference = XengModel()
        send_block(reference, 9, self.payloads[0], self.payloads[1])
        reference.finish()
        for frame, plain in zip(model.frames, reference.frames):
            self.assertEqual(frame[2][0], tx_header(9, frame[1], 0x2A))
            self.assertEqual(frame[2][0] ^ plain[2][0], (1 << 24) | (0x2A << 17))
            self.assertEqual(frame[2][1:], plain[2][1:])

    def test_station_set_between_blocks(self):
        model = XengModel()
        send_block(model, 1, self.payloads[0], self.payloads[1])
        model.set_station(0x7F)
        send_block(model, 2, self.payloads[2], self.payloads[3])
        model.set_station(None)
        model.idle(12000)
        send_block(model, 3, self.payloads[0], self.payloads[1])
        model.finish()
        self.assertEqual([words[0] for seq, round_index, words in model.frames],
                         [tx_header(1, 0), tx_header(1, 1), tx_header(2, 0, 0x7F), tx_header(2, 1, 0x7F),
                          tx_header(3, 0), tx_header(3, 1)])


# ---------------------------------------------------------------------------
# Packet acceptance
# ---------------------------------------------------------------------------

class AcceptanceTests(unittest.TestCase):
    def setUp(self):
        self.rng = random.Random(11)

    def payload(self):
        return random_payload(self.rng)

    def assertCounters(self, model, **expected):
        counters = model.counters()
        for name in COUNTER_NAMES:
            self.assertEqual(counters[name], expected.get(name, 0), name)

    def test_orphan_group1(self):
        model = XengModel()
        send(model, rx_header(1, 4), self.payload())
        model.finish()
        self.assertCounters(model, ORPHANS=1)

    def test_orphan_wrong_seq_leaves_waiting_set(self):
        model = XengModel()
        payload0, payload1 = self.payload(), self.payload()
        send(model, rx_header(0, 4), payload0)
        send(model, rx_header(1, 5), self.payload())
        send(model, rx_header(1, 4), payload1)
        model.finish()
        self.assertCounters(model, BLOCKS=1, FRAMES=2, ORPHANS=1)

        reference = XengModel()
        send_block(reference, 4, payload0, payload1)
        reference.finish()
        self.assertEqual(model.frames, reference.frames)

    def test_overrun_takes_partner(self):
        model = XengModel()
        for seq in range(3):
            send_block(model, seq, self.payload(), self.payload())
        model.idle(3000)
        send_block(model, 3, self.payload(), self.payload())
        model.finish()
        self.assertCounters(model, BLOCKS=3, FRAMES=6, OVERRUNS=1, ORPHANS=1, SEQ_GAPS=1)
        self.assertEqual([frame[0] for frame in model.frames], [0, 0, 1, 1, 3, 3])

    def test_short_group0_takes_partner(self):
        model = XengModel()
        payload = self.payload()
        send(model, rx_header(0, 1), payload[:300])
        send(model, rx_header(1, 1), self.payload())
        model.finish()
        self.assertCounters(model, ORPHANS=1, MALFORMED=1, DISCARDS=1)

    def test_group0_cut_before_first_row(self):
        model = XengModel()
        payload0, payload1 = self.payload(), self.payload()
        send(model, rx_header(0, 8), payload0)
        send(model, rx_header(0, 9), payload0[:1])
        send(model, rx_header(1, 8), payload1)
        model.finish()
        self.assertCounters(model, BLOCKS=1, FRAMES=2, MALFORMED=1)

    def test_short_group1_discards_set(self):
        model = XengModel()
        send(model, rx_header(0, 1), self.payload())
        send(model, rx_header(1, 1), self.payload()[:1023])
        model.step(1, 1, rx_header(0, 2))
        model.finish()
        self.assertCounters(model, MALFORMED=1, DISCARDS=1)

    def test_two_lost_group1_cost_two_blocks(self):
        model = XengModel()
        send(model, rx_header(0, 20), self.payload())
        send(model, rx_header(0, 21), self.payload())
        payload0, payload1 = self.payload(), self.payload()
        send_block(model, 22, payload0, payload1)
        model.finish()
        self.assertCounters(model, BLOCKS=1, FRAMES=2, DISCARDS=2)

        reference = XengModel()
        send_block(reference, 22, payload0, payload1)
        reference.finish()
        self.assertEqual(model.frames, reference.frames)

    def test_tu_sync_inside_group0(self):
        model = XengModel()
        send_block(model, 5, self.payload(), self.payload())
        payload = self.payload()
        send(model, rx_header(0, 6), payload[:100])
        model.step(0, 0, 0, 1)
        for word in payload[100:400]:
            model.step(1, 0, word)
        send(model, rx_header(1, 6), self.payload())
        payload0, payload1 = self.payload(), self.payload()
        send_block(model, 100, payload0, payload1)
        model.finish()
        self.assertCounters(model, BLOCKS=2, FRAMES=4, ORPHANS=1, DISCARDS=1)

        reference = XengModel()
        send_block(reference, 100, payload0, payload1)
        reference.finish()
        self.assertEqual(model.frames[2:], reference.frames)

    def test_tu_sync_discards_waiting_set(self):
        model = XengModel()
        send(model, rx_header(0, 5), self.payload())
        model.step(0, 0, 0, 1)
        send(model, rx_header(1, 5), self.payload())
        model.finish()
        self.assertCounters(model, ORPHANS=1, DISCARDS=1)

    def test_tu_sync_spares_full_set(self):
        model = XengModel()
        send(model, rx_header(0, 5), self.payload())
        send(model, rx_header(1, 5), self.payload() + [0] * 10)
        model.step(0, 0, 0, 1)
        model.finish()
        self.assertCounters(model, BLOCKS=1, FRAMES=2, MALFORMED=1)

    def test_long_packet_keeps_its_words(self):
        payload0, payload1 = self.payload(), self.payload()
        model = XengModel()
        send(model, rx_header(0, 1), payload0 + self.payload()[:30])
        send(model, rx_header(1, 1), payload1 + self.payload()[:30])
        model.finish()
        self.assertCounters(model, BLOCKS=1, FRAMES=2, MALFORMED=2)

        reference = XengModel()
        send_block(reference, 1, payload0, payload1)
        reference.finish()
        self.assertEqual(model.frames, reference.frames)

    def test_bad_sync_ignored(self):
        model = XengModel()
        payload0, payload1 = self.payload(), self.payload()
        send(model, rx_header(0, 1), payload0)
        send(model, rx_header(1, 1, sync=0x27), payload1)
        send(model, rx_header(1, 1, reserved=0x5A5A5A5A5A), payload1)
        model.finish()
        self.assertCounters(model, BLOCKS=1, FRAMES=2, MALFORMED=1)

    def test_rx_enable_low_ignores_quietly(self):
        model = XengModel(rx_enable=0)
        send_block(model, 1, self.payload(), self.payload())
        model.finish()
        self.assertCounters(model)

    def test_sop_without_valid_ignored(self):
        model = XengModel()
        payload0, payload1 = self.payload(), self.payload()
        model.step(1, 1, rx_header(0, 1))
        for word in payload0:
            model.step(1, 0, word)
            model.step(0, 1, rx_header(1, 1))
        send(model, rx_header(1, 1), payload1)
        model.finish()
        self.assertCounters(model, BLOCKS=1, FRAMES=2)

    def test_sequence_check(self):
        model = XengModel()
        for seq in (65534, 65535, 0, 2, 3):
            send_block(model, seq, self.payload(), self.payload(), gap=2)
        model.step(0, 0, 0, 1)
        send_block(model, 77, self.payload(), self.payload(), gap=2)
        model.finish()
        self.assertCounters(model, BLOCKS=6, FRAMES=12, SEQ_GAPS=1)


# ---------------------------------------------------------------------------
# Set release timing
# ---------------------------------------------------------------------------

class ReleaseTests(unittest.TestCase):
    def setUp(self):
        rng = random.Random(17)
        self.payloads = [random_payload(rng) for _ in range(4)]

    def test_read_starts_at_next_slot(self):
        for phase, start in ((0, 2080), (9, 2089), (10, 2050)):
            model = XengModel(slot_phase=phase)
            send_block(model, 1, self.payloads[0], self.payloads[1])
            self.assertEqual(model.cycle, 2050)
            self.assertEqual(model.read_log[0][2:], (2049, start, start + 5084))

            model.idle(start - model.cycle)
            self.assertEqual(model.set_states()[0], "reading")
            model.idle(5083)
            self.assertEqual(model.set_states()[0], "reading")
            model.idle(1)
            self.assertEqual(model.set_states()[0], "free")

    def test_second_read_follows_first(self):
        model = XengModel()
        send_block(model, 1, self.payloads[0], self.payloads[1])
        send_block(model, 2, self.payloads[2], self.payloads[3])
        self.assertEqual([entry[3] for entry in model.read_log], [2080, 7200])
        self.assertEqual(model.set_states(), ["reading", "full"])

    def test_freed_set_taken_again(self):
        model = XengModel()
        send_block(model, 1, self.payloads[0], self.payloads[1])
        send_block(model, 2, self.payloads[2], self.payloads[3])
        model.idle(7164 - model.cycle)
        send_block(model, 3, self.payloads[0], self.payloads[1])
        model.finish()
        self.assertEqual(model.counters()["OVERRUNS"], 0)
        self.assertEqual(model.decisions[-1], (7166, 2))

        model = XengModel()
        send_block(model, 1, self.payloads[0], self.payloads[1])
        send_block(model, 2, self.payloads[2], self.payloads[3])
        model.idle(7163 - model.cycle)
        send_block(model, 3, self.payloads[0], self.payloads[1])
        model.finish()
        self.assertEqual(model.counters()["OVERRUNS"], 0)

        model = XengModel()
        send_block(model, 1, self.payloads[0], self.payloads[1])
        send_block(model, 2, self.payloads[2], self.payloads[3])
        model.idle(7161 - model.cycle)
        send_block(model, 3, self.payloads[0], self.payloads[1])
        model.finish()
        self.assertEqual(model.counters()["OVERRUNS"], 1)
        self.assertEqual(model.decisions[-1], (7163, 1))


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------

class FileTests(unittest.TestCase):
    def test_round_trip(self):
        rng = random.Random(23)
        stimulus = gen_cases.Stimulus()
        stimulus.idle(3)
        stimulus.packet(rx_header(0, 4), random_payload(rng), sync_after=7)
        stimulus.packet(rx_header(1, 4), random_payload(rng))
        stimulus.junk(0x1234)

        direct = XengModel().run(stimulus.entries()).finish()
        with tempfile.TemporaryDirectory() as folder:
            gen_cases.write_case(folder, "round trip", stimulus, direct)
            parsed = XengModel().run(read_stimulus(os.path.join(folder, "stimulus.txt"))).finish()
            frames = read_frames(os.path.join(folder, "expected_frames.txt"))
            counters = read_counters(os.path.join(folder, "expected_counters.txt"))

        self.assertEqual(parsed.cycle, direct.cycle)
        self.assertEqual(parsed.frames, direct.frames)
        self.assertEqual(frames, [frame[2] for frame in direct.frames])
        self.assertEqual(counters, direct.counters())


if __name__ == "__main__":
    unittest.main()
