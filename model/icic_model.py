from dataclasses import dataclass, field
from typing import NamedTuple

BRANCHES = 4
BAND_HALF_WIDTH = 1
KERNEL = {1: 41, 2: 20, 3: 14}

KIND_DATA = 0
KIND_PILOT = 1
KIND_AUX = 2
KIND_NULL = 3

LEVELS = {
    "zero": (),
    "pilot": (85,),
    "aux": (85,),
    "qpsk": (45,),
    "qam16": (20, 61),
    "qam64": (10, 30, 49, 69),
}
MODULATION_TABLES = ("qpsk", "qam16", "qam64", "qam64")

DEFAULT_CONFIG = (432, 433, 13)
Z_LIMIT = 1 << 35


class Carrier(NamedTuple):
    y: tuple
    h: tuple
    d: tuple
    sym_start: int = 0
    kind: int = KIND_DATA
    pilot_value: int = 0
    modulation: int = 0


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


# column layout
BRANCH_FIELDS = (("y", 10), ("h", 8), ("d", 8))
BRANCH_BITS = 52
SYM_START_BIT = 208
KIND_BIT = 209
PILOT_VALUE_BIT = 211
MODULATION_BIT = 212
CONFIG_SET_BIT = 214


def unpack_column(value):
    values = {"y": [], "h": [], "d": []}
    for b in range(BRANCHES):
        position = BRANCH_BITS * b
        for name, width in BRANCH_FIELDS:
            real = signed(value >> position, width)
            imag = signed(value >> (position + width), width)
            values[name].append((real, imag))
            position += 2 * width
    carrier = Carrier(
        y=tuple(values["y"]),
        h=tuple(values["h"]),
        d=tuple(values["d"]),
        sym_start=(value >> SYM_START_BIT) & 1,
        kind=(value >> KIND_BIT) & 3,
        pilot_value=(value >> PILOT_VALUE_BIT) & 1,
        modulation=(value >> MODULATION_BIT) & 3,
    )
    return carrier, (value >> CONFIG_SET_BIT) & 3


def pack_column(carrier, config_set=0):
    value = 0
    for b in range(BRANCHES):
        position = BRANCH_BITS * b
        for name, width in BRANCH_FIELDS:
            real, imag = getattr(carrier, name)[b]
            value |= unsigned(real, width) << position
            value |= unsigned(imag, width) << (position + width)
            position += 2 * width
    value |= (carrier.sym_start & 1) << SYM_START_BIT
    value |= (carrier.kind & 3) << KIND_BIT
    value |= (carrier.pilot_value & 1) << PILOT_VALUE_BIT
    value |= (carrier.modulation & 3) << MODULATION_BIT
    value |= (config_set & 3) << CONFIG_SET_BIT
    return value


def clamp_config(config):
    seg_len, seg_last_len, seg_count = config
    return (
        min(max(seg_len, 16), 511),
        min(max(seg_last_len, 16), 512),
        min(max(seg_count, 1), 15),
    )


def segment_lengths(config):
    seg_len, seg_last_len, seg_count = clamp_config(config)
    return [seg_len] * (seg_count - 1) + [seg_last_len]


