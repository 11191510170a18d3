#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import numpy as np

MODEL_DIR = pathlib.Path(__file__).resolve().parent
ROOT = MODEL_DIR.parent
sys.path.insert(0, str(MODEL_DIR))

import fdps_model as model  # noqa: E402

QPSK_LEVEL = 1024
BLOCK_BEATS = model.NEW_SYMBOLS // 2
GAP_LIMIT = 0xffff

# Cycle estimate only: limits of the interface, not the engine as built
INIT_CYCLES = 100
BLOCK_PERIOD = 640
LATENCY = 700


# STIMULUS BUILDING

def qpsk(rng, count, level=QPSK_LEVEL):
    return rng.choice([-level, level], size=(count, 2))


def full_scale(rng, count):
    return rng.integers(-2048, 2048, size=(count, 2))


def beats_with_gaps(beats, gaps=0):
    gaps = np.broadcast_to(gaps, len(beats))
    return [(int(gap), tdata, tuser, tlast) for gap, (tdata, tuser, tlast) in zip(gaps, beats)]


def block(symbols, gaps=0):
    return beats_with_gaps(model.symbol_beats(symbols), gaps)


def packet(weights, first_gap=0):
    beats = beats_with_gaps(model.packet_beats(weights))
    beats[0] = (first_gap,) + beats[0][1:]
    return beats


def random_table(rng, count=model.IFFT_POINTS, high=8191):
    return rng.integers(0, high + 1, size=count)


def changed_table(rng, previous, high=4095):
    return (previous + rng.integers(1, high + 1, size=len(previous))) % (high + 1)


# CASES

def workload(rng, args):
    stimulus = packet(model.rrc_weights())
    for _ in range(16):
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
    return stimulus


def rated(rng, args):
    # 64 gaps of 8 and 8 of 7 give 568 idle cycles, so 72 beats take 640 cycles
    gaps = np.where(np.arange(BLOCK_BEATS) % 9 == 8, 7, 8)
    stimulus = packet(model.rrc_weights())
    for _ in range(12):
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS), gaps)
    return stimulus


def stalls(rng, args):
    table = model.packet_beats(model.rrc_weights())
    stimulus = beats_with_gaps(table, rng.integers(0, 7, size=len(table)))
    for index in range(10):
        if index % 2:
            symbols = full_scale(rng, model.NEW_SYMBOLS)
        else:
            symbols = qpsk(rng, model.NEW_SYMBOLS)
        stimulus += block(symbols, rng.integers(0, 7, size=BLOCK_BEATS))
    return stimulus


def packet_offsets(rng, args):
    stimulus = packet(model.rrc_weights())
    stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
    for offset in range(args.offset_first, args.offset_last + 1, args.offset_step):
        stimulus += packet(random_table(rng), first_gap=offset)
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
    return stimulus


def short_packet(rng, args):
    # Random tables below 1.0 keep most outputs clear of saturation, so a wrong bin shows
    stimulus = packet(random_table(rng, high=4095))
    for _ in range(2):
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))

    stimulus += packet(random_table(rng, high=4095))
    stimulus += block(qpsk(rng, model.NEW_SYMBOLS))

    stimulus += packet(random_table(rng, 64, high=4095))
    for _ in range(2):
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))

    for beats in (40, 1, 23, 9):
        stimulus += packet(random_table(rng, 2 * beats, high=4095))
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
    return stimulus


def split_packet(rng, args):
    # Each table differs from the one before in every bin, so a bin taken from the wrong set shows
    table = random_table(rng, high=4095)
    stimulus = packet(table)
    for _ in range(2):
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))

    # A block boundary after an odd beat leaves a table word half written in each set
    for first_beats in (59, 75, 100):
        table = changed_table(rng, table)
        beats = packet(table)
        stimulus += beats[:first_beats]
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
        stimulus += beats[first_beats:]
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))

    # A short packet that ends on an even beat, while the sets still hold different tables
    table = changed_table(rng, table)
    stimulus += packet(table)
    stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
    table = changed_table(rng, table)
    stimulus += packet(table[:54])
    for _ in range(2):
        stimulus += block(qpsk(rng, model.NEW_SYMBOLS))

    # Beats after the 128th must be ignored until the last one
    table = changed_table(rng, table)
    stimulus += packet(np.concatenate([table, changed_table(rng, table[:6])]))
    stimulus += block(qpsk(rng, model.NEW_SYMBOLS))

    # A block's last symbol beat inside a packet, while the block before is still in transform
    table = changed_table(rng, table)
    beats = packet(table)
    symbols = block(qpsk(rng, model.NEW_SYMBOLS))
    stimulus += symbols[:-1] + beats[:1] + symbols[-1:] + beats[1:]
    stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
    return stimulus


