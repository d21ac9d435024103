#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

import grumium_bf_model as model
from case_file import Case, CaseAccess, CaseLine, CasePhase, write_case
from grumium_bf_model import (CTRL, EMIT_COUNT, ERRORS, GEOM_PITCH, GEOM_X0, ID, LINE_APER, LINE_POINTS,
                              LINE_STEP, LINE_X0, LINE_Z0, SAMPLE_COUNT, STATUS, TX_TV, TX_VX, TX_VZ,
                              Access, Phase, line_register, weight_address, zone_register)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

UNIT_MM = 0.077
ROUND_MARGIN = 2


def units(millimetres):
    return millimetres / UNIT_MM


def fixed(value, fraction_bits):
    return math.floor(value * (1 << fraction_bits) + 0.5)


def field(value, bits):
    if not -(1 << (bits - 1)) <= value < 1 << bits:
        raise ValueError(f"{value} does not fit {bits} bits")
    return value & ((1 << bits) - 1)


class Array:
    def __init__(self, pitch_mm):
        self.pitch = fixed(units(pitch_mm), 8)
        self.elem_x0 = fixed(-31.5 * self.pitch / 256, 8)


PHASED = Array(0.22)
LINEAR = Array(0.3)
FINE = Array(0.15)
CENTRED = Array(UNIT_MM)


class Program:
    def __init__(self):
        self.accesses = []

    def write(self, address, data):
        self.accesses.append(Access(address, data & 0xFFFFFFFF))

    def read(self, address):
        self.accesses.append(Access(address, 0, True))

    def array(self, array):
        self.write(GEOM_X0, field(array.elem_x0, 20))
        self.write(GEOM_PITCH, field(array.pitch, 12))

    def control(self, threads, weight_set=0, out_shift=6):
        self.write(CTRL, threads | weight_set << 8 | out_shift << 9)

    def zones(self, boundaries):
        for zone, boundary in enumerate(boundaries, 1):
            self.write(zone_register(zone), boundary)

    def focus(self, vx, vz, tv):
        self.write(TX_VX, field(fixed(vx, 4), 16))
        self.write(TX_VZ, field(fixed(vz, 4), 16))
        self.write(TX_TV, field(fixed(tv, 4), 20))

    def focused(self, angle, distance, origin=0.0):
        theta = math.radians(angle)
        self.focus(origin + distance * math.sin(theta), distance * math.cos(theta), distance)

    def diverging(self, origin, depth_behind):
        self.focus(origin, -depth_behind, -depth_behind)

    def line(self, thread, number, x0, z0, step_x, step_z, points, first=0, last=63):
        self.write(line_register(thread, LINE_X0), field(fixed(x0, 4), 16))
        self.write(line_register(thread, LINE_Z0), field(fixed(z0, 4), 16))
        step = field(fixed(step_x, 12), 14) | field(fixed(step_z, 12), 14) << 16
        self.write(line_register(thread, LINE_STEP), step)
        self.write(line_register(thread, LINE_POINTS), points | number << 16)
        self.write(line_register(thread, LINE_APER), first | last << 8)

    def steered_line(self, thread, number, angle, start_range, step, points, first=0, last=63):
        theta = math.radians(angle)
        self.line(thread, number, start_range * math.sin(theta), start_range * math.cos(theta),
                  step * math.sin(theta), step * math.cos(theta), points, first, last)

    def weight_word(self, weight_set, zone, word, weights, halves=("low", "high")):
        address = weight_address(weight_set, zone, 8 * word)
        for half in halves:
            start = 8 * word + (4 if half == "high" else 0)
            data = sum(weights[start + byte] << (8 * byte) for byte in range(4))
            self.write(address + (4 if half == "high" else 0), data)

    def weights(self, weight_set, zone, weights, words=range(8)):
        for word in words:
            self.weight_word(weight_set, zone, word, weights)


def hann(center, half_width, peak=255, floor=4):
    weights = []
    for channel in range(64):
        distance = abs(channel - center) / half_width
        value = 0.5 + 0.5 * math.cos(math.pi * min(distance, 1.0))
        weights.append(max(floor, min(255, round(peak * value))))
    return weights


