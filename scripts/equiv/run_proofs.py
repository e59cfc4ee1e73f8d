#!/usr/bin/env python3
"""Equivalence proofs of one make target"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

EXPECTED_CODE = {"equal": 0, "different": 1}


def job_inputs(job_path):
    """Files named under input_paths and hints in a job file."""
    inputs = []
    in_list = False
    with open(job_path) as handle:
        for line in handle:
            if line.startswith(("input_paths:", "hints:")):
                in_list = True
                inputs += re.findall(r"'([^']+)'", line)
                continue
            if in_list and line.startswith((" ", "\t")):
                inputs += re.findall(r"'([^']+)'", line)
                continue
            in_list = False
    return inputs


def run_proof(command, work, name, job, expect, timeout):
    job_path = os.path.join(work, job)
    log_path = os.path.join(work, name + ".log")

    # Check the job and its inputs
    if not os.path.isfile(job_path):
        return False, f"no job file {job_path}"
    inputs = job_inputs(job_path)
    if not inputs:
        return False, f"no input_paths in {job_path}"
    missing = [path for path in inputs if not os.path.exists(os.path.join(work, path))]
    if missing:
        return False, "missing input " + ", ".join(missing)

    # Run the proof in its own folder
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command + [job], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        return False, f"no answer within {timeout} s (log {log_path})"
    except OSError as error:
        return False, f"could not start: {error}"
    seconds = time.time() - start

    # Judge the exit code, and show the verdict line
    verdict = ""
    with open(log_path, errors="replace") as log:
        for line in log:
            if "Verdict" in line:
                verdict = line.strip()
    if verdict:
        print(f"  {verdict}")

    # Show what the answer takes for granted
    report_path = os.path.join(work, "report.json")
    if os.path.isfile(report_path):
        try:
            with open(report_path) as handle:
                report = json.load(handle)
            if report.get("why"):
                print(f"  why: {report['why']}")
            for assumption in report.get("assumes", []):
                print(f"  assumed: {assumption}")
            if report.get("hints") and report["hints"] != "none":
                print(f"  hints: {report['hints'][:300]}")
        except (OSError, ValueError) as error:
            print(f"  no readable report: {error}")
    wanted = EXPECTED_CODE[expect]
    if result.returncode == wanted:
        return True, f"{expect} as expected, exit {result.returncode}, {seconds:.0f} s"
    return False, f"exit {result.returncode} where {wanted} ({expect}) was expected, {seconds:.0f} s (log {log_path})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--command", required=True, help="proof command, given the job file last")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, required=True)
    parser.add_argument("proofs", nargs="+", help="NAME:JOB:equal|different")
    args = parser.parse_args()

    command = shlex.split(args.command)
    work = os.path.realpath(args.work)
    passed = 0
    failed = 0

    # Stop at once when the command is not installed
    if not command or shutil.which(command[0]) is None:
        print(f"equiv: command not found: {args.command}")
        print(f"0 passed, {len(args.proofs)} failed")
        sys.exit(1)

    for proof in args.proofs:
        fields = proof.split(":")
        if len(fields) != 3 or fields[2] not in EXPECTED_CODE:
            print(f"FAIL {proof}: not NAME:JOB:equal|different")
            failed += 1
            continue
        name, job, expect = fields
        print(f"equiv: {name} running in {work}", flush=True)
        ok, message = run_proof(command, work, name, job, expect, args.timeout)
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
