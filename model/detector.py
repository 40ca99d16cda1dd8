from . import arithmetic as ar
from .placement import SETS, WAYS, GROUPS

SLICES = 4
CLASSES = 4
LOG_DEPTH = 256
DROP_MAX = 0xFFFF
OVERRUN_MAX = 0xFF

HOST_STATUS = 0x000
CONTROL = 0x004
FLOOR = 0x008
LEARN = 0x00C
STATUS = 0x010
WINDOW = 0x014
OVERRUN = 0x018
LOG_STATUS = 0x01C
KEY_PREFIX = 0x020
KEY_CMD = 0x024
DISP = 0x028
ENTRY_CMD = 0x030
ENTRY_DATA_LO = 0x034
ENTRY_DATA_HI = 0x038
LOG_DATA0 = 0x040
LOG_DATA1 = 0x044
LOG_DATA2 = 0x048
LOG_DATA3 = 0x04C
IRQ_STATUS = 0x050

READABLE = {HOST_STATUS, CONTROL, FLOOR, LEARN, STATUS, WINDOW, OVERRUN, LOG_STATUS,
            KEY_PREFIX, ENTRY_DATA_LO, ENTRY_DATA_HI, LOG_DATA0, LOG_DATA1, LOG_DATA2,
            LOG_DATA3, IRQ_STATUS}
WRITE_ONLY = {KEY_CMD, DISP, ENTRY_CMD}
MAPPED = READABLE | WRITE_ONLY

KEY_WRITE_CLEAR = 0
KEY_WRITE_KEEP = 1
KEY_INVALIDATE = 2

ENTRY_READ_WORD = 0
ENTRY_WRITE_WORD = 1
ENTRY_READ_STATE = 2

OKAY = 0
ERROR = 1


class Record:
    __slots__ = ("alarm", "slice", "klass", "prefix", "packets", "bytes", "mean", "window")

    def __init__(self, alarm, slice_index, klass, prefix, packets, total_bytes, mean, window=0):
        self.alarm = alarm
        self.slice = slice_index
        self.klass = klass
        self.prefix = prefix
        self.packets = packets
        self.bytes = total_bytes
        self.mean = mean
        self.window = window

    def words(self):
        word0 = (1 << 31) | (self.alarm << 30) | (self.slice << 28) | (self.klass << 26)
        word0 |= (self.prefix << 19) | (self.window & 0xFFFF)
        word1 = (self.packets & 0xFFFFFF) | (((self.bytes >> 32) & 0xFF) << 24)
        word2 = self.bytes & 0xFFFFFFFF
        word3 = self.mean & 0xFFFFFF
        return [word0, word1, word2, word3]

    def key(self):
        return (self.slice, self.klass, self.prefix, self.alarm, self.packets, self.bytes,
                self.mean, self.window)