def random_weights(seed):
    generator = random.Random(seed)
    return [generator.randint(1, 255) for _ in range(64)]


def ripple(weights, seed):
    # small channel to channel changes so that a wrong byte lane shows
    return [max(1, min(255, weight + ((channel * 7 + seed * 13) % 9) - 4)) for channel, weight in enumerate(weights)]


# cases

def workload():
    program = Program()
    program.array(PHASED)
    program.focused(20.0, units(40.0))
    program.zones([40, 88])
    program.weights(0, 0, ripple(hann(31.5, 20), 0))
    program.weights(0, 1, ripple(hann(31.5, 28), 1))
    program.weights(0, 2, ripple(hann(31.5, 40, floor=24), 2))
    for thread, angle in enumerate([19.5, 19.5 + 1 / 3, 20.5 - 1 / 3, 20.5]):
        program.steered_line(thread, thread, angle, 150.0, 0.5, 128)
    program.control(0x0F)
    return [Phase(program.accesses, 0)], 0, [
        "sustained workload on the phased array with the beam steered 20 degrees and focused",
        "at 40 mm, four lines at 19.5 to 20.5 degrees from range 150 units, 128 points each",
    ]


def geometry():
    linear = Program()
    linear.array(LINEAR)
    linear.zones([12])
    linear.weights(0, 0, ripple(hann(31.5, 30, floor=16), 3))
    linear.weights(0, 1, ripple(hann(31.5, 40, floor=40), 4))
    linear.focused(0.0, units(6.0), origin=10.0)
    linear.line(0, 0, 7.0, 55.0, 0.0, 1.9, 24, 5, 57)
    linear.line(1, 1, 15.0, 55.0, 0.0, 1.9, 24, 10, 51)
    linear.control(0x03)

    diverging = Program()
    diverging.diverging(-12.0, units(10.0))
    diverging.line(0, 2, -20.0, 40.0, 0.0, 1.9, 24, 2, 60)
    diverging.line(1, 3, 0.0, 40.0, 0.0, 1.9, 24, 9, 50)

    # these lines read weights of zero, so the geometry write of the next
    # phase cannot change their samples while they run
    flush = Program()
    flush.weights(1, 0, [0] * 64, words=[3, 4])
    flush.line(0, 4, 0.0, 40.0, 0.0, 1.0, 4, 28, 35)
    flush.control(0x01, weight_set=1)

    phased = Program()
    phased.array(PHASED)
    phased.focused(15.0, units(6.0))
    phased.steered_line(0, 5, 13.0, 60.0, 1.9, 24, 3, 60)
    phased.steered_line(1, 6, 17.0, 60.0, 1.9, 24, 7, 49)
    phased.control(0x03)

    phased_diverging = Program()
    phased_diverging.diverging(0.0, units(5.0))
    phased_diverging.steered_line(0, 7, -25.0, 50.0, 1.9, 24, 1, 62)
    phased_diverging.steered_line(1, 8, 10.0, 50.0, 1.9, 24, 12, 54)
    phased_diverging.read(EMIT_COUNT)
    phased_diverging.read(ERRORS)

    programs = [linear, diverging, flush, phased, phased_diverging]
    phases = place_bases([Phase(program.accesses, 0) for program in programs], 0, [1] * 5)
    return phases, 0, [
        "focused and diverging emissions on a linear array at 0.3 mm pitch (phases 0 and 1)",
        "and on the phased array at 0.22 mm pitch (phases 3 and 4). Phase 2 runs one line on",
        "zero weights, so the geometry write of phase 3 only meets a line whose samples do",
        "not depend on it. The geometry is read live and not copied at line start.",
    ]


