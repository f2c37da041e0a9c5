#!/usr/bin/env python3
# ============================================================================
# test_model.py  Self-checks of the reference model and vectors
# ============================================================================

import sys
import tempfile
from collections import deque
from pathlib import Path

import numpy as np

import das_model as model
import make_cases

REPOSITORY = Path(__file__).resolve().parent.parent
COMMITTED = REPOSITORY / "tests" / "cases"

failures = []


def check(name, passed, detail=""):
    status = "PASS" if passed else "FAIL"
    print(f"{status}  {name}" + (f"  ({detail})" if detail else ""))
    if not passed:
        failures.append(name)


# ----------------------------------------------------------------------------
# Systolic row emulation
# ----------------------------------------------------------------------------

def split_word(word):
    return np.array([word & model.FIELD_MASK, (word >> model.FIELD_BITS) & model.FIELD_MASK], dtype=np.int64)


def join_word(fields):
    fields = np.asarray(fields) & model.FIELD_MASK
    return int(fields[0]) | (int(fields[1]) << model.FIELD_BITS)


class Descriptor:
    __slots__ = ("sweep", "phase", "tail", "index", "increment", "weights", "read")

    def __init__(self, sweep, phase, tail, index=0, increment=0, weights=(0, 0), read=False):
        self.sweep = sweep
        self.phase = phase
        self.tail = tail
        self.index = index
        self.increment = increment
        self.weights = weights
        self.read = read


def delay_generator(setup, depths_per_read):
    """S0 output per advance: the tau rotator with its weights, then the tail."""
    rotator = deque((int(setup.start[t]), int(setup.apod[t])) for t in range(model.OFFSETS))
    sweeps = model.DEPTHS // depths_per_read
    for sweep in range(sweeps):
        for phase in range(model.OFFSETS):
            tau, apod = rotator.popleft()
            offset = abs(31 - phase)
            first_depth = depths_per_read * sweep
            step = int(setup.increments[first_depth, phase])
            weights = []
            for depth, index in ((first_depth, tau), (first_depth + 1, tau + step)):
                if depths_per_read == 1 and depth != first_depth:
                    weights.append(0)
                    continue
                aperture = (setup.aperture_base + depth * setup.aperture_slope) // model.APERTURE_UNIT
                weights.append(apod if offset <= aperture and index < model.SAMPLES else 0)
            advance = step
            if depths_per_read == 2:
                advance += int(setup.increments[first_depth + 1, phase])
            rotator.append(((tau + advance) % model.INDEX_LIMIT, apod))
            yield Descriptor(sweep, phase, False, tau, step, tuple(weights), True)
    for phase in range(32):
        yield Descriptor(sweeps, phase, True)


