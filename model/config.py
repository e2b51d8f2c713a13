# ============================================================================
# config.py  Configuration registers and their change schedule
# ============================================================================

from bisect import bisect_right
from dataclasses import dataclass, fields, replace

# Register widths
FIELD_BITS = {
    "sample_shift":  3,
    "epoch_cycles":  32,
    "decay_shift":   5,
    "read_weight":   8,
    "write_weight":  8,
    "total_ways":    9,
    "pages_per_way": 24,
}


@dataclass(frozen=True)
class Config:
    """Values of the cfg_ registers, with their reset defaults.

    Each value is cut to its register width, as a register write ignores
    unused bits.
    """

    sample_shift:  int = 0
    epoch_cycles:  int = 100000
    decay_shift:   int = 1
    read_weight:   int = 1
    write_weight:  int = 1
    total_ways:    int = 128
    pages_per_way: int = 4096

    def __post_init__(self):
        for field in fields(self):
            value = getattr(self, field.name)
            object.__setattr__(self, field.name, value & ((1 << FIELD_BITS[field.name]) - 1))


class ConfigSchedule:
    """Configuration as a function of the edge, changed at given edges."""

    def __init__(self, config):
        self.edges = [0]
        self.configs = [config]

    def change(self, edge, **values):
        """Make values take effect from edge on (edges in rising order)."""
        if edge < self.edges[-1]:
            raise ValueError("configuration changes must come in edge order")
        config = replace(self.configs[-1], **values)
        if edge == self.edges[-1]:
            self.configs[-1] = config
        else:
            self.edges.append(edge)
            self.configs.append(config)

    def at(self, edge):
        return self.configs[max(bisect_right(self.edges, edge) - 1, 0)]

    def next_change(self, edge):
        """First edge after edge at which a change takes effect, else None."""
        index = bisect_right(self.edges, edge)
        return self.edges[index] if index < len(self.edges) else None
