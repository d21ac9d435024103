import glob
import math
import os
import random
import re

import pytest

import case_file
import gen_cases
import grumium_bf_model as model
import throughput
from grumium_bf_model import (Geometry, LineDescriptor, RegisterFile, TransmitDescriptor, point_position,
                              receive_delay, sqrt36, transmit_term, weight_address)

# the specification's bound on the table root, relative part
SPEC_ROOT_ERROR = 3.0e-4

# worst relative error found over every table interval and shift
ROOT_ERROR = 3.0e-4

LSB = 1 / 16
CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def root_extremes():
    # every table entry and fraction, with the dropped bits all clear and all
    # set, at every shift
    for j in range(18):
        for i in range(16, 64):
            for fraction in range(256):
                for low in (0, (1 << 22) - 1):
                    xn = (i << 30) | (fraction << 22) | low
                    x = xn >> (2 * j)
                    if x:
                        yield x


def root_error(x):
    exact = math.sqrt(x)
    return exact - sqrt36(x), exact


# square root

def test_sqrt_table_ends():
    assert model.SQRT_TABLE[16] == 16384
    assert model.SQRT_TABLE[64] == 32768
    assert model.SQRT_TABLE[32] == round(math.sqrt(2) * 2**14)
    assert len(model.SQRT_TABLE) == 49


def test_sqrt36_exact_at_table_points():
    # squares of 4, 5, 6 and 7 fall on exact table entries
    for root in (4, 5, 6, 7):
        for shift in range(15):
            assert sqrt36((root << shift) ** 2) == root << shift


def test_sqrt36_within_specification_bound():
    worst = max(root_extremes(), key=lambda x: root_error(x)[0] - SPEC_ROOT_ERROR * math.sqrt(x))
    error, exact = root_error(worst)
    assert abs(error) < SPEC_ROOT_ERROR * exact + 1, (
        f"sqrt36({worst:#x}) = {sqrt36(worst)}, exact {exact:.3f}, error {error / exact:.2e} of the value")


def test_sqrt36_within_measured_bound():
    for x in root_extremes():
        error, exact = root_error(x)
        assert abs(error) < ROOT_ERROR * exact + 1, hex(x)

    generator = random.Random(1)
    for _ in range(20000):
        x = generator.randrange(1, 1 << 36)
        error, exact = root_error(x)
        assert abs(error) < ROOT_ERROR * exact + 1, hex(x)


def test_sqrt36_monotonic():
    # within one shift the result follows xn[35:22]
    previous = 0
    for i in range(16, 64):
        for fraction in range(256):
            s = model.SQRT_TABLE[i] + (((model.SQRT_TABLE[i + 1] - model.SQRT_TABLE[i]) * fraction) >> 8)
            assert s >= previous
            previous = s
    assert previous <= model.SQRT_TABLE[64]

    # across every change of shift
    for bit in range(1, 36):
        edge = 1 << bit
        assert sqrt36(edge - 1) <= sqrt36(edge)

    generator = random.Random(2)
    for _ in range(20000):
        x = generator.randrange(0, 1 << 36)
        y = min(x + generator.randrange(0, 1 << generator.randrange(1, 36)), (1 << 36) - 1)
        assert sqrt36(x) <= sqrt36(y)


# delays against the reference paper

def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def paper_delay(point, source, reference, element, diverging):
    # equations 6, 9 and 10, or 17 for a source behind the array; between the
    # array and the focus the source term is subtracted
    t_v = distance(source, reference)
    to_point = distance(point, source)
    receive = distance(element, point)
    if diverging:
        return to_point + receive - t_v
    if point[1] >= source[1]:
        return t_v + to_point + receive
    return t_v - to_point + receive


def fixed4(value):
    return math.floor(value * 16 + 0.5)


ARRAYS = {
    "linear": (gen_cases.LINEAR.elem_x0, gen_cases.LINEAR.pitch),
    "phased": (gen_cases.PHASED.elem_x0, gen_cases.PHASED.pitch),
}

EMISSIONS = {
    "focused linear": ("linear", (25.0, 78.0), (25.0, 0.0), False),
    "diverging linear": ("linear", (-12.0, -129.87), (-12.0, 0.0), True),
    "focused phased": ("phased", (134.4, 501.8), (0.0, 0.0), False),
    "diverging phased": ("phased", (0.0, -64.94), (0.0, 0.0), True),
}


