"""Channel partition cases."""

from ..channel import ChannelModel, Record
from ..lane import FrontEnd, flip_bit
from .support import expect

SAMPLE = 4096
ALIGN = ("align",)
UNALIGN = ("unalign",)


def edge(count, fraction=0, polarity=1):
    return ("edge", count * SAMPLE + fraction, polarity)


def delivered_edge(count, fraction=0, polarity=1):
    return Record(False, polarity, count * SAMPLE + fraction)


def marker(count):
    return Record(True, 0, count * SAMPLE)


def case_marker_guard():
    channel = ChannelModel(offset=0x100, guard=5, max_step=1024)
    records = channel.receive(FrontEnd().encode([ALIGN, ("idle", 1000), ("idle", 1002), ALIGN]))
    expect("markers", records, [Record(True, 0, 4075776), Record(True, 0, 4083968)])
    expect("marker word", records[0].word, (1 << 63) | 4075776)

    # guard larger than the count wraps in 44 bits
    channel = ChannelModel(guard=3)
    records = channel.receive(FrontEnd().encode([ALIGN, ("idle", 1), ("idle", 2)]))
    expect("wrapped markers", records, [marker((1 << 44) - 2), marker((1 << 44) - 1)])
    expect("errors", channel.time_errors, 0)


def case_earlier_marker_ignored():
    channel = ChannelModel()
    slots = [ALIGN, edge(60), ("idle", 58), edge(61), ("idle", 61), edge(63, 7), ("idle", 62), edge(64), ALIGN]
    records = channel.receive(FrontEnd().encode(slots))
    expect("records", records, [
        delivered_edge(60),
        delivered_edge(61),
        marker(61),
        delivered_edge(63, 7),
        delivered_edge(64),
    ])
    expect("time errors", channel.time_errors, 0)
    expect("CRC errors", channel.crc_errors, [0, 0])


def case_confirm_drops_candidate():
    channel = ChannelModel()
    records = channel.receive(FrontEnd().encode([ALIGN, edge(1000000), edge(50), edge(52)]))
    expect("records", records, [delivered_edge(50), delivered_edge(52)])
    expect("time errors", channel.time_errors, 1)

    # an edge before a marker candidate drops the marker
    channel = ChannelModel()
    records = channel.receive(FrontEnd().encode([ALIGN, ("idle", 40), edge(39), edge(41)]))
    expect("records", records, [delivered_edge(39), delivered_edge(41)])
    expect("time errors", channel.time_errors, 1)


def case_max_step_boundary():
    channel = ChannelModel(max_step=4)
    slots = [ALIGN, edge(10), edge(14), edge(18, 4095), edge(23, 4095), edge(24)]
    records = channel.receive(FrontEnd().encode(slots))
    expect("records", records, [delivered_edge(10), delivered_edge(14), delivered_edge(18, 4095)])
    expect("time errors", channel.time_errors, 1)
    expect("aligned", channel.aligned, False)


def case_suspend_and_resume():
    slots = [ALIGN, edge(100), edge(104), edge(108), edge(112), ALIGN,
             edge(120), edge(124), ALIGN, edge(130), edge(134), ALIGN]
    pairs = FrontEnd().encode(slots)

    # time bit 40 is lane 0 bit 8
    pairs = flip_bit(pairs, 3, 0, 8)
    channel = ChannelModel(max_step=16)
    records = channel.receive(pairs[:8])
    expect("records before resume", records, [delivered_edge(100), delivered_edge(104)])
    expect("aligned while suspended", channel.aligned, False)
    records = channel.receive(pairs[8:])
    expect("records after resume", records, [delivered_edge(130), delivered_edge(134)])
    expect("time errors", channel.time_errors, 1)
    expect("CRC errors", channel.crc_errors, [1, 0])
    expect("aligned", channel.aligned, True)


def case_crc_error_after_delivery():
    pairs = FrontEnd().encode([ALIGN, edge(10), edge(11), ALIGN, edge(12), edge(13), ALIGN])
    pairs = flip_bit(pairs, 1, 1, 0)
    channel = ChannelModel()
    records = channel.receive(pairs)
    expect("records", records, [delivered_edge(10, 1), delivered_edge(11), delivered_edge(12), delivered_edge(13)])
    expect("CRC errors", channel.crc_errors, [0, 1])
    expect("time errors", channel.time_errors, 0)


