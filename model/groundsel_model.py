"""Bit-exact reference model of the Groundsel projector slice."""

from dataclasses import dataclass, field

MASK24 = (1 << 24) - 1
MASK32 = (1 << 32) - 1
BRICK_X = 32
BRICK_Y = 32
BRICK_Z = 16
TRANSPOSE_Z = 8
BANKS = 16
BANK_WORDS = 256
FILL_BEATS = 1024

# register offsets
REG_ID = 0x00
REG_CTRL = 0x04
REG_DET_COLS = 0x08
REG_WEIGHT01 = 0x0C
REG_WEIGHT23 = 0x10
REG_KADDR = 0x14
REG_KDATA0 = 0x18
REG_CMD = 0x28
REG_STATUS = 0x2C
REG_STEPS = 0x30
REG_CONFLICTS = 0x34

CMD_APPLY = 1
CMD_KERNEL = 2
CMD_CLEAR = 3
CMD_DRAIN = 4

ID_VALUE = 0x4753_0003
STATUS_SATURATED = 1 << 6

APB_RESET = {
    REG_CTRL: 0,
    REG_DET_COLS: 512,
    REG_WEIGHT01: 0x0400_0400,
    REG_WEIGHT23: 0x0400_0400,
    REG_KADDR: 0,
    REG_KDATA0: 0,
    REG_KDATA0 + 4: 0,
    REG_KDATA0 + 8: 0,
    REG_KDATA0 + 12: 0,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit(value, index):
    return (value >> index) & 1


def bank_of(x, y, w):
    return (
        (bit(x, 2) ^ bit(y, 0) ^ bit(y, 1)) << 3
        | (bit(x, 0) ^ bit(x, 2) ^ bit(y, 0)) << 2
        | (bit(y, 1) ^ bit(w, 0)) << 1
        | (bit(x, 1) ^ bit(y, 2) ^ bit(w, 1))
    )


def addr_of(x, y):
    return ((x >> 1) & 0xF) << 4 | ((y >> 1) & 0xF)


def kernel_coefficient(word, a, b):
    return signed(word >> (12 * (3 * (a + 1) + (b + 1))), 12)


def kernel_word(coefficients):
    """Pack k(a, b) given as three rows (a = -1, 0, 1) of three columns."""
    word = 0
    for a in (-1, 0, 1):
        for b in (-1, 0, 1):
            word |= (coefficients[a + 1][b + 1] & 0xFFF) << (12 * (3 * (a + 1) + (b + 1)))
    return word


def effective_det_cols(value):
    value &= 0x3FF
    return 512 if value == 0 or value > 512 else value


# Descriptor

@dataclass
class Descriptor:
    u0: int = 0
    v0: int = 0
    du: int = 0
    dv: int = 0
    spread_u: int = 0
    spread_v: int = 0
    s0: int = 0
    n: int = 0
    axis: int = 0
    view: int = 0
    last: int = 0
    reserved: int = 0

    def encode(self):
        return (
            (self.u0 & MASK24)
            | (self.v0 & MASK24) << 24
            | (self.du & 0x3FFFF) << 48
            | (self.dv & 0x3FFFF) << 66
            | (self.spread_u & 0xFF) << 84
            | (self.spread_v & 0xFF) << 92
            | (self.s0 & 0x1F) << 100
            | (self.n & 0x3F) << 105
            | (self.axis & 0x3) << 111
            | (self.view & 0xFF) << 113
            | (self.last & 1) << 121
            | (self.reserved & 0x3F) << 122
        )

    @classmethod
    def decode(cls, word):
        return cls(
            u0=word & MASK24,
            v0=(word >> 24) & MASK24,
            du=signed(word >> 48, 18),
            dv=signed(word >> 66, 18),
            spread_u=(word >> 84) & 0xFF,
            spread_v=(word >> 92) & 0xFF,
            s0=(word >> 100) & 0x1F,
            n=(word >> 105) & 0x3F,
            axis=(word >> 111) & 0x3,
            view=(word >> 113) & 0xFF,
            last=(word >> 121) & 1,
            reserved=(word >> 122) & 0x3F,
        )


# Stepping and windows

@dataclass
class Lane:
    corner_u: int
    corner_v: int
    fu: int
    fv: int
    ou: int
    ov: int


@dataclass
class Entry:
    group: int
    a: int
    b: int
    needed: bool
    valid: bool
    x: int
    y: int
    z: int
    bank: int = -1
    addr: int = -1

    @property
    def requested(self):
        return self.needed and self.valid


@dataclass
class GroupStep:
    slice_index: int
    pa: int
    qa: int
    lanes: list
    entries: list
    outside: int = 0


def sub_ray_positions(desc, step):
    base_u = (desc.u0 + step * desc.du) & MASK24
    base_v = (desc.v0 + step * desc.dv) & MASK24
    positions = []
    for k in range(4):
        u = (base_u + ((desc.spread_u << 8) if k & 1 else 0)) & MASK24
        v = (base_v + ((desc.spread_v << 8) if k & 2 else 0)) & MASK24
        positions.append((u, v))
    return positions


def window_to_xyz(axis, d, pu, qv):
    if axis == 0:
        return d, pu, qv
    if axis == 1:
        return pu, d, qv
    return pu, qv, d


def group_step(desc, step, group, mode, zbase):
    axis = 2 if desc.axis == 3 else desc.axis
    d = desc.s0 + step
    positions = sub_ray_positions(desc, step)
    pa = signed(positions[0][0], 24) >> 16
    qa = signed(positions[0][1], 24) >> 16
    lanes = []
    outside = 0
    for u, v in positions:
        corner_u = signed(u, 24) >> 16
        corner_v = signed(v, 24) >> 16
        if corner_u - pa not in (0, 1) or corner_v - qa not in (0, 1):
            outside += 1
        lanes.append(Lane(corner_u, corner_v, (u >> 8) & 0xFF, (v >> 8) & 0xFF,
                          (corner_u - pa) % 2, (corner_v - qa) % 2))
    entries = []
    for a in range(3):
        for b in range(3):
            needed = any(lane.ou <= a <= lane.ou + 1 and lane.ov <= b <= lane.ov + 1 for lane in lanes)
            x, y, z = window_to_xyz(axis, d, pa + a, qa + b)
            if mode == 0:
                valid = 0 <= x < BRICK_X and 0 <= y < BRICK_Y and 0 <= z < BRICK_Z
                w = z >> 2
            else:
                valid = 0 <= x < BRICK_X and 0 <= y < BRICK_Y and zbase <= z < zbase + TRANSPOSE_Z
                w = (z - zbase) >> 1
            entry = Entry(group, a, b, needed, valid, x, y, z)
            if valid:
                entry.bank = bank_of(x, y, w)
                entry.addr = addr_of(x, y)
            entries.append(entry)
    return GroupStep(d, pa, qa, lanes, entries, outside)


# Arbitration

def arbitrate(entries):
    """Return (slot count, slot of every entry or None) for the list of 18."""
    leaders = []
    slot_of = [None] * len(entries)
    rank_of_leader = {}
    for index, entry in enumerate(entries):
        if not entry.requested:
            continue
        key = (entry.bank, entry.addr)
        if key in rank_of_leader:
            slot_of[index] = rank_of_leader[key]
            continue
        rank = sum(1 for bank, _ in leaders if bank == entry.bank)
        leaders.append(key)
        rank_of_leader[key] = rank
        slot_of[index] = rank
    ranks = [slot for slot in slot_of if slot is not None]
    return 1 + (max(ranks) if ranks else 0), slot_of


def corner_weights(lane):
    a = 256 - lane.fu
    b = lane.fu
    c = 256 - lane.fv
    d = lane.fv
    return {(0, 0): a * c, (1, 0): b * c, (0, 1): a * d, (1, 1): b * d}


# Detector blur

def round_saturate(acc, clips=None):
    """Kernel output rounded half up to 24 bits and saturated; clips collects "high" or "low"."""
    value = (acc + (1 << 18)) >> 19
    if value > (1 << 23) - 1:
        if clips is not None:
            clips.add("high")
        return (1 << 23) - 1
    if value < -(1 << 23):
        if clips is not None:
            clips.add("low")
        return -(1 << 23)
    return value


def blur_view(samples, det_cols, kernel, transpose, exact=False, clips=None):
    rows = max(1, -(-len(samples) // det_cols))
    grid = [[0] * det_cols for _ in range(rows)]
    for index, value in enumerate(samples):
        grid[index // det_cols][index % det_cols] = value
    coefficients = {}
    for a in (-1, 0, 1):
        for b in (-1, 0, 1):
            source = (-a, -b) if transpose else (a, b)
            coefficients[(a, b)] = kernel_coefficient(kernel, *source)
    result = []
    for r in range(rows):
        for c in range(det_cols):
            acc = 0
            for (a, b), k in coefficients.items():
                rr = r + a
                cc = c + b
                if 0 <= rr < rows and 0 <= cc < det_cols:
                    acc += k * grid[rr][cc]
            if exact:
                result.append(acc)
            else:
                result.append(round_saturate(acc, clips))
    return result


def output_beat(sample, last):
    return (sample & MASK32) | (last & 1) << 32


# Slice state

@dataclass
class CoreConfig:
    mode: int = 0
    zbase: int = 0
    det_cols: int = 512
    weights: list = field(default_factory=lambda: [1024] * 4)


@dataclass
class StepRecord:
    slots: int
    requested: int
    outside: int


class Groundsel:
    """Functional model of one slice: brick banks, kernel store, registers and both projectors."""

    def __init__(self, lanes=8, exact=False):
        assert lanes in (4, 8)
        self.groups = lanes // 4
        self.exact = exact
        self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
        self.kernels = [0] * 256
        self.registers = dict(APB_RESET)
        self.config = CoreConfig()
        self.steps = 0
        self.conflicts = 0
        self.step_log = []
        self.drain_beats = []
        self.exact_accumulators = {}
        self.correction_views = []
        self.view_open = False
        self.view_kernel = 0
        self.view_descriptors = []
        self.clips = set()

    # APB side

    def apb_write(self, addr, data):
        addr &= 0xFFC
        data &= MASK32
        if addr == REG_CMD:
            self.command(data & 0x7)
        elif addr == REG_STATUS:
            if data & STATUS_SATURATED:
                self.clips.clear()
        elif addr in self.registers:
            self.registers[addr] = data

    def command(self, code):
        if code == CMD_APPLY:
            assert not self.view_open, "APPLY inside a view never completes"
            ctrl = self.registers[REG_CTRL]
            w01 = self.registers[REG_WEIGHT01]
            w23 = self.registers[REG_WEIGHT23]
            self.config = CoreConfig(
                mode=ctrl & 1,
                zbase=8 if ctrl & 2 else 0,
                det_cols=effective_det_cols(self.registers[REG_DET_COLS]),
                weights=[w01 & 0xFFF, (w01 >> 16) & 0xFFF, w23 & 0xFFF, (w23 >> 16) & 0xFFF],
            )
        elif code == CMD_KERNEL:
            word = 0
            for index in range(4):
                word |= self.registers[REG_KDATA0 + 4 * index] << (32 * index)
            self.kernels[self.registers[REG_KADDR] & 0xFF] = word
        elif code == CMD_CLEAR:
            assert not self.view_open
            self.banks = [[0] * BANK_WORDS for _ in range(BANKS)]
            self.exact_accumulators = {}
        elif code == CMD_DRAIN:
            assert not self.view_open
            self.drain_beats.extend(self.drain())

    # Brick port

    def fill(self, beats):
        assert len(beats) == FILL_BEATS
        for index, beat in enumerate(beats):
            x = index & 0x1F
            y = index >> 5
            for w in range(4):
                self.banks[bank_of(x, y, w)][addr_of(x, y)] = (beat >> (64 * w)) & ((1 << 64) - 1)

    def drain(self):
        beats = []
        for index in range(FILL_BEATS):
            x = index & 0x1F
            y = index >> 5
            beat = 0
            for w in range(4):
                beat |= self.banks[bank_of(x, y, w)][addr_of(x, y)] << (64 * w)
            beats.append(beat)
        return beats

    def voxel(self, x, y, z):
        word = self.banks[bank_of(x, y, z >> 2)][addr_of(x, y)]
        return (word >> (16 * (z & 3))) & 0xFFFF

    def accumulator(self, x, y, zp):
        if self.exact:
            return self.exact_accumulators.get((x, y, zp), 0)
        word = self.banks[bank_of(x, y, zp >> 1)][addr_of(x, y)]
        return (word >> (32 * (zp & 1))) & MASK32

    def accumulate(self, x, y, zp, delta):
        if self.exact:
            self.exact_accumulators[(x, y, zp)] = self.exact_accumulators.get((x, y, zp), 0) + delta
            return
        bank = bank_of(x, y, zp >> 1)
        addr = addr_of(x, y)
        shift = 32 * (zp & 1)
        word = self.banks[bank][addr]
        value = (((word >> shift) & MASK32) + delta) & MASK32
        self.banks[bank][addr] = word & ~(MASK32 << shift) | value << shift

    # Pair stepping

    def run_pair(self, descs, values):
        """Step one pair; descs has one or two entries, values the transpose channel values."""
        mode = self.config.mode
        zbase = self.config.zbase
        weights = self.config.weights
        length = max([desc.n for desc in descs] + [1])
        integrals = [[0] * 4 for _ in descs]
        if mode == 1:
            if self.exact:
                lane_gain = [[value * weights[k] for k in range(4)] for value in values]
            else:
                lane_gain = [[signed((value * weights[k]) >> 12, 24) for k in range(4)] for value in values]
        for step in range(length):
            entries = []
            group_steps = []
            for group, desc in enumerate(descs):
                state = group_step(desc, step, group, mode, zbase)
                if step >= desc.n:
                    for entry in state.entries:
                        entry.needed = False
                    state.outside = 0
                group_steps.append(state)
                entries.extend(state.entries)
            slots, _ = arbitrate(entries)
            self.steps = (self.steps + 1) & MASK32
            self.conflicts = (self.conflicts + slots - 1) & MASK32
            self.step_log.append(StepRecord(slots, sum(1 for e in entries if e.requested),
                                            sum(state.outside for state in group_steps)))

            for group, desc in enumerate(descs):
                if step >= desc.n:
                    continue
                state = group_steps[group]
                window = {(e.a, e.b): e for e in state.entries}
                if mode == 0:
                    for k, lane in enumerate(state.lanes):
                        weight = corner_weights(lane)
                        total = 0
                        for (a, b), w in weight.items():
                            entry = window[(lane.ou + a, lane.ov + b)]
                            if entry.requested:
                                total += self.voxel(entry.x, entry.y, entry.z) * w
                        if self.exact:
                            integrals[group][k] += total * weights[k]
                        else:
                            part = ((total >> 8) * weights[k]) >> 12
                            integrals[group][k] = (integrals[group][k] + part) & MASK32
                else:
                    sums = {}
                    for k, lane in enumerate(state.lanes):
                        for (a, b), w in corner_weights(lane).items():
                            if self.exact:
                                contribution = lane_gain[group][k] * w
                            else:
                                contribution = ((lane_gain[group][k] * w) >> 8) & MASK32
                            key = (lane.ou + a, lane.ov + b)
                            sums[key] = sums.get(key, 0) + contribution
                    for key, total in sums.items():
                        entry = window[key]
                        if entry.requested:
                            delta = total if self.exact else total & MASK32
                            self.accumulate(entry.x, entry.y, entry.z - zbase, delta)

        if mode == 0:
            if self.exact:
                return [sum(lanes) for lanes in integrals]
            return [sum(lanes) & MASK32 for lanes in integrals]
        return []

    def run_view(self, descs, kernel, corrections=None):
        """Project one complete view; returns forward output beats."""
        det_cols = self.config.det_cols
        mode = self.config.mode
        channel = []
        if mode == 1:
            blurred = blur_view(corrections, det_cols, kernel, transpose=True, exact=self.exact, clips=self.clips)
        index = 0
        while index < len(descs):
            pair = descs[index:index + 1] if descs[index].last or self.groups == 1 else descs[index:index + 2]
            if mode == 0:
                channel.extend(self.run_pair(pair, None))
            else:
                values = [blurred[j] if j < len(blurred) else 0 for j in range(index, index + len(pair))]
                self.run_pair(pair, values)
            index += len(pair)
        if mode == 1:
            return []
        samples = blur_view(channel, det_cols, kernel, transpose=False, exact=self.exact, clips=self.clips)
        if self.exact:
            return samples
        return [output_beat(sample, index == len(samples) - 1) for index, sample in enumerate(samples)]

    # Descriptor and correction streams

    def push_corrections(self, beats):
        """Queue correction beats, or (value, last) pairs in exact mode."""
        current = self.correction_views[-1] if self.correction_views and not self.correction_views[-1][1] else None
        for beat in beats:
            if isinstance(beat, tuple):
                value, last = beat
            else:
                value, last = signed(beat, 32), (beat >> 32) & 1
            if current is None:
                current = [[], False]
                self.correction_views.append(current)
            current[0].append(value)
            if last:
                current[1] = True
                current = None

    def push_descriptors(self, words):
        outputs = []
        for word in words:
            desc = word if isinstance(word, Descriptor) else Descriptor.decode(word)
            if not self.view_open:
                self.view_open = True
                self.view_kernel = self.kernels[desc.view]
                self.view_descriptors = []
            self.view_descriptors.append(desc)
            if desc.last:
                corrections = None
                if self.config.mode == 1:
                    corrections = self.correction_views.pop(0)[0]
                outputs.extend(self.run_view(self.view_descriptors, self.view_kernel, corrections))
                self.view_open = False
        return outputs

    # Registers seen from APB

    def read_register(self, addr):
        addr &= 0xFFC
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_STEPS:
            return self.steps
        if addr == REG_CONFLICTS:
            return self.conflicts
        if addr == REG_STATUS:
            return (1 << 3) | (self.config.mode << 4) | (STATUS_SATURATED if self.clips else 0)
        if addr == REG_CMD:
            return 0
        return self.registers.get(addr, 0)


# Cases

def play_case(model, case):
    """Run one case dictionary on the model and return (output beats, drain beats)."""
    model.drain_beats = []
    for addr, data in case.get("apb_pre", []):
        model.apb_write(addr, data)
    # The testbench clears SATURATED before each case's traffic
    model.apb_write(REG_STATUS, STATUS_SATURATED)
    if case.get("fill"):
        model.fill(case["fill"])
    model.push_corrections(case.get("corr", []))
    descs = [desc.encode() if isinstance(desc, Descriptor) else desc for desc in case.get("desc", [])]
    mid = case.get("mid_index", 0)
    outputs = []
    if case.get("apb_mid"):
        outputs.extend(model.push_descriptors(descs[:mid]))
        for addr, data in case["apb_mid"]:
            model.apb_write(addr, data)
        outputs.extend(model.push_descriptors(descs[mid:]))
    else:
        outputs.extend(model.push_descriptors(descs))
    assert not model.view_open, "a case must end with a descriptor marked last"
    for addr, data in case.get("apb_post", []):
        model.apb_write(addr, data)
    return outputs, list(model.drain_beats)


# Self-checks

def random_descriptor(rng, view, last):
    axis = int(rng.integers(0, 4))
    span_u = BRICK_Z if axis == 2 else BRICK_Y
    return Descriptor(
        u0=int(rng.integers(-4 << 16, 36 << 16)) & MASK24,
        v0=int(rng.integers(-4 << 16, 20 << 16)) & MASK24,
        du=int(rng.integers(-(3 << 15), 3 << 15)),
        dv=int(rng.integers(-(3 << 15), 3 << 15)),
        spread_u=int(rng.integers(0, 256)),
        spread_v=int(rng.integers(0, 256)),
        s0=int(rng.integers(0, span_u)),
        n=int(rng.integers(0, 40)),
        axis=axis,
        view=view,
        last=last,
    )


def random_views(rng, views):
    descs = []
    for view in range(views):
        count = int(rng.integers(1, 12))
        for index in range(count):
            descs.append(random_descriptor(rng, view, int(index == count - 1)))
    return descs


def load_config(model, mode, zbase, det_cols, weights, kernels):
    model.apb_write(REG_CTRL, mode | (2 if zbase else 0))
    model.apb_write(REG_DET_COLS, det_cols)
    model.apb_write(REG_WEIGHT01, weights[0] | weights[1] << 16)
    model.apb_write(REG_WEIGHT23, weights[2] | weights[3] << 16)
    for view, word in enumerate(kernels):
        model.apb_write(REG_KADDR, view)
        for index in range(4):
            model.apb_write(REG_KDATA0 + 4 * index, (word >> (32 * index)) & MASK32)
        model.apb_write(REG_CMD, CMD_KERNEL)
    model.apb_write(REG_CMD, CMD_APPLY)


def dense_channel_values(volume, descs, weights):
    """Channel values straight from the sub-ray formulas, without windows or banks."""
    values = []
    for desc in descs:
        axis = 2 if desc.axis == 3 else desc.axis
        total = 0
        for step in range(desc.n):
            for k, (u, v) in enumerate(sub_ray_positions(desc, step)):
                pu = signed(u, 24) >> 16
                qv = signed(v, 24) >> 16
                fu = (u >> 8) & 0xFF
                fv = (v >> 8) & 0xFF
                s = 0
                for a, b, w in ((0, 0, (256 - fu) * (256 - fv)), (1, 0, fu * (256 - fv)),
                                (0, 1, (256 - fu) * fv), (1, 1, fu * fv)):
                    x, y, z = window_to_xyz(axis, desc.s0 + step, pu + a, qv + b)
                    if 0 <= x < BRICK_X and 0 <= y < BRICK_Y and 0 <= z < BRICK_Z:
                        s += int(volume[x, y, z]) * w
                total += ((s >> 8) * weights[k]) >> 12
        values.append(total & MASK32)
    return values


def dense_accumulators(descs, values, weights, zbase):
    """Transpose accumulators straight from the sub-ray formulas, without windows or banks."""
    accumulators = {}
    for desc, value in zip(descs, values):
        axis = 2 if desc.axis == 3 else desc.axis
        for step in range(desc.n):
            for k, (u, v) in enumerate(sub_ray_positions(desc, step)):
                gain = signed((value * weights[k]) >> 12, 24)
                pu = signed(u, 24) >> 16
                qv = signed(v, 24) >> 16
                fu = (u >> 8) & 0xFF
                fv = (v >> 8) & 0xFF
                for a, b, w in ((0, 0, (256 - fu) * (256 - fv)), (1, 0, fu * (256 - fv)),
                                (0, 1, (256 - fu) * fv), (1, 1, fu * fv)):
                    x, y, z = window_to_xyz(axis, desc.s0 + step, pu + a, qv + b)
                    if 0 <= x < BRICK_X and 0 <= y < BRICK_Y and zbase <= z < zbase + TRANSPOSE_Z:
                        key = (x, y, z - zbase)
                        accumulators[key] = (accumulators.get(key, 0) + ((gain * w) >> 8)) & MASK32
    return accumulators


def dense_blur(samples, det_cols, kernel, transpose):
    import numpy as np

    rows = max(1, -(-len(samples) // det_cols))
    grid = np.zeros((rows + 2, det_cols + 2), dtype=object)
    for index, value in enumerate(samples):
        grid[1 + index // det_cols, 1 + index % det_cols] = value
    taps = np.array([[kernel_coefficient(kernel, a, b) for b in (-1, 0, 1)] for a in (-1, 0, 1)], dtype=object)
    if transpose:
        taps = taps[::-1, ::-1]
    result = []
    for r in range(rows):
        for c in range(det_cols):
            acc = int((grid[r:r + 3, c:c + 3] * taps).sum())
            result.append(max(-(1 << 23), min((1 << 23) - 1, (acc + (1 << 18)) >> 19)))
    return result


def check_dense_transpose(rng):
    weights = [int(w) for w in rng.integers(0, 4096, size=4)]
    descs = random_views(rng, 1)
    values = [int(t) for t in rng.integers(-(1 << 23), 1 << 23, size=len(descs))]
    zbase = int(rng.integers(0, 2)) * 8
    model = Groundsel()
    load_config(model, 1, zbase, 512, weights, [0])
    model.command(CMD_CLEAR)
    index = 0
    while index < len(descs):
        pair = descs[index:index + 1] if descs[index].last else descs[index:index + 2]
        model.run_pair(pair, values[index:index + len(pair)])
        index += len(pair)
    expected = dense_accumulators(descs, values, weights, zbase)
    for x in range(BRICK_X):
        for y in range(BRICK_Y):
            for zp in range(TRANSPOSE_Z):
                if model.accumulator(x, y, zp) != expected.get((x, y, zp), 0):
                    return False
    return True


def check_dense_blur(rng):
    det_cols = int(rng.integers(1, 9))
    kernel = kernel_word(rng.integers(-2048, 2048, size=(3, 3)).tolist())
    samples = [int(s) for s in rng.integers(-(1 << 31), 1 << 31, size=int(rng.integers(1, 30)))]
    return all(blur_view(samples, det_cols, kernel, transpose) == dense_blur(samples, det_cols, kernel, transpose)
               for transpose in (False, True))


def volume_beats(volume):
    beats = []
    for index in range(FILL_BEATS):
        x = index & 0x1F
        y = index >> 5
        beat = 0
        for z in range(BRICK_Z):
            beat |= int(volume[x, y, z]) << (16 * z)
        beats.append(beat)
    return beats


def check_dense(rng):
    volume = rng.integers(0, 1 << 16, size=(BRICK_X, BRICK_Y, BRICK_Z))
    weights = [int(w) for w in rng.integers(0, 4096, size=4)]
    descs = random_views(rng, 1)
    model = Groundsel()
    model.fill(volume_beats(volume))
    load_config(model, 0, 0, 512, weights, [kernel_word([[0, 0, 0], [0, 1 << 11, 0], [0, 0, 0]])])
    channel = []
    index = 0
    while index < len(descs):
        pair = descs[index:index + 1] if descs[index].last else descs[index:index + 2]
        channel.extend(model.run_pair(pair, None))
        index += len(pair)
    return channel == dense_channel_values(volume, descs, weights)


def check_adjoint(rng):
    volume = rng.integers(0, 1 << 16, size=(BRICK_X, BRICK_Y, BRICK_Z))
    weights = [int(w) for w in rng.integers(0, 4096, size=4)]
    kernels = [kernel_word(rng.integers(-2048, 2048, size=(3, 3)).tolist()) for _ in range(2)]
    det_cols = int(rng.integers(1, 8))
    descs = random_views(rng, 2)

    forward = Groundsel(exact=True)
    forward.fill(volume_beats(volume))
    load_config(forward, 0, 0, det_cols, weights, kernels)
    projection = forward.push_descriptors(descs)

    corrections = []
    offset = 0
    for view in range(2):
        count = sum(1 for desc in descs if desc.view == view)
        length = -(-count // det_cols) * det_cols
        for index in range(length):
            corrections.append((int(rng.integers(-(1 << 40), 1 << 40)), int(index == length - 1)))
        offset += length
    assert offset == len(projection)
    left = sum(p * c for p, (c, _) in zip(projection, corrections))

    right = 0
    for zbase in (0, 8):
        transpose = Groundsel(exact=True)
        load_config(transpose, 1, zbase, det_cols, weights, kernels)
        transpose.push_corrections(corrections)
        transpose.push_descriptors(descs)
        for (x, y, zp), value in transpose.exact_accumulators.items():
            right += int(volume[x, y, zbase + zp]) * value
    return left == right, left != 0


def self_check(trials=40, seed=1):
    import numpy as np

    rng = np.random.default_rng(seed)
    failures = 0
    nonzero = 0
    for trial in range(trials):
        if not check_dense(rng):
            print(f"dense forward mismatch in trial {trial}")
            failures += 1
        if not check_dense_transpose(rng):
            print(f"dense transpose mismatch in trial {trial}")
            failures += 1
        if not check_dense_blur(rng):
            print(f"blur mismatch in trial {trial}")
            failures += 1
        equal, informative = check_adjoint(rng)
        nonzero += informative
        if not equal:
            print(f"adjoint identity fails in trial {trial}")
            failures += 1
    print(f"self-check: {trials} trials, {failures} failures, {nonzero} with a nonzero inner product")
    return failures == 0 and nonzero > trials // 2


if __name__ == "__main__":
    import sys

    sys.exit(0 if self_check() else 1)
