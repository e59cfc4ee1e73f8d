#!/usr/bin/env python3
"""Verdicts of the hand-off read-back"""

import argparse
import hashlib
import os
import re
import sys

CLOSING = re.compile(r"^(check_\w+) (.+): (\d+) passed, (\d+) failed$")
VERDICT = re.compile(r"^(PASS|FAIL) (\S+): (.*)$")
GROUP = re.compile(r"^(routed|shared_path|model) (\S+) (in|out) (\S+) (\S+) (\S+) (\S+) (\d+)$")
GROUPS_CLOSING = re.compile(r"^port_slacks: (routed|shared_path|model) (\d+) groups$")


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines(), None
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"


# Take the verdicts of one session's log, which must end with its count
def judge_log(path, verdicts):
    lines, problem = read_lines(path)
    if lines is None:
        verdicts.add(False, path, f"cannot run: {problem}")
        return
    closing = [CLOSING.match(line) for line in lines if CLOSING.match(line)]
    if not closing:
        verdicts.add(False, path, "cannot run: the session did not finish")
        return
    label = closing[-1].group(2)
    counts = {"PASS": 0, "FAIL": 0}
    for line in lines:
        match = VERDICT.match(line)
        if match:
            counts[match.group(1)] += 1
            verdicts.add(match.group(1) == "PASS", f"{match.group(2)} {label}", match.group(3))
    stated = (int(closing[-1].group(3)), int(closing[-1].group(4)))
    if stated != (counts["PASS"], counts["FAIL"]) or not sum(stated):
        verdicts.add(False, path, f"cannot run: the log states {stated[0]} passed and {stated[1]} failed, "
                     f"its lines {counts['PASS']} and {counts['FAIL']}")


# Read the group figures of one session: {(label, group): (direction, setup, hold, where, where, ports)}
def read_groups(path, labels):
    lines, problem = read_lines(path)
    if lines is None:
        return None, problem
    figures = {}
    closed = set()
    for line in lines:
        match = GROUP.match(line)
        if match:
            label, group, direction, setup, hold, setup_at, hold_at, count = match.groups()
            figures[(label, group)] = (direction, setup, hold, setup_at, hold_at, count)
            continue
        match = GROUPS_CLOSING.match(line)
        if match:
            closed.add(match.group(1))
            continue
        return None, f"unparsed line in {path}: {line}"
    missing = [label for label in labels if label not in closed]
    if missing:
        return None, f"{path} lacks the {' and '.join(missing)} figures"
    return figures, None


# Check every file of the manifest against its size and digest
def judge_manifest(path, verdicts):
    lines, problem = read_lines(path)
    if lines is None:
        verdicts.add(False, "manifest", f"cannot run: {problem}")
        return
    root = os.path.dirname(path)
    heading = [index for index, line in enumerate(lines) if line.split()[:4] == ["file", "bytes", "sha256", "run"]]
    if not heading:
        verdicts.add(False, "manifest", f"cannot run: {path} has no table of files")
        return
    wrong = []
    rows = lines[heading[0] + 1:]
    for line in rows:
        fields = line.split()
        if len(fields) != 4 or not fields[1].isdigit() or len(fields[2]) != 64:
            verdicts.add(False, "manifest", f"cannot run: unparsed line in {path}: {line}")
            return
        name, size, sha, run = fields
        target = os.path.join(root, name)
        if not os.path.isfile(target):
            wrong.append(f"{name} missing")
        elif os.path.getsize(target) != int(size) or digest(target) != sha:
            wrong.append(f"{name} changed")
    verdicts.add(not wrong and bool(rows), "manifest",
                 f"{len(rows) - len(wrong)} of {len(rows)} files match their size and sha256"
                 + (f": {', '.join(wrong)}" if wrong else ""))


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def number(text):
    return None if text == "none" else float(text)


