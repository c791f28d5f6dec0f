"""Bit-exact, cycle-based reference model of the Rowanberry-MLSE detector."""

from collections import deque

import numpy as np

SYMBOLS = 96
TILES = 16
TILE_SYMBOLS = 6
WARMUP = 4
DFE_SYMBOLS = 10
LEVELS = (-3, -1, 1, 3)
BM_MAX = 63
SYMBOL_MIN = -64
SYMBOL_MAX = 63
C1_MIN = -8192
C1_MAX = 8191
HANDOVER_SWITCH = 64
HANDOVER_END = 65
MONITOR_FIRST = 45
MONITOR_POSITIONS = 5

# register offsets
ID = 0x000
CTRL = 0x004
C0 = 0x008
C1 = 0x00C
MARGIN = 0x010
WINDOW = 0x014
THRESH_LO = 0x018
THRESH_HI = 0x01C
STATUS = 0x020
COUNT = 0x024
HANDOVERS = 0x028

WRITABLE = {
    CTRL: 0x7,
    C0: 0x3F,
    C1: 0x3FFF,
    MARGIN: 0xF,
    WINDOW: 0xFFFF,
    THRESH_LO: 0xFFFFF,
    THRESH_HI: 0xFFFFF,
}
READ_ONLY = (ID, STATUS, COUNT, HANDOVERS)

RESET_VALUES = {
    CTRL: 0x4,
    C0: 0x10,
    C1: 0x0,
    MARGIN: 0x2,
    WINDOW: 0x3FF,
    THRESH_LO: 0x40,
    THRESH_HI: 0x100,
}


# Levels and codes

def gray(index):
    return index ^ (index >> 1)


def gray_to_index(code):
    return code ^ (code >> 1)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ref_table(c0, c1):
    """r[a][b] for current level a and previous level b, as a tuple of rows."""
    return tuple(
        tuple(saturate(c0 * LEVELS[a] + c1 * LEVELS[b], 8) for b in range(4))
        for a in range(4)
    )


def ref_bus(table):
    """The 128-bit ref_level bus, r[a][b] at bits 8(4a+b)+7:8(4a+b)."""
    bus = 0
    for a in range(4):
        for b in range(4):
            bus |= (table[a][b] & 0xFF) << (8 * (4 * a + b))
    return bus


def branch_metric(x, ref):
    return min(abs(x - ref), BM_MAX)


# Trellis

def precedes(first, second):
    return (first - second) % 256 >= 128


def select_sequential(values):
    """First index that no later value strictly precedes."""
    for index in range(len(values)):
        if not any(precedes(values[later], values[index])
                   for later in range(index + 1, len(values))):
            return index
    raise ValueError("no winner: values outside the modulo window")


def select_tournament(values):
    low = 1 if precedes(values[1], values[0]) else 0
    high = 3 if precedes(values[3], values[2]) else 2
    return high if precedes(values[high], values[low]) else low


def trellis_window(window, refs):
    """Six trellis decisions (level indices) for one window.

    refs is one table, or one table per window symbol when the reference
    register changes while the window is in flight.
    """
    if np.ndim(refs) == 2:
        refs = [refs] * len(window)
    metrics = [0, 0, 0, 0]
    survivors = [[], [], [], []]
    for step, x in enumerate(window):
        table = refs[step]
        new_metrics = []
        new_survivors = []
        for a in range(4):
            candidates = [(metrics[b] + branch_metric(x, table[a][b])) % 256 for b in range(4)]
            winner = select_sequential(candidates)
            new_metrics.append(candidates[winner])
            path = list(survivors[winner])
            if WARMUP <= step < WARMUP + TILE_SYMBOLS:
                path.append(a)
            new_survivors.append(path)
        metrics = new_metrics
        survivors = new_survivors
    return survivors[select_sequential(metrics)]


def _select_scan(values):
    best = np.zeros(values.shape[:-1], dtype=np.int64)
    best_value = values[..., 0]
    for index in range(1, 4):
        value = values[..., index]
        take = ((value - best_value) & 255) >= 128
        best_value = np.where(take, value, best_value)
        best = np.where(take, index, best)
    return best, best_value


