#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_farrow_carry.py -- Farrow vectors at the h3 rounding carry
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# The model of the folder the generator runs in (the repository root or the
# revision 1.3 sources), else the repository's own
MODEL = Path.cwd() / "model" if (Path.cwd() / "model" / "ptu_model.py").is_file() else ROOT / "model"
sys.path.insert(0, str(MODEL))
import ptu_model as ptu  # noqa: E402

OUTPUTS   = 32
SEED      = "farrow_carry"
TAP_LIMIT = 2047
MU_MIN    = 1 << 15
TRIES     = 400

PAIR_LAYOUT   = "chain1_q[11:0], chain1_i[11:0], chain0_q[11:0], chain0_i[11:0]"
OUTPUT_LAYOUT = ("step[31:0], base[7:0], mu[15:0], chain1_q[11:0], chain1_i[11:0], "
                 "chain0_q[11:0], chain0_i[11:0]")

# ----------------------------------------------------------------------------
# Carry of the first Horner step
# ----------------------------------------------------------------------------

# The block forms h3 mu as h3 mu[15:8] 2^8 + h3 mu[7:0] and rounds it with
# 2^15, less one for a negative product. Bit 5 of the low partial product moves
# t2 only when the low 16 bits of that sum lie within 32 of the carry into bit
# 16, on the side that the value of the bit allows. A positive h3 adds 2^15,
# whose low byte is 0, so bit 5 of the sum is that of the partial product and
# no carry can pass it. A negative h3 moves t2 at two residues of h3 mu modulo
# 2^16 alone: 0x8000, the exact tie, where the bit is 0 and carries through
# bits 5 to 15 of 0xFFFF, and 0x8020, where it is 1 and borrows from 0x001F.
H3 = np.arange(-8 * (TAP_LIMIT + 1), 8 * (TAP_LIMIT + 1) + 1, dtype=np.int64)


def carry_h3(mu, carry):
    low = H3 * (mu & 0xFF)
    bit5 = (low >> 5) & 1
    total = H3 * mu + np.where(H3 < 0, (1 << 15) - 1, 1 << 15)
    moved = total + np.where(bit5 == 0, 32, -32)
    chosen = ((total >> 16) != (moved >> 16)) & ((bit5 == 0) == carry)
    assert (H3[chosen] < 0).all()
    return [int(h3) for h3 in H3[chosen]]


def t2_moved(h3, h2, mu):
    low = h3 * (mu & 0xFF)
    total = h3 * mu + ((1 << 15) - 1 if h3 < 0 else 1 << 15)
    return h2 + ((total + (32 if ((low >> 5) & 1) == 0 else -32)) >> 16)


# the Horner steps after t2, as in ptu.farrow
def finish(taps, t2, mu):
    before, d0, d1, d2 = taps
    h1 = -2 * before - 3 * d0 + 6 * d1 - d2
    t1 = h1 + ptu.rnd(t2 * mu, 16)
    t0 = ptu.rnd(t1 * mu, 16)
    return ptu.sat_bits(d0 + ptu.rnd(t0 * 10923, 16), 12)


# Taps whose h3 is one of the candidates and whose output changes with t2
def carry_taps(generator, mu, candidates):
    for _ in range(TRIES):
        h3 = generator.choice(candidates)
        d0, d1 = generator.randint(-TAP_LIMIT - 1, TAP_LIMIT), generator.randint(-TAP_LIMIT - 1, TAP_LIMIT)
        shift = h3 - 3 * (d0 - d1)
        low, high = max(-TAP_LIMIT - 1, shift - TAP_LIMIT - 1), min(TAP_LIMIT, shift + TAP_LIMIT)
        if low > high:
            continue
        d2 = generator.randint(low, high)
        before = d2 - shift
        taps = [before, d0, d1, d2]
        h2 = 3 * before - 6 * d0 + 3 * d1
        t2 = h2 + ptu.rnd(h3 * mu, 16)
        y = ptu.farrow(taps, mu)
        assert finish(taps, t2, mu) == y
        if finish(taps, t2_moved(h3, h2, mu), mu) != y:
            return taps
    return None


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

# Output 0 sits at pair 0 with mu 0, where the block places it after reset.
# Output k from 1 on has base 4 k - 1, so that its taps are pairs 4 k - 2 to
# 4 k + 1 and no two outputs share a tap beyond pair 2. A step is then 4 pairs
# plus the change of mu, which stays below 2^32 only while mu falls, so each
# output takes its mu from a band below that of the output before.
def build(generator):
    def random_pair():
        return [generator.randint(-TAP_LIMIT - 1, TAP_LIMIT) for _ in range(4)]

    pairs = [random_pair(), random_pair(), None]
    outputs = []
    band = ((1 << 16) - MU_MIN) // OUTPUTS

    for k in range(1, OUTPUTS + 1):
        top = (1 << 16) - (k - 1) * band
        kinds = [(k + evaluation) % 2 == 0 for evaluation in range(4)]
        for _ in range(TRIES):
            mu = generator.randrange(top - band, top)
            candidates = {carry: carry_h3(mu, carry) for carry in (False, True)}
            if not all(candidates.values()):
                continue
            evaluations = [carry_taps(generator, mu, candidates[carry]) for carry in kinds]
            if all(taps is not None for taps in evaluations):
                break
        else:
            raise SystemExit(f"no mu for output {k}")

        # evaluation 2 c + p is chain c, part p (0 for I, 1 for Q)
        columns = [[evaluations[evaluation][offset] for evaluation in range(4)] for offset in range(4)]
        if k == 1:
            pairs[2] = columns[0]
        else:
            pairs.append(columns[0])
        pairs.extend(columns[1:])
        outputs.append((4 * k - 1, mu))

    return pairs, [(0, 0)] + outputs


def expected(pairs, base, mu):
    def tap(n):
        return pairs[n] if n >= 0 else [0, 0, 0, 0]

    taps = [tap(base + offset) for offset in (-1, 0, 1, 2)]
    return [ptu.farrow([row[evaluation] for row in taps], mu) for evaluation in range(4)]


def records(pairs, outputs):
    position = -ptu.STEP_NOMINAL
    rows = []
    for base, mu in outputs:
        target = (base << 30) + (mu << 14)
        step = target - position
        assert 0 < step < 1 << 32, (base, mu, step)
        assert ptu.farrow_position(target) == (base, mu)
        position = target
        rows.append([(step, 32), (base, 8), (mu, 16)] + [(y, 12) for y in reversed(expected(pairs, base, mu))])
    return rows


def pack(fields):
    word = 0
    for value, width in fields:
        word = (word << width) | (value & ((1 << width) - 1))
    return word, sum(width for _, width in fields)


def write(path, layout, rows):
    words = [pack(row) for row in rows]
    digits = (words[0][1] + 3) // 4
    with open(path, "w") as stream:
        stream.write("// generated by tests/gen_farrow_carry.py from model/ptu_model.py\n")
        stream.write(f"// {{{layout}}}, {words[0][1]} bits\n")
        for word, _ in words:
            stream.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the Farrow carry vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases" / "farrow_carry")
    arguments = parser.parse_args()

    pairs, outputs = build(random.Random(SEED))
    arguments.out.mkdir(parents=True, exist_ok=True)
    write(arguments.out / "pairs.hex", PAIR_LAYOUT, [[(tap, 12) for tap in reversed(pair)] for pair in pairs])
    write(arguments.out / "outputs.hex", OUTPUT_LAYOUT, records(pairs, outputs))
    print(f"{len(pairs)} pairs, {len(outputs)} outputs in {arguments.out}")


if __name__ == "__main__":
    main()
