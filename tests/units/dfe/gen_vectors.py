#!/usr/bin/env python3
# Decision feedback unit vectors

import os
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import corvo_jd_model as model

SYMBOLS = model.SYMBOLS

# name, groups, value range, seed, field, wait for the packer (cycles)
CASES = [
    ("r2", 1, None, 0, 0, 0),
    ("g1_small", 1, "small", 11, 1, 0),
    ("g2_mid", 2, "mid", 12, 0, 37),
    ("g3_small", 3, "small", 13, 1, 0),
    ("g4_mid", 4, "mid", 14, 0, 75),
    ("g4_full", 4, "full", 15, 1, 3),
    ("g2_full", 2, "full", 16, 1, 1),
    ("g3_mid", 3, "mid", 17, 0, 2),
]

# limits of y, Dinv spread, in-symbol band, Lprev and Unext, cross-group terms
RANGES = {
    "small": (24, 8, 6, 3, 2),
    "mid": (60, 24, 24, 16, 12),
    "full": (128, 128, 128, 128, 128),
}


def clamp8(value):
    return complex(min(max(value.real, -128), 127), min(max(value.imag, -128), 127))


def pick(rng, limit):
    return complex(rng.randint(-limit, limit), rng.randint(-limit, limit))


def random_field(groups, rng, style):
    y_limit, dinv_limit, band_limit, next_limit, cross_limit = RANGES[style]
    outputs = np.zeros((groups, SYMBOLS, 8), dtype=complex)
    gram = np.zeros((groups, 96, 8), dtype=complex)
    for g in range(groups):
        for n in range(SYMBOLS):
            for r in range(8):
                outputs[g, n, r] = clamp8(pick(rng, y_limit))
        for column in range(96):
            for r in range(8):
                if column < 8 and r == column:
                    value = complex(64 + rng.randint(-dinv_limit, dinv_limit), rng.randint(-dinv_limit // 2, dinv_limit // 2))
                elif column < 8:
                    value = pick(rng, band_limit)
                elif column < 24:
                    value = pick(rng, next_limit)
                else:
                    value = pick(rng, cross_limit)
                gram[g, column, r] = clamp8(value)
    return outputs, gram


def r2_field():
    # noise-free pair of the specification's example on rows 0 and 4 of group 0
    outputs = np.zeros((1, SYMBOLS, 8), dtype=complex)
    gram = np.zeros((1, 96, 8), dtype=complex)
    for r in range(8):
        gram[0, r, r] = 64
    gram[0, 0, 0] = 85
    gram[0, 4, 0] = 32
    gram[0, 0, 4] = 32
    outputs[0, :, 0] = 8
    outputs[0, :, 4] = -8
    return outputs, gram


def pair_word(low, high):
    return model.pack_pair(low, high)


def write_case(directory, groups, outputs, gram, field, wait, rng):
    header = model.Header(0, groups, 0, 0, 0, 0)
    parameters = model.empty_parameters(header)
    parameters.gram[:] = gram
    trace = []
    model.decision_feedback(parameters, outputs, trace=trace)

    # Collect the writes in the order the unit makes them
    sd_writes = []
    mf_writes = []
    for entry in trace:
        g = entry["group"]
        for n in reversed(range(SYMBOLS)):
            for word in reversed(range(4)):
                mf_writes.append((352 + 4 * n + word, pair_word(entry["scaled"][n, 2 * word], entry["scaled"][n, 2 * word + 1])))
        for n in range(SYMBOLS):
            for word in range(4):
                sd_writes.append((88 * g + 4 * n + word, pair_word(entry["decisions"][n, 2 * word], entry["decisions"][n, 2 * word + 1])))

    # Write the memory images and the expected writes
    directory.mkdir(parents=True, exist_ok=True)
    for bank in range(4):
        with open(directory / ("gram%d.hex" % bank), "w") as handle:
            for address in range(512):
                g, column = divmod(address, 96)
                word = pair_word(gram[g, column, 2 * bank], gram[g, column, 2 * bank + 1]) if g < groups else 0
                handle.write("%08x\n" % word)
    with open(directory / "mf.hex", "w") as handle:
        for address in range(512):
            g, rest = divmod(address, 88)
            n, word = divmod(rest, 4)
            value = pair_word(outputs[g, n, 2 * word], outputs[g, n, 2 * word + 1]) if g < groups else 0xDEADBEEF
            handle.write("%08x\n" % value)
    with open(directory / "sd.hex", "w") as handle:
        for address in range(512):
            handle.write("%08x\n" % (rng.getrandbits(32) & 0x3F3F3F3F))
    for name, writes in (("sd_writes.hex", sd_writes), ("mf_writes.hex", mf_writes)):
        with open(directory / name, "w") as handle:
            for address, word in writes:
                handle.write("%03x %08x\n" % (address, word))
    total = sum(model.pass_cycles(g) for g in range(groups)) + groups * model.pass_cycles(groups - 1) + wait
    with open(directory / "params.txt", "w") as handle:
        handle.write("%d %d %d %d\n" % (groups, field, wait, total))
    return len(sd_writes)


def main():
    out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else "vectors")
    extra = int(sys.argv[2]) if len(sys.argv) > 2 else 0
    cases = list(CASES)
    chooser = random.Random(2024)
    for index in range(extra):
        cases.append(("random%02d" % index, chooser.randint(1, 4), chooser.choice(list(RANGES)),
                      1000 + index, chooser.randint(0, 1), chooser.choice([0, 0, 1, 2, chooser.randint(3, 400)])))
    names = []
    for name, groups, style, seed, field, wait in cases:
        rng = random.Random(seed)
        outputs, gram = r2_field() if style is None else random_field(groups, rng, style)
        count = write_case(out / name, groups, outputs, gram, field, wait, rng)
        print("vectors %-10s G=%d field %d wait %3d: %d decision words" % (name, groups, field, wait, count))
        names.append(name)
    with open(out / "list.txt", "w") as handle:
        handle.write("\n".join(names) + "\n")


if __name__ == "__main__":
    main()