# complex integer helpers
def conj_mul(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def table_of(carrier, w):
    if carrier.kind == KIND_NULL:
        return "zero"
    if carrier.kind == KIND_PILOT:
        return "pilot"
    if w == 0:
        return "zero"
    if carrier.kind == KIND_AUX:
        return "aux"
    return MODULATION_TABLES[carrier.modulation]


def slice_axis(z, w, levels):
    points = sorted([-level for level in levels] + list(levels))
    n = 0
    for i in range(len(points) - 1):
        if z >= 128 * (points[i] + points[i + 1]) * w:
            n += 1
    return points[n]


def decide(table, z, w, pilot_value):
    if table == "zero":
        return (0, 0)
    if table == "pilot":
        return (-85 if pilot_value else 85, 0)
    if table == "aux":
        return (slice_axis(z[0], w, LEVELS["aux"]), 0)
    levels = LEVELS[table]
    return (slice_axis(z[0], w, levels), slice_axis(z[1], w, levels))


def soft_value(z, w):
    magnitude = min(2047, (abs(z) + 8 * w) // (16 * w))
    return -magnitude if z < 0 else magnitude


def output_word(kind, z, w):
    if kind == KIND_NULL or w == 0:
        return 0
    weight = min(255, w // 256)
    soft_i = soft_value(z[0], w) & 0xFFF
    soft_q = soft_value(z[1], w) & 0xFFF
    return (weight << 24) | (soft_q << 12) | soft_i


@dataclass
class SegmentResult:
    words: list
    decisions: list
    z: list
    w: list


def combine(carriers, band):
    n = len(carriers)
    a = []
    w = []
    c = []
    for k, carrier in enumerate(carriers):
        a_sum = [0, 0]
        w_sum = 0
        for b in range(BRANCHES):
            product = conj_mul(carrier.h[b], carrier.y[b])
            a_sum[0] += product[0]
            a_sum[1] += product[1]
            w_sum += carrier.h[b][0] ** 2 + carrier.h[b][1] ** 2
        terms = {}
        for d in range(-band, band + 1):
            j = k - d
            if d == 0 or not 0 <= j < n:
                continue
            g = [0, 0]
            for b in range(BRANCHES):
                product = conj_mul(carrier.h[b], carriers[j].d[b])
                g[0] += product[0]
                g[1] += product[1]
            kernel = (0, KERNEL[abs(d)] if d > 0 else -KERNEL[abs(d)])
            terms[d] = mul(kernel, g)
        a.append(tuple(a_sum))
        w.append(w_sum)
        c.append(terms)
    return a, w, c


def run_pass(carriers, a, w, c, tables, before, successive):
    decisions = []
    zs = []
    for k, carrier in enumerate(carriers):
        z = [a[k][0] << 13, a[k][1] << 13]
        for d, coefficient in c[k].items():
            j = k - d
            if successive and j < k:
                s = decisions[j]
            else:
                s = before[j]
            term = mul(coefficient, s)
            z[0] -= term[0]
            z[1] -= term[1]
        if not (-Z_LIMIT <= z[0] < Z_LIMIT and -Z_LIMIT <= z[1] < Z_LIMIT):
            raise OverflowError(f"Z of carrier {k} exceeds 36 bits")
        decisions.append(decide(tables[k], z, w[k], carrier.pilot_value))
        zs.append(tuple(z))
    return decisions, zs


def process_segment(carriers, band=BAND_HALF_WIDTH):
    a, w, c = combine(carriers, band)
    tables = [table_of(carrier, w[k]) for k, carrier in enumerate(carriers)]
    zero = [(0, 0)] * len(carriers)

    load, _ = run_pass(carriers, a, w, c, tables, zero, False)
    sweep1, _ = run_pass(carriers, a, w, c, tables, load, True)
    sweep2, z = run_pass(carriers, a, w, c, tables, sweep1, True)

    words = [output_word(carrier.kind, z[k], w[k]) for k, carrier in enumerate(carriers)]
    return SegmentResult(words, [load, sweep1, sweep2], z, w)


@dataclass
class RunResult:
    words: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    drops: int = 0
    early: int = 0
    decisions: dict = field(default_factory=dict)

    def counts(self, columns):
        return [columns, len(self.words), len(self.symbols), self.drops, self.early]


def run(columns, configs, band=BAND_HALF_WIDTH):
    result = RunResult()
    lengths = None
    segment = []
    segment_columns = []
    owed = 0

    for index, value in enumerate(columns):
        carrier, config_set = unpack_column(value)

        # early sym_start abandons the symbol in progress
        if lengths is not None and carrier.sym_start:
            result.words.extend([0] * owed)
            result.early += 1
            lengths = None

        if lengths is None:
            if not carrier.sym_start:
                result.drops += 1
                continue
            lengths = segment_lengths(configs[config_set])
            owed = sum(lengths)
            segment = []
            segment_columns = []
            result.symbols.append((index, len(result.words)))

        segment.append(carrier)
        segment_columns.append(index)
        if len(segment) == lengths[0]:
            processed = process_segment(segment, band)
            result.words.extend(processed.words)
            owed -= len(segment)
            for k, column in enumerate(segment_columns):
                result.decisions[column] = tuple(p[k] for p in processed.decisions)
            segment = []
            segment_columns = []
            lengths = lengths[1:] or None

    return result
