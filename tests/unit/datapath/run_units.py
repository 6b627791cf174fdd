#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_units.py  Build and run the datapath unit testbenches
# ---------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

HERE    = os.path.dirname(os.path.abspath(__file__))
ROOT    = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
THREADS = "2"

sys.path.insert(0, ROOT)

import vectors  # noqa: E402

SOURCES = {
    "correlator": ["jce_corr_lane.sv", "jce_correlator.sv"],
    "combiner":   ["jce_comb_lane.sv", "jce_combiner.sv"],
    "smoother":   ["jce_smoother.sv"],
}


def run_unit(unit, build, rtl, seed, plant):
    folder = os.path.join(build, unit)
    os.makedirs(folder, exist_ok=True)
    cycles, results = vectors.generate(unit, folder, seed, plant)
    print(f"{unit}: {cycles} cycles, {results} results, seed {seed}", flush=True)

    sources = [os.path.join(rtl, name) for name in SOURCES[unit]]
    bench = os.path.join(HERE, f"tb_{unit}.sv")
    command = ["verilator", "--binary", "-j", THREADS,
               "--top-module", f"tb_{unit}", "--Mdir", os.path.join(folder, "obj"),
               "-o", f"tb_{unit}"] + sources + [bench]
    build_log = os.path.join(folder, "build.log")
    with open(build_log, "w") as log:
        status = subprocess.run(command, cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"{unit}: build failed, see {build_log}")
        return False

    binary = os.path.join(folder, "obj", f"tb_{unit}")
    try:
        result = subprocess.run([binary], cwd=folder, capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print(f"{unit}: timeout")
        return False
    sys.stdout.write(result.stdout)
    sys.stdout.write(result.stderr)
    return result.returncode == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units", nargs="*", default=list(SOURCES))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "datapath"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"),
                        help="folder of the unit sources, such as a planted copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="store_true",
                        help="flip one expected bit, so every unit must fail")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for unit in args.units:
        if run_unit(unit, os.path.abspath(args.build), os.path.abspath(args.rtl),
                    args.seed, args.plant):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
