import os
import random
import unittest

from . import arithmetic as ar
from . import detector as dt
from . import generate
from .placement import place, key_set, PlacementError, SETS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class ClassDecode(unittest.TestCase):
    def test_classes(self):
        self.assertEqual(ar.decode_class(6, 0x02), ar.CLASS_SYN)
        self.assertEqual(ar.decode_class(6, 0x03), ar.CLASS_SYN)
        self.assertEqual(ar.decode_class(6, 0x12), ar.CLASS_TCP)
        self.assertEqual(ar.decode_class(6, 0x00), ar.CLASS_TCP)
        self.assertEqual(ar.decode_class(6, 0x10), ar.CLASS_TCP)
        self.assertEqual(ar.decode_class(17, 0x02), ar.CLASS_UDP)
        self.assertEqual(ar.decode_class(1, 0x00), ar.CLASS_OTHER)
        self.assertEqual(ar.decode_class(47, 0x02), ar.CLASS_OTHER)

    def test_fields(self):
        desc = ar.descriptor(0xC0A80100, 6, 0x12, 1500)
        self.assertEqual(desc, 0xC0A80100_0612_05DC)
        self.assertEqual(ar.fields(desc), (0xC0A80100, 6, 0x12, 1500))


class Hash(unittest.TestCase):
    def test_group(self):
        self.assertEqual(ar.group_hash(0x12345678), 0x12 ^ 0x34 ^ 0x56 ^ 0x78)

    def test_set(self):
        prefix = 0xF0000000 | (0x55 << 21) | (0x2A << 14) | (0x11 << 7) | 0x7F
        self.assertEqual(ar.base_set(prefix), 0x7F ^ 0x11 ^ 0x2A ^ 0x55 ^ 0x0F)


class Fold(unittest.TestCase):
    def test_new_entry_without_learning_flags_twice(self):
        mean, variance, flags = 0, 0, []
        for _ in range(3):
            result = ar.fold(1000, mean, variance, 0, 9, 4, 1)
            mean, variance = result.mean, result.variance
            flags.append(result.flag)
        self.assertEqual(flags, [True, True, False])

    def test_learning_blocks_flag(self):
        result = ar.fold(1000, 0, 0, 3, 9, 4, 1)
        self.assertFalse(result.flag)
        self.assertEqual(result.learn, 2)
        self.assertEqual(ar.fold(1000, 0, 0, 0, 9, 4, 1).learn, 0)

    def test_shift_ten_moves_mean(self):
        result = ar.fold(3, 0, 0, 0, 9, 10, 1)
        self.assertEqual(result.mean, 3 << 14)
        self.assertEqual(result.mean >> 16, 0)

    def test_threshold_is_strict(self):
        self.assertFalse(ar.fold(3, 0, 0, 0, 9, 10, 1).flag)
        self.assertTrue(ar.fold(4, 0, 0, 0, 9, 10, 1).flag)

    def test_d8_rounding(self):
        self.assertEqual(ar.fold(0, 1 << 15, 0, 0, 9, 4, 1).d8, 1)
        self.assertEqual(ar.fold(0, (1 << 15) - 1, 0, 0, 9, 4, 1).d8, 0)
        self.assertEqual(ar.fold(1, (1 << 24) + (3 << 15), 0, 0, 9, 4, 1).d8, 2)

    def test_d8_saturates(self):
        self.assertEqual(ar.fold(0, ar.MEAN_MASK, 0, 0, 1, 4, 0).d8, ar.D8_MAX)
        self.assertEqual(ar.fold(0, (1 << 48) - (1 << 15), 0, 0, 1, 4, 0).d8, ar.D8_MAX)
        self.assertEqual(ar.fold(0, (1 << 48) - (1 << 15) - 1, 0, 0, 1, 4, 0).d8, ar.D8_MAX)
        self.assertEqual(ar.fold(0, (1 << 48) - (3 << 15) - 1, 0, 0, 1, 4, 0).d8, ar.D8_MAX - 1)

    def test_shift_rounds_toward_minus_infinity(self):
        self.assertEqual(ar.fold(0, 1, 0, 0, 9, 4, 1).mean, 0)
        self.assertEqual(ar.fold(0, 17, 0, 0, 9, 4, 1).mean, 15)
        self.assertEqual(ar.fold(0, 0, 17, 0, 9, 4, 1).variance, 15)

    def test_flag_needs_count_above_mean(self):
        self.assertFalse(ar.fold(10, 20 << 24, 0, 0, 0, 4, 0).flag)

    def test_largest_values_stay_in_range(self):
        result = ar.fold(ar.PACKET_MAX, 0, 0, 0, 255, 1, 0xFFFFFFFF)
        self.assertLess(result.mean, 1 << 48)
        self.assertLess(result.d8, ar.D8_MAX)
        result = ar.fold(0, ar.MEAN_MASK, (1 << 64) - 1, 0, 255, 1, 0)
        self.assertGreaterEqual(result.mean, 0)
        self.assertLess(result.variance, 1 << 64)

    def test_counter_saturates(self):
        self.assertEqual(ar.add_packet(ar.PACKET_MAX, 5, 10), (ar.PACKET_MAX, 15))
        self.assertEqual(ar.add_packet(3, ar.BYTE_MAX - 4, 10), (4, ar.BYTE_MAX))


