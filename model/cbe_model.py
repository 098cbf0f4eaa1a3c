from dataclasses import dataclass, field

from model.cavlc import MNC_4, MNC_15, MNC_16, block_stats, se_length, to_signed16, ue_length

KIND_CODED = 0
KIND_INTRA16 = 1
KIND_SKIP = 2
KIND_RESERVED = 3

ERR_ORDER = 1 << 0
ERR_CAND = 1 << 1
ERR_LAST = 1 << 2
ERR_KIND = 1 << 3
ERR_SIZE = 1 << 4

MB_BEATS = 216
LAST_BLOCK = 26
DISQUALIFIED_COST = (1 << 34) - 1

# Marks a decision whose bits the specification leaves open (every candidate disqualified)
UNSPECIFIED_BITS = 0xFFFF

# NEIGHBOUR LAYOUT
# Count vector: luma 0..15, Cb AC 0..3, Cr AC 0..3.
LUMA_GRID = [
    [0, 1, 4, 5],
    [2, 3, 6, 7],
    [8, 9, 12, 13],
    [10, 11, 14, 15],
]
CHROMA_GRID = [
    [0, 1],
    [2, 3],
]
CB_BASE = 16
CR_BASE = 20
COUNT_ENTRIES = 24


def grid_neighbours(grid, base):
    """Map each block to (own-left, outside-left, own-top, outside-top) count indices."""
    size = len(grid)
    table = {}
    for y in range(size):
        for x in range(size):
            left = (base + grid[y][x - 1], None) if x > 0 else (None, base + grid[y][size - 1])
            top = (base + grid[y - 1][x], None) if y > 0 else (None, base + grid[size - 1][x])
            table[base + grid[y][x]] = left + top
    return table


NEIGHBOURS = {}
NEIGHBOURS.update(grid_neighbours(LUMA_GRID, 0))
NEIGHBOURS.update(grid_neighbours(CHROMA_GRID, CB_BASE))
NEIGHBOURS.update(grid_neighbours(CHROMA_GRID, CR_BASE))


def block_entry(blk):
    """Count index of an in_blk, or None for the DC blocks."""
    if 1 <= blk <= 16:
        return blk - 1
    if 19 <= blk <= 26:
        return blk - 19 + CB_BASE
    return None


def block_mnc(blk, kind):
    if blk == 0:
        return MNC_16
    if blk <= 16:
        return MNC_15 if kind == KIND_INTRA16 else MNC_16
    if blk <= 18:
        return MNC_4
    return MNC_15


# BEAT RECORD
@dataclass
class Beat:
    coeff: list
    blk: int
    mb_last: int = 0
    cand: int = 0
    kind: int = 0
    qp: int = 0
    hdr_bits: int = 0
    dist: int = 0
    mb_x: int = 0
    left_avail: int = 0
    top_avail: int = 0
    slice_first: int = 0
    slice_qp: int = 0
    slice_inter: int = 0

    FIELDS = (
        ("blk", 123, 5),
        ("mb_last", 122, 1),
        ("cand", 119, 3),
        ("kind", 117, 2),
        ("qp", 111, 6),
        ("hdr_bits", 99, 12),
        ("dist", 67, 32),
        ("mb_x", 58, 9),
        ("left_avail", 57, 1),
        ("top_avail", 56, 1),
        ("slice_first", 55, 1),
        ("slice_qp", 49, 6),
        ("slice_inter", 48, 1),
    )

    def pack(self):
        word = 0
        for j, value in enumerate(self.coeff):
            word |= (value & 0xFFFF) << (128 + 16 * j)
        for name, low, width in self.FIELDS:
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        coeff = [to_signed16(word >> (128 + 16 * j)) for j in range(16)]
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.FIELDS}
        return cls(coeff=coeff, **values)


# PARSED MACROBLOCK
@dataclass
class Candidate:
    cand: int
    kind: int
    qp: int
    beats: list = field(default_factory=list)
    hdr_bits: int = 0
    dist: int = 0
    errors: int = 0

    @property
    def disqualified(self):
        return self.errors != 0

    def blocks(self):
        return {beat.blk: beat.coeff for beat in self.beats}


@dataclass
class Macroblock:
    mb_x: int
    left_avail: int
    top_avail: int
    slice_first: int
    slice_qp: int
    slice_inter: int
    candidates: list = field(default_factory=list)
    errors: int = 0
    beats_received: int = 0


