import math
from dataclasses import dataclass, field

SATURATED = 0xFFFF
BEATS = 512
RECEIVERS = 6
TRANSMITS = 4
GROUPS = 6
GATHERS_PER_TILE = GROUPS * TRANSMITS
VOXELS_PER_TILE = 64


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed32(value):
    value &= 0xFFFFFFFF
    return value - 0x100000000 if value & 0x80000000 else value


# configuration

REGISTERS = {
    "probe_origin": (0x040, 0x044, 0x048),
    "pitch_col": (0x04C, 0x050, 0x054),
    "pitch_row": (0x058, 0x05C, 0x060),
    "volume_origin": (0x080, 0x084, 0x088),
    "voxel_step": (0x08C, 0x090, 0x094),
}
TX_ELEMENTS = 0x064
VELOCITY_RATIO = 0x068
WEDGE_SLOWNESS = 0x06C
STEEL_SLOWNESS = 0x070
TILE_COUNT = 0x098
WINDOW_START = 0x09C
OOW_COUNT = 0x014
GATHER_ERRORS = 0x018


@dataclass
class Config:
    probe_origin: tuple = (0, 0, 0)
    pitch_col: tuple = (0, 0, 0)
    pitch_row: tuple = (0, 0, 0)
    tx_element: tuple = (0, 0, 0, 0)
    velocity_ratio: int = 0
    wedge_slowness: int = 0
    steel_slowness: int = 0
    volume_origin: tuple = (0, 0, 0)
    voxel_step: tuple = (0, 0, 0)
    tiles: tuple = (1, 1, 1)
    window_start: int = 0

    def register_writes(self):
        writes = []
        for name, addresses in REGISTERS.items():
            for address, value in zip(addresses, getattr(self, name)):
                writes.append((address, value & 0xFFFF))
        tx = 0
        for t, element in enumerate(self.tx_element):
            tx |= (element & 0x3F) << (8 * t)
        writes.append((TX_ELEMENTS, tx))
        writes.append((VELOCITY_RATIO, self.velocity_ratio & 0xFFFF))
        writes.append((WEDGE_SLOWNESS, self.wedge_slowness & 0xFFFF))
        writes.append((STEEL_SLOWNESS, self.steel_slowness & 0xFFFF))
        count = 0
        for axis, tiles in enumerate(self.tiles):
            count |= ((tiles - 1) & 0xFF) << (8 * axis)
        writes.append((TILE_COUNT, count))
        writes.append((WINDOW_START, self.window_start & 0x3FF))
        return writes

    @classmethod
    def from_register_writes(cls, writes):
        image = {}
        for address, data in writes:
            image[address] = data & 0xFFFFFFFF

        def word(address):
            return image.get(address, 0)

        values = {}
        for name, addresses in REGISTERS.items():
            values[name] = tuple(signed16(word(a)) for a in addresses)
        tx = word(TX_ELEMENTS)
        values["tx_element"] = tuple((tx >> (8 * t)) & 0x3F for t in range(TRANSMITS))
        values["velocity_ratio"] = word(VELOCITY_RATIO) & 0xFFFF
        values["wedge_slowness"] = word(WEDGE_SLOWNESS) & 0xFFFF
        values["steel_slowness"] = word(STEEL_SLOWNESS) & 0xFFFF
        count = word(TILE_COUNT)
        values["tiles"] = tuple(((count >> (8 * axis)) & 0xFF) + 1 for axis in range(3))
        values["window_start"] = word(WINDOW_START) & 0x3FF
        return cls(**values)


# geometry

def element_position(config, element):
    column = element % 6
    row = element // 6
    return tuple(
        signed16(config.probe_origin[axis] + column * config.pitch_col[axis] + row * config.pitch_row[axis])
        for axis in range(3)
    )


def voxel_position(config, tile, voxel):
    offset = (voxel & 3, (voxel >> 2) & 3, (voxel >> 4) & 3)
    return tuple(
        signed16(config.volume_origin[axis] + (4 * tile[axis] + offset[axis]) * config.voxel_step[axis])
        for axis in range(3)
    )


