"""Merge, burst classification and measurement."""

from typing import NamedTuple

from .config import CHANNELS
from .timebase import (TIME_MASK, VALUE_LIMIT, difference, earlier, field, saturate,
                       saturate_counter, signed)

TABLE_DEPTH = 256
SKEW = 0
TIE = 1


class EdgeResult(NamedTuple):
    channel: int
    polarity: int
    time: int
    kind: int
    in_burst: bool
    read: bool
    violation: bool
    trigger: bool
    value: int
    word: int


def result_word(kind, channel, in_burst, read, violation, value):
    """32-bit result with the value saturated to 25 bits signed."""
    word = 1 << 31
    word |= kind << 30
    word |= channel << 28
    word |= int(in_burst) << 27
    word |= int(read) << 26
    word |= int(violation) << 25
    word |= field(saturate(value), 25)
    return word


def summary_word(t_ref, strobe_edges, read, violation, dq_edges, max_skew, max_tie):
    """128-bit burst summary with the counts and maxima saturated."""
    word = t_ref & TIME_MASK
    word |= min(strobe_edges, 255) << 56
    word |= int(read) << 64
    word |= int(violation) << 65
    word |= min(dq_edges, 255) << 72
    word |= min(max_skew, VALUE_LIMIT) << 80
    word |= min(max_tie, VALUE_LIMIT) << 104
    return word


def pack(results_by_pair):
    """Stream words from the results of each merge pair, in pair order.

    The first result of a pair goes to bits 31:0 and the second to bits 63:32.
    A pair with one result leaves bits 63:32 at 0, and a pair with none gives
    no word.
    """
    words = []
    for results in results_by_pair:
        present = [result for result in results if result is not None]
        if len(present) > 2:
            raise ValueError("a merge pair holds at most two results")
        if present:
            words.append(present[0] | (present[1] << 32 if len(present) == 2 else 0))
    return words


def fewest_trigger_pairs(trigger_indices):
    """Least number of merge pairs that can hold these edge indices."""
    count = 0
    position = 0
    while position < len(trigger_indices):
        count += 1
        following = position + 1
        if following < len(trigger_indices) and trigger_indices[following] == trigger_indices[position] + 1:
            position += 2
        else:
            position += 1
    return count


class BurstTable:
    """Fill and read tables of burst summaries."""

    def __init__(self):
        self.memory = [[None] * TABLE_DEPTH, [None] * TABLE_DEPTH]
        self.fill_index = 0
        self.fill_count = 0
        self.read_count = 0
        self.summary_drop = 0
        self.table_full = False

    def write(self, summary):
        if self.fill_count == TABLE_DEPTH:
            self.summary_drop += 1
            return False
        self.memory[self.fill_index][self.fill_count] = summary
        self.fill_count += 1
        if self.fill_count == TABLE_DEPTH:
            self.table_full = True
        return True

    def swap(self):
        self.read_count = self.fill_count
        self.fill_index ^= 1
        self.fill_count = 0

    def read(self, entry, word):
        """Word of the read table as software sees it; None where never written."""
        summary = self.memory[self.fill_index ^ 1][entry]
        if summary is None:
            return None
        return (summary >> (32 * word)) & 0xFFFFFFFF

    def read_entries(self):
        return self.memory[self.fill_index ^ 1][:self.read_count]


class _Burst:
    def __init__(self, t_ref, read):
        self.t_ref = t_ref
        self.read = read
        self.number = 0
        self.expected = t_ref
        self.strobe_edges = 1
        self.dq_edges = 0
        self.violation = False
        self.max_skew = 0
        self.max_tie = 0

    def summary(self):
        return summary_word(self.t_ref, self.strobe_edges, self.read, self.violation,
                            self.dq_edges, self.max_skew, self.max_tie)


