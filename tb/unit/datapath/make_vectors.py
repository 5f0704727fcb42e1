#!/usr/bin/env python3
# Datapath unit vectors

import argparse
import os
import random

# Tap offsets (row, col) of each direction for k = 0 and k = 1
OFFSETS = [
    [(-1, 1), (-2, 2)],
    [(0, 1), (-1, 2)],
    [(0, 1), (0, 2)],
    [(0, 1), (1, 2)],
    [(1, 1), (2, 2)],
    [(1, 0), (2, 1)],
    [(1, 0), (2, 0)],
    [(1, 0), (2, -1)],
]
SECONDARY = [0, 1, 2, 4]


def floor_log2(value):
    return value.bit_length() - 1


def constrain(diff, strength, damping):
    if strength == 0:
        return 0
    shift = max(0, damping - floor_log2(strength))
    size = min(abs(diff), max(0, strength - (abs(diff) >> shift)))
    return size if diff > 0 else -size


def tap_positions(direction, k):
    row, col = OFFSETS[direction][k]
    return [(row, col), (-row, -col)]


def filter_error(pixel, pair, damping_register):
    """Squared error of one pixel at one pair, as the specification writes it."""
    window = pixel["window"]
    available = pixel["available"]
    centre = window[(0, 0)]
    primary = pair >> 2
    secondary = SECONDARY[pair & 3]
    direction = pixel["direction"] if primary else 0
    if pixel["chroma"]:
        adjusted = primary
        damping = 3 + damping_register - 1
    else:
        scale = pixel["scale"]
        adjusted = (primary * scale + 8) >> 4 if scale else 0
        damping = 3 + damping_register
    weights = (4, 2) if adjusted % 2 == 0 else (3, 3)

    total = 0
    low = centre
    high = centre
    for k in range(2):
        for position in tap_positions(direction, k):
            if available[position]:
                value = window[position]
                total += weights[k] * constrain(value - centre, adjusted, damping)
                low = min(low, value)
                high = max(high, value)
        for side in ((direction + 2) % 8, (direction + 6) % 8):
            for position in tap_positions(side, k):
                if available[position]:
                    value = window[position]
                    total += (2, 1)[k] * constrain(value - centre, secondary, damping)
                    low = min(low, value)
                    high = max(high, value)
    filtered = centre + ((8 + total - (1 if total < 0 else 0)) >> 4)
    filtered = min(max(filtered, low), high)
    return (filtered - pixel["source"]) ** 2


def staged_taps(pixel):
    """The lane's inputs: taps in the staging layout, missing ones replaced by the centre."""
    window = pixel["window"]
    available = pixel["available"]
    centre = window[(0, 0)]

    def value(position):
        return window[position] if available[position] else centre

    def four(direction):
        taps = []
        for k in range(2):
            taps += [value(p) for p in tap_positions(direction, k)]
        return taps

    direction = pixel["direction"]
    primary = four(direction)
    secondary = four((direction + 2) % 8) + four((direction + 6) % 8)
    secondary_zero = four(2) + four(6)
    return primary, secondary, secondary_zero


def make_pixel(rng, chroma, mode):
    positions = [(r, c) for r in range(-2, 3) for c in range(-2, 3)]
    if mode == "extreme":
        window = {p: 255 for p in positions}
        source = 0
        available = {p: True for p in positions}
    else:
        if mode == "smooth":
            centre = rng.randrange(256)
            spread = rng.choice([2, 5, 10, 20, 40])
            window = {p: min(255, max(0, centre + rng.randint(-spread, spread))) for p in positions}
        elif mode == "one_sided":
            centre = rng.randrange(256)
            step = rng.choice([-1, 1]) * rng.randint(1, 24)
            window = {p: min(255, max(0, centre + step + rng.randint(-2, 2))) for p in positions}
            window[(0, 0)] = centre
        elif mode == "edge":
            window = {p: rng.choice([0, 255, rng.randrange(256)]) for p in positions}
        else:
            window = {p: rng.randrange(256) for p in positions}
        centre = window[(0, 0)]
        if rng.random() < 0.5:
            source = min(255, max(0, centre + rng.randint(-12, 12)))
        else:
            source = rng.randrange(256)
        missing = rng.random() < 0.15
        available = {p: (not missing) or rng.random() < 0.6 for p in positions}
        available[(0, 0)] = True
    if chroma:
        scale = 16
    else:
        scale = rng.choice([0, 0] + list(range(4, 17)))
    return {
        "window": window,
        "available": available,
        "source": source,
        "direction": rng.randrange(8),
        "chroma": chroma,
        "scale": scale,
    }