def steered_deep():
    program = Program()
    program.array(PHASED)
    program.focused(30.0, 580.0)
    program.weights(0, 0, ripple(hann(31.5, 36, floor=20), 5))
    for thread, angle in enumerate([29.5, 29.5 + 1 / 3, 30.5 - 1 / 3, 30.5]):
        program.steered_line(thread, 20 + thread, angle, 560.0, 1.0, 40)
    program.control(0x0F)
    return [Phase(program.accesses, 0)], 0, [
        "four lines steered 29.5 to 30.5 degrees over ranges 560 to 599 units with the full",
        "aperture of plus and minus 90 units. Every point spans at most 27 words of the ring.",
    ]


def straddle():
    program = Program()
    program.array(LINEAR)
    program.focused(0.0, units(60.0))
    program.weights(0, 0, ripple(hann(31.5, 40, floor=30), 6))
    program.line(0, 30, 0.0, units(60.0) - 5.0, 0.0, 0.25, 40)
    program.control(0x01)
    return [Phase(program.accesses, 0)], 0, [
        "one unsteered line on the linear array at 60 mm with the full aperture and one",
        "thread. Up to 26 centre channels straddle two words at the same point.",
    ]


def straddle_far():
    # a source on the axis with a negative t_v that cancels all but 8 samples of the first point's
    # delay, so that the line needs few rounds
    depth = units(200.0)
    source = 2047.0
    program = Program()
    program.array(FINE)
    program.focus(0.0, source, -(2 * depth - source - 8.0))
    program.weights(0, 0, ripple(hann(31.5, 40, floor=30), 7))
    program.line(0, 31, 0.0, depth, 0.0, 0.125, 64)
    program.control(0x01)
    return [Phase(program.accesses, 0)], 0, [
        "one broadside line at 200 mm on a 0.15 mm array with one thread. The 64 delays of a",
        "point lie within 0.73 sample, so at some points every tap straddles two words.",
    ]


def weights():
    zones = [8, 16, 24]
    set0 = [ripple(hann(31.5, 20 + 6 * zone), 10 + zone) for zone in range(4)]
    set1 = [ripple(hann(20.0 + 6 * zone, 24), 20 + zone) for zone in range(4)]

    first = Program()
    first.array(PHASED)
    first.zones(zones)
    first.focused(5.0, 120.0)
    for zone in range(4):
        first.weights(0, zone, set0[zone])
    first.steered_line(0, 40, 4.0, 100.0, 1.0, 32)
    first.steered_line(1, 41, 6.0, 100.0, 1.0, 32, 4, 59)
    first.control(0x03, weight_set=0)

    # set 0 is held by the running lines: both halves are refused and change
    # neither the set nor the staging register
    second = Program()
    second.write(weight_address(0, 3, 8) + 4, 0xFFFFFFFF)
    second.write(weight_address(0, 3, 16), 0x01010101)
    second.control(0x30, weight_set=1)
    second.weight_word(1, 0, 0, set1[0], halves=("high",))
    for zone in range(4):
        second.weights(1, zone, set1[zone], words=range(1, 8) if zone == 0 else range(8))
    second.steered_line(4, 42, -4.0, 100.0, 1.0, 32)
    second.steered_line(5, 43, -6.0, 100.0, 1.0, 32, 3, 61)

    # lines that start 6 units apart reach each zone about a dozen points apart, so a sweep mixes zones
    third = Program()
    third.control(0x03, weight_set=0)
    third.focused(30.0, 140.0)
    third.steered_line(0, 44, 30.0, 100.0, 0.5, 40)
    third.steered_line(1, 45, 31.0, 106.0, 0.5, 40)

    phases = place_bases([Phase(first.accesses, 0), Phase(second.accesses, 0), Phase(third.accesses, 0)], 0, [1, 1, 1])
    return phases, 0, [
        "phase 0 runs on weight set 0 over four zones. Phase 1 starts with two writes to set 0",
        "that must answer SLVERR while phase 0 holds it, and then loads set 1. Its first set 1",
        "write is a high half, which takes the low half staged by phase 0, and its lines run on",
        "threads 4 and 5. Phase 2 runs lines at 30 and 31 degrees from ranges 6 units apart on set 0.",
    ]


