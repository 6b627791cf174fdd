#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_reset_x.py  Four-state run from an unknown start through reset
# ---------------------------------------------------------------------------

import argparse
import pathlib
import shlex
import subprocess
import sys

BENCH_TOP = "dmrs_jce_xcheck_tb"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusarg", action="append", default=[], help="e.g. core_reset_ns=30")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("sources", nargs="+", help="RTL and models")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    unreadable = [path for path in [*arguments.sources, arguments.bench]
                  if not pathlib.Path(path).is_file()]
    if unreadable:
        print(f"FAIL: cannot read {', '.join(unreadable)}")
        return 1
    with open(out / "files.f", "w") as stream:
        stream.write("\n".join([*arguments.sources, arguments.bench]) + "\n")

    plusargs = [f"+{plusarg.lstrip('+')}" for plusarg in arguments.plusarg]
    command = shlex.split(arguments.simulator) + ["-f", str(out / "files.f"), "--top", BENCH_TOP,
                                                   *plusargs]
    with open(out / "xcheck.cmd", "w") as stream:
        stream.write(shlex.join(command) + "\n")
    log_path = out / "xcheck.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL, timeout=arguments.timeout)
        returncode = result.returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL: no end within {arguments.timeout} s ({log_path})")
        return 1
    except OSError as error:
        print(f"FAIL: {error}")
        return 1

    lines = log_path.read_text(errors="replace").splitlines()
    check_lines = [line for line in lines if line.startswith("XCHECK")]
    for line in check_lines:
        print(line)
    passed = (returncode == 0 and check_lines and check_lines[-1] == "XCHECK PASS"
              and not any("XCHECK FAIL" in line for line in lines))
    if not passed:
        print(f"FAIL: exit {returncode} ({log_path})")
        return 1
    print("four-state reset: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