def compare(arguments, verdicts, table):
    rows = []
    for level, mode, corner, routed_path, model_path in arguments.ports:
        name = f"compare {level} {mode} {corner}"
        routed, problem = read_groups(routed_path, ["routed", "shared_path"])
        model, other = read_groups(model_path, ["model"])
        if routed is None or model is None:
            verdicts.add(False, name, f"cannot run: {problem or other}")
            continue
        groups = [group for label, group in routed if label == "routed"]
        if not groups:
            verdicts.add(False, name, f"cannot run: {routed_path} has no groups")
            continue
        worst = (0.0, None)
        outside = []
        short = []
        for group in groups:
            if ("model", group) not in model or ("shared_path", group) not in routed:
                outside.append(f"{group} missing")
                continue
            direction = routed[("routed", group)][0]
            for index, check in ((1, "setup"), (2, "hold")):
                with_credit = number(routed[("routed", group)][index])
                without = number(routed[("shared_path", group)][index])
                through = number(model[("model", group)][index])
                judged = group not in arguments.unjudged and f"{mode}:{group}" not in arguments.unjudged
                if through is not None and through < 0:
                    short.append(f"{group} {check} {through:+.1f} ps")
                if with_credit is None and through is None:
                    verdict = "no path"
                    figures = (None, None, None)
                elif with_credit is None or through is None or without is None:
                    verdict = "FAIL" if judged else "not judged"
                    figures = (None, None, None)
                    if judged:
                        outside.append(f"{group} {check} timed on one side only")
                else:
                    difference = through - with_credit
                    credit = with_credit - without
                    residual = through - without
                    figures = (difference, credit, residual)
                    if not judged:
                        verdict = "not judged"
                    elif abs(residual) > arguments.tolerance:
                        verdict = "FAIL"
                        outside.append(f"{group} {check} {residual:+.1f} ps")
                    else:
                        verdict = "ok"
                        if abs(residual) >= abs(worst[0]):
                            worst = (residual, f"{group} {check}")
                rows.append((level, mode, corner, group, direction, check,
                             model[("model", group)][index], routed[("routed", group)][index],
                             *figures, verdict))
        # Name every group that misses through the model, whatever the verdict
        missing = f"; short through the model: {', '.join(short)}" if short else ""
        if outside:
            verdicts.add(False, name, f"beyond {arguments.tolerance:.1f} ps: {', '.join(outside)}{missing}")
        else:
            at = f" at {worst[1]}" if worst[1] else ""
            verdicts.add(True, name, f"every judged group within {arguments.tolerance:.1f} ps, "
                         f"largest {worst[0]:+.1f} ps{at}{missing}")
    write_table(table, rows, arguments)


def write_table(path, rows, arguments):
    def show(value):
        return "-" if value is None else f"{value:+.1f}"

    heading = ("level", "mode", "corner", "group", "dir", "check", "model", "routed", "difference",
               "credit", "residual", "verdict")
    lines = [heading]
    for row in rows:
        lines.append(tuple(row[:8]) + tuple(show(value) for value in row[8:11]) + (row[11],))
    widths = [max(len(str(line[column])) for line in lines) for column in range(len(heading))]
    with open(path, "w") as handle:
        handle.write("Port timing through the Liberty models against the routed levels (ps)\n\n")
        handle.write("model: worst slack of the group through the level's Liberty model of the mode\n")
        handle.write("routed: the same in the routed level with extracted wires, in the same mode\n")
        handle.write("difference: model - routed\n")
        handle.write("credit: the routed level's credit for the clock path that launch and capture share\n")
        handle.write(f"residual: model - (routed - credit), judged against {arguments.tolerance:.1f} ps\n")
        if arguments.unjudged:
            handle.write(f"not judged: {', '.join(arguments.unjudged)}\n")
        handle.write("\n")
        for line in lines:
            handle.write("  ".join(str(value).rjust(width) if column >= 6 and column < 11 else
                                   str(value).ljust(width)
                                   for column, (value, width) in enumerate(zip(line, widths))).rstrip())
            handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", help="manifest of the views")
    parser.add_argument("--logs", nargs="*", default=[], help="logs of the read-back sessions")
    parser.add_argument("--ports", nargs=5, action="append", default=[],
                        metavar=("LEVEL", "MODE", "CORNER", "ROUTED", "MODEL"),
                        help="group figures of one mode at one corner")
    parser.add_argument("--unjudged", nargs="*", default=[],
                        help="groups shown but not judged, as GROUP in every mode or MODE:GROUP in one")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest residual in ps")
    parser.add_argument("--table", help="where the comparison table goes")
    arguments = parser.parse_args()

    if arguments.ports and not arguments.table:
        parser.error("--ports needs --table")

    verdicts = Verdicts()
    if arguments.manifest:
        judge_manifest(arguments.manifest, verdicts)
    for path in arguments.logs:
        judge_log(path, verdicts)
    if arguments.ports:
        compare(arguments, verdicts, arguments.table)
    print(f"{verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