def emulate_chip(setup, schedule, echo, left_words, depths_per_read):
    """One chip, advance by advance, from its own 32 channels and left words."""
    echo = np.asarray(echo, dtype=np.int64)
    even_bank = echo[:, 0::2]
    odd_bank = echo[:, 1::2]
    addresses = model.SAMPLES // 2

    left = deque(int(word) for word in left_words)
    right = []
    beam = []
    slots = np.zeros((model.CHIP_CHANNELS, 2), dtype=np.int64)
    drains = np.zeros((model.CHIP_CHANNELS, 2), dtype=np.int64)

    # Pipeline registers S1 to S4, loaded on every advance
    broadcast = None
    read = None
    selected = None
    weighted = None

    phases = delay_generator(setup, depths_per_read)
    stage0 = next(phases)
    advances = 0
    fill = 4

    while True:
        advances += 1

        # S5: slots and drains
        if weighted is not None:
            if advances <= fill:
                raise RuntimeError("slot stage active during the fill")
            descriptor, products = weighted
            entry = schedule[descriptor.phase]
            first_sweep = descriptor.sweep == 0
            exit_word = join_word(slots[31])
            drain_word = join_word(drains[31])

            exit_present = not (first_sweep and descriptor.phase == 0) and not (descriptor.tail and descriptor.phase != 0)
            exit_to_beam = False
            if exit_present and entry & model.EXIT_RIGHT:
                right.append(exit_word)
            elif exit_present and entry & model.EXIT_BEAM:
                beam.append(exit_word)
                exit_to_beam = True
            if not first_sweep and entry & model.DRAIN_BEAM and not exit_to_beam:
                beam.append(drain_word)

            injected = np.zeros(2, dtype=np.int64)
            if descriptor.phase != 0 and not descriptor.tail and entry & model.INJECT:
                if not left:
                    raise RuntimeError(f"left word missing at sweep {descriptor.sweep} phase {descriptor.phase}")
                injected = model.wrap_field(split_word(left.popleft()))

            if descriptor.phase == 0:
                drains = np.vstack([injected[None, :], slots[:31]])
                slots = model.wrap_field(products)
            else:
                drains = np.vstack([np.zeros((1, 2), dtype=np.int64), drains[:31]])
                carried = np.vstack([injected[None, :], slots[:31]])
                slots = model.wrap_field(carried + products)

            if descriptor.tail and descriptor.phase == 31:
                break

        # S4: products
        if selected is not None:
            descriptor, samples = selected
            factors = np.array(descriptor.weights, dtype=np.int64)
            weighted = (descriptor, (samples * factors[None, :]) >> model.PRODUCT_SHIFT)
        else:
            weighted = None

        # S3: sample of each depth from the even or odd bank
        if read is not None:
            descriptor, even_words, odd_words = read
            pair = []
            for index in (descriptor.index, descriptor.index + descriptor.increment):
                pair.append(odd_words if index & 1 else even_words)
            selected = (descriptor, np.stack(pair, axis=1))
        else:
            selected = None

        # S2: macro read, odd banks at s[9:1], even banks at (s + 1)[10:1] on 9 address bits
        if broadcast is not None:
            descriptor = broadcast
            if descriptor.read:
                odd_address = (descriptor.index >> 1) & (addresses - 1)
                even_address = ((descriptor.index + 1) >> 1) & (addresses - 1)
                read = (descriptor, even_bank[:, even_address], odd_bank[:, odd_address])
            else:
                zero = np.zeros(model.CHIP_CHANNELS, dtype=np.int64)
                read = (descriptor, zero, zero)
        else:
            read = None

        # S1: broadcast register
        broadcast = stage0
        stage0 = next(phases, None)

    if left:
        raise RuntimeError(f"{len(left)} left words not consumed")
    return right, beam, advances