def tile_order(config):
    tiles_x, tiles_y, tiles_z = config.tiles
    return [(x, y, z) for z in range(tiles_z) for y in range(tiles_y) for x in range(tiles_x)]


def receive_element(group, receiver):
    return 6 * group + receiver


# ray arithmetic

def ray_setup(element, voxel):
    ex, ey, ez = (signed16(c) for c in element)
    vx, vy, vz = (signed16(c) for c in voxel)
    dx = vx - ex
    dy = vy - ey
    h = -ez if ez < 0 else 0
    d = vz if vz > 0 else 0
    d2 = dx * dx + dy * dy
    h2 = h * h
    p2 = d * d
    m = d2 | h2 | p2
    e = 0
    while (m >> e) >= 1 << 16:
        e += 2
    return d2 >> e, h2 >> e, p2 >> e, e // 2


def evaluate(s, d2n, h2n, p2n, k):
    t = 65536 - s
    s2 = (s * s) >> 16
    t2 = (t * t) >> 16
    sd = (s2 * d2n) >> 16
    td = (t2 * d2n) >> 16
    tk = (t2 * k) >> 16
    a = td + p2n
    b = sd + h2n
    below = s2 * a < tk * b
    return below, a, b


def solve_ray(setup, k):
    d2n, h2n, p2n, _ = setup
    lo = 0
    hi = 65536
    for _ in range(12):
        s = (lo + hi) >> 1
        below, _, _ = evaluate(s, d2n, h2n, p2n, k)
        if below:
            lo = s
        else:
            hi = s
    s = (lo + hi) >> 1
    _, a, b = evaluate(s, d2n, h2n, p2n, k)
    return a, b


def one_way_time(a, b, hs, w1, w2):
    r1 = math.isqrt(b << 14)
    r2 = math.isqrt(a << 14)
    t1 = ((r1 * w1) << hs) >> 16
    t2 = ((r2 * w2) << hs) >> 16
    return min(t1 + t2, SATURATED)


def ray_time(element, voxel, config):
    setup = ray_setup(element, voxel)
    a, b = solve_ray(setup, config.velocity_ratio)
    return one_way_time(a, b, setup[3], config.wedge_slowness, config.steel_slowness)


def tile_times(config, tile):
    voxels = [voxel_position(config, tile, v) for v in range(VOXELS_PER_TILE)]
    transmit = []
    for t in range(TRANSMITS):
        element = element_position(config, config.tx_element[t])
        transmit.append([ray_time(element, voxel, config) for voxel in voxels])
    receive = []
    for e in range(GROUPS * RECEIVERS):
        element = element_position(config, e)
        receive.append([ray_time(element, voxel, config) for voxel in voxels])
    return transmit, receive


# focal delay and interpolation

def focal_sample(samples, transmit_time, receive_time, window_start):
    if transmit_time == SATURATED or receive_time == SATURATED:
        return 0, True
    pos = transmit_time + receive_time - 128 * window_start
    if pos < 0 or (pos >> 7) > 510:
        return 0, True
    i = pos >> 7
    f = pos & 127
    return samples[i] + (((samples[i + 1] - samples[i]) * f) >> 7), False


# revisions and their interrupt bits

REVISIONS = ("base", "cw", "m1")
IDS = {"base": 0x48544D01, "cw": 0x48544D12, "m1": 0x48544D11}
DONE = 0x1
ABORTED = 0x2
LOST = 0x4
GATHER_ERROR = 0x8
INTERRUPT_BITS = {"base": 0x7, "cw": 0xF, "m1": 0xF}
GATHER_ERRORS_MAX = 0xFFFF


def has_gather_interrupt(revision):
    return revision in ("cw", "m1")


def irq_status_after_run(gather_errors, revision):
    flags = DONE
    if has_gather_interrupt(revision) and gather_errors != 0:
        flags |= GATHER_ERROR
    return flags


