#!/usr/bin/env python3

import argparse
import math
import os
import sys
from dataclasses import dataclass, field, replace

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PULSE_FILE = os.path.join(ROOT, "tests", "cases", "dac_pulse.hex")

SEED = 0x1A2B3C4D
PULSE_LENGTH = 4096
WINDOW = range(-2, 18)          # symbols around a sample, offset m from its slot
FLUSH = 32
LAGS = 16
OFFSETS = 32
PHASES = 4
BINS = 16


# CONFIGURATION

@dataclass
class Config:
    depth: int = 4
    dwell: int = 0
    latency: int = 8
    slot_base: int = 0
    iterations: int = 2
    delay_step: int = 8
    gain_step: int = 8
    cmac_count: int = 2
    offset_delay: int = 4       # F: clk_word cycles from a strobe at the pins to the ofs_code change

    def clamped(self):
        """Apply the ring's clamps, as the core's copies hold them."""
        depth = min(self.depth, 16)
        return replace(self,
                       depth=depth,
                       dwell=min(self.dwell, depth),
                       latency=min(max(self.latency, 4), 19),
                       iterations=max(self.iterations, 1))


@dataclass
class Dac:
    delay_error: list = field(default_factory=lambda: [0, 0, 0, 0])    # 1/256 UI
    gain_error: list = field(default_factory=lambda: [0, 0, 0, 0])     # 1/65536
    sampler_delay: int = 0                                             # 1/256 UI
    sampler_gain: int = 65536
    sampler_offset: int = 0


@dataclass
class Codes:
    delay: list = field(default_factory=lambda: [128] * 4)
    gain: list = field(default_factory=lambda: [128] * 4)


# SYMBOL SOURCE

SCRAMBLE = 0x3C85BFB6A1CEA8BE0A3E06C1813E5B96


def walsh_mask(index, config):
    """Spread a mask index over the bits of j that vary within one fine offset."""
    index %= 1 << config.depth
    low = index & ((1 << config.dwell) - 1)
    return low | ((index >> config.dwell) << (config.dwell + 5))


def parity(values):
    return (np.bitwise_count(values) & 1).astype(np.int64)


def symbol_codes(config, strobe, position):
    """Level codes at symbol `position` (0..63) of the words that belong to strobe index `strobe`."""
    strobe = np.asarray(strobe, dtype=np.int64) % (OFFSETS << config.depth)
    column = position % 32
    high = parity(strobe & walsh_mask(2 * column + 1, config))
    low = parity(strobe & walsh_mask(2 * column + 2, config))
    scramble = (SCRAMBLE >> (2 * position)) & 3
    return (2 * high + low) ^ scramble


def word_value(config, word):
    """128-bit tap word u, counted from the restart, symbol 0 in bits 1:0."""
    parity_e = (config.latency + config.offset_delay) % 2
    strobe = (word + 1 - parity_e) >> 1
    value = 0
    for i in range(64):
        value |= int(symbol_codes(config, strobe, i)) << (2 * i)
    return value


def load_pulse(path=PULSE_FILE):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            values.append(value - 0x10000 if value & 0x8000 else value)
    if len(values) != PULSE_LENGTH:
        raise ValueError(f"{path}: {len(values)} pulse points, expected {PULSE_LENGTH}")
    return np.array(values, dtype=np.int64)


# DAC AND SAMPLER

def phase_delay(dac, codes):
    return [dac.delay_error[q] + 2 * (codes.delay[q] - 128) for q in range(PHASES)]


def phase_gain(dac, codes):
    return [65536 + dac.gain_error[q] + 128 * (codes.gain[q] - 128) for q in range(PHASES)]


def window_levels(config, strobe, slot, offset):
    """Levels of the symbol `offset` symbols before the instant at `slot`, for each strobe."""
    index = slot - offset
    if index > 63:
        return 2 * symbol_codes(config, strobe + 1, index - 64) - 3
    return 2 * symbol_codes(config, strobe, index % 64) - 3


