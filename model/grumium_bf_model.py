import math
from dataclasses import dataclass, field
from functools import cached_property

THREADS = 8
CHANNELS = 64
SPAN_WORDS = 29
ZONES = 16

MASK32 = 0xFFFFFFFF

# register addresses
ID = 0x000
CTRL = 0x004
STATUS = 0x008
ERRORS = 0x00C
EMIT_COUNT = 0x010
SAMPLE_COUNT = 0x014
GEOM_X0 = 0x020
GEOM_PITCH = 0x024
TX_VX = 0x030
TX_VZ = 0x034
TX_TV = 0x038
ZONE1 = 0x040
LINE_BASE = 0x100
LINE_STRIDE = 0x20
LINE_X0 = 0x00
LINE_Z0 = 0x04
LINE_STEP = 0x08
LINE_POINTS = 0x0C
LINE_APER = 0x10
WEIGHTS = 0x800
WEIGHT_SET_STRIDE = 0x400
WEIGHT_ZONE_STRIDE = 0x40

CTRL_RESET = 6 << 9

TRANSMIT_REGISTERS = (TX_VX, TX_VZ, TX_TV)


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, 0, 0xFFFF)


def limit(value):
    return clamp(value, 0, (1 << 18) - 1)


def sat24(value):
    return clamp(value, -(1 << 23), (1 << 23) - 1)


def round_half_even(value, shift):
    if shift == 0:
        return value
    kept = value >> shift
    dropped = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if dropped > half or (dropped == half and kept & 1):
        kept += 1
    return kept


def line_register(thread, offset):
    return LINE_BASE + LINE_STRIDE * thread + offset


def zone_register(zone):
    return ZONE1 + 4 * (zone - 1)


def is_descriptor(address):
    line_space = LINE_BASE <= address < LINE_BASE + THREADS * LINE_STRIDE and address % LINE_STRIDE <= LINE_APER
    return address in TRANSMIT_REGISTERS or line_space


def weight_address(weight_set, zone, channel):
    return WEIGHTS + WEIGHT_SET_STRIDE * weight_set + WEIGHT_ZONE_STRIDE * zone + channel


# square root

def _table_entry(i):
    # floor(sqrt(i / 16) * 2^14 + 0.5) in integers
    return (math.isqrt(4 * (i << 24)) + 1) // 2


SQRT_TABLE = {i: _table_entry(i) for i in range(16, 65)}


def lzc36(x):
    return 36 - x.bit_length()


def sqrt36(x):
    if not 0 <= x < 1 << 36:
        raise ModelError(f"sqrt36 argument {x:#x} is not 36 bits")
    if x == 0:
        return 0
    j = lzc36(x) >> 1
    xn = x << (2 * j)
    i = xn >> 30
    fraction = (xn >> 22) & 0xFF
    s = SQRT_TABLE[i] + (((SQRT_TABLE[i + 1] - SQRT_TABLE[i]) * fraction) >> 8)
    return (s << 3) >> j


# geometry and delays

def element_x(channel, elem_x0, pitch):
    return (elem_x0 + channel * pitch) >> 4


def point_position(line, k):
    px_acc = (line.x0 << 8) + k * line.step_x
    pz_acc = (line.z0 << 8) + k * line.step_z
    return clamp(px_acc >> 8, -32768, 32767), clamp(pz_acc >> 8, 0, 65535)


def transmit_term(px, pz, transmit):
    dx = sat16(abs(px - transmit.vx))
    dz = sat16(abs(pz - transmit.vz))
    dv = sqrt36(dx * dx + dz * dz)
    if transmit.tv < 0 or pz >= transmit.vz:
        return transmit.tv + dv
    return transmit.tv - dv


def receive_distance(px, pz, xe):
    dx = sat16(abs(px - xe))
    return sqrt36(dx * dx + pz * pz)


def receive_delay(px, pz, xe, t_x):
    return limit(t_x + receive_distance(px, pz, xe))


def crossing_point(line, transmit):
    # last point on the near side of the focal depth for a line going deeper,
    # else the last point at or beyond it; pz is monotonic along a line
    rising = line.step_z > 0
    found = 0
    for k in range(line.points):
        px, pz = point_position(line, k)
        if (pz < transmit.vz) == rising:
            found = k
    return point_position(line, found)


