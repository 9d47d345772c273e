#!/usr/bin/env python3
# ------------------------------------------------------------------
# memory_derate.py  Corner derates of the memories from the kit's cells
# ------------------------------------------------------------------
# The memories have a typical timing view only. Their delays at the
# slow and fast corners are taken as the typical ones scaled by the
# spread of the kit's own standard cells between the corners: the
# largest SS / TT ratio and the smallest FF / TT ratio of the delay
# tables (cell_rise and cell_fall, every entry) of the reference cells
# below, in the kit's RVT libraries: a register's clock to output and
# an output buffer, the two stages of a memory's clock-to-output path.
# The script writes the derate block, between its marker lines, into
# each file given (the slice's constraints and flat timing); with
# --check it only fails when a block is out of date. It fails when a
# library, a cell, a table or a block is missing, or when the corners'
# tables differ in their indices.
#
# usage: memory_derate.py [--check] LIB_DIR FILE...

import gzip
import math
import os
import re
import sys

# (library family, cell, arc description)
REFERENCE_CELLS = [
    ("INVBUF_RVT", "220122", "BUFx2_ASAP7_75t_R"),
    ("SEQ_RVT", "220123", "DFFHQNx1_ASAP7_75t_R"),
]
CORNERS = ("SS", "TT", "FF")
BEGIN = "# -- memory derate, written by scripts/memory_derate.py; do not edit --"
END = "# -- end of memory derate --"


def read_library(lib_dir, family, date, corner):
    base = os.path.join(lib_dir, f"asap7sc7p5t_{family}_{corner}_nldm_{date}.lib")
    for path in (base, base + ".gz"):
        if os.path.exists(path):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                return path, handle.read()
    sys.exit(f"memory_derate: no library {base}[.gz]")


def cell_body(text, cell, path):
    start = text.find(f"cell ({cell})")
    if start < 0:
        sys.exit(f"memory_derate: no cell {cell} in {path}")
    depth = 0
    opened = False
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
            opened = True
        elif char == "}":
            depth -= 1
            if opened and depth == 0:
                return text[start:index]
    sys.exit(f"memory_derate: cell {cell} not closed in {path}")


TABLE = re.compile(
    r"(cell_rise|cell_fall)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", re.DOTALL)


def numbers(block, name):
    match = re.search(name + r'\s*\(\s*"(.*?)"\s*\)\s*;', block, re.DOTALL)
    if not match:
        return None
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", match.group(1))]


def tables(body, path, cell):
    found = []
    for kind, block in TABLE.findall(body):
        values = re.search(r"values\s*\((.*?)\)\s*;", block, re.DOTALL)
        if not values:
            sys.exit(f"memory_derate: {kind} of {cell} in {path} has no values")
        entries = [float(value) for value in re.findall(r"-?[0-9.]+(?:[eE][-+]?[0-9]+)?", values.group(1))]
        found.append((kind, numbers(block, "index_1"), numbers(block, "index_2"), entries))
    if not found:
        sys.exit(f"memory_derate: no delay tables for {cell} in {path}")
    return found


def main():
    args = sys.argv[1:]
    check = bool(args) and args[0] == "--check"
    if check:
        args = args[1:]
    if len(args) < 2:
        sys.exit("usage: memory_derate.py [--check] LIB_DIR FILE...")
    lib_dir, files = args[0], args[1:]
    slow_ratios, fast_ratios, sources = [], [], []
    for family, date, cell in REFERENCE_CELLS:
        corner_tables = {}
        for corner in CORNERS:
            path, text = read_library(lib_dir, family, date, corner)
            corner_tables[corner] = tables(cell_body(text, cell, path), path, cell)
            sources.append(os.path.basename(path).split('.')[0])
        typical = corner_tables["TT"]
        for corner, ratios in (("SS", slow_ratios), ("FF", fast_ratios)):
            other = corner_tables[corner]
            if len(other) != len(typical):
                sys.exit(f"memory_derate: {cell} has {len(other)} tables at {corner}, {len(typical)} at TT")
            for (kind, i1, i2, values), (kind_t, i1_t, i2_t, values_t) in zip(other, typical):
                if kind != kind_t or i1 != i1_t or i2 != i2_t or len(values) != len(values_t):
                    sys.exit(f"memory_derate: {cell} {kind} at {corner} is not indexed as at TT")
                ratios.extend(v / t for v, t in zip(values, values_t) if t > 0)
    late = max(slow_ratios)
    early = min(fast_ratios)
    # Rounded outwards to the hundredth.
    late_text = f"{math.ceil(round(late * 100, 6)) / 100:.2f}"
    early_text = f"{math.floor(round(early * 100, 6)) / 100:.2f}"
    block = (
        f"{BEGIN}\n"
        "# The memories have a typical view only. Their delays and timing\n"
        "# checks take the largest SS / TT and the smallest FF / TT ratio of\n"
        "# the kit's own cells below, over every entry of their cell_rise and\n"
        "# cell_fall tables in the RVT libraries, rounded outwards to the\n"
        "# hundredth: a register's clock to output and an output buffer, the\n"
        "# two stages of a memory's clock-to-output path.\n"
        f"#   cells:   {', '.join(cell for _, _, cell in REFERENCE_CELLS)}\n"
        f"#   SS / TT: {min(slow_ratios):.3f} to {late:.3f} over {len(slow_ratios)} entries\n"
        f"#   FF / TT: {early:.3f} to {max(fast_ratios):.3f} over {len(fast_ratios)} entries\n"
        f"#   from:    {', '.join(sources)}\n"
        "# One value each way stands in every corner, so the slow ratio also\n"
        "# lengthens late paths at TT and FF and the fast ratio shortens early\n"
        "# paths at SS and TT, which only adds margin there. The setup and\n"
        "# hold times take the slow ratio both ways, the larger requirement.\n"
        "set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256 */fakeregfile_32x46}]\n"
        f"set_timing_derate -late {late_text} -cell_delay $memories\n"
        f"set_timing_derate -early {early_text} -cell_delay $memories\n"
        f"set_timing_derate -late {late_text} -cell_check $memories\n"
        f"set_timing_derate -early {late_text} -cell_check $memories\n"
        f"{END}\n")
    stale = []
    for path in files:
        with open(path) as handle:
            text = handle.read()
        first = text.find(BEGIN)
        last = text.find(END)
        if first < 0 or last < first or text.count(BEGIN) != 1:
            sys.exit(f"memory_derate: {path} has no single block between '{BEGIN}' and '{END}'")
        renewed = text[:first] + block + text[last + len(END) + 1:]
        if renewed != text:
            stale.append(path)
            if not check:
                with open(path, "w") as handle:
                    handle.write(renewed)
    print(f"memory_derate: late {late_text} (SS/TT up to {late:.3f}), early {early_text} (FF/TT down to {early:.3f})")
    if check and stale:
        sys.exit(f"memory_derate: derate block out of date in {' '.join(stale)}")


if __name__ == "__main__":
    main()
