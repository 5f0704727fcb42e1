#!/usr/bin/env python3
# Wide and tall frame case generator

import argparse
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import cdef_model as model
import make_cases

# Frames of 128 superblocks in one row or one column, the last one 56 pixels long
FRAMES = (
    ("wide", 8184, 8, 1, (4, 2), 601, 602),
    ("tall", 8, 8184, 3, (2, 4), 603, 604),
)


def write_case(folder, name, width, height, damping, targets, picture_seed, border_seed):
    started = time.time()

    # Draw a natural frame whose coding noise differs by superblock
    # The edges' logistic overflows to infinity far from the edge on a long
    # frame, which gives the intended step, so its warning is silenced.
    rng = np.random.default_rng(picture_seed)
    with np.errstate(over="ignore"):
        recon, source = make_cases.natural_frame(rng, width, height, 4, 8, (6, 1, 3, 5, 2), (2, 6, 4, 1))
    recon_beats, source_beats = model.frame_streams(recon, source, border_seed)

    # Run the model and choose a lambda for the preset count
    result = model.run_frame(recon_beats, source_beats, width // 8, height // 8, 0, damping)
    count = len(result["rows"])
    if count != 128:
        raise SystemExit(f"{name}: {count} superblocks, expected 128")
    lambda_value = None
    for target in targets:
        if lambda_value is None:
            lambda_value = make_cases.lambda_for(result["selection"]["sets"], count, target)
    if lambda_value is None:
        raise SystemExit(f"{name}: no lambda gives {targets} presets")
    selection = model.select_presets(result["luma"], result["chroma"], lambda_value)
    make_cases.check_fields(name, selection)
    beats = model.preset_beats(selection)

    # Write the case and read it back through the model
    case = folder / name
    case.mkdir(parents=True, exist_ok=True)
    params = [width // 8, height // 8, lambda_value, damping, count, len(recon_beats), len(source_beats), len(beats)]
    model.write_hex(case / "params.hex", params, 8)
    model.write_hex(case / "recon.hex", recon_beats, 32)
    model.write_hex(case / "source.hex", source_beats, 32)
    model.write_hex(case / "expect.hex", beats, 16)
    if not model.check_case(case):
        raise SystemExit(f"{name}: the written files do not reproduce the expected beats")
    print(f"{name}: {width}x{height}, {count} superblocks, damping {damping}, lambda {lambda_value}: "
          f"{selection['count']} presets, error {selection['error']}, cost {selection['cost']}, "
          f"{len(recon_beats)}/{len(source_beats)} input beats, {len(beats)} output beats, "
          f"written to {case} ({time.time() - started:.1f} s)", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/cases/wide_frames", help="folder that receives one folder per case")
    arguments = parser.parse_args()
    for frame in FRAMES:
        write_case(Path(arguments.out), *frame)


if __name__ == "__main__":
    main()
