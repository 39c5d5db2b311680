"""Merge order cases."""

from ..channel import ChannelModel, Record
from ..config import VtieConfig
from ..lane import FrontEnd
from ..top import TopModel
from .support import expect

SAMPLE = 4096
WRAP = 1 << 56
ALL = [True] * 4


def edges(*times, polarity=1):
    return [Record(False, polarity, time) for time in times]


def case_merge_ties_and_window():
    records = [
        edges(1000),
        [Record(False, 0, 900), Record(False, 1, 900)],
        [Record(True, 0, 0)] + edges(950),
        [Record(False, 0, 900), Record(True, 0, 1200)],
    ]
    top = TopModel(VtieConfig(window=100, strobe_channel=0, enable=ALL))
    expect("strobe 0", top.merge(records), [(0, 1, 1000), (1, 0, 900), (1, 1, 900), (3, 0, 900), (2, 1, 950)])

    top = TopModel(VtieConfig(window=100, strobe_channel=2, enable=ALL))
    expect("strobe 2", top.merge(records), [(2, 1, 950), (1, 0, 900), (1, 1, 900), (3, 0, 900), (0, 1, 1000)])

    top = TopModel(VtieConfig(window=100, strobe_channel=0, enable=[True, True, True, False]))
    expect("channel 3 disabled", top.merge(records), [(0, 1, 1000), (1, 0, 900), (1, 1, 900), (2, 1, 950)])


def case_merge_wrap():
    top = TopModel(VtieConfig(enable=ALL))
    merged = top.merge([edges(WRAP - 3 * SAMPLE, 2 * SAMPLE), edges(WRAP - SAMPLE)])
    expect("across 2^56", merged, [(0, 1, WRAP - 3 * SAMPLE), (1, 1, WRAP - SAMPLE), (0, 1, 2 * SAMPLE)])

    merged = top.merge([edges(3 * SAMPLE), edges(WRAP - 5 * SAMPLE)])
    expect("wrapped head", merged, [(1, 1, WRAP - 5 * SAMPLE), (0, 1, 3 * SAMPLE)])

    # window carries the key across the wrap
    top = TopModel(VtieConfig(window=100, enable=ALL))
    merged = top.merge([edges(40, 60), edges(WRAP - 50)])
    expect("window across 2^56", merged, [(0, 1, 40), (1, 1, WRAP - 50), (0, 1, 60)])
    expect("in order", top.unordered, [])


def case_merge_ties_with_watermarks():
    top = TopModel(VtieConfig(enable=ALL))
    marker = Record(True, 0, 100)
    edge = Record(False, 1, 100)

    # channel 0 stands on its watermark, so channel 1 goes ahead of its next record
    merged = top.merge([[marker, edge], [edge]], arrivals=[[0, 2], [1]])
    expect("lower watermark", merged, [(1, 1, 100), (0, 1, 100)])

    # a watermark one TU earlier holds channel 1 until the heads tie
    merged = top.merge([[Record(True, 0, 99), edge], [edge]], arrivals=[[0, 2], [1]])
    expect("earlier watermark", merged, [(0, 1, 100), (1, 1, 100)])

    # an equal watermark of a higher channel is passed as well
    merged = top.merge([[edge], [marker, edge]], arrivals=[[1], [0, 2]])
    expect("higher watermark", merged, [(0, 1, 100), (1, 1, 100)])

    # queued together, the heads tie and the lower channel goes first
    merged = top.merge([[marker, edge], [edge]], arrivals=[[0, 1], [1]])
    expect("heads tie", merged, [(0, 1, 100), (1, 1, 100)])
    expect("all queued at once", top.merge([[marker, edge], [edge]]), [(0, 1, 100), (1, 1, 100)])


def case_count_wrap_negative_offset():
    last = (1 << 44) - 1
    dq = ChannelModel(offset=-2 * SAMPLE)
    dq_records = dq.receive(FrontEnd().encode([
        ("align",),
        ("idle", last - 1),
        ("edge", last * SAMPLE + 5, 1),
        ("edge", 1 * SAMPLE, 0),
        ("idle", 2),
    ]))
    expect("DQ records", dq_records, [
        Record(True, 0, WRAP - 4 * SAMPLE),
        Record(False, 1, WRAP - 3 * SAMPLE + 5),
        Record(False, 0, WRAP - SAMPLE),
        Record(True, 0, 0),
    ])

    strobe = ChannelModel(offset=SAMPLE)
    strobe_records = strobe.receive(FrontEnd().encode([
        ("align",),
        ("edge", (last - 2) * SAMPLE, 1),
        ("edge", 0, 0),
    ]))
    expect("strobe records", strobe_records, [Record(False, 1, WRAP - 2 * SAMPLE), Record(False, 0, SAMPLE)])
    expect("errors", (dq.time_errors, strobe.time_errors), (0, 0))

    top = TopModel(VtieConfig(enable=ALL))
    expect("merged", top.merge([strobe_records, dq_records]), [
        (1, 1, WRAP - 3 * SAMPLE + 5),
        (0, 1, WRAP - 2 * SAMPLE),
        (1, 0, WRAP - SAMPLE),
        (0, 0, SAMPLE),
    ])


def case_queue_order():
    top = TopModel(VtieConfig(enable=ALL))

    # channel 1's watermark holds 500 in queue 0, so 300 would pass the last output (200) and leave after it
    merged = top.merge([edges(100, 500, 300, 600), edges(200, 800)], arrivals=[[0, 0, 1, 3], [0, 2]])
    expect("queue order", merged, [(0, 1, 100), (1, 1, 200), (0, 1, 500), (0, 1, 600), (1, 1, 800)])
    expect("dropped behind the queue", top.late, [(0, 2)])
    expect("late count", top.late_drops, [1, 0, 0, 0])
    expect("flagged", top.unordered, [(0, 2)])

    # an equal key enters behind the queued one
    merged = top.merge([edges(100, 500, 500), edges(200, 800)], arrivals=[[0, 0, 1], [0, 2]])
    expect("equal key", merged, [(0, 1, 100), (1, 1, 200), (0, 1, 500), (0, 1, 500), (1, 1, 800)])
    expect("equal key kept", top.late, [])

    # a channel that joins behind the last output, with an empty queue
    merged = top.merge([edges(150, 900), edges(200, 800)], arrivals=[[2, 2], [0, 3]])
    expect("joins behind", merged, [(1, 1, 200), (1, 1, 800), (0, 1, 900)])
    expect("dropped behind the output", top.late, [(0, 0)])


CASES = [case_merge_ties_and_window, case_merge_wrap, case_merge_ties_with_watermarks,
         case_count_wrap_negative_offset, case_queue_order]
