PACKET_BITS = 24
BYTE_BITS = 40
PACKET_MAX = (1 << PACKET_BITS) - 1
BYTE_MAX = (1 << BYTE_BITS) - 1
MEAN_BITS = 48
MEAN_MASK = (1 << MEAN_BITS) - 1
WORD_MASK = (1 << 64) - 1
D8_MAX = (1 << 32) - 1

CLASS_SYN = 0
CLASS_TCP = 1
CLASS_UDP = 2
CLASS_OTHER = 3


def descriptor(prefix, protocol, flags, length):
    return (prefix << 32) | (protocol << 24) | (flags << 16) | length


def fields(desc):
    return desc >> 32, (desc >> 24) & 0xFF, (desc >> 16) & 0xFF, desc & 0xFFFF


def decode_class(protocol, flags):
    if protocol == 6:
        if flags & 0x02 and not flags & 0x10:
            return CLASS_SYN
        return CLASS_TCP
    if protocol == 17:
        return CLASS_UDP
    return CLASS_OTHER


def group_hash(prefix):
    return (prefix ^ (prefix >> 8) ^ (prefix >> 16) ^ (prefix >> 24)) & 0xFF


def base_set(prefix):
    return (prefix ^ (prefix >> 7) ^ (prefix >> 14) ^ (prefix >> 21) ^ (prefix >> 28)) & 0x7F


def add_packet(packets, total_bytes, length):
    return min(packets + 1, PACKET_MAX), min(total_bytes + length, BYTE_MAX)


def mean_word(learn, mean):
    return ((learn & 0xFFF) << MEAN_BITS) | (mean & MEAN_MASK)


def split_mean_word(word):
    return (word >> MEAN_BITS) & 0xFFF, word & MEAN_MASK


class Fold:
    __slots__ = ("mean", "variance", "learn", "flag", "d8", "q", "threshold")

    def __init__(self, mean, variance, learn, flag, d8, q, threshold):
        self.mean = mean
        self.variance = variance
        self.learn = learn
        self.flag = flag
        self.d8 = d8
        self.q = q
        self.threshold = threshold


def fold(packets, mean_in, variance_in, learn_in, k2, shift, floor):
    n_fixed = packets << 24
    deviation = n_fixed - mean_in
    d8 = min((abs(deviation) + (1 << 15)) >> 16, D8_MAX)
    q = d8 * d8
    threshold = k2 * max(variance_in, floor << 16)
    flag = n_fixed > mean_in and q > threshold and learn_in == 0

    # python's >> on a negative int rounds toward minus infinity, as >>> does
    mean = mean_in + (deviation >> shift)
    variance = variance_in + ((q - variance_in) >> shift)
    learn = learn_in - 1 if learn_in > 0 else 0
    return Fold(mean, variance, learn, flag, d8, q, threshold)


def clamp_shift(value):
    return min(max(value, 1), 10)
