#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.cbe_model import (  # noqa: E402
    END_OF_BEATS,
    END_OF_DECISIONS,
    ERR_KIND,
    ERR_ORDER,
    KIND_CODED,
    KIND_INTRA16,
    KIND_RESERVED,
    KIND_SKIP,
    Beat,
    Estimator,
    parse_macroblocks,
    write_hex,
)
from model.gen_vectors import Picture, lambda_table, random_blocks, slots_from_levels, zero_blocks  # noqa: E402

IDLE = 1 << 8
END_OF_WORDS = (1 << 70) - 1


# CANDIDATES
# A candidate is its ID, kind, QP, header length, distortion and its blocks in the order they are sent.
class Candidate:
    def __init__(self, cand, kind, qp, blocks, hdr_bits=10, dist=0):
        self.cand = cand
        self.kind = kind
        self.qp = qp
        self.blocks = blocks
        self.hdr_bits = hdr_bits
        self.dist = dist


def in_order(kind, levels=None):
    first = 0 if kind == KIND_INTRA16 else 1
    levels = levels or {}
    return [(blk, levels.get(blk, [0] * 16)) for blk in range(first, 27)]


class Case:
    def __init__(self, name, lambdas):
        self.name = name
        self.lambdas = lambdas
        self.estimator = Estimator(lambdas)
        self.beats = []
        self.decisions = []

    def add(self, fields, candidates):
        beats = []
        for candidate in candidates:
            for blk, coeff in candidate.blocks:
                beats.append(Beat(coeff=list(coeff), blk=blk, cand=candidate.cand, kind=candidate.kind,
                                  qp=candidate.qp, hdr_bits=candidate.hdr_bits, dist=candidate.dist, **fields))
        beats[-1].mb_last = 1
        (mb,) = parse_macroblocks(beats)
        decision = self.estimator.decide(mb)
        self.beats.extend(beats)
        self.decisions.append(decision)
        return mb, decision

    def summary(self):
        candidates = [c for mb in parse_macroblocks(self.beats) for c in mb.candidates]
        kind = sum(1 for c in candidates if c.errors & ERR_KIND)
        order = sum(1 for c in candidates if c.errors & ERR_ORDER)
        disqualified = sum(1 for c in candidates if c.disqualified)
        return "%s: %d beats, %d macroblocks, %d candidates, %d disqualified (%d ERR_KIND, %d ERR_ORDER), " \
            "STATUS %08x" % (self.name, len(self.beats), len(self.decisions), len(candidates), disqualified, kind,
                             order, self.status())

    def status(self):
        errors = 0
        for mb in parse_macroblocks(self.beats):
            errors |= mb.errors
        return IDLE | errors

    def write(self, directory):
        replay = Estimator(self.lambdas).run(self.beats)
        if [d.record() for d in replay] != [d.record() for d in self.decisions]:
            raise ValueError("%s: replay of the beats gives other decisions" % self.name)
        base = os.path.join(directory, self.name)
        header = "case %s" % self.name
        write_hex(base + "_beats.hex", header, [b.pack() for b in self.beats] + [END_OF_BEATS], 96)
        write_hex(base + "_decisions.hex", header, [d.record() for d in self.decisions] + [END_OF_DECISIONS], 16)
        words = [(blk << 65) | (last << 64) | data for d in self.decisions for data, blk, last in d.stream]
        write_hex(base + "_words.hex", header, words + [END_OF_WORDS], 18)
        write_hex(base + "_lambda.hex", header, self.lambdas, 4)
        write_hex(base + "_status.hex", header, [self.status()], 8)


def expect(case, cand, bits, cost, status):
    (decision,) = case.decisions
    found = (decision.cand, decision.bits, decision.cost, case.status())
    if found != (cand, bits, cost, status):
        raise ValueError("%s: the model gives cand %d bits %s cost %d status %03x" % ((case.name,) + found))


# QP ABOVE 51
# One macroblock in an I slice: candidate 0 legal with all levels zero, candidate 1 at QP 55 with a few levels. With
# every lambda 0 the cost is the distortion, and candidate 0's length is its header alone (no pattern, no
# mb_qp_delta, no mb_skip_run), so it wins with 10 bits at cost 5000 however candidate 1 is counted.
FIELDS_QP = dict(mb_x=26, left_avail=0, top_avail=0, slice_first=1, slice_qp=51, slice_inter=0)


