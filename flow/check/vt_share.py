#!/usr/bin/env python3
# SLVT share of the standard cells

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)


class CheckError(Exception):
    pass


def read_module(path, name):
    print(f"vt_share: reading {name} from {path}")
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise CheckError(f"can't read {path}: {error.strerror}")

    # cut out the module's body
    bodies = {}
    starts = list(MODULE.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        bodies[match.group(1)] = text[match.start():end]
    if name not in bodies:
        raise CheckError(f"{path} holds no module {name}")

    # count instances by cell type
    types = Counter()
    for match in INSTANCE.finditer(bodies[name]):
        if match.group(1) not in KEYWORDS:
            types[match.group(1)] += 1
    return types


def count_level(types):
    flavours = Counter()
    physical = 0
    others = Counter()
    for cell, number in types.items():
        match = STANDARD_CELL.match(cell)
        if not match:
            others[cell] += number
        elif cell.startswith(PHYSICAL_PREFIXES):
            physical += number
        else:
            flavours[FLAVOURS[match.group(2)]] += number
    return flavours, physical, others


def check(options):
    tile_types = read_module(options.tile, options.tile_module)
    top_types = read_module(options.top, options.top_module)
    copies = top_types.pop(options.tile_module, 0)
    if copies == 0:
        raise CheckError(f"{options.top_module} instantiates no {options.tile_module}")

    # count each level and the whole design
    tile_flavours, tile_physical, tile_others = count_level(tile_types)
    top_flavours, top_physical, top_others = count_level(top_types)
    if not sum(tile_flavours.values()) or not sum(top_flavours.values()):
        raise CheckError("a netlist holds no standard cell")
    whole = Counter()
    for flavour, number in tile_flavours.items():
        whole[flavour] += copies * number
    whole.update(top_flavours)

    # report the counts and the share
    columns = ["LVT", "RVT", "SLVT", "SRAM"]
    lines = [f"{'level':<14}{'copies':>7}{'cells':>10}" + "".join(f"{name:>9}" for name in columns)]
    rows = [
        (options.tile_module, copies, tile_flavours),
        (options.top_module, 1, top_flavours),
        ("whole design", "", whole),
    ]
    for label, number, flavours in rows:
        lines.append(f"{label:<14}{number:>7}{sum(flavours.values()):>10}"
                     + "".join(f"{flavours[name]:>9}" for name in columns))
    lines.append(f"left out as fill, decap and tap cells: {tile_physical} a tile, {top_physical} at the top")
    for label, others in ((options.tile_module, tile_others), (options.top_module, top_others)):
        if others:
            listed = ", ".join(f"{number} {cell}" for cell, number in sorted(others.items()))
            lines.append(f"left out as macros in {label}: {listed}")
    cells = sum(whole.values())
    share = 100.0 * whole["SLVT"] / cells
    verdict = "PASS" if share <= options.limit else "FAIL"
    lines.append(f"SLVT share: {whole['SLVT']} of {cells} standard cells, {share:.2f}% "
                 f"(limit {options.limit:g}%): {verdict}")
    return lines, verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells over the top and its tiles")
    parser.add_argument("--tile", required=True, help="final netlist of the tile")
    parser.add_argument("--top", required=True, help="final netlist of the top")
    parser.add_argument("--tile-module", default="dpd_tile")
    parser.add_argument("--top-module", default="dpd_top")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    parser.add_argument("--report", help="file for the summary")
    options = parser.parse_args()

    # check, and keep the report even of a failure
    try:
        lines, passed = check(options)
    except CheckError as error:
        lines, passed = [f"vt_share: FAIL: {error}"], False
    print("\n".join(lines))
    if options.report:
        with open(options.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