def trellis_windows(windows, refs):
    """Batch form of trellis_window over rows of windows (tiles, N)."""
    windows = np.asarray(windows, dtype=np.int64)
    refs = np.asarray(refs, dtype=np.int64)
    count, length = windows.shape
    if refs.ndim == 2:
        refs = np.broadcast_to(refs, (length, 4, 4))
    metrics = np.zeros((count, 4), dtype=np.int64)
    survivors = np.zeros((count, 4, TILE_SYMBOLS), dtype=np.int64)
    states = np.arange(4)
    for step in range(length):
        metrics_ab = np.minimum(np.abs(windows[:, step, None, None] - refs[step][None]), BM_MAX)
        candidates = (metrics[:, None, :] + metrics_ab) & 255
        winners, metrics = _select_scan(candidates)
        survivors = np.take_along_axis(survivors, winners[:, :, None], axis=1)
        if WARMUP <= step < WARMUP + TILE_SYMBOLS:
            survivors[:, :, step - WARMUP] = states
    final, _ = _select_scan(metrics)
    return survivors[np.arange(count), final]


# DFE

def dfe_decision(x, table, previous):
    return sum(2 * x > table[k][previous] + table[k + 1][previous] for k in range(3))


def dfe_window(window, table):
    """Six DFE decisions for one window, chain started as if the level before were -1."""
    decision = dfe_decision(window[0], table, 1)
    decisions = [decision]
    for step in range(1, DFE_SYMBOLS):
        decision = dfe_decision(window[step], table, decision)
        decisions.append(decision)
    return decisions[WARMUP:DFE_SYMBOLS]


def dfe_windows(windows, table):
    windows = np.asarray(windows, dtype=np.int64)[:, :DFE_SYMBOLS]
    table = np.asarray(table, dtype=np.int64)
    thresholds = table[:3] + table[1:]
    speculative = (2 * windows[:, :, None, None] > thresholds[None, None]).sum(axis=2)
    rows = np.arange(windows.shape[0])
    decision = speculative[:, 0, 1]
    decisions = [decision]
    for step in range(1, DFE_SYMBOLS):
        decision = speculative[rows, step, decision]
        decisions.append(decision)
    return np.stack(decisions[WARMUP:], axis=1)


# Windows

def window_length(lookahead):
    return WARMUP + TILE_SYMBOLS + lookahead


def window_sources(tile, lookahead):
    """(cycle offset, symbol) for each window symbol: -1 before, 0 same, +1 after."""
    sources = []
    for index in range(window_length(lookahead)):
        absolute = TILE_SYMBOLS * tile - WARMUP + index
        if absolute < 0:
            sources.append((-1, SYMBOLS + absolute))
        elif absolute >= SYMBOLS:
            sources.append((1, absolute - SYMBOLS))
        else:
            sources.append((0, absolute))
    return sources


def tile_windows(before, current, after, lookahead):
    """All sixteen windows of one cycle, shape (16, N)."""
    cycles = {-1: before, 0: current, 1: after}
    return np.array([[cycles[offset][symbol] for offset, symbol in window_sources(tile, lookahead)]
                     for tile in range(TILES)], dtype=np.int64)


# Monitor

def sign(value):
    return (value > 0) - (value < 0)


def monitor_terms(symbols, decisions, table, margin):
    """LMS update sum and near-threshold count for positions 46 to 49."""
    update = 0
    near = 0
    for position in range(1, MONITOR_POSITIONS):
        x = symbols[position]
        d = decisions[position]
        q = decisions[position - 1]
        update += sign(x - table[d][q]) * sign(LEVELS[q])
        if any(abs(2 * x - (table[k][q] + table[k + 1][q])) <= 2 * margin for k in range(3)):
            near += 1
    return update, near


