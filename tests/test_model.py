import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import reference  # noqa: E402
from model.cbe_model import (  # noqa: E402
    CB_BASE,
    CR_BASE,
    DISQUALIFIED_COST,
    ERR_CAND,
    ERR_KIND,
    ERR_LAST,
    ERR_ORDER,
    ERR_SIZE,
    KIND_CODED,
    KIND_INTRA16,
    KIND_SKIP,
    NEIGHBOURS,
    UNSPECIFIED_BITS,
    Beat,
    Estimator,
    parse_macroblocks,
    read_beats,
    read_hex,
    read_lambdas,
)
from model.gen_vectors import Spec, serialize, slots_from_levels, zero_blocks  # noqa: E402

CASES = Path(__file__).resolve().parent / "cases"
LAMBDAS = [1] * 52
FIRST = {"mb_x": 0, "left_avail": 0, "top_avail": 0, "slice_first": 1, "slice_qp": 26, "slice_inter": 1}
NEXT = dict(FIRST, mb_x=1, left_avail=1, slice_first=0)


def decide(estimator, fields, specs):
    (mb,) = parse_macroblocks(serialize(fields, specs))
    return estimator.decide(mb)


# BEAT RECORD LAYOUT
def test_beat_fields():
    beat = Beat(coeff=[0] * 16, blk=31)
    assert beat.pack() == 31 << 123
    beat = Beat(coeff=[0] * 15 + [-1], blk=0, dist=0xFFFFFFFF)
    assert beat.pack() == (0xFFFF << 368) | (0xFFFFFFFF << 67)
    fields = dict(blk=26, mb_last=1, cand=5, kind=2, qp=51, hdr_bits=4095, dist=123456789, mb_x=479, left_avail=1,
                  top_avail=0, slice_first=1, slice_qp=33, slice_inter=1)
    beat = Beat(coeff=[-32768, 32767] + list(range(14)), **fields)
    assert Beat.unpack(beat.pack()) == beat
    assert beat.pack() & ((1 << 48) - 1) == 0


# NEIGHBOURS AGAINST THE STANDARD'S BLOCK COORDINATES
def test_neighbour_tables():
    for entry, (own_left, outside_left, own_top, outside_top) in NEIGHBOURS.items():
        if entry < CB_BASE:
            component, index, base, size = reference.LUMA, entry, 0, 16
            x, y = reference.luma_position(index)
            locate = reference.luma_index
        else:
            base = CB_BASE if entry < CR_BASE else CR_BASE
            component, index, size = reference.CB, entry - base, 8
            x, y = reference.chroma_position(index)
            locate = reference.chroma_index
        left = locate((x - 1) % size, y)
        top = locate(x, (y - 1) % size)
        assert (own_left, outside_left) == ((base + left, None) if x > 0 else (None, base + left)), entry
        assert (own_top, outside_top) == ((base + top, None) if y > 0 else (None, base + top)), entry


# REVIEW CASES
def test_intra16_single_ac_level():
    # one +1 at zig-zag position 1 of luma block 5, no neighbours: 19 AC bits and a 1-bit DC block
    blocks = zero_blocks(KIND_INTRA16)
    blocks[6] = slots_from_levels([1], 15)
    decision = decide(Estimator(LAMBDAS), dict(FIRST, slice_inter=0), [Spec(0, KIND_INTRA16, 26, blocks, hdr_bits=0)])
    result = decision.results[0]
    assert (result.cbp_luma, result.cbp_chroma) == (15, 0)
    assert result.residual_bits == 1 + 19
    assert result.qp_delta_bits == 1


def test_qp_prediction_follows_coded_winners():
    for middle_coded, third_delta_bits in ((False, 7), (True, 1)):
        estimator = Estimator(LAMBDAS)
        coded = zero_blocks(KIND_CODED)
        coded[3] = slots_from_levels([2], 16)
        decide(estimator, FIRST, [Spec(0, KIND_CODED, 26, coded)])
        decide(estimator, NEXT, [Spec(0, KIND_CODED, 30, coded if middle_coded else zero_blocks(KIND_CODED))])
        decision = decide(estimator, dict(NEXT, mb_x=2), [Spec(0, KIND_CODED, 30, coded)])
        assert decision.results[0].qp_delta_bits == third_delta_bits


def test_skip_run_and_wrap():
    estimator = Estimator(LAMBDAS)
    coded = zero_blocks(KIND_CODED)
    coded[20] = slots_from_levels([1], 15)
    decide(estimator, FIRST, [Spec(0, KIND_CODED, 26, coded)])
    for x in range(1, 8):
        decide(estimator, dict(NEXT, mb_x=x), [Spec(0, KIND_SKIP, 26, zero_blocks(KIND_SKIP), hdr_bits=0)])
    decision = decide(estimator, dict(NEXT, mb_x=8), [Spec(0, KIND_CODED, 51, coded)])
    result = decision.results[0]
    assert result.skip_run_bits == 7        # ue(7)
    assert result.qp_delta_bits == 11       # 51 - 26 wraps to -26
    decision = decide(estimator, dict(NEXT, mb_x=9), [Spec(0, KIND_CODED, 0, coded)])
    assert decision.results[0].skip_run_bits == 1
    assert decision.results[0].qp_delta_bits == 3  # 0 - 51 wraps to +1