def parse_macroblocks(beats):
    """Split a beat sequence into macroblocks and candidates, applying the protocol checks."""
    macroblocks = []
    mb = None
    candidate = None
    expected = 0
    for beat in beats:
        if mb is None:
            mb = Macroblock(beat.mb_x, beat.left_avail, beat.top_avail, beat.slice_first, beat.slice_qp,
                            beat.slice_inter)
            candidate = None

        if candidate is None:
            candidate = Candidate(beat.cand, beat.kind, beat.qp)
            if beat.kind == KIND_RESERVED or (beat.kind == KIND_SKIP and not mb.slice_inter) or beat.qp > 51:
                candidate.errors |= ERR_KIND
            if any(other.cand == beat.cand for other in mb.candidates):
                candidate.errors |= ERR_CAND
            mb.candidates.append(candidate)
            # A candidate with a kind error is counted as coded
            expected = 0 if beat.kind == KIND_INTRA16 and not candidate.errors & ERR_KIND else 1

        if beat.blk != expected:
            candidate.errors |= ERR_ORDER
        expected = beat.blk + 1

        mb.beats_received += 1
        if mb.beats_received > MB_BEATS:
            candidate.errors |= ERR_SIZE
        else:
            candidate.beats.append(beat)

        ends = beat.blk == LAST_BLOCK or beat.mb_last
        if beat.mb_last and beat.blk != LAST_BLOCK:
            candidate.errors |= ERR_LAST
        if ends:
            candidate.hdr_bits = beat.hdr_bits
            candidate.dist = beat.dist
            candidate = None
        if beat.mb_last:
            for other in mb.candidates:
                mb.errors |= other.errors
            macroblocks.append(mb)
            mb = None

    if mb is not None:
        raise ValueError("beat stream ends inside a macroblock")
    return macroblocks


# CANDIDATE LENGTH
@dataclass
class CandidateResult:
    cand: int
    kind: int
    qp: int
    disqualified: bool
    bits: int = 0
    cost: int = DISQUALIFIED_COST
    counts: list = None
    codes_qp_delta: bool = False
    skip_run_bits: int = 0
    qp_delta_bits: int = 0
    residual_bits: int = 0
    cbp_luma: int = 0
    cbp_chroma: int = 0


@dataclass
class Decision:
    cand: int
    bits: int
    cost: int
    results: list
    stream: list

    def record(self):
        bits = UNSPECIFIED_BITS if self.bits is None else self.bits
        return (self.cand << 61) | (bits << 45) | (self.cost << 11)


class UnknownState(Exception):
    """The vectors depend on state that the specification leaves open."""


UNKNOWN = "unknown"