def emulate_and_compare(label, setup, echo_probe, depths_per_read):
    ports = model.chip_ports(echo_probe, setup, depths_per_read)
    first = model.CHIP_CHANNELS * setup.position
    local = echo_probe[first:first + model.CHIP_CHANNELS]
    right, beam, advances = emulate_chip(setup, setup.schedule, local, ports["left"], depths_per_read)
    expected_advances = 4 + (model.DEPTHS // depths_per_read) * model.OFFSETS + 32
    same = (right == [int(w) for w in ports["right"]] and beam == [int(w) for w in ports["beam"]]
            and advances == expected_advances)
    check(f"emulation {label}", same,
          f"right {len(right)}/{len(ports['right'])}, beam {len(beam)}/{len(ports['beam'])}, advances {advances}")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_host_tables():
    probe = model.Probe()
    start, increments = model.delay_tables(probe)
    tau = model.delay_indices(start, increments)
    offsets = model.offset_of_phase(np.arange(model.OFFSETS))
    exact = probe.delay(offsets[:, None], np.arange(model.DEPTHS)[None, :])
    error = np.abs(tau - exact).max()
    check("delay table follows equation (1)", error <= 0.5 + 1e-9, f"largest rounding error {error:.3f} samples")
    check("increments are 0 or 1", set(np.unique(increments)) <= {0, 1})
    check("tau below 2,048", tau.max() < model.INDEX_LIMIT, f"largest tau {tau.max()}")

    steep = model.Probe(steering_degrees=0.0)
    check("zero steering keeps increments 0 or 1", model.delay_tables(steep)[1].max() <= 1)

    bad = increments.copy()
    bad[5, 3] = 2
    try:
        model.check_tables(start, bad)
        check("table check rejects an increment of 2", False)
    except ValueError:
        check("table check rejects an increment of 2", True)
    big = start.copy()
    big[0] = 2000
    try:
        model.check_tables(big, increments)
        check("table check rejects tau of 2,048", False)
    except ValueError:
        check("table check rejects tau of 2,048", True)


def check_arithmetic():
    setup = make_cases.random_setup(1, 0)
    setup.start = np.zeros(model.OFFSETS, dtype=np.int64)
    setup.increments = np.zeros((model.DEPTHS, model.OFFSETS), dtype=np.int64)
    setup.apod = np.full(model.OFFSETS, 255, dtype=np.int64)
    setup.aperture_base = 0xFFFF
    echo = np.zeros((32, model.SAMPLES), dtype=np.int64)
    echo[:, 0] = -32768
    echo[:, 1] = -1
    weighted = model.products(echo[:, :], setup)
    check("product of -32768 and 255", weighted[0, 0, 0] == -130560, str(weighted[0, 0, 0]))
    echo[:, 0] = -1
    weighted = model.products(echo, setup)
    check("product shift floors toward minus infinity", weighted[0, 0, 0] == -4, str(weighted[0, 0, 0]))
    check("field wrap", model.wrap_field(1 << 23) == -(1 << 23) and model.wrap_field(-1) == -1)


def check_registers():
    setup = make_cases.random_setup(4, 2)
    writes = model.register_writes(setup)
    rebuilt, schedule = model.setup_from_writes(writes)
    same = (rebuilt.count == 4 and rebuilt.position == 2 and rebuilt.hop == setup.hop
            and rebuilt.quiet == setup.quiet and np.array_equal(rebuilt.start, setup.start)
            and np.array_equal(rebuilt.apod, setup.apod) and np.array_equal(rebuilt.increments, setup.increments)
            and rebuilt.aperture_base == setup.aperture_base and rebuilt.aperture_slope == setup.aperture_slope
            and schedule == setup.schedule)
    check("register writes round trip", same, f"{len(writes)} writes")
    chip = [data for address, data in writes if address == model.REG_CHIP]
    check("CHIP holds COUNT and POSITION", chip == [0x24], hex(chip[0]))
    inc_first = [data for address, data in writes if address in (0x1000, 0x1001)]
    expect = [sum(int(setup.increments[0, t]) << t for t in range(32)),
              sum(int(setup.increments[0, 32 + t]) << t for t in range(32))]
    check("INC halves hold phases 0-31 and 32-63", inc_first == expect)


def check_schedules():
    for count in range(1, 5):
        for position in range(count):
            base = model.CHIP_CHANNELS * position
            entries = model.schedule_entries(count, position)
            streams = {"left": [], "right": [], "beam": []}

            # Words tagged (sweep, column) over three sweeps, in the order they leave
            for sweep in range(3):
                for phase in range(64):
                    entry = entries[phase]
                    exit_tag = (sweep - 1, base - 1) if phase == 0 else (sweep, base + 63 - phase)
                    drain_tag = (sweep - 1, base - 1 - phase) if 1 <= phase <= 31 else (sweep - 1, None)
                    if phase and entry & model.INJECT:
                        streams["left"].append((sweep, base + 31 - phase))
                    exit_to_beam = False
                    if entry & model.EXIT_RIGHT:
                        streams["right"].append(exit_tag)
                    elif entry & model.EXIT_BEAM:
                        streams["beam"].append(exit_tag)
                        exit_to_beam = True
                    if entry & model.DRAIN_BEAM and not exit_to_beam:
                        streams["beam"].append(drain_tag)

            listed = model.port_columns(count, position)
            width = model.CHIP_CHANNELS * count
            good = True
            for port, stream in streams.items():
                middle = [column for sweep, column in stream if sweep == 1]
                ordered = [tag[0] for tag in stream] == sorted(tag[0] for tag in stream)
                inside = all(column is not None and 0 <= column < width for column in middle)
                good = good and ordered and inside and middle == listed[port]
            check(f"schedule {position} of {count} gives the word order", good,
                  ", ".join(f"{port} {len(listed[port])}" for port in listed))


def check_emulations():
    for count, position in ((4, 0), (4, 1), (4, 2), (4, 3), (1, 0), (2, 0), (2, 1), (3, 1)):
        setup = make_cases.random_setup(count, position)
        echo = make_cases.random_windows(count, 1)[0]
        emulate_and_compare(f"random {position} of {count}", setup, echo, 2)

    setup = make_cases.oddinc_setup(4, 2)
    echo = make_cases.oddinc_windows(4)[0]
    emulate_and_compare("oddinc 2 of 4, one depth per read", setup, echo, 1)
    setup = make_cases.point_setup(4, 3)
    emulate_and_compare("point 3 of 4, one depth per read", setup, make_cases.point_windows(4)[0], 1)


def check_focus():
    setup = make_cases.point_setup(4, 0)
    beam = model.image(make_cases.point_windows(4)[0], setup)
    level = make_cases.envelope(beam)
    background = np.median(level)
    for column, depth, _ in make_cases.PROBE_POINTS:
        area = level[max(0, column - 6):column + 7, max(0, depth - 40):depth + 41]
        peak = np.unravel_index(np.argmax(area), area.shape)
        peak_column = peak[0] + max(0, column - 6)
        peak_depth = peak[1] + max(0, depth - 40)
        near = abs(peak_column - column) <= 1 and abs(peak_depth - depth) <= 4
        contrast = area.max() / background
        check(f"reflector at column {column} depth {depth} is focused", near and contrast > 20,
              f"peak at ({peak_column}, {peak_depth}), {20 * np.log10(contrast):.0f} dB over median")


def read_words(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_case_files(root):
    for case in make_cases.CASES:
        folder = root / case.name
        params = read_words(folder / "params.mem")
        writes = [((value >> 32) & 0x1FFF, value & 0xFFFFFFFF) for value in read_words(folder / "regs.mem")]
        setup, schedule = model.setup_from_writes(writes)
        windows = params[5]
        depths_per_read = params[6]
        counts_ok = len(params) == 16 and params[4] == len(writes) and params[0] == setup.count
        for window in range(windows):
            echo = np.zeros((model.CHIP_CHANNELS, model.SAMPLES), dtype=np.int64)
            for group in range(4):
                rows = (folder / f"w{window}_echo{group}.mem").read_text().split()
                for sample, row in enumerate(rows):
                    value = int(row, 16)
                    for channel in range(8):
                        field = (value >> (16 * channel)) & 0xFFFF
                        echo[8 * group + channel, sample] = field - 0x10000 if field & 0x8000 else field
            left = read_words(folder / f"w{window}_left.mem")
            right = read_words(folder / f"w{window}_right.mem")
            beam = read_words(folder / f"w{window}_beam.mem")
            counts_ok = counts_ok and [len(left), len(right), len(beam)] == params[7:10]
            got_right, got_beam, _ = emulate_chip(setup, schedule, echo, left, depths_per_read)
            check(f"case {case.name} window {window} from its files", got_right == right and got_beam == beam,
                  f"left {len(left)}, right {len(right)}, beam {len(beam)}")
        check(f"case {case.name} parameters", counts_ok, " ".join(f"{value:x}" for value in params[:10]))


def check_generated():
    with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
        written = {}
        for root in (Path(first), Path(second)):
            for case in make_cases.CASES:
                make_cases.write_case(root / case.name, make_cases.case_files(case, 2))
            (root / "README.rst").write_text(make_cases.readme_text(2))
            written[root] = {path.relative_to(root): path.read_bytes() for path in root.rglob("*") if path.is_file()}
        runs = list(written.values())
        check("generator is deterministic", runs[0] == runs[1], f"{len(runs[0])} files")

        size = sum(len(data) for data in runs[0].values())
        check("total size under 10 MB", size < 10e6, f"{size / 1e6:.2f} MB")

        check_case_files(Path(first))

        if COMMITTED.is_dir():
            committed = {path.relative_to(COMMITTED): path.read_bytes() for path in COMMITTED.rglob("*") if path.is_file()}
            stale = sorted(str(name) for name in set(committed) ^ set(runs[0]))
            stale += sorted(str(name) for name in runs[0] if name in committed and committed[name] != runs[0][name])
            check("tests/cases matches the generator", not stale, ", ".join(stale[:4]))
        else:
            check("tests/cases matches the generator", False, "tests/cases is missing")


def main():
    check_host_tables()
    check_arithmetic()
    check_registers()
    check_schedules()
    check_focus()
    check_emulations()
    check_generated()
    print(f"{'FAIL' if failures else 'PASS'}  {len(failures)} failed checks")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