@pytest.mark.parametrize("name", EMISSIONS)
def test_delays_against_paper(name):
    array, source, reference, diverging = EMISSIONS[name]
    geometry = Geometry(*ARRAYS[array])
    t_v = distance(source, reference)
    transmit = TransmitDescriptor(fixed4(source[0]), fixed4(source[1]), fixed4(-t_v if diverging else t_v))
    source_register = (transmit.vx / 16, transmit.vz / 16)

    generator = random.Random(name)
    checked = 0
    for _ in range(400):
        x = generator.uniform(-150.0, 150.0)
        z = generator.uniform(20.0, 1000.0)
        line = LineDescriptor(fixed4(x), fixed4(z), 0, 0, 1, 0, 0, 63)
        px, pz = point_position(line, 0)
        t_x = transmit_term(px, pz, transmit)
        point = (px / 16, pz / 16)
        for channel in range(0, 64, 3):
            xe = geometry.xe(channel)
            tau = receive_delay(px, pz, xe, t_x)
            if tau in (0, (1 << 18) - 1):
                continue
            expected = paper_delay(point, source_register, reference, (xe / 16, 0.0), diverging)
            roots = distance(point, source_register) + distance(point, (xe / 16, 0.0))
            tolerance = ROOT_ERROR * roots + 2 * LSB + LSB
            assert abs(tau / 16 - expected) <= tolerance, (name, point, channel, tau / 16, expected)
            checked += 1
    assert checked > 5000


def test_virtual_source_behind_linear_array():
    # 10 mm behind, point at 30 mm on the axis, element at 0: (40 - 10 + 30) mm
    behind = gen_cases.units(10.0)
    depth = gen_cases.units(30.0)
    expected = gen_cases.units(60.0)
    assert expected == pytest.approx(779.2, abs=0.05)
    assert paper_delay((0.0, depth), (0.0, -behind), (0.0, 0.0), (0.0, 0.0), True) == pytest.approx(expected)

    transmit = TransmitDescriptor(0, fixed4(-behind), fixed4(-behind))
    line = LineDescriptor(0, fixed4(depth), 0, 0, 1, 0, 0, 0)
    px, pz = point_position(line, 0)
    geometry = Geometry(0, gen_cases.LINEAR.pitch)
    assert geometry.xe(0) == 0
    tau = receive_delay(px, pz, geometry.xe(0), transmit_term(px, pz, transmit)) / 16
    tolerance = ROOT_ERROR * (behind + 2 * depth) + 2 * LSB + 3 * LSB / 2
    assert tau == pytest.approx(expected, abs=tolerance)

    # the forms without the sign rule land two rings late or at zero
    assert abs(tau - (behind + (behind + depth) + depth)) > 200
    assert abs(tau - 0.0) > 200


def test_span_of_steered_deep_point():
    # phased array, aperture of plus and minus 90 units, 30 degrees, range 600
    geometry = Geometry(gen_cases.PHASED.elem_x0, gen_cases.PHASED.pitch)
    px, pz = fixed4(300.0), fixed4(519.6)
    lo, hi = geometry.xe(0), geometry.xe(63)
    r_min = model.receive_distance(px, pz, max(lo, min(px, hi)))
    r_max = model.receive_distance(px, pz, lo)
    assert (r_max - r_min) / 16 == pytest.approx(89.3, abs=0.5)
    assert r_min / 16 == pytest.approx(560.4, abs=0.5)


# arithmetic

def test_round_half_even():
    cases = [(5, 1, 2), (7, 1, 4), (6, 1, 3), (-5, 1, -2), (-7, 1, -4), (-6, 1, -3),
             (0x60, 6, 2), (0x20, 6, 0), (0x21, 6, 1), (-0x20, 6, 0), (-0x60, 6, -2), (-0x61, 6, -2),
             (12345, 0, 12345)]
    for value, shift, expected in cases:
        assert model.round_half_even(value, shift) == expected, (value, shift)


def test_sat24_and_interpolate():
    assert model.sat24(1 << 23) == (1 << 23) - 1
    assert model.sat24(-(1 << 23) - 1) == -(1 << 23)
    assert model.interpolate(-32768, 32767, 15) == -32768 + ((65535 * 15) >> 4)
    assert model.interpolate(32767, -32768, 1) == 32767 + ((-65535) >> 4)
    assert model.interpolate(100, 101, 15) == 100