def pulses():
    first = Program()
    first.array(PHASED)
    first.focused(0.0, 60.0)
    first.weights(0, 0, ripple(hann(31.5, 16, floor=8), 30))
    first.steered_line(0, 50, -3.0, 40.0, 1.0, 16, 16, 47)
    first.steered_line(1, 51, 3.0, 40.0, 1.0, 16, 16, 47)
    first.control(0x03)

    second = Program()
    second.focused(10.0, 50.0)
    second.steered_line(0, 52, 8.0, 30.0, 1.0, 20, 20, 43)
    second.steered_line(1, 53, 12.0, 30.0, 1.0, 20, 21, 42)
    second.read(EMIT_COUNT)
    second.read(ERRORS)

    # pulse 2 comes three rounds after pulse 1 and must find emission 0 summed
    emission = model.run([Phase(first.accesses, 0)], 0).emissions[0]
    highest_floor = max(point.floor_word for line in emission.lines for point in line.points)
    second_base = highest_floor + model.SPAN_WORDS + 2 - 3
    phases = [Phase(first.accesses, 0), Phase(second.accesses, second_base), Phase([], second_base + 3)]

    # lines of unequal length, so that thread 1 is idle while thread 0 still reads
    third = Program()
    third.focused(0.0, 60.0)
    third.steered_line(0, 54, 2.0, 40.0, 1.0, 80, 16, 47)
    third.steered_line(1, 55, -2.0, 40.0, 1.0, 30, 16, 47)

    # first points 500 samples past the base
    fourth = Program()
    fourth.focused(0.0, 300.0)
    fourth.steered_line(0, 56, 1.0, 250.0, 1.0, 12, 20, 43)
    fourth.steered_line(1, 57, -1.0, 250.0, 1.0, 12, 20, 43)

    fifth = Program()
    fifth.focused(-5.0, 80.0)
    fifth.steered_line(0, 58, -6.0, 50.0, 1.0, 16, 18, 45)
    fifth.steered_line(1, 59, -8.0, 50.0, 1.0, 16, 18, 45)
    refused = Program()
    refused.accesses = list(fifth.accesses)
    refused.read(TX_TV)
    refused.read(line_register(1, model.LINE_POINTS))

    emissions = model.run(phases, 0).emissions
    third_base = max(highest_word(emissions[1]) + 1, emissions[2].base + 1,
                     max(point.floor_word for line in emissions[1].lines for point in line.points) + model.SPAN_WORDS + 2)
    phases.append(Phase(third.accesses, third_base))
    long_line, short_line = model.run(phases, 0).emissions[3].lines
    fourth_base = max(point.need_word for point in long_line.points) - 12
    if max(point.need_word for point in short_line.points) >= fourth_base - 2:
        raise model.ModelError("pulses: the short line of emission 3 still reads at pulse 4")
    phases.append(Phase(fourth.accesses, fourth_base))
    phases.append(Phase(refused.accesses, None, queued=True))
    emissions = model.run(phases, 0).emissions
    fifth_base = max(highest_word(emissions[4]) - model.SPAN_WORDS + 1, highest_word(emissions[3]) + 1)
    phases.append(Phase(fifth.accesses, fifth_base))
    return phases, 0, [
        "seven phases. Phases 1 and 2 pulse three rounds apart with no access between them,",
        "so emission 2 waits in the queue behind emission 1. Emission 0 has been summed",
        "before pulse 2 because its floors lie more than 30 words below that base. Emission 3",
        "runs a long line on thread 0 and a short one on thread 1, and pulse 4 comes while",
        "thread 0 still reads, with its first points 500 samples past its base. Phase 5 comes",
        "while emission 4 waits, and its descriptor writes are refused. Phase 6 writes the same",
        "descriptors once the lines of emission 4 have started. Every pulse finds a free entry.",
    ]


