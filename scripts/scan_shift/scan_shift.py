#!/usr/bin/env python3
"""Scan shift simulation of the placed netlists."""

import argparse
import glob
import os
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\\\S+\s|\w+)\s*;", re.M)
STITCH_CHAIN = re.compile(r"^scan_stitch: chain (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops")
STITCH_TOTAL = re.compile(r"^scan_stitch: (\d+) flops in (\d+) chains, (\d+) lockup latches")
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
THRESHOLD_VOLTAGES = ("L", "SL")
STEP_LIMIT = 100000


def read_netlist(path):
    """Map every net to the cell pin that drives it."""
    with open(path) as netlist:
        text = netlist.read()
    drivers = {}
    cells = set()
    count = 0
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        count += 1
        cells.add(cell)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (cell, name, pins)
    return drivers, cells, count


def read_stitch_report(pattern):
    """Chain lengths as the stitch step reported them, by scan port."""
    lengths = {}
    totals = None
    files = []
    for path in sorted(glob.glob(pattern)):
        with open(path) as log:
            for line in log:
                chain = STITCH_CHAIN.match(line)
                if chain:
                    lengths[int(chain.group(2))] = int(chain.group(4))
                    if path not in files:
                        files.append(path)
                total = STITCH_TOTAL.match(line)
                if total:
                    totals = tuple(int(value) for value in total.groups())
    return files, lengths, totals


