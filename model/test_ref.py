"""Self-test of the reference model against known values."""

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dptx_ref as ref
import gen_vectors


def slow_gf_mul(a, b):
    product = 0
    for i in range(8):
        if (b >> i) & 1:
            product ^= a << i
    for bit in range(15, 7, -1):
        if (product >> bit) & 1:
            product ^= ref.FIELD_POLY << (bit - 8)
    return product


def slow_gf_pow(power):
    value = 1
    for _ in range(power % 255):
        value = slow_gf_mul(value, 2)
    return value


def poly_eval(poly, x):
    total = 0
    for coefficient in poly:
        total = slow_gf_mul(total, x) ^ coefficient
    return total


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(ref.crc16_bytes(b"123456789"), 0x29B1)

    def test_empty(self):
        self.assertEqual(ref.crc16_beats([]), 0xFFFF)

    def test_beat_is_fifteen_bytes_msb_first(self):
        rng = random.Random(7)
        beats = [rng.getrandbits(120) for _ in range(5)]
        data = b"".join(beat.to_bytes(15, "big") for beat in beats)
        self.assertEqual(ref.crc16_beats(beats), ref.crc16_bytes(data))


class FieldTest(unittest.TestCase):
    def test_tables_match_slow_multiply(self):
        rng = random.Random(3)
        for _ in range(2000):
            a = rng.randrange(256)
            b = rng.randrange(256)
            self.assertEqual(ref.gf_mul(a, b), slow_gf_mul(a, b))

    def test_alpha(self):
        self.assertEqual(ref.gf_pow(8), 0x1D)
        self.assertEqual(ref.gf_pow(255), 1)
        self.assertEqual(len({ref.gf_pow(power) for power in range(255)}), 255)

    def test_generator(self):
        self.assertEqual(ref.RS_GENERATOR, [0x01, 0x0F, 0x36, 0x78, 0x40])
        for root in range(4):
            self.assertEqual(poly_eval(ref.RS_GENERATOR, slow_gf_pow(root)), 0)


class RsTest(unittest.TestCase):
    def codeword(self, data):
        return data + ref.rs_parity(data)

    def test_zero_syndromes(self):
        rng = random.Random(11)
        for _ in range(8):
            data = [rng.randrange(256) for _ in range(194)]
            self.assertEqual(ref.rs_syndromes(self.codeword(data)), [0, 0, 0, 0])

    def test_syndromes_by_horner(self):
        rng = random.Random(12)
        data = [rng.randrange(256) for _ in range(194)]
        codeword = self.codeword(data)
        for root in range(4):
            self.assertEqual(poly_eval(codeword, slow_gf_pow(root)), 0)

    def test_error_is_seen(self):
        rng = random.Random(13)
        data = [rng.randrange(256) for _ in range(194)]
        codeword = self.codeword(data)
        for position in (0, 97, 193, 194, 197):
            bad = list(codeword)
            bad[position] ^= 0x40
            self.assertNotEqual(ref.rs_syndromes(bad), [0, 0, 0, 0])

    def test_zero_data(self):
        self.assertEqual(ref.rs_parity([0] * 194), [0, 0, 0, 0])

    def test_last_symbol_gives_generator(self):
        # m(x) = 1 makes the remainder of x^4 mod g(x), the generator's lower terms
        data = [0] * 193 + [1]
        self.assertEqual(ref.rs_parity(data), ref.RS_GENERATOR[1:])


class ScramblerTest(unittest.TestCase):
    def test_seeds(self):
        self.assertEqual(ref.SCRAMBLER_SEEDS, (0x1DBFBC, 0x0607BB, 0x1EC760, 0x18C0DB))

    def test_first_bits_are_the_seed(self):
        for seed in ref.SCRAMBLER_SEEDS:
            mask = ref.Scrambler(seed).keystream(23)
            expected = 0
            for i in range(23):
                expected |= ((seed >> (22 - i)) & 1) << i
            self.assertEqual(mask, expected)

    def test_polynomial(self):
        # x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1 as a recurrence on the output bits
        mask = ref.Scrambler(ref.SCRAMBLER_SEEDS[0]).keystream(2000)
        bits = [(mask >> i) & 1 for i in range(2000)]
        for n in range(2000 - 23):
            expected = bits[n] ^ bits[n + 2] ^ bits[n + 5] ^ bits[n + 8] ^ bits[n + 16] ^ bits[n + 21]
            self.assertEqual(bits[n + 23], expected)

    def test_lanes_differ(self):
        masks = {ref.Scrambler(seed).keystream() for seed in ref.SCRAMBLER_SEEDS}
        self.assertEqual(len(masks), 4)

    def test_state_runs_on(self):
        one = ref.Scrambler(ref.SCRAMBLER_SEEDS[2])
        two = ref.Scrambler(ref.SCRAMBLER_SEEDS[2])
        joined = one.keystream(128) | one.keystream(128) << 128
        self.assertEqual(two.keystream(256), joined)


