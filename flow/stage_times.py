#!/usr/bin/env python3
"""Wall time of each stage of a make run, from its build folder's logs.

Each stage writes a log of its own: the file's birth time is the stage's
start and its last change the stage's end. Times are given in minutes from
the run's start, which is the change time of the file named by --start
(make signoff's caller writes it before make starts). A log whose birth time
the file system does not keep is an error, not a zero.

usage: stage_times.py BUILD_DIR --start BUILD_DIR/start.txt [--rst]
"""

import argparse
import os
import subprocess
import sys


def birth_and_change(path):
    # os.stat has no birth time on Linux; stat(1) reads it through statx
    out = subprocess.run(["stat", "-c", "%W %Y", path], check=True,
                         capture_output=True, text=True).stdout.split()
    born, changed = int(out[0]), int(out[1])
    if born <= 0:
        raise SystemExit(f"stage_times: {path} has no birth time")
    return born, changed


def stage_logs(build):
    for level in ("tile", "dpd"):
        folder = os.path.join(build, level, "logs")
        if not os.path.isdir(folder):
            continue
        for name in sorted(os.listdir(folder)):
            if name.endswith(".log"):
                yield level, name[:-4], os.path.join(folder, name)
    folder = os.path.join(build, "signoff")
    if os.path.isdir(folder):
        for name in sorted(os.listdir(folder)):
            if name.endswith(".log"):
                yield "signoff", name[:-4], os.path.join(folder, name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--start", required=True)
    parser.add_argument("--rst", action="store_true",
                        help="write a reStructuredText table")
    args = parser.parse_args()
    start = os.stat(args.start).st_mtime
    rows = []
    for level, stage, path in stage_logs(args.build):
        born, changed = birth_and_change(path)
        rows.append((born - start, changed - start, level, stage))
    if not rows:
        raise SystemExit(f"stage_times: no logs under {args.build}")
    rows.sort()
    if args.rst:
        head = ("level", "stage (log)", "start, min", "end, min", "wall, min")
        body = [(lv, st, f"{b / 60:.1f}", f"{c / 60:.1f}", f"{(c - b) / 60:.1f}")
                for b, c, lv, st in rows]
        widths = [max(len(r[i]) for r in [head] + body) for i in range(5)]
        rule = "  ".join("=" * w for w in widths)
        print(rule)
        print("  ".join(h.ljust(w) for h, w in zip(head, widths)))
        print(rule)
        for r in body:
            print("  ".join(v.ljust(w) for v, w in zip(r, widths)))
        print(rule)
    else:
        for b, c, lv, st in rows:
            print(f"{lv:8s} {st:28s} {b / 60:7.1f} {c / 60:7.1f} {(c - b) / 60:7.1f}")
    last = max(c for _, c, _, _ in rows)
    print(f"\nlast log change {last / 60:.1f} min after the start", file=sys.stderr)


if __name__ == "__main__":
    main()
