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
TIMEOUT = 900

VECTOR_SEED = 12

sys.path.insert(0, HERE)

import vectors  # noqa: E402

# ---------------------------------------------------------------------------
# Benches, their sources and seeds
# ---------------------------------------------------------------------------

def design_files():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["files"]


BENCHES = {
    "tile_memory": {
        "rtl":   ["rtl/jce_sram.sv", "rtl/jce_tile_memory.sv"],
        "lanes": [None],
        "seeds": [1, 2],
    },
    "sequencer": {
        "rtl":   ["rtl/jce_sequencer.sv"],
        "lanes": [2, 4],
        "seeds": [1],
    },
    "control_top": {
        "rtl":   None,
        "lanes": [2, 4],
        "seeds": [1, 2],
    },
}

# Planted faults each bench must catch: name, file, text, replacement
PLANTS = {
    "tile_memory": [
        ("read_select", "rtl/jce_sram.sv",
         "assign word = rd_out & {128{select_q}};",
         "assign word = rd_out;"),
    ],
    "sequencer": [
        ("reserve", "rtl/jce_sequencer.sv",
         "{1'b0, groups_in_flight} + 7'd4",
         "{1'b0, groups_in_flight}"),
    ],
    "control_top": [
        ("wrapping_count", "rtl/jce_ingest.sv",
         "(beat_count == 11'h7FF) ? beat_count : beat_count + 11'd1",
         "beat_count + 11'd1"),
        ("room_rule", "rtl/jce_sequencer.sv",
         "assign room = {1'b0, fifo_free} > {1'b0, groups_in_flight} + 7'd4;",
         "assign room = 1'b1;"),
        ("blocked_reset", "rtl/jce_cfg_port.sv",
         "blocked <= 1'b1;",
         "blocked <= 1'b0;"),
        ("cfg_reset_tree", "rtl/jce_reset.sv",
         "assign cfg_reset = !cfg_rst_n_sync;",
         "logic cfg_reset_root;\n"
         "  logic cfg_reset_copy;\n"
         "  always_ff @(posedge cfg_clk) cfg_reset_root <= !cfg_rst_n_sync;\n"
         "  always_ff @(posedge cfg_clk) cfg_reset_copy <= cfg_reset_root;\n"
         "  assign cfg_reset = cfg_reset_copy;"),
        ("request_after_reset", "rtl/jce_registers.sv",
         "state    <= RELEASE;\n      core_ack <= 1'b0;",
         "state    <= IDLE;\n      core_ack <= 1'b0;"),
        ("length_code", "rtl/jce_sequencer.sv",
         "3'(window_last_slot - window_first_slot) + 3'd1;",
         "3'(window_last_slot - window_first_slot);"),
        ("info_room", "rtl/jce_output.sv",
         "fifo_free - 6'(fifo_write) + 6'(read_credit);",
         "fifo_free - 6'(in_valid) + 6'(read_credit);"),
        ("late_gate", "rtl/dmrs_jce.sv",
         "assign wake[R_COMBINER]    = combiner_busy | sequencer_busy;",
         "assign wake[R_COMBINER]    = combiner_busy | word_valid;"),
    ],
}

# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def sources_of(bench, folder, plant):
    rtl = BENCHES[bench]["rtl"] or design_files()
    paths = []
    for name in rtl:
        path = os.path.join(ROOT, name)
        if plant and name == plant[1]:
            _, _, text, replacement = plant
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


def build(bench, lanes, folder, plant):
    os.makedirs(folder, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", THREADS,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--assert",
               "--x-assign", "unique", "--x-initial", "unique",
               "--output-split-cfuncs", "0",
               "--top-module", f"tb_{bench}", "--Mdir", os.path.join(folder, "obj"),
               "-o", "sim", os.path.join(HERE, f"tb_{bench}.sv")]
    if lanes is not None:
        command.append(f"-GLANES={lanes}")
    command += sources_of(bench, folder, plant)
    log_path = os.path.join(folder, "build.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, cwd=ROOT, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"{bench}: build failed, see {log_path}")
        return None
    return os.path.join(folder, "obj", "sim")


def run(bench, binary, seed, vector_folder):
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+seed={seed}",
               f"+vectors={vector_folder}"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, "timeout"
    lines = (result.stdout + result.stderr).splitlines()
    passed = result.returncode == 0 and f"TEST PASS {bench}" in lines
    return passed, "\n".join(line for line in lines if not line.startswith("- "))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "control"))
    parser.add_argument("--lanes", type=int, nargs="*", choices=(2, 4), default=[2, 4])
    parser.add_argument("--plant", action="store_true",
                        help="build each bench with each of its planted faults, which it must catch")
    args = parser.parse_args()

    if shutil.which("verilator") is None:
        print("verilator not found")
        print("0 passed, 1 failed")
        return 1

    folder = os.path.join(args.build, "vectors")
    os.makedirs(folder, exist_ok=True)
    vector_folder = os.path.abspath(folder)
    for line in vectors.generate(vector_folder, VECTOR_SEED):
        print(line)

    passed = 0
    failed = 0
    for bench in args.benches:
        plants = PLANTS[bench] if args.plant else [None]
        for lanes in BENCHES[bench]["lanes"]:
            if lanes is not None and lanes not in args.lanes:
                continue
            for plant in plants:
                name = bench if lanes is None else f"{bench}_lanes{lanes}"
                if plant:
                    name += "_" + plant[0]
                folder = os.path.join(args.build, name)
                binary = build(bench, lanes, folder, plant)
                if binary is None:
                    failed += 1
                    continue
                for seed in BENCHES[bench]["seeds"]:
                    ok, text = run(bench, binary, seed, vector_folder)
                    if plant:
                        first = next((line for line in text.splitlines()
                                      if "FAIL" in line or "Assertion" in line), "no failure line")
                        print(f"{name} seed {seed}: planted fault "
                              f"{'missed' if ok else 'caught'} ({first.strip()})")
                        ok = not ok
                    else:
                        print(text)
                    if ok:
                        passed += 1
                    else:
                        failed += 1
                        print(f"{name} seed {seed}: failed")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
