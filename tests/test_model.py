"""Unit tests of the reference model against cases worked from the specification."""

import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from mlse_model import (  # noqa: E402
    C0, C1, COUNT, CTRL, HANDOVERS, ID, LEVELS, MARGIN, STATUS, SYMBOLS, THRESH_HI,
    THRESH_LO, WINDOW, MlseModel, branch_metric, dfe_decision, dfe_window, dfe_windows,
    gray, gray_to_index, pack_symbols, precedes, ref_bus, ref_table, select_sequential,
    select_tournament, tile_windows, trellis_window, trellis_windows, unpack_symbols,
    monitor_terms, window_sources, _select_scan,
)


def run(model, stimulus):
    return [model.step(symbols, valid) for symbols, valid in stimulus]


def indices(codes):
    return [gray_to_index(code) for code in codes]


# Symbols, levels and references

def test_gray_coding():
    assert [gray(index) for index in range(4)] == [0b00, 0b01, 0b11, 0b10]
    assert [gray_to_index(gray(index)) for index in range(4)] == [0, 1, 2, 3]


def test_reference_saturation():
    table = ref_table(63, 31)
    assert table[3][3] == 127
    assert table[0][0] == -128
    assert table[2][0] == 63 - 93
    table = ref_table(63, -32)
    assert table[3][0] == 127
    assert table[0][3] == -128
    assert ref_table(16, 6)[3][3] == 66
    assert ref_table(16, 0) == tuple((-48, -16, 16, 48)[a:a + 1] * 4 for a in range(4))


def test_reference_bus_order():
    table = ref_table(16, 5)
    bus = ref_bus(table)
    for a in range(4):
        for b in range(4):
            field = (bus >> (8 * (4 * a + b))) & 0xFF
            assert field == table[a][b] & 0xFF


def test_branch_metric_saturation():
    assert branch_metric(-64, 127) == 63
    assert branch_metric(63, -128) == 63
    assert branch_metric(-64, 0) == 63
    assert branch_metric(62, -1) == 63
    assert branch_metric(61, -1) == 62
    assert branch_metric(10, 3) == 7
    assert branch_metric(-5, -5) == 0


def test_symbol_packing():
    symbols = [(index % 128) - 64 for index in range(SYMBOLS)]
    word = pack_symbols(symbols)
    assert unpack_symbols(word) == symbols
    assert (word >> 7) & 0x7F == 0x41


# Trellis

def test_modulo_order_and_tie_rule():
    rng = random.Random(3)
    for trial in range(20000):
        base = rng.randrange(256)
        spread = rng.choice((0, 1, 3, 63, 126))
        offsets = [rng.randint(0, spread) for _ in range(4)]
        values = [(base + offset) % 256 for offset in offsets]
        first_minimum = offsets.index(min(offsets))
        assert select_sequential(values) == first_minimum
        assert select_tournament(values) == first_minimum
        best, _ = _select_scan(np.array(values))
        assert best == first_minimum


def test_modulo_order_needs_the_bound():
    # values 129 apart wrap, and the modulo order puts 129 ahead of 0
    assert precedes(129, 0)
    assert precedes(128, 0)
    assert not precedes(127, 0)
    assert not precedes(0, 0)
    assert select_tournament([0, 129, 200, 200]) != 0


def plain_trellis(window, table):
    metrics = [0, 0, 0, 0]
    survivors = [[], [], [], []]
    for step, x in enumerate(window):
        candidates = [[metrics[b] + branch_metric(x, table[a][b]) for b in range(4)] for a in range(4)]
        winners = [row.index(min(row)) for row in candidates]
        metrics = [candidates[a][winners[a]] for a in range(4)]
        survivors = [survivors[winners[a]] + ([a] if 4 <= step <= 9 else []) for a in range(4)]
    return survivors[metrics.index(min(metrics))]


def test_trellis_matches_unbounded_metrics():
    # c0 = 0 puts every reference at the tap alone, so path metrics pass 255
    rng = random.Random(5)
    for trial in range(300):
        table = ref_table(rng.choice((0, 2, 16, 40)), rng.randint(-32, 31))
        window = [rng.randint(-64, 63) for _ in range(rng.choice((14, 16, 18)))]
        assert trellis_window(window, table) == plain_trellis(window, table)