def test_ties_go_to_lowest_id():
    blocks = zero_blocks(KIND_CODED)
    blocks[1] = slots_from_levels([3, 1], 16)
    specs = [Spec(cand, KIND_CODED, 26, blocks, dist=50) for cand in (6, 2, 5)]
    assert decide(Estimator(LAMBDAS), FIRST, specs).cand == 2


def test_stream_words():
    blocks = zero_blocks(KIND_INTRA16)
    blocks[0] = list(range(-8, 8))
    decision = decide(Estimator(LAMBDAS), FIRST, [Spec(3, KIND_INTRA16, 26, blocks)])
    assert len(decision.stream) == 108
    assert [last for _, _, last in decision.stream].count(1) == 1 and decision.stream[-1][2] == 1
    data, blk, _ = decision.stream[1]
    assert blk == 0 and data == sum((value & 0xFFFF) << (16 * i) for i, value in enumerate(range(-4, 0)))


# PROTOCOL ERRORS
ERRORS_EXPECTED = [
    {2: ERR_ORDER},
    {1: ERR_ORDER},
    {4: ERR_CAND},
    {6: ERR_LAST},
    {0: ERR_KIND},
    {0: ERR_KIND},
    {5: ERR_ORDER},
    {2: ERR_ORDER},
    {2: ERR_LAST},
    {2: ERR_ORDER, 7: ERR_SIZE},
    {5: ERR_KIND, 2: ERR_ORDER, 7: ERR_ORDER},
    {}, {}, {}, {},
    {4: ERR_KIND},
    {}, {},
]


def test_qp_above_51_is_a_kind_error():
    # a candidate whose in_qp has no lambda entry is disqualified as ERR_KIND and counted as coded, so an
    # Intra16x16 candidate that starts at block 0 is out of order too
    for kind, qp in ((KIND_CODED, 52), (KIND_CODED, 63), (KIND_INTRA16, 55)):
        blocks = zero_blocks(kind)
        blocks[1] = slots_from_levels([3, -1], 16)
        legal = Spec(0, KIND_CODED, 20, zero_blocks(KIND_CODED), hdr_bits=10, dist=5000)
        (mb,) = parse_macroblocks(serialize(dict(FIRST, slice_inter=0), [legal, Spec(1, kind, qp, blocks, 10, 1)]))
        good, bad = mb.candidates
        assert good.errors == 0
        assert bad.errors == (ERR_KIND | ERR_ORDER if kind == KIND_INTRA16 else ERR_KIND)
        assert bad.disqualified
        decision = Estimator(LAMBDAS).decide(mb)
        assert decision.cand == 0 and decision.cost == decision.bits + 5000
        assert decision.results[1].cost == DISQUALIFIED_COST


def test_error_set_outcomes():
    beats = read_beats(CASES / "errors_beats.hex")
    records = read_hex(CASES / "errors_decisions.hex")[:-1]
    macroblocks = parse_macroblocks(beats)
    assert len(macroblocks) == len(ERRORS_EXPECTED) == len(records)

    for mb, expected, record in zip(macroblocks, ERRORS_EXPECTED, records):
        errors = {}
        for candidate in mb.candidates:
            if candidate.errors:
                errors[candidate.cand] = errors.get(candidate.cand, 0) | candidate.errors
        assert errors == expected

        cand, bits, cost = record >> 61, (record >> 45) & 0xFFFF, (record >> 11) & ((1 << 34) - 1)
        qualified = [c.cand for c in mb.candidates if not c.disqualified]
        if qualified:
            assert cand in qualified and cost < DISQUALIFIED_COST and bits != UNSPECIFIED_BITS
        else:
            assert (cand, bits, cost) == (min(c.cand for c in mb.candidates), UNSPECIFIED_BITS, DISQUALIFIED_COST)


def test_error_winner_ignores_disqualified():
    # the same macroblock without its disqualified candidates gives the same decision
    lambdas = read_lambdas(CASES / "errors_lambda.hex")
    full = Estimator(lambdas)
    for mb in parse_macroblocks(read_beats(CASES / "errors_beats.hex")):
        state = (list(full.left) if isinstance(full.left, list) else full.left, dict(full.above), full.skip_run,
                 full.qp_pred)
        decision = full.decide(mb)
        qualified = [c for c in mb.candidates if not c.disqualified]
        if not qualified or len(qualified) == len(mb.candidates):
            continue
        trimmed = Estimator(lambdas)
        trimmed.left, trimmed.above, trimmed.skip_run, trimmed.qp_pred = state
        mb.candidates = qualified
        again = trimmed.decide(mb)
        assert (again.cand, again.bits, again.cost) == (decision.cand, decision.bits, decision.cost)
