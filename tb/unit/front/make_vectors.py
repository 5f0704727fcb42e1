#!/usr/bin/env python3
"""Make stimulus and expected tap groups for the front-end unit testbench."""

import argparse
import math
import os
import random

DIVISORS = [0, 840, 420, 280, 210, 168, 140, 120, 105]

OFFSETS = {
    0: ((-1, 1), (-2, 2)),
    1: ((0, 1), (-1, 2)),
    2: ((0, 1), (0, 2)),
    3: ((0, 1), (1, 2)),
    4: ((1, 1), (2, 2)),
    5: ((1, 0), (2, 1)),
    6: ((1, 0), (2, 0)),
    7: ((1, 0), (2, -1)),
}


def find_direction(block):
    partial = [[0] * 15 for _ in range(8)]
    for i in range(8):
        for j in range(8):
            x = block[i][j] - 128
            partial[0][i + j] += x
            partial[1][i + j // 2] += x
            partial[2][i] += x
            partial[3][3 + i - j // 2] += x
            partial[4][7 + i - j] += x
            partial[5][3 - i // 2 + j] += x
            partial[6][j] += x
            partial[7][i // 2 + j] += x
    cost = [0] * 8
    for i in range(8):
        cost[2] += partial[2][i] ** 2
        cost[6] += partial[6][i] ** 2
    cost[2] *= DIVISORS[8]
    cost[6] *= DIVISORS[8]
    for i in range(7):
        cost[0] += (partial[0][i] ** 2 + partial[0][14 - i] ** 2) * DIVISORS[i + 1]
        cost[4] += (partial[4][i] ** 2 + partial[4][14 - i] ** 2) * DIVISORS[i + 1]
    cost[0] += partial[0][7] ** 2 * DIVISORS[8]
    cost[4] += partial[4][7] ** 2 * DIVISORS[8]
    for d in (1, 3, 5, 7):
        for j in range(5):
            cost[d] += partial[d][3 + j] ** 2
        cost[d] *= DIVISORS[8]
        for j in range(3):
            cost[d] += (partial[d][j] ** 2 + partial[d][10 - j] ** 2) * DIVISORS[2 * j + 2]
    best = 0
    for d in range(1, 8):
        if cost[d] > cost[best]:
            best = d
    assert max(cost) < (1 << 30)
    variance = (cost[best] - cost[(best + 4) & 7]) >> 10
    return best, variance


def strength_scale(variance):
    if variance == 0:
        return 0
    scaled = variance >> 6
    if scaled == 0:
        return 4
    return 4 + min(scaled.bit_length() - 1, 12)


def make_plane(rng, height, width, style):
    """Blocks of oriented stripes, gradients, flat areas and noise."""
    plane = [[0] * width for _ in range(height)]
    for by in range(0, height, 8):
        for bx in range(0, width, 8):
            kind = rng.randrange(6) if style else 5
            angle = rng.randrange(16) * math.pi / 16
            period = rng.uniform(3, 9)
            level = rng.randrange(40, 216)
            amplitude = rng.choice([1, 2, 4]) if rng.randrange(4) == 0 else rng.randrange(10, 110)
            for y in range(by, min(by + 8, height)):
                for x in range(bx, min(bx + 8, width)):
                    if kind <= 2:
                        phase = (x * math.cos(angle) + y * math.sin(angle)) * 2 * math.pi / period
                        value = level + amplitude * math.sin(phase) + rng.randrange(-3, 4)
                    elif kind == 3:
                        value = level
                    elif kind == 4:
                        value = level + (x - bx) * 9 - (y - by) * 5 + rng.randrange(-2, 3)
                    else:
                        value = rng.randrange(256)
                    plane[y][x] = max(0, min(255, int(value)))
    return plane


def beats_of(pixels):
    beats = []
    for start in range(0, len(pixels), 16):
        chunk = pixels[start:start + 16]
        beats.append(chunk + [0xEE] * (16 - len(chunk)))
    return beats


def beat_hex(pixels):
    value = 0
    for k, pixel in enumerate(pixels):
        value |= pixel << (8 * k)
    return f"{value:032x}"


class Frame:
    def __init__(self, rng, width, height, lanes):
        self.width = width
        self.height = height
        self.lanes = lanes
        self.recon = [make_plane(rng, height, width, True)]
        self.recon += [make_plane(rng, height // 2, width // 2, True) for _ in range(2)]
        self.source = []
        for plane in self.recon:
            self.source.append([[max(0, min(255, p + rng.randrange(-6, 7))) for p in row] for row in plane])
        self.rng = rng

    def superblocks(self):
        for y0 in range(0, self.height, 64):
            for x0 in range(0, self.width, 64):
                yield x0, y0, min(64, self.width - x0), min(64, self.height - y0)

    def recon_beats(self):
        beats = []
        for x0, y0, w, h in self.superblocks():
            for index, plane in enumerate(self.recon):
                shift = 0 if index == 0 else 1
                px, py, pw, ph = x0 >> shift, y0 >> shift, w >> shift, h >> shift
                plane_height = len(plane)
                plane_width = len(plane[0])
                pixels = []
                for y in range(py - 2, py + ph + 2):
                    for x in range(px - 2, px + pw + 2):
                        if 0 <= y < plane_height and 0 <= x < plane_width:
                            pixels.append(plane[y][x])
                        else:
                            pixels.append(self.rng.randrange(256))
                beats += beats_of(pixels)
        return beats

    def source_beats(self):
        beats = []
        for x0, y0, w, h in self.superblocks():
            for index, plane in enumerate(self.source):
                shift = 0 if index == 0 else 1
                px, py, pw, ph = x0 >> shift, y0 >> shift, w >> shift, h >> shift
                pixels = [plane[y][x] for y in range(py, py + ph) for x in range(px, px + pw)]
                beats += beats_of(pixels)
        return beats

    def groups(self):
        """Expected groups as (sb, chroma, plane_last, lane records)."""
        result = []
        directions = {}
        luma = self.recon[0]
        for sb, (x0, y0, w, h) in enumerate(self.superblocks()):
            for by in range(h // 8):
                for bx in range(w // 8):
                    block = [row[x0 + 8 * bx:x0 + 8 * bx + 8] for row in luma[y0 + 8 * by:y0 + 8 * by + 8]]
                    directions[(sb, by, bx)] = find_direction(block)
            for chroma in (0, 1):
                pixels = []
                if chroma == 0:
                    for r in range(h):
                        for c in range(w):
                            pixels.append((0, y0 + r, x0 + c, r, c))
                else:
                    for index in (1, 2):
                        for r in range(h // 2):
                            for c in range(w // 2):
                                pixels.append((index, y0 // 2 + r, x0 // 2 + c, r, c))
                for start in range(0, len(pixels), self.lanes):
                    chunk = pixels[start:start + self.lanes]
                    lanes = [self.lane_record(sb, directions, *p) for p in chunk]
                    last = start + self.lanes >= len(pixels)
                    result.append((sb, chroma, int(last), lanes))
        return result, directions

    def lane_record(self, sb, directions, index, y, x, r, c):
        plane = self.recon[index]
        height, width = len(plane), len(plane[0])
        centre = plane[y][x]

        def tap(direction, k, sign):
            dr, dc = OFFSETS[direction][k]
            ty, tx = y + sign * dr, x + sign * dc
            if 0 <= ty < height and 0 <= tx < width:
                return plane[ty][tx]
            return centre

        if index == 0:
            direction, variance = directions[(sb, r // 8, c // 8)]
            scale = strength_scale(variance)
        else:
            direction, _ = directions[(sb, r // 4, c // 4)]
            scale = 16
        primary = [tap(direction, t >> 1, 1 - 2 * (t & 1)) for t in range(4)]
        secondary = [tap((direction + 2) & 7, t >> 1, 1 - 2 * (t & 1)) for t in range(4)]
        secondary += [tap((direction + 6) & 7, t >> 1, 1 - 2 * (t & 1)) for t in range(4)]
        secondary0 = [tap(2, t >> 1, 1 - 2 * (t & 1)) for t in range(4)]
        secondary0 += [tap(6, t >> 1, 1 - 2 * (t & 1)) for t in range(4)]
        source = self.source[index][y][x]
        return centre, source, primary, secondary, secondary0, scale


def pack(values, width):
    result = 0
    for k, value in enumerate(values):
        result |= value << (width * k)
    return result


def group_vector(group, lanes):
    sb, chroma, last, records = group
    active = (1 << len(records)) - 1
    fields = [
        (sb, 10), (chroma, 1), (last, 1), (active, lanes),
        (pack([r[0] for r in records], 8), lanes * 8),
        (pack([r[1] for r in records], 8), lanes * 8),
        (pack([pack(r[2], 8) for r in records], 32), lanes * 32),
        (pack([pack(r[3], 8) for r in records], 64), lanes * 64),
        (pack([pack(r[4], 8) for r in records], 64), lanes * 64),
        (pack([r[5] for r in records], 5), lanes * 5),
    ]
    value = 0
    bits = 0
    for field, width in fields:
        value = (value << width) | field
        bits += width
    digits = (bits + 3) // 4
    return f"{value:0{digits}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--lanes", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", default="128x64,136x56")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    params = []
    recon_lines = []
    source_lines = []
    expect_lines = []
    frame_specs = args.frames.split(",")
    params.append(f"{len(frame_specs):x}")
    for spec in frame_specs:
        width, height = (int(v) for v in spec.split("x"))
        frame = Frame(rng, width, height, args.lanes)
        print(f"frame {width}x{height}: making beats and groups", flush=True)
        # Garbage beats ahead of the first beat must be discarded by the ports
        pre_recon = rng.randrange(0, 4)
        pre_source = rng.randrange(0, 4)
        recon = frame.recon_beats()
        source = frame.source_beats()
        groups, directions = frame.groups()
        seen = sorted({d for d, _ in directions.values()})
        scales = sorted({strength_scale(v) for _, v in directions.values()})
        print(f"  {len(recon)} reconstruction beats, {len(source)} source beats, {len(groups)} groups", flush=True)
        print(f"  directions seen {seen}, scales seen {scales}", flush=True)
        for _ in range(pre_recon):
            recon_lines.append(beat_hex([rng.randrange(256) for _ in range(16)]))
        for _ in range(pre_source):
            source_lines.append(beat_hex([rng.randrange(256) for _ in range(16)]))
        recon_lines += [beat_hex(b) for b in recon]
        source_lines += [beat_hex(b) for b in source]
        expect_lines += [group_vector(g, args.lanes) for g in groups]
        sb_count = len(list(frame.superblocks()))
        params += [f"{width // 8:x}", f"{height // 8:x}", f"{len(recon):x}", f"{len(source):x}",
                   f"{len(groups):x}", f"{pre_recon:x}", f"{pre_source:x}", f"{sb_count:x}"]
    # Trailing beats of a frame that never opens, to catch a port taking too much
    for _ in range(4):
        recon_lines.append(beat_hex([rng.randrange(256) for _ in range(16)]))
        source_lines.append(beat_hex([rng.randrange(256) for _ in range(16)]))
    for name, lines in (("params.hex", params), ("recon.hex", recon_lines),
                        ("source.hex", source_lines), ("expect.hex", expect_lines)):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"wrote {len(expect_lines)} groups to {args.out}", flush=True)


if __name__ == "__main__":
    main()