def pack_group(lanes, group):
    fields = []

    def put(value, width):
        fields.append((value, width))

    pixels = group["pixels"]
    for lane in range(lanes):
        put(pixels[lane]["scale"], 5)
    for lane in range(lanes):
        for tap in staged_taps(pixels[lane])[2]:
            put(tap, 8)
    for lane in range(lanes):
        for tap in staged_taps(pixels[lane])[1]:
            put(tap, 8)
    for lane in range(lanes):
        for tap in staged_taps(pixels[lane])[0]:
            put(tap, 8)
    for lane in range(lanes):
        put(pixels[lane]["source"], 8)
    for lane in range(lanes):
        put(pixels[lane]["window"][(0, 0)], 8)
    for lane in range(lanes):
        put(1 if group["active"][lane] else 0, 1)
    put(1 if group["plane_last"] else 0, 1)
    put(1 if group["chroma"] else 0, 1)
    put(group["sb"], 10)
    put(group["damping"], 2)
    put(group["gap"], 8)
    put(1 if group["drain"] else 0, 1)
    put(group["writes_before"], 16)
    word = 0
    shift = 0
    for value, width in fields:
        assert 0 <= value < (1 << width)
        word |= value << shift
        shift += width
    return word, shift


def make_plane(rng, lanes, chroma, groups, mode_weights, extreme_pixels=None):
    plane = []
    remaining = extreme_pixels
    for index in range(groups):
        if remaining is not None:
            count = min(lanes, remaining)
            remaining -= count
            active = [lane < count for lane in range(lanes)]
        elif rng.random() < 0.25:
            active = [rng.random() < 0.6 for _ in range(lanes)]
        elif index == groups - 1 and rng.random() < 0.5:
            count = rng.randint(1, lanes)
            active = [lane < count for lane in range(lanes)]
        else:
            active = [True] * lanes
        pixels = []
        for lane in range(lanes):
            mode = rng.choices(list(mode_weights), weights=list(mode_weights.values()))[0]
            pixels.append(make_pixel(rng, chroma, mode))
        plane.append({"pixels": pixels, "active": active, "chroma": chroma,
                      "plane_last": index == groups - 1})
    return plane


def plane_writes(plane, damping, chroma):
    sums = [0] * 64
    cache = {}
    for group in plane:
        for lane, pixel in enumerate(group["pixels"]):
            if not group["active"][lane]:
                continue
            key = (tuple(sorted(pixel["window"].items())), tuple(sorted(pixel["available"].items())),
                   pixel["source"], pixel["direction"], pixel["chroma"], pixel["scale"])
            if key not in cache:
                cache[key] = [filter_error(pixel, pair, damping) for pair in range(64)]
            for pair in range(64):
                sums[pair] += cache[key][pair]
    assert max(sums) < (1 << 28)
    stored = [min(65535, value >> 6) for value in sums]
    writes = []
    for macro in range(4):
        data = 0
        for i in range(16):
            data |= stored[16 * macro + i] << (16 * i)
        writes.append((macro + (4 if chroma else 0), data))
    return writes


def gap_length(rng, gaps):
    if not gaps:
        return 0
    roll = rng.random()
    if roll < 0.7:
        return 0
    if roll < 0.9:
        return rng.randint(1, 6)
    return rng.randint(20, 150)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--superblocks", type=int, default=5)
    parser.add_argument("--full-plane", action="store_true")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lanes = args.lanes
    os.makedirs(args.out, exist_ok=True)
    modes = {"smooth": 5, "one_sided": 3, "edge": 1, "random": 2}
    records = []
    writes = []
    next_sb = 0
    for frame in range(args.frames):
        damping = rng.randrange(4) if frame else 3 - (args.seed % 4)
        gaps = frame != 1
        print(f"frame {frame}: damping {damping}, gaps {'on' if gaps else 'off'}", flush=True)
        first_of_frame = True
        for index in range(args.superblocks):
            last_superblock = frame == args.frames - 1 and index == args.superblocks - 1
            sb = 511 if last_superblock else next_sb
            next_sb += rng.choice([1, 1, rng.randint(2, 30)])
            if args.full_plane and frame == 0 and index == 0:
                count = (4096 + lanes - 1) // lanes
                luma = make_plane(rng, lanes, False, count, {"extreme": 1}, extreme_pixels=4096)
            else:
                luma = make_plane(rng, lanes, False, rng.choice([1, 2, 3, 4, 6]), modes)
            chroma = make_plane(rng, lanes, True, rng.choice([1, 2, 3, 4]), modes)
            for plane, is_chroma in ((luma, False), (chroma, True)):
                for group in plane:
                    group["sb"] = sb
                    group["damping"] = damping
                    group["gap"] = gap_length(rng, gaps)
                    group["drain"] = first_of_frame
                    group["writes_before"] = len(writes)
                    first_of_frame = False
                    records.append(group)
                for macro, data in plane_writes(plane, damping, is_chroma):
                    writes.append((sb, macro, data))
            print(f"  superblock {sb}: {len(luma)} luma and {len(chroma)} chroma groups", flush=True)

    width = 0
    with open(os.path.join(args.out, "groups.hex"), "w") as handle:
        for group in records:
            word, width = pack_group(lanes, group)
            handle.write(f"{word:x}\n")
    with open(os.path.join(args.out, "writes.hex"), "w") as handle:
        for sb, macro, data in writes:
            handle.write(f"{(sb << 259) | (macro << 256) | data:x}\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(records)} {len(writes)}\n")
    print(f"{len(records)} groups, {len(writes)} table writes, record of {width} bits", flush=True)


if __name__ == "__main__":
    main()