def pass_samples(config, dac, codes, phase, pulse, count=None):
    """Samples of pass `phase` for strobe index j = 0.., with their fine offsets."""
    dwell = 1 << config.dwell
    slot = (4 * config.slot_base + phase) % 64
    count = (OFFSETS << config.depth) if count is None else count

    strobe = np.arange(count, dtype=np.int64)
    fine = (strobe // dwell) % OFFSETS
    delay = phase_delay(dac, codes)
    gain = phase_gain(dac, codes)

    value = np.zeros(count, dtype=np.int64)
    for m in WINDOW:
        q = (slot - m) % PHASES
        index = 256 * m + 8 * np.arange(OFFSETS) + dac.sampler_delay - delay[q]
        inside = (index >= 0) & (index < PULSE_LENGTH)
        weight = np.where(inside, pulse[np.clip(index, 0, PULSE_LENGTH - 1)], 0) * gain[q]
        value += window_levels(config, strobe, slot, m) * weight[fine]

    scaled = value * dac.sampler_gain
    sample = ((scaled + (1 << 39)) >> 40) + dac.sampler_offset
    return np.clip(sample, -512, 511), fine


# CORRELATOR AND ACCUMULATOR

def measure(config, dac, codes, pulse, passes=PHASES, bins=None):
    """Bank contents after the passes: bins[row][lag], row = {phase, fine}."""
    dwell = 1 << config.dwell
    if bins is None:
        bins = np.zeros((PHASES * OFFSETS, LAGS), dtype=np.int64)
    for phase in range(passes):
        slot = (4 * config.slot_base + phase) % 64
        sample, fine = pass_samples(config, dac, codes, phase, pulse)
        strobe = np.arange(sample.size, dtype=np.int64)
        sweeps = sample.size // (OFFSETS * dwell)
        for lag in range(LAGS):
            product = sample * window_levels(config, strobe, slot, lag)
            product = product.reshape(sweeps, OFFSETS, dwell)
            bins[phase * OFFSETS:(phase + 1) * OFFSETS, lag] = product.sum(axis=(0, 2))
    return bins


def bank_rows(bins):
    """64-bit row of bank b: lag 2b in bits 31:0, lag 2b + 1 in bits 63:32."""
    rows = []
    for bank in range(8):
        for row in range(PHASES * OFFSETS):
            low = int(bins[row, 2 * bank]) & 0xFFFFFFFF
            high = int(bins[row, 2 * bank + 1]) & 0xFFFFFFFF
            rows.append((high << 32) | low)
    return rows


# DECONVOLUTION

def twiddle_table():
    table = [int(math.floor(32767 * math.sin(math.pi * i / 256) + 0.5)) for i in range(128)]
    table.append(32767)
    return table


def twiddle(m, table):
    quadrant = (m >> 7) & 3
    i = m & 127
    if quadrant == 0:
        return table[128 - i], table[i]
    if quadrant == 1:
        return -table[i], table[128 - i]
    if quadrant == 2:
        return -table[128 - i], -table[i]
    return table[i], -table[128 - i]


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def transform(bins, depth):
    """Spectrum Y[q][k] as (re, im) pairs, exactly as the store holds them."""
    table = twiddle_table()
    cosine = np.zeros(512, dtype=np.int64)
    sine = np.zeros(512, dtype=np.int64)
    for m in range(512):
        cosine[m], sine[m] = twiddle(m, table)

    shift = 15 + depth
    n = (32 * np.arange(LAGS)[:, None] + np.arange(OFFSETS)[None, :])
    spectrum = []
    for q in range(PHASES):
        gathered = np.zeros((LAGS, OFFSETS), dtype=np.int64)
        for lag in range(LAGS):
            phase = (q + lag) % PHASES
            gathered[lag] = bins[phase * OFFSETS:(phase + 1) * OFFSETS, lag]
        row = []
        for k in range(BINS):
            m = (k * n) % 512
            real = int((gathered * cosine[m]).sum())
            imag = -int((gathered * sine[m]).sum())
            real = sat((real + (1 << (shift - 1))) >> shift, 32)
            imag = sat((imag + (1 << (shift - 1))) >> shift, 32)
            row.append((real, imag))
        spectrum.append(row)
    return spectrum


def spectrum_rows(spectrum):
    rows = []
    for q in range(PHASES):
        for k in range(BINS):
            real, imag = spectrum[q][k]
            rows.append(((imag & 0xFFFFFFFF) << 32) | (real & 0xFFFFFFFF))
    return rows


# NORMAL-EQUATION BUILD

NE_COARSE = [int(math.floor(16384 * math.sin(math.pi * i / 256) + 0.5)) for i in range(129)]
NE_FINE = [int(math.floor(16384 * math.sin(2 * math.pi * f / 16384) + 0.5)) for f in range(32)]
NE_OMEGA = [int(math.floor(256 * 2 * math.pi * k + 0.5)) for k in range(16)]
PENALTY = 1 << 24


def rnd_complex(value, shift):
    return (rnd(value[0], shift), rnd(value[1], shift))


def scale(value, factor, shift):
    return (rnd(value[0] * factor, shift), rnd(value[1] * factor, shift))


def times_j(value):
    return (-value[1], value[0])


def rotation(bin_index, delay):
    """2^14 exp(+j w_k d) from the coarse and fine sine tables."""
    phase = (bin_index * delay) % (1 << 14)
    quadrant = phase >> 12
    coarse = (phase >> 5) & 127
    fine = NE_FINE[phase & 31]
    if quadrant == 0:
        cosine, sine = NE_COARSE[128 - coarse], NE_COARSE[coarse]
    elif quadrant == 1:
        cosine, sine = -NE_COARSE[coarse], NE_COARSE[128 - coarse]
    elif quadrant == 2:
        cosine, sine = -NE_COARSE[128 - coarse], -NE_COARSE[coarse]
    else:
        cosine, sine = NE_COARSE[coarse], -NE_COARSE[128 - coarse]
    return cosine - rnd(sine * fine, 14), sine + rnd(cosine * fine, 14)


def build(spectrum, estimates, config=None):
    """Normal matrix A (upper triangle used) and right-hand side b of one iteration."""
    inverse = [(1 << 28) // clamp(estimates[4 + p], 8192, 32767) for p in range(PHASES)]
    matrix = [[0] * 8 for _ in range(8)]
    rhs = [0] * 8
    for k in range(BINS):
        aligned, derivative, gain_term = [], [], []
        for p in range(PHASES):
            y = tuple(sat(part, 21) for part in spectrum[p][k])
            cosine, sine = rotation(k, estimates[p])
            rotated = (rnd(y[0] * cosine - y[1] * sine, 14), rnd(y[0] * sine + y[1] * cosine, 14))
            z = scale(rotated, inverse[p], 14)
            aligned.append(z)
            derivative.append(scale(z, NE_OMEGA[k], 16))
            gain_term.append(scale(z, inverse[p], 22))
        total = (sum(z[0] for z in aligned), sum(z[1] for z in aligned))
        total_derivative = (sum(v[0] for v in derivative), sum(v[1] for v in derivative))

        for q in range(PHASES):
            columns = []
            for p in range(PHASES):
                if p == q:
                    columns.append(times_j((total_derivative[0] - derivative[q][0],
                                            total_derivative[1] - derivative[q][1])))
                else:
                    columns.append(times_j((-derivative[p][0], -derivative[p][1])))
            for p in range(PHASES):
                if p == q:
                    rest = (total[0] - aligned[q][0], total[1] - aligned[q][1])
                    term = scale(rest, inverse[q], 22)
                    columns.append((-term[0], -term[1]))
                else:
                    columns.append(gain_term[p])
            residual = (total[0] - 4 * aligned[q][0], total[1] - 4 * aligned[q][1])

            for i in range(8):
                for j in range(i, 8):
                    matrix[i][j] += columns[i][0] * columns[j][0] + columns[i][1] * columns[j][1]
                rhs[i] += columns[i][0] * residual[0] + columns[i][1] * residual[1]

    for i in range(8):
        for j in range(i, 8):
            if (i < 4) == (j < 4):
                matrix[i][j] += PENALTY
            matrix[j][i] = matrix[i][j]
        rhs[i] *= 64
    return matrix, rhs


# SOLVER

RECIPROCAL_SEED = [int(math.floor(16384 / (32.5 + i) + 0.5)) for i in range(32)]


def rnd(value, shift):
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << -shift


def sat32(value):
    return sat(value, 32)


def lead(value):
    return value.bit_length() - 1


def clamp(value, low, high):
    return max(low, min(high, value))


def upper_row(i, j):
    """Normal-store row of entry (i, j), i <= j."""
    return i * 8 - i * (i - 1) // 2 + (j - i)


def reciprocal(pivot):
    """Shift p and scaled reciprocal r, about 2^61 / n with n = pivot normalized."""
    shift = lead(pivot)
    normal = pivot << (30 - shift)
    value = RECIPROCAL_SEED[(normal >> 25) - 32] << 22
    for _ in range(2):
        error = sat32(rnd((1 << 61) - normal * value, 29))
        value = sat32(value + rnd(value * error, 32))
    return shift, value


@dataclass
class Solve:
    passed: bool
    step: list                  # dx in estimate LSBs, empty when a pivot failed
    failed_column: int          # -1 when every pivot passed
    writes: dict                # normal-store rows written by the solve


def solve(matrix, rhs):
    """LDL^T solve of the built system, as the solver does it in the normal store."""
    largest = max(matrix[j][j] for j in range(8))
    block = lead(largest) - 29 if largest > 0 else 0
    work = [[sat32(rnd(matrix[min(i, j)][max(i, j)], block)) for j in range(8)] for i in range(8)]
    right = [sat32(rnd(rhs[i], block + 14)) for i in range(8)]
    if largest <= 0:
        floor = 0
    elif block + 20 >= 0:
        floor = largest >> (block + 20)
    else:
        floor = largest << -(block + 20)

    lower = [[0] * 8 for _ in range(8)]     # L_ij, i > j
    partial = [[0] * 8 for _ in range(8)]   # W_ij, i > j
    forward = [0] * 8                       # z_j
    writes = {}
    for j in range(8):
        pivot = sat32(rnd((work[j][j] << 20)
                          - sum(lower[j][k] * partial[j][k] for k in range(j)), 20))
        if pivot <= 0 or pivot < floor:
            return Solve(False, [], j, writes)
        for i in range(j + 1, 8):
            partial[i][j] = sat32(rnd((work[i][j] << 20)
                                      - sum(lower[i][k] * partial[j][k] for k in range(j)), 20))
        running = sat32(rnd((right[j] << 26) - sum(forward[k] * partial[j][k] for k in range(j)), 26))

        shift, inverse = reciprocal(pivot)
        for i in range(j + 1, 8):
            lower[i][j] = sat32(rnd(partial[i][j] * inverse, 11 + shift))
        forward[j] = sat32(rnd(running * inverse, 5 + shift))

        writes[upper_row(j, j)] = pivot & 0xFFFFFFFF
        for i in range(j + 1, 8):
            writes[upper_row(j, i)] = ((lower[i][j] & 0xFFFFFFFF) << 32) | (partial[i][j] & 0xFFFFFFFF)
        writes[36 + j] = ((forward[j] & 0xFFFFFFFF) << 32) | (running & 0xFFFFFFFF)

    solution = [0] * 8
    for i in range(7, -1, -1):
        solution[i] = sat32(rnd((forward[i] << 20)
                                - sum(lower[k][i] * solution[k] for k in range(i + 1, 8)), 20))
        writes[44 + i] = solution[i] & 0xFFFFFFFFFFFFFFFF
    return Solve(True, [rnd(x, 12) for x in solution], -1, writes)


def apply_step(estimates, step):
    delay = [clamp(estimates[q] + step[q], -32768, 32767) for q in range(4)]
    gain = [clamp(estimates[4 + q] + step[4 + q], 0, 65535) for q in range(4)]
    return delay + gain


# CODE UPDATE

def update_codes(codes, estimates, config):
    """New trim codes and the SATURATED flag after a run."""
    delay, gain = [], []
    saturated = False
    for q in range(PHASES):
        correction = clamp(rnd(estimates[q], 3), -config.delay_step, config.delay_step)
        value = codes.delay[q] - correction
        saturated |= not 0 <= value <= 255
        delay.append(clamp(value, 0, 255))
    for q in range(PHASES):
        correction = clamp(rnd(estimates[4 + q] - 16384, 5), -config.gain_step, config.gain_step)
        value = codes.gain[q] - correction
        saturated |= not 0 <= value <= 255
        gain.append(clamp(value, 0, 255))
    return Codes(delay, gain), saturated


# RUN SEQUENCE

DONE = 1 << 1
PIVOT = 1 << 2
SATURATED = 1 << 3
ABORTED = 1 << 5

ESTIMATES_AT_START = [0, 0, 0, 0, 16384, 16384, 16384, 16384]

SPACE_BANK = 0
SPACE_SPECTRUM = 1
SPACE_NORMAL = 2


@dataclass
class Iteration:
    matrix: list
    rhs: list
    normal_rows: dict           # rows 0..43 as the build writes them
    solve: Solve
    estimates: list             # after the solve


@dataclass
class RunResult:
    config: Config
    dac: Dac
    codes_before: Codes
    codes: Codes
    passes: int
    samples: int
    status: int
    bins: np.ndarray = None
    spectrum: list = None
    iterations: list = field(default_factory=list)
    estimates: list = field(default_factory=lambda: list(ESTIMATES_AT_START))


class Lane:
    """Block state carried from run to run: the stores, the trim codes and the readback registers."""

    def __init__(self, pulse=None):
        self.pulse = load_pulse() if pulse is None else pulse
        self.codes = Codes()
        self.bins = np.zeros((PHASES * OFFSETS, LAGS), dtype=np.int64)
        self.bins_known = np.zeros(PHASES * OFFSETS, dtype=bool)
        self.spectrum = None
        self.normal = {}            # normal-store row -> 64-bit value, rows known so far
        self.read_tag = 0           # READ_TAG, READ_TAG_ROW and READ_DATA
        self.read_row = 0
        self.read_data = 0
        self.store_output = {}      # space -> row on the store's read port, when known

    # READBACK

    def readback_pending(self):
        """READ_TAG, READ_TAG_ROW and READ_DATA while a readback is pending."""
        return self.read_tag & 0x7F, self.read_row, self.read_data

    def readback(self, space, bank, row, capture=False):
        """READ_DATA once a readback written while idle has completed.

        In the capture state (scan_mode high, scan_en low) the stores' read
        enables are held off, so a store readback returns the row that the
        store's read port last gave, which must be that of an earlier readback.
        """
        select = (bank << 2) | space
        data = 0
        if space == SPACE_BANK and bank < 8:
            if capture:
                raise ValueError("a bank readback in the capture state returns the bank's last read, not modelled")
            if not self.bins_known[row]:
                raise ValueError(f"bank row {row} was not written by a pass")
            data = bank_rows(self.bins)[bank * PHASES * OFFSETS + row]
        elif space in (SPACE_SPECTRUM, SPACE_NORMAL) and row < 64:
            if capture:
                if space not in self.store_output:
                    raise ValueError(f"space {space}: no readback since the last run, so its read port is unknown")
                source = self.store_output[space]
            else:
                source = row
                self.store_output[space] = row
            if space == SPACE_SPECTRUM:
                data = spectrum_rows(self.spectrum)[source]
            elif source in self.normal:
                data = self.normal[source]
            else:
                raise ValueError(f"normal-store row {source} is not known")
        self.read_tag = 0x80 | select
        self.read_row = row
        self.read_data = data
        return data

    def run(self, config, dac, abort_pass=None):
        """One calibration run; abort_pass ends it after that pass."""
        config = config.clamped()
        self.store_output = {}
        passes = PHASES if abort_pass is None else min(abort_pass + 1, PHASES)
        result = RunResult(config, dac, self.codes, self.codes, passes,
                           passes * (OFFSETS << config.depth), 0)

        measure(config, dac, self.codes, self.pulse, passes, self.bins)
        self.bins_known[:passes * OFFSETS] = True
        result.bins = self.bins.copy()
        if abort_pass is not None:
            result.status = ABORTED
            return result

        self.spectrum = transform(self.bins, config.depth)
        result.spectrum = self.spectrum

        estimates = list(ESTIMATES_AT_START)
        for _ in range(config.iterations):
            matrix, rhs = build(self.spectrum, estimates, config)
            rows = normal_rows(matrix, rhs)
            self.normal.update(rows)
            step = solve(matrix, rhs)
            self.normal.update(step.writes)
            if step.passed:
                estimates = apply_step(estimates, step.step)
            result.iterations.append(Iteration(matrix, rhs, rows, step, estimates))
            if not step.passed:
                result.status = PIVOT
                result.estimates = estimates
                return result

        result.estimates = estimates
        self.codes, saturated = update_codes(self.codes, estimates, config)
        result.codes = self.codes
        result.status = DONE | (SATURATED if saturated else 0)
        return result


def normal_rows(matrix, rhs):
    rows = {}
    for i in range(8):
        for j in range(i, 8):
            rows[upper_row(i, j)] = matrix[i][j] & 0xFFFFFFFFFFFFFFFF
        rows[36 + i] = rhs[i] & 0xFFFFFFFFFFFFFFFF
    return rows


def build_cycles(cmac_count):
    return 64 * -(-44 // cmac_count) + cmac_count + 22


# COMMAND LINE

def integers(text, count):
    values = [int(value, 0) for value in text.split(",")]
    if len(values) != count:
        raise argparse.ArgumentTypeError(f"expected {count} comma-separated values")
    return values


def print_run(number, result, rows, out):
    config = result.config
    out.write(f"run {number}: depth {config.depth} dwell {config.dwell} latency {config.latency} "
              f"slot_base {config.slot_base} passes {result.passes} samples {result.samples}\n")
    if rows:
        for index, row in enumerate(bank_rows(result.bins)):
            bank, line = divmod(index, PHASES * OFFSETS)
            if line < result.passes * OFFSETS:
                out.write(f"  bank {bank} row {line:3d} {row:016x}\n")
        if result.spectrum is not None:
            for index, row in enumerate(spectrum_rows(result.spectrum)):
                out.write(f"  spectrum row {index:2d} {row:016x}\n")
    for count, iteration in enumerate(result.iterations):
        if rows:
            for row in sorted(iteration.normal_rows):
                out.write(f"  build {count} normal row {row:2d} {iteration.normal_rows[row]:016x}\n")
        solve_result = iteration.solve
        if solve_result.passed:
            out.write(f"  solve {count} step {solve_result.step} estimates {iteration.estimates}\n")
        else:
            out.write(f"  solve {count} PIVOT at column {solve_result.failed_column}\n")
    out.write(f"  status {result.status:#04x} estimates {result.estimates}\n")
    out.write(f"  delay codes {result.codes.delay} gain codes {result.codes.gain}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=4)
    parser.add_argument("--dwell", type=int, default=0)
    parser.add_argument("--latency", type=int, default=8)
    parser.add_argument("--slot-base", type=int, default=1)
    parser.add_argument("--iterations", type=int, default=2)
    parser.add_argument("--delay-step", type=int, default=8)
    parser.add_argument("--gain-step", type=int, default=8)
    parser.add_argument("--cmac-count", type=int, default=2)
    parser.add_argument("--offset-delay", type=int, default=Config.offset_delay,
                        help="clk_word cycles from a strobe to the offset code change")
    parser.add_argument("--delay-error", type=lambda text: integers(text, 4), default=[0] * 4)
    parser.add_argument("--gain-error", type=lambda text: integers(text, 4), default=[0] * 4)
    parser.add_argument("--sampler-delay", type=int, default=0)
    parser.add_argument("--sampler-gain", type=int, default=65536)
    parser.add_argument("--sampler-offset", type=int, default=0)
    parser.add_argument("--delay-codes", type=lambda text: integers(text, 4), default=[128] * 4)
    parser.add_argument("--gain-codes", type=lambda text: integers(text, 4), default=[128] * 4)
    parser.add_argument("--runs", type=int, default=1)
    parser.add_argument("--abort-pass", type=int, default=None)
    parser.add_argument("--rows", action="store_true", help="print every store row")
    args = parser.parse_args()

    config = Config(args.depth, args.dwell, args.latency, args.slot_base, args.iterations,
                    args.delay_step, args.gain_step, args.cmac_count, args.offset_delay)
    dac = Dac(args.delay_error, args.gain_error, args.sampler_delay, args.sampler_gain,
              args.sampler_offset)
    lane = Lane()
    lane.codes = Codes(args.delay_codes, args.gain_codes)
    sys.stdout.write(f"build cycles {build_cycles(args.cmac_count)}\n")
    for number in range(args.runs):
        print_run(number, lane.run(config, dac, args.abort_pass), args.rows, sys.stdout)


if __name__ == "__main__":
    main()