class Estimator:
    def __init__(self, lambdas):
        if len(lambdas) != 52:
            raise ValueError("the lambda table has 52 entries")
        self.lambdas = list(lambdas)
        self.reset()

    def reset(self):
        self.left = [0] * COUNT_ENTRIES
        self.above = {}
        self.skip_run = None
        self.qp_pred = None

    # neighbour counts of the macroblock being evaluated
    def outside_counts(self, mb):
        left = None
        top = None
        if mb.left_avail:
            if self.left is UNKNOWN:
                raise UnknownState("left counts of a macroblock without a qualified candidate")
            left = self.left
        if mb.top_avail:
            top = self.above.get(mb.mb_x, UNKNOWN)
            if top is UNKNOWN:
                raise UnknownState("above-row counts of column %d are not known" % mb.mb_x)
        return left, top

    def slice_state(self, mb):
        if mb.slice_first:
            return 0, mb.slice_qp
        if self.skip_run is None or self.qp_pred is None:
            raise UnknownState("skip run and predicted QP are not known")
        return self.skip_run, self.qp_pred

    def evaluate(self, mb):
        left, top = self.outside_counts(mb)
        skip_run, qp_pred = self.slice_state(mb)
        return [self.evaluate_candidate(mb, c, left, top, skip_run, qp_pred) for c in mb.candidates]

    def evaluate_candidate(self, mb, candidate, left, top, skip_run, qp_pred):
        result = CandidateResult(candidate.cand, candidate.kind, candidate.qp, candidate.disqualified)
        if candidate.disqualified:
            return result

        if candidate.kind == KIND_SKIP:
            result.bits = candidate.hdr_bits
            result.counts = [0] * COUNT_ENTRIES
        else:
            self.code_residual(result, candidate, left, top)
            if mb.slice_inter:
                result.skip_run_bits = ue_length(skip_run)
            result.codes_qp_delta = candidate.kind == KIND_INTRA16 or result.cbp_luma or result.cbp_chroma
            if result.codes_qp_delta:
                delta = (candidate.qp - qp_pred + 26) % 52 - 26
                result.qp_delta_bits = se_length(delta)
            result.bits = candidate.hdr_bits + result.skip_run_bits + result.qp_delta_bits + result.residual_bits

        result.cost = self.lambdas[candidate.qp] * result.bits + candidate.dist
        return result

    def code_residual(self, result, candidate, left, top):
        blocks = candidate.blocks()
        stats = {blk: block_stats(blocks[blk], block_mnc(blk, candidate.kind)) for blk in blocks}
        counts = [0] * COUNT_ENTRIES
        for blk, stat in stats.items():
            entry = block_entry(blk)
            if entry is not None:
                counts[entry] = stat.total_coeff

        def nc(entry):
            own_left, outside_left, own_top, outside_top = NEIGHBOURS[entry]
            available = []
            if own_left is not None:
                available.append(counts[own_left])
            elif left is not None:
                available.append(left[outside_left])
            if own_top is not None:
                available.append(counts[own_top])
            elif top is not None:
                available.append(top[outside_top])
            if len(available) == 2:
                return (available[0] + available[1] + 1) >> 1
            return available[0] if available else 0

        def bits(blk):
            if blk in (17, 18):
                return stats[blk].bits(-1)
            return stats[blk].bits(nc(0 if blk == 0 else block_entry(blk)))

        residual = 0
        if candidate.kind == KIND_INTRA16:
            residual += bits(0)
            if any(counts[0:16]):
                result.cbp_luma = 15
                residual += sum(bits(blk) for blk in range(1, 17))
        else:
            for quadrant in range(4):
                if any(counts[4 * quadrant:4 * quadrant + 4]):
                    result.cbp_luma |= 1 << quadrant
                    residual += sum(bits(blk) for blk in range(1 + 4 * quadrant, 5 + 4 * quadrant))

        if any(counts[CB_BASE:]):
            result.cbp_chroma = 2
        elif stats[17].total_coeff or stats[18].total_coeff:
            result.cbp_chroma = 1
        if result.cbp_chroma:
            residual += bits(17) + bits(18)
        if result.cbp_chroma == 2:
            residual += sum(bits(blk) for blk in range(19, 27))

        result.residual_bits = residual
        result.counts = counts

    def decide(self, mb):
        results = self.evaluate(mb)
        index = min(range(len(results)), key=lambda i: (results[i].cost, results[i].cand))
        winner = results[index]
        candidate = mb.candidates[index]

        if winner.disqualified:
            self.left = UNKNOWN
            self.above[mb.mb_x] = UNKNOWN
            self.skip_run = None
            self.qp_pred = None
            bits = None
        else:
            skip_run, qp_pred = self.slice_state(mb)
            self.left = winner.counts
            self.above[mb.mb_x] = winner.counts
            self.skip_run = skip_run + 1 if winner.kind == KIND_SKIP else 0
            self.qp_pred = winner.qp if winner.codes_qp_delta else qp_pred
            bits = winner.bits

        return Decision(winner.cand, bits, winner.cost, results, stream_words(candidate))

    def run(self, beats):
        return [self.decide(mb) for mb in parse_macroblocks(beats)]


def stream_words(candidate):
    """Winner stream as (out_data, out_blk, out_last) tuples."""
    words = []
    for beat in candidate.beats:
        for group in range(4):
            data = 0
            for i in range(4):
                data |= (beat.coeff[4 * group + i] & 0xFFFF) << (16 * i)
            words.append((data, beat.blk, 0))
    if words:
        words[-1] = words[-1][:2] + (1,)
    return words


# VECTOR FILES
END_OF_BEATS = (1 << 48) - 1
END_OF_DECISIONS = (1 << 64) - 1


def write_hex(path, header, words, digits):
    with open(path, "w") as out:
        out.write("// %s\n" % header)
        for word in words:
            out.write("%0*x\n" % (digits, word))


def read_hex(path):
    words = []
    with open(path) as source:
        for line in source:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def read_beats(path):
    words = read_hex(path)
    if not words or words[-1] & END_OF_BEATS != END_OF_BEATS:
        raise ValueError("%s has no end record" % path)
    return [Beat.unpack(word) for word in words[:-1]]


def read_lambdas(path):
    lambdas = read_hex(path)
    if len(lambdas) != 52:
        raise ValueError("%s holds %d lambda entries" % (path, len(lambdas)))
    return lambdas