class Slice:
    def __init__(self, index):
        self.index = index
        self.tracked = [False] * SETS
        self.alarm = [[0] * CLASSES for _ in range(SETS)]
        self.packets = [[0] * CLASSES for _ in range(SETS)]
        self.bytes = [[0] * CLASSES for _ in range(SETS)]
        self.baseline = [[0] * (2 * SETS) for _ in range(CLASSES)]

    def init(self, prefix, learn, keep, alarm_bits):
        for klass in range(CLASSES):
            self.packets[prefix][klass] = 0
            self.bytes[prefix][klass] = 0
            if not keep:
                self.baseline[klass][2 * prefix] = ar.mean_word(learn, 0)
                self.baseline[klass][2 * prefix + 1] = 0
            self.alarm[prefix][klass] = (alarm_bits >> klass) & 1 if keep else 0
        self.tracked[prefix] = True

    def untrack(self, prefix):
        self.tracked[prefix] = False
        self.alarm[prefix] = [0] * CLASSES

    def count(self, prefix, klass, length):
        self.packets[prefix][klass], self.bytes[prefix][klass] = ar.add_packet(
            self.packets[prefix][klass], self.bytes[prefix][klass], length)

    def sweep(self, k2, shift, floor):
        records = []
        for prefix in range(SETS):
            if not self.tracked[prefix]:
                continue
            for klass in range(CLASSES):
                packets = self.packets[prefix][klass]
                total_bytes = self.bytes[prefix][klass]
                self.packets[prefix][klass] = 0
                self.bytes[prefix][klass] = 0
                learn, mean = ar.split_mean_word(self.baseline[klass][2 * prefix])
                variance = self.baseline[klass][2 * prefix + 1]
                result = ar.fold(packets, mean, variance, learn, k2, shift, floor)
                self.baseline[klass][2 * prefix] = ar.mean_word(result.learn, result.mean)
                self.baseline[klass][2 * prefix + 1] = result.variance
                alarm = int(result.flag)
                if alarm != self.alarm[prefix][klass]:
                    records.append(Record(alarm, self.index, klass, prefix, packets,
                                          total_bytes, result.mean >> 24))
                self.alarm[prefix][klass] = alarm
        return records

    def state(self, prefix):
        bits = sum(self.alarm[prefix][klass] << klass for klass in range(CLASSES))
        return (bits << 1) | int(self.tracked[prefix])


