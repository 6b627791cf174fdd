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

# Lane counts each unit is built for; the smoother has no lanes
LANE_COUNTS = {
    "correlator": (2, 4),
    "combiner":   (2, 4),
    "smoother":   (None,),
}


def run_unit(unit, lanes, build, rtl, seed, plant):
    name = unit if lanes is None else f"{unit}_lanes{lanes}"
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    cycles, results = vectors.generate(unit, folder, seed, lanes, plant)
    print(f"{name}: {cycles} cycles, {results} results, seed {seed}", flush=True)

    sources = [os.path.join(rtl, source) for source in SOURCES[unit]]
    bench = os.path.join(HERE, f"tb_{unit}.sv")
    command = ["verilator", "--binary", "-j", THREADS,
               "--top-module", f"tb_{unit}", "--Mdir", os.path.join(folder, "obj"),
               "-o", f"tb_{unit}"] + sources + [bench]
    if lanes is not None:
        command.append(f"-GLANES={lanes}")
    build_log = os.path.join(folder, "build.log")
    with open(build_log, "w") as log:
        status = subprocess.run(command, cwd=folder, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"{name}: build failed, see {build_log}")
        return False

    binary = os.path.join(folder, "obj", f"tb_{unit}")
    try:
        result = subprocess.run([binary], cwd=folder, capture_output=True,
                                text=True, timeout=600)
    except subprocess.TimeoutExpired:
        print(f"{name}: timeout")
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
    parser.add_argument("--lanes", type=int, nargs="*", choices=(2, 4), default=[2, 4],
                        help="lane counts of the correlator and combiner")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--plant", action="store_true",
                        help="flip one expected bit, so every unit must fail")
    args = parser.parse_args()

    passed = 0
    failed = 0
    for unit in args.units:
        for lanes in LANE_COUNTS[unit]:
            if lanes is not None and lanes not in args.lanes:
                continue
            if run_unit(unit, lanes, os.path.abspath(args.build),
                        os.path.abspath(args.rtl), args.seed, args.plant):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
