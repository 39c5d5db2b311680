"""Burst classification and measurement cases."""

from ..config import VtieConfig
from ..top import BurstTable, TopModel, pack
from .support import expect

WRAP = 1 << 56
ALL = [True] * 4
LIMIT = (1 << 24) - 1

# results: valid, TIE kind, in burst, read burst, violation
VALID = 0x80000000
TIE = 0x40000000
IN_BURST = 0x08000000
READ = 0x04000000
VIOLATION = 0x02000000


def strobe_sequence(*times):
    return [(0, index & 1, time) for index, time in enumerate(times)]


def case_read_write_and_close():
    config = VtieConfig(ui=1000, gap=10000, split=3000, edges=3, tie_limit=100, enable=ALL)
    top = TopModel(config)
    outcome = top.measure(strobe_sequence(0, 2000, 3000, 4000, 5000, 20000, 23000, 24010, 40000, 42999))
    expect("results", outcome["results"], [
        VALID | TIE,
        VALID | TIE | IN_BURST,
        VALID | TIE | IN_BURST,
        VALID | TIE | IN_BURST,
        VALID | TIE,
        VALID | TIE,
        VALID | TIE | IN_BURST | READ,
        VALID | TIE | IN_BURST | READ | 10,
        VALID | TIE,
        VALID | TIE | IN_BURST,
    ])
    expect("summaries", outcome["summaries"], [
        2000 | 3 << 56,
        23000 | 2 << 56 | 1 << 64 | 10 << 104,
    ])
    expect("open burst", outcome["open_burst"], True)
    expect("table", top.table.fill_count, 2)

    # one data edge per burst
    top = TopModel(VtieConfig(gap=10000, edges=1, enable=ALL))
    outcome = top.measure(strobe_sequence(0, 2000, 3000))
    expect("single-edge burst", outcome["summaries"], [2000 | 1 << 56 | 1 << 64])
    expect("after single-edge burst", outcome["results"][2], VALID | TIE)

    # a gap equal to GAP continues the preamble
    top = TopModel(VtieConfig(gap=5000, split=5000, enable=ALL))
    outcome = top.measure(strobe_sequence(0, 5000))
    expect("gap equal to GAP", outcome["results"], [VALID | TIE, VALID | TIE | IN_BURST | READ])


def case_skew_nearer_strobe():
    config = VtieConfig(window=500, ui=1000, gap=100000, edges=16, skew_limit=100, enable=ALL)
    top = TopModel(config)
    merged = top.merge([
        [(False, 1, 10000), (False, 0, 11000), (False, 1, 12000)],
        [(False, 1, 10995), (False, 0, 11004)],
    ])
    expect("merge order", merged, [(0, 1, 10000), (0, 0, 11000), (1, 1, 10995), (1, 0, 11004), (0, 1, 12000)])
    outcome = top.measure(merged)
    expect("skews", [edge.value for edge in outcome["edges"]], [0, 0, -5, 4, 0])
    expect("DQ results", outcome["results"][2:4], [0x9DFFFFFB, 0x9C000004])

    # skew equal to the limit
    top = TopModel(VtieConfig(gap=100000, skew_limit=5, enable=ALL))
    outcome = top.measure([(0, 1, 0), (0, 0, 1000), (1, 1, 995), (1, 1, 1006)])
    expect("limit violations", outcome["violations"], [3])

    # no strobe edge yet
    top = TopModel(config)
    outcome = top.measure([(1, 0, 500)])
    expect("no strobe", outcome["results"], [0x90000000])

    # midway between two strobe edges goes to the later one
    top = TopModel(config)
    outcome = top.measure([(0, 1, 0), (0, 0, 1000), (1, 1, 500)])
    expect("midway", outcome["edges"][2].value, -500)


