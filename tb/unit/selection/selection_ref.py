#!/usr/bin/env python3
"""Reference selection for the selection unit testbench.

Writes the error tables of one or more frames, the frame parameters and
the expected preset beats as files that the testbench reads with
$readmemh.
"""

import argparse
import math

import numpy as np

BEST_START = (1 << 17) - 1
TOTAL_MAX = (1 << 26) - 1


def make_tables(rng, count, pattern):
    """Return luma and chroma errors, count x 64 each."""
    if pattern == "uniform":
        luma = rng.integers(0, 65536, size=(count, 64))
        chroma = rng.integers(0, 65536, size=(count, 64))
    elif pattern == "ties":
        luma = rng.integers(0, 4, size=(count, 64))
        chroma = rng.integers(0, 4, size=(count, 64))
    elif pattern == "pairs":
        luma = rng.integers(0, 2, size=(count, 64))
        chroma = rng.integers(0, 2, size=(count, 64))
    elif pattern == "late":
        luma = rng.integers(30000, 65536, size=(count, 64))
        chroma = rng.integers(30000, 65536, size=(count, 64))
        rows = np.arange(count)
        luma[rows, rng.integers(60, 64, size=count)] = rng.integers(0, 2000, size=count)
        chroma[rows, rng.integers(48, 64, size=count)] = rng.integers(0, 2000, size=count)
    elif pattern == "max":
        luma = np.full((count, 64), 65535)
        chroma = np.full((count, 64), 65535)
    elif pattern == "clusters":
        pairs = np.arange(64)
        luma_centre = rng.integers(0, 64, size=8)[rng.integers(0, 8, size=count)]
        chroma_centre = rng.integers(0, 64, size=8)[rng.integers(0, 8, size=count)]
        scale = rng.integers(20, 400, size=count)[:, None]
        luma = np.abs(pairs[None, :] - luma_centre[:, None]) * scale
        chroma = np.abs(pairs[None, :] - chroma_centre[:, None]) * scale // 2
        luma = luma + rng.integers(0, 300, size=(count, 64)) + 1000
        chroma = chroma + rng.integers(0, 300, size=(count, 64)) + 500
        luma = np.minimum(luma, 65535)
        chroma = np.minimum(chroma, 65535)
    else:
        raise ValueError(pattern)
    return luma.astype(np.int64), chroma.astype(np.int64)


def greedy(luma, chroma):
    """Run the eight steps of the specification's Selection section."""
    count = luma.shape[0]
    best = np.full(count, BEST_START, dtype=np.int64)
    presets = []
    sets = {}
    for step in range(8):
        totals = np.empty((64, 64), dtype=np.int64)
        for j in range(64):
            candidate = luma[:, j][:, None] + chroma
            totals[j] = np.minimum(best[:, None], candidate).sum(axis=0)
        totals = np.minimum(totals, TOTAL_MAX)
        flat = int(np.argmin(totals.reshape(-1)))
        winner_j, winner_k = divmod(flat, 64)
        presets.append((winner_j, winner_k))
        best = np.minimum(best, luma[:, winner_j] + chroma[:, winner_k])
        preset_count = step + 1
        if preset_count in (1, 2, 4, 8):
            bits = count * int(math.log2(preset_count)) + 12 * preset_count
            sets[preset_count] = (int(totals[winner_j, winner_k]), bits)
    return presets, sets


def choose(sets, lam):
    """Return the cheapest preset count, ties to the smaller one."""
    return min(sets, key=lambda p: (sets[p][0] + lam * sets[p][1], p))


def select(luma, chroma, presets, sets, lam):
    """Return the chosen set, its cost and error, and every index."""
    chosen = choose(sets, lam)
    total, bits = sets[chosen]
    cost = total + lam * bits

    # Index of each superblock from the definition, not from the greedy run
    errors = np.stack([luma[:, j] + chroma[:, k] for j, k in presets[:chosen]], axis=1)
    index = np.argmin(errors, axis=1)
    frame_error = min(int(errors.min(axis=1).sum()), TOTAL_MAX)
    assert frame_error == total
    return chosen, cost, total, index