def interrupt_edge(status, set_bits, clear_bits):
    return (status & ~clear_bits) | set_bits


# IRQ_STATUS, IRQ_ENABLE, GATHER_ERRORS and irq, one fabric_clk edge a step
class Interrupts:

    def __init__(self, revision="base"):
        self.revision = revision
        self.bits = INTERRUPT_BITS[revision]
        self.fabric_reset()

    def fabric_reset(self):
        self.status = 0
        self.enable = 0
        self.gather_errors = 0
        self.irq = 0

    # the run state moves, at most once an edge: "done_wait" (RUN to DONE_WAIT,
    # with the core's count), "done", "aborted" or "lost"
    def step(self, move=None, count=0, clear=0, enable=None):
        self.irq = int(self.status & self.enable != 0)
        set_bits = 0
        if move == "done_wait":
            self.gather_errors = min(count, GATHER_ERRORS_MAX)
            if has_gather_interrupt(self.revision) and self.gather_errors != 0:
                set_bits = GATHER_ERROR
        elif move == "done":
            set_bits = DONE
        elif move == "aborted":
            set_bits = ABORTED
        elif move == "lost":
            set_bits = LOST
        elif move is not None:
            raise ValueError("run state move %r" % move)
        self.status = interrupt_edge(self.status, set_bits, clear & self.bits)
        if enable is not None:
            self.enable = enable & self.bits


# sign coherence weighting

SIGNS_IN_FULL = GATHERS_PER_TILE * RECEIVERS
WEIGHT_ONE = 65536


def sign(value):
    return (value > 0) - (value < 0)


def coherence_weight(sign_sum):
    q = sign_sum * sign_sum
    m = (q * 25891) >> 13
    u = WEIGHT_ONE - m
    r = math.isqrt(u * WEIGHT_ONE)
    return WEIGHT_ONE - r


def weighted_voxel(amplitude, sign_sum):
    return (amplitude * coherence_weight(sign_sum) + 32768) >> 16


def count_gather_errors(beats, count):
    gathers, errors = load_gathers(beats, count, keep=False)
    if len(gathers) < count:
        raise ValueError("stream ends after %d of %d gathers" % (len(gathers), count))
    return min(errors, GATHER_ERRORS_MAX)


def voxel_word(amplitude_sum, sign_sum, revision):
    if revision == "cw":
        return weighted_voxel(signed32(amplitude_sum), sign_sum) & 0xFFFFFFFF
    return amplitude_sum


# gather stream, a beat being (samples, tlast, tuser) with receiver 0 first

def load_gathers(beats, count, keep=True):
    gathers = []
    errors = 0
    started = False
    discarding = False
    first_beat = True
    current = None
    n = 0
    for samples, tlast, tuser in beats:
        if len(gathers) == count:
            break

        if not started:
            if first_beat and tuser:
                started = True
            else:
                first_beat = bool(tlast)
                continue

        if discarding:
            if tlast:
                discarding = False
            continue

        if current is None:
            current = [[0] * BEATS for _ in range(RECEIVERS)] if keep else []
            n = 0
        if keep:
            for r in range(RECEIVERS):
                current[r][n] = samples[r]

        if n == BEATS - 1:
            if not tlast:
                errors += 1
                discarding = True
            gathers.append(current)
            current = None
        elif tlast:
            errors += 1
            gathers.append(current)
            current = None
        else:
            n += 1
    return gathers, errors


# whole run

@dataclass
class Result:
    voxels: list = field(default_factory=list)
    amplitude_sums: list = field(default_factory=list)
    sign_sums: list = field(default_factory=list)
    oow_count: int = 0
    gather_errors: int = 0


