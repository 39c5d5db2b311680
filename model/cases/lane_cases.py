"""Lane format and front end cases."""

from ..lane import FrontEnd, channel_slots, crc8
from .support import expect, expect_raises

SAMPLE = 4096


def case_crc_known_block():
    expect("empty block", crc8([]), 0x00)
    expect("single low bit", crc8([0x00000001]), 0x07)
    expect("byte 0x80 last", crc8([0x00000080]), 0x89)
    expect("byte 0x01 first", crc8([0x01000000]), 0x16)

    # leading zero bytes leave a zero-initialized CRC unchanged, so this is "123456789"
    expect("catalogue check value", crc8([0x00000031, 0x32333435, 0x36373839]), 0xF4)

    # append the CRC of 7 bytes as the 8th byte and the remainder is zero
    seven = crc8([0x00313233, 0x34353637])
    expect("remainder", crc8([0x31323334, 0x35363700 | seven]), 0x00)


def case_frontend_words():
    pairs = FrontEnd().encode([("edge", 0xABCDEF01234567, 1), ("idle", 0x123456789AB)])
    expect("pairs", pairs, [
        (0xBC000000, 1, 0xBC000000, 1),
        (0x01ABCDEF, 0, 0x01234567, 0),
        (0x1C123456, 1, 0x1C0789AB, 1),
    ])

    # check lane CRCs over a block, then restart after ALIGN
    front_end = FrontEnd()
    pairs = front_end.encode([
        ("edge", 0x31, 0),
        ("edge", 0x32333435, 0),
        ("edge", 0x36373839, 1),
        ("align",),
        ("idle", 5),
        ("align",),
    ])
    expect("opening ALIGN", pairs[0], (0xBC000000, 1, 0xBC000000, 1))
    expect("lane words", pairs[3], (0x01000000, 0, 0x36373839, 0))
    expect("block ALIGN", pairs[4], (0xBC000016, 1, 0xBC0000F4, 1))
    expect("empty block ALIGN", pairs[6], (0xBC000000, 1, 0xBC000000, 1))
    expect("no second opening ALIGN", len(front_end.encode([("align",)])), 1)


def case_frontend_slots():
    edges = [(10 * SAMPLE + 5, 1), (11 * SAMPLE, 0)]
    slots = channel_slots(edges, start_count=0, samples_per_slot=4, lag=3, align_spacing=24)
    expect("first slots", slots[:7], [
        ("align",),
        ("idle", 1),
        ("idle", 5),
        ("idle", 9),
        ("edge", 10 * SAMPLE + 5, 1),
        ("edge", 11 * SAMPLE, 0),
        ("idle", 21),
    ])
    expect("closing ALIGN", slots[24], ("align",))
    expect("slot count", len(slots), 25)

    # count wrap and a short lag of its own
    slots = channel_slots([(1 * SAMPLE, 1, 1)], start_count=(1 << 44) - 8, samples_per_slot=4,
                          lag=2, align_spacing=(30, 40))
    expect("wrapped slots", slots[:4], [
        ("align",),
        ("idle", (1 << 44) - 6),
        ("idle", (1 << 44) - 2),
        ("edge", SAMPLE, 1),
    ])
    expect("slot count", len(slots), 31)
    expect_raises("ALIGN spacing 23", ValueError, channel_slots, edges, align_spacing=23)
    expect_raises("ALIGN spacing 129", ValueError, channel_slots, edges, align_spacing=129)


CASES = [case_crc_known_block, case_frontend_words, case_frontend_slots]
