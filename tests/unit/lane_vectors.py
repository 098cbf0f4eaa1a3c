#!/usr/bin/env python3
import argparse
import os
import random

COUNT = {0: 16, 1: 15, 2: 4}

# coeff_token lengths by nC class: TOKEN[class][TotalCoeff] lists TrailingOnes 0..3
TOKEN = {
    "0-1": [
        [1], [6, 2], [8, 6, 3], [9, 8, 7, 5], [10, 9, 8, 6], [11, 10, 9, 7],
        [13, 11, 10, 8], [13, 13, 11, 9], [13, 13, 13, 10], [14, 14, 13, 11],
        [14, 14, 14, 13], [15, 15, 14, 14], [15, 15, 15, 14], [16, 15, 15, 15],
        [16, 16, 16, 15], [16, 16, 16, 16], [16, 16, 16, 16],
    ],
    "2-3": [
        [2], [6, 2], [6, 5, 3], [7, 6, 6, 4], [8, 6, 6, 4], [8, 7, 7, 5],
        [9, 8, 8, 6], [11, 9, 9, 6], [11, 11, 11, 7], [12, 11, 11, 9],
        [12, 12, 12, 11], [12, 12, 12, 11], [13, 13, 13, 12], [13, 13, 13, 13],
        [13, 14, 13, 13], [14, 14, 14, 13], [14, 14, 14, 14],
    ],
    "4-7": [
        [4], [6, 4], [6, 5, 4], [6, 5, 5, 4], [7, 5, 5, 4], [7, 5, 5, 4],
        [7, 6, 6, 4], [7, 6, 6, 4], [8, 7, 7, 5], [8, 8, 7, 6],
        [9, 8, 8, 7], [9, 9, 8, 8], [9, 9, 9, 8], [10, 9, 9, 9],
        [10, 10, 10, 10], [10, 10, 10, 10], [10, 10, 10, 10],
    ],
    "8+": [[6] * min(tc + 1, 4) for tc in range(17)],
    "-1": [[2], [6, 1], [6, 6, 3], [6, 7, 7, 6], [6, 8, 8, 7]],
}

# total_zeros lengths: ZEROS[TotalCoeff] lists total_zeros 0..
ZEROS = {
    1: [1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9],
    2: [3, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6],
    3: [4, 3, 3, 3, 4, 4, 3, 3, 4, 5, 5, 6, 5, 6],
    4: [5, 3, 4, 4, 3, 3, 3, 4, 3, 4, 5, 5, 5],
    5: [4, 4, 4, 3, 3, 3, 3, 3, 4, 5, 4, 5],
    6: [6, 5, 3, 3, 3, 3, 3, 3, 4, 3, 6],
    7: [6, 5, 3, 3, 3, 2, 3, 4, 3, 6],
    8: [6, 4, 5, 3, 2, 2, 3, 3, 6],
    9: [6, 6, 4, 2, 2, 3, 2, 5],
    10: [5, 5, 3, 2, 2, 2, 4],
    11: [4, 4, 3, 3, 1, 3],
    12: [4, 4, 2, 1, 3],
    13: [3, 3, 1, 2],
    14: [2, 2, 1],
    15: [1, 1],
}
ZEROS_CHROMA_DC = {1: [1, 2, 3, 3], 2: [1, 2, 2], 3: [1, 1]}

# run_before lengths: RUN[zerosLeft] lists run_before 0..; zerosLeft above 6 uses key 7
RUN = {
    1: [1, 1],
    2: [1, 2, 2],
    3: [2, 2, 2, 2],
    4: [2, 2, 2, 3, 3],
    5: [2, 2, 3, 3, 3, 3],
    6: [2, 3, 3, 3, 3, 3, 3],
    7: [3, 3, 3, 3, 3, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11],
}


def kraft(lengths):
    return sum(2.0 ** -n for n in lengths)


