#!/usr/bin/env python3
# Extra test case generator

import sys
import time
from pathlib import Path

import numpy as np

CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(CASES.parent.parent / "model"))
import cdef_model as model


# Picture content

def impulse_plane(rng, height, width, band, spacing):
    """Flat bands with isolated bright and dark pixels, and a source that undershoots them.

    Each impulse is at least three pixels from the next in both axes, so that
    its taps lie on the flat background and the filter's weighted sum
    overshoots the taps' range, which the clip must then limit. Some bright
    impulses get one tap darkened to 16 or 17 below them, where the clip
    distance saturates.
    """
    recon = np.empty((height, width), dtype=np.int64)
    for left in range(0, width, band):
        recon[:, left:left + band] = rng.integers(60, 190)
    source = recon.copy()
    for row in range(1, height, spacing[0]):
        shift = rng.integers(0, spacing[1])
        for column in range(int(shift), width, spacing[1]):
            step = int(rng.choice([1, 4, 4, 4, 5, 8, 9, -4, -1]))
            recon[row, column] += step
            source[row, column] -= np.sign(step) * int(rng.integers(12, 20))

            # darken one tap of some bright impulses to 16 or 17 below them
            if step in (4, 5) and rng.random() < 0.6:
                below = (row, column + 2) if rng.random() < 0.5 else (row + 2, column)
                if below[0] < height and below[1] < width:
                    recon[below] -= 16 - step + int(rng.integers(0, 2))
    return np.clip(recon, 0, 255), np.clip(source, 0, 255)


def impulse_frame(rng, width, height, chroma_pairs, chroma_range, seed):
    """Luma impulses, and noisy chroma whose source is a chosen pair's filtered output.

    Superblock i takes its chroma source from pair chroma_pairs[i], which
    alone has no chroma error there, so the presets follow that choice.
    """
    recon, source = impulse_plane(rng, height, width, 64, (4, 5))
    recon = [recon] + [rng.integers(*chroma_range, (height // 2, width // 2)) for _ in range(2)]
    source = [source] + [plane.copy() for plane in recon[1:]]

    # filter once to find the chroma pair's output
    recon_beats, source_beats = model.frame_streams(recon, source, seed)
    result = model.run_frame(recon_beats, source_beats, width // 8, height // 8, 0, 3, keep=True)
    for block, row in zip(model.superblocks(width // 8, height // 8), result["rows"]):
        for plane in (1, 2):
            top, left = block.y0 // 2, block.x0 // 2
            output = row["outputs"][plane][chroma_pairs[block.index]]
            source[plane][top:top + output.shape[0], left:left + output.shape[1]] = output
    return recon, source


def far_tap_plane(width, height, bright, dark, depth, rise):
    """Horizontal bands with shallow pits, each beside one tap far above it.

    Rows 1 to 5 of every 8-row band are bright and the rest dark, so that
    every block takes direction 2 with a large variance. Every third pixel
    of row 3 is a pit, depth below the band, and the pixel above and to its
    right, its first secondary tap on direction 0, is rise above the pit.
    All its other taps lie depth above it, so the filter lifts the pit by
    less than rise, and the clip range must reach the far tap.
    """
    luma = np.full((height, width), dark, dtype=np.int64)
    for top in range(0, height, 8):
        luma[top + 1:top + 6, :] = bright
        for column in range(2 + (top // 8) % 3, width - 2, 3):
            luma[top + 3, column] = bright - depth
            luma[top + 2, column + 1] = bright - depth + rise
    return luma


def far_tap_frame(rng, width, height, damping, pair, seed):
    """Far-tap luma and noisy chroma, each source the output of one pair.

    The luma source is then moved on four dark pixels so that the pair's
    luma sum is 60, four below the step of the stored error, and a single
    pixel that lands 2 away from the model's output changes the frame error.
    """
    luma = far_tap_plane(width, height, 143, 103, 5, 16)
    recon = [luma] + [rng.integers(100, 156, (height // 2, width // 2)) for _ in range(2)]
    source = [np.zeros_like(plane) for plane in recon]

    # filter once to find the pair's output
    recon_beats, source_beats = model.frame_streams(recon, recon, seed)
    result = model.run_frame(recon_beats, source_beats, width // 8, height // 8, 0, damping, keep=True)
    for block, row in zip(model.superblocks(width // 8, height // 8), result["rows"]):
        for plane in range(3):
            shift = 0 if plane == 0 else 1
            top, left = block.y0 >> shift, block.x0 >> shift
            output = row["outputs"][plane][pair]
            source[plane][top:top + output.shape[0], left:left + output.shape[1]] = output

    # bring the luma sum to 60 on flat dark pixels
    for column, step in zip((8, 24, 40, 56), (7, 3, 1, 1)):
        source[0][0, column] += step

    # check the sum that the case depends on
    recon_beats, source_beats = model.frame_streams(recon, source, seed)
    result = model.run_frame(recon_beats, source_beats, width // 8, height // 8, 0, damping)
    if any(row["luma_sum"][pair] != 60 for row in result["rows"]):
        raise SystemExit("far_taps: the luma sum at the chosen pair is not 60")
    return recon, source


# Case writer

def write_frame_case(name, recon, source, damping, lambda_value, seed):
    started = time.time()
    height, width = source[0].shape
    width8, height8 = width // 8, height // 8
    recon_beats, source_beats = model.frame_streams(recon, source, seed)
    result = model.run_frame(recon_beats, source_beats, width8, height8, lambda_value, damping)
    selection = result["selection"]
    beats = result["beats"]
    count = len(result["rows"])

    folder = CASES / name
    folder.mkdir(parents=True, exist_ok=True)
    params = [width8, height8, lambda_value, damping, count,
              len(recon_beats), len(source_beats), len(beats)]
    model.write_hex(folder / "params.hex", params, 8)
    model.write_hex(folder / "recon.hex", recon_beats, 32)
    model.write_hex(folder / "source.hex", source_beats, 32)
    model.write_hex(folder / "expect.hex", beats, 16)

    # read the files back through the model
    if not model.check_case(folder):
        raise SystemExit(f"{name}: the written files do not reproduce the expected beats")
    if selection["error"] >= model.TOTAL_LIMIT or selection["cost"] >= 1 << 28:
        raise SystemExit(f"{name}: the frame error or cost does not fit its field")
    print(f"{name}: {width}x{height}, {count} superblocks, damping {damping}, lambda {lambda_value}: "
          f"{selection['count']} presets {selection['presets']}, error {selection['error']}, "
          f"cost {selection['cost']} ({time.time() - started:.1f} s)")


def main():
    # Write the impulse strip: an odd number of short superblocks, a lambda above 255
    write_frame_case("impulses", *impulse_frame(np.random.default_rng(401), 320, 16, [63] * 5, (40, 217), 402), 3, 0x0123, 402)

    # Write a strip of 18 superblocks, chroma pair 63 in the first 11 and 44 in the rest
    write_frame_case("strip", *impulse_frame(np.random.default_rng(404), 1096, 16, [63] * 11 + [44] * 7,
                                                   (122, 135), 405), 3, 1, 405)

    # Write a banded frame whose pits lie far below one tap, luma and chroma from pair 63
    write_frame_case("far_taps", *far_tap_frame(np.random.default_rng(407), 64, 32, 3, 63, 408), 3, 3, 408)


if __name__ == "__main__":
    main()