def test_reads_lie_between_floor_and_need():
    generator = random.Random(3)
    registers = RegisterFile()
    for address in range(0x800, 0xC00, 4):
        registers.write(address, 0x01010101, set())
    for _ in range(200):
        registers.values[model.GEOM_X0] = generator.randrange(-30000, 0) & 0xFFFFF
        registers.values[model.GEOM_PITCH] = generator.randrange(400, 1100)
        registers.values[model.TX_VX] = generator.randrange(-3000, 3000) & 0xFFFF
        registers.values[model.TX_VZ] = generator.randrange(-3000, 12000) & 0xFFFF
        registers.values[model.TX_TV] = generator.randrange(-3000, 12000) & 0xFFFFF
        first = generator.randrange(0, 64)
        line = model.LineDescriptor(generator.randrange(-3000, 3000), generator.randrange(0, 16000),
                                    generator.randrange(-8192, 8192), generator.randrange(-8192, 8192),
                                    4, 0, first, generator.randrange(first, 64))
        run = model.LineRun(0, line, registers.transmit)
        for k in range(4):
            model.run_point(run, k, 0, registers, 0, registers.geometry, registers.zones, 6, 0)


def test_floor_covers_the_rest_of_the_line():
    # lines going deeper, rising toward the array and running sideways, under
    # diverging and focused transmits, many of them crossing the focal depth
    generator = random.Random(5)
    registers = RegisterFile()
    for address in range(0x800, 0xC00, 4):
        registers.write(address, 0x01010101, set())
    crossings = 0
    for _ in range(300):
        registers.values[model.GEOM_X0] = generator.randrange(-30000, 0) & 0xFFFFF
        registers.values[model.GEOM_PITCH] = generator.randrange(200, 1100)
        registers.values[model.TX_VX] = generator.randrange(-2000, 2000) & 0xFFFF
        registers.values[model.TX_VZ] = generator.randrange(-2000, 4000) & 0xFFFF
        registers.values[model.TX_TV] = generator.randrange(-3000, 4000) & 0xFFFFF
        first = generator.randrange(0, 64)
        points = generator.randrange(2, 48)
        line = model.LineDescriptor(generator.randrange(-2000, 2000), generator.randrange(0, 4000),
                                    generator.randrange(-8192, 8192), generator.randrange(-8192, 8192),
                                    points, 0, first, generator.randrange(first, 64))
        run = model.LineRun(0, line, registers.transmit)
        lowest_read = math.inf
        reads = []
        for k in range(points):
            point = model.run_point(run, k, 0, registers, 0, registers.geometry, registers.zones, 6, 0)
            run.points.append(point)
            reads.append(min(point.taus.values()) >> 6)
        for k, point in enumerate(run.points):
            assert point.floor_word <= min(reads[k:]), (line, registers.transmit, k)
        vz = registers.transmit.vz
        crossings += (run.points[0].pz < vz) != (run.points[-1].pz < vz)
    assert crossings >= 10


def test_floor_of_a_deep_line_is_its_own_point():
    # a diverging wave and a line going deeper from inside the aperture keep the
    # floor of each point, so the span allowed to such lines is not reduced
    geometry = Geometry(gen_cases.PHASED.elem_x0, gen_cases.PHASED.pitch)
    transmit = TransmitDescriptor(0, fixed4(-40.0), fixed4(-40.0))
    line = LineDescriptor(fixed4(4.2), fixed4(59.85), 573, 4086, 600, 0, 0, 63)
    lo, hi = geometry.xe(0), geometry.xe(63)
    run = model.LineRun(0, line, transmit)
    for k in range(0, 600, 7):
        px, pz = point_position(line, k)
        t_x = transmit_term(px, pz, transmit)
        own = (t_x + model.receive_distance(px, pz, max(lo, min(px, hi)))) >> 6
        assert model.floor_word(0, line, k, transmit, lo, hi, run.end, run.crossing) == own


def test_echo_pattern():
    h = model.echo_hash(0, 0)
    assert model.echo_sample(0, 0, 0) == model.signed(h & 0xFFFF, 16)
    loud = {model.echo_sample(1, m, channel) for m in range(64) for channel in range(8)}
    assert loud == {32767, -32768}