def check_tables():
    """Kraft sums: each table leaves at most its all-zero code unused."""
    for total, row in ZEROS.items():
        assert len(row) == 17 - total
        assert kraft(row) == (1.0 - 2.0 ** -9 if total == 1 else 1.0), ("total_zeros", total)
    for total, row in ZEROS_CHROMA_DC.items():
        assert len(row) == 5 - total
        assert kraft(row) == 1.0, ("chroma DC total_zeros", total)
    for left in range(1, 7):
        assert kraft(RUN[left]) == 1.0, ("run_before", left)
    assert kraft(RUN[7]) == 1.0 - 2.0 ** -11
    for name in ("0-1", "2-3", "4-7", "8+"):
        assert len(TOKEN[name]) == 17
        flat = [n for row in TOKEN[name] for n in row]
        assert len(flat) == 62
    assert kraft([n for row in TOKEN["0-1"] for n in row]) == 1.0 - 2.0 ** -15
    assert kraft([n for row in TOKEN["2-3"] for n in row]) == 1.0 - 2.0 ** -13
    assert kraft([n for row in TOKEN["4-7"] for n in row]) == 1.0 - 2.0 ** -10
    assert kraft([n for row in TOKEN["8+"] for n in row]) == 62 / 64
    assert kraft([n for row in TOKEN["-1"] for n in row]) == 1.0


def level_length(level_code, suffix_length):
    """level_prefix and level_suffix bits, found by walking the prefixes."""
    prefix = 0
    rest = level_code
    while True:
        if prefix >= 15:
            size = prefix - 3
        elif prefix == 14 and suffix_length == 0:
            size = 4
        else:
            size = suffix_length
        if rest < (1 << size):
            return prefix + 1 + size
        rest -= 1 << size
        prefix += 1


def block_stats(slots, mnc):
    """TotalCoeff, the five coeff_token lengths and the other bits of one block.

    slots[j] holds scan position 15 - j, so slot order is the order in which
    CAVLC codes the levels.
    """
    count = COUNT[mnc]
    levels = list(slots[:count])
    nonzero = [j for j in range(count) if levels[j] != 0]
    total = len(nonzero)

    ones = 0
    for j in nonzero:
        if ones < 3 and abs(levels[j]) == 1:
            ones += 1
        else:
            break

    bits = ones
    suffix_length = 1 if total > 10 and ones < 3 else 0
    for k, j in enumerate(nonzero[ones:]):
        value = levels[j]
        code = 2 * value - 2 if value > 0 else -2 * value - 1
        if k == 0 and ones < 3:
            code -= 2
        bits += level_length(code, suffix_length)
        if suffix_length == 0:
            suffix_length = 1
        if abs(value) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    if 0 < total < count:
        zeros = count - nonzero[0] - total
        table = ZEROS_CHROMA_DC if mnc == 2 else ZEROS
        bits += table[total][zeros]
        left = zeros
        for k in range(total - 1):
            if left == 0:
                break
            run = nonzero[k + 1] - nonzero[k] - 1
            bits += RUN[min(left, 7)][run]
            left -= run

    if mnc == 2:
        tokens = [TOKEN["-1"][total][ones]] * 4
    else:
        tokens = [TOKEN[name][total][ones] for name in ("0-1", "2-3", "4-7", "8+")]
    return total, tokens, bits


# BLOCK GENERATORS

def to16(value):
    return value & 0xFFFF


def random_level(rng, kind):
    if kind == "ones":
        magnitude = 1
    elif kind == "small":
        magnitude = rng.choice([1, 1, 1, 2, 2, 3, 4, 5, 6, 7, 8])
    elif kind == "medium":
        magnitude = rng.randint(1, 200)
    elif kind == "large":
        magnitude = rng.randint(1, 32767)
    else:
        magnitude = rng.choice([1, 2, 3, 4, 6, 7, 8, 12, 13, 15, 16, 24, 25, 29, 30, 31, 48, 49,
                                96, 97, 120, 121, 240, 241, 480, 481, 2047, 2048, 2063, 2064,
                                4095, 4096, 6143, 6144, 8191, 8192, 14335, 14336, 16383, 16384,
                                30719, 30720, 31200, 31201, 32767, 32768])
    if magnitude == 32768:
        return -32768
    return magnitude if rng.random() < 0.5 else -magnitude


