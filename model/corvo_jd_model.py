# Corvo-JD cycle-exact model

import os
from dataclasses import dataclass, field

# Pin BLAS to one thread, because the matrices are small and other jobs share the machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import numpy as np

# block sizes
SYNC = 0xC5
ANTENNAS = 8
TAPS = 16
SPREAD = 16
SYMBOLS = 22
ROWS = 8
CHIPS = 352
SWEEP_BEATS = 367
COLUMN_WORDS = 96
BEATS_PER_GROUP = 44
PRODUCTS_PER_CHIP = 48

# schedule constants
EFFECTIVE_CYCLES_PER_GROUP = 144
EFFECTIVE_DRAIN = 8
SWEEP_FIRST_BEAT = 56
SWEEP_GAP = 32
PASS_BASE = 552
PASS_PER_GROUP = 264
FIRST_SOLVE_OFFSET = 280
PACK_FIRST_BEAT = 4
PACK_SPACING = 2

# event bits
SLOT_DONE = 1
PRM_ERROR = 2
ANT_DISCARD = 4
ANT_ERROR = 8

COUNTER_MAX = 0xFFFF


def chip_cycles(lanes):
    return -(-PRODUCTS_PER_CHIP // lanes)


def block_words(groups):
    return 1 + 532 * groups


def joint_channel_end(groups):
    return 148 * groups


def effective_cycles(groups):
    return EFFECTIVE_CYCLES_PER_GROUP * groups + EFFECTIVE_DRAIN


def pass_cycles(cancelled):
    return PASS_BASE + PASS_PER_GROUP * cancelled


def slot_line(lanes):
    return 22000 + 96000 / lanes


# Complex values are complex128 numbers with integer parts. Every intermediate stays far
# below 2**53, so sums and products are exact.

def rnd(value, shift):
    value = np.asarray(value, dtype=complex)
    if shift == 0:
        return value
    half = 2.0 ** (shift - 1)
    scale = 2.0 ** shift
    return np.floor((value.real + half) / scale) + 1j * np.floor((value.imag + half) / scale)


def sat(value, bits):
    value = np.asarray(value, dtype=complex)
    low = -(2.0 ** (bits - 1))
    high = 2.0 ** (bits - 1) - 1
    return np.clip(value.real, low, high) + 1j * np.clip(value.imag, low, high)


def three_quarters(value):
    value = np.asarray(value, dtype=complex)
    return np.trunc(3 * value.real / 4) + 1j * np.trunc(3 * value.imag / 4)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_complex(half):
    return complex(signed(half, 8), signed(half >> 8, 8))


def pack_complex(value):
    return (int(value.real) & 0xFF) | ((int(value.imag) & 0xFF) << 8)


def unpack_pair(word):
    return unpack_complex(word & 0xFFFF), unpack_complex(word >> 16)


def pack_pair(low, high):
    return pack_complex(low) | (pack_complex(high) << 16)


# parameter block

@dataclass
class Header:
    slot_id: int
    groups: int
    shift_eff: int
    shift_comb: int
    shift_mf: int
    shift_desp: int


def decode_header(word):
    header = Header(
        slot_id=(word >> 22) & 3,
        groups=((word >> 20) & 3) + 1,
        shift_eff=(word >> 16) & 15,
        shift_comb=(word >> 12) & 15,
        shift_mf=(word >> 8) & 15,
        shift_desp=(word >> 4) & 15,
    )
    good = (word >> 24) == SYNC and (word & 15) == 0
    return header, good


def encode_header(header, sync=SYNC, reserved=0):
    return (
        (sync << 24)
        | (header.slot_id << 22)
        | ((header.groups - 1) << 20)
        | (header.shift_eff << 16)
        | (header.shift_comb << 12)
        | (header.shift_mf << 8)
        | (header.shift_desp << 4)
        | reserved
    )


@dataclass
class GramBlocks:
    lin: np.ndarray
    uin: np.ndarray
    dinv: np.ndarray
    lprev: np.ndarray
    unext: np.ndarray
    cross: np.ndarray


@dataclass
class SlotParameters:
    header: Header
    codes: np.ndarray
    weights: np.ndarray
    channels: np.ndarray
    gram: np.ndarray

    @property
    def groups(self):
        return self.header.groups


def empty_parameters(header):
    groups = header.groups
    return SlotParameters(
        header=header,
        codes=np.ones((groups, ROWS, SPREAD)),
        weights=np.zeros((groups, 2, ANTENNAS), dtype=complex),
        channels=np.zeros((2 * groups, ANTENNAS, TAPS), dtype=complex),
        gram=np.zeros((groups, COLUMN_WORDS, ROWS), dtype=complex),
    )


def gram_blocks(columns):
    in_block = columns[0:8].T
    lin = np.tril(in_block, -1)
    uin = np.triu(in_block, 1)
    dinv = np.diag(in_block).copy()
    lprev = columns[8:16].T
    unext = columns[16:24].T
    cross = np.zeros((3, 3, ROWS, ROWS), dtype=complex)
    for other in range(3):
        for offset in range(3):
            first = 24 + 24 * other + 8 * offset
            cross[other, offset] = columns[first:first + 8].T
    return GramBlocks(lin, uin, dinv, lprev, unext, cross)


def gram_columns(blocks):
    columns = np.zeros((COLUMN_WORDS, ROWS), dtype=complex)
    in_block = np.tril(blocks.lin, -1) + np.triu(blocks.uin, 1) + np.diag(blocks.dinv)
    columns[0:8] = in_block.T
    columns[8:16] = blocks.lprev.T
    columns[16:24] = blocks.unext.T
    for other in range(3):
        for offset in range(3):
            first = 24 + 24 * other + 8 * offset
            columns[first:first + 8] = blocks.cross[other, offset].T
    return columns


def code_signs(word):
    return [-1.0 if (word >> chip) & 1 else 1.0 for chip in range(SPREAD)]


def code_word(signs):
    return sum(1 << chip for chip, sign in enumerate(signs) if sign < 0)


def decode_block(words):
    header, _ = decode_header(words[0])
    groups = header.groups
    parameters = empty_parameters(header)
    position = 1

    # code words
    for w in range(4 * groups):
        g, i = divmod(w, 4)
        word = words[position + w]
        parameters.codes[g, 2 * i] = code_signs(word & 0xFFFF)
        parameters.codes[g, 2 * i + 1] = code_signs(word >> 16)
    position += 4 * groups

    # weights
    for w in range(16 * groups):
        g, rest = divmod(w, 16)
        u, a = divmod(rest, 8)
        parameters.weights[g, u, a] = unpack_complex(words[position + w] & 0xFFFF)
    position += 16 * groups

    # joint channels
    for w in range(128 * groups):
        v, rest = divmod(w, 64)
        k, p = divmod(rest, 4)
        low, high = unpack_pair(words[position + w])
        parameters.channels[v, 2 * p, k] = low
        parameters.channels[v, 2 * p + 1, k] = high
    position += 128 * groups

    # gram data
    for w in range(384 * groups):
        g, rest = divmod(w, 384)
        column, bank = divmod(rest, 4)
        low, high = unpack_pair(words[position + w])
        parameters.gram[g, column, 2 * bank] = low
        parameters.gram[g, column, 2 * bank + 1] = high
    return parameters


def encode_block(parameters):
    groups = parameters.groups
    words = [encode_header(parameters.header)]

    # code words
    for g in range(groups):
        for i in range(4):
            low = code_word(parameters.codes[g, 2 * i])
            high = code_word(parameters.codes[g, 2 * i + 1])
            words.append(low | (high << 16))

    # weights
    for g in range(groups):
        for u in range(2):
            for a in range(ANTENNAS):
                words.append(pack_complex(parameters.weights[g, u, a]))

    # joint channels
    for v in range(2 * groups):
        for k in range(TAPS):
            for p in range(4):
                words.append(pack_pair(parameters.channels[v, 2 * p, k], parameters.channels[v, 2 * p + 1, k]))

    # gram data
    for g in range(groups):
        for column in range(COLUMN_WORDS):
            for bank in range(4):
                words.append(pack_pair(parameters.gram[g, column, 2 * bank], parameters.gram[g, column, 2 * bank + 1]))
    return words


# front end

def effective_channels(parameters):
    groups = parameters.groups
    heff = np.zeros((groups, 2, TAPS), dtype=complex)
    for g in range(groups):
        for u in range(2):
            accumulator = parameters.weights[g, u] @ parameters.channels[2 * g + u]
            heff[g, u] = sat(rnd(accumulator, parameters.header.shift_eff), 8)
    return heff


def combine(parameters, g, samples):
    accumulator = (samples @ parameters.weights[g].T).T
    return sat(rnd(accumulator, parameters.header.shift_comb), 8)


def matched_filter(parameters, heff_group, streams):
    filtered = np.zeros((2, CHIPS), dtype=complex)
    for u in range(2):
        windows = np.lib.stride_tricks.sliding_window_view(streams[u], TAPS)[:CHIPS]
        accumulator = windows @ np.conj(heff_group[u])
        filtered[u] = sat(rnd(accumulator, parameters.header.shift_mf), 12)
    return filtered


def despread(parameters, g, filtered):
    outputs = np.zeros((SYMBOLS, ROWS), dtype=complex)
    for u in range(2):
        chips = filtered[u].reshape(SYMBOLS, SPREAD)
        for c in range(4):
            row = 4 * u + c
            accumulator = chips @ parameters.codes[g, row]
            outputs[:, row] = sat(rnd(accumulator, parameters.header.shift_desp), 8)
    return outputs


def sweep_outputs(parameters, heff, g, samples):
    streams = combine(parameters, g, samples)
    filtered = matched_filter(parameters, heff[g], streams)
    return despread(parameters, g, filtered)


# decision feedback

def other_index(g, h):
    return h if h < g else h - 1


def cancel(parameters, g, outputs, cancelled, decisions, damped):
    blocks = gram_blocks(parameters.gram[g])
    accumulator = 64 * outputs
    for h in cancelled:
        window = np.zeros((SYMBOLS + 2, ROWS), dtype=complex)
        window[1:SYMBOLS + 1] = three_quarters(decisions[h]) if damped else decisions[h]
        for offset in range(3):
            accumulator = accumulator - window[offset:offset + SYMBOLS] @ blocks.cross[other_index(g, h), offset].T
    return sat(rnd(accumulator, 6), 10)


def feedforward(parameters, g, cancelled_outputs):
    blocks = gram_blocks(parameters.gram[g])
    filtered = np.zeros((SYMBOLS + 1, ROWS), dtype=complex)
    scaled = np.zeros((SYMBOLS, ROWS), dtype=complex)
    for n in reversed(range(SYMBOLS)):
        for r in reversed(range(ROWS)):
            accumulator = (
                64 * cancelled_outputs[n, r]
                - blocks.uin[r, r + 1:] @ filtered[n, r + 1:]
                - blocks.unext[r] @ filtered[n + 1]
            )
            filtered[n, r] = sat(rnd(accumulator, 6), 10)
            scaled[n, r] = sat(rnd(blocks.dinv[r] * filtered[n, r], 6), 8)
    return scaled


def solve(parameters, g, scaled, decisions, damped):
    blocks = gram_blocks(parameters.gram[g])
    feedback = three_quarters if damped else np.asarray
    for n in range(SYMBOLS):
        previous = decisions[g, n - 1] if n > 0 else np.zeros(ROWS, dtype=complex)
        for r in range(ROWS):
            accumulator = (
                64 * scaled[n, r]
                - blocks.lprev[r] @ feedback(previous)
                - blocks.lin[r, :r] @ feedback(decisions[g, n, :r])
            )
            decisions[g, n, r] = sat(rnd(accumulator, 6), 6)


def decision_feedback(parameters, outputs, damp=False, trace=None):
    groups = parameters.groups
    decisions = np.zeros((groups, SYMBOLS, ROWS), dtype=complex)
    for pass_number in (1, 2):
        for g in range(groups):
            if pass_number == 1:
                cancelled = list(range(g))
            else:
                cancelled = [h for h in range(groups) if h != g]
            damped = damp and pass_number == 1
            cancelled_outputs = cancel(parameters, g, outputs[g], cancelled, decisions, damped)
            scaled = feedforward(parameters, g, cancelled_outputs)
            solve(parameters, g, scaled, decisions, damped)
            if trace is not None:
                trace.append(dict(
                    pass_number=pass_number,
                    group=g,
                    cancelled=cancelled_outputs,
                    scaled=scaled,
                    decisions=decisions[g].copy(),
                ))
    return decisions


# streams

def antenna_user(slot_id, field_index, group):
    return (slot_id << 3) | (field_index << 2) | group


def pack_samples(samples):
    data = 0
    for a in range(ANTENNAS):
        data |= pack_complex(samples[a]) << (16 * a)
    return data


def unpack_samples(data):
    return np.array([unpack_complex((data >> (16 * a)) & 0xFFFF) for a in range(ANTENNAS)])


def pack_decisions(values):
    data = 0
    for i, value in enumerate(values):
        data |= pack_complex(value) << (16 * i)
    return data


def field_beats(decisions, groups):
    count = BEATS_PER_GROUP * groups
    beats = []
    for k in range(count):
        g = k // BEATS_PER_GROUP
        n = (k // 2) % SYMBOLS
        first = 4 * (k % 2)
        beats.append((pack_decisions(decisions[g, n, first:first + 4]), k == count - 1))
    return beats


def unpack_field(beats, groups):
    decisions = np.zeros((groups, SYMBOLS, ROWS), dtype=complex)
    for k, (data, _) in enumerate(beats):
        g = k // BEATS_PER_GROUP
        n = (k // 2) % SYMBOLS
        first = 4 * (k % 2)
        for i in range(4):
            decisions[g, n, first + i] = unpack_complex((data >> (16 * i)) & 0xFFFF)
    return decisions


# cycle simulation

def always(_cycle):
    return True


@dataclass
class Stimulus:
    prm: list
    ant: list
    prm_valid: object = always
    ant_valid: object = always
    sym_ready: object = always


@dataclass
class Slot:
    parameters: SlotParameters
    header_cycle: int
    damp: bool
    joint_end: int
    load_end: int = None
    effective_end: int = None
    heff: np.ndarray = None
    outputs: list = None
    field_mf_end: list = field(default_factory=lambda: [None, None])
    field_dfe_start: list = field(default_factory=lambda: [None, None])
    field_solve_start: list = field(default_factory=lambda: [None, None])
    field_dfe_end: list = field(default_factory=lambda: [None, None])
    decisions: list = field(default_factory=lambda: [None, None])
    last_beat: int = None

    @property
    def slot_id(self):
        return self.parameters.header.slot_id

    @property
    def groups(self):
        return self.parameters.groups

    @property
    def cycles(self):
        if self.last_beat is None:
            return None
        return self.last_beat - self.header_cycle + 1


@dataclass
class Sweep:
    slot: Slot
    field_index: int
    group: int
    start: int
    next_beat: int
    samples: list = field(default_factory=list)


@dataclass
class DecisionField:
    slot: Slot
    field_index: int
    start: int
    end: int = None


@dataclass
class PackerField:
    slot: Slot
    field_index: int
    beats: list
    offer: int
    index: int = 0


@dataclass
class Result:
    sym: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    slot_count: int = 0
    discard_count: int = 0
    prm_error_count: int = 0
    slot_cycles: int = 0
    events: int = 0
    ant_errors: int = 0
    prm_accepted: int = 0
    ant_accepted: int = 0
    ant_left: int = 0
    stalled_sweep: bool = False
    end_cycle: int = 0

    @property
    def completed(self):
        return [slot for slot in self.slots if slot.last_beat is not None]


class Core:
    def __init__(self, lanes, damp):
        self.chip = chip_cycles(lanes)
        self.damp = damp
        self.result = Result()

        # loader
        self.loader_state = "header"
        self.block = []
        self.block_length = 0
        self.block_header = None
        self.block_start = 0
        self.damp_copy = False
        self.joint_end = None
        self.waiting_slot = None

        # effective channels: start of the loading block's run, end of the last run
        self.effective_start = None
        self.effective_end = 0

        # units
        self.sweep = None
        self.dfe = None
        self.dfe_waiting = None
        self.packer = None

    # ready and valid

    def prm_ready(self, cycle):
        if self.loader_state == "wait":
            end = self.waiting_slot.field_dfe_end[1]
            if end is not None and cycle >= end:
                self.loader_state = "header"
                self.waiting_slot = None
        return self.loader_state != "wait"

    def ant_ready(self, cycle):
        return self.sweep is not None and cycle >= self.sweep.next_beat

    def sym_valid(self, cycle):
        return self.packer is not None and cycle >= self.packer.offer

    def idle(self):
        return (
            self.loader_state != "wait"
            and self.sweep is None
            and self.dfe is None
            and self.dfe_waiting is None
            and self.packer is None
        )

    # parameter stream

    def reject_block(self, cycle, last):
        result = self.result
        result.prm_error_count = min(result.prm_error_count + 1, COUNTER_MAX)
        result.events |= PRM_ERROR

        # a run that has started goes on to its end with the rejected block's group count
        if self.loader_state == "load" and self.effective_start is not None and self.effective_start <= cycle:
            self.effective_end = self.effective_start + effective_cycles(self.block_header.groups)
        self.effective_start = None
        self.loader_state = "header" if last else "drop"

    def prm_word(self, cycle, data, last):
        self.result.prm_accepted += 1

        # check the header
        if self.loader_state == "header":
            header, good = decode_header(data)
            if not good:
                self.reject_block(cycle, last)
                return
            self.block_header = header
            self.block_start = cycle
            self.block = [data]
            self.block_length = block_words(header.groups)
            self.damp_copy = self.damp
            self.loader_state = "load"
            if last:
                self.reject_block(cycle, last)
            return

        # drop the rest of a rejected block
        if self.loader_state == "drop":
            if last:
                self.loader_state = "header"
            return

        # store the word and check the length
        index = len(self.block)
        self.block.append(data)
        if index == joint_channel_end(self.block_header.groups):
            self.joint_end = cycle + 1
            self.effective_start = max(self.joint_end, self.effective_end)
        if index < self.block_length - 1:
            if last:
                self.reject_block(cycle, last)
            return
        if not last:
            self.reject_block(cycle, last)
            return
        self.start_slot(cycle)

    def start_slot(self, cycle):
        parameters = decode_block(self.block)
        groups = parameters.groups
        slot = Slot(
            parameters=parameters,
            header_cycle=self.block_start,
            damp=self.damp_copy,
            joint_end=self.joint_end,
        )
        slot.load_end = cycle + 1
        slot.effective_end = self.effective_start + effective_cycles(groups)
        self.effective_start = None
        self.effective_end = slot.effective_end
        slot.heff = effective_channels(parameters)
        slot.outputs = [np.zeros((groups, SYMBOLS, ROWS), dtype=complex) for _ in range(2)]
        self.result.slots.append(slot)
        self.loader_state = "wait"
        self.waiting_slot = slot
        assert self.sweep is None, "matched filter busy at slot start"
        self.start_sweep(slot, 0, 0, max(slot.effective_end, slot.load_end))

    # antenna stream

    def start_sweep(self, slot, field_index, group, start):
        self.sweep = Sweep(slot, field_index, group, start, start + SWEEP_FIRST_BEAT)

    def ant_beat(self, cycle, data, last, user):
        result = self.result
        result.ant_accepted += 1
        sweep = self.sweep
        if user != antenna_user(sweep.slot.slot_id, sweep.field_index, sweep.group):
            result.discard_count = min(result.discard_count + 1, COUNTER_MAX)
            result.events |= ANT_DISCARD
            return

        index = len(sweep.samples)
        if last != (index == SWEEP_BEATS - 1):
            result.ant_errors += 1
            result.events |= ANT_ERROR
        sweep.samples.append(unpack_samples(data))
        if index < SWEEP_BEATS - 1:
            sweep.next_beat = cycle + self.chip
            return

        # finish the sweep
        slot = sweep.slot
        samples = np.array(sweep.samples)
        slot.outputs[sweep.field_index][sweep.group] = sweep_outputs(slot.parameters, slot.heff, sweep.group, samples)
        next_start = cycle + SWEEP_GAP
        self.sweep = None
        if sweep.group < slot.groups - 1:
            self.start_sweep(slot, sweep.field_index, sweep.group + 1, next_start)
            return
        slot.field_mf_end[sweep.field_index] = next_start
        if sweep.field_index == 0:
            self.start_sweep(slot, 1, 0, next_start)
            self.start_dfe(slot, 0, next_start)
        else:
            self.dfe_waiting = slot
            self.try_second_field()

    # decision feedback

    def start_dfe(self, slot, field_index, start):
        assert self.dfe is None, "decision feedback busy at field start"
        slot.field_dfe_start[field_index] = start
        slot.decisions[field_index] = decision_feedback(slot.parameters, slot.outputs[field_index], slot.damp)
        self.dfe = DecisionField(slot, field_index, start)

    def try_second_field(self):
        slot = self.dfe_waiting
        if slot is None or self.dfe is not None or slot.field_dfe_end[0] is None:
            return
        self.dfe_waiting = None
        self.start_dfe(slot, 1, max(slot.field_mf_end[1], slot.field_dfe_end[0]))

    def timed_events(self, cycle):
        dfe = self.dfe
        if dfe is None:
            return

        # first solve waits for the packer
        if dfe.end is None and cycle >= dfe.start + FIRST_SOLVE_OFFSET and self.packer is None:
            groups = dfe.slot.groups
            rest = pass_cycles(0) - FIRST_SOLVE_OFFSET
            rest += sum(pass_cycles(g) for g in range(1, groups))
            rest += groups * pass_cycles(groups - 1)
            dfe.end = cycle + rest
            dfe.slot.field_solve_start[dfe.field_index] = cycle
            dfe.slot.field_dfe_end[dfe.field_index] = dfe.end

        # field end
        if dfe.end is not None and cycle == dfe.end:
            slot = dfe.slot
            self.dfe = None
            assert self.packer is None, "packer busy at field end"
            beats = field_beats(slot.decisions[dfe.field_index], slot.groups)
            self.packer = PackerField(slot, dfe.field_index, beats, cycle + PACK_FIRST_BEAT)
            self.try_second_field()

    # soft-symbol stream

    def sym_transfer(self, cycle):
        packer = self.packer
        data, last = packer.beats[packer.index]
        self.result.sym.append((data, last, cycle))
        packer.index += 1
        if packer.index < len(packer.beats):
            packer.offer = cycle + PACK_SPACING
            return
        self.packer = None
        if packer.field_index == 1:
            result = self.result
            slot = packer.slot
            slot.last_beat = cycle
            result.slot_count = (result.slot_count + 1) & COUNTER_MAX
            result.slot_cycles = min(slot.cycles, COUNTER_MAX)
            result.events |= SLOT_DONE


def simulate(stimulus, lanes=8, damp=False, cycle_limit=10_000_000):
    core = Core(lanes, damp)
    prm, ant = stimulus.prm, stimulus.ant
    prm_next = ant_next = 0
    prm_shown = ant_shown = False
    cycle = 0
    while True:
        core.timed_events(cycle)

        # bench holds valid until the transfer
        if not prm_shown and prm_next < len(prm) and stimulus.prm_valid(cycle):
            prm_shown = True
        if not ant_shown and ant_next < len(ant) and stimulus.ant_valid(cycle):
            ant_shown = True
        prm_ready = core.prm_ready(cycle)
        ant_ready = core.ant_ready(cycle)
        sym_valid = core.sym_valid(cycle)

        # transfers
        if prm_shown and prm_ready:
            core.prm_word(cycle, *prm[prm_next])
            prm_next += 1
            prm_shown = False
        if ant_shown and ant_ready:
            core.ant_beat(cycle, *ant[ant_next])
            ant_next += 1
            ant_shown = False
        if sym_valid and stimulus.sym_ready(cycle):
            core.sym_transfer(cycle)

        if prm_next == len(prm) and core.idle():
            break

        # stop when a sweep waits for beats that the stimulus does not hold
        if ant_next == len(ant) and core.sweep is not None and core.dfe is None and core.packer is None:
            core.result.stalled_sweep = True
            break
        cycle += 1
        if cycle > cycle_limit:
            raise RuntimeError(f"model stalled at cycle {cycle}")

    result = core.result
    result.end_cycle = cycle
    result.ant_left = len(ant) - ant_next
    return result


def random_pattern(seed, probability):
    generator = np.random.default_rng(seed)
    table = generator.random(1 << 16) >= probability
    return lambda cycle: bool(table[cycle & 0xFFFF])