def test_trellis_batch_matches_scalar():
    rng = random.Random(9)
    for length in (14, 16, 18):
        windows = [[rng.choice((-64, 63, rng.randint(-64, 63))) for _ in range(length)] for _ in range(16)]
        refs = [ref_table(rng.randint(0, 63), rng.randint(-32, 31)) for _ in range(length)]
        batch = trellis_windows(windows, refs)
        for row, window in enumerate(windows):
            assert list(batch[row]) == trellis_window(window, refs)
        batch = dfe_windows(windows, refs[0])
        for row, window in enumerate(windows):
            assert list(batch[row]) == dfe_window(window, refs[0])


def test_trellis_clean_channel():
    rng = random.Random(11)
    table = ref_table(16, 6)
    levels = [rng.randrange(4) for _ in range(17)]
    window = [table[levels[index]][levels[index - 1]] for index in range(1, 17)]
    assert trellis_window(window, table) == levels[5:11]


# DFE

def test_dfe_midpoint_goes_low():
    table = ref_table(16, 0)
    assert dfe_decision(-32, table, 0) == 0
    assert dfe_decision(-31, table, 0) == 1
    assert dfe_decision(0, table, 2) == 1
    assert dfe_decision(1, table, 2) == 2
    assert dfe_decision(32, table, 3) == 2
    assert dfe_decision(33, table, 3) == 3


def test_dfe_chain_starts_at_minus_one():
    # r = 16 L(a) + 8 L(b): x = 4 decides +1 after -1 and -1 after +1
    table = ref_table(16, 8)
    assert dfe_window([4] * 16, table) == [2, 1, 2, 1, 2, 1]
    assert dfe_decision(4, table, 2) == 1


# Windows

def test_window_sources_depth_6():
    assert window_sources(0, 6)[:5] == [(-1, 92), (-1, 93), (-1, 94), (-1, 95), (0, 0)]
    assert window_sources(15, 6)[9] == (0, 95)
    assert window_sources(15, 6)[10:] == [(1, symbol) for symbol in range(6)]
    assert all(offset == 0 for offset, _ in window_sources(14, 6))


def test_window_sources_tile_14_at_depth_8():
    sources = window_sources(14, 8)
    assert sources[0] == (0, 80)
    assert sources[-3:] == [(0, 95), (1, 0), (1, 1)]
    assert all(offset == 0 for offset, _ in window_sources(13, 8))
    assert all(offset == 0 for offset, _ in window_sources(14, 7)[:-1])
    assert window_sources(14, 7)[-1] == (1, 0)


@pytest.mark.parametrize("lookahead", [4, 6, 8])
def test_window_register_by_absolute_index(lookahead):
    model = MlseModel(lookahead)
    cycles = [[((cycle * 37 + index) % 128) - 64 for index in range(SYMBOLS)] for cycle in range(8)]
    for cycle, symbols in enumerate(cycles):
        model.step(symbols, 1)
        if cycle >= 3:
            # after cycle c the window register holds the window of cycle c - 2
            expected = tile_windows(cycles[cycle - 3], cycles[cycle - 2], cycles[cycle - 1], lookahead)
            assert (model.window_register == expected).all()


def test_r1_warmup_comes_from_the_cycle_before():
    stimulus = gen_cases.r1_stimulus()
    assert gen_cases.r1_wrong_warmup_differs(stimulus) > 0
    model = MlseModel(6)
    model.write(CTRL, 0)
    model.write(C1, 6 << 8)
    model.settle(20)
    outputs = run(model, stimulus)
    table = ref_table(16, 6)
    for cycle in range(1, len(stimulus) - model.latency):
        before, current, after = (stimulus[cycle + offset][0] for offset in (-1, 0, 1))
        windows = tile_windows(before, current, after, 6)
        codes, valid = outputs[cycle + model.latency]
        assert valid == 1
        assert indices(codes) == list(trellis_windows(windows, table).reshape(-1))


# Pipeline timing

@pytest.mark.parametrize("lookahead", [4, 6, 8])
def test_latency(lookahead):
    rng = random.Random(lookahead)
    model = MlseModel(lookahead)
    model.write(CTRL, 0)
    model.settle(4)
    stimulus = [([rng.randint(-64, 63) for _ in range(SYMBOLS)], int(cycle == 5)) for cycle in range(40)]
    outputs = run(model, stimulus)
    assert model.latency == 17 + lookahead
    assert [cycle for cycle, (_, valid) in enumerate(outputs) if valid] == [5 + 17 + lookahead]
    table = ref_table(16, 0)
    for cycle in range(1, 40 - model.latency - 1):
        windows = tile_windows(*(stimulus[cycle + offset][0] for offset in (-1, 0, 1)), lookahead)
        assert indices(outputs[cycle + model.latency][0]) == list(trellis_windows(windows, table).reshape(-1))


