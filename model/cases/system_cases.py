"""End-to-end and register cases."""

from .. import config as registers
from ..config import VtieConfig
from ..lane import channel_slots
from ..vtie_model import run
from .support import expect, expect_raises

SAMPLE = 4096


def case_register_writes():
    config = VtieConfig(strobe_channel=2, trigger_enable=3, result_mode=1, enable=[True, True, False, False],
                        offset=[0, -2 * SAMPLE, 0, 0], guard=[0, 7, 0, 0])
    writes = dict(config.register_writes())
    expect("CTRL", writes[registers.CTRL], 0x1323)
    expect("OFFSET_LO 1", writes[0x050], 0xFFFFE000)
    expect("OFFSET_HI 1", writes[0x054], 0xFFFFFF)
    expect("GUARD 1", writes[0x058], 7)
    expect("MAX_STEP 3", writes[0x07C], 1024)
    expect("EDGES", writes[registers.EDGES], 16)
    expect("CTRL last", config.register_writes()[-1][0], registers.CTRL)
    expect("enable mask", VtieConfig(enable=0b0101).enable, [True, False, True, False])
    expect_raises("guard width", ValueError, VtieConfig, guard=[1 << 20, 0, 0, 0])


def case_end_to_end():
    strobe_edges = [(100 * SAMPLE, 1), (104 * SAMPLE, 0), (105 * SAMPLE, 1), (106 * SAMPLE + 7, 0), (107 * SAMPLE, 1),
                    (108 * SAMPLE, 0)]
    dq_edges = [(104 * SAMPLE - 3, 1), (105 * SAMPLE + 10, 0), (107 * SAMPLE + 5, 1)]
    slots = {
        0: channel_slots(strobe_edges, start_count=80, samples_per_slot=4, lag=2, align_spacing=24),
        1: channel_slots(dq_edges, start_count=80, samples_per_slot=4, lag=2, align_spacing=32),
    }
    config = VtieConfig(window=2048, ui=SAMPLE, gap=5 * SAMPLE, split=2 * SAMPLE, edges=4, skew_limit=100,
                        tie_limit=100, enable=[True, True, False, False])
    outcome = run(config, slots)
    expect("merged", outcome["merged"], [
        (0, 1, 100 * SAMPLE),
        (0, 0, 104 * SAMPLE),
        (1, 1, 104 * SAMPLE - 3),
        (0, 1, 105 * SAMPLE),
        (1, 0, 105 * SAMPLE + 10),
        (0, 0, 106 * SAMPLE + 7),
        (0, 1, 107 * SAMPLE),
        (1, 1, 107 * SAMPLE + 5),
        (0, 0, 108 * SAMPLE),
    ])
    expect("values", [edge.value for edge in outcome["edges"]], [0, 0, -3, 0, 10, 7, 0, 5, 0])
    expect("last beat in burst", [edge.in_burst for edge in outcome["edges"][6:]], [True, True, False])
    expect("summary", outcome["summaries"],
           [104 * SAMPLE | 4 << 56 | 1 << 64 | 3 << 72 | 10 << 80 | 7 << 104])
    expect("time errors", outcome["counters"]["time_err_0"], 0)
    expect("CRC errors", outcome["counters"]["crc_err_lane1_1"], 0)
    expect("IRQ status", outcome["irq_status"], 0)

    # disabled strobe channel
    config.enable = [False, True, False, False]
    outcome = run(config, slots)
    expect("DQ only", outcome["merged"], [(1, 1, 104 * SAMPLE - 3), (1, 0, 105 * SAMPLE + 10), (1, 1, 107 * SAMPLE + 5)])


CASES = [case_register_writes, case_end_to_end]