def floor_word(base, line, k, transmit, lo, hi, end, crossing):
    # a lower bound of the first word read by points k to the line's last point, taken
    # over the box of point k and the last point
    px, pz = point_position(line, k)
    x_low, x_high = min(px, end[0]), max(px, end[0])
    z_low, z_high = min(pz, end[1]), max(pz, end[1])
    vx, vz = transmit.vx, transmit.vz

    rising = line.step_z > 0
    inside = pz < vz
    between = transmit.tv >= 0 and (inside if rising else end[1] < vz)
    if between:
        near = (px, pz) if rising or inside else crossing
        far = crossing if rising else end
        dx = max(abs(near[0] - vx), abs(far[0] - vx))
        dz = max(abs(near[1] - vz), abs(far[1] - vz))
        t_low = transmit.tv - sqrt36(sat16(dx) ** 2 + sat16(dz) ** 2)
    else:
        dx = max(0, vx - x_high, x_low - vx)
        dz = max(0, vz - z_high, z_low - vz)
        t_low = transmit.tv + sqrt36(sat16(dx) ** 2 + sat16(dz) ** 2)

    top = lo if lo > hi else hi
    gap = max(0, lo - x_high, x_low - top)
    r_low = sqrt36(sat16(gap) ** 2 + z_low ** 2)
    return base + (limit(t_low + r_low) >> 6)


def need_word(base, t_x, px, pz, lo, hi):
    far = sat16(max(abs(px - lo), abs(px - hi)))
    r_max = sqrt36(far * far + pz * pz)
    return base + (limit(t_x + r_max) >> 6) + 1


def interpolate(s0, s1, f):
    return s0 + (((s1 - s0) * f) >> 4)


def zone_of(k, zones):
    return sum(1 for boundary in zones if boundary <= k)


# echo stream

def echo_hash(m, channel):
    h = (m * 0x9E3779B1 + channel * 0x85EBCA77 + 0x165667B1) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return h


def echo_sample(pattern, m, channel):
    h = echo_hash(m, channel)
    if pattern == 0:
        return signed(h, 16)
    if pattern == 1:
        return 32767 if h & 1 == 0 else -32768
    raise ModelError(f"unknown echo pattern {pattern}")


# register file

@dataclass(frozen=True)
class LineDescriptor:
    x0: int
    z0: int
    step_x: int
    step_z: int
    points: int
    number: int
    first: int
    last: int


@dataclass(frozen=True)
class TransmitDescriptor:
    vx: int
    vz: int
    tv: int


@dataclass(frozen=True)
class Geometry:
    elem_x0: int
    pitch: int

    def xe(self, channel):
        return element_x(channel, self.elem_x0, self.pitch)


def _read_write_registers():
    table = {
        CTRL: (0xFFF, CTRL_RESET),
        GEOM_X0: (0xFFFFF, 0),
        GEOM_PITCH: (0xFFF, 0),
        TX_VX: (0xFFFF, 0),
        TX_VZ: (0xFFFF, 0),
        TX_TV: (0xFFFFF, 0),
    }
    for zone in range(1, ZONES):
        table[zone_register(zone)] = (0x1FFF, 0x1FFF)
    for thread in range(THREADS):
        table[line_register(thread, LINE_X0)] = (0xFFFF, 0)
        table[line_register(thread, LINE_Z0)] = (0xFFFF, 0)
        table[line_register(thread, LINE_STEP)] = (0x3FFF3FFF, 0)
        table[line_register(thread, LINE_POINTS)] = (0xFF1FFF, 0)
        table[line_register(thread, LINE_APER)] = (0x3F3F, 0x3F00)
    return table


READ_WRITE_REGISTERS = _read_write_registers()
READ_ONLY_REGISTERS = (ID, STATUS, EMIT_COUNT, SAMPLE_COUNT)


