#!/usr/bin/env python3
# Four-state reset check of the RTL

import argparse
import json
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
HERE = Path(__file__).resolve().parent

SCENARIOS = [("idle", 400), ("stream", 1500)]


class CheckFailure(Exception):
    pass


def say(text):
    print(f"reset: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output of dpd_top is unknown after reset.")
    parser.add_argument("--work", default="build/resetcheck")
    parser.add_argument("--fault", choices=["none", "reset_undriven"], default="none",
                        help="reset_undriven leaves rst_n floating, which must fail")
    parser.add_argument("--reset-edges", type=int, default=5)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    label = "dpd_top" + (f", fault {args.fault}" if args.fault != "none" else "")
    try:
        work = ROOT / args.work
        work.mkdir(parents=True, exist_ok=True)
        for tool in ("yosys", "iverilog", "vvp", "stdbuf"):
            if shutil.which(tool) is None:
                raise CheckFailure(f"{tool} is not installed")

        # collect the sources
        design = json.loads((ROOT / "design.json").read_text())
        sources = [ROOT / name for name in design["files"]]
        sources += sorted((ROOT / "rtl" / "models").glob("*.sv"))
        sources.append(HERE / "clock_gate_model.sv")
        for path in sources:
            if not path.is_file():
                raise CheckFailure(f"missing {path}")

        # elaborate with Yosys
        # Icarus reads neither the schedule package's named struct patterns
        # nor variable indices into the multidimensional arrays of the
        # scheduler and the direction hub, so the RTL enters Icarus as Yosys
        # elaborates it: every process as written, before any optimization.
        elaborated = work / "dpd_top_elaborated.v"
        elaborated.unlink(missing_ok=True)
        script = (f"read_slang {' '.join(str(path) for path in sources)} --top dpd_top; "
                  f"hierarchy -check -top dpd_top; proc; bwmuxmap; opt_clean; "
                  f"write_verilog -noattr {elaborated}")
        say(f"elaborating {len(sources)} files with Yosys")
        with open(work / "yosys.log", "w") as log:
            result = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=ROOT, timeout=args.timeout)
        if result.returncode != 0 or not elaborated.exists():
            raise CheckFailure(f"yosys failed ({result.returncode}), see {work / 'yosys.log'}")

        # build
        binary = work / "reset_x_tb.vvp"
        binary.unlink(missing_ok=True)
        say("building with iverilog")
        with open(work / "build.log", "w") as log:
            result = subprocess.run(["iverilog", "-g2012", "-s", "reset_x_tb", "-o", str(binary), str(elaborated),
                                     str(HERE / "reset_x_tb.sv")],
                                    stdout=log, stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
        if result.returncode != 0 or not binary.exists():
            raise CheckFailure(f"iverilog failed ({result.returncode}), see {work / 'build.log'}")

        # run each scenario
        failed = []
        for scenario, cycles in SCENARIOS:
            log_path = work / f"{scenario}{'_' + args.fault if args.fault != 'none' else ''}.log"
            say(f"scenario {scenario}: {cycles} cycles after reset release")
            command = ["stdbuf", "-oL", "vvp", "-n", str(binary), f"+scenario={scenario}", f"+cycles={cycles}",
                       f"+reset_edges={args.reset_edges}", f"+seed={args.seed}", f"+fault={args.fault}"]
            begun = time.time()
            verdict = None
            with open(log_path, "w") as log:
                process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                           cwd=ROOT, text=True)
                watchdog = threading.Timer(args.timeout, process.kill)
                watchdog.start()
                for line in process.stdout:
                    log.write(line)
                    if line.startswith("reset_x_tb:"):
                        print("  " + line.rstrip(), flush=True)
                    if line.startswith("RESET "):
                        verdict = line.strip()
                process.wait()
                watchdog.cancel()
            if process.returncode != 0 or verdict != "RESET PASS":
                say(f"scenario {scenario} failed after {time.time() - begun:.0f} s, see {log_path}")
                failed.append(scenario)
            else:
                say(f"scenario {scenario} passed in {time.time() - begun:.0f} s")
        if failed:
            raise CheckFailure(f"failed scenarios: {', '.join(failed)}")
    except (CheckFailure, subprocess.TimeoutExpired) as failure:
        say(str(failure))
        print(f"RESET X FAIL: {label}, after {time.time() - started:.0f} s", flush=True)
        return 1
    except Exception as failure:
        say(f"the check stopped: {failure!r}")
        print(f"RESET X FAIL: {label}, after {time.time() - started:.0f} s", flush=True)
        return 1
    print(f"RESET X PASS: {label}, {len(SCENARIOS)} scenarios, {time.time() - started:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