# register map

def test_register_map():
    registers = RegisterFile(lanes=7)
    assert registers.read(model.ID) == (True, 0x42460807)
    assert registers.read(model.CTRL) == (True, 0xC00)
    assert registers.read(model.line_register(5, model.LINE_APER)) == (True, 0x3F00)
    assert registers.read(model.zone_register(15)) == (True, 0x1FFF)
    assert not registers.write(model.ID, 0, set())
    assert not registers.write(0x018, 0, set())
    assert registers.read(0x018) == (False, 0)
    assert registers.read(0x800) == (False, 0)
    assert registers.write(model.ERRORS, 7, set())

    registers.write(model.line_register(2, model.LINE_STEP), 0xFFFF2001, set())
    line = registers.line(2)
    assert (line.step_x, line.step_z) == (-8191, -1)
    registers.write(model.GEOM_X0, 0x80000, set())
    assert registers.geometry.elem_x0 == -(1 << 19)


def test_weight_staging_and_held_sets():
    registers = RegisterFile()
    low, high = weight_address(1, 2, 8), weight_address(1, 2, 12)
    assert registers.write(low, 0x04030201, set())
    assert registers.weight(1, 2, 8) is None
    assert registers.write(high, 0x08070605, set())
    assert [registers.weight(1, 2, channel) for channel in range(8, 16)] == [1, 2, 3, 4, 5, 6, 7, 8]

    # a refused low half leaves the staging register alone
    assert registers.write(weight_address(0, 0, 0), 0xA0A0A0A0, set())
    assert not registers.write(weight_address(1, 0, 0), 0xB0B0B0B0, {1})
    assert not registers.write(weight_address(1, 2, 12), 0xB0B0B0B0, {1})
    assert registers.weight(1, 2, 12) == 5
    assert registers.write(weight_address(0, 5, 60), 0x44332211, {1})
    assert [registers.weight(0, 5, channel) for channel in range(56, 64)] == [0xA0] * 4 + [0x11, 0x22, 0x33, 0x44]


def test_live_register_change_is_refused():
    program = gen_cases.Program()
    program.array(gen_cases.PHASED)
    program.weights(0, 0, [10] * 64)
    program.line(0, 1, 0.0, 40.0, 0.0, 1.0, 4)
    program.control(1)
    second = gen_cases.Program()
    second.array(gen_cases.LINEAR)
    with pytest.raises(model.ModelError, match="geometry"):
        model.run([model.Phase(program.accesses, 0), model.Phase(second.accesses, 60)], 0)


def test_out_shift_taken_with_the_pulse():
    program = gen_cases.Program()
    program.array(gen_cases.PHASED)
    program.weights(0, 0, [200] * 64)
    program.line(0, 1, 0.0, 40.0, 0.0, 1.0, 4)
    program.control(1, out_shift=6)
    shift = gen_cases.Program()
    shift.control(1, out_shift=2)
    alone = model.run([model.Phase(program.accesses, 0)], 0).emissions[0]

    # a write under running lines is accepted and counts from the next pulse on
    result = model.run([model.Phase(program.accesses, 0), model.Phase(shift.accesses, None),
                        model.Phase([], 60)], 0)
    assert not any(response.error for response in result.responses[1])
    first, second = result.emissions
    assert (first.out_shift, second.out_shift) == (6, 2)
    assert first.lines[0].samples == alone.lines[0].samples
    points = second.lines[0].points
    assert [point.sample for point in points] == [model.sat24(model.round_half_even(point.sum, 2)) for point in points]
    assert any(model.round_half_even(point.sum, 2) != model.round_half_even(point.sum, 6) << 4 for point in points)

    # zones are still read live
    zones = gen_cases.Program()
    zones.zones([2])
    with pytest.raises(model.ModelError, match="zones"):
        model.run([model.Phase(program.accesses, 0), model.Phase(zones.accesses, None)], 0)


