import argparse
from pathlib import Path

import numpy as np

import icic_model as model
from icic_model import Carrier, KIND_AUX, KIND_DATA, KIND_NULL, KIND_PILOT

FFT_SIZE = 8192
USEFUL_US = 1008.0
GUARD_FRACTION = 1 / 8
DOPPLER = 0.15
H_SCALE = 56.0
NOISE_RMS = 3.0

# delay in microseconds, power in dB
TAPS = ((0.0, 0.0), (1.9, -2.0), (4.7, -5.0), (9.8, -9.0))
PATHS = 12
AUX_OFFSETS = (10, 28, 70, 133, 161, 191, 233, 277, 316, 335, 410, 425)
MODE3_LAYERS = [0] + [1] * 7 + [2] * 5
SHORT_LAYERS = [0, 1, 2]

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def saturate(values, width):
    limit = 1 << (width - 1)
    rounded = np.floor(values + 0.5)
    return np.clip(rounded, -limit, limit - 1).astype(int)


def quantise(values, width):
    return saturate(values.real, width), saturate(values.imag, width)


def prbs_bits(count):
    # x^11 + x^9 + 1 from all ones, as for the scattered pilots
    state = [1] * 11
    bits = []
    for _ in range(count):
        bit = state[10]
        bits.append(bit)
        state = [state[10] ^ state[8]] + state[:10]
    return bits


def leakage_kernel(count):
    d = np.arange(-(count - 1), count)
    kernel = np.empty(d.size, dtype=complex)
    nonzero = d != 0
    kernel[nonzero] = 1 / (FFT_SIZE * (np.exp(-2j * np.pi * d[nonzero] / FFT_SIZE) - 1))
    kernel[~nonzero] = -1 / (2 * FFT_SIZE)
    return kernel


class Channel:
    def __init__(self, rng, doppler=DOPPLER):
        delays = np.array([tap[0] for tap in TAPS]) / USEFUL_US
        power = 10 ** (np.array([tap[1] for tap in TAPS]) / 10)
        power /= power.sum()
        shape = (model.BRANCHES, len(TAPS), PATHS)
        self.delays = delays
        self.amplitude = np.sqrt(power)[None, :, None] / np.sqrt(PATHS)
        self.frequency = doppler * np.cos(rng.uniform(0, 2 * np.pi, shape))
        self.phase = rng.uniform(0, 2 * np.pi, shape)

    def response(self, time, count):
        rotation = self.amplitude * np.exp(1j * (2 * np.pi * self.frequency * time + self.phase))
        taps = rotation.sum(axis=2)
        slopes = (rotation * 2j * np.pi * self.frequency).sum(axis=2)
        steering = np.exp(-2j * np.pi * np.outer(self.delays, np.arange(count)))
        return H_SCALE * taps @ steering, H_SCALE * slopes @ steering


