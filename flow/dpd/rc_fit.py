#!/usr/bin/env python3
"""Fit the top's layer resistance and capacitance to its extraction.

Reads the sample that flow/dpd/rc_sample.tcl writes (per net: the global
route's length on each layer and via count on each cut layer, and the
extraction's wire resistance and capacitance of the same net) and fits, per
routing layer M2 to M7, the resistance and capacitance per micron of global
route that reproduce the extraction, by least squares without a constant:

  capacitance  rcx_cap = sum over layers of c_layer * length_layer, each
               net's squared miss weighted by 1 / rcx_cap, so that the many short
               nets count beside the long ones (unweighted, the fit follows
               the long nets and leaves the short ones 39% heavy);
  resistance   rcx_res - via_res = sum of r_layer * length_layer, unweighted,
               with via_res the cuts at the kit's via resistances.

This is the kit's correlation method (the layer values in the kit's own
parasitics file were fitted the same way on other designs) with the weight
above. Writes set_layer_rc commands for the top's global-route stage and a
summary of the estimate against the extraction by net length, before and
after. Needs only the Python standard library.
"""

import argparse
import math
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
VIAS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
# the kit's layer values (ohm/um, fF/um), for the summary
KIT = {
    "M2": (46.2311, 0.184542), "M3": (36.3251, 0.153955), "M4": (20.3083, 0.189434),
    "M5": (19.3005, 0.171593), "M6": (11.8619, 0.176146), "M7": (12.5311, 0.147030),
}


def read_sample(path):
    with open(path) as f:
        header = f.readline().lstrip("# ").strip().split(",")
        if header[:6] != ["net", "type", "grt_res_ohm", "grt_cap_f", "rcx_res_ohm", "rcx_cap_f"]:
            sys.exit(f"rc_fit: {path}: unexpected header {header[:6]}")
        try:
            lengths = [header.index(f"{layer}_um") for layer in LAYERS]
            cuts = {via: header.index(f"{via}_cuts") for via in VIAS}
        except ValueError as error:
            sys.exit(f"rc_fit: {path}: {error}")
        nets = []
        for number, line in enumerate(f, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != len(header):
                sys.exit(f"rc_fit: {path} line {number}: {len(fields)} fields, header has {len(header)}")
            try:
                x = [float(fields[i]) for i in lengths]
                via_res = sum(float(fields[i]) * VIAS[via] for via, i in cuts.items())
                nets.append({
                    "name": fields[0], "type": fields[1], "x": x, "via_res": via_res,
                    "rcx_res": float(fields[4]), "rcx_cap": float(fields[5]) * 1e15,
                    "grt_cap": float(fields[3]) * 1e15,
                })
            except ValueError as error:
                sys.exit(f"rc_fit: {path} line {number}: {error}")
    return nets


def least_squares(rows, values, weights):
    """Solve min sum w (x.c - y)^2 by the normal equations."""
    n = len(LAYERS)
    a = [[0.0] * n for _ in range(n)]
    b = [0.0] * n
    for x, y, w in zip(rows, values, weights):
        for i in range(n):
            if x[i] == 0.0:
                continue
            b[i] += w * x[i] * y
            for j in range(n):
                a[i][j] += w * x[i] * x[j]
    # Gaussian elimination with partial pivoting
    for col in range(n):
        pivot = max(range(col, n), key=lambda r: abs(a[r][col]))
        if abs(a[pivot][col]) < 1e-12:
            sys.exit(f"rc_fit: no global route on {LAYERS[col]}, cannot fit it")
        a[col], a[pivot] = a[pivot], a[col]
        b[col], b[pivot] = b[pivot], b[col]
        for r in range(col + 1, n):
            factor = a[r][col] / a[col][col]
            for c in range(col, n):
                a[r][c] -= factor * a[col][c]
            b[r] -= factor * b[col]
    result = [0.0] * n
    for r in reversed(range(n)):
        result[r] = (b[r] - sum(a[r][c] * result[c] for c in range(r + 1, n))) / a[r][r]
    return result


def summary(nets, caps):
    lines = []
    buckets = [(0, 10), (10, 30), (30, 100), (100, math.inf)]
    for kind in ("signal", "clock"):
        for low, high in buckets:
            chosen = [n for n in nets if n["type"] == kind and low <= sum(n["x"]) < high]
            if not chosen:
                continue
            ratios = {}
            for label, per_um in caps.items():
                est = [sum(c * l for c, l in zip(per_um, n["x"])) for n in chosen]
                total = sum(est) / sum(n["rcx_cap"] for n in chosen)
                median = sorted(e / n["rcx_cap"] for e, n in zip(est, chosen))[len(chosen) // 2]
                ratios[label] = f"{label} total {total:.3f} median {median:.3f}"
            span = f"{low:g}-{high:g} um" if high != math.inf else f"over {low:g} um"
            lines.append(f"#   {kind:6s} {span:12s} {len(chosen):6d} nets: " + "; ".join(ratios.values()))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sample", help="CSV written by flow/dpd/rc_sample.tcl")
    parser.add_argument("--source", required=True, help="name of the run the sample comes from, for the header")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    nets = [n for n in read_sample(args.sample) if sum(n["x"]) > 0.0 and n["rcx_cap"] > 0.0]
    if len(nets) < 1000:
        sys.exit(f"rc_fit: only {len(nets)} nets with global route and extracted wire, too few to fit")
    caps = least_squares([n["x"] for n in nets], [n["rcx_cap"] for n in nets],
                         [1.0 / n["rcx_cap"] for n in nets])
    resistive = [n for n in nets if n["rcx_res"] > 0.0]
    res = least_squares([n["x"] for n in resistive], [n["rcx_res"] - n["via_res"] for n in resistive],
                        [1.0] * len(resistive))
    for layer, r, c in zip(LAYERS, res, caps):
        if r <= 0.0 or c <= 0.0:
            sys.exit(f"rc_fit: fit gave {layer} {r:.3f} ohm/um, {c:.4f} fF/um; not physical, not written")

    out = [
        "# Layer resistance and capacitance of the top's global-route estimate",
        "#",
        f"# Generated by flow/dpd/rc_fit.py from flow/dpd/rc_sample.tcl's sample of {args.source}",
        f"# ({len(nets)} nets). Do not edit; run the two again to change it.",
        "# Units: kohm/um and fF/um, the kit's Liberty units.",
        "#",
        "# layer  kit ohm/um  fit ohm/um  kit fF/um  fit fF/um",
    ]
    for layer, r, c in zip(LAYERS, res, caps):
        out.append(f"#   {layer}   {KIT[layer][0]:8.2f}  {r:10.2f}  {KIT[layer][1]:9.4f}  {c:9.4f}")
    out.append("#")
    out.append("# estimated over extracted wire capacitance, by global-route length:")
    out += summary(nets, {"kit": [KIT[layer][1] for layer in LAYERS], "fit": caps})
    for layer, r, c in zip(LAYERS, res, caps):
        out.append(f"set_layer_rc -layer {layer} -resistance {r / 1e3:.5E} -capacitance {c:.5E}")
    with open(args.out, "w") as f:
        f.write("\n".join(out) + "\n")
    print("\n".join(out))


if __name__ == "__main__":
    main()
