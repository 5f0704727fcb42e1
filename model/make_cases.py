#!/usr/bin/env python3
# Test case generator

import argparse
import shutil
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cdef_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
LAMBDA_LIMIT = 65535


# Picture content

def smooth_noise(rng, height, width, scale):
    coarse = rng.normal(0.0, 1.0, (height // scale + 2, width // scale + 2))
    rows = np.linspace(0, coarse.shape[0] - 1.001, height)
    columns = np.linspace(0, coarse.shape[1] - 1.001, width)
    row0 = rows.astype(int)
    column0 = columns.astype(int)
    row_weight = (rows - row0)[:, None]
    column_weight = (columns - column0)[None, :]
    top = coarse[row0][:, column0] * (1 - column_weight) + coarse[row0][:, column0 + 1] * column_weight
    bottom = coarse[row0 + 1][:, column0] * (1 - column_weight) + coarse[row0 + 1][:, column0 + 1] * column_weight
    return top * (1 - row_weight) + bottom * row_weight


def natural_plane(rng, height, width, edges, texture):
    rows, columns = np.mgrid[0:height, 0:width].astype(float)
    angle = rng.uniform(0, 2 * np.pi)
    image = 128 + 50 * (np.cos(angle) * columns / width + np.sin(angle) * rows / height - 0.5)
    image += 25 * smooth_noise(rng, height, width, 16)

    # add straight edges at random angles
    for _ in range(edges):
        angle = rng.uniform(0, np.pi)
        offset = rng.uniform(0.2, 0.8) * (width * abs(np.cos(angle)) + height * abs(np.sin(angle)))
        distance = np.cos(angle) * columns + np.sin(angle) * rows - offset
        image += rng.choice([-1, 1]) * rng.uniform(30, 70) / (1 + np.exp(-distance / rng.uniform(0.4, 1.5)))

    # let the texture grow from left to right
    image += texture * (columns / width * 2) * smooth_noise(rng, height, width, 2)
    return np.clip(np.rint(image), 0, 255).astype(np.int64)


def coding_noise(rng, source, amplitude):
    """Reconstruction-like copy of a plane: ringing near edges and quantisation noise."""
    image = source.astype(float)
    vertical = np.abs(np.diff(image, axis=0, prepend=image[:1]))
    horizontal = np.abs(np.diff(image, axis=1, prepend=image[:, :1]))
    activity = np.minimum(1.0, (vertical + horizontal) / 30.0)
    spread = activity.copy()
    for _ in range(4):
        spread = np.maximum(spread, 0.8 * np.maximum(np.roll(spread, 1, 0), np.roll(spread, -1, 0)))
        spread = np.maximum(spread, 0.8 * np.maximum(np.roll(spread, 1, 1), np.roll(spread, -1, 1)))
    rows, columns = np.mgrid[0:source.shape[0], 0:source.shape[1]]
    ringing = np.cos(rows * rng.uniform(1.5, 2.5) + columns * rng.uniform(1.0, 2.5) + rng.uniform(0, 6.3))
    noise = amplitude * spread * ringing + rng.normal(0.0, amplitude / 2.0, source.shape)
    noise = np.clip(np.rint(noise), -amplitude, amplitude)
    return np.clip(source + noise, 0, 255).astype(np.int64)


def noisy_copy(rng, plane, step, amplitudes):
    """Coding noise with its own amplitude in each superblock."""
    noisy = plane.copy()
    position = 0
    for top in range(0, plane.shape[0], step):
        for left in range(0, plane.shape[1], step):
            amplitude = amplitudes[position % len(amplitudes)]
            position += 1
            area = plane[top:top + step, left:left + step]
            noisy[top:top + step, left:left + step] = coding_noise(rng, area, amplitude)
    return noisy


def natural_frame(rng, width, height, edges, texture, luma_amplitudes, chroma_amplitudes):
    source = [natural_plane(rng, height, width, edges, texture)]
    for _ in range(2):
        source.append(natural_plane(rng, height // 2, width // 2, max(1, edges // 2), texture / 2))
    recon = [noisy_copy(rng, source[0], model.SUPERBLOCK, luma_amplitudes)]
    for plane in source[1:]:
        recon.append(noisy_copy(rng, plane, model.SUPERBLOCK // 2, chroma_amplitudes))
    return recon, source


def line_index(direction, row, column):
    return (row + column, row + column // 2, row, 3 + row - column // 2,
            7 + row - column, 3 - row // 2 + column, column, row // 2 + column)[direction]


def oriented_block(rng, direction, contrast):
    levels = 128 + contrast * rng.uniform(-1, 1, 15)
    block = np.empty((8, 8))
    for row in range(8):
        for column in range(8):
            block[row, column] = levels[line_index(direction, row, column)]
    return np.clip(np.rint(block), 0, 255).astype(np.int64)


def directions_frame(rng, width, height, luma_amplitudes, chroma_amplitudes):
    """Oriented 8x8 blocks and a few flat ones, coding noise that differs by superblock."""
    luma = np.empty((height, width), dtype=np.int64)
    flat = []
    for block_row in range(height // 8):
        for block_column in range(width // 8):
            kind = (block_row * 7 + block_column * 3) % 10
            top, left = 8 * block_row, 8 * block_column
            if kind == 9:
                luma[top:top + 8, left:left + 8] = rng.integers(20, 236)
                flat.append((top, left))
            else:
                contrast = (20, 60, 128)[(block_row + block_column) % 3]
                luma[top:top + 8, left:left + 8] = oriented_block(rng, kind % 8, contrast)
    source = [luma]
    for _ in range(2):
        source.append(natural_plane(rng, height // 2, width // 2, 2, 6))
    recon = [noisy_copy(rng, luma, model.SUPERBLOCK, luma_amplitudes)]
    for plane in source[1:]:
        recon.append(noisy_copy(rng, plane, model.SUPERBLOCK // 2, chroma_amplitudes))

    # keep flat blocks flat in the reconstruction so that their var is 0
    for top, left in flat:
        source[0][top:top + 8, left:left + 8] = np.clip(
            recon[0][top, left] + rng.integers(-2, 3, (8, 8)), 0, 255)
        recon[0][top:top + 8, left:left + 8] = recon[0][top, left]
    return recon, source


def random_frame(rng, width, height):
    planes = [(height, width), (height // 2, width // 2), (height // 2, width // 2)]
    recon = [rng.integers(0, 256, shape) for shape in planes]
    source = [rng.integers(0, 256, shape) for shape in planes]
    return recon, source


# Lambda choice

def lambda_for(selection_sets, count, target):
    """Middle of the widest run of lambdas that picks target presets, or None."""
    lambdas = np.arange(LAMBDA_LIMIT + 1, dtype=np.int64)
    costs = np.stack([selection_sets[presets]["total"]
                      + lambdas * model.signalling_bits(count, presets)
                      for presets in model.PRESET_COUNTS])
    chosen = np.array(model.PRESET_COUNTS)[np.argmin(costs, axis=0)]
    hits = np.flatnonzero(chosen == target)
    if hits.size == 0:
        return None
    runs = np.split(hits, np.flatnonzero(np.diff(hits) != 1) + 1)
    widest = max(runs, key=len)
    return int(widest[len(widest) // 2])


# Case writers

def write_frame_case(name, recon, source, damping, lambda_value=None, target=None, seed=1):
    started = time.time()
    height, width = source[0].shape
    width8, height8 = width // 8, height // 8
    recon_beats, source_beats = model.frame_streams(recon, source, seed)
    result = model.run_frame(recon_beats, source_beats, width8, height8, 0, damping)
    count = len(result["rows"])
    targets = target if isinstance(target, tuple) else (target,)
    for preferred in targets:
        if lambda_value is None:
            lambda_value = lambda_for(result["selection"]["sets"], count, preferred)
    if lambda_value is None:
        raise SystemExit(f"{name}: no lambda gives {target} presets")
    selection = model.select_presets(result["luma"], result["chroma"], lambda_value)
    beats = model.preset_beats(selection)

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
    check_fields(name, selection)

    saturated = int((result["luma"] == model.ERROR_LIMIT).sum() + (result["chroma"] == model.ERROR_LIMIT).sum())
    directions = np.concatenate([row["direction"].reshape(-1) for row in result["rows"]])
    variances = np.concatenate([row["var"].reshape(-1) for row in result["rows"]])
    print(f"{name}: {width}x{height}, {count} superblocks, damping {damping}, lambda {lambda_value}: "
          f"{selection['count']} presets, error {selection['error']}, cost {selection['cost']} "
          f"({time.time() - started:.1f} s)")
    print(f"    directions {np.bincount(directions, minlength=8).tolist()}, "
          f"var 0 in {int((variances == 0).sum())} blocks, largest var {int(variances.max())}, "
          f"saturated entries {saturated}")
    return {"name": name, "size": f"{width}x{height}", "count": count, "damping": damping,
            "lambda": lambda_value, "selection": selection}


def check_fields(name, selection):
    if selection["error"] >= model.TOTAL_LIMIT:
        raise SystemExit(f"{name}: the frame error saturates")
    if selection["cost"] >= 1 << 28:
        raise SystemExit(f"{name}: the frame cost does not fit in 28 bits")


def table_words(luma_row, chroma_row):
    words = []
    for table in (luma_row, chroma_row):
        for macro in range(4):
            words.append(sum(int(table[16 * macro + slot]) << 16 * slot for slot in range(16)))
    return words


def random_tables(rng, count):
    """Error tables with a spread like real frames, some saturated rows and some zeros."""
    tables = []
    for plane, (low, high) in enumerate(((2000, 40000), (500, 20000))):
        base = rng.uniform(low, high, count)[:, None]
        pri = np.arange(64) >> 2
        sec = np.arange(64) & 3
        best_pri = rng.uniform(0, 15, count)[:, None]
        best_sec = rng.uniform(0, 3, count)[:, None]
        curve = 1 + rng.uniform(0.05, 0.5, count)[:, None] * ((pri - best_pri) / 8) ** 2
        curve += rng.uniform(0.0, 0.1, count)[:, None] * (sec - best_sec) ** 2
        table = base * curve * rng.uniform(0.97, 1.03, (count, 64))
        table = np.clip(np.rint(table), 0, model.ERROR_LIMIT).astype(np.int64)

        # saturate and clear some rows and entries
        rows = rng.random(count)
        table[rows < 0.03] = model.ERROR_LIMIT
        table[(rows >= 0.03) & (rows < 0.05)] = 0
        entries = rng.random((count, 64))
        table[entries < 0.01] = model.ERROR_LIMIT
        table[entries > 0.995] = 0
        tables.append(table)
    return tables


def write_select_case(count, target, seed):
    rng = np.random.default_rng(seed)
    luma, chroma = random_tables(rng, count)
    selection = model.select_presets(luma, chroma, 0)
    lambda_value = lambda_for(selection["sets"], count, target)
    if lambda_value is None:
        raise SystemExit(f"select_{count}: no lambda gives {target} presets")
    selection = model.select_presets(luma, chroma, lambda_value)
    beats = model.preset_beats(selection)

    folder = CASES / f"select_{count}"
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "params.hex", [count, lambda_value], 8)
    words = [word for row in range(count) for word in table_words(luma[row], chroma[row])]
    model.write_hex(folder / "errors.hex", words, 64)
    model.write_hex(folder / "expect.hex", beats, 16)
    check_fields(f"select_{count}", selection)
    print(f"select_{count}: lambda {lambda_value}: {selection['count']} presets, "
          f"error {selection['error']}, cost {selection['cost']}")
    return {"name": f"select_{count}", "size": "", "count": count, "damping": None,
            "lambda": lambda_value, "selection": selection}


def write_readme(results):
    lines = [
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by ``model/make_cases.py`` from",
        "the reference model in ``model/cdef_model.py``. Do not edit them by hand.",
        "To regenerate every case, run this from the top of the repository::",
        "",
        "    python3 model/make_cases.py",
        "",
        "The generator uses fixed seeds, so the files only change when the model",
        "or the generator changes. A frame case folder contains ``params.hex``,",
        "``recon.hex``, ``source.hex`` and ``expect.hex``. A selector case",
        "(``select_<N>``) contains ``params.hex``, ``errors.hex`` and",
        "``expect.hex``. You can recompute a frame case from its inputs with",
        "``python3 model/cdef_model.py tests/cases/<case>``.",
        "",
        "The ``impulses``, ``strip`` and ``far_taps`` folders are written by",
        "``tests/cases/make_extra_cases.py``, from the same model.",
        "",
        "``tests/cases/make_full_frame.py`` writes the 1920x1080 case",
        "``full_frame`` (510 superblocks, damping 2, lambda 10, four presets) into",
        "``build/cases/full_frame``, not into this folder, because its files take",
        "14 MB. ``make full-frame`` runs it.",
        "",
        "``tests/cases/make_wide_frames.py`` writes the cases ``wide`` (8184x8)",
        "and ``tall`` (8x8184) into ``build/cases/wide_frames``, not into this",
        "folder, because their files take 1.1 MB. Each holds 128 superblocks in",
        "one row or one column. ``make wide-frames`` runs them.",
        "",
        "``handshake_fault/cdef_frame_ctrl.sv`` is not a case. It is a frame",
        "control that resets its request with the core, the fault input of",
        "``make handshake-bench-fault``.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Frame",
        "     - Superblocks",
        "     - Damping",
        "     - Lambda",
        "     - Presets",
        "     - Frame error",
        "     - Frame cost",
    ]
    for result in results:
        damping = "" if result["damping"] is None else str(result["damping"])
        lines += [
            f"   * - ``{result['name']}``",
            f"     - {result['size']}",
            f"     - {result['count']}",
            f"     - {damping}",
            f"     - {result['lambda']}",
            f"     - {result['selection']['count']}",
            f"     - {result['selection']['error']}",
            f"     - {result['selection']['cost']}",
        ]
    (CASES / "README.rst").write_text("\n".join(lines).replace("     - \n", "     -\n") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", nargs="*", help="names of the cases to write")
    arguments = parser.parse_args()
    started = time.time()

    frames = {
        "workload": lambda: write_frame_case(
            "workload", *natural_frame(np.random.default_rng(101), 128, 64, 3, 8, (6, 1), (1, 6)),
            2, target=4, seed=201),
        "second": lambda: write_frame_case(
            "second", *natural_frame(np.random.default_rng(102), 128, 64, 2, 4, (6, 1), (6, 1)),
            1, target=2, seed=202),
        "one": lambda: write_frame_case(
            "one", *natural_frame(np.random.default_rng(103), 64, 64, 2, 6, (4,), (3,)),
            0, lambda_value=0, seed=203),
        "three": lambda: write_frame_case(
            "three", *natural_frame(np.random.default_rng(104), 192, 64, 4, 10, (6, 1, 3), (2, 6, 4)),
            3, target=(8, 4), seed=204),
        "edge": lambda: write_frame_case(
            "edge", *natural_frame(np.random.default_rng(105), 136, 56, 3, 8, (5, 2, 6), (3, 5, 1)),
            2, target=(2, 4), seed=205),
        "directions": lambda: write_frame_case(
            "directions", *directions_frame(np.random.default_rng(106), 128, 128, (1, 6, 6, 1), (6, 1, 6, 1)),
            1, target=8, seed=206),
        "noisy": lambda: write_frame_case(
            "noisy", *random_frame(np.random.default_rng(107), 64, 64),
            2, lambda_value=1, seed=207),
    }
    selects = {
        "select_1": lambda: write_select_case(1, 1, 301),
        "select_2": lambda: write_select_case(2, 2, 302),
        "select_3": lambda: write_select_case(3, 4, 303),
        "select_135": lambda: write_select_case(135, 8, 304),
        "select_391": lambda: write_select_case(391, 4, 305),
        "select_510": lambda: write_select_case(510, 2, 306),
    }

    # write the cases
    wanted = arguments.only or list(frames) + list(selects)
    results = []
    for name, writer in list(frames.items()) + list(selects.items()):
        if name in wanted:
            if not arguments.only and (CASES / name).exists():
                shutil.rmtree(CASES / name)
            results.append(writer())

    if not arguments.only:
        write_readme(results)
    print(f"wrote {len(results)} cases in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
