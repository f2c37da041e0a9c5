#!/usr/bin/env python3
# ============================================================================
# make_cases.py  Testbench vectors from the reference model
# ============================================================================

import argparse
import struct
import sys
import zlib
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import das_model as model

COMMAND = "python3 model/make_cases.py --out tests/cases"
PARAM_LINES = 16
GROUP_CHANNELS = 8
WORD_DIGITS = 12

PROBE = model.Probe()

# Reflectors as (column, depth index, relative amplitude)
PROBE_POINTS = (
    (16, 160, 1.0),
    (40, 320, 0.9),
    (64, 480, 1.0),
    (95, 560, 0.8),
    (32, 640, 0.7),
    (110, 760, 0.9),
    (80, 880, 0.6),
    (20, 960, 0.7),
)
SINGLE_POINTS = (
    (8, 200, 1.0),
    (24, 420, 0.9),
    (16, 640, 0.8),
    (31, 860, 0.7),
)

POINT_SEED = 11
SINGLE_SEED = 12
RANDOM_SEED = 21
ODDINC_SEED = 31


@dataclass(frozen=True)
class Case:
    name: str
    count: int
    position: int
    data: str
    windows: int = 1


CASES = (
    Case("point_k1", 4, 1, "point"),
    Case("random_k2", 4, 2, "random", windows=2),
    Case("point_k0", 4, 0, "point"),
    Case("point_k3", 4, 3, "point"),
    Case("oddinc_k1", 4, 1, "oddinc"),
    Case("single", 1, 0, "point"),
)


# ----------------------------------------------------------------------------
# Case contents
# ----------------------------------------------------------------------------

def point_setup(count, position):
    start, increments = model.delay_tables(PROBE)

    # Half-aperture of about one pitch per F-number 1 at every depth, from two channels up.
    slope = round(model.APERTURE_UNIT * PROBE.depth_step / (2.0 * PROBE.pitch))
    return model.Setup(count, position, start, model.hann_apodization(), increments,
                       aperture_base=2 * model.APERTURE_UNIT, aperture_slope=slope)


def point_windows(count):
    if count == 1:
        rng = np.random.default_rng(SINGLE_SEED)
        return [model.point_echo(PROBE, model.CHIP_CHANNELS, SINGLE_POINTS, rng)]
    rng = np.random.default_rng(POINT_SEED)
    return [model.point_echo(PROBE, model.CHIP_CHANNELS * count, PROBE_POINTS, rng)]


def random_setup(count, position):
    rng = np.random.default_rng(RANDOM_SEED)
    start = rng.integers(0, 1100, size=model.OFFSETS, dtype=np.int64)
    start[[0, 31, 40, 63]] = [1023, 0, 7, 1024]
    probability = rng.uniform(0.05, 0.95, size=model.OFFSETS)
    increments = model.bounded_increments(start, probability, rng)
    apod = rng.integers(0, 256, size=model.OFFSETS, dtype=np.int64)
    apod[[5, 31, 50, 63]] = [0, 255, 0, 255]
    return model.Setup(count, position, start, apod, increments,
                       aperture_base=0x0180, aperture_slope=0x000B, hop=3, quiet=40)


def random_windows(count, windows):
    rng = np.random.default_rng(RANDOM_SEED + 1)
    return [model.random_echo(model.CHIP_CHANNELS * count, rng) for _ in range(windows)]


def oddinc_setup(count, position):
    rng = np.random.default_rng(ODDINC_SEED)
    start = 2 * rng.integers(0, 450, size=model.OFFSETS, dtype=np.int64) + 1
    start[[0, 31, 63]] = [7, 7, 1023]
    increments = model.bounded_increments(start, np.full(model.OFFSETS, 0.5), rng, ones_first=32)
    apod = rng.integers(1, 256, size=model.OFFSETS, dtype=np.int64)
    apod[[10, 31]] = 255
    return model.Setup(count, position, start, apod, increments,
                       aperture_base=32 * model.APERTURE_UNIT, aperture_slope=0)


def oddinc_windows(count):
    rng = np.random.default_rng(ODDINC_SEED + 1)
    return [model.random_echo(model.CHIP_CHANNELS * count, rng)]


def case_inputs(case):
    if case.data == "point":
        return point_setup(case.count, case.position), point_windows(case.count)
    if case.data == "random":
        return random_setup(case.count, case.position), random_windows(case.count, case.windows)
    if case.data == "oddinc":
        return oddinc_setup(case.count, case.position), oddinc_windows(case.count)
    raise ValueError(f"unknown data kind {case.data}")