def random_block(rng):
    mnc = rng.choice([0, 0, 1, 1, 2])
    count = COUNT[mnc]
    density = rng.choice([0.1, 0.3, 0.5, 0.8, 1.0])
    kind = rng.choice(["ones", "small", "small", "medium", "large", "edge"])
    slots = [0] * 16
    for j in range(count):
        if rng.random() < density:
            slots[j] = random_level(rng, kind)
    # Trailing ones on top of a block of larger levels
    if rng.random() < 0.3:
        for j in range(min(rng.randint(0, 4), count)):
            slots[j] = rng.choice([1, -1, 0])
    # Unused slots carry junk now and then, which the lane must ignore
    if rng.random() < 0.2:
        for j in range(count, 16):
            slots[j] = rng.randint(-32768, 32767)
    return slots, mnc


def suffix_ramp(depth):
    """Levels in coding order that leave suffixLength at depth + 1 (from a start of 0)."""
    return [4, -7, 13, -25, 49][:depth]


def directed_blocks(rng):
    blocks = []

    for mnc in (0, 1, 2):
        blocks.append(([0] * 16, mnc))
        count = COUNT[mnc]
        blocks.append(([1] * count + [0] * (16 - count), mnc))
        blocks.append(([-1] * count + [0] * (16 - count), mnc))
        blocks.append(([-32768] * count + [0] * (16 - count), mnc))
        blocks.append(([32767] * count + [0] * (16 - count), mnc))
        blocks.append(([-32768] * count + [12345] * (16 - count), mnc))

    # One level in every slot, at every magnitude edge
    edges = [1, 2, 3, 4, 7, 8, 9, 14, 15, 16, 17, 30, 31, 32, 2063, 2064, 6159, 6160,
             14351, 14352, 30735, 30736, 32767, 32768]
    for mnc in (0, 1, 2):
        for j in range(COUNT[mnc]):
            for magnitude in edges:
                for sign in (1, -1):
                    slots = [0] * 16
                    slots[j] = max(-32768, min(32767, sign * magnitude))
                    blocks.append((slots, mnc))

    # Every suffixLength reached, then levels at its prefix and escape edges
    for depth in range(6):
        suffix = depth + 1
        base = 15 << (suffix - 1)
        probes = [3 << (suffix - 1), (3 << (suffix - 1)) + 1, base, base + 1, base + 2,
                  base + 2048, base + 2049, base + 6144, base + 6145, base + 14336,
                  base + 14337, base + 30720, base + 30721, 32767, 32768]
        for probe in probes:
            for sign in (1, -1):
                for ones in (0, 3):
                    value = max(-32768, min(32767, sign * probe))
                    levels = [1, -1, 1][:ones] + suffix_ramp(depth) + [value, 2, -3]
                    slots = (levels + [0] * 16)[:16]
                    blocks.append((slots, 0))

    # More than ten coefficients with fewer than three trailing ones: the first level
    # past the trailing ones is coded with suffixLength 1, and levelCode - 2 applies
    first_values = [2, 3, 4, 7, 8, 9, 15, 16, 17, 18, 2064, 2065, 32767, 32768]
    for total in range(11, 17):
        for ones in range(3):
            for value in first_values:
                for sign in (1, -1):
                    level = max(-32768, min(32767, sign * value))
                    levels = [rng.choice([1, -1]) for _ in range(ones)] + [level]
                    while len(levels) < total:
                        levels.append(rng.choice([1, -1, 2, -2, 5, -9, 40, -300]))
                    positions = sorted(rng.sample(range(16), total))
                    slots = [0] * 16
                    for position, level_value in zip(positions, levels):
                        slots[position] = level_value
                    blocks.append((slots, 0))
                    if total <= 15:
                        slots15 = [0] * 16
                        positions = sorted(rng.sample(range(15), total))
                        for position, level_value in zip(positions, levels):
                            slots15[position] = level_value
                        blocks.append((slots15, 1))

    # First level after 0 to 3 trailing ones, at the levelCode - 2 edges for suffixLength 0
    for total in range(1, 11):
        for ones in range(4):
            if ones > total:
                continue
            for value in (1, 2, 3, 7, 8, 9, 15, 16, 17):
                for sign in (1, -1):
                    levels = [rng.choice([1, -1]) for _ in range(ones)]
                    if len(levels) < total:
                        levels.append(sign * value)
                    while len(levels) < total:
                        levels.append(rng.choice([1, -1, 3, -6, 20]))
                    positions = sorted(rng.sample(range(16), total))
                    slots = [0] * 16
                    for position, level_value in zip(positions, levels):
                        slots[position] = level_value
                    blocks.append((slots, 0))

    # Every TotalCoeff and total_zeros, and every TrailingOnes count
    for mnc in (0, 1, 2):
        count = COUNT[mnc]
        for total in range(1, count + 1):
            for zeros in range(count - total + 1):
                for ones in range(min(total, 3) + 1):
                    first = count - total - zeros
                    above = sorted(rng.sample(range(first + 1, count), total - 1))
                    positions = [first] + above
                    slots = [0] * 16
                    for k, position in enumerate(positions):
                        if k < ones:
                            slots[position] = rng.choice([1, -1])
                        else:
                            slots[position] = rng.choice([2, -2, 3, -17, 1, -1])
                    if ones < 3 and ones < total:
                        slots[positions[ones]] = rng.choice([2, -2, 5, -40])
                    blocks.append((slots, mnc))

    # Every pair of nonzero slots: each zerosLeft against each run
    for mnc in (0, 1):
        count = COUNT[mnc]
        for low in range(count):
            for high in range(low + 1, count):
                slots = [0] * 16
                slots[low] = 3
                slots[high] = -1
                blocks.append((slots, mnc))
                slots = list(slots)
                if high + 1 < count:
                    slots[count - 1] = 2
                blocks.append((slots, mnc))

    return blocks