def saturation():
    program = Program()
    program.array(PHASED)
    program.zones([12, 24])
    program.focused(0.0, 80.0)
    program.weights(0, 0, [255] * 64)
    program.weights(0, 1, [255 if channel % 3 else 128 for channel in range(64)])
    program.weights(0, 2, [1 if channel in (30, 33) else 0 for channel in range(64)])
    program.line(0, 60, 0.0, 50.0, 0.0, 1.5, 36)
    program.line(1, 61, 20.0, 50.0, 0.0, 1.5, 36, 20, 45)
    program.control(0x03, out_shift=1)
    return [Phase(program.accesses, 0)], 1, [
        "loud pattern with OUT_SHIFT 1 and weights up to 255, so samples saturate at both",
        "rails. Zone 2 sums two channels at weight 1, which gives exact halves of both parities.",
    ]


def wake():
    program = Program()
    program.array(LINEAR)
    program.focused(0.0, 50.0)
    program.weights(0, 0, ripple(hann(31.5, 32, floor=10), 40))
    program.line(0, 70, 0.0, 40.0, 0.0, 1.0, 16)
    program.control(0x01)
    return [Phase(program.accesses, 0)], 0, [
        "minimal case for the wake run, with registers and weights loaded, THREAD_EN set",
        "last and one line of 16 points",
    ]


def out_shift():
    program = Program()
    program.array(CENTRED)
    program.zones([32 * zone for zone in range(1, 16)])
    for zone in range(10):
        program.weights(0, zone, ripple(hann(31.5, 16 + 3 * zone, floor=12), 50 + zone))
    program.diverging(0.0, 100.0)
    program.steered_line(0, 40, -6.0, 30.0, 0.5, 300)
    program.steered_line(1, 41, -4.0, 30.0, 0.5, 300)
    program.control(0x03, out_shift=6)

    shift = Program()
    shift.control(0x03, out_shift=2)
    return [Phase(program.accesses, 0), Phase(shift.accesses, None)], 0, [
        "a diverging wave from 100 units behind a centred array of 1-unit pitch, zones every 32",
        "points, and lines 40 and 41 steered -6 and -4 degrees from range 30, 300 points each.",
        "Phase 1 writes CTRL with OUT_SHIFT 2 while the lines run, which must not change",
        "their samples, since the emission keeps the OUT_SHIFT 6 of its pulse.",
    ]


def registers():
    program = Program()
    read_write = sorted(model.READ_WRITE_REGISTERS)

    # reset values
    for address in [ID, ERRORS, EMIT_COUNT, SAMPLE_COUNT] + read_write:
        program.read(address)

    # distinct values everywhere, then read back, so an aliased decode shows
    for index, address in enumerate(read_write):
        program.write(address, (0x9E3779B1 * (index + 1)) & 0xFFFFFFFF)
    for address in read_write:
        program.read(address)
    for data in (0xFFFFFFFF, 0x00000000, 0x55555555, 0xAAAAAAAA):
        for address in read_write:
            program.write(address, data)
            program.read(address)

    # read-only, write-one-to-clear and unmapped
    for address in (ID, STATUS, EMIT_COUNT, SAMPLE_COUNT):
        program.write(address, 0xFFFFFFFF)
    program.write(ERRORS, 0xFFFFFFFF)
    for address in (ID, ERRORS, EMIT_COUNT, SAMPLE_COUNT):
        program.read(address)
    unmapped = [0x018, 0x01C, 0x028, 0x02C, 0x03C, 0x07C, 0x080, 0x0FC, 0x114, 0x118, 0x11C, 0x1F4, 0x1FC,
                0x200, 0x7FC]
    for address in unmapped:
        program.write(address, 0xFFFFFFFF)
        program.read(address)

    # weight space reads
    for address in (0x800, 0x804, 0xBFC, 0xC00, 0xFFC):
        program.read(address)
    return [Phase(program.accesses, None)], 0, [
        "register accesses only, with reset values (ID assumes LANES = 6, the default), read-back of every",
        "read-write field and SLVERR on read-only, unmapped and weight-space accesses",
    ]


# lines whose delays fall, so that later points read words below the next point's floor. each line
# fits the ring as a whole (see check_ring_fit).