# ----------------------------------------------------------------------------
# File text
# ----------------------------------------------------------------------------

def lines(values, digits):
    return "".join(f"{int(value):0{digits}x}\n" for value in values)


def echo_text(echo, position, group):
    first = model.CHIP_CHANNELS * position + GROUP_CHANNELS * group
    channels = echo[first:first + GROUP_CHANNELS] & 0xFFFF
    rows = []
    for sample in range(model.SAMPLES):
        rows.append("".join(f"{int(channels[j, sample]):04x}" for j in reversed(range(GROUP_CHANNELS))))
    return "\n".join(rows) + "\n"


def case_files(case, depths_per_read):
    setup, windows = case_inputs(case)
    writes = model.register_writes(setup)
    files = {"regs.mem": lines(((address << 32) | data for address, data in writes), WORD_DIGITS)}

    counts = None
    for index, echo in enumerate(windows):
        ports = model.chip_ports(echo, setup, depths_per_read)
        for port in ("left", "right", "beam"):
            files[f"w{index}_{port}.mem"] = lines(ports[port], WORD_DIGITS)
        for group in range(4):
            files[f"w{index}_echo{group}.mem"] = echo_text(echo, case.position, group)
        counts = [len(ports[port]) for port in ("left", "right", "beam")]

    params = [case.count, case.position, setup.hop, setup.quiet, len(writes), len(windows), depths_per_read]
    params += counts
    params += [0] * (PARAM_LINES - len(params))
    files["params.mem"] = lines(params, 8)
    return files


def readme_text(depths_per_read):
    sweeps = model.DEPTHS // depths_per_read
    case_rows = []
    for case in CASES:
        columns = model.port_columns(case.count, case.position)
        case_rows.append((case.name, str(case.count), str(case.position), str(case.windows), case.data,
                          str(sweeps * len(columns["left"])), str(sweeps * len(columns["right"])),
                          str(sweeps * len(columns["beam"]))))
    points = ", ".join(f"({c}, {z})" for c, z, _ in PROBE_POINTS)
    single = ", ".join(f"({c}, {z})" for c, z, _ in SINGLE_POINTS)

    return f"""=======================
Beamformer test vectors
=======================

.. sectnum::

Origin
======

Every file in this folder is written by the reference model in ``model/`` and must not be edited
by hand. They are regenerated from the repository root with the command below. The generator uses
fixed seeds, so a rerun gives identical files.

.. code-block:: sh

   {COMMAND}

The files are plain text for ``$readmemh``. Each line holds one hexadecimal word, without address
markers or comments. Each case is one folder. The words were computed with {'two depths' if depths_per_read == 2 else 'one depth'} per read.

Case folder
===========

A case folder holds the files below. A window is one transmit event. Within a case every window
uses the same tables, and only the echo data differs.

===================== ======= ==================================================================
File                  Digits  Contents
===================== ======= ==================================================================
params.mem            8       16 case parameters, listed in the next table
regs.mem              12      register writes in order, as {{3'b0, addr[12:0], data[31:0]}}
w<i>_echo<n>.mem      32      1,024 sample words of group n in window i, channel j in bits
                              16j+15:16j
w<i>_left.mem         12      words the left neighbour sends on ``exch_in`` in window i
w<i>_right.mem        12      words the chip must send on ``exch_out`` in window i
w<i>_beam.mem         12      words the chip must send on ``beam`` in window i
===================== ======= ==================================================================

The lines of ``params.mem`` are listed below.

===== ==========================================================================================
Line  Value
===== ==========================================================================================
0     chip count N
1     chip position k of the chip under test
2     hop latency H written to HOP
3     quiet time written to QUIET
4     number of lines in ``regs.mem``
5     number of windows W (1 or 2)
6     depths per read (1 or 2)
7     left words per window
8     right words per window
9     beam words per window
10-15 zero
===== ==========================================================================================

``regs.mem`` writes CHIP, HOP, QUIET, APERTURE_BASE, APERTURE_SLOPE, START, APOD, SCHEDULE and the
2,048 INC words, in that order. It does not arm the chip, so the testbench writes CONTROL with ARM
(0x2 at address 0x0001) after the last line. A port that carries no word in a case has an empty
file and a count of zero.

A 48-bit word carries one column. With two depths per read, bits 23:0 hold depth 2P and bits
47:24 hold depth 2P+1 of sweep P. With one depth per read, bits 23:0 hold depth P and bits 47:24
are zero. Words leave sweep by sweep, each sweep in descending column order.

Cases
=====

The cases are listed below with their word counts per window.

============ === === ======= ======== ======= ======= =======
Case         N   k   Windows Data     Left    Right   Beam
============ === === ======= ======== ======= ======= =======
""" + "".join(f"{r[0]:<12} {r[1]:<3} {r[2]:<3} {r[3]:<7} {r[4]:<8} {r[5]:<7} {r[6]:<7} {r[7]}\n"
              for r in case_rows) + f"""============ === === ======= ======== ======= ======= =======

The three point cases of the four-chip probe share one acquisition and view it from different
chip positions, and ``single`` has its own acquisition of a 32-element probe. START and the increment table follow the delay model of "A 128-channel Ultrasound
Imaging System for High Frame Rate Imaging", Method section, equation (1), rounded to the nearest
sample, with a depth step of half the sample spacing. APOD is a 64-point Hann window, and the
half-aperture starts at two channels and grows with depth at an F-number of about 1. The
acquisition parameters are listed below.

======================== =====================================================================
Parameter                Value
======================== =====================================================================
element pitch            {PROBE.pitch * 1e3:.2f} mm, equal to the pixel pitch
sample rate              {PROBE.sample_rate / 1e6:.2f} MHz
speed of sound           {PROBE.sound_speed:.0f} m/s
steering angle           {PROBE.steering_degrees:.0f} degrees
depth step               {PROBE.depth_step * 1e6:.2f} um
pulse                    {model.Pulse().centre_frequency / 1e6:.1f} MHz cosine, Gaussian envelope of
                         {model.Pulse().envelope_sigma:.0f} samples standard deviation
noise                    Gaussian, 40 LSB standard deviation
reflectors, 128 channels {points} as (column, depth)
reflectors, ``single``   {single} as (column, depth)
======================== =====================================================================

Each echo is placed at the delay that equation (1) gives for the reflector's own pixel. Sample 0 of
channel g is taken where the steered plane wave crosses element g, which is the reference under
which the delay depends on the offset alone. The echo is scaled to a peak of 29,000.

``random_k2`` uses samples over the full 16-bit range, with about 1% of them at -32768 or 32767,
random APOD with entries of 0 and 255, random START values from 0 to 1,099 (1,023 and 1,024
among them), random increments and an aperture that grows from one to 45 channels. Its two windows
hold different samples. ``oddinc_k1`` uses odd START values (7 at phases 0 and 31, 1,023 at phase
63) and increments of 1 for every offset at depths 0 to 31. In the first 16 sweeps every index s
is therefore odd, and depth 2P+1 reads sample s+1 from the even bank at address (s+1)/2. The later
increments are random, and the aperture is full.
"""


