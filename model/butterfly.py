"""Cycle-accurate model of the crossbar at its nclk ports and registers."""

from dataclasses import dataclass, field

from fp32 import add_pair

LANES = 16
STAGES = 4
CONTEXTS = 4

REDUCE_LATENCY = 19
MCAST_LATENCY = 7

# Cycle, counted from the input cycle, in which stage s reads its mode
REDUCE_STAGE_CYCLE = [2 + 4 * stage for stage in range(STAGES)]
MCAST_STAGE_CYCLE = [2 + stage for stage in range(STAGES)]

# Register map
CTX_ADDRESS = 0x000
NEXT_ADDRESS = 0x001
STATUS_ADDRESS = 0x002
MODE_BASE = 0x100

CTX_MASK = 0x3
NEXT_MASK = 0xFF
STATUS_MASK = 0x3FFFF
MODE_MASK = 0xFFF

NEXT_RESET = 0xE4
MARKER_ERROR_BIT = 16
LAYER_CHANGED_BIT = 17

# Half-switch modes
REDUCE_KEEP = 0
REDUCE_TAKE = 1
REDUCE_ADD = 2
MCAST_KEEP = 0
MCAST_COPY = 1


@dataclass(frozen=True)
class Flit:
    valid: bool = False
    last: bool = False
    data: int = 0


IDLE = Flit()


@dataclass
class Wave:
    """The flits of one input cycle, which move through the stages together."""

    context: int
    flits: list = field(default_factory=list)


def partner_of(lane, stage):
    return lane ^ (1 << stage)


def mode_address(lane, context):
    return MODE_BASE + 4 * lane + context


def reduce_mode(mode, stage):
    return (mode >> (2 * stage)) & 0x3


def mcast_mode(mode, stage):
    return (mode >> (8 + stage)) & 0x1


def next_entry(next_table, context):
    return (next_table >> (2 * context)) & 0x3