def main():
    parser = argparse.ArgumentParser(description="Blocks and expected statistics for the lane unit bench.")
    parser.add_argument("--out", default="build/unit/lane", help="folder for the .hex files")
    parser.add_argument("--random", type=int, default=4000, help="number of random blocks")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    check_tables()
    rng = random.Random(args.seed)
    blocks = directed_blocks(rng)
    blocks += [random_block(rng) for _ in range(args.random)]
    rng.shuffle(blocks)

    os.makedirs(args.out, exist_ok=True)
    blocks_path = os.path.join(args.out, "lane_blocks.hex")
    expect_path = os.path.join(args.out, "lane_expect.hex")
    with open(blocks_path, "w") as blocks_file, open(expect_path, "w") as expect_file:
        blocks_file.write("// generated by tests/unit/lane_vectors.py\n")
        expect_file.write("// generated by tests/unit/lane_vectors.py\n")
        for slots, mnc in blocks:
            gap = 0 if rng.random() < 0.9 else rng.choice([1, 2, 3, 5, 9])
            coeff = 0
            for j in range(16):
                coeff |= to16(slots[j]) << (16 * j)
            blocks_file.write(f"{gap:02x}{mnc:02x}{coeff:064x}\n")
            total, tokens, rest = block_stats(slots, mnc)
            assert rest < 1024
            token_word = 0
            for c in range(4):
                token_word |= tokens[c] << (5 * c)
            expect_file.write(f"{(total << 30) | (token_word << 10) | rest:09x}\n")
        blocks_file.write("00ff" + "0" * 64 + "\n")
    print(f"{len(blocks)} blocks written to {blocks_path}")


if __name__ == "__main__":
    main()