class PackerTest(unittest.TestCase):
    def test_full_segment(self):
        rng = random.Random(21)
        beats = [rng.getrandbits(120) for _ in range(128)]
        rows = ref.pack_segment(beats)
        self.assertEqual(len(rows), 30)
        self.assertTrue(all(row.header == ref.HEADER_DATA for row in rows))
        self.assertEqual(ref.unpack_segment(rows), beats)
        lane0 = rows[0].lanes[0]
        self.assertEqual(lane0 & ref.BEAT_MASK, beats[0])
        self.assertEqual(lane0 >> 120, beats[1] & 0xFF)
        self.assertEqual(rows[29].lanes[3] >> 8, beats[127])

    def test_short_segment_is_padded(self):
        beats = [ref.BEAT_MASK] * 5
        rows = ref.pack_segment(beats)
        self.assertEqual(len(rows), 30)
        self.assertEqual(ref.unpack_segment(rows), beats + [0] * 123)

    def test_control_rows(self):
        row = ref.su_header_row(0x1234, 0x0567, 0xBEEF, 128, ref.FLAG_REFRESH)
        self.assertEqual(row.header, ref.HEADER_CONTROL)
        self.assertEqual(len(set(row.lanes)), 1)
        self.assertEqual(row.lanes[0], 0x80_BEEF_0567_1234_02_02)
        self.assertEqual(ref.frame_end_row(7, 8000).lanes[0], 0x1F40_0007_0003)
        self.assertEqual(ref.fill_row().lanes[0], 0)


class LineTest(unittest.TestCase):
    def rows(self):
        rng = random.Random(31)
        beats = [rng.getrandbits(120) for _ in range(128)]
        rows = [ref.frame_start_row(3)] + ref.segment_rows(3, 0, beats)
        rows += [ref.frame_end_row(3, 1)] + [ref.fill_row()] * 15
        return rows

    def test_round_trip(self):
        rows = self.rows()
        stream = ref.phy_words(rows)
        self.assertEqual(ref.decode_line(ref.split_phy_words(stream)), rows)

    def test_frame_and_group_positions(self):
        rows = self.rows()
        lanes = ref.line_words(rows)
        words = lanes[1]
        self.assertEqual(len(words), 2 * 198 + 8)
        self.assertEqual(words[0], 0x33CC)
        # group 5 starts at data word 165 and runs on past the parity of frame 0
        self.assertEqual(words[165] & 0xF, ref.HEADER_DATA)
        data = ref.data_words(rows)[1]
        self.assertEqual(words[194:198], ref.add_parity(data[:194])[194:198])
        self.assertEqual(words[198:202], data[194:198])
        self.assertEqual(words[198 + 194 + 4:], data[388:])

    def test_idle_group_keeps_the_scrambler(self):
        with_idle = [ref.fill_row()] * 4 + [ref.idle_row()] * 4 + [ref.fill_row()] * 4
        without = [ref.fill_row()] * 8
        idle_words = ref.data_words(with_idle)[0]
        plain_words = ref.data_words(without)[0]
        self.assertEqual(idle_words[33], 0xFFFF)
        self.assertEqual(idle_words[34:66], [0] * 32)
        self.assertEqual(idle_words[66:], plain_words[33:])

    def test_idle_must_fill_a_group(self):
        with self.assertRaises(ValueError):
            ref.line_words([ref.fill_row()] * 3 + [ref.idle_row()])

    def test_phy_word_order(self):
        rows = self.rows()
        lanes = ref.line_words(rows)
        stream = ref.phy_words(rows)
        for lane in range(4):
            word = (stream[0] >> (32 * lane)) & 0xFFFFFFFF
            self.assertEqual(word, lanes[lane][1] << 16 | lanes[lane][0])

    def test_parity_error_is_seen(self):
        stream = ref.phy_words(self.rows())
        stream[10] ^= 1 << 40
        with self.assertRaises(ValueError):
            ref.decode_line(ref.split_phy_words(stream))