def case_tie_accumulation():
    config = VtieConfig(ui=1365, gap=100000, tie_limit=2, enable=ALL)
    top = TopModel(config)
    outcome = top.measure(strobe_sequence(0, 3000, 4366, 5732, 7098))
    expect("TIE", [edge.value for edge in outcome["edges"]], [0, 0, 1, 2, 3])
    expect("violations", outcome["violations"], [4])
    expect("last result", outcome["results"][4], VALID | TIE | IN_BURST | READ | VIOLATION | 3)

    # expected times wrap with t_ref
    top = TopModel(config)
    outcome = top.measure(strobe_sequence(WRAP - 5000, WRAP - 1000, 366))
    expect("TIE across 2^56", outcome["edges"][2].value, 1)


def case_saturation():
    config = VtieConfig(gap=(1 << 32) - 1, edges=3, skew_limit=1000, tie_limit=(1 << 30) - 1, enable=ALL)
    top = TopModel(config)
    outcome = top.measure([
        (0, 1, 0),
        (0, 0, 10),
        (3, 1, 10 + (1 << 25)),
        (3, 0, (10 - (1 << 25)) % WRAP),
        (0, 1, 10 + (1 << 30) + 1),
        (0, 0, 10 + (1 << 30) + 5),
        (0, 1, 20 + (1 << 30)),
    ])
    expect("values", [edge.value for edge in outcome["edges"]],
           [0, 0, 1 << 25, -(1 << 25) + 10, (1 << 30) + 1, (1 << 30) + 5, 0])
    expect("results", outcome["results"][2:], [0xBEFFFFFF, 0xBF000001, 0xCEFFFFFF, 0xCEFFFFFF, 0xC0000000])
    expect("summary", outcome["summaries"],
           [10 | 3 << 56 | 1 << 64 | 1 << 65 | 2 << 72 | LIMIT << 80 | LIMIT << 104])


def case_summary_counts_saturate():
    config = VtieConfig(ui=10, gap=100000, edges=0, skew_limit=10, enable=ALL)
    top = TopModel(config)
    merged = [(0, 1, 0), (0, 0, 100)]
    merged += [(1, 1, 101)] * 300
    merged += [(0, 1, 100 + 10 * number) for number in range(1, 257)]
    outcome = top.measure(merged)
    expect("summary", outcome["summaries"], [100 | 255 << 56 | 1 << 64 | 255 << 72 | 1 << 80])
    expect("after close", outcome["results"][-1], VALID | TIE)


def case_last_beat():
    config = VtieConfig(window=500, ui=1000, gap=10000, split=3000, edges=2, skew_limit=20, enable=ALL)
    top = TopModel(config)
    outcome = top.measure([
        (0, 1, 100000),
        (0, 0, 103500),
        (0, 1, 104500),
        (1, 1, 104530),
        (0, 0, 105500),
        (1, 0, 105495),
        (0, 1, 120000),
        (0, 0, 122000),
        (0, 1, 123000),
        (3, 1, 123004),
        (0, 0, 140000),
        (0, 1, 141000),
        (1, 1, 141003),
    ])

    # DQ edges after the last data strobe edge stay in the burst until the next strobe edge
    expect("in burst", [edge.in_burst for edge in outcome["edges"]],
           [False, True, True, True, False, False, False, True, True, True, False, True, True])
    expect("values", [edge.value for edge in outcome["edges"]], [0, 0, 0, 30, 0, -5, 0, 0, 0, 4, 0, 0, 3])
    expect("violations", outcome["violations"], [3])

    # the next strobe edge and a gap each close a burst, and the last one stays open
    expect("summaries", outcome["summaries"], [
        103500 | 2 << 56 | 1 << 64 | 1 << 65 | 1 << 72 | 30 << 80,
        122000 | 2 << 56 | 1 << 72 | 4 << 80,
    ])
    expect("open burst", outcome["open_burst"], True)

    # one data edge per burst
    top = TopModel(VtieConfig(window=500, gap=10000, edges=1, skew_limit=20, enable=ALL))
    outcome = top.measure([(0, 1, 0), (0, 0, 2000), (2, 1, 2006), (0, 1, 3000), (2, 0, 3004)])
    expect("single edge in burst", [edge.in_burst for edge in outcome["edges"]], [False, True, True, False, False])
    expect("single edge summary", outcome["summaries"], [2000 | 1 << 56 | 1 << 64 | 1 << 72 | 6 << 80])


