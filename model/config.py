"""Configuration registers."""

from dataclasses import dataclass, field

CHANNELS = 4

ID_VALUE = 0x56544945

# register byte addresses
ID = 0x000
CTRL = 0x004
COMMAND = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
WINDOW = 0x018
UI = 0x01C
SKEW_LIMIT = 0x020
TIE_LIMIT = 0x024
GAP = 0x028
SPLIT = 0x02C
EDGES = 0x030
READ_COUNT = 0x034
CHANNEL_CONFIG = 0x040
CHANNEL_COUNTERS = 0x100
LATE_DROP = 0x140
RESULT_DROP = 0x150
SUMMARY_DROP = 0x154
VIOLATIONS = 0x158
TRIGGERS = 0x15C
TABLE_WINDOW = 0x1000


def offset_lo(channel):
    return CHANNEL_CONFIG + 0x10 * channel


def offset_hi(channel):
    return CHANNEL_CONFIG + 0x10 * channel + 0x4


def guard_register(channel):
    return CHANNEL_CONFIG + 0x10 * channel + 0x8


def max_step_register(channel):
    return CHANNEL_CONFIG + 0x10 * channel + 0xC


def table_word(entry, word):
    return TABLE_WINDOW + 16 * entry + 4 * word


@dataclass
class VtieConfig:
    """Register fields; every default is the register's reset value."""

    window: int = 0
    ui: int = 0
    skew_limit: int = 0
    tie_limit: int = 0
    gap: int = 0
    split: int = 0
    edges: int = 16
    strobe_channel: int = 0
    trigger_enable: int = 0
    result_mode: int = 0
    offset: list = field(default_factory=lambda: [0] * CHANNELS)
    guard: list = field(default_factory=lambda: [0] * CHANNELS)
    max_step: list = field(default_factory=lambda: [1024] * CHANNELS)
    enable: list = field(default_factory=lambda: [False] * CHANNELS)

    def __post_init__(self):
        if isinstance(self.enable, int):
            self.enable = [bool(self.enable >> channel & 1) for channel in range(CHANNELS)]
        self.enable = [bool(value) for value in self.enable]
        self.offset = [value & ((1 << 56) - 1) for value in self.offset]
        self._check("window", self.window, 32)
        self._check("ui", self.ui, 32)
        self._check("skew_limit", self.skew_limit, 31)
        self._check("tie_limit", self.tie_limit, 31)
        self._check("gap", self.gap, 32)
        self._check("split", self.split, 32)
        self._check("edges", self.edges, 8)
        self._check("strobe_channel", self.strobe_channel, 2)
        self._check("trigger_enable", self.trigger_enable, 2)
        self._check("result_mode", self.result_mode, 1)
        for name in ("offset", "guard", "max_step", "enable"):
            if len(getattr(self, name)) != CHANNELS:
                raise ValueError(f"{name} needs one value per channel")
        for channel in range(CHANNELS):
            self._check("guard", self.guard[channel], 20)
            self._check("max_step", self.max_step[channel], 24)

    @staticmethod
    def _check(name, value, bits):
        if not 0 <= value < (1 << bits):
            raise ValueError(f"{name} = {value} does not fit in {bits} bits")

    @property
    def burst_edges(self):
        """Data strobe edges per burst; EDGES = 0 stands for 256."""
        return self.edges or 256

    def ctrl(self):
        value = sum(int(enabled) << channel for channel, enabled in enumerate(self.enable))
        value |= self.strobe_channel << 4
        value |= self.trigger_enable << 8
        value |= self.result_mode << 12
        return value

    def register_writes(self):
        """(address, data) writes that program this configuration, CTRL last."""
        writes = [
            (WINDOW, self.window),
            (UI, self.ui),
            (SKEW_LIMIT, self.skew_limit),
            (TIE_LIMIT, self.tie_limit),
            (GAP, self.gap),
            (SPLIT, self.split),
            (EDGES, self.edges),
        ]
        for channel in range(CHANNELS):
            writes.append((offset_lo(channel), self.offset[channel] & 0xFFFFFFFF))
            writes.append((offset_hi(channel), self.offset[channel] >> 32))
            writes.append((guard_register(channel), self.guard[channel]))
            writes.append((max_step_register(channel), self.max_step[channel]))
        writes.append((CTRL, self.ctrl()))
        return writes