class Crossbar:

    def __init__(self):
        self.reset()

    def reset(self):
        """A reset of nclk between two steps: registers to reset values, flits dropped.

        The next step is the first cycle in which the ports accept flits.
        """
        self.ctx = 0
        self.next_table = NEXT_RESET
        self.status = 0
        self.modes = [[0] * CONTEXTS for _ in range(LANES)]

        # CTX reaches the east edge through one register
        self.mcast_ctx = 0

        self.cycle = 0
        self.reduce_waves = {}
        self.mcast_waves = {}
        self.reduce_held = [None] * LANES
        self.mcast_held = [None] * LANES
        self.pending_writes = []

    # Registers

    @staticmethod
    def is_mapped(address):
        if address in (CTX_ADDRESS, NEXT_ADDRESS, STATUS_ADDRESS):
            return True
        return MODE_BASE <= address < MODE_BASE + LANES * CONTEXTS

    def read(self, address):
        if address == CTX_ADDRESS:
            return self.ctx
        if address == NEXT_ADDRESS:
            return self.next_table
        if address == STATUS_ADDRESS:
            return self.status
        if self.is_mapped(address):
            lane, context = divmod(address - MODE_BASE, CONTEXTS)
            return self.modes[lane][context]
        raise ValueError(f"unmapped address 0x{address:03X}")

    def write(self, address, data):
        """Queue a write that lands in the cycle of the next step.

        MODE holds the new value in that cycle. CTX, NEXT and STATUS change at
        its end, so a marker in that cycle still sees the old NEXT, and the
        written CTX replaces the marker's choice and leaves the layer-changed
        bit alone.
        """
        if not self.is_mapped(address):
            raise ValueError(f"unmapped address 0x{address:03X}")
        self.pending_writes.append((address, data))

    # One nclk cycle

    def step(self, reduce_inputs, mcast_inputs):
        """Drive one cycle of inputs and return the outputs on the pins in that cycle.

        Both arguments and both results are lists of 16 Flit, lane 0 first. An
        output is None while its data and last are undefined, that is before
        the lane's first delivered flit.
        """
        cycle = self.cycle
        writes = self.pending_writes
        self.pending_writes = []

        # MODE writes apply from the cycle in which they land
        for address, data in writes:
            if address >= MODE_BASE:
                lane, context = divmod(address - MODE_BASE, CONTEXTS)
                self.modes[lane][context] = data & MODE_MASK

        # Inputs enter with their contexts
        self.reduce_waves[cycle] = Wave(self.ctx, list(reduce_inputs))
        self.mcast_waves[cycle] = Wave(self.mcast_ctx, list(mcast_inputs))

        # Stages
        events = 0
        for stage in range(STAGES):
            wave = self.reduce_waves.get(cycle - REDUCE_STAGE_CYCLE[stage])
            if wave is not None:
                events |= self.reduce_stage(wave, stage)
            wave = self.mcast_waves.get(cycle - MCAST_STAGE_CYCLE[stage])
            if wave is not None:
                self.mcast_stage(wave, stage)

        # Outputs
        reduce_outputs = self.deliver(self.reduce_waves.pop(cycle - REDUCE_LATENCY, None), self.reduce_held)
        mcast_outputs = self.deliver(self.mcast_waves.pop(cycle - MCAST_LATENCY, None), self.mcast_held)

        # Layer marker and marker error
        valid_lanes = [flit for flit in reduce_inputs if flit.valid]
        last_count = sum(1 for flit in valid_lanes if flit.last)
        marker = bool(valid_lanes) and last_count == len(valid_lanes)
        if 0 < last_count < len(valid_lanes):
            events |= 1 << MARKER_ERROR_BIT
        next_ctx = next_entry(self.next_table, self.ctx) if marker else self.ctx

        # CTX, NEXT and STATUS writes take effect in the next cycle
        cleared = 0
        ctx_written = False
        next_table = self.next_table
        for address, data in writes:
            if address == CTX_ADDRESS:
                next_ctx = data & CTX_MASK
                ctx_written = True
            elif address == NEXT_ADDRESS:
                next_table = data & NEXT_MASK
            elif address == STATUS_ADDRESS:
                cleared |= data & STATUS_MASK

        # Only a marker that acts reports a layer change
        if marker and not ctx_written:
            events |= 1 << LAYER_CHANGED_BIT

        self.status = (self.status & ~cleared) | events
        self.next_table = next_table
        self.mcast_ctx = self.ctx
        self.ctx = next_ctx
        self.cycle += 1
        return reduce_outputs, mcast_outputs

    def reduce_stage(self, wave, stage):
        flits = wave.flits
        results = []
        missing = 0
        for lane in range(LANES):
            own = flits[lane]
            partner = flits[partner_of(lane, stage)]
            mode = reduce_mode(self.modes[lane][wave.context], stage)
            if mode == REDUCE_TAKE:
                results.append(partner)
            elif mode == REDUCE_ADD and own.valid and partner.valid:
                results.append(Flit(True, own.last, add_pair(own.data, partner.data)))
            elif mode == REDUCE_ADD and own.valid:
                results.append(own)
                missing |= 1 << lane
            else:
                results.append(own)
        wave.flits = results
        return missing

    def mcast_stage(self, wave, stage):
        flits = wave.flits
        results = []
        for lane in range(LANES):
            mode = mcast_mode(self.modes[lane][wave.context], stage)
            if mode == MCAST_COPY:
                results.append(flits[partner_of(lane, stage)])
            else:
                results.append(flits[lane])
        wave.flits = results

    @staticmethod
    def deliver(wave, held):
        outputs = []
        for lane in range(LANES):
            flit = wave.flits[lane] if wave is not None else IDLE
            if flit.valid:
                held[lane] = flit
                outputs.append(flit)
            elif held[lane] is None:
                outputs.append(None)
            else:
                outputs.append(Flit(False, held[lane].last, held[lane].data))
        return outputs