def ring_upward():
    program = Program()
    program.array(CENTRED)
    program.diverging(0.0, 20.0)
    program.weights(0, 0, random_weights(50))
    program.line(0, 70, 0.0, 100.0, 0.0, -0.5, 40, 28, 35)
    program.control(0x01)
    return [Phase(program.accesses, 0)], 0, [
        "diverging wave from 20 units behind a 1-unit array, one line from z = 100 going up",
        "toward the array by half a unit a point, channels 28 to 35. The floor words fall from",
        "50 to 40 along the line.",
    ]


def ring_lateral():
    program = Program()
    program.array(CENTRED)
    program.diverging(0.0, 20.0)
    program.weights(0, 0, random_weights(51))
    program.line(0, 71, -60.0, 50.0, 1.5, 0.0, 40, 27, 36)
    program.control(0x01)
    return [Phase(program.accesses, 0)], 0, [
        "diverging wave from 20 units behind a 1-unit array, one line at z = 50 moving from",
        "x = -60 toward the source by 1.5 units a point, channels 27 to 36. The floor words",
        "fall from 36 to 25 along the line.",
    ]


def ring_focal():
    program = Program()
    program.array(CENTRED)
    program.focused(0.0, 150.0)
    program.weights(0, 0, random_weights(52))
    program.line(0, 72, 30.0, 165.0, 0.0, -0.75, 48, 28, 35)
    program.control(0x01)
    return [Phase(program.accesses, 0)], 0, [
        "focus at (0, 150) and one line 30 units beside it going up from z = 165 by 0.75",
        "units a point, channels 28 to 35. The transmit term drops by 60 samples where the",
        "line passes the focal depth, and the floor words fall from 87 to 61.",
    ]


def ring_edge():
    # ring_upward's line started 1.5 units deeper, where the first point's floor bound (2,622
    # sixteenths of a unit in the model) lies two sixteenths below a word edge, so that a small
    # error in a square of the bound moves the floor word and the held round
    program = Program()
    program.array(CENTRED)
    program.diverging(0.0, 20.0)
    program.weights(0, 0, random_weights(54))
    program.line(0, 76, 0.0, 101.5, 0.0, -0.5, 40, 28, 35)
    program.control(0x01)
    return [Phase(program.accesses, 0)], 0, [
        "diverging wave from 20 units behind a 1-unit array, one line from z = 101.5 going up",
        "toward the array by half a unit a point, channels 28 to 35. The first point's floor",
        "bound lies two sixteenths of a unit below a word edge.",
    ]


def ring_threads():
    # three lines start together, so that thread 5's line set-up runs while threads 6 and 7 wait for
    # theirs. thread 5's line goes up toward the array at the west edge and holds the floor; the
    # other two start deeper at the east edge.
    program = Program()
    program.array(CENTRED)
    program.diverging(0.0, 20.0)
    program.weights(0, 0, random_weights(53))
    program.line(5, 73, -32.0, 100.0, 0.0, -0.5, 40, 0, 7)
    program.line(6, 74, 31.0, 100.0, 0.0, 0.5, 24, 56, 63)
    program.line(7, 75, 31.0, 100.0, 0.0, 0.75, 24, 56, 63)
    program.control(0xE0)
    return [Phase(program.accesses, 0)], 0, [
        "diverging wave from 20 units behind a 1-unit array. Thread 5 runs one line from",
        "(-32, 100) going up toward the array by half a unit a point over channels 0 to 7;",
        "threads 6 and 7 start at (31, 100), going down by 0.5 and 0.75, over channels 56 to 63.",
        "Thread 5's line set-up runs while the other two wait for theirs, and its floor holds",
        "ingress.",
    ]


def arbiter_stall():
    # three emissions of the same eight lines, renumbered, so that the testbench can hold the output in any of them
    programs = []
    for emission in range(3):
        program = Program()
        if emission == 0:
            program.array(CENTRED)
            program.diverging(0.0, 30.0)
            program.weights(0, 0, ripple(hann(31.5, 32, floor=12), 50))
        for thread in range(8):
            program.steered_line(thread, 8 * emission + thread, -7.0 + 2 * thread, 15.0, 0.5, 150)
        program.control(0xFF)
        programs.append(program)
    phases = place_bases([Phase(program.accesses, 0) for program in programs], 0, [1] * 3)
    return phases, 0, [
        "eight lines steered -7 to +7 degrees in steps of 2 degrees from range 15 units, 150 points",
        "each over the full aperture of a 1-unit array, with a diverging wave from 30 units behind.",
        "Three emissions run back to back, and the testbench holds the output in each of them.",
    ]