def case_unaligning_events():
    channel = ChannelModel()
    records = channel.receive(FrontEnd().encode([ALIGN, edge(10), edge(11), UNALIGN, edge(12), ALIGN, edge(20), edge(21)]))
    expect("after unalign", records, [delivered_edge(10), delivered_edge(11), delivered_edge(20), delivered_edge(21)])

    # held in HUNT across the next ALIGN
    channel = ChannelModel()
    slots = [ALIGN, edge(10), edge(11), ("unalign", 2), edge(12), ALIGN, edge(20), edge(21), ALIGN, edge(30), edge(31)]
    records = channel.receive(FrontEnd().encode(slots))
    expect("after held unalign", records, [delivered_edge(10), delivered_edge(11), delivered_edge(30), delivered_edge(31)])

    # ALIGN on one lane only
    pairs = FrontEnd().encode([ALIGN, edge(10), edge(11), edge(12), edge(13), ALIGN, edge(20), edge(21)])
    pairs[3] = (0xBC000000, 1, pairs[3][2], 0)
    channel = ChannelModel()
    records = channel.receive(pairs)
    expect("after single-lane ALIGN", records, [delivered_edge(10), delivered_edge(11), delivered_edge(20), delivered_edge(21)])

    # unknown control code
    pairs = FrontEnd().encode([ALIGN, edge(10), edge(11), ("idle", 12), ALIGN, edge(20), edge(21)])
    pairs[3] = (pairs[3][0], 1, 0x55000000, 1)
    channel = ChannelModel()
    records = channel.receive(pairs)
    expect("after unknown code", records, [delivered_edge(10), delivered_edge(11), delivered_edge(20), delivered_edge(21)])

    # a held candidate is lost without an error
    channel = ChannelModel()
    records = channel.receive(FrontEnd().encode([ALIGN, edge(10), UNALIGN, ALIGN, edge(20), edge(21)]))
    expect("candidate lost", records, [delivered_edge(20), delivered_edge(21)])
    expect("time errors", channel.time_errors, 0)

    # disabled channel
    channel = ChannelModel(enable=False)
    expect("disabled", channel.receive(FrontEnd().encode([ALIGN, edge(10), edge(11), ALIGN])), [])


def case_lone_align_discarded():
    block = [edge(10 + index) for index in range(30)]
    slots = [ALIGN] + block + [ALIGN, edge(100), edge(101), ALIGN]
    real = len(block) + 1
    for lane in (0, 1):
        for distance in range(1, 14):
            # turn one lane's word into ALIGN, the other lane keeps its word
            pairs = FrontEnd().encode(slots)
            lone = list(pairs[real - distance])
            lone[2 * lane] = 0xBC00005A
            lone[2 * lane + 1] = 1
            pairs[real - distance] = tuple(lone)
            channel = ChannelModel()
            records = channel.receive(pairs)
            kept = [delivered_edge(10 + index) for index in range(len(block) - distance)]
            what = f"lane {lane}, {distance} slots ahead"
            expect(f"records, {what}", records, kept + [delivered_edge(100), delivered_edge(101)])
            expect(f"CRC errors, {what}", channel.crc_errors, [0, 0])
            expect(f"time errors, {what}", channel.time_errors, 0)
            expect(f"aligned, {what}", channel.aligned, True)

    # lone ALIGN against an IDLE word
    pairs = FrontEnd().encode([ALIGN, edge(10), edge(11), ("idle", 12), ALIGN, edge(20), edge(21)])
    pairs[3] = (pairs[3][0], 1, 0xBC000000, 1)
    channel = ChannelModel()
    records = channel.receive(pairs)
    expect("after ALIGN against IDLE", records, [delivered_edge(10), delivered_edge(11), delivered_edge(20), delivered_edge(21)])


CASES = [
    case_marker_guard,
    case_earlier_marker_ignored,
    case_confirm_drops_candidate,
    case_max_step_boundary,
    case_suspend_and_resume,
    case_crc_error_after_delivery,
    case_unaligning_events,
    case_lone_align_discarded,
]
