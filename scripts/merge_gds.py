#!/usr/bin/env python3
# ==============================================================================
#  merge_gds.py
#  Puts the kit's SRAM layouts into the final GDS
# ==============================================================================
"""Merge the kit's SRAM layouts into the design's GDS.

The router's GDS writer copies the standard cells and leaves each SRAM cell
empty. The kit's SRAM files share the names of about 80 inner cells (bit cells,
decoders, drivers), and 30 of them differ between the 512x32 and the 256-word
memories. Read into one layout, cells of the same name are joined, and each
memory then holds the shapes of all three; so each memory is read into a layout
of its own here, its inner cells take the memory's size as a suffix, and its
tree is copied into the empty cell.

Afterwards every memory cell must equal its file, cell for cell and shape for
shape (names of inner cells aside); any difference, a missing or non-empty
cell, or a second top cell stops the script with exit status 1.

    merge_gds.py --cells CELLS.gds --top TOP --out OUT.gds NAME=FILE ...
    merge_gds.py --check GDS NAME=FILE ...      (compare only)
"""

import argparse
import hashlib
import re
import sys

import klayout.db as db


def fail(message):
    print(f"merge_gds: FAIL {message}")
    sys.exit(1)


def structure(cell, known):
    """A digest of the cell's shapes and of its tree, without the names of the cells below it."""
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    layout = cell.layout()
    words = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        words += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each()]
    for instance in cell.each_inst():
        # An instance array prints as "#INDEX TRANSFORMATION [ARRAY]": the index is left out.
        placement = re.sub(r"^#\d+ ", "", str(instance.cell_inst))
        words.append(f"{structure(instance.cell, known)} {placement}")
    digest = hashlib.sha256("\n".join(sorted(words)).encode()).hexdigest()
    known[cell.cell_index()] = digest
    return digest


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def macros(pairs):
    found = []
    for pair in pairs:
        if "=" not in pair:
            fail(f"'{pair}' is not NAME=FILE")
        name, path = pair.split("=", 1)
        found.append((name, path))
    return found


def compare(layout, wanted):
    """Each memory cell of the layout against its own file."""
    known, bad = {}, []
    for name, path in wanted:
        source = read(path)
        if not source.has_cell(name):
            fail(f"{path} has no cell {name}")
        if not layout.has_cell(name):
            bad.append(f"{name}: not in the GDS")
            continue
        if abs(source.dbu - layout.dbu) > 1e-12:
            bad.append(f"{name}: database unit {source.dbu} in its file, {layout.dbu} in the GDS")
            continue
        ours, theirs = layout.cell(name), source.cell(name)
        if structure(ours, known) != structure(theirs, {}):
            count = lambda cell: sum(1 for index in cell.layout().layer_indexes() for _ in cell.begin_shapes_rec(index))
            bad.append(f"{name}: differs from {path} ({count(ours):,} shapes flat in the GDS, {count(theirs):,} in the file)")
        else:
            print(f"merge_gds: {name} equals {path}")
    return bad


def merge(cells, top, out, wanted):
    layout = read(cells)
    for name, path in wanted:
        source = read(path)
        if abs(source.dbu - layout.dbu) > 1e-12:
            fail(f"{path} has database unit {source.dbu}, the GDS {layout.dbu}")
        if not source.has_cell(name) or not layout.has_cell(name):
            fail(f"{name} is missing from {path if not source.has_cell(name) else cells}")
        target, memory = layout.cell(name), source.cell(name)
        if not target.is_empty() or target.child_instances():
            fail(f"{name} already has a layout in {cells}")
        size = re.search(r"_(\d+x\d+)_", name)
        suffix = size[1] if size else name
        for index in memory.called_cells():
            inner = source.cell(index)
            inner.name = f"{inner.name}_{suffix}"
            if layout.has_cell(inner.name):
                fail(f"{inner.name} is already a cell of {cells}")
        target.copy_tree(memory)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"top cells {tops}, not [{top}]")
    bad = compare(layout, wanted)
    if bad:
        fail("; ".join(bad))
    layout.write(out)
    print(f"merge_gds: wrote {out} with {len(wanted)} memories")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cells", help="the GDS with empty memory cells")
    parser.add_argument("--top", help="the design's top cell")
    parser.add_argument("--out", help="the merged GDS")
    parser.add_argument("--check", help="only compare the memories of this GDS with their files")
    parser.add_argument("memories", nargs="+", help="NAME=FILE of each memory")
    args = parser.parse_args()
    wanted = macros(args.memories)
    if args.check:
        bad = compare(read(args.check), wanted)
        if bad:
            fail("; ".join(bad))
        print(f"merge_gds: PASS {len(wanted)} memories of {args.check} equal their files")
        return
    if not (args.cells and args.top and args.out):
        fail("--cells, --top and --out are needed to merge")
    merge(args.cells, args.top, args.out, wanted)


if __name__ == "__main__":
    main()