def line_start():
    # emission B's base is A's last word less 29, so ingress stands at B's base plus 29 when B's lines start,
    # and B's first points read about 74 words past its base
    zones = list(range(16, 16 * 15 + 1, 16))
    first = Program()
    first.array(CENTRED)
    first.zones(zones)
    first.diverging(0.0, 20.0)
    for zone in range(9):
        first.weights(0, zone, ripple(hann(31.5, 16 + 2 * zone, floor=8), 60 + zone))
    first.line(0, 80, 0.0, 10.0, 0.0, 1.0, 120, 16, 47)
    first.control(0x01)

    second = Program()
    for thread in range(8):
        second.steered_line(thread, 81 + thread, thread - 3.0, 150.0, 1.0, 24)
    second.control(0xFF)

    phases = [Phase(first.accesses, 0)]
    emission = model.run(phases, 0).emissions[0]
    phases.append(Phase(second.accesses, highest_word(emission) - model.SPAN_WORDS))
    return phases, 0, [
        "emission A runs one line of 120 points from range 10 units over channels 16 to 47 of a",
        "1-unit array, with a diverging wave from 20 units behind and zones every 16 points.",
        "Emission B is pulsed with its base 29 words below A's last word and starts eight lines",
        "steered -3 to +4 degrees from range 150 units, whose first points read about 74 words past",
        "B's base.",
    ]


CASES = {
    "workload": workload,
    "geometry": geometry,
    "steered_deep": steered_deep,
    "straddle": straddle,
    "straddle_far": straddle_far,
    "weights": weights,
    "pulses": pulses,
    "saturation": saturation,
    "wake": wake,
    "registers": registers,
    "ring_upward": ring_upward,
    "ring_lateral": ring_lateral,
    "ring_focal": ring_focal,
    "ring_threads": ring_threads,
    "ring_edge": ring_edge,
    "out_shift": out_shift,
    "arbiter_stall": arbiter_stall,
    "line_start": line_start,
}

RING_CASES = ("ring_upward", "ring_lateral", "ring_focal", "ring_threads", "ring_edge")


# base rounds

def highest_word(emission):
    return max(point.need_word for line in emission.lines for point in line.points)


def place_bases(phases, pattern, gaps):
    # each base is the earliest after the previous one plus its gap at which
    # the previous emission reads no word beyond the pending base plus the span,
    # and after every word of the one before, which must be summed before the
    # testbench sees STATUS.DESC_FREE and can pulse
    placed = []
    for index, phase in enumerate(phases):
        if index == 0:
            placed.append(Phase(phase.accesses, 0))
            continue
        emissions = model.run(placed, pattern).emissions
        previous = emissions[-1]
        base = previous.base + gaps[index]
        base = max(base, highest_word(previous) - model.SPAN_WORDS + 1)
        if len(emissions) >= 2:
            base = max(base, highest_word(emissions[-2]) + 1)
        placed.append(Phase(phase.accesses, base))
    return placed


# checks and output

def build(name):
    phases, pattern, notes = CASES[name]()
    result = model.run(phases, pattern)

    accesses = []
    for phase, responses in zip(phases, result.responses):
        accesses.append([CaseAccess(access.address, response.data if access.read else access.data,
                                    access.read, response.error)
                         for access, response in zip(phase.accesses, responses)])

    lines = []
    for emission in result.emissions:
        for line in emission.lines:
            lines.append(CaseLine(line.descriptor.number, emission.phase, line.samples))
    rounds = result.rounds + ROUND_MARGIN if result.emissions else 0
    case = Case([CasePhase(access_list, phase.base, phase.queued) for access_list, phase in zip(accesses, phases)],
                pattern, rounds, lines)

    check_case(name, case, result)
    return case, result, notes