class TopModel:
    """Top level from delivered records to results, trigger and summaries.

    Classifier and measurement state, the burst table and the counters carry
    over between calls to measure.
    """

    def __init__(self, config):
        self.config = config
        self.table = BurstTable()
        self.violation_count = 0
        self.trigger_count = 0
        self.unordered = []
        self.late = []
        self.late_drops = [0] * CHANNELS
        self.reset_measure()

    def reset_measure(self):
        self.last_strobe = None
        self.previous_strobe = None
        self.phase = "none"
        self.preamble_start = None
        self.burst = None

    def key(self, channel, time):
        if channel == self.config.strobe_channel:
            return time & TIME_MASK
        return (time + self.config.window) & TIME_MASK

    def merge(self, records_per_channel, arrivals=None):
        """Edges (channel, polarity, time) in merge output order; markers are dropped.

        Records of a disabled channel are ignored. arrivals lists, for each
        record, the step in which it reaches its queue (never decreasing within
        a channel). Without it every record arrives before the merge starts.
        After the records of a step have arrived, every head that may leave
        does so, one at a time.

        An arriving record is dropped as late when its key is earlier than the
        key of the merge's last output, or earlier than the key of the last
        record that entered its own queue while that queue still holds a
        record. The last output is forgotten once every queue is empty and no
        channel is in the rule. Drops are listed in self.late as (channel,
        index) and counted in self.late_drops.

        A head may leave when its key is not later than every other channel's
        bound. A channel's bound is its head key while its queue holds a
        record, where equal keys go to the lower channel. With an empty queue
        and records still to come it is the watermark, the key of the last
        record that entered, which an equal key passes whatever the channel
        numbers. If none has entered, the channel holds every other one.
        Before its first record and after its last a channel imposes no bound.

        A record whose key is earlier than its own channel's previous key is
        listed in self.unordered, because whether the hardware drops it then
        depends on the cycle in which it arrives.
        """
        if isinstance(records_per_channel, dict):
            records_per_channel = [records_per_channel.get(channel, []) for channel in range(CHANNELS)]
        if isinstance(arrivals, dict):
            arrivals = [arrivals.get(channel, []) for channel in range(CHANNELS)]
        inputs = []
        steps = []
        for channel in range(CHANNELS):
            records = list(records_per_channel[channel]) if channel < len(records_per_channel) else []
            if arrivals is None:
                entered = [0] * len(records)
            else:
                entered = list(arrivals[channel]) if channel < len(arrivals) else []
                if len(entered) != len(records):
                    raise ValueError(f"channel {channel} needs one arrival step per record")
                if any(second < first for first, second in zip(entered, entered[1:])):
                    raise ValueError(f"channel {channel} arrival steps go back")
            if not self.config.enable[channel]:
                records = []
                entered = []
            inputs.append([(self.key(channel, record[2]), record) for record in records])
            steps.append(entered)

        # flag channels whose keys step back
        self.unordered = []
        for channel, records in enumerate(inputs):
            for index in range(1, len(records)):
                if earlier(records[index][0], records[index - 1][0]):
                    self.unordered.append((channel, index))

        # let each step's records arrive, then every head go that may
        self.late = []
        self.late_drops = [0] * CHANNELS
        arrived = [0] * CHANNELS
        queues = [[] for _ in range(CHANNELS)]
        heads = [0] * CHANNELS
        last_output = None
        merged = []
        for step in sorted({step for entered in steps for step in entered}):
            for channel in range(CHANNELS):
                while arrived[channel] < len(steps[channel]) and steps[channel][arrived[channel]] == step:
                    key, record = inputs[channel][arrived[channel]]
                    queue = queues[channel]
                    behind_output = last_output is not None and earlier(key, last_output)
                    behind_queue = heads[channel] < len(queue) and earlier(key, queue[-1][0])
                    if behind_output or behind_queue:
                        self.late.append((channel, arrived[channel]))
                        self.late_drops[channel] += 1
                    else:
                        queue.append((key, record))
                    arrived[channel] += 1
            in_rule = [0 < arrived[channel] < len(inputs[channel]) for channel in range(CHANNELS)]
            while True:
                chosen = None
                for channel in range(CHANNELS):
                    if heads[channel] < len(queues[channel]) and self._may_leave(channel, queues, heads, in_rule):
                        chosen = channel
                        break
                if chosen is None:
                    break
                last_output, record = queues[chosen][heads[chosen]]
                marker, polarity, time = record[:3]
                heads[chosen] += 1
                if not marker:
                    merged.append((chosen, polarity, time & TIME_MASK))
            if not any(in_rule) and all(heads[channel] == len(queues[channel]) for channel in range(CHANNELS)):
                last_output = None
        return merged

    @staticmethod
    def _may_leave(channel, queues, heads, in_rule):
        key = queues[channel][heads[channel]][0]
        for other in range(CHANNELS):
            if other == channel:
                continue
            if heads[other] < len(queues[other]):
                bound = queues[other][heads[other]][0]
                if earlier(bound, key) or (bound == key and other < channel):
                    return False
            elif in_rule[other]:
                if not queues[other]:
                    return False
                watermark = queues[other][-1][0]
                if earlier(watermark, key):
                    return False
        return True

    def measure(self, merged, pairing=None):
        """Results of merged edges (channel, polarity, time).

        pairing lists how many edges (1 or 2) each merge output cycle carried.
        Without it every edge is taken as its own cycle, which decides the
        stream words and the trigger count only.
        """
        if pairing is None:
            pairing = [1] * len(merged)
        if sum(pairing) != len(merged) or any(size not in (1, 2) for size in pairing):
            raise ValueError("pairing must split the merged edges into groups of 1 or 2")

        summaries = []
        edges = [self._measure_edge(channel, polarity, time & TIME_MASK, summaries)
                 for channel, polarity, time in merged]
        violations_only = self.config.result_mode == 1
        violations = [index for index, edge in enumerate(edges) if edge.violation]
        trigger_edges = [index for index, edge in enumerate(edges) if edge.trigger]
        results = [edge.word for edge in edges if edge.violation or not violations_only]

        # group by merge pair
        results_by_pair = []
        trigger_count = 0
        start = 0
        for size in pairing:
            group = edges[start:start + size]
            results_by_pair.append([edge.word for edge in group if edge.violation or not violations_only])
            trigger_count += any(edge.trigger for edge in group)
            start += size

        self.violation_count += len(violations)
        self.trigger_count += trigger_count
        return {
            "edges": edges,
            "results": results,
            "words": pack(results_by_pair),
            "violations": violations,
            "trigger_edges": trigger_edges,
            "trigger_count": trigger_count,
            "trigger_count_range": (fewest_trigger_pairs(trigger_edges), len(trigger_edges)),
            "summaries": summaries,
            "open_burst": self.burst is not None,
            "counters": self.counters(),
        }

    def counters(self):
        return {
            "result_drop": 0,
            "summary_drop": saturate_counter(self.table.summary_drop),
            "violations": saturate_counter(self.violation_count),
            "triggers": saturate_counter(self.trigger_count),
        }

    def _close(self, summaries):
        summary = self.burst.summary()
        summaries.append(summary)
        self.table.write(summary)
        self.burst = None
        self.phase = "closed"

    def _measure_edge(self, channel, polarity, time, summaries):
        config = self.config
        if channel == config.strobe_channel:
            kind = TIE
            value, in_burst, read, violation = self._strobe_edge(time, summaries)
            enabled = config.trigger_enable >> 1 & 1
        else:
            kind = SKEW
            value, in_burst, read, violation = self._dq_edge(time)
            enabled = config.trigger_enable & 1
        word = result_word(kind, channel, in_burst, read, violation, value)
        return EdgeResult(channel, polarity, time, kind, in_burst, read, violation,
                          violation and bool(enabled), value, word)

    def _strobe_edge(self, time, summaries):
        config = self.config
        first = self.last_strobe is None
        gap_open = first or difference(time, self.last_strobe) > config.gap
        self.previous_strobe = self.last_strobe
        self.last_strobe = time

        # open a preamble, closing any open burst
        if gap_open:
            if self.burst is not None:
                self._close(summaries)
            self.phase = "preamble"
            self.preamble_start = time
            return 0, False, False, False

        # end the preamble with data edge 0
        if self.phase == "preamble":
            read = difference(time, self.preamble_start) >= config.split
            self.burst = _Burst(time, read)
            self.phase = "closing" if config.burst_edges == 1 else "burst"
            return 0, True, read, False

        # close after the last beat, this edge outside
        if self.phase == "closing":
            self._close(summaries)
            return 0, False, False, False

        if self.phase != "burst":
            return 0, False, False, False

        # data edge n against t_ref + n * UI
        burst = self.burst
        burst.number += 1
        burst.expected = (burst.expected + config.ui) & TIME_MASK
        tie = signed(difference(time, burst.expected))
        violation = abs(tie) > config.tie_limit
        burst.strobe_edges += 1
        burst.violation |= violation
        burst.max_tie = max(burst.max_tie, abs(tie))
        if burst.number + 1 == config.burst_edges:
            self.phase = "closing"
        return tie, True, burst.read, violation

    def _dq_edge(self, time):
        config = self.config
        if self.last_strobe is None:
            skew = 0
        else:
            skew = signed(difference(time, self.last_strobe))
            if self.previous_strobe is not None:
                other = signed(difference(time, self.previous_strobe))
                if abs(other) < abs(skew):
                    skew = other
        if self.burst is None:
            return skew, False, False, False

        burst = self.burst
        violation = abs(skew) > config.skew_limit
        burst.dq_edges += 1
        burst.violation |= violation
        burst.max_skew = max(burst.max_skew, abs(skew))
        return skew, True, burst.read, violation
