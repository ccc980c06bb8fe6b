#!/usr/bin/env python3
# Corvo-JD model tests

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import corvo_jd_model as model

import numpy as np

QPSK = np.array([16 + 16j, 16 - 16j, -16 + 16j, -16 - 16j])


# stimulus helpers

def zero_slot(slot_id, groups):
    header = model.Header(slot_id, groups, 0, 0, 0, 0)
    return model.empty_parameters(header)


def slot_stimulus(slots):
    prm, ant = [], []
    for parameters, samples in slots:
        words = model.encode_block(parameters)
        prm += [(word, index == len(words) - 1) for index, word in enumerate(words)]
        for field_index in range(2):
            for g in range(parameters.groups):
                user = model.antenna_user(parameters.header.slot_id, field_index, g)
                for t in range(model.SWEEP_BEATS):
                    data = model.pack_samples(samples[field_index][t])
                    ant.append((data, t == model.SWEEP_BEATS - 1, user))
    return prm, ant


def zero_samples():
    return [np.zeros((model.SWEEP_BEATS, model.ANTENNAS), dtype=complex)] * 2


def pair_gram(lin, uin, dinv, lprev=None, unext=None, cross=None):
    blocks = model.GramBlocks(
        lin=lin,
        uin=uin,
        dinv=dinv,
        lprev=np.zeros((8, 8), dtype=complex) if lprev is None else lprev,
        unext=np.zeros((8, 8), dtype=complex) if unext is None else unext,
        cross=np.zeros((3, 3, 8, 8), dtype=complex) if cross is None else cross,
    )
    return model.gram_columns(blocks)


def r2_gram():
    lin = np.zeros((8, 8), dtype=complex)
    uin = np.zeros((8, 8), dtype=complex)
    lin[4, 0] = 32
    uin[0, 4] = 32
    dinv = np.full(8, 64, dtype=complex)
    dinv[0] = 85
    return pair_gram(lin, uin, dinv)


# arithmetic

def test_arithmetic():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-2, 2) == 0
    assert model.rnd(-3, 2) == -1
    assert model.rnd(7, 0) == 7
    assert model.rnd(95 - 96j, 6) == 1 - 1j
    assert model.sat(128, 8) == 127
    assert model.sat(-129, 8) == -128
    assert model.sat(31, 6) == 31
    assert model.sat(32 - 33j, 6) == 31 - 32j
    assert model.sat(-2048, 12) == -2048
    assert model.sat(600, 10) == 511
    assert model.three_quarters(20) == 15
    assert model.three_quarters(-21) == -15
    assert model.three_quarters(1 - 1j) == 0
    assert model.three_quarters(31 - 32j) == 23 - 24j


def test_word_formats():
    header = model.Header(2, 3, 5, 6, 7, 8)
    word = model.encode_header(header)
    assert word == 0xC5A56780
    assert model.decode_header(word) == (header, True)
    assert not model.decode_header(model.encode_header(header, sync=0xC4))[1]
    assert not model.decode_header(model.encode_header(header, reserved=1))[1]

    rng = np.random.default_rng(1)
    parameters = model.empty_parameters(header)
    parameters.codes = rng.choice([-1.0, 1.0], parameters.codes.shape)
    for name in ("weights", "channels", "gram"):
        shape = getattr(parameters, name).shape
        setattr(parameters, name, rng.integers(-128, 128, shape) + 1j * rng.integers(-128, 128, shape))
    words = model.encode_block(parameters)
    assert len(words) == model.block_words(3) == 1597
    decoded = model.decode_block(words)
    for name in ("codes", "weights", "channels", "gram"):
        assert np.array_equal(getattr(decoded, name), getattr(parameters, name)), name

    decisions = np.zeros((1, model.SYMBOLS, model.ROWS), dtype=complex)
    decisions[0, 0, 0:4] = (-1 + 31j, -32, 5 - 7j, 0)
    beats = model.field_beats(decisions, 1)
    assert len(beats) == 44 and beats[-1][1] and not beats[0][1]
    assert beats[0][0] == 0x0000_F905_00E0_1FFF


# decision feedback