def check_case(name, case, result):
    for emission in result.emissions:
        for line in emission.lines:
            for k, point in enumerate(line.points):
                if point.span_error:
                    raise model.ModelError(f"{name}: line {line.descriptor.number} point {k} "
                                           f"spans {point.span_words} words")

    for index, emission in enumerate(result.emissions):
        if name == "pulses" and not model.pulse_certainly_accepted(result.emissions, index):
            raise model.ModelError(f"{name}: pulse {index} may find the queue full")
        if name == "pulses" and index == 2 and highest_word(result.emissions[1]) <= emission.base:
            raise model.ModelError(f"{name}: emission 1 may be summed before pulse 2, which then does not queue")
        if index >= 2 and emission.base <= highest_word(result.emissions[index - 2]):
            raise model.ModelError(f"{name}: pulse {index} comes before emission {index - 2} has its data")

    errors = [(phase, index) for phase, accesses in enumerate(case.phases)
              for index, access in enumerate(accesses.accesses) if access.error]
    expected_errors = {"weights": [(1, 0), (1, 1)]}
    if name == "pulses":
        expected_errors[name] = [(5, index) for index, access in enumerate(case.phases[5].accesses) if not access.read]
    if name in expected_errors and errors != expected_errors[name]:
        raise model.ModelError(f"{name}: SLVERR at {errors}, expected {expected_errors[name]}")
    if name not in expected_errors and name != "registers" and errors:
        raise model.ModelError(f"{name}: unexpected SLVERR at {errors}")

    if name == "saturation":
        check_saturation(result)
    if name in RING_CASES:
        check_ring_fit(name, result)


def check_ring_fit(name, result):
    # every word that the line reads stays in the ring from its first point to its last, so that
    # exact samples can be asked for
    for emission in result.emissions:
        for line in emission.lines:
            lowest = min(point.floor_word for point in line.points)
            highest = max(point.need_word for point in line.points)
            if highest - lowest > model.SPAN_WORDS:
                raise model.ModelError(f"{name}: line {line.descriptor.number} reads words {lowest} to {highest}")


def check_saturation(result):
    points = [point for emission in result.emissions for line in emission.lines for point in line.points]
    shift = result.emissions[0].out_shift
    halves = [point for point in points if point.sum & ((1 << shift) - 1) == 1 << (shift - 1)]
    wanted = {
        "positive rail": any(point.sample == (1 << 23) - 1 for point in points),
        "negative rail": any(point.sample == -(1 << 23) for point in points),
        "half, odd kept part": any(abs(point.sample) < 1 << 22 and (point.sum >> shift) & 1 for point in halves),
        "half, even kept part": any(abs(point.sample) < 1 << 22 and not (point.sum >> shift) & 1 for point in halves),
    }
    missing = [what for what, found in wanted.items() if not found]
    if missing:
        raise model.ModelError(f"saturation: no point with {', '.join(missing)}")


def bench_cycles(case):
    # streaming at one beat a cycle plus about eight cycles an access
    accesses = sum(len(phase.accesses) for phase in case.phases)
    return 64 * case.rounds + 8 * accesses


def summary(name, case, result):
    points = sum(len(line.samples) for line in case.lines)
    spans = [point.span_words for emission in result.emissions for line in emission.lines for point in line.points]
    widest = max(spans) if spans else 0
    bases = [phase.base for phase in case.phases]
    return (f"{name:13s} phases {len(case.phases)}  bases {bases}  rounds {case.rounds}  lines {len(case.lines)}"
            f"  points {points}  widest span {widest} words  about {bench_cycles(case)} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", default=list(CASES))
    parser.add_argument("--output", default=CASES_DIRECTORY)
    arguments = parser.parse_args()

    os.makedirs(arguments.output, exist_ok=True)
    for name in arguments.names:
        case, result, notes = build(name)
        comments = [f"generated by {COMMAND}, do not edit", f"case {name}"] + notes
        write_case(os.path.join(arguments.output, f"{name}.hex"), case, comments)
        print(summary(name, case, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