class StoreTest(unittest.TestCase):
    BASE = "longridge_dptx"
    UHD = "longridge_dptx_uhd"

    def location(self, segment, part):
        return ref.store_location(segment, part)

    def test_parts(self):
        self.assertEqual(ref.SIGNATURES, 8192)
        self.assertEqual(ref.PARTS[self.BASE].id_value.to_bytes(4, "big"), b"DPTX")
        self.assertEqual(ref.PARTS[self.UHD].id_value.to_bytes(4, "big"), b"DPTU")
        for part in ref.PARTS.values():
            self.assertEqual(part.signatures, ref.STORE_SRAMS * ref.STORE_ROWS << part.lane_bits)
        self.assertEqual(ref.PARTS[self.UHD].signatures, 16384)

    def test_first_and_last(self):
        self.assertEqual(self.location(0, self.BASE), (0, 0, 0))
        self.assertEqual(self.location(0, self.UHD), (0, 0, 0))
        self.assertEqual(self.location(8191, self.BASE), (3, 255, 7))
        self.assertEqual(self.location(16383, self.UHD), (3, 255, 15))

    def test_oversize_boundary(self):
        self.assertIsNone(self.location(8192, self.BASE))
        self.assertEqual(self.location(8192, self.UHD), (2, 0, 0))
        self.assertIsNone(self.location(16384, self.UHD))
        self.assertIsNone(self.location(65535, self.UHD))
        for segment in (-1, 65536):
            with self.assertRaises(ValueError):
                self.location(segment, self.UHD)

    def test_segment_9000(self):
        self.assertIsNone(self.location(9000, self.BASE))
        self.assertEqual(self.location(0x2328, self.UHD), (2, 0x32, 8))
        self.assertEqual(self.location(9001, self.UHD), (2, 0x32, 9))
        self.assertEqual(self.location(15000, self.UHD), (3, 0xA9, 8))
        self.assertEqual(self.location(16199, self.UHD), (3, 0xF4, 7))

    def test_base_part_fields(self):
        # s[12:11], s[10:3], s[2:0]
        self.assertEqual(self.location(0x1234, self.BASE), (2, 0x46, 4))
        self.assertEqual(self.location(4660, self.BASE), self.location(4660, ref.BASE_PART))

    def test_every_signature_has_its_own_place(self):
        for name, part in ref.PARTS.items():
            places = {self.location(segment, name) for segment in range(part.signatures)}
            self.assertEqual(len(places), part.signatures)
            self.assertEqual({place.sram for place in places}, set(range(ref.STORE_SRAMS)))
            self.assertEqual(max(place.lane for place in places), (1 << part.lane_bits) - 1)


class VectorTest(unittest.TestCase):
    def test_vectors_are_current(self):
        self.assertEqual(gen_vectors.stale_files(), [])


class ErrorFlagTest(unittest.TestCase):
    LINE = 0x80
    UP = 0x1F

    def run_steps(self, statuses, **writes):
        flags = ref.ErrorFlags()
        shown = []
        for cycle, status in enumerate(statuses):
            clear = writes.get("clear", {}).get(cycle, 0)
            enable = writes.get("irq_en", {}).get(cycle)
            shown.append(flags.step(status, clear=clear, irq_en=enable))
        return flags, shown

    def test_each_status_bit_fall_sets_bit_4(self):
        for bit in range(5):
            flags, shown = self.run_steps([self.LINE | self.UP, self.LINE | (self.UP & ~(1 << bit)), self.LINE])
            self.assertEqual(shown[1][0], 0)
            self.assertEqual(shown[2][0], 1 << 4)

    def test_fall_while_held_sets_nothing(self):
        flags, shown = self.run_steps([self.UP, 0x0F, self.LINE | 0x0F])
        self.assertEqual(flags.err, 0)

    def test_levels_low_at_reset_and_link_enable_set_nothing(self):
        flags, shown = self.run_steps([0x00, 0x00, self.LINE | 0x00, self.LINE | 0x01])
        self.assertEqual(flags.err, 0)

    def test_clear_in_the_cycle_of_a_new_fall_keeps_the_bit(self):
        statuses = [self.LINE | self.UP, self.LINE | 0x1E, self.LINE | 0x1F, self.LINE | 0x1D, self.LINE | 0x1D]
        flags, shown = self.run_steps(statuses, clear={3: 0x10})
        self.assertEqual(flags.err, 0x10)
        flags, shown = self.run_steps(statuses, clear={2: 0x10})
        self.assertEqual(shown[3][0], 0)
        self.assertEqual(flags.err, 0x10)
        flags, shown = self.run_steps(statuses[:3], clear={2: 0x10})
        self.assertEqual(flags.err, 0)

    def test_irq_follows_enable(self):
        statuses = [self.LINE | self.UP, self.LINE | 0x0F] + [self.LINE | 0x0F] * 4
        flags, shown = self.run_steps(statuses, irq_en={0: 0x10})
        self.assertEqual([irq for _, irq in shown], [0, 0, 0, 1, 1, 1])
        flags, shown = self.run_steps(statuses, irq_en={0: 0x0F})
        self.assertEqual(flags.irq, 0)
        self.assertEqual(flags.err, 0x10)


if __name__ == "__main__":
    unittest.main()