def test_txb_two_cycles():
    model = MlseModel(6)
    seen = []
    for cycle in range(6):
        model.step([0] * SYMBOLS, 0, txb_in=cycle + 100)
        seen.append(model.txb_out)
    assert seen == [0, 0, 100, 101, 102, 103]


def test_reference_load_per_stage():
    rng = random.Random(21)
    lookahead = 6
    model = MlseModel(lookahead)
    model.write(CTRL, 0)
    model.settle(4)
    channel = gen_cases.Channel(21, 16, 0, 6.0)
    stimulus = [(channel.cycle(), 1) for _ in range(60)]
    old, new = ref_table(16, 0), ref_table(24, 0)
    write_cycle = 20
    outputs = []
    for cycle, (symbols, valid) in enumerate(stimulus):
        if cycle == write_cycle:
            model.write(C0, 24)
        outputs.append(model.step(symbols, valid))
    # C0 in cycle w + 1, controller table w + 2, tile reference register w + 5
    first_new = write_cycle + 5
    length = model.window_length
    mixed_windows = 0
    for cycle in range(1, len(stimulus) - model.latency):
        windows = tile_windows(*(stimulus[cycle + offset][0] for offset in (-1, 0, 1)), lookahead)
        refs = [new if cycle + 3 + step >= first_new else old for step in range(length)]
        got = indices(outputs[cycle + model.latency][0])
        assert got == list(trellis_windows(windows, refs).reshape(-1))
        if refs[0] is old and refs[-1] is new:
            if got != list(trellis_windows(windows, new).reshape(-1)):
                mixed_windows += 1
    assert mixed_windows > 0
    assert model.reference_loads == 1


# Monitor

def test_r5_valid_gap_holds_tap_and_count():
    model = MlseModel(6)
    model.write(C0, 16)
    model.write(C1, 4 << 8)
    model.write(WINDOW, 99)
    model.settle(4)
    channel = gen_cases.Channel(5, 16, 4, 3.0)
    run(model, [(channel.cycle(), 1) for _ in range(60)])
    values = []
    for cycle in range(300):
        model.step([0] * SYMBOLS, 0)
        values.append((model.read(C1), model.window_count, model.running_count, model.read(COUNT)))
    settled = values[model.latency + 2:]
    assert all(value == settled[0] for value in settled)

    # the same idle bus with valid high does move the tap
    model = MlseModel(6)
    model.write(C1, 4 << 8)
    model.settle(4)
    run(model, [([0] * SYMBOLS, 1) for _ in range(300)])
    assert model.read(C1) != 4 << 8


@pytest.mark.parametrize("tap", [6, -5])
def test_r6_tap_converges(tap):
    model = MlseModel(6)
    channel = gen_cases.Channel(tap + 100, 16, tap, 3.0)
    run(model, [(channel.cycle(), 1) for _ in range(1500)])
    assert abs(model.c1 - tap) <= 1


def test_monitor_terms_hand_worked():
    table = ref_table(16, 4)
    decisions = [0, 2, 1, 2, 3]
    # 46: e = 14 - 4 after -3, so u = -1. 47 and 49 sit on their levels, u = 0.
    # 48: e = 20 - 12 after -1, so u = -1. No symbol within 2 of a midpoint.
    assert monitor_terms([0, 14, -12, 20, 52], decisions, table, 2) == (-2, 0)
    # 19, 5 and -4 lie 1, 1 and 0 from the midpoints 20, 4 and -4
    update, near = monitor_terms([0, 19, 5, -4, 29], decisions, table, 2)
    assert near == 3


def test_c1_write_wins_over_update():
    model = MlseModel(6)
    channel = gen_cases.Channel(3, 16, 6, 3.0)
    for cycle in range(80):
        if cycle == 60:
            model.write(C1, 0x123)
        model.step(channel.cycle(), 1)
        if cycle == 60:
            assert model.read(C1) == 0x123
    assert model.read(C1) != 0x123


# Registers

