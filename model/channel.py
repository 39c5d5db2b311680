"""Channel partition model."""

from typing import NamedTuple

from .lane import crc8_update, marker_count, record_time, word_kind
from .timebase import COUNT_MASK, FRACTION_BITS, TIME_MASK, difference, is_negative, samples

HUNT = "hunt"
ALIGNED = "aligned"
CONFIRM = "confirm"
DELIVER = "deliver"
SUSPEND = "suspend"


class Record(NamedTuple):
    marker: bool
    polarity: int
    time: int

    @property
    def word(self):
        """rec_data as driven by the partition."""
        return int(self.marker) << 63 | (self.polarity & 1) << 56 | self.time & TIME_MASK


class ChannelModel:
    """Deskewed lane pairs in slot order to delivered records.

    A pair is (lane0_word, lane0_ctrl, lane1_word, lane1_ctrl). An ("unalign",)
    entry stands for any event that takes the deskew to HUNT between two slots
    (lane reset, lane timeout, cfg_enable low). ("unalign", n) also holds the
    deskew in HUNT for the next n entries, so that an ALIGN pair among them is
    not accepted. State and counters carry over between calls to receive.
    """

    def __init__(self, offset=0, guard=0, max_step=1024, enable=True):
        self.offset = offset & TIME_MASK
        self.guard = guard
        self.max_step = max_step
        self.enable = bool(enable)
        self.reset()

    def reset(self):
        self.deskew = HUNT
        self.decode = CONFIRM
        self.hold = 0
        self.crc = [0, 0]
        self.candidate = None
        self.reference = None
        self.crc_errors = [0, 0]
        self.time_errors = 0
        self.index = 0
        self.events = []

    @property
    def aligned(self):
        """stat_aligned once the record pipeline has drained."""
        return self.deskew == ALIGNED and self.decode != SUSPEND

    def set_enable(self, enable):
        self.enable = bool(enable)
        if not self.enable:
            self._unalign("disabled")

    def receive(self, pairs):
        delivered = []
        for entry in pairs:
            self._take(entry, delivered)
            self.index += 1
        return delivered

    def _note(self, text):
        self.events.append((self.index, text))

    def _take(self, entry, delivered):
        if isinstance(entry[0], str):
            if entry[0] != "unalign":
                raise ValueError(f"unknown entry {entry!r}")
            self._unalign("unaligning event")
            self.hold = entry[1] if len(entry) > 1 else 0
            return

        high, high_ctrl, low, low_ctrl = entry
        kinds = (word_kind(high, high_ctrl), word_kind(low, low_ctrl))

        # hunt for an ALIGN pair
        if self.deskew == HUNT:
            if self.hold:
                self.hold -= 1
            elif self.enable and kinds == ("align", "align"):
                self.deskew = ALIGNED
                self.crc = [0, 0]
                self._restart("aligned")
            return

        # pair up the two lanes
        if kinds == ("data", "data"):
            self.crc = [crc8_update(self.crc[0], high), crc8_update(self.crc[1], low)]
            polarity = (high >> 24) & 1
            self._decode(Record(False, polarity, record_time(high, low)), delivered)
        elif kinds == ("idle", "idle"):
            count = (marker_count(high, low) - self.guard) & COUNT_MASK
            self._decode(Record(True, 0, count << FRACTION_BITS), delivered)
        elif kinds == ("align", "align"):
            matches = [(high & 0xFF) == self.crc[0], (low & 0xFF) == self.crc[1]]
            for lane in (0, 1):
                if not matches[lane]:
                    self.crc_errors[lane] += 1
                    self._note(f"CRC error on lane {lane}")
            self.crc = [0, 0]
            if all(matches) and self.decode == SUSPEND:
                self._restart("resumed")
        else:
            # discard the pair, a lone ALIGN included, and hunt from the next slot
            self._unalign(f"pair {kinds[0]}+{kinds[1]}")

    def _unalign(self, reason):
        if self.deskew == ALIGNED:
            self._note(f"unaligned by {reason}")
        self.deskew = HUNT
        self._restart(None)

    def _restart(self, reason):
        if self.candidate is not None:
            self._note("candidate discarded")
        self.decode = CONFIRM
        self.candidate = None
        self.reference = None
        if reason:
            self._note(reason)

    def _deliver(self, record, delivered):
        delivered.append(record._replace(time=(record.time + self.offset) & TIME_MASK))

    def _decode(self, record, delivered):
        if self.decode == SUSPEND:
            return

        # confirm a first record against the next one
        if self.decode == CONFIRM:
            if self.candidate is None:
                self.candidate = record
                return
            step = difference(record.time, self.candidate.time)
            if record.marker and is_negative(step):
                return
            if not is_negative(step) and samples(step) <= self.max_step:
                self._deliver(self.candidate, delivered)
                self._deliver(record, delivered)
                self.reference = record.time
                self.candidate = None
                self.decode = DELIVER
                return
            self.time_errors += 1
            self._note(f"candidate {self.candidate.time:#x} dropped")
            self.candidate = record
            return

        # check each record against the last one delivered
        step = difference(record.time, self.reference)
        if record.marker and is_negative(step):
            return
        if is_negative(step) or samples(step) > self.max_step:
            self.time_errors += 1
            self.decode = SUSPEND
            self._note(f"record {record.time:#x} dropped, suspended")
            return
        self._deliver(record, delivered)
        self.reference = record.time
