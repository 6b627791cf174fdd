#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_units.py  Build and run the control unit testbenches
# ---------------------------------------------------------------------------

import argparse
import json
import os
import shutil
import subprocess
import sys

HERE    = os.path.dirname(os.path.abspath(__file__))
ROOT    = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
MODELS  = os.path.join(ROOT, "tests", "models")
THREADS = "2"
TIMEOUT = 600

# ---------------------------------------------------------------------------
# Benches, their sources and seeds
# ---------------------------------------------------------------------------

def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


BENCHES = {
    "tile_memory": {
        "rtl":   ["rtl/jce_sram.sv", "rtl/jce_tile_memory.sv"],
        "seeds": [1, 2],
    },
    "sequencer": {
        "rtl":   ["rtl/jce_sequencer.sv"],
        "seeds": [1],
    },
    "control_top": {
        "rtl":   None,
        "seeds": [1, 2, 3, 4],
    },
}

# One planted fault per bench: file, text, replacement
PLANTS = {
    "tile_memory": ("rtl/jce_sram.sv",
                    "assign word = rd_out & {128{select_q}};",
                    "assign word = rd_out;"),
    "sequencer":   ("rtl/jce_sequencer.sv",
                    "{1'b0, groups_in_flight} + 7'd4",
                    "{1'b0, groups_in_flight}"),
    "control_top": ("rtl/jce_ingest.sv",
                    "* {9'd0, closing_slot_max} + 11'd384",
                    "* {9'd0, closing_slot_max} + 11'd383"),
}

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def sources_of(bench, folder, plant):
    rtl = BENCHES[bench]["rtl"] or design_files()
    paths = []
    for name in rtl:
        path = os.path.join(ROOT, name)
        if plant and name == PLANTS[bench][0]:
            _, text, replacement = PLANTS[bench]
            with open(path) as handle:
                content = handle.read()
            if text not in content:
                raise RuntimeError(f"{bench}: planted text not found in {name}")
            path = os.path.join(folder, os.path.basename(name))
            with open(path, "w") as handle:
                handle.write(content.replace(text, replacement))
        paths.append(path)
    models = sorted(os.path.join(MODELS, name) for name in os.listdir(MODELS))
    return paths + models


def build(bench, folder, plant):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", THREADS,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert",
               "--x-assign", "unique", "--x-initial", "unique",
               "--output-split-cfuncs", "0",
               "--top-module", f"tb_{bench}", "--Mdir", os.path.join(folder, "obj"),
               "-o", "sim", os.path.join(HERE, f"tb_{bench}.sv")]
    command += sources_of(bench, folder, plant)
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"{bench}: build failed, see {log_path}")
        return None
    return os.path.join(folder, "obj", "sim")


def run(bench, binary, seed):
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "timeout"
    lines = result.stdout.splitlines()
    passed = result.returncode == 0 and f"TEST PASS {bench}" in lines
    return passed, "\n".join(line for line in lines if not line.startswith("- "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "control"))
    parser.add_argument("--plant", action="store_true",
                        help="build each bench with its planted fault, which it must catch")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("verilator not found")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for bench in args.benches:
        folder = os.path.join(args.build, bench + ("_planted" if args.plant else ""))
        binary = build(bench, folder, args.plant)
        if binary is None:
            failed += 1
            continue
        for seed in BENCHES[bench]["seeds"]:
            ok, text = run(bench, binary, seed)
            if args.plant:
                print(f"{bench} seed {seed}: planted fault "
                      f"{'missed' if ok else 'caught'}")
                ok = not ok
            else:
                print(text)
            if ok:
                passed += 1
            else:
                failed += 1
                print(f"{bench} seed {seed}: failed")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