def test_register_reset_and_access():
    model = MlseModel(6)
    assert model.read(ID) == 0x4D4C0601
    assert MlseModel(4).read(ID) == 0x4D4C0401
    resets = {CTRL: 4, C0: 16, C1: 0, MARGIN: 2, WINDOW: 0x3FF, THRESH_LO: 0x40,
              THRESH_HI: 0x100, STATUS: 4, COUNT: 0, HANDOVERS: 0}
    for address, value in resets.items():
        assert model.read(address) == value
    assert model.read(0x02C) == 0
    assert model.write(STATUS, 1) is False
    assert model.write(0x030, 1) is False
    assert model.write(C1 | 0x3, 0xFFFFE000) is True
    model.step([0] * SYMBOLS, 0)
    assert model.read(C1) == 0xFFFFE000
    assert model.c1 == -32
    model.write(C0, 0xFFFFFFFF)
    model.step([0] * SYMBOLS, 0)
    assert model.read(C0) == 63


def test_unchanged_table_loads_nothing():
    model = MlseModel(6)
    model.write(CTRL, 0)
    model.write(C1, 0x0FF)
    model.settle(10)
    model.write(C0, 16)
    model.write(C1, 0x080)
    for _ in range(10):
        model.step([0] * SYMBOLS, 0)
    assert model.reference_loads == 0


# Handover

def status_bits(model):
    status = model.read(STATUS)
    return {"sel_dfe": status & 1, "busy": status >> 1 & 1, "mlse_en": status >> 2 & 1,
            "dfe_en": status >> 3 & 1}


def test_forced_handover_edges_and_output():
    lookahead = 6
    model = MlseModel(lookahead)
    model.write(CTRL, 0)
    model.write(C1, 5 << 8)
    model.settle(10)
    channel = gen_cases.Channel(31, 16, 5, 8.0)
    stimulus = [(channel.cycle(), 1) for _ in range(260)]
    write_cycle = 30
    trace = []
    outputs = []
    for cycle, (symbols, valid) in enumerate(stimulus):
        if cycle == write_cycle:
            model.write(CTRL, 2)
        if cycle == write_cycle + 10:
            model.write(CTRL, 1)
        trace.append(status_bits(model))
        outputs.append(model.step(symbols, valid))
    edge = write_cycle + 2

    def first(name, value, start=0):
        return next(cycle for cycle in range(start, len(trace)) if trace[cycle][name] == value)

    assert first("dfe_en", 1) == edge
    assert first("busy", 1) == edge
    assert first("sel_dfe", 1) == edge + 64
    assert first("mlse_en", 0) == edge + 65
    assert first("busy", 0, edge) == edge + 65
    assert first("busy", 1, edge + 65) == edge + 66
    assert first("mlse_en", 1, edge + 65) == edge + 66
    assert first("sel_dfe", 0, edge + 64) == edge + 66 + 64

    # output register from edge E + 4 on comes from the new detector
    table = ref_table(16, 5)
    switch = edge + 64
    back = edge + 66 + 64
    compared = {"trellis": 0, "dfe": 0}
    for cycle in range(1, len(stimulus) - model.latency - 1):
        out_cycle = cycle + model.latency
        windows = tile_windows(*(stimulus[cycle + offset][0] for offset in (-1, 0, 1)), lookahead)
        trellis = list(trellis_windows(windows, table).reshape(-1))
        dfe = list(dfe_windows(windows, table).reshape(-1))
        got = indices(outputs[out_cycle][0])
        use_dfe = switch + 4 <= out_cycle < back + 4
        assert got == (dfe if use_dfe else trellis)
        if trellis != dfe and out_cycle in (switch + 3, switch + 4, back + 3, back + 4):
            compared["dfe" if use_dfe else "trellis"] += 1
    assert compared == {"trellis": 2, "dfe": 2}
    assert model.read(HANDOVERS) == 1 << 16 | 1


def test_automatic_target_and_window():
    model = MlseModel(6)
    model.write(CTRL, 0)
    model.write(C1, 4 << 8)
    model.write(WINDOW, 9)
    model.write(MARGIN, 15)
    model.write(THRESH_LO, 0xFFFFF)
    model.settle(4)
    channel = gen_cases.Channel(8, 16, 4, 3.0)
    trace = []
    for cycle in range(80):
        trace.append((model.read(COUNT), model.read(STATUS), model.window_count))
        model.step(channel.cycle(), 1)
    # first valid cycle at the monitor is cycle L + 1, the window closes ten valid cycles later
    start = model.latency + 1
    counts = [count for count, _, _ in trace]
    changed = next(cycle for cycle in range(len(trace)) if counts[cycle] or trace[cycle][1] & 0x10)
    assert changed == start + 10
    assert trace[changed][1] & 0x12 == 0x10
    assert trace[changed + 1][1] & 0x02
    assert trace[changed][2] == 0 and trace[changed - 1][2] == 9
