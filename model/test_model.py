# Reference model self-checks

import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import duc_model as model


def reference_scramble(words):
    scrambled_bits = []

    def tap(position):
        return scrambled_bits[position] if position >= 0 else 0

    # Scramble one bit at a time, octet 0 bit 7 first
    result = []
    for word in words:
        scrambled_word = 0
        for octet in range(4):
            value = (word >> (8 * octet)) & 0xFF
            scrambled_octet = 0
            for bit in range(7, -1, -1):
                position = len(scrambled_bits)
                data_bit = (value >> bit) & 1
                scrambled_bit = data_bit ^ tap(position - 14) ^ tap(position - 15)
                scrambled_bits.append(scrambled_bit)
                scrambled_octet = (scrambled_octet << 1) | scrambled_bit
            scrambled_word |= scrambled_octet << (8 * octet)
        result.append(scrambled_word)
    return result


def shift_stream(words, charisk, offset):
    # Prepend /K/ octets the way a PHY locked on another comma would deliver them
    octets = [model.CHAR_K] * offset
    controls = [1] * offset
    for word, flags in zip(words, charisk):
        for position in range(4):
            octets.append((word >> (8 * position)) & 0xFF)
            controls.append((flags >> position) & 1)
    padding = (-len(octets)) % 4
    octets.extend([model.CHAR_K] * padding)
    controls.extend([1] * padding)
    return model.octets_to_words(octets, controls)


class NcoTest(unittest.TestCase):
    def test_quadrant_boundaries(self):
        expected = [
            (0x00000000, 6, 2047),
            (0x3FFFFFFF, 2047, 6),
            (0x40000000, 2047, -6),
            (0x7FFFFFFF, 6, -2047),
            (0x80000000, -6, -2047),
            (0xBFFFFFFF, -2047, -6),
            (0xC0000000, -2047, 6),
            (0xFFFFFFFF, -6, 2047),
            (0x20000000, 1452, 1443),
        ]
        for phase, sine, cosine in expected:
            with self.subTest(phase=hex(phase)):
                result = model.nco([phase])
                self.assertEqual((int(result[0][0]), int(result[1][0])), (sine, cosine))

    def test_table_range(self):
        self.assertEqual(len(model.QUARTER_WAVE), 256)
        self.assertTrue(np.all(np.diff(model.QUARTER_WAVE) >= 0))
        self.assertEqual(int(model.QUARTER_WAVE[0]), 6)
        self.assertEqual(int(model.QUARTER_WAVE[255]), 2047)

    def test_phase_offset_and_start(self):
        channel = model.ChannelConfig(ftw=0x10000000, poff=0x4000, start_phase=0x30000000)
        phases = model.frame_phases(channel, 3)
        self.assertEqual([int(value) for value in phases], [0x70000000, 0x80000000, 0x90000000])


class MixerTest(unittest.TestCase):
    def test_known_products(self):
        out_i, out_q = model.mix([32767], [0], 6, 2047)
        self.assertEqual((int(out_i[0]), int(out_q[0])), (32751, 96))

    def test_round_half_up(self):
        out_i, out_q = model.mix([1, -1], [0, 0], 0, 1024)
        self.assertEqual([int(value) for value in out_i], [1, 0])

    def test_saturation(self):
        out_i, out_q = model.mix([32767, -32768], [-32768, 32767], 6, 2047)
        self.assertEqual([int(value) for value in out_i], [32767, -32768])


class HalfbandTest(unittest.TestCase):
    def test_dc_gives_input_back(self):
        for hb_taps in (15, 19, 23):
            for level in (1, -1, 12345, -20000, 32767, -32768):
                with self.subTest(hb_taps=hb_taps, level=level):
                    even, odd = model.halfband([level] * 40, hb_taps)
                    settled = (hb_taps + 1) // 2
                    self.assertTrue(np.all(even[settled:] == level))
                    self.assertTrue(np.all(odd[settled:] == level))

    def test_centre_tap_delay(self):
        for hb_taps, delay in ((15, 3), (19, 4), (23, 5)):
            with self.subTest(hb_taps=hb_taps):
                impulse = np.zeros(20, dtype=np.int64)
                impulse[2] = 1000
                even, odd = model.halfband(impulse, hb_taps)
                self.assertEqual(int(np.argmax(odd)), 2 + delay)

    def test_full_scale_quarter_rate_saturates(self):
        # Expect about 1.416 x 32767 between the samples of the pattern + + - -
        tone = np.array([32767, 32767, -32767, -32767] * 10, dtype=np.int64)
        settled = slice(12, 40)
        rounded = (model.halfband_sums(tone, 19) + (1 << 14)) >> 15
        self.assertEqual(int(rounded[settled].max()), 46407)
        self.assertEqual(int(rounded[settled].min()), -46407)

        # Check clipping without sign reversal
        even, odd = model.halfband(tone, 19)
        self.assertEqual(int(even[settled].max()), 32767)
        self.assertEqual(int(even[settled].min()), -32768)
        self.assertTrue(np.all(np.sign(even[settled]) == np.sign(rounded[settled])))


class DelayLineTest(unittest.TestCase):
    def test_impulse_offsets(self):
        for delay, position in ((0, 5), (1, 6), (508, 513), (509, 514), (511, 516), (512, 517), (1023, 517)):
            with self.subTest(delay=delay):
                samples = np.zeros(1200, dtype=np.int64)
                samples[5] = 777
                delayed = model.delay_line(samples, delay)
                self.assertEqual(np.flatnonzero(delayed).tolist(), [position])


