import math
from dataclasses import dataclass

from .host import SAMPLE_RATE
from .sequencer import CLOCK_PERIOD, RING_PERIOD


@dataclass(frozen=True)
class Grade:
    """Clocks and sample rate of a speed grade. The default is the 35 MS/s grade at 892.8 ps."""
    clock_period: float = CLOCK_PERIOD     # ps, clk
    sample_rate: float = SAMPLE_RATE       # Hz
    ring_period: float = RING_PERIOD       # ps, ring_clk of the specification

    @classmethod
    def from_clock_period(cls, clock_period):
        """The grade whose clk runs at 32 times its sample rate."""
        return cls(clock_period=clock_period, sample_rate=1e12 / (32 * clock_period))

    @property
    def frame_period(self):
        return 32 * self.clock_period

    @property
    def ring_cycles(self):
        """clk cycles per ring_clk cycle."""
        return self.ring_period / self.clock_period

    @property
    def dropped_ring_period(self):
        """ring_clk of the dropped-line case: the largest multiple of 10 ps (so an even number of ps,
        as the bench needs) within 0.96 of clk.

        Each frame of that case must hold a ring reset, an ARM and its return through the chain,
        about 31 ring_clk cycles, and 3 clk cycles of armed's synchroniser, within 33 clk cycles.
        That needs ring_clk at 30/31 of clk or faster, and 0.96 keeps a margin."""
        return 10.0 * math.floor(96 * self.clock_period / 1000)