def some_levels(kind):
    size = 15 if kind == KIND_INTRA16 else 16
    levels = {
        2: slots_from_levels([3, -1, 1], size),
        7: slots_from_levels([0, 0, -5], size),
        17: slots_from_levels([2, 1], 4),
        20: slots_from_levels([1, 0, 0, -1], 15),
    }
    if kind == KIND_INTRA16:
        levels[0] = slots_from_levels([7, -2, 1], 16)
    return levels


def qp_case(name, kind, qp, dist_legal, dist_faulty):
    case = Case(name, [0] * 52)
    legal = Candidate(0, KIND_CODED, 20, in_order(KIND_CODED), 10, dist_legal)
    faulty = Candidate(1, kind, qp, in_order(kind, some_levels(kind)), 10, dist_faulty)
    case.add(FIELDS_QP, [legal, faulty])
    return case


# OUT OF ORDER WHILE THE OUTSIDE COUNTS WAIT
# Two columns of one I slice, back to back. Column 1's candidate 0 sends block 1 and then 11 to 26, so its second
# beat (luma block 10, which has a left neighbour outside) reaches the resolver before column 0's decision.
# Candidate 1 is legal, and its left-edge blocks take nC from column 0's winner.
def order_window():
    case = Case("order_window", [0] * 52)
    fields = dict(left_avail=0, top_avail=0, slice_first=1, slice_qp=30, slice_inter=0)
    right_edge = {blk: slots_from_levels([1, -2, 4, 1, 1, -1, 3], 16) for blk in (6, 8, 14, 16)}
    right_edge.update({blk: slots_from_levels([2, 0, -1, 1, 1], 15) for blk in (20, 22, 24, 26)})
    right_edge[17] = slots_from_levels([5, -1], 4)
    case.add(dict(fields, mb_x=0), [Candidate(0, KIND_CODED, 30, in_order(KIND_CODED, right_edge), 12, 900)])

    skipping = [(1, slots_from_levels([1, 1, -1], 16))]
    skipping += [(blk, slots_from_levels([2, -1], 15 if blk > 18 else 16)) for blk in range(11, 27)]
    left_edge = {blk: slots_from_levels([1, 0, 1, -1, 2], 16) for blk in (1, 3, 9, 11)}
    left_edge.update({blk: slots_from_levels([-1, 1, 1], 15) for blk in (19, 21, 23, 25)})
    left_edge[18] = slots_from_levels([1, 1, 1], 4)
    column = [Candidate(0, KIND_CODED, 30, skipping, 12, 0),
              Candidate(1, KIND_CODED, 33, in_order(KIND_CODED, left_edge), 14, 700)]
    mb, decision = case.add(dict(fields, mb_x=1, left_avail=1, slice_first=0), column)
    first, second = mb.candidates
    if not (first.disqualified and not second.disqualified and decision.cand == 1):
        raise ValueError("order_window: candidate 0 must be disqualified and candidate 1 win")
    return case


# FAULTY CANDIDATES AMONG LEGAL ONES
# Pictures of a few columns in I and P slices, sent back to back. Each macroblock has one to three legal candidates
# and one to four faulty ones, which mostly come first so that their blocks meet the resolver while the outside
# counts still wait. Faulty candidates have small distortions, so that one counted as legal would win.
def faulty_blocks(rng, kind, levels):
    blocks = in_order(kind, levels)
    style = rng.choice([0, 0, 0, 1, 2, 3, 4])
    if style == 0:
        # jump ahead from an early block
        cut = rng.randint(1, 6)
        jump = rng.randint(cut + 2, 24)
        blocks = blocks[:cut] + [b for b in blocks if b[0] >= jump]
    elif style == 1:
        # one block left out
        del blocks[rng.randint(0, len(blocks) - 2)]
    elif style == 2:
        # one block sent twice
        index = rng.randint(0, len(blocks) - 2)
        blocks.insert(index, blocks[index])
    elif style == 3:
        # a wrong index in the middle
        index = rng.randint(0, len(blocks) - 2)
        blocks[index] = (rng.choice([b for b in range(0, 26) if b != blocks[index][0]]), blocks[index][1])
    else:
        # wrong first index for the kind
        first = 1 if kind == KIND_INTRA16 else 0
        blocks = [(first, levels.get(first, [0] * 16))] + [b for b in blocks if b[0] > first]
    return blocks