class RegisterFile:
    def __init__(self, lanes=6):
        self.lanes = lanes
        self.values = {address: reset for address, (mask, reset) in READ_WRITE_REGISTERS.items()}
        self.weights = [None] * (2 * ZONES * CHANNELS)
        self.staging = [None] * 4

    def write(self, address, data, held_sets, descriptors_held=False):
        if descriptors_held and is_descriptor(address):
            return False
        if address in READ_WRITE_REGISTERS:
            mask, reset = READ_WRITE_REGISTERS[address]
            self.values[address] = data & mask
            return True
        if address == ERRORS:
            return True
        if WEIGHTS <= address < WEIGHTS + 2 * WEIGHT_SET_STRIDE:
            return self.write_weights(address, data, held_sets)
        return False

    def write_weights(self, address, data, held_sets):
        offset = address - WEIGHTS
        weight_set = offset >> 10
        if weight_set in held_sets:
            return False
        data_bytes = [(data >> (8 * byte)) & 0xFF for byte in range(4)]
        if offset & 4 == 0:
            self.staging = data_bytes
            return True

        # high half writes the whole word
        word_start = offset & ~7
        for byte in range(4):
            self.weights[word_start + byte] = self.staging[byte]
            self.weights[word_start + 4 + byte] = data_bytes[byte]
        return True

    def read(self, address):
        if address in READ_WRITE_REGISTERS:
            return True, self.values[address]
        if address == ID:
            return True, (0x4246 << 16) | (THREADS << 8) | self.lanes
        return False, 0

    def weight(self, weight_set, zone, channel):
        return self.weights[weight_set * ZONES * CHANNELS + zone * CHANNELS + channel]

    @property
    def thread_enable(self):
        return self.values[CTRL] & 0xFF

    @property
    def weight_set(self):
        return (self.values[CTRL] >> 8) & 1

    @property
    def out_shift(self):
        return (self.values[CTRL] >> 9) & 7

    @property
    def geometry(self):
        return Geometry(signed(self.values[GEOM_X0], 20), self.values[GEOM_PITCH])

    @property
    def zones(self):
        return tuple(self.values[zone_register(zone)] for zone in range(1, ZONES))

    @property
    def transmit(self):
        return TransmitDescriptor(
            signed(self.values[TX_VX], 16),
            signed(self.values[TX_VZ], 16),
            signed(self.values[TX_TV], 20),
        )

    def line(self, thread):
        step = self.values[line_register(thread, LINE_STEP)]
        points = self.values[line_register(thread, LINE_POINTS)]
        aperture = self.values[line_register(thread, LINE_APER)]
        return LineDescriptor(
            x0=signed(self.values[line_register(thread, LINE_X0)], 16),
            z0=self.values[line_register(thread, LINE_Z0)],
            step_x=signed(step, 14),
            step_z=signed(step >> 16, 14),
            points=points & 0x1FFF,
            number=(points >> 16) & 0xFF,
            first=aperture & 0x3F,
            last=(aperture >> 8) & 0x3F,
        )

    def live_state(self):
        return self.geometry, self.zones


# emissions and lines

@dataclass
class Access:
    address: int
    data: int = 0
    read: bool = False


@dataclass
class Response:
    error: bool
    data: int


# the base is the first round none of whose beats was taken before the cycle of the pulse. a queued
# phase has no pulse, and its accesses come while the emission of the phase before waits in the
# queue with none of its lines started, so its descriptor writes are refused.
@dataclass
class Phase:
    accesses: list
    base: int | None
    queued: bool = False


@dataclass
class Point:
    px: int
    pz: int
    t_x: int
    zone: int
    floor_word: int
    need_word: int
    taus: dict
    sum: int
    sample: int
    span_words: int = 0
    span_error: bool = False


@dataclass
class LineRun:
    thread: int
    descriptor: LineDescriptor
    transmit: TransmitDescriptor
    points: list = field(default_factory=list)

    @cached_property
    def end(self):
        return point_position(self.descriptor, self.descriptor.points - 1)

    @cached_property
    def crossing(self):
        return crossing_point(self.descriptor, self.transmit)

    @property
    def samples(self):
        return [point.sample for point in self.points]


@dataclass
class Emission:
    phase: int
    base: int
    weight_set: int
    geometry: Geometry
    zones: tuple
    out_shift: int
    lines: list

    def zero_weighted(self, registers):
        for line in self.lines:
            for point in line.points:
                for channel in range(line.descriptor.first, line.descriptor.last + 1):
                    if registers.weight(self.weight_set, point.zone, channel) != 0:
                        return False
        return True


@dataclass
class Result:
    responses: list
    emissions: list
    rounds: int


def run_point(line, k, base, registers, emission_set, geometry, zones, out_shift, pattern):
    descriptor = line.descriptor
    px, pz = point_position(descriptor, k)
    t_x = transmit_term(px, pz, line.transmit)
    lo = geometry.xe(descriptor.first)
    hi = geometry.xe(descriptor.last)
    floor = floor_word(base, descriptor, k, line.transmit, lo, hi, line.end, line.crossing)
    need = need_word(base, t_x, px, pz, lo, hi)
    zone = zone_of(k, zones)

    taus = {}
    total = 0
    for channel in range(descriptor.first, descriptor.last + 1):
        tau = receive_delay(px, pz, geometry.xe(channel), t_x)
        n = tau >> 4
        f = tau & 15
        for sample_index in (n, n + 1):
            word = base + (sample_index >> 2)
            if not floor <= word <= need:
                raise ModelError(f"word {word} outside {floor} to {need}")
        weight = registers.weight(emission_set, zone, channel)
        if weight is None:
            raise ModelError(f"weight of set {emission_set} zone {zone} channel {channel} never written")
        s0 = echo_sample(pattern, 4 * base + n, channel)
        s1 = echo_sample(pattern, 4 * base + n + 1, channel)
        total += interpolate(s0, s1, f) * weight
        taus[channel] = tau

    sample = sat24(round_half_even(total, out_shift))
    return Point(px, pz, t_x, zone, floor, need, taus, total, sample)