def pick_lambda(rng, sets, text):
    """Take lambda as given, at random, or so that P presets are chosen."""
    if text == "r":
        return int(rng.choice([0, int(rng.integers(1, 64)), int(rng.integers(0, 65536)), 65535]))
    if text.startswith("p"):
        wanted = int(text[1:])
        tried = sorted({0, 65535, *[1 << b for b in range(16)], *rng.integers(0, 65536, size=200).tolist()})
        for lam in tried:
            if choose(sets, lam) == wanted:
                return lam
        return int(rng.integers(0, 65536))
    return int(text)


def beats(chosen, cost, total, presets, index):
    """Form the output beats of one frame as (last, data) pairs."""
    words = [total | (cost << 32) | (chosen << 60)]
    for half in range(2):
        word = 0
        for slot in range(4):
            p = 4 * half + slot
            if p < chosen:
                j, k = presets[p]
                word |= ((j << 6) | k) << (16 * slot)
        words.append(word)
    for first in range(0, len(index), 16):
        word = 0
        for i, value in enumerate(index[first:first + 16]):
            word |= int(value) << (4 * i)
        words.append(word)
    return [(int(i == len(words) - 1), w) for i, w in enumerate(words)]


def table_words(luma, chroma):
    """One 256-bit word per row and macro, in row-major order."""
    words = []
    for n in range(luma.shape[0]):
        for macro in range(8):
            source = luma if macro < 4 else chroma
            base = 16 * (macro % 4)
            word = 0
            for i in range(16):
                word |= int(source[n, base + i]) << (16 * i)
            words.append(word)
    return words


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def convert_case(folder, out):
    """Turn a selector case of tests/cases into this testbench's files,
    checking its expected beats against this reference on the way."""
    count, lam = read_hex(f"{folder}/params.hex")[:2]
    words = read_hex(f"{folder}/errors.hex")
    expected = read_hex(f"{folder}/expect.hex")
    luma = np.zeros((count, 64), dtype=np.int64)
    chroma = np.zeros((count, 64), dtype=np.int64)
    for n in range(count):
        for macro in range(8):
            table = luma if macro < 4 else chroma
            for i in range(16):
                table[n, 16 * (macro % 4) + i] = (words[8 * n + macro] >> (16 * i)) & 0xFFFF
    presets, sets = greedy(luma, chroma)
    chosen, cost, total, index = select(luma, chroma, presets, sets, lam)
    own = [data for _, data in beats(chosen, cost, total, presets, index)]
    if own != expected:
        raise SystemExit(f"{folder}: expected beats differ from this reference")
    print(f"case {folder}: N={count} lambda={lam} P={chosen} beats={len(expected)}, "
          "matches this reference")
    with open(out + ".params", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in [1, count, lam, len(expected)])
    with open(out + ".tables", "w") as handle:
        handle.writelines(f"{value:064x}\n" for value in words)
    with open(out + ".beats", "w") as handle:
        handle.writelines(f"{(int(i == len(expected) - 1) << 64) | value:017x}\n"
                          for i, value in enumerate(expected))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="file prefix")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="a selector case folder to convert instead")
    parser.add_argument(
        "--frame",
        action="append",
        help="N:pattern:lambda for each frame, lambda r for random or pP for P presets",
    )
    args = parser.parse_args()
    if args.case:
        convert_case(args.case, args.out)
        return
    if not args.frame:
        parser.error("give --frame or --case")
    rng = np.random.default_rng(args.seed)

    params = [len(args.frame)]
    tables = []
    expected = []
    for text in args.frame:
        count_text, pattern, lam_text = text.split(":")
        count = int(count_text)
        luma, chroma = make_tables(rng, count, pattern)
        presets, sets = greedy(luma, chroma)
        lam = pick_lambda(rng, sets, lam_text)
        chosen, cost, total, index = select(luma, chroma, presets, sets, lam)
        frame_beats = beats(chosen, cost, total, presets, index)
        print(f"frame N={count} pattern={pattern} lambda={lam} P={chosen} "
              f"cost={cost} error={total} beats={len(frame_beats)}")
        params += [count, lam, len(frame_beats)]
        tables += table_words(luma, chroma)
        expected += frame_beats

    with open(args.out + ".params", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in params)
    with open(args.out + ".tables", "w") as handle:
        handle.writelines(f"{value:064x}\n" for value in tables)
    with open(args.out + ".beats", "w") as handle:
        handle.writelines(f"{(last << 64) | data:017x}\n" for last, data in expected)


if __name__ == "__main__":
    main()