def table_and_blocks(count):
    def build(rng, args):
        stimulus = packet(model.rrc_weights())
        for _ in range(count):
            stimulus += block(qpsk(rng, model.NEW_SYMBOLS))
        return stimulus
    return build


CASES = {
    'workload': workload,
    'rated': rated,
    'stalls': stalls,
    'packet_offsets': packet_offsets,
    'short_packet': short_packet,
    'reset_first': table_and_blocks(4),
    'reset_second': table_and_blocks(3),
    'after_bist': table_and_blocks(2),
    'split_packet': split_packet,
}


# ESTIMATE AND OUTPUT

def estimate_cycles(stimulus):
    time = INIT_CYCLES
    symbols = 0
    block_start = None
    for gap, tdata, tuser, tlast in stimulus:
        time += gap + 1
        if tuser:
            continue
        symbols += 2
        if symbols % model.NEW_SYMBOLS == 0:
            if block_start is not None:
                time = max(time, block_start + BLOCK_PERIOD)
            block_start = time
    return block_start + LATENCY + model.OUTPUT_BEATS


def saturated_fraction(expected):
    samples = 0
    saturated = 0
    for tdata, tlast in expected:
        for field in range(4):
            value = model.signed(tdata >> (16 * field), 16)
            saturated += value in (-32768, 32767)
            samples += 1
    return saturated / max(samples, 1)


def write_lines(path, header, lines):
    path.write_text('\n'.join([header] + lines) + '\n')
    return path.stat().st_size


def write_case(folder, name, stimulus, expected, width):
    folder.mkdir(parents=True, exist_ok=True)
    header = f'// Generated by model/gen_cases.py (case {name}, width {width}), do not edit'
    blocks = sum(1 for tdata, tlast in expected if tlast)
    size = write_lines(folder / 'stimulus.hex', header,
                       [f'{gap:04x}{tuser:x}{tlast:x}{tdata:012x}' for gap, tdata, tuser, tlast in stimulus])
    size += write_lines(folder / 'expected.hex', header,
                        [f'{tlast:x}{tdata:016x}' for tdata, tlast in expected])
    size += write_lines(folder / 'info.hex', header,
                        [f'{len(stimulus):x}', f'{len(expected):x}', f'{blocks:x}'])
    return blocks, size


def package_width():
    text = (ROOT / 'rtl' / 'fdps_pkg.sv').read_text()
    found = re.search(r'SAMPLE_WIDTH\s*=\s*(\d+)', text)
    if not found:
        sys.exit('gen_cases: SAMPLE_WIDTH not found in rtl/fdps_pkg.sv')
    return int(found.group(1))


def main():
    parser = argparse.ArgumentParser(description='Write the test vectors of tests/cases.')
    parser.add_argument('--width', type=int, help='internal sample width, 14 to 16 (default: fdps_pkg)')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--offset-first', type=int, default=150)
    parser.add_argument('--offset-last', type=int, default=420)
    parser.add_argument('--offset-step', type=int, default=1)
    parser.add_argument('--output', type=pathlib.Path, default=ROOT / 'tests' / 'cases')
    args = parser.parse_args()

    width = args.width if args.width is not None else package_width()
    if not 14 <= width <= 16:
        sys.exit(f'gen_cases: width {width} is outside 14 to 16')

    print(f'{"case":16} {"in beats":>9} {"out beats":>9} {"blocks":>6} {"cycles":>8} {"bytes":>9} {"saturated":>9}')
    total_cycles = 0
    total_size = 0
    for index, (name, build) in enumerate(CASES.items()):
        rng = np.random.default_rng([args.seed, index])
        stimulus = build(rng, args)
        if max(gap for gap, *_ in stimulus) > GAP_LIMIT:
            sys.exit(f'gen_cases: a gap of case {name} does not fit 16 bits')

        expected = model.stream([beat[1:] for beat in stimulus], width)
        blocks, size = write_case(args.output / name, name, stimulus, expected, width)
        cycles = estimate_cycles(stimulus)
        total_cycles += cycles
        total_size += size
        print(f'{name:16} {len(stimulus):9} {len(expected):9} {blocks:6} {cycles:8} {size:9} '
              f'{saturated_fraction(expected):9.1%}')

    print(f'{"total":16} {"":9} {"":9} {"":6} {total_cycles:8} {total_size:9}')
    print(f'cycles are estimated at {BLOCK_PERIOD} cycles a block and {LATENCY} cycles of latency')


if __name__ == '__main__':
    main()