class Placement(unittest.TestCase):
    def test_random_sets_of_512(self):
        for trial in range(200):
            prefixes = random.Random(trial).sample(range(1 << 32), 512)
            displacements, slots = place(prefixes)
            self.assertEqual(len(set(slots.values())), 512)
            for prefix, slot in slots.items():
                self.assertEqual(slot % SETS, key_set(prefix, displacements))

    def test_deterministic(self):
        prefixes = random.Random(7).sample(range(1 << 32), 300)
        self.assertEqual(place(prefixes), place(list(prefixes)))

    def test_duplicates_refused(self):
        with self.assertRaises(PlacementError):
            place([1, 2, 1])


class Registers(unittest.TestCase):
    def setUp(self):
        self.model = dt.Detector()

    def test_reset_values(self):
        self.assertEqual(self.model.read(dt.HOST_STATUS), (1, dt.OKAY))
        self.assertEqual(self.model.read(dt.CONTROL), (0x409, dt.OKAY))
        self.assertEqual(self.model.read(dt.FLOOR), (1, dt.OKAY))
        self.assertEqual(self.model.read(dt.LEARN), (16, dt.OKAY))
        for address in (dt.STATUS, dt.WINDOW, dt.OVERRUN, dt.LOG_STATUS, dt.IRQ_STATUS):
            self.assertEqual(self.model.read(address), (0, dt.OKAY))

    def test_shift_clamp(self):
        self.model.write(dt.CONTROL, 0x0000)
        self.assertEqual(self.model.read(dt.CONTROL)[0], 0x100)
        self.model.write(dt.CONTROL, 0x1F07)
        self.assertEqual(self.model.read(dt.CONTROL)[0], 0x1A07)

    def test_errors(self):
        self.assertEqual(self.model.read(0x02C)[1], dt.ERROR)
        self.assertEqual(self.model.read(0x054)[1], dt.ERROR)
        self.assertEqual(self.model.read(0x006)[1], dt.ERROR)
        self.assertEqual(self.model.read(0x004, size=1)[1], dt.ERROR)
        self.assertEqual(self.model.write(0xFFC, 0), dt.ERROR)
        self.assertEqual(self.model.write(dt.KEY_CMD, 3 << 12), dt.OKAY)
        self.assertEqual(self.model.write(dt.ENTRY_CMD, 3 << 12), dt.OKAY)
        self.assertFalse(any(self.model.valid))

    def test_write_only_reads_zero(self):
        self.model.write(dt.DISP, 0x7F01)
        self.assertEqual(self.model.read(dt.DISP), (0, dt.OKAY))
        self.assertEqual(self.model.displacements[1], 0x7F)

    def test_read_only_write_ignored(self):
        self.assertEqual(self.model.write(dt.WINDOW, 5), dt.OKAY)
        self.assertEqual(self.model.read(dt.WINDOW)[0], 0)