def write_case(folder, files):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.mem"):
        if old.name not in files:
            old.unlink()
    for name, text in files.items():
        (folder / name).write_text(text)


# ----------------------------------------------------------------------------
# Point image
# ----------------------------------------------------------------------------

def envelope(values):
    spectrum = np.fft.fft(values.astype(np.float64), axis=1)
    size = values.shape[1]
    gain = np.zeros(size)
    gain[0] = 1.0
    gain[1:(size + 1) // 2] = 2.0
    if size % 2 == 0:
        gain[size // 2] = 1.0
    return np.abs(np.fft.ifft(spectrum * gain[None, :], axis=1))


def write_png(path, pixels):
    height, width = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 0, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def render_point_image(path, dynamic_range=50.0, widen=10):
    setup = point_setup(4, 0)
    beam = model.image(point_windows(4)[0], setup)
    level = envelope(beam)
    decibels = 20.0 * np.log10(np.maximum(level / level.max(), 1e-6))
    gray = np.clip(255.0 * (1.0 + decibels / dynamic_range), 0, 255).astype(np.uint8)

    # Depth runs down the picture, and columns are widened to keep the aspect near the probe's.
    pixels = np.repeat(gray.T, widen, axis=1)
    path.parent.mkdir(parents=True, exist_ok=True)
    write_png(path, np.ascontiguousarray(pixels))
    return beam


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the beamformer test vectors.")
    parser.add_argument("--out", type=Path, required=True, help="case folder root")
    parser.add_argument("--depths-per-read", type=int, choices=(1, 2), default=2)
    parser.add_argument("--image", type=Path, help="also render the point-target image to this PNG")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for case in CASES:
        files = case_files(case, args.depths_per_read)
        write_case(args.out / case.name, files)
        size = sum(len(text) for text in files.values())
        print(f"{case.name:<10} {size / 1e6:6.2f} MB")
    (args.out / "README.rst").write_text(readme_text(args.depths_per_read))

    if args.image:
        render_point_image(args.image)
        print(f"image      {args.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
