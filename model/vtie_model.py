"""Vestry-TIE reference model."""

from .channel import ChannelModel, Record
from .config import CHANNELS, VtieConfig
from .lane import FrontEnd, channel_slots, crc8, flip_bit
from .timebase import saturate_counter
from .top import BurstTable, EdgeResult, TopModel, pack, result_word, summary_word

__all__ = [
    "BurstTable", "ChannelModel", "EdgeResult", "FrontEnd", "Record", "TopModel", "VtieConfig",
    "channel_slots", "crc8", "flip_bit", "pack", "result_word", "run", "summary_word",
]

SLOT_KINDS = ("edge", "idle", "align")


def _is_slot_list(entries):
    return any(isinstance(entry[0], str) and entry[0] in SLOT_KINDS for entry in entries)


def run(config, slots_per_channel, pairing=None, start_align=True):
    """Whole block from per-channel slot lists (or lane pair lists) to results.

    slots_per_channel is a list or a dict by channel. A slot list is encoded
    by a fresh FrontEnd, a list of lane pairs is taken as it is.
    """
    if isinstance(slots_per_channel, dict):
        slots_per_channel = [slots_per_channel.get(channel, []) for channel in range(CHANNELS)]

    # receive each channel
    channels = []
    records = []
    for channel in range(CHANNELS):
        entries = list(slots_per_channel[channel]) if channel < len(slots_per_channel) else []
        model = ChannelModel(config.offset[channel], config.guard[channel],
                             config.max_step[channel], config.enable[channel])
        if _is_slot_list(entries):
            entries = FrontEnd().encode(entries, start_align)
        records.append(model.receive(entries))
        channels.append(model)

    # merge and measure
    top = TopModel(config)
    merged = top.merge(records)
    outcome = top.measure(merged, pairing)

    counters = dict(outcome["counters"])
    for channel, model in enumerate(channels):
        counters[f"crc_err_lane0_{channel}"] = saturate_counter(model.crc_errors[0])
        counters[f"crc_err_lane1_{channel}"] = saturate_counter(model.crc_errors[1])
        counters[f"time_err_{channel}"] = saturate_counter(model.time_errors)
        counters[f"queue_drop_{channel}"] = 0
        counters[f"late_drop_{channel}"] = saturate_counter(top.late_drops[channel])
    channel_error = any(model.crc_errors[0] or model.crc_errors[1] or model.time_errors
                        for model in channels)

    irq_status = int(outcome["trigger_count"] > 0)
    irq_status |= int(top.table.table_full) << 1
    irq_status |= int(channel_error) << 4

    outcome.update(
        records=records,
        merged=merged,
        channels=channels,
        top=top,
        counters=counters,
        irq_status=irq_status,
        unordered=top.unordered,
    )
    return outcome