def test_r2_pair():
    parameters = zero_slot(0, 1)
    parameters.gram[0] = r2_gram()

    # example of the specification
    outputs = np.zeros((1, model.SYMBOLS, model.ROWS), dtype=complex)
    outputs[0, :, 0] = 8
    outputs[0, :, 4] = -8
    trace = []
    decisions = model.decision_feedback(parameters, outputs, trace=trace)
    assert trace[0]["scaled"][5, 0] == 16 and trace[0]["scaled"][5, 4] == -8
    assert np.all(decisions[0, :, 0] == 16) and np.all(decisions[0, :, 4] == -16)

    # random sent pairs
    rng = np.random.default_rng(2)
    sent = np.zeros((1, model.SYMBOLS, model.ROWS), dtype=complex)
    sent[0, :, 0] = QPSK[rng.integers(0, 4, model.SYMBOLS)]
    sent[0, :, 4] = QPSK[rng.integers(0, 4, model.SYMBOLS)]
    outputs = sent.copy()
    outputs[0, :, 0] += sent[0, :, 4] / 2
    outputs[0, :, 4] += sent[0, :, 0] / 2
    assert np.array_equal(model.decision_feedback(parameters, outputs), sent)


def test_r2_slot():
    rng = np.random.default_rng(3)
    parameters = model.empty_parameters(model.Header(0, 1, 6, 6, 6, 4))
    parameters.gram[0] = r2_gram()
    parameters.channels[0, 0, 0] = 64
    parameters.channels[1, 1, 0] = 64
    parameters.weights[0, 0, 0:2] = (64, 32)
    parameters.weights[0, 1, 0:2] = (32, 64)
    walsh = np.array([[(-1.0) ** bin(i & j).count("1") for j in range(16)] for i in range(16)])
    scrambling = rng.choice([-1.0, 1.0], model.SPREAD)
    for c in range(4):
        parameters.codes[0, c] = parameters.codes[0, 4 + c] = walsh[3 * c + 1] * scrambling
    code = parameters.codes[0, 0]

    # user u on antenna u, code 0 only
    samples, sent = [], []
    for _ in range(2):
        symbols = QPSK[rng.integers(0, 4, (2, model.SYMBOLS))]
        field_samples = np.zeros((model.SWEEP_BEATS, model.ANTENNAS), dtype=complex)
        for u in range(2):
            field_samples[:model.CHIPS, u] = np.outer(symbols[u], code).ravel()
        samples.append(field_samples)
        rows = np.zeros((1, model.SYMBOLS, model.ROWS), dtype=complex)
        rows[0, :, 0], rows[0, :, 4] = symbols
        sent.append(rows)

    prm, ant = slot_stimulus([(parameters, samples)])
    result = model.simulate(model.Stimulus(prm, ant))
    fields = [result.sym[:44], result.sym[44:]]
    for beats, expected in zip(fields, sent):
        decided = model.unpack_field([(data, last) for data, last, _ in beats], 1)
        assert np.array_equal(decided, expected)


def test_asymmetric_pair():
    gram = 2.5 * np.array([[0.64, 0.16], [0.10, 0.25]])
    lin = np.zeros((8, 8), dtype=complex)
    uin = np.zeros((8, 8), dtype=complex)
    dinv = np.full(8, 64, dtype=complex)
    uin[0, 4] = 41
    lin[4, 0] = 26
    dinv[0] = 44
    dinv[4] = 102
    parameters = zero_slot(0, 1)
    parameters.gram[0] = pair_gram(lin, uin, dinv)

    for first, second in ((16, 16), (16, -16), (-16, 16), (-16 - 16j, 16 - 16j)):
        outputs = np.zeros((1, model.SYMBOLS, model.ROWS), dtype=complex)
        received = gram @ np.array([first, second])
        outputs[0, :, 0] = model.rnd(64 * received[0], 6)
        outputs[0, :, 4] = model.rnd(64 * received[1], 6)
        decisions = model.decision_feedback(parameters, outputs)
        assert np.all(decisions[0, :, 0] == first)
        error = decisions[0, :, 4] - second
        assert np.all(np.abs(error.real) <= 1) and np.all(np.abs(error.imag) <= 1)


