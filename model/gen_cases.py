#!/usr/bin/env python3
"""Write the top-level vector files in tests/cases from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mlse_model import (  # noqa: E402
    C1, CTRL, HANDOVERS, LEVELS, MARGIN, SYMBOLS, THRESH_HI, THRESH_LO, WARMUP, WINDOW, MlseModel, gray_to_index, pack_codes,
    pack_symbols, ref_table, saturate, tile_windows, trellis_windows,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
SETTLE_CYCLES = 200
HEADER = "// Written by model/gen_cases.py, rerun python3 model/gen_cases.py to regenerate."


class Channel:
    """Random PAM4 levels through a main cursor and one post-cursor tap."""

    def __init__(self, seed, c0, tap, noise):
        self.rng = random.Random(seed)
        self.c0 = c0
        self.tap = tap
        self.noise = noise
        self.previous = 0

    def symbol(self, level=None):
        if level is None:
            level = self.rng.randrange(4)
        x = self.c0 * LEVELS[level] + self.tap * LEVELS[self.previous]
        x += round(self.rng.gauss(0, self.noise))
        self.previous = level
        return saturate(x, 7)

    def cycle(self, tail_level=None):
        symbols = [self.symbol() for _ in range(SYMBOLS - WARMUP)]
        symbols += [self.symbol(tail_level) for _ in range(WARMUP)]
        return symbols


def channel_stimulus(seed, cycles, tap):
    """Traffic from reset values: extremes, a valid gap and a moving tap estimate."""
    channel = Channel(seed, 16, tap, 3.0)
    rng = random.Random(seed + 1)
    stimulus = []
    for cycle in range(cycles):
        symbols = channel.cycle()
        valid = 1
        if cycle == 40:
            symbols = [63] * SYMBOLS
        elif cycle == 41:
            symbols = [-64] * SYMBOLS
        elif cycle == 42:
            symbols = [63 if index % 2 else -64 for index in range(SYMBOLS)]
        if 140 <= cycle < 160:
            valid = 0
        elif 160 <= cycle < 164:
            valid = 0
            symbols = [0] * SYMBOLS
        elif cycle >= 164 and rng.random() < 0.05:
            valid = 0
        stimulus.append((symbols, valid))
    return stimulus


def handover_stimulus(seed=5, cycles=500, segment=100):
    """Noisy and clean stretches in turn, so the margin count moves the detector."""
    channel = Channel(seed, 16, 4, 1.0)
    stimulus = []
    for cycle in range(cycles):
        channel.noise = 7.0 if (cycle // segment) % 2 == 0 else 1.0
        stimulus.append((channel.cycle(), 1))
    return stimulus


def r1_stimulus(seed=7, cycles=48):
    """Cycles that end alternately on +3 and -3 through a channel with a large tap."""
    channel = Channel(seed, 16, 6, 2.0)
    return [(channel.cycle(3 if cycle % 2 == 0 else 0), 1) for cycle in range(cycles)]


def r1_wrong_warmup_differs(stimulus, lookahead=6):
    """Cycles whose tile 0 decisions change if the warm-up came from the same cycle."""
    table = ref_table(16, 6)
    differing = 0
    for cycle in range(1, len(stimulus) - 1):
        before, current, after = (stimulus[cycle + offset][0] for offset in (-1, 0, 1))
        right = tile_windows(before, current, after, lookahead)[:1]
        wrong = tile_windows(current, current, after, lookahead)[:1]
        if (trellis_windows(right, table) != trellis_windows(wrong, table)).any():
            differing += 1
    return differing


def run_case(lookahead, stimulus, writes=()):
    model = MlseModel(lookahead)
    for address, value in writes:
        model.write(address, value)
    model.settle(SETTLE_CYCLES)
    expected = [model.step(symbols, valid) for symbols, valid in stimulus]
    return model, expected


def write_hex(path, lines, description):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        handle.write("// " + description + "\n")
        for line in lines:
            handle.write(line + "\n")


def write_case(name, lookahead, stimulus, expected, stimulus_name=None):
    if stimulus_name is None:
        stimulus_name = f"{name}_vectors_la{lookahead}.hex"
        write_hex(CASES / stimulus_name,
                  [f"{valid << 672 | pack_symbols(symbols):0169x}" for symbols, valid in stimulus],
                  "One line per core cycle from cycle 0: {sym_valid, sym_data[671:0]}.")
    write_hex(CASES / f"{name}_expected_la{lookahead}.hex",
              [f"{valid << 192 | pack_codes(codes):049x}" for codes, valid in expected],
              f"LOOKAHEAD {lookahead}, stimulus {stimulus_name}. "
              "One line per core cycle from cycle 0: {dec_valid, dec_data[191:0]}.")


def write_setup(name, writes):
    write_hex(CASES / f"{name}_setup.hex",
              [f"{address:03x}{value:08x}" for address, value in writes],
              "Core-register writes after reset, in order: {paddr[11:0], pwdata[31:0]}.")


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    dfe_writes = [(CTRL, 0x6)]
    r1_writes = [(CTRL, 0x0), (C1, 6 << 8)]
    write_setup("dfe", dfe_writes)
    write_setup("r1", r1_writes)
    handover_writes = [(WINDOW, 31), (MARGIN, 6), (THRESH_LO, 8), (THRESH_HI, 20)]
    write_setup("handover", handover_writes)

    for lookahead, seed, tap in ((6, 61, -5), (4, 41, -4), (8, 81, -6)):
        stimulus = channel_stimulus(seed, 300, tap)
        model, expected = run_case(lookahead, stimulus)
        if model.reference_loads < 3:
            raise SystemExit(f"LOOKAHEAD {lookahead}: only {model.reference_loads} reference loads")
        write_case("top", lookahead, stimulus, expected)
        print(f"top la{lookahead}: c1 {model.c1}, {model.reference_loads} reference loads")

        model, expected = run_case(lookahead, stimulus, dfe_writes)
        if not model.read(0x020) & 0x1:
            raise SystemExit(f"LOOKAHEAD {lookahead}: DFE not selected")
        write_case("dfe", lookahead, stimulus, expected, f"top_vectors_la{lookahead}.hex")
        print(f"dfe la{lookahead}: c1 {model.c1}, {model.reference_loads} reference loads")

    stimulus = r1_stimulus()
    differing = r1_wrong_warmup_differs(stimulus)
    if differing < len(stimulus) // 4:
        raise SystemExit(f"R1 case too weak: {differing} cycles")
    for lookahead in (4, 6, 8):
        model, expected = run_case(lookahead, stimulus, r1_writes)
        stimulus_name = None if lookahead == 6 else "r1_vectors_la6.hex"
        write_case("r1", lookahead, stimulus, expected, stimulus_name)
        errors = sum(gray_to_index(code) != (3 if cycle % 2 == 0 else 0)
                     for cycle, (codes, valid) in enumerate(expected[model.latency:])
                     for code in codes[SYMBOLS - WARMUP:])
        print(f"r1 la{lookahead}: {differing} cycles sensitive to the warm-up, {errors} tail errors")

    stimulus = handover_stimulus()
    for lookahead in (4, 6, 8):
        model, expected = run_case(lookahead, stimulus, handover_writes)
        handovers = model.read(HANDOVERS)
        if handovers >> 16 < 2 or handovers & 0xFFFF < 1:
            raise SystemExit(f"LOOKAHEAD {lookahead}: handovers 0x{handovers:08x}")
        stimulus_name = None if lookahead == 6 else "handover_vectors_la6.hex"
        write_case("handover", lookahead, stimulus, expected, stimulus_name)
        print(f"handover la{lookahead}: {handovers >> 16} to the DFE, {handovers & 0xFFFF} to the trellis")


if __name__ == "__main__":
    main()