class InversionTest(unittest.TestCase):
    def test_negation_and_clip(self):
        samples = [-32768, -32767, -1, 0, 1, 12345, 32767]
        expected = [32767, 32767, 1, 0, -1, -12345, -32767]
        self.assertEqual([int(value) for value in model.invert(samples)], expected)

    def test_q_alone_after_the_delay_line(self):
        generator = random.Random(9)
        in_i = [generator.randrange(-32768, 32768) for frame in range(200)]
        in_q = [generator.randrange(-32768, 32768) for frame in range(200)]
        plain = model.ChannelConfig(ftw=0x12345678, poff=0x0ABC, delay=5)
        inverted = model.ChannelConfig(ftw=0x12345678, poff=0x0ABC, delay=5, invert=True)
        reference = model.channel_datapath(in_i, in_q, plain, 15)
        result = model.channel_datapath(in_i, in_q, inverted, 15)
        for name in ("i_even", "i_odd"):
            self.assertTrue(np.array_equal(result[name], reference[name]))
        for name in ("q_even", "q_odd"):
            self.assertTrue(np.array_equal(result[name], np.clip(-reference[name], -32768, 32767)))
            self.assertTrue(np.array_equal(result[name][: 5 // 2], np.zeros(5 // 2)))

    def test_full_scale_quarter_rate_sent_as_32767(self):
        # Clip the even outputs to -32768 first, then negate them without wrapping
        tone = [32767, 32767, -32767, -32767] * 16
        channel = model.ChannelConfig(invert=True)
        reference = model.channel_datapath([0] * len(tone), tone, model.ChannelConfig(), 15)
        result = model.channel_datapath([0] * len(tone), tone, channel, 15)
        clipped = reference["q_even"] == -32768
        self.assertGreater(int(np.count_nonzero(clipped)), 0)
        self.assertTrue(np.all(result["q_even"][clipped] == 32767))
        self.assertEqual(int(result["q_even"].min()), -32767)

    def test_default_off(self):
        self.assertFalse(model.ChannelConfig().invert)


class ScramblerTest(unittest.TestCase):
    def test_against_bit_serial(self):
        generator = random.Random(7)
        words = [generator.getrandbits(32) for frame in range(300)]
        scrambler = model.Scrambler()
        parallel = [scrambler.scramble_word(word) for word in words]
        self.assertEqual(parallel, reference_scramble(words))

    def test_zero_history_start(self):
        scrambler = model.Scrambler()
        self.assertEqual([scrambler.scramble_word(0) for frame in range(3)], [0, 0, 0])

        # Pass the first 14 bits through unchanged
        scrambler = model.Scrambler()
        self.assertEqual(scrambler.scramble_word(0x5A5A3CA5) & 0xFCFF, 0x3CA5)


class CharacterTest(unittest.TestCase):
    def test_unscrambled_repeats(self):
        words = [value << 24 for value in (5, 5, 5, 5, 7, 7)]
        data, charisk = model.insert_characters(words, 4, 0)
        self.assertEqual([word >> 24 for word in data], [5, 0xFC, 5, 0x7C, 7, 0xFC])
        self.assertEqual(charisk, [0, 8, 0, 8, 0, 8])

    def test_scrambled_values(self):
        words = [0xFC000000, 0xFC000000, 0x7C000000, 0x7C000000]
        data, charisk = model.insert_characters(words, 2, 1)
        self.assertEqual(data, words)
        self.assertEqual(charisk, [8, 0, 0, 8])


class IlasTest(unittest.TestCase):
    def test_default_configuration(self):
        link = model.LinkConfig(k=32, scr=1)
        expected = [0x00, 0x00, 0x00, 0x81, 0x03, 0x1F, 0x01, 0x0F, 0x2F, 0x21, 0x00, 0x00, 0x00, 0x46]
        self.assertEqual(model.configuration_octets(0, link), expected)
        self.assertEqual(model.configuration_octets(1, link)[13], 0x47)

    def test_multiframe_layout(self):
        link = model.LinkConfig(k=5, scr=0)
        octets, controls = model.ilas_octets(1, link)
        self.assertEqual(len(octets), 4 * 20)
        marked = [(position, octets[position]) for position in range(len(octets)) if controls[position]]
        expected = [(0, 0x1C), (19, 0x7C), (20, 0x1C), (21, 0x9C), (39, 0x7C)]
        expected += [(40, 0x1C), (59, 0x7C), (60, 0x1C), (79, 0x7C)]
        self.assertEqual(marked, expected)
        self.assertEqual(octets[22:36], [0, 0, 1, 0x01, 3, 4, 1, 15, 0x2F, 0x21, 0, 0, 0, 0x2B])


class ReceiveTest(unittest.TestCase):
    def test_realignment_round_trip(self):
        link = model.LinkConfig(k=8, scr=0)
        generator = random.Random(11)
        frames = []
        while len(frames) < 200:
            word = generator.getrandbits(32)
            frames.extend([word] * generator.choice((1, 1, 2, 3, 5, 9)))
        frames = frames[:200]
        ilas_words, ilas_charisk = model.ilas_lane(0, link)
        data_words, data_charisk = model.insert_characters(frames, link.k, link.scr)
        self.assertGreater(sum(1 for flags in data_charisk if flags), 20)

        # Send ILAS and data at every octet offset
        for offset in range(4):
            with self.subTest(offset=offset):
                words, charisk = shift_stream(ilas_words + data_words, ilas_charisk + data_charisk, offset)
                received = model.receive_lane(words, charisk, offset)
                self.assertEqual(received[4 * link.k :], frames)


if __name__ == "__main__":
    unittest.main(verbosity=2)
