# ==============================================================================
#  test_merge_gds.py
#  scripts/merge_gds.py on small made-up layouts
# ==============================================================================
"""The merge on two memories whose files share an inner cell name with
different contents, as the kit's SRAM files do; and the check, which must
fail on a GDS whose memories joined that cell."""

import pathlib
import subprocess
import sys

import klayout.db as db
import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "merge_gds.py"
MEMORIES = {"RM_TEST_4x4_c2": 10, "RM_TEST_8x8_c2": 20}


def memory_file(folder, name, size):
    """A memory whose inner cell INNER holds a box of the given size, and a LEAF below it."""
    layout = db.Layout()
    layout.dbu = 0.001
    metal = layout.layer(8, 0)
    top, inner, leaf = layout.create_cell(name), layout.create_cell("INNER"), layout.create_cell("LEAF")
    leaf.shapes(metal).insert(db.Box(0, 0, 1000, 1000))
    inner.shapes(metal).insert(db.Box(0, 0, size * 1000, size * 1000))
    inner.insert(db.CellInstArray(leaf.cell_index(), db.Trans(db.Vector(2000, 0))))
    top.insert(db.CellInstArray(inner.cell_index(), db.Trans(), db.Vector(0, 30000), db.Vector(30000, 0), 2, 2))
    top.shapes(layout.layer(8, 25)).insert(db.Text("A_DOUT[0]", db.Trans(db.Vector(500, 500))))
    path = folder / f"{name}.gds"
    layout.write(str(path))
    return path


def design_file(folder, memories, joined=None):
    """The design's top cell with a standard cell and the memories, empty or (joined) read together."""
    layout = db.Layout()
    layout.dbu = 0.001
    if joined:
        for path in joined:
            layout.read(str(path))
    top, cell = layout.create_cell("TOP"), layout.create_cell("STD")
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 480, 3780))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(100000, 0))))
    for at, name in enumerate(memories):
        index = layout.cell(name).cell_index() if joined else layout.create_cell(name).cell_index()
        top.insert(db.CellInstArray(index, db.Trans(db.Vector(0, at * 100000))))
    path = folder / ("joined.gds" if joined else "cells.gds")
    layout.write(str(path))
    return path


def run(*words):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, words)], capture_output=True, text=True)


@pytest.fixture
def files(tmp_path):
    paths = {name: memory_file(tmp_path, name, size) for name, size in MEMORIES.items()}
    pairs = [f"{name}={path}" for name, path in paths.items()]
    return tmp_path, paths, pairs


def test_merge_gives_each_memory_its_own_file(files):
    folder, paths, pairs = files
    out = folder / "final.gds"
    result = run("--cells", design_file(folder, MEMORIES), "--top", "TOP", "--out", out, *pairs)
    assert result.returncode == 0, result.stdout + result.stderr
    layout = db.Layout()
    layout.read(str(out))
    metal = layout.layer(8, 0)
    for name, size in MEMORIES.items():
        boxes = sorted(it.shape().bbox().width() for it in layout.cell(name).begin_shapes_rec(metal).each())
        assert boxes == [1000] * 4 + [size * 1000] * 4
    checked = run("--check", out, *pairs)
    assert checked.returncode == 0 and "PASS" in checked.stdout


def test_check_fails_on_joined_memories(files):
    folder, paths, pairs = files
    joined = design_file(folder, MEMORIES, joined=list(paths.values()))
    result = run("--check", joined, *pairs)
    assert result.returncode == 1
    assert "FAIL" in result.stdout and "differs from" in result.stdout


def test_merge_fails_on_a_memory_cell_with_a_layout(files):
    folder, paths, pairs = files
    joined = design_file(folder, MEMORIES, joined=list(paths.values()))
    result = run("--cells", joined, "--top", "TOP", "--out", folder / "out.gds", *pairs)
    assert result.returncode == 1 and "already has a layout" in result.stdout


def test_merge_fails_on_a_missing_memory(files):
    folder, paths, pairs = files
    result = run("--cells", design_file(folder, ["RM_TEST_4x4_c2"]), "--top", "TOP", "--out", folder / "out.gds", *pairs)
    assert result.returncode == 1 and "missing" in result.stdout