def trace(drivers, port):
    """Walk back from a scan output to its scan input."""
    net = f"scan_out[{port}]"
    target = f"scan_in[{port}]"
    flops = []
    parity = 0
    lockups = 0
    for _ in range(STEP_LIMIT):
        if net == target:
            return flops, parity, lockups, None
        if net not in drivers:
            return flops, parity, lockups, f"net {net or '(none)'} has no driver"
        cell, name, pins = drivers[net]
        if cell.startswith("SDFH"):
            flops.append(name)
            parity ^= 1
            net = pins.get("SI", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith(("INV", "CKINV")):
            parity ^= 1
            net = pins.get("A", "")
        elif cell.startswith(("DLL", "DHL")):
            lockups += 1
            net = pins.get("D", "")
        else:
            return flops, parity, lockups, f"{cell} {name} on the chain"
    return flops, parity, lockups, "no end found"


def trace_level(level, netlist, stitch_logs, first_port, chains, package):
    """Trace every chain of a level, write the bench's table and return the trace errors."""
    drivers, cells, count = read_netlist(netlist)
    print(f"scan_shift: {level}: {count} instances read from {netlist}")
    errors = []
    if count == 0:
        errors.append("no instances in the netlist")

    files, reported, totals = read_stitch_report(stitch_logs)
    print(f"scan_shift: {level}: stitch report in {' '.join(files) if files else 'no file'}")

    # Trace each chain
    ports, parities, lengths, stitched = [], [], [], []
    seen = {}
    for chain in range(chains):
        port = first_port + chain
        flops, parity, lockups, problem = trace(drivers, port)
        length = len(flops) if problem is None else 0
        print(f"scan_shift: {level}: chain {chain} scan_in[{port}] to scan_out[{port}]: {length} flops, "
              f"{lockups} lockup latches, {'inverting' if parity else 'non-inverting'}, "
              f"stitch report {reported.get(port, 0)}")
        if problem is not None:
            print(f"scan_shift: {level}: scan_out[{port}] is broken after {len(flops)} flops: {problem}")
        for flop in flops:
            if flop in seen:
                errors.append(f"{flop} is on scan_out[{seen[flop]}] and scan_out[{port}]")
            seen[flop] = port
        ports.append(port)
        parities.append(parity)
        lengths.append(length)
        stitched.append(reported.get(port, 0))

    # Hold the totals to the stitch report
    if totals is None:
        errors.append("no summary line in the stitch report")
    elif totals[1] != chains or totals[0] != len(seen):
        errors.append(f"stitch report has {totals[0]} flops in {totals[1]} chains, "
                      f"traced {len(seen)} flops in {chains} chains")

    with open(package, "w") as table:
        table.write("// Traced scan chains\n\npackage scan_shift_table;\n")
        table.write(f"  localparam int CHAINS = {chains};\n")
        for name, kind, values in (("PORT", "int", ports), ("PARITY", "bit", parities),
                                   ("LENGTH", "int", lengths), ("STITCHED", "int", stitched)):
            table.write(f"  localparam {kind} {name} [CHAINS] = '{{{', '.join(str(v) for v in values)}}};\n")
        table.write("endpackage\n")
    return errors, cells


def copy_cell_models(source, target):
    """Give the kit's RVT models an LVT and an SLVT twin, and skip its replacement flops."""
    os.makedirs(target, exist_ok=True)
    models = []
    for path in sorted(glob.glob(os.path.join(source, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        models.append(path)
        with open(path) as model:
            text = model.read()
        for voltage in THRESHOLD_VOLTAGES:
            twin = os.path.join(target, os.path.basename(path).replace(".v", f"_{voltage}.v"))
            with open(twin, "w") as copy:
                copy.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{voltage}", text))
            models.append(twin)
    return models


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            names.update(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    return names


def write_black_box(netlist, path):
    """A module with the ports of a netlist and nothing inside."""
    with open(netlist) as source:
        text = source.read()
    header = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        return None
    name = header.group(1)
    body = text[header.end():text.find("endmodule", header.end())]
    declarations = [match.group(0).strip() for match in PORT_DECLARATION.finditer(body)]
    with open(path, "w") as stub:
        stub.write(f"// Black box of {name}\n\nmodule {name} ({header.group(2).strip()});\n")
        for declaration in declarations:
            stub.write(f"  {declaration}\n")
        stub.write("endmodule\n")
    return name


def run_level(args, level, netlist, stitch_logs, first_port, chains, bench, extra):
    """Trace and shift one level; return its passes, its failures and its log."""
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    log_path = os.path.join(work, "shift.log")
    if not os.path.isfile(netlist):
        print(f"FAIL {level}: no netlist {netlist}")
        return 0, chains

    package = os.path.join(work, "scan_shift_table.sv")
    errors, cells = trace_level(level, netlist, stitch_logs, first_port, chains, package)
    for error in errors:
        print(f"FAIL {level}: {error}")

    # Name the cells that no model covers
    sources = args.models + extra
    missing = sorted(cells - defined_modules(sources))
    if missing:
        print(f"FAIL {level}: no model of {' '.join(missing)}")
        return 0, chains + len(errors)

    files = os.path.join(work, "files.f")
    with open(files, "w") as listing:
        for path in sources + [netlist, package, args.driver, bench]:
            listing.write(path + "\n")

    # Shift every chain
    command = args.simulator.format(files=files, top=os.path.splitext(os.path.basename(bench))[0])
    print(f"scan_shift: {level}: simulating, log {log_path}")
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("scan_shift:", "PASS", "FAIL", "ERROR")):
                print(line, end="", flush=True)
            match = SUMMARY.match(line.strip())
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        status = process.wait()

    if summary is None:
        print(f"FAIL {level}: the simulation ended with status {status} and no result, see {log_path}")
        return 0, chains + len(errors)
    passed, failed = summary
    if status != 0 and failed == 0:
        print(f"FAIL {level}: the simulation ended with status {status}, see {log_path}")
        failed += 1
    return passed, failed + len(errors)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--scripts", required=True, help="folder of the benches")
    parser.add_argument("--chan-netlist", required=True)
    parser.add_argument("--chan-logs", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-logs", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--levels", nargs="+", default=["iwf_chan", "iwf"], choices=["iwf_chan", "iwf"])
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    args.models = copy_cell_models(args.cells, os.path.join(args.work, "cells"))
    args.driver = os.path.join(args.scripts, "scan_shift_driver.sv")
    if not args.models:
        print(f"FAIL cells: no cell models in {args.cells}")
        return 1

    total_passed = 0
    total_failed = 0

    # Shift the partition alone
    if "iwf_chan" in args.levels:
        passed, failed = run_level(args, "iwf_chan", args.chan_netlist, args.chan_logs, 0, 24,
                                   os.path.join(args.scripts, "scan_shift_chan_tb.sv"), [])
        total_passed += passed
        total_failed += failed

    # Shift the top's own chains, with the partition as a black box
    if "iwf" in args.levels:
        black_box = os.path.join(args.work, "iwf_chan_black_box.v")
        if os.path.isfile(args.chan_netlist) and write_black_box(args.chan_netlist, black_box):
            passed, failed = run_level(args, "iwf", args.top_netlist, args.top_logs, 96, 12,
                                       os.path.join(args.scripts, "scan_shift_top_tb.sv"),
                                       [black_box] + args.macro_models)
        else:
            print(f"FAIL iwf: no partition ports from {args.chan_netlist}")
            passed, failed = 0, 12
        total_passed += passed
        total_failed += failed

    print(f"{total_passed} passed, {total_failed} failed")
    return 0 if total_failed == 0 and total_passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
