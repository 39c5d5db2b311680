"""Lane protocol and front end."""

from collections import deque
from itertools import cycle

from .timebase import COUNT_MASK, FRACTION_BITS, TIME_MASK

ALIGN_CODE = 0xBC
IDLE_CODE = 0x1C
CRC_POLYNOMIAL = 0x07
WORD_MASK = 0xFFFFFFFF
ALIGN_SPACING_MIN = 24
ALIGN_SPACING_MAX = 128


def crc8_update(crc, word):
    """Advance a lane CRC by one 32-bit word, bit 31 first."""
    for bit in range(31, -1, -1):
        feedback = ((crc >> 7) ^ (word >> bit)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def crc8(words):
    """CRC-8 (polynomial 0x07, initial value 0) of 32-bit words, MSB first."""
    crc = 0
    for word in words:
        crc = crc8_update(crc, word & WORD_MASK)
    return crc


def edge_words(time, polarity):
    high = (polarity & 1) << 24 | (time >> 32) & 0xFFFFFF
    return high, time & WORD_MASK


def idle_words(count):
    return IDLE_CODE << 24 | (count >> 20) & 0xFFFFFF, IDLE_CODE << 24 | count & 0xFFFFF


def align_word(crc):
    return ALIGN_CODE << 24 | crc & 0xFF


def word_kind(word, ctrl):
    """Classify one lane word as data, align, idle or error."""
    if not ctrl:
        return "data"
    code = (word >> 24) & 0xFF
    if code == ALIGN_CODE:
        return "align"
    if code == IDLE_CODE:
        return "idle"
    return "error"


def flip_bit(pairs, index, lane, bit):
    """Copy of a pair list with one line error: bits 0..31 are data, bit 32 is ctrl."""
    pairs = list(pairs)
    entry = list(pairs[index])
    if bit == 32:
        entry[2 * lane + 1] ^= 1
    else:
        entry[2 * lane] ^= 1 << bit
    pairs[index] = tuple(entry)
    return pairs


def _check_range(name, value, bits):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} {value:#x} does not fit in {bits} bits")


def channel_slots(edges, start_count=0, samples_per_slot=4, lag=8, align_spacing=64,
                  first_align=0, tail=0):
    """Slot list of one channel's front end.

    Slot i is sent while the front end's sample count is
    start_count + i * samples_per_slot (mod 2^44). An edge (time, polarity) or
    (time, polarity, own_lag) is detected once its sample count plus its lag has
    been reached, and the oldest detected edge goes out in the next slot that is
    not an ALIGN slot. A slot with no detected edge carries an IDLE marker of
    count - lag, where lag is the largest detection lag. ALIGN slots start at
    first_align and follow at align_spacing (one value or a sequence used in
    turn, each 24..128). The list ends with the first ALIGN after the last edge
    and tail more slots.
    """
    spacing_values = [align_spacing] if isinstance(align_spacing, int) else list(align_spacing)
    for spacing in spacing_values:
        if not ALIGN_SPACING_MIN <= spacing <= ALIGN_SPACING_MAX:
            raise ValueError(f"ALIGN spacing {spacing} outside {ALIGN_SPACING_MIN}..{ALIGN_SPACING_MAX}")
    spacing = cycle(spacing_values)

    # queue edges with their own detection lag
    pending = deque()
    for edge in edges:
        time, polarity = edge[0], edge[1]
        edge_lag = edge[2] if len(edge) > 2 else lag
        if edge_lag > lag:
            raise ValueError(f"edge lag {edge_lag} exceeds the largest lag {lag}")
        _check_range("edge time", time, 56)
        pending.append((time, polarity, edge_lag))

    slots = []
    next_align = first_align
    closing_align = None
    index = 0
    while closing_align is None or index <= closing_align + tail:
        count = (start_count + index * samples_per_slot) & COUNT_MASK
        if index == next_align:
            slots.append(("align",))
            if not pending and closing_align is None:
                closing_align = index
            next_align += next(spacing)
        elif pending and _detected(pending[0], count):
            time, polarity, _ = pending.popleft()
            slots.append(("edge", time, polarity))
        else:
            slots.append(("idle", (count - lag) & COUNT_MASK))
        index += 1
    return slots


def _detected(edge, count):
    time, _, edge_lag = edge
    distance = (count - edge_lag - (time >> FRACTION_BITS)) & COUNT_MASK
    return distance < (1 << 43)


class FrontEnd:
    """Lane encoder of one channel; the lane CRCs carry over between calls."""

    channel_slots = staticmethod(channel_slots)

    def __init__(self):
        self.crc = [0, 0]

    def reset(self):
        self.crc = [0, 0]

    def encode(self, slots, start_align=True):
        """Lane word pairs (lane0_word, lane0_ctrl, lane1_word, lane1_ctrl), one per slot.

        With start_align an ALIGN slot is put in front unless the list already
        opens with one. An ("unalign", ...) entry is passed through unchanged.
        """
        slots = list(slots)
        if start_align and slots and slots[0][0] != "align":
            slots.insert(0, ("align",))

        pairs = []
        for slot in slots:
            kind = slot[0]
            if kind == "edge":
                _, time, polarity = slot
                _check_range("edge time", time, 56)
                _check_range("polarity", polarity, 1)
                high, low = edge_words(time, polarity)
                self.crc = [crc8_update(self.crc[0], high), crc8_update(self.crc[1], low)]
                pairs.append((high, 0, low, 0))
            elif kind == "idle":
                _check_range("marker count", slot[1], 44)
                high, low = idle_words(slot[1])
                pairs.append((high, 1, low, 1))
            elif kind == "align":
                pairs.append((align_word(self.crc[0]), 1, align_word(self.crc[1]), 1))
                self.crc = [0, 0]
            elif kind == "unalign":
                pairs.append(tuple(slot))
            else:
                raise ValueError(f"unknown slot {slot!r}")
        return pairs


def record_time(high, low):
    return ((high & 0xFFFFFF) << 32 | low & WORD_MASK) & TIME_MASK


def marker_count(high, low):
    return (high & 0xFFFFFF) << 20 | low & 0xFFFFF