def test_descriptors_held_while_an_emission_waits():
    registers = RegisterFile()
    for address in (model.TX_VX, model.TX_TV, model.line_register(7, model.LINE_X0),
                    model.line_register(0, model.LINE_APER)):
        assert not registers.write(address, 5, set(), descriptors_held=True)
        assert registers.write(address, 5, set())
    assert not model.is_descriptor(model.line_register(0, 0x14))
    assert registers.write(model.CTRL, 0x103, set(), descriptors_held=True)
    assert registers.write(model.GEOM_PITCH, 9, set(), descriptors_held=True)

    # the emission that waits keeps the descriptors that it was pulsed with
    program = gen_cases.Program()
    program.array(gen_cases.PHASED)
    program.weights(0, 0, [10] * 64)
    program.line(0, 1, 0.0, 40.0, 0.0, 1.0, 4)
    program.control(1)
    later = gen_cases.Program()
    later.line(0, 2, 8.0, 50.0, 0.0, 1.0, 4)
    result = model.run([model.Phase(program.accesses, 0), model.Phase(later.accesses, None, queued=True)], 0)
    assert all(response.error for response in result.responses[1])
    assert result.emissions[0].lines[0].descriptor.number == 1
    with pytest.raises(model.ModelError, match="queued"):
        model.run([model.Phase(later.accesses, None, queued=True)], 0)


def test_ring_case_must_fit_the_ring():
    program = gen_cases.Program()
    program.array(gen_cases.CENTRED)
    program.focused(0.0, 150.0)
    program.weights(0, 0, gen_cases.random_weights(52))
    program.line(0, 72, 30.0, 165.0, 0.0, -0.75, 64, 28, 35)
    program.control(1)
    result = model.run([model.Phase(program.accesses, 0)], 0)
    with pytest.raises(model.ModelError, match="reads words"):
        gen_cases.check_ring_fit("ring_focal", result)


# case files

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_file_matches_model(name, tmp_path):
    path = os.path.join(CASES_DIRECTORY, f"{name}.hex")
    assert os.path.exists(path), f"{path} missing, run {gen_cases.COMMAND}"

    case, result, notes = gen_cases.build(name)
    fresh = tmp_path / f"{name}.hex"
    case_file.write_case(fresh, case, [f"generated by {gen_cases.COMMAND}, do not edit", f"case {name}"] + notes)
    with open(path) as stored:
        assert stored.read() == fresh.read_text(), f"{path} is stale, run {gen_cases.COMMAND}"

    # the stored program alone gives the stored samples
    stored_case = case_file.read_case(path)
    rerun = model.run(stored_case.model_phases(), stored_case.pattern)
    for phase, responses in zip(stored_case.phases, rerun.responses):
        for access, response in zip(phase.accesses, responses):
            assert access.error == response.error
            if access.read:
                assert access.data == response.data
    expected = [(line.descriptor.number, emission.phase, line.samples)
                for emission in rerun.emissions for line in emission.lines]
    assert expected == [(line.number, line.phase, line.samples) for line in stored_case.lines]
    assert stored_case.rounds >= rerun.rounds
    assert all(not point.span_error for emission in rerun.emissions
               for line in emission.lines for point in line.points)


def test_every_case_file_is_generated():
    stored = {os.path.basename(path)[:-4] for path in glob.glob(os.path.join(CASES_DIRECTORY, "*.hex"))}
    assert stored == set(gen_cases.CASES)


# throughput estimate

def test_throughput_estimate():
    emission = throughput.case_emission("workload")
    figures = throughput.Block(emission, 8).run()
    assert figures.taps == 4 * 128 * 64
    assert figures.taps_per_cycle >= throughput.REQUIRED_TAPS_PER_CYCLE
    assert figures.longest_clean_latency == 13

    straddling = throughput.Block(throughput.case_emission("straddle"), 8).run()
    assert straddling.longest_clean_latency <= 16


def test_held_ring_cases_name_their_first_floor():
    # with the output held from before the pulse, the floor stays at the first
    # point's floor word, and the testbench expects ingress to stop one round past it plus 29
    bench = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "grumium_bf_tb.sv")).read()
    named = dict((name, int(word)) for name, word in re.findall(r'"(ring_\w+)": return (\d+);', bench))
    assert set(named) == {"ring_upward", "ring_lateral", "ring_threads", "ring_edge"}
    for name, word in named.items():
        case, result, notes = gen_cases.build(name)
        # the lowest first-point floor of the lines holds ingress
        assert min(line.points[0].floor_word for line in result.emissions[0].lines) == word, name