def carrier_plan(config, symbol, layers):
    lengths = model.segment_lengths(config)
    count = sum(lengths)
    kinds = []
    modulations = []
    for segment, length in enumerate(lengths):
        layer = layers[segment % len(layers)]
        share = max(1, min(len(AUX_OFFSETS), round(len(AUX_OFFSETS) * length / 432)))
        scaled = []
        for offset in AUX_OFFSETS:
            position = offset * length // 432
            if position % 3 == 0:
                position += 1
            if position < length - 1 and position not in scaled:
                scaled.append(position)
        aux = {scaled[i * len(scaled) // share] for i in range(min(share, len(scaled)))}
        for offset in range(length):
            if offset % 12 == 3 * (symbol % 4):
                kinds.append(KIND_PILOT)
            elif offset in aux:
                kinds.append(KIND_AUX)
            else:
                kinds.append(KIND_DATA)
            modulations.append(layer)
    kinds[count - 1] = KIND_PILOT
    return kinds, modulations


def transmitted_points(rng, kinds, modulations, bits):
    points = []
    for kind, modulation, bit in zip(kinds, modulations, bits):
        if kind == KIND_PILOT:
            points.append((-85 if bit else 85, 0))
        elif kind == KIND_AUX:
            points.append((int(rng.choice((-85, 85))), 0))
        elif kind == KIND_NULL:
            points.append((0, 0))
        else:
            levels = model.LEVELS[model.MODULATION_TABLES[modulation]]
            axis = [-level for level in levels] + list(levels)
            points.append((int(rng.choice(axis)), int(rng.choice(axis))))
    return points


def make_symbol(rng, channel, symbol, config, layers):
    kinds, modulations = carrier_plan(config, symbol, layers)
    count = len(kinds)
    bits = prbs_bits(count)
    points = transmitted_points(rng, kinds, modulations, bits)
    x = np.array([complex(*point) for point in points])

    time = symbol * (1 + GUARD_FRACTION) + GUARD_FRACTION + 0.5
    h, d = channel.response(time, count)
    kernel = leakage_kernel(count)

    y = np.empty_like(h)
    for b in range(model.BRANCHES):
        leakage = np.convolve(d[b] * x, kernel)[count - 1:2 * count - 1]
        noise = NOISE_RMS / np.sqrt(2) * (rng.standard_normal(count) + 1j * rng.standard_normal(count))
        y[b] = (h[b] * x + leakage) / 32 + noise

    fields = {}
    for name, values, width in (("y", y, 10), ("h", h, 8), ("d", d, 8)):
        real, imag = quantise(values, width)
        fields[name] = [tuple((int(real[b, k]), int(imag[b, k])) for b in range(model.BRANCHES)) for k in range(count)]

    carriers = []
    for k in range(count):
        carriers.append(Carrier(
            y=fields["y"][k],
            h=fields["h"][k],
            d=fields["d"][k],
            sym_start=int(k == 0),
            kind=kinds[k],
            pilot_value=bits[k],
            modulation=modulations[k],
        ))
    return carriers, points


def columns_of(carriers, config_set=0):
    return [model.pack_column(carrier, config_set) for carrier in carriers]


def config_word(config):
    seg_len, seg_last_len, seg_count = config
    return seg_len | (seg_last_len << 9) | (seg_count << 19)


def write_case(name, columns, configs, points=None):
    configs = list(configs) + [model.DEFAULT_CONFIG] * (4 - len(configs))
    result = model.run(columns, configs)
    counts = result.counts(len(columns))
    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)

    def write(file, lines):
        (folder / file).write_text("".join(line + "\n" for line in lines))

    write("columns.hex", [f"{value:054x}" for value in columns])
    write("config.hex", [f"{config_word(config):08x}" for config in configs])
    write("expected.hex", [f"{word:08x}" for word in result.words])
    write("symbols.hex", [f"{(word << 16) | column:08x}" for column, word in result.symbols])
    write("counts.hex", [f"{value:08x}" for value in counts])

    summary = (f"{name}: {counts[0]} columns, {counts[1]} words, {counts[2]} symbols, "
               f"{counts[3]} dropped, {counts[4]} early")
    if points is not None:
        errors, total = symbol_errors(result, columns, points)
        rates = ", ".join(f"{label} {count} ({count / total:.4f})"
                          for label, count in zip(("load", "sweep 1", "sweep 2"), errors))
        summary += f"; errors of {total} data carriers: {rates}"
    print(summary)


def symbol_errors(result, columns, points):
    errors = [0, 0, 0]
    total = 0
    for index, value in enumerate(columns):
        carrier, _ = model.unpack_column(value)
        if carrier.kind != KIND_DATA:
            continue
        total += 1
        for stage, decision in enumerate(result.decisions[index]):
            errors[stage] += decision != points[index]
    return errors, total


def full_symbols(seed, symbols):
    rng = np.random.default_rng(seed)
    channel = Channel(rng)
    columns = []
    points = []
    for symbol in symbols:
        carriers, symbol_points = make_symbol(rng, channel, symbol, model.DEFAULT_CONFIG, MODE3_LAYERS)
        columns += columns_of(carriers)
        points += symbol_points
    return columns, points


def case_workload():
    columns, points = full_symbols(101, (0, 1))
    write_case("workload", columns, [model.DEFAULT_CONFIG], points)


def case_idle():
    columns, _ = full_symbols(102, (2, 3))
    write_case("idle", columns, [model.DEFAULT_CONFIG])


def case_short():
    rng = np.random.default_rng(103)
    channel = Channel(rng)
    config = (16, 16, 3)
    columns = []
    for symbol in range(6):
        carriers, _ = make_symbol(rng, channel, symbol, config, SHORT_LAYERS)
        columns += columns_of(carriers)
    write_case("short", columns, [config])


def case_config():
    rng = np.random.default_rng(104)
    channel = Channel(rng)
    configs = [(20, 21, 3), (40, 17, 2), (16, 512, 1), (511, 16, 2)]
    columns = []
    for symbol, config_set in enumerate((0, 1, 2, 3, 0)):
        carriers, _ = make_symbol(rng, channel, symbol, configs[config_set], SHORT_LAYERS)
        columns += columns_of(carriers, config_set)
    write_case("config", columns, configs)


def case_sync():
    rng = np.random.default_rng(105)
    channel = Channel(rng)
    config = (24, 25, 3)
    symbol = 0

    def next_symbol(keep=None, start=True):
        nonlocal symbol
        carriers, _ = make_symbol(rng, channel, symbol, config, SHORT_LAYERS)
        symbol += 1
        carriers = carriers[:keep]
        if not start:
            carriers[0] = carriers[0]._replace(sym_start=0)
        return columns_of(carriers)

    # columns before the first sym_start
    columns = next_symbol()[-3:]

    columns += next_symbol()
    columns += next_symbol()
    columns += next_symbol(start=False)

    # early sym_start in mid-segment, at segment starts, in the last segment, back to back
    columns += next_symbol(30)
    columns += next_symbol(24)
    columns += next_symbol(60)
    columns += next_symbol(48)
    columns += next_symbol(1)
    columns += next_symbol(1)
    columns += next_symbol(72)
    columns += next_symbol()
    columns += next_symbol()[5:7]

    # default symbols in set 1, abandoned in the first and in the third segment, so
    # that each fill exceeds 4,096 words
    carriers, _ = make_symbol(rng, channel, symbol, model.DEFAULT_CONFIG, MODE3_LAYERS)
    symbol += 1
    columns += columns_of(carriers[:40], 1)
    columns += columns_of(carriers[:900], 1)
    columns += next_symbol()
    write_case("sync", columns, [config, model.DEFAULT_CONFIG])


def branches(*values):
    values = list(values) + [(0, 0)] * (model.BRANCHES - len(values))
    return tuple(values)


def case_extremes():
    rng = np.random.default_rng(106)
    channel = Channel(rng)
    config = (24, 25, 3)
    symbols = []
    for symbol, layers in enumerate(([0, 1, 2], [3, 3, 3], [2, 0, 1])):
        carriers, _ = make_symbol(rng, channel, symbol, config, layers)
        symbols.append(carriers)
    zero = branches()
    minimum = branches(*[(-512, -512)] * 4)
    largest_h = branches(*[(-128, -128)] * 4)
    most_y = branches(*[(511, 511)] * 4)
    most_h = branches(*[(127, 127)] * 4)

    def random_fields(width):
        limit = 1 << (width - 1)
        return branches(*[tuple(int(v) for v in rng.integers(-limit, limit, 2)) for _ in range(4)])

    starts = np.cumsum([0] + model.segment_lengths(config))

    def put(symbol, position, isolate=False, **fields):
        carriers = symbols[symbol]
        carriers[position] = carriers[position]._replace(**fields)
        if isolate:
            # neighbours without channel change keep Z at exactly 2^13 A
            segment = np.searchsorted(starts, position, side="right") - 1
            band = model.BAND_HALF_WIDTH
            for j in range(max(starts[segment], position - band), min(starts[segment + 1], position + band + 1)):
                carriers[j] = carriers[j]._replace(d=zero)

    # W = 0 on data and auxiliary carriers
    for position, (kind, modulation) in enumerate(((KIND_DATA, 0), (KIND_DATA, 1), (KIND_DATA, 2),
                                                   (KIND_AUX, 1), (KIND_DATA, 3))):
        put(0, position, kind=kind, modulation=modulation, h=zero, y=random_fields(10), d=random_fields(8))

    # largest Y over the smallest channel
    put(0, 6, kind=KIND_DATA, modulation=2, h=branches((1, 0)), y=branches((511, 511)))
    put(0, 7, kind=KIND_DATA, modulation=0, h=branches((0, 0), (0, 0), (0, 0), (0, -1)),
        y=branches((0, 0), (0, 0), (0, 0), (-512, -512)))
    put(0, 8, kind=KIND_AUX, modulation=1, h=branches((0, 0), (-1, 0)), y=branches((0, 0), (511, -512)))

    # pilot in a fade beside data
    put(0, 11, kind=KIND_PILOT, pilot_value=1, h=zero, d=branches(*[(127, -128)] * 4))
    put(0, 10, kind=KIND_DATA, modulation=2)
    put(0, 12, kind=KIND_DATA, modulation=2)
    put(0, 13, kind=KIND_DATA, modulation=1)

    # soft rounding ties and saturation, W = 1024
    odd_h = branches((31, 7), (3, 2), (1, 0))
    put(0, 16, isolate=True, kind=KIND_DATA, modulation=0, h=odd_h, y=branches((1, 0)))
    put(0, 17, isolate=True, kind=KIND_DATA, modulation=0, h=odd_h, y=branches((-1, 0)))
    put(0, 19, isolate=True, kind=KIND_DATA, modulation=2, h=odd_h, y=branches((132, 0), (0, 0), (3, 0)))
    put(0, 20, isolate=True, kind=KIND_DATA, modulation=2, h=odd_h, y=branches((-132, 0), (0, 0), (-1, 0)))

    # null carriers at a segment boundary
    put(0, 23, kind=KIND_NULL, y=most_y, h=most_h, d=random_fields(8))
    put(0, 24, kind=KIND_NULL, pilot_value=1, modulation=3, y=random_fields(10), h=random_fields(8))

    # decision ties, Z = 2^13 A on a threshold
    unit = branches((64, 0))
    put(0, 27, isolate=True, kind=KIND_DATA, modulation=0, h=unit, y=branches((0, 0)))
    put(0, 28, isolate=True, kind=KIND_AUX, modulation=2, h=unit, y=branches((0, 7)))
    put(0, 29, isolate=True, kind=KIND_DATA, modulation=1, h=unit, y=branches((81, -81)))
    put(0, 30, isolate=True, kind=KIND_DATA, modulation=1, h=unit, y=branches((0, 0)))
    put(0, 31, isolate=True, kind=KIND_DATA, modulation=2, h=unit, y=branches((118, -118)))
    put(0, 32, isolate=True, kind=KIND_DATA, modulation=2, h=unit, y=branches((79, -79)))
    put(0, 33, isolate=True, kind=KIND_DATA, modulation=2, h=unit, y=branches((-40, 40)))
    put(0, 34, isolate=True, kind=KIND_DATA, modulation=3, h=unit, y=branches((40, 0)))
    rotated = branches((64, 0), (0, 64), (-64, 0))
    put(0, 36, isolate=True, kind=KIND_DATA, modulation=1, h=rotated,
        y=branches((-81, 81), (-81, -81), (81, -81)))
    put(0, 37, isolate=True, kind=KIND_DATA, modulation=2, h=rotated,
        y=branches((79, 118), (-118, 79), (-79, -118)))

    # weight just below and at saturation
    weight = [(127, 127), (127, 127), (27, 5)]
    put(0, 44, kind=KIND_DATA, modulation=0, h=branches(*weight, (3, 0)))
    put(0, 45, kind=KIND_DATA, modulation=0, h=branches(*weight, (3, 1)))

    # every field at its negative and positive limit
    for offset, (kind, modulation, pilot_value) in enumerate(((KIND_DATA, 0, 1), (KIND_DATA, 1, 1),
                                                               (KIND_DATA, 2, 1), (KIND_DATA, 3, 1),
                                                               (KIND_AUX, 3, 1), (KIND_PILOT, 3, 1),
                                                               (KIND_PILOT, 3, 0), (KIND_NULL, 3, 1))):
        put(0, 50 + offset, kind=kind, modulation=modulation, pilot_value=pilot_value,
            y=minimum, h=largest_h, d=largest_h)
        put(0, 60 + offset, kind=kind, modulation=modulation, pilot_value=pilot_value,
            y=most_y, h=most_h, d=most_h)

    # faded pilot and nulls at segment edges, reserved modulation throughout
    put(1, 0, kind=KIND_PILOT, pilot_value=0, h=zero, d=branches(*[(-128, 127)] * 4))
    for position in (5, 23, 24, 40, 47, 48, 72):
        put(1, position, kind=KIND_NULL, d=random_fields(8))

    # undefined fields at random, W = 0 across a segment boundary
    carriers = symbols[2]
    for position, carrier in enumerate(carriers):
        if carrier.kind != KIND_DATA:
            carriers[position] = carrier._replace(modulation=int(rng.integers(4)))
        if carrier.kind != KIND_PILOT:
            carriers[position] = carriers[position]._replace(pilot_value=int(rng.integers(2)))
    for position in range(45, 51):
        put(2, position, h=zero)

    # thresholds at the largest W, each decision seen in the words of its weak neighbours
    carriers, _ = make_symbol(rng, channel, 3, config, [1, 2, 1])
    symbols.append(carriers)
    weak = branches((64, 0))
    change = branches((50, 0))

    def threshold_y(level_sum_i, level_sum_q, nudge):
        # Y = (i + jq) H / 64 with H = -128 - j128 puts 2^13 A on 128 (i + jq) W, W = 2^17
        y = (2 * (level_sum_q - level_sum_i), -2 * (level_sum_i + level_sum_q))
        return branches((y[0], y[1] - nudge), *[y] * 3)

    # on, below and above each outer threshold, then on the inner ones
    groups = (
        (1, ((81, -81, 0), (-81, 81, 0), (81, -81, -1), (-81, 81, -1), (81, -81, 1), (-81, 81, 1))),
        (2, ((118, 118, 0), (-118, -118, 0), (118, -118, -1), (-118, 118, -1), (118, -118, 1),
             (-118, 118, 1), (79, -79, 0), (-79, 79, 0), (40, 40, 0), (-40, -40, 0))),
    )
    for segment, (modulation, targets) in enumerate(groups):
        first = starts[segment]
        for n in range(len(targets) + 1):
            put(3, first + 2 * n, kind=KIND_DATA, modulation=0, h=weak, y=branches((5, -3)), d=zero)
        for n, (level_sum_i, level_sum_q, nudge) in enumerate(targets):
            put(3, first + 2 * n + 1, kind=KIND_DATA, modulation=modulation, h=largest_h,
                y=threshold_y(level_sum_i, level_sum_q, nudge), d=change)

    columns = []
    for carriers in symbols:
        columns += columns_of(carriers)
    write_case("extremes", columns, [config])


CASE_BUILDERS = {
    "workload": case_workload,
    "short": case_short,
    "config": case_config,
    "sync": case_sync,
    "extremes": case_extremes,
    "idle": case_idle,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS))
    arguments = parser.parse_args()
    for name in arguments.cases:
        CASE_BUILDERS[name]()


if __name__ == "__main__":
    main()