def s2_setup():
    rng = np.random.default_rng(4)
    parameters = zero_slot(0, 2)
    identity = np.full(8, 64, dtype=complex)
    zero = np.zeros((8, 8), dtype=complex)
    parameters.gram[0] = pair_gram(zero, zero, identity)
    unext = zero.copy()
    unext[0, 0] = 32
    cross = np.zeros((3, 3, 8, 8), dtype=complex)
    cross[0, :, 0, 0] = (32, 16, 32)
    parameters.gram[1] = pair_gram(zero, zero, identity, unext=unext, cross=cross)

    sent = QPSK[rng.integers(0, 4, (2, model.SYMBOLS, model.ROWS))]
    sent[1, :, 1:] = 0
    padded = np.zeros((model.SYMBOLS + 2,), dtype=complex)
    padded[1:-1] = sent[0, :, 0]
    outputs = sent.copy()
    outputs[1, :-1, 0] += sent[1, 1:, 0] / 2
    outputs[1, :, 0] += padded[:-2] / 2 + padded[1:-1] / 4 + padded[2:] / 2
    return parameters, outputs, sent


def test_scalar_feedforward():
    parameters, outputs, sent = s2_setup()
    trace = []
    decisions = model.decision_feedback(parameters, outputs, trace=trace)
    assert np.array_equal(trace[1]["decisions"], sent[1])
    assert np.array_equal(decisions, sent)


def test_damped_feedback():
    parameters, outputs, sent = s2_setup()
    trace = []
    decisions = model.decision_feedback(parameters, outputs, damp=True, trace=trace)
    assert np.array_equal(decisions, sent)
    assert np.array_equal(trace[0]["decisions"], sent[0])
    residual = trace[1]["decisions"][:, 0] - sent[1, :, 0]
    assert np.any(residual != 0)

    # the loop and the previous-symbol term take three quarters
    r2 = zero_slot(0, 1)
    lprev = np.zeros((8, 8), dtype=complex)
    lprev[0, 0] = 64
    lin = np.zeros((8, 8), dtype=complex)
    lin[4, 0] = 32
    r2.gram[0] = pair_gram(lin, np.zeros((8, 8)), np.full(8, 64, dtype=complex), lprev=lprev)
    outputs = np.zeros((1, model.SYMBOLS, model.ROWS), dtype=complex)
    outputs[0, 0, 0] = 18 - 18j
    outputs[0, 1, 0] = 20
    outputs[0, 0, 4] = 10
    trace = []
    model.decision_feedback(r2, outputs, damp=True, trace=trace)
    first_pass = trace[0]["decisions"]
    assert first_pass[0, 4] == 4 + 7j and first_pass[1, 0] == 7 + 13j
    second_pass = trace[1]["decisions"]
    assert second_pass[0, 4] == 1 + 9j and second_pass[1, 0] == 2 + 18j


# schedule

def four_group_slot(lanes):
    prm, ant = slot_stimulus([(zero_slot(1, 4), zero_samples())])
    return model.simulate(model.Stimulus(prm, ant), lanes=lanes)


def test_schedule():
    print("    LANES  slot cycles  line")
    figures = {}
    for lanes in (6, 7, 8, 10, 12):
        result = four_group_slot(lanes)
        slot = result.completed[0]
        figures[lanes] = slot.cycles
        print(f"    {lanes:5d}  {slot.cycles:11d}  {model.slot_line(lanes):7.0f}")
        assert slot.cycles < model.slot_line(lanes)
        assert result.slot_cycles == slot.cycles and result.slot_count == 1
        assert len(result.sym) == 2 * 176

    # budget table at eight lanes
    result = four_group_slot(8)
    slot = result.completed[0]
    assert slot.load_end == 2129
    assert slot.field_mf_end[0] - slot.load_end == 4 * 2284
    assert slot.field_dfe_end[0] - slot.field_dfe_start[0] == 9168
    assert slot.field_solve_start[1] == slot.field_dfe_end[0] + 355
    assert 29_500 < figures[8] < 30_500 and figures[8] < 34_000
    assert figures[6] < 38_000
    cycles = [cycle for _, _, cycle in result.sym[:176]]
    assert cycles[0] == slot.field_dfe_end[0] + 4 and all(b - a == 2 for a, b in zip(cycles, cycles[1:]))