class Detector:
    """Untimed model of the anomaly detector at its ports and registers.

    Host commands finish at once and a tick runs every sweep to its end, so
    the model covers traffic that stays clear of the window boundaries, as the
    generated scenarios do.
    """

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.k2 = 9
        self.shift = 4
        self.irq_enable = 0
        self.floor = 1
        self.learn = 16
        self.key_prefix = 0
        self.entry_data = 0
        self.window = 0
        self.overrun = [0] * SLICES
        self.dropped = 0
        self.irq_dropped = 0
        self.irq_overrun = 0
        self.keys = [0] * (WAYS * SETS)
        self.valid = [False] * (WAYS * SETS)
        self.displacements = [0] * GROUPS
        self.log = []
        old = getattr(self, "slices", None)
        self.slices = [Slice(i) for i in range(SLICES)]
        if old:
            for new_slice, old_slice in zip(self.slices, old):
                new_slice.baseline = old_slice.baseline
                new_slice.packets = old_slice.packets
                new_slice.bytes = old_slice.bytes

    # lookup and marking

    def key_set(self, prefix):
        return ar.base_set(prefix) ^ self.displacements[ar.group_hash(prefix)]

    def lookup(self, prefix):
        target = self.key_set(prefix)
        for way in range(WAYS):
            slot = way * SETS + target
            if self.valid[slot] and self.keys[slot] == prefix:
                return slot
        return None

    def descriptor(self, desc):
        prefix, protocol, flags, length = ar.fields(desc)
        klass = ar.decode_class(protocol, flags)
        slot = self.lookup(prefix)
        if slot is None:
            return False, 0
        way, target = divmod(slot, SETS)
        alarm = self.slices[way].alarm[target][klass]
        self.slices[way].count(target, klass, length)
        return True, alarm

    # window

    def tick(self):
        self.window = (self.window + 1) & 0xFFFFFFFF
        per_slice = [s.sweep(self.k2, self.shift, self.floor) for s in self.slices]
        granted = []
        while any(per_slice):
            for records in per_slice:
                if records:
                    granted.append(records.pop(0))
        for record in granted:
            record.window = self.window & 0xFFFF
            self.store(record)
        return granted

    def store(self, record):
        if len(self.log) < LOG_DEPTH:
            self.log.append(record)
        else:
            self.dropped = min(self.dropped + 1, DROP_MAX)
            self.irq_dropped = 1

    def note_overrun(self, slice_index):
        self.overrun[slice_index] = min(self.overrun[slice_index] + 1, OVERRUN_MAX)
        self.irq_overrun = 1

    # host commands

    def key_command(self, slot, op, alarm_bits=0):
        way, target = divmod(slot, SETS)
        if op in (KEY_WRITE_CLEAR, KEY_WRITE_KEEP):
            self.keys[slot] = self.key_prefix
            self.valid[slot] = False
            self.slices[way].init(target, self.learn, op == KEY_WRITE_KEEP, alarm_bits)
            self.valid[slot] = True
        elif op == KEY_INVALIDATE:
            self.valid[slot] = False
            self.slices[way].untrack(target)

    def entry_command(self, slice_index, klass, prefix, word, op):
        target = self.slices[slice_index]
        address = 2 * prefix + word
        if op == ENTRY_READ_WORD:
            self.entry_data = target.baseline[klass][address]
        elif op == ENTRY_WRITE_WORD:
            target.baseline[klass][address] = self.entry_data
        elif op == ENTRY_READ_STATE:
            self.entry_data = target.state(prefix)

    # register map

    def irq_status(self):
        return int(bool(self.log)) | (self.irq_dropped << 1) | (self.irq_overrun << 2)

    def read(self, address, size=2):
        if size != 2 or address & 3 or address not in MAPPED:
            return 0, ERROR
        if address in WRITE_ONLY:
            return 0, OKAY
        if address == HOST_STATUS:
            return 1, OKAY
        if address == CONTROL:
            return self.k2 | (self.shift << 8) | (self.irq_enable << 12), OKAY
        if address == FLOOR:
            return self.floor, OKAY
        if address == LEARN:
            return self.learn, OKAY
        if address == STATUS:
            return 0, OKAY
        if address == WINDOW:
            return self.window, OKAY
        if address == OVERRUN:
            return sum(count << (8 * i) for i, count in enumerate(self.overrun)), OKAY
        if address == LOG_STATUS:
            return len(self.log) | (self.dropped << 16), OKAY
        if address == KEY_PREFIX:
            return self.key_prefix, OKAY
        if address == ENTRY_DATA_LO:
            return self.entry_data & 0xFFFFFFFF, OKAY
        if address == ENTRY_DATA_HI:
            return self.entry_data >> 32, OKAY
        if address == IRQ_STATUS:
            return self.irq_status(), OKAY
        if not self.log:
            return 0, OKAY
        words = self.log[0].words()
        if address == LOG_DATA3:
            self.log.pop(0)
        return words[(address - LOG_DATA0) >> 2], OKAY

    def write(self, address, data, size=2):
        if size != 2 or address & 3 or address not in MAPPED:
            return ERROR
        if address in (KEY_CMD, ENTRY_CMD) and (data >> 12) & 3 == 3:
            return OKAY
        if address == CONTROL:
            self.k2 = data & 0xFF
            self.shift = ar.clamp_shift((data >> 8) & 0xF)
            self.irq_enable = (data >> 12) & 1
        elif address == FLOOR:
            self.floor = data & 0xFFFFFFFF
        elif address == LEARN:
            self.learn = data & 0xFFF
        elif address == KEY_PREFIX:
            self.key_prefix = data & 0xFFFFFFFF
        elif address == KEY_CMD:
            self.key_command(data & 0x1FF, (data >> 12) & 3, (data >> 16) & 0xF)
        elif address == DISP:
            self.displacements[data & 0xFF] = (data >> 8) & 0x7F
        elif address == ENTRY_CMD:
            self.entry_command((data >> 10) & 3, (data >> 8) & 3, (data >> 1) & 0x7F,
                               data & 1, (data >> 12) & 3)
        elif address == ENTRY_DATA_LO:
            self.entry_data = (self.entry_data & ~0xFFFFFFFF) | (data & 0xFFFFFFFF)
        elif address == ENTRY_DATA_HI:
            self.entry_data = (self.entry_data & 0xFFFFFFFF) | ((data & 0xFFFFFFFF) << 32)
        elif address == IRQ_STATUS:
            if data & 2:
                self.irq_dropped = 0
            if data & 4:
                self.irq_overrun = 0
        return OKAY

    def irq(self):
        return int(bool(self.irq_enable and self.irq_status()))