class Behaviour(unittest.TestCase):
    def setUp(self):
        self.model = dt.Detector()
        self.model.write(dt.LEARN, 0)

    def add_key(self, prefix, way, alarm_bits=0, op=dt.KEY_WRITE_CLEAR):
        slot = way * SETS + self.model.key_set(prefix)
        self.model.write(dt.KEY_PREFIX, prefix)
        self.model.write(dt.KEY_CMD, slot | (op << 12) | (alarm_bits << 16))
        return slot

    def test_lower_way_wins(self):
        self.add_key(0x01020304, 3)
        self.add_key(0x01020304, 1, alarm_bits=0x4, op=dt.KEY_WRITE_KEEP)
        self.assertEqual(self.model.descriptor(ar.descriptor(0x01020304, 17, 0, 64)), (True, 1))
        target = self.model.key_set(0x01020304)
        self.assertEqual(self.model.slices[1].packets[target][2], 1)
        self.assertEqual(self.model.slices[3].packets[target][2], 0)

    def test_record_and_log_words(self):
        slot = self.add_key(0xAABBCCDD, 2)
        for i in range(5):
            self.model.descriptor(ar.descriptor(0xAABBCCDD, 6, 0x02, 100 + i))
        records = self.model.tick()
        self.assertEqual(len(records), 1)
        words = [self.model.read(dt.LOG_DATA0 + 4 * i)[0] for i in range(4)]
        target = slot % SETS
        self.assertEqual(words[0], (1 << 31) | (1 << 30) | (2 << 28) | (target << 19) | 1)
        self.assertEqual(words[1], 5)
        self.assertEqual(words[2], 510)
        self.assertEqual(words[3], 5 >> 4)
        self.assertEqual(self.model.read(dt.LOG_STATUS)[0], 0)
        self.assertEqual(self.model.read(dt.LOG_DATA0)[0], 0)
        self.assertEqual(self.model.read(dt.LOG_DATA3)[0], 0)

    def test_log_full_drops_and_counts(self):
        for i in range(300):
            self.model.store(dt.Record(1, 0, 0, i % 128, i, 0, 0))
        self.assertEqual(self.model.read(dt.LOG_STATUS)[0], 256 | (44 << 16))
        self.assertEqual(self.model.read(dt.IRQ_STATUS)[0], 3)
        self.model.write(dt.IRQ_STATUS, 2)
        self.assertEqual(self.model.read(dt.IRQ_STATUS)[0], 1)
        self.assertEqual(self.model.read(dt.LOG_DATA1)[0], 0)

    def test_drop_count_saturates(self):
        self.model.log = [None] * dt.LOG_DEPTH
        for _ in range(dt.DROP_MAX + 5):
            self.model.store(None)
        self.assertEqual(self.model.dropped, dt.DROP_MAX)

    def test_entry_commands(self):
        slot = self.add_key(0x0A000000, 1, alarm_bits=0xA, op=dt.KEY_WRITE_KEEP)
        target = slot % SETS
        self.model.write(dt.ENTRY_CMD, (1 << 10) | (target << 1) | (2 << 12))
        self.assertEqual(self.model.read(dt.ENTRY_DATA_LO)[0], (0xA << 1) | 1)
        self.model.write(dt.ENTRY_DATA_LO, 0x12345678)
        self.model.write(dt.ENTRY_DATA_HI, 0x00056789)
        self.model.write(dt.ENTRY_CMD, (1 << 10) | (3 << 8) | (target << 1) | 1 | (1 << 12))
        self.assertEqual(self.model.slices[1].baseline[3][2 * target + 1], 0x00056789_12345678)
        self.model.write(dt.KEY_CMD, slot | (dt.KEY_INVALIDATE << 12))
        self.assertEqual(self.model.descriptor(ar.descriptor(0x0A000000, 1, 0, 1)), (False, 0))
        self.assertEqual(self.model.slices[1].state(target), 0)

    def test_untracked_prefix_not_swept(self):
        self.add_key(0x0B000000, 0)
        self.model.tick()
        self.assertEqual(self.model.slices[0].baseline[0][2 * 5], 0)


class Vectors(unittest.TestCase):
    def test_generator_is_deterministic(self):
        for name, build in generate.SCENARIOS.items():
            self.assertEqual(build().text(), build().text(), name)

    def test_committed_vectors_are_current(self):
        for name, build in generate.SCENARIOS.items():
            path = os.path.join(ROOT, "tests", "cases", name + ".hex")
            with open(path) as handle:
                self.assertEqual(handle.read(), build().text(), name)


if __name__ == "__main__":
    unittest.main()