def test_stream_rules():
    header = model.encode_header(model.Header(1, 1, 0, 0, 0, 0))
    good_prm, good_ant = slot_stimulus([(zero_slot(0, 1), zero_samples())])
    stale = [(0, False, model.antenna_user(3, 0, 0))] * 10

    # rejected blocks, stale beats and a good slot
    prm = [(header & ~0xFF000000, True), (header, False), (0, False), (0, True)]
    prm += [(header, False)] + [(0, False)] * 532 + [(0, False), (0, True)]
    prm += good_prm
    result = model.simulate(model.Stimulus(prm, stale + good_ant))
    assert result.prm_error_count == 3 and result.discard_count == 10
    assert result.events == model.SLOT_DONE | model.PRM_ERROR | model.ANT_DISCARD
    slot = result.completed[0]
    assert slot.header_cycle == len(prm) - len(good_prm)
    assert slot.cycles == model.simulate(model.Stimulus(good_prm, good_ant)).slot_cycles + 10

    # back-pressure offers the next beat two cycles after a late transfer
    base = model.simulate(model.Stimulus(good_prm, good_ant))
    first = base.sym[0][2]
    stalled = model.simulate(model.Stimulus(good_prm, good_ant, sym_ready=lambda cycle: not first <= cycle < first + 5))
    assert [cycle for _, _, cycle in stalled.sym[:3]] == [first + 5, first + 7, first + 9]

    # stalls move the beats but not the data
    stall = model.Stimulus(
        good_prm,
        good_ant,
        prm_valid=model.random_pattern(1, 0.3),
        ant_valid=model.random_pattern(2, 0.5),
        sym_ready=model.random_pattern(3, 0.5),
    )
    stalled = model.simulate(stall)
    assert [beat[:2] for beat in stalled.sym] == [beat[:2] for beat in base.sym]
    cycles = [cycle for _, _, cycle in stalled.sym]
    assert all(b - a >= 2 for a, b in zip(cycles, cycles[1:])) and cycles[-1] > base.sym[-1][2]

    # next header from D_2
    two_prm, two_ant = slot_stimulus([(zero_slot(1, 2), zero_samples()), (zero_slot(2, 2), zero_samples())])
    result = model.simulate(model.Stimulus(two_prm, two_ant))
    first_slot, second_slot = result.completed
    assert second_slot.header_cycle == first_slot.field_dfe_end[1]


def test_rejected_run():
    def cut(slot_id, groups, last_index):
        words = model.encode_block(zero_slot(slot_id, groups))[:last_index + 1]
        return [(word, index == last_index) for index, word in enumerate(words)]

    def follower(prm_before, slot_id):
        prm, ant = slot_stimulus([(zero_slot(slot_id, 1), zero_samples())])
        result = model.simulate(model.Stimulus(prm_before + prm, ant))
        assert result.prm_error_count == 1 and result.slot_count == 1
        return result.completed[0]

    # the follower's joint channels end after the rejected run: its own schedule
    slot = follower(cut(1, 2, 450), 2)
    assert slot.header_cycle == 451 and slot.effective_end == 752
    assert slot.field_mf_end[0] - model.SWEEP_GAP - (model.SWEEP_BEATS - 1) * model.chip_cycles(8) \
        - model.SWEEP_FIRST_BEAT == 984

    # they end first: its effective channels start when the rejected run ends
    slot = follower(cut(3, 4, 600), 0)
    assert slot.effective_end == 593 + 4 * 144 + 8 + 1 * 144 + 8

    # a block cut on its last joint-channel word starts no run
    slot = follower(cut(1, 2, 296), 2)
    assert slot.effective_end == 297 + 148 + 1 + 1 * 144 + 8


def main():
    tests = [
        test_arithmetic,
        test_word_formats,
        test_r2_pair,
        test_r2_slot,
        test_asymmetric_pair,
        test_scalar_feedforward,
        test_damped_feedback,
        test_schedule,
        test_stream_rules,
        test_rejected_run,
    ]
    for test in tests:
        print(f"{test.__name__} ...", flush=True)
        test()
        print(f"{test.__name__} passed", flush=True)
    print(f"all {len(tests)} model tests passed")


if __name__ == "__main__":
    main()
