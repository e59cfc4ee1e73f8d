#!/usr/bin/env python3
"""Four-state reset check of the top RTL."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
BENCH = ["reset_x_pkg.sv", "reset_x_probe.sv", "reset_x_tb.sv"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--design", required=True, help="design description with the RTL files")
    parser.add_argument("--models", required=True, help="folder of the simulation models")
    parser.add_argument("--scripts", required=True, help="folder of the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", help="change to apply to a copy of the RTL")
    parser.add_argument("--source-root", default=".", help="folder that the patch's paths count from")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    with open(args.design) as description:
        rtl = json.load(description)["files"]
    missing = [path for path in rtl if not os.path.isfile(path)]
    if not rtl or missing:
        print(f"FAIL reset_x: RTL files missing: {' '.join(missing) if missing else 'none listed'}")
        print("0 passed, 1 failed")
        return 1

    # Copy the RTL and apply the patch
    if args.patch:
        copy = os.path.join(args.work, "rtl_copy")
        shutil.rmtree(copy, ignore_errors=True)
        inside = [os.path.relpath(path, args.source_root) for path in rtl]
        if any(path.startswith("..") for path in inside):
            print(f"FAIL reset_x: RTL files outside {args.source_root}")
            print("0 passed, 1 failed")
            return 1
        for path, relative in zip(rtl, inside):
            os.makedirs(os.path.join(copy, os.path.dirname(relative)), exist_ok=True)
            shutil.copy(path, os.path.join(copy, relative))
        with open(args.patch) as patch:
            applied = subprocess.run(["patch", "-p1", "--forward", "-d", copy], stdin=patch)
        if applied.returncode != 0:
            print(f"FAIL reset_x: {args.patch} does not apply")
            print("0 passed, 1 failed")
            return 1
        rtl = [os.path.join(copy, relative) for relative in inside]

    models = sorted(glob.glob(os.path.join(args.models, "*.sv")))
    files = os.path.join(args.work, "files.f")
    with open(files, "w") as listing:
        for path in rtl + models + [os.path.join(args.scripts, name) for name in BENCH]:
            listing.write(path + "\n")

    # Simulate and keep the whole log
    log_path = os.path.join(args.work, "reset_x.log")
    print(f"reset_x: {len(rtl)} RTL files, {len(models)} models, log {log_path}")
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(args.simulator.format(files=files, top="reset_x_tb"), shell=True,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("reset_x:", "FAIL", "ERROR")):
                print(line, end="", flush=True)
            match = SUMMARY.match(line.strip())
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        status = process.wait()

    if summary is None:
        print(f"FAIL reset_x: the simulation ended with status {status} and no result, see {log_path}")
        print("0 passed, 1 failed")
        return 1
    passed, failed = summary
    if status != 0 and failed == 0:
        print(f"FAIL reset_x: the simulation ended with status {status}, see {log_path}")
        failed = 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