FIELDS_CASE = [
    (0, 1, 100000),
    (0, 0, 103500),
    (1, 1, 103490),
    (0, 1, 104503),
    (2, 0, 104530),
    (0, 0, 105492),
    (1, 0, 105495),
    (0, 1, 106501),
    (1, 1, 106510),
    (0, 0, 107500),
]
FIELDS_RESULTS = [
    0xC0000000,
    0xCC000000,
    0x9DFFFFF6,
    0xCC000003,
    0xAE00001B,
    0xCFFFFFF8,
    0x9C000003,
    0xCC000001,
    0x9C000009,
    0xC0000000,
]


def fields_config(result_mode):
    return VtieConfig(window=500, ui=1000, gap=10000, split=3000, edges=4, skew_limit=20,
                      tie_limit=5, trigger_enable=3, result_mode=result_mode, enable=ALL)


def case_summary_fields():
    top = TopModel(fields_config(0))
    outcome = top.measure(FIELDS_CASE, pairing=[2, 2, 2, 2, 2])
    expect("results", outcome["results"], FIELDS_RESULTS)
    expect("summary", outcome["summaries"],
           [103500 | 4 << 56 | 1 << 64 | 1 << 65 | 4 << 72 | 27 << 80 | 8 << 104])
    expect("violations", outcome["violations"], [4, 5])
    expect("trigger count", outcome["trigger_count"], 1)
    expect("trigger range", outcome["trigger_count_range"], (1, 2))
    expect("words", outcome["words"], [
        0xCC000000C0000000,
        0xCC0000039DFFFFF6,
        0xCFFFFFF8AE00001B,
        0xCC0000019C000003,
        0xC00000009C000009,
    ])
    expect("counters", outcome["counters"], {"result_drop": 0, "summary_drop": 0, "violations": 2, "triggers": 1})

    # one edge per cycle
    top = TopModel(fields_config(0))
    expect("unpaired triggers", top.measure(FIELDS_CASE)["trigger_count"], 2)

    # trigger enable for skew only
    config = fields_config(0)
    config.trigger_enable = 1
    outcome = TopModel(config).measure(FIELDS_CASE)
    expect("skew trigger edges", outcome["trigger_edges"], [4])


def case_violations_only():
    top = TopModel(fields_config(1))
    outcome = top.measure(FIELDS_CASE, pairing=[2, 2, 2, 2, 2])
    expect("results", outcome["results"], [0xAE00001B, 0xCFFFFFF8])
    expect("words", outcome["words"], [0xCFFFFFF8AE00001B])

    top = TopModel(fields_config(1))
    outcome = top.measure(FIELDS_CASE, pairing=[1, 2, 2, 2, 2, 1])
    expect("split pairs", outcome["words"], [0xAE00001B, 0xCFFFFFF8])
    expect("pack", pack([[None, 5], [], [7, 9]]), [5, 9 << 32 | 7])


def case_burst_table():
    table = BurstTable()
    for entry in range(257):
        table.write(entry << 96 | entry)
    expect("summary drop", table.summary_drop, 1)
    expect("table full", table.table_full, True)
    table.swap()
    expect("read count", table.read_count, 256)
    expect("fill count", table.fill_count, 0)
    expect("entry 255 word 3", table.read(255, 3), 255)
    expect("entry 255 word 0", table.read(255, 0), 255)
    table.write(7)
    table.swap()
    expect("second swap", (table.read_count, table.read(0, 0), table.fill_index), (1, 7, 0))


CASES = [
    case_read_write_and_close,
    case_skew_nearer_strobe,
    case_tie_accumulation,
    case_saturation,
    case_summary_counts_saturate,
    case_last_beat,
    case_summary_fields,
    case_violations_only,
    case_burst_table,
]