def faulty_candidate(rng, cand, slice_inter):
    kind = rng.choice([KIND_CODED, KIND_INTRA16])
    levels = random_blocks(rng, kind, 0.5, 0.4)
    problem = rng.choice(["order", "order", "qp", "qp", "kind"])
    qp = rng.randint(0, 51)
    if problem == "order":
        blocks = faulty_blocks(rng, kind, levels)
    elif problem == "qp":
        qp = rng.randint(52, 63)
        if slice_inter and rng.random() < 0.25:
            kind = KIND_SKIP
            levels = zero_blocks(KIND_SKIP)
        blocks = in_order(kind, levels)
        if rng.random() < 0.3:
            blocks = faulty_blocks(rng, kind, levels)
    else:
        # kind 3, or skip in an I slice, both counted as coded from block 1
        blocks = in_order(kind, levels)
        if not slice_inter and rng.random() < 0.5:
            kind = KIND_SKIP
            blocks = in_order(KIND_SKIP)
        else:
            kind = KIND_RESERVED
        if rng.random() < 0.3:
            blocks = faulty_blocks(rng, KIND_CODED, levels)
    return Candidate(cand, kind, qp, blocks, rng.randint(0, 60), rng.randint(0, 40))


def legal_candidate(rng, cand, slice_inter):
    kinds = [KIND_CODED, KIND_CODED, KIND_INTRA16] + ([KIND_SKIP] if slice_inter else [])
    kind = rng.choice(kinds)
    levels = random_blocks(rng, kind, rng.choice([0.1, 0.4, 0.8]), rng.choice([0.0, 0.3, 0.7]))
    return Candidate(cand, kind, rng.randint(0, 51), in_order(kind, levels), rng.randint(0, 60),
                     rng.randint(1000, 60000))


def faults(name, seed, count):
    rng = random.Random(seed)
    case = Case(name, lambda_table(floor=1))
    picture = None
    made = 0
    while made < count:
        if picture is None or picture.address == picture.width * 3:
            picture = Picture(rng.randint(1, 4), rng.randint(0, 51), rng.randint(0, 1))
        elif picture.address % picture.width == 0 and rng.random() < 0.3:
            picture.start_slice(rng.randint(0, 51), rng.randint(0, 1))
        fields = picture.next_fields()
        ids = list(range(8))
        rng.shuffle(ids)
        legal = [legal_candidate(rng, ids.pop(), fields["slice_inter"]) for _ in range(rng.choice([1, 1, 2, 3]))]
        faulty = [faulty_candidate(rng, ids.pop(), fields["slice_inter"]) for _ in range(rng.randint(1, 4))]
        candidates = faulty + legal
        if rng.random() < 0.3:
            rng.shuffle(candidates)
        while sum(len(c.blocks) for c in candidates) > 216:
            candidates.remove(next(c for c in candidates if c not in legal))
        mb, decision = case.add(fields, candidates)
        if decision.bits is None:
            raise ValueError("%s: macroblock %d has no qualified winner" % (name, made))
        made += 1
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    coded = qp_case("qp_coded", KIND_CODED, 55, 5000, 1)
    expect(coded, 0, 10, 5000, IDLE | 0x08)
    intra16 = qp_case("qp_intra16", KIND_INTRA16, 55, 5000, 1)
    expect(intra16, 0, 10, 5000, IDLE | 0x09)
    flag = qp_case("qp_flag", KIND_CODED, 63, 1, 100000)
    expect(flag, 0, 10, 1, IDLE | 0x08)

    cases = [coded, intra16, flag, order_window()]
    for run in range(2):
        cases.append(faults("faults%d" % (run + 1), args.seed + run, 150))
    for case in cases:
        case.write(args.out)
        print(case.summary())


if __name__ == "__main__":
    main()