class MlseModel:
    """One core clock cycle per step(), from a settled reset.

    Both detectors are computed in every cycle. In the RTL the gated one holds
    its registers, which could only show if its decisions were selected before
    it had run N + 3 cycles, and the 64-cycle handover never does that.
    """

    def __init__(self, lookahead=6, settle_cycles=None):
        if not 4 <= lookahead <= 8:
            raise ValueError("LOOKAHEAD must be 4 to 8")
        self.lookahead = lookahead
        self.window_length = window_length(lookahead)
        self.latency = 17 + lookahead
        self.reset(settle_cycles)

    # Reset

    def reset(self, settle_cycles=None):
        """Reset values, then a quiet bus (zero symbols, valid low) until every pipeline is flushed."""
        zeros = [0] * SYMBOLS
        table = ref_table(RESET_VALUES[C0], 0)

        # registers
        self.registers = dict(RESET_VALUES)
        self.pending_writes = []

        # top datapath
        self.input_symbols = zeros
        self.input_valid = 0
        self.previous_symbols = zeros
        self.previous_valid = 0
        self.warmup_symbols = zeros[:WARMUP]
        self.output_codes = [0] * SYMBOLS
        self.output_valid = 0
        self.txb_stage1 = 0
        self.txb_stage2 = 0
        self.txb_out = 0

        # tile registers, alike in every tile
        self.window_register = np.zeros((TILES, self.window_length), dtype=np.int64)
        self.window_valid = 0
        self.tile_reference = table
        self.tile_port = {"ref_level": table, "ref_load": 0, "sel_dfe": 0, "mlse_en": 1, "dfe_en": 0}
        self.repeater = dict(self.tile_port)
        self.tile_output = [0] * SYMBOLS
        self.tile_output_valid = 0
        self.window_history = {}
        self.reference_history = {}
        self.readouts = {}

        # controller
        self.controller_table = table
        self.controller_ref_load = 0
        self.sel_dfe = 0
        self.mlse_en = 1
        self.dfe_en = 0
        self.busy = 0
        self.handover_target = 0
        self.handover_edges = 0
        self.handovers_to_mlse = 0
        self.handovers_to_dfe = 0
        self.auto_dfe = 0

        # monitor
        self.monitor_line = deque([[0] * MONITOR_POSITIONS for _ in range(self.latency)])
        self.monitor_symbols = [0] * MONITOR_POSITIONS
        self.monitor_decisions = [0] * MONITOR_POSITIONS
        self.monitor_valid = 0
        self.running_count = 0
        self.window_count = 0
        self.count = 0

        # statistics for tests and case generation
        self.cycle = 0
        self.reference_loads = 0

        self.settle(self.latency + 16 if settle_cycles is None else settle_cycles)

    def settle(self, cycles):
        """Quiet bus cycles, then restart the cycle count."""
        zeros = [0] * SYMBOLS
        for _ in range(cycles):
            self.step(zeros, 0)
        self.cycle = 0
        self.reference_loads = 0

    # Registers

    @property
    def c1(self):
        return to_signed(self.registers[C1], 14) >> 8

    def read(self, address):
        """Register value in the current cycle; an unlisted offset reads 0."""
        address &= 0xFFC
        if address == ID:
            return 0x4D4C0001 | (self.lookahead << 8)
        if address == C1:
            return to_signed(self.registers[C1], 14) & 0xFFFFFFFF
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            return (self.sel_dfe | self.busy << 1 | self.mlse_en << 2
                    | self.dfe_en << 3 | self.auto_dfe << 4)
        if address == COUNT:
            return self.count
        if address == HANDOVERS:
            return (self.handovers_to_mlse & 0xFFFF) | (self.handovers_to_dfe & 0xFFFF) << 16
        return 0

    def write(self, address, value):
        """Core write in the current cycle, seen from the next; False where pslverr is 1."""
        address &= 0xFFC
        if address not in WRITABLE:
            return False
        self.pending_writes.append((address, value & WRITABLE[address]))
        return True

    # Cycle

    def step(self, sym_data, sym_valid, txb_in=0):
        """Drive one cycle; returns dec_data as 96 Gray codes and dec_valid of this cycle."""
        if len(sym_data) != SYMBOLS:
            raise ValueError("sym_data must hold 96 symbols")
        if any(not SYMBOL_MIN <= x <= SYMBOL_MAX for x in sym_data):
            raise ValueError("symbol outside -64 to 63")
        sym_valid = 1 if sym_valid else 0
        cycle = self.cycle
        outputs = (list(self.output_codes), self.output_valid)
        self.txb_out = self.txb_stage2

        # tile detectors
        self.window_history[cycle] = (self.window_register, self.window_valid)
        self.reference_history[cycle] = self.tile_reference
        start = cycle + 1 - self.window_length
        if start in self.window_history:
            windows, valid = self.window_history.pop(start)
            refs = [self.reference_history[start + step] for step in range(self.window_length)]
            self.readouts[cycle + 3] = (trellis_windows(windows, refs), dfe_windows(windows, refs[0]), valid)
            self.reference_history.pop(start)
        readout = self.readouts.pop(cycle, None)
        if readout is None:
            next_tile_output, next_tile_valid = self.tile_output, 0
        else:
            detector = readout[1] if self.tile_port["sel_dfe"] else readout[0]
            next_tile_output = [gray(int(d)) for d in detector.reshape(-1)]
            next_tile_valid = readout[2]
        next_reference = (self.tile_port["ref_level"] if self.tile_port["ref_load"]
                          else self.tile_reference)

        # distributor
        before = [0] * (SYMBOLS - WARMUP) + list(self.warmup_symbols)
        next_window = tile_windows(before, self.previous_symbols, self.input_symbols, self.lookahead)
        next_window_valid = self.previous_valid

        # monitor
        update, near = monitor_terms(self.monitor_symbols, self.monitor_decisions,
                                     self.controller_table, self.registers[MARGIN])
        monitor_out = self.monitor_line.popleft()
        self.monitor_line.append(list(sym_data[MONITOR_FIRST:MONITOR_FIRST + MONITOR_POSITIONS]))

        c1_value = to_signed(self.registers[C1], 14)
        if self.monitor_valid and self.registers[CTRL] & 0x4:
            c1_value = max(C1_MIN, min(C1_MAX, c1_value + update))
        next_c1 = c1_value & 0x3FFF

        next_running = self.running_count
        next_window_count = self.window_count
        next_count = self.count
        next_auto = self.auto_dfe
        if self.monitor_valid:
            if self.window_count >= self.registers[WINDOW]:
                next_count = self.running_count + near
                next_running = 0
                next_window_count = 0
                if next_count >= self.registers[THRESH_HI]:
                    next_auto = 0
                elif next_count <= self.registers[THRESH_LO]:
                    next_auto = 1
            else:
                next_running = self.running_count + near
                next_window_count = self.window_count + 1

        # mode controller
        mode = self.registers[CTRL] & 0x3
        wanted = {1: 0, 2: 1}.get(mode, self.auto_dfe)
        next_sel, next_mlse, next_dfe = self.sel_dfe, self.mlse_en, self.dfe_en
        next_busy, next_edges = self.busy, self.handover_edges
        next_target = self.handover_target
        to_mlse, to_dfe = self.handovers_to_mlse, self.handovers_to_dfe
        if self.busy:
            next_edges = self.handover_edges + 1
            if next_edges == HANDOVER_SWITCH:
                next_sel = self.handover_target
            elif next_edges == HANDOVER_END:
                next_busy = 0
                if self.handover_target:
                    next_mlse = 0
                    to_dfe = (to_dfe + 1) & 0xFFFF
                else:
                    next_dfe = 0
                    to_mlse = (to_mlse + 1) & 0xFFFF
        elif wanted != self.sel_dfe:
            next_busy = 1
            next_edges = 0
            next_target = wanted
            if wanted:
                next_dfe = 1
            else:
                next_mlse = 1

        # reference table and broadcast
        next_table = ref_table(self.registers[C0], self.c1)
        next_ref_load = int(next_table != self.controller_table)
        next_tile_port = dict(self.repeater)
        next_repeater = {"ref_level": self.controller_table, "ref_load": self.controller_ref_load,
                         "sel_dfe": self.sel_dfe, "mlse_en": self.mlse_en, "dfe_en": self.dfe_en}

        # clock edge
        self.output_codes = self.tile_output
        self.output_valid = self.tile_output_valid
        self.tile_output = next_tile_output
        self.tile_output_valid = next_tile_valid
        self.tile_reference = next_reference
        if self.tile_port["ref_load"]:
            self.reference_loads += 1
        self.tile_port = next_tile_port
        self.repeater = next_repeater
        self.window_register = next_window
        self.window_valid = next_window_valid
        self.warmup_symbols = self.previous_symbols[SYMBOLS - WARMUP:]
        self.previous_symbols = self.input_symbols
        self.previous_valid = self.input_valid
        self.input_symbols = list(sym_data)
        self.input_valid = sym_valid
        self.txb_stage2 = self.txb_stage1
        self.txb_stage1 = txb_in

        self.monitor_symbols = monitor_out
        self.monitor_decisions = [gray_to_index(code) for code in
                                  outputs[0][MONITOR_FIRST:MONITOR_FIRST + MONITOR_POSITIONS]]
        self.monitor_valid = outputs[1]
        self.registers[C1] = next_c1
        self.running_count = next_running
        self.window_count = next_window_count
        self.count = next_count
        self.auto_dfe = next_auto

        self.sel_dfe, self.mlse_en, self.dfe_en = next_sel, next_mlse, next_dfe
        self.busy, self.handover_edges, self.handover_target = next_busy, next_edges, next_target
        self.handovers_to_mlse, self.handovers_to_dfe = to_mlse, to_dfe
        self.controller_table = next_table
        self.controller_ref_load = next_ref_load

        # A register write in this cycle wins over the update of the same cycle.
        for address, value in self.pending_writes:
            self.registers[address] = value
        self.pending_writes = []

        self.cycle += 1
        return outputs


# Port packing

def pack_symbols(symbols):
    word = 0
    for index, x in enumerate(symbols):
        word |= (x & 0x7F) << (7 * index)
    return word


def unpack_symbols(word):
    return [to_signed(word >> (7 * index), 7) for index in range(SYMBOLS)]


def pack_codes(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= (code & 0x3) << (2 * index)
    return word


def unpack_codes(word):
    return [(word >> (2 * index)) & 0x3 for index in range(SYMBOLS)]
