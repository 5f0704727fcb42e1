#!/usr/bin/env python3
# Full-frame case generator

import argparse
import sys
import time
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import cdef_model as model
import make_cases

WIDTH = 1920
HEIGHT = 1080
SUPERBLOCKS = 510


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/cases/full_frame", help="folder of the case files")
    arguments = parser.parse_args()
    started = time.time()

    # Draw a natural frame whose coding noise differs by superblock
    rng = np.random.default_rng(501)
    recon, source = make_cases.natural_frame(rng, WIDTH, HEIGHT, 6, 8, (6, 1, 3, 5, 2), (2, 6, 4, 1))
    recon_beats, source_beats = model.frame_streams(recon, source, 502)
    print(f"full_frame: {len(recon_beats)} recon and {len(source_beats)} source beats "
          f"({time.time() - started:.1f} s)", flush=True)

    # Run the model and choose a lambda that keeps four presets
    result = model.run_frame(recon_beats, source_beats, WIDTH // 8, HEIGHT // 8, 0, 2)
    count = len(result["rows"])
    if count != SUPERBLOCKS:
        raise SystemExit(f"full_frame: {count} superblocks, expected {SUPERBLOCKS}")
    lambda_value = make_cases.lambda_for(result["selection"]["sets"], count, 4)
    if lambda_value is None:
        raise SystemExit("full_frame: no lambda gives 4 presets")
    selection = model.select_presets(result["luma"], result["chroma"], lambda_value)
    make_cases.check_fields("full_frame", selection)
    beats = model.preset_beats(selection)

    # Write the case
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    params = [WIDTH // 8, HEIGHT // 8, lambda_value, 2, count, len(recon_beats), len(source_beats), len(beats)]
    model.write_hex(folder / "params.hex", params, 8)
    model.write_hex(folder / "recon.hex", recon_beats, 32)
    model.write_hex(folder / "source.hex", source_beats, 32)
    model.write_hex(folder / "expect.hex", beats, 16)
    print(f"full_frame: {WIDTH}x{HEIGHT}, {count} superblocks, damping 2, lambda {lambda_value}: "
          f"{selection['count']} presets, error {selection['error']}, cost {selection['cost']}, "
          f"written to {folder} ({time.time() - started:.1f} s)")


if __name__ == "__main__":
    main()