def run(config, beats, time_function=None, revision="base"):
    if revision not in REVISIONS:
        raise ValueError("unknown revision %r" % revision)
    tiles = tile_order(config)
    gathers, errors = load_gathers(beats, GATHERS_PER_TILE * len(tiles))
    if len(gathers) < GATHERS_PER_TILE * len(tiles):
        raise ValueError("stream ends after %d of %d gathers" % (len(gathers), GATHERS_PER_TILE * len(tiles)))

    result = Result(gather_errors=min(errors, GATHER_ERRORS_MAX))
    outside_count = 0
    for n, tile in enumerate(tiles):
        if time_function is None:
            transmit, receive = tile_times(config, tile)
        else:
            transmit, receive = time_function(config, tile)
        sums = [0] * VOXELS_PER_TILE
        signs = [0] * VOXELS_PER_TILE
        for q in range(GATHERS_PER_TILE):
            group, t = divmod(q, TRANSMITS)
            banks = gathers[GATHERS_PER_TILE * n + q]
            for v in range(VOXELS_PER_TILE):
                total = 0
                sign_total = 0
                for r in range(RECEIVERS):
                    y, outside = focal_sample(
                        banks[r], transmit[t][v], receive[receive_element(group, r)][v], config.window_start)
                    total += y
                    sign_total += sign(y)
                    outside_count += outside
                if q == 0:
                    sums[v] = total & 0xFFFFFFFF
                    signs[v] = sign_total
                else:
                    sums[v] = (sums[v] + total) & 0xFFFFFFFF
                    signs[v] += sign_total
        result.amplitude_sums.extend(sums)
        result.sign_sums.extend(signs)
        result.voxels.extend(voxel_word(amplitude, sign_sum, revision) for amplitude, sign_sum in zip(sums, signs))
    result.oow_count = min(outside_count, 0xFFFFFFFF)
    return result


# stimulus

EARLY_TLAST = 1
MISSING_TLAST = 2
STRAY_TUSER = 3
SIGN_PATTERN = 4
EARLY_TLAST_FROM = 5

AS_GENERATED = 0
NON_NEGATIVE = 1
NEGATIVE = 2


def xorshift32(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def gather_seed(seed, index):
    state = (seed ^ (index * 0x9E3779B9)) & 0xFFFFFFFF
    return state if state else 1


def force_sign(sample, mode):
    if mode == NON_NEGATIVE and sample < 0:
        return ~sample
    if mode == NEGATIVE and sample >= 0:
        return ~sample
    if mode not in (AS_GENERATED, NON_NEGATIVE, NEGATIVE):
        raise ValueError("sign mode %d" % mode)
    return sample


def sign_pattern(modes):
    return sum(mode << (2 * r) for r, mode in enumerate(modes))


def gather_beats(seed, index, shift, beats, pattern=0):
    modes = [(pattern >> (2 * r)) & 3 for r in range(RECEIVERS)]
    state = gather_seed(seed, index)
    for _ in range(beats):
        samples = []
        for r in range(RECEIVERS):
            state = xorshift32(state)
            samples.append(force_sign(signed16(state >> 16) >> shift, modes[r]))
        yield tuple(samples)


@dataclass
class Event:
    gather: int
    kind: int
    beat: int = 0
    extra: int = 0


def stream(seed, shift, stale, gathers, events=()):
    by_gather = {event.gather: event for event in events}
    pattern = 0
    cut = None
    for index in range(stale + gathers):
        event = by_gather.get(index)
        if event and event.kind == SIGN_PATTERN:
            pattern = event.extra
        if event and event.kind == EARLY_TLAST_FROM:
            cut = event.beat
        length = BEATS
        last = BEATS - 1
        if cut is not None:
            length = cut + 1
            last = cut
        if event and event.kind == EARLY_TLAST:
            length = event.beat + 1
            last = event.beat
        elif event and event.kind == MISSING_TLAST:
            length = BEATS + event.extra
            last = length - 1
        for n, samples in enumerate(gather_beats(seed, index, shift, length, pattern)):
            tuser = index == stale and n == 0
            if event and event.kind == STRAY_TUSER and n == event.beat:
                tuser = True
            yield samples, n == last, tuser