def start_emission(phase_index, base, registers, pattern):
    geometry = registers.geometry
    zones = registers.zones
    transmit = registers.transmit
    emission = Emission(phase_index, base, registers.weight_set, geometry, zones, registers.out_shift, [])
    numbers = set()
    for thread in range(THREADS):
        if not registers.thread_enable >> thread & 1:
            continue
        descriptor = registers.line(thread)
        if descriptor.points == 0:
            continue
        if descriptor.first > descriptor.last:
            raise ModelError(f"thread {thread} aperture is empty")
        if descriptor.number in numbers:
            raise ModelError(f"line number {descriptor.number} runs twice in one emission")
        numbers.add(descriptor.number)
        line = LineRun(thread, descriptor, transmit)
        for k in range(descriptor.points):
            point = run_point(line, k, base, registers, emission.weight_set, geometry, zones,
                              emission.out_shift, pattern)
            line.points.append(point)
        emission.lines.append(line)
    return emission


def check_spans(emission, next_base):
    # the floor is taken over the last three points of every line, so a point
    # still in flight or a line one or two points behind is covered
    for line in emission.lines:
        for k, point in enumerate(line.points):
            floor = next_base if next_base is not None else point.floor_word
            for other in emission.lines:
                for j in range(max(0, k - 2), min(k + 1, len(other.points))):
                    floor = min(floor, other.points[j].floor_word)
            point.span_words = point.need_word - floor
            point.span_error = point.span_words > SPAN_WORDS


def run(phases, pattern, lanes=6):
    registers = RegisterFile(lanes)
    emissions = []
    responses = []
    error_reads = []
    for phase_index, phase in enumerate(phases):
        previous = emissions[-1] if emissions else None
        held = {previous.weight_set} if previous is not None and previous.lines else set()
        if phase.queued:
            if previous is None or phases[phase_index - 1].base is None or phase.base is not None:
                raise ModelError(f"phase {phase_index} waits on no queued emission")
            held |= {emission.weight_set for emission in emissions[-2:]}
        live_before = registers.live_state()

        phase_responses = []
        for access in phase.accesses:
            if access.read:
                if access.address == ERRORS:
                    error_reads.append(len(emissions))
                phase_responses.append(read_access(registers, access.address, emissions))
            else:
                accepted = registers.write(access.address, access.data, held, phase.queued)
                phase_responses.append(Response(not accepted, 0))
        responses.append(phase_responses)

        # geometry and zones are not copied at line start, while OUT_SHIFT is taken with the pulse
        if previous is not None and registers.live_state() != live_before:
            if registers.live_state()[1] != live_before[1]:
                raise ModelError(f"phase {phase_index} changes zones under running lines")
            if not previous.zero_weighted(registers):
                raise ModelError(f"phase {phase_index} changes the geometry under weighted lines")

        if phase.base is None:
            continue
        if previous is not None and phase.base <= previous.base:
            raise ModelError(f"phase {phase_index} base round does not advance")
        if previous is not None and not previous.lines:
            raise ModelError(f"phase {phase_index - 1} runs no line")
        if previous is None and phase.base != 0:
            raise ModelError("the first emission aligns ingress and takes base round 0")
        emissions.append(start_emission(phase_index, phase.base, registers, pattern))

    for index, emission in enumerate(emissions):
        next_base = emissions[index + 1].base if index + 1 < len(emissions) else None
        check_spans(emission, next_base)

    for count in error_reads:
        if any(point.span_error for emission in emissions[:count] for line in emission.lines for point in line.points):
            raise ModelError("ERRORS depends on timing after a span error")

    rounds = 0
    for emission in emissions:
        for line in emission.lines:
            for point in line.points:
                if point.need_word >= 1 << 16:
                    raise ModelError("word index wraps")
                rounds = max(rounds, point.need_word + 1)
    return Result(responses, emissions, rounds)


def read_access(registers, address, emissions):
    if address == EMIT_COUNT:
        return Response(False, len(emissions))
    if address == ERRORS:
        return Response(False, 0)
    if address == SAMPLE_COUNT:
        if emissions:
            raise ModelError("SAMPLE_COUNT depends on timing once lines run")
        return Response(False, 0)
    if address == STATUS:
        raise ModelError("STATUS depends on timing")
    accepted, data = registers.read(address)
    return Response(not accepted, data)


def pulse_certainly_accepted(emissions, index):
    # beat R - 1 is taken before pulse R, which needs the floor at R - 30 or
    # later, so an emission whose floors all lie below that has been summed
    if index < 2:
        return True
    older = emissions[index - 2]
    highest = max(point.floor_word for line in older.lines for point in line.points)
    return highest < emissions[index].base - 1 - SPAN_WORDS
