#!/usr/bin/env python3
"""Layout checks of the routed levels that sign-off does not make."""

import argparse
import json
import math
import os
import re
import statistics
import sys

# Targets
INSERTION_MAX_PS = 650.0
SKEW_DOMAIN_MAX_PS = 60.0
SKEW_HIERARCHY_MAX_PS = 120.0
SRAM_LEAD_PS = (25.0, 75.0)
HOLD_BUFFER_MAX_PCT = 7.0
SLVT_MAX_PCT = 32.0
UTILIZATION_PCT = (60.0, 68.0)
CHANNEL_MAX_UM = 12.0
IR_SUM_MAX_PCT = 3.0

# Drivers left without wires once every level is annotated: ties and unloaded nets come to a few
# hundred, while a netlist that its parasitics do not match leaves tens of thousands.
UNANNOTATED_MAX = 1000

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PARTITION = re.compile(r"^(u_chan\d+)/")
MACRO_CHANNEL = re.compile(r"^u_(?:es|ps)_(\d+)_\d+")
TIE_CELL = re.compile(r"^TIE(HI|LO)")


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.lines = []

    def judge(self, name, ok, detail):
        line = f"{'PASS' if ok else 'FAIL'} {name}: {detail}"
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        self.lines.append(line)
        print(line, flush=True)


class Unreadable(Exception):
    pass


class Incomplete:
    """Fails every check judged through it, with the reason why some of its inputs were unreadable."""

    def __init__(self, results, problems):
        self.results = results
        self.problems = problems

    def judge(self, name, ok, detail):
        if self.problems:
            self.results.judge(name, False, "cannot run: " + "; ".join(self.problems) + "; from the rest: " + detail)
        else:
            self.results.judge(name, ok, detail)


def why_missing(path):
    """The last error of the session that should have written path, from its log."""
    log = os.path.splitext(path)[0] + ".log"
    if not os.path.exists(log):
        return f"{path} is missing, and so is {log}"
    with open(log, errors="replace") as handle:
        errors = [line.strip() for line in handle if re.match(r"(Error|\[ERROR)", line)]
    return f"{path} is missing ({errors[-1] if errors else 'its log ' + log + ' names no error'})"


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


# Flat timing session
class Session:
    def __init__(self, path):
        self.path = path
        self.mode = None
        self.corner = None
        self.partitions = []
        self.inputs = []
        self.parasitics = {}
        self.extra_sdc = None
        self.unannotated = None
        self.worst = {}
        self.failing = {}
        self.paths = {"setup": [], "hold": []}
        self.clock_worst = {}
        self.arrivals = {}
        self.sram_clocks = {}
        self.sram_inputs = {}
        self.sram_untimed = {}
        self.macros = None
        self.seconds = None
        self.references = {}
        self.read()

    def read(self):
        if not os.path.exists(self.path):
            raise Unreadable(why_missing(self.path))
        with open(self.path) as handle:
            lines = handle.read().splitlines()
        for number_of_line, line in enumerate(lines, 1):
            where = f"{self.path}:{number_of_line}"
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "session" and len(fields) == 3:
                self.mode, self.corner = fields[1], fields[2]
            elif key == "input" and len(fields) == 4:
                self.inputs.append(" ".join(fields[1:]))
            elif key == "partitions":
                self.partitions = fields[1:]
            elif key == "parasitics" and len(fields) == 3:
                self.parasitics[fields[1]] = fields[2]
            elif key == "port_reference" and len(fields) == 3:
                self.references[fields[1]] = fields[2]
            elif key == "extra_sdc" and len(fields) == 2:
                self.extra_sdc = fields[1]
            elif key == "unannotated_drivers" and len(fields) == 2:
                self.unannotated = fields[1]
            elif key == "worst" and len(fields) == 3:
                self.worst[fields[1]] = number(fields[2], where)
            elif key == "failing" and len(fields) == 3:
                self.failing[fields[1]] = int(number(fields[2], where))
            elif key == "fail" and len(fields) == 6 and fields[1] in self.paths:
                self.paths[fields[1]].append((number(fields[2], where), fields[3], fields[4], fields[5]))
            elif key == "clock_worst" and len(fields) == 4:
                self.clock_worst[(fields[1], fields[2])] = number(fields[3], where)
            elif key == "arrival" and len(fields) == 4:
                self.arrivals.setdefault(fields[1], {})[fields[3]] = number(fields[2], where)
            elif key == "macros" and len(fields) == 2:
                self.macros = int(number(fields[1], where))
            elif key == "sram_clock" and len(fields) == 3:
                self.sram_clocks[fields[2]] = number(fields[1], where)
            elif key == "sram_input" and len(fields) == 3:
                self.sram_inputs[fields[2]] = number(fields[1], where)
            elif key == "sram_untimed" and len(fields) == 3:
                self.sram_untimed[fields[2]] = fields[1]
            elif key == "end" and len(fields) == 2:
                self.seconds = number(fields[1], where)
            else:
                raise Unreadable(f"{where}: unparsed line '{line[:80]}'")
        if self.seconds is None:
            raise Unreadable(f"{self.path} has no end line, so its session stopped early")
        if self.mode is None or not self.arrivals or self.macros is None or self.unannotated is None:
            raise Unreadable(f"{self.path} lacks the session, arrival, macro or annotation lines")
        for check in self.paths:
            if check not in self.worst or len(self.paths[check]) != self.failing.get(check):
                raise Unreadable(f"{self.path} lists {len(self.paths[check])} failing {check} ends, "
                                 f"not the {self.failing.get(check)} that it counts")
            self.paths[check].sort()
        self.unparasitic = [level for level in ["top"] + self.partitions
                            if self.parasitics.get(level, "none") == "none"]
        # SRAM clock pins are timing checks of macros, not registers of the tree
        for clock in self.arrivals:
            for pin in self.sram_clocks:
                self.arrivals[clock].pop(pin, None)

    @property
    def name(self):
        return f"{self.mode} {self.corner}"

    def groups(self, clock):
        """Register clock arrivals of one clock, by level instance."""
        found = {}
        for pin, arrival in self.arrivals.get(clock, {}).items():
            match = PARTITION.match(pin)
            found.setdefault(match.group(1) if match else "top", {})[pin] = arrival
        return found


def spread(values):
    return max(values) - min(values)


def worst_item(pairs):
    return min(pairs, key=lambda pair: pair[0])


# Timing checks over every session given
def check_timing(results, report, paths, complete):
    sessions = []
    problems = []
    for path in paths:
        try:
            sessions.append(Session(path))
        except Unreadable as error:
            problems.append(str(error))
    order = {(mode, corner): index for index, (mode, corner) in
             enumerate((mode, corner) for mode in MODES for corner in CORNERS)}
    sessions.sort(key=lambda session: order.get((session.mode, session.corner), len(order)))
    inputs = {tuple(sorted(session.inputs)) for session in sessions if not session.extra_sdc}
    if len(inputs) > 1:
        problems.append("the sessions read different inputs, which changed during the run")
    if complete:
        timed = {(session.mode, session.corner) for session in sessions}
        absent = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in timed]
        if absent:
            problems.append("no session of " + ", ".join(absent))
    names = ["flat_parasitics", "flat_setup", "flat_hold", "macro_hold", "insertion", "skew_domain",
             "skew_hierarchy", "sram_clock_lead"]
    if not sessions:
        for name in names:
            results.judge(name, False, "cannot run: " + ("; ".join(problems) or "no flat timing session was given"))
        return sessions
    results = Incomplete(results, problems)

    report.append("Flat timing")
    report.append("The SRAMs are timed on their typical views with a 10% derate at every corner, so the macro")
    report.append("figures are estimates.")
    for line in sorted({line for session in sessions for line in session.inputs}):
        report.append(f"input {line}")
    report.append(f"{'mode':6} {'corner':6} {'setup_ps':>9} {'failing':>8} {'hold_ps':>9} {'failing':>8} "
                  f"{'macro_hold_ps':>13} {'insertion_ps':>12} {'seconds':>7}")
    for session in sessions:
        macro_worst = min(session.sram_inputs.values()) if session.sram_inputs else float("nan")
        insertion = insertion_of(session)[0]
        report.append(f"{session.mode:6} {session.corner:6} {session.worst['setup']:9.1f} "
                      f"{session.failing['setup']:8d} {session.worst['hold']:9.1f} "
                      f"{session.failing['hold']:8d} {macro_worst:13.1f} {insertion:12.1f} "
                      f"{session.seconds:7.0f}")
    report.append("")
    report.append("Failing ends by launching and capturing clock")
    for session in sessions:
        if session.extra_sdc:
            report.append(f"{session.name} read the added constraints {session.extra_sdc}")
        for check in ("setup", "hold"):
            pairs = {}
            for slack, launch, capture, endpoint in session.paths[check]:
                pairs.setdefault((launch, capture), []).append((slack, endpoint))
            for (launch, capture), ends in sorted(pairs.items(), key=lambda item: item[1][0]):
                report.append(f"{session.name} {check:5} {launch:>9} to {capture:9} {len(ends):6d} ends, "
                              f"worst {ends[0][0]:.1f} ps at {ends[0][1]}")
    report.append("")

    # Every level read with its extracted wires
    failing = [f"{session.name}: no parasitics for {', '.join(session.unparasitic)}"
               for session in sessions if session.unparasitic or len(session.partitions) != 4]
    failing += [f"{session.name}: {session.unannotated} drivers without parasitics, limit {UNANNOTATED_MAX}"
                for session in sessions if not session.unannotated.isdigit()
                or int(session.unannotated) > UNANNOTATED_MAX]
    results.judge("flat_parasitics", not failing, "; ".join(failing) if failing else
                  f"top and {len(sessions[0].partitions)} partitions annotated in {len(sessions)} sessions, "
                  f"{sessions[0].unannotated} drivers left without parasitics")

    # Setup at the slow corner, hold at every corner
    slow = [session for session in sessions if session.corner == "SS"]
    if not slow:
        results.judge("flat_setup", False, "cannot run: no session at SS")
    else:
        failing = [f"{session.name} {session.worst['setup']:.1f} ps ({session.failing['setup']} ends, "
                   f"worst at {session.paths['setup'][0][3]}, {session.paths['setup'][0][1]} to "
                   f"{session.paths['setup'][0][2]})" for session in slow if session.worst["setup"] < 0]
        results.judge("flat_setup", not failing, "; ".join(failing) if failing else
                      ", ".join(f"{session.name} {session.worst['setup']:.1f} ps" for session in slow))
    failing = [f"{session.name} {session.worst['hold']:.1f} ps ({session.failing['hold']} ends, "
               f"worst at {session.paths['hold'][0][3]}, {session.paths['hold'][0][1]} to "
               f"{session.paths['hold'][0][2]})" for session in sessions if session.worst["hold"] < 0]
    results.judge("flat_hold", not failing, "; ".join(failing) if failing else
                  ", ".join(f"{session.name} {session.worst['hold']:.1f} ps" for session in sessions))

    check_macro_hold(results, sessions)
    check_clocks(results, report, sessions)
    return sessions


def check_macro_hold(results, sessions):
    details = []
    ok = True
    for session in sessions:
        if not session.sram_inputs or session.macros != 24:
            ok = False
            details.append(f"{session.name}: {session.macros} macros, {len(session.sram_inputs)} timed inputs")
            continue
        failing = {pin: slack for pin, slack in session.sram_inputs.items() if slack < 0}
        not_tied = {pin: source for pin, source in session.sram_untimed.items() if not TIE_CELL.match(source)}
        slack, pin = worst_item([(slack, pin) for pin, slack in session.sram_inputs.items()])
        text = (f"{session.name} {len(session.sram_inputs)} inputs, worst {slack:.1f} ps at {pin}, "
                f"{len(failing)} failing, {len(session.sram_untimed)} untimed")
        if failing or not_tied:
            ok = False
            if not_tied:
                first = sorted(not_tied)[0]
                text += f", {len(not_tied)} untimed without a tie cell (first {first} from {not_tied[first]})"
        details.append(text)
    results.judge("macro_hold", ok, "; ".join(details))


def insertion_of(session):
    """Latest core clock arrival at any partition register, with its pin."""
    late = [(arrival, pin) for pin, arrival in session.arrivals.get("core_clk", {}).items()
            if PARTITION.match(pin)]
    return max(late) if late else (float("nan"), "none")


def check_clocks(results, report, sessions):
    insertion_failing = []
    insertion_worst = None
    domain_failing = []
    domain_worst = None
    hierarchy_failing = []
    hierarchy_worst = None
    report.append("Clock arrival at the registers (late, ps)")
    report.append("The spread is the latest less the earliest arrival, and bounds the skew between any two registers.")
    report.append(f"{'mode':6} {'corner':6} {'clock':10} {'level':8} {'registers':>9} {'min':>8} {'max':>8} {'spread':>7}")
    for session in sessions:
        insertion, pin = insertion_of(session)
        if math.isnan(insertion):
            insertion_failing.append(f"{session.name}: no partition register on core_clk")
        elif insertion > INSERTION_MAX_PS:
            insertion_failing.append(f"{session.name} {insertion:.1f} ps at {pin}")
        if not math.isnan(insertion) and (insertion_worst is None or insertion > insertion_worst[0]):
            insertion_worst = (insertion, session.name)
        for clock in sorted(session.arrivals):
            groups = session.groups(clock)
            for level in sorted(groups):
                values = list(groups[level].values())
                report.append(f"{session.mode:6} {session.corner:6} {clock:10} {level:8} {len(values):9d} "
                              f"{min(values):8.1f} {max(values):8.1f} {spread(values):7.1f}")
                if domain_worst is None or spread(values) > domain_worst[0]:
                    domain_worst = (spread(values), f"{session.name} {clock} {level}")
                if spread(values) > SKEW_DOMAIN_MAX_PS:
                    domain_failing.append(f"{session.name} {clock} in {level} {spread(values):.1f} ps")
            if len(groups) > 1:
                values = list(session.arrivals[clock].values())
                report.append(f"{session.mode:6} {session.corner:6} {clock:10} {'all':8} {len(values):9d} "
                              f"{min(values):8.1f} {max(values):8.1f} {spread(values):7.1f}")
                if hierarchy_worst is None or spread(values) > hierarchy_worst[0]:
                    hierarchy_worst = (spread(values), f"{session.name} {clock}")
                if spread(values) > SKEW_HIERARCHY_MAX_PS:
                    hierarchy_failing.append(f"{session.name} {clock} {spread(values):.1f} ps")
    report.append("")

    limit = f"limit {INSERTION_MAX_PS:.0f} ps"
    results.judge("insertion", not insertion_failing,
                  "; ".join(insertion_failing[:6]) + f"; {limit}" if insertion_failing else
                  f"worst {insertion_worst[0]:.1f} ps ({insertion_worst[1]}), {limit}")
    limit = f"limit {SKEW_DOMAIN_MAX_PS:.0f} ps"
    results.judge("skew_domain", not domain_failing and domain_worst is not None,
                  f"{len(domain_failing)} spreads over the limit: " + "; ".join(domain_failing[:6]) + f"; {limit}"
                  if domain_failing else f"worst {domain_worst[0]:.1f} ps ({domain_worst[1]}), {limit}")
    limit = f"limit {SKEW_HIERARCHY_MAX_PS:.0f} ps"
    results.judge("skew_hierarchy", not hierarchy_failing and hierarchy_worst is not None,
                  "; ".join(hierarchy_failing[:6]) + f"; {limit}" if hierarchy_failing else
                  f"worst {hierarchy_worst[0]:.1f} ps ({hierarchy_worst[1]}), {limit}"
                  if hierarchy_worst else "no clock reaches registers at more than one level")

    # SRAM clock pins against the mean arrival of their own partition's core clock registers
    slow = [session for session in sessions if session.corner == "SS"]
    if not slow:
        results.judge("sram_clock_lead", False, "cannot run: no session at SS")
        return
    low, high = SRAM_LEAD_PS
    failing = []
    leads = []
    report.append("SRAM clock pins ahead of their partition's core clock registers at SS (ps)")
    report.append(f"{'mode':6} {'pin':28} {'arrival':>8} {'partition_mean':>14} {'lead':>7}")
    for session in slow:
        groups = session.groups("core_clk")
        for pin in sorted(session.sram_clocks):
            match = MACRO_CHANNEL.match(pin)
            partition = f"u_chan{match.group(1)}" if match else None
            if partition not in groups:
                failing.append(f"{session.name} {pin}: no partition registers to compare with")
                continue
            mean = statistics.fmean(groups[partition].values())
            lead = mean - session.sram_clocks[pin]
            leads.append(lead)
            report.append(f"{session.mode:6} {pin:28} {session.sram_clocks[pin]:8.1f} {mean:14.1f} {lead:7.1f}")
            if not low <= lead <= high:
                failing.append(f"{session.name} {pin} {lead:.1f} ps")
    report.append("")
    window = f"window {low:.0f} to {high:.0f} ps"
    if not leads and not failing:
        failing.append("no SRAM clock pin was found")
    results.judge("sram_clock_lead", not failing,
                  f"{len(failing)} pins outside the {window}: " + "; ".join(failing[:6]) if failing else
                  f"{len(leads)} pins lead by {min(leads):.1f} to {max(leads):.1f} ps, {window}")


# Cell census of one level
def read_census(path):
    if not os.path.exists(path):
        raise Unreadable(why_missing(path))
    census = {"blocks": [], "vt": {}, "layout_cells": None, "input": ""}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number_of_line, line in enumerate(lines, 1):
        where = f"{path}:{number_of_line}"
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "design" and len(fields) == 3:
            census["design"], census["def"] = fields[1], fields[2]
        elif key == "input" and len(fields) == 4:
            census["input"] = " ".join(fields[1:])
        elif key == "die" and len(fields) == 5:
            census["die"] = [number(value, where) for value in fields[1:]]
        elif key == "row_area" and len(fields) == 2:
            census["row_area"] = number(fields[1], where)
        elif key == "block" and len(fields) == 8:
            census["blocks"].append({"name": fields[1], "master": fields[2], "orient": fields[3],
                                     "box": [number(value, where) for value in fields[4:]]})
        elif key == "cells" and len(fields) == 3:
            census["cells"] = (int(number(fields[1], where)), number(fields[2], where))
        elif key == "hold_buffers" and len(fields) == 3:
            census["hold"] = (int(number(fields[1], where)), number(fields[2], where))
        elif key == "tree_and_hold" and len(fields) == 3:
            census["layout_cells"] = (int(number(fields[1], where)), number(fields[2], where))
        elif key == "vt" and len(fields) == 3:
            census["vt"][fields[1]] = int(number(fields[2], where))
        elif key == "end" and len(fields) == 1:
            census["complete"] = True
        else:
            raise Unreadable(f"{where}: unparsed line '{line[:80]}'")
    for key in ("complete", "design", "die", "row_area", "cells", "hold"):
        if key not in census:
            raise Unreadable(f"{path} lacks its {key} line")
    if census["cells"][0] == 0:
        raise Unreadable(f"{path} counts no standard cell")
    return census


def check_census(results, report, levels, sessions):
    censuses = {}
    for level, path in levels:
        try:
            censuses[level] = read_census(path)
        except Unreadable as error:
            censuses[level] = str(error)

    for level, _ in levels:
        if not isinstance(censuses[level], str):
            report.append(f"{level} census input {censuses[level]['input']}")
    report.append("")

    # Hold buffers of each level, with the hold slack of each mode and corner
    report.append("Hold buffers by level and corner")
    report.append("The flow repairs hold in one session with the slow and fast corners loaded, so a buffer")
    report.append("belongs to no single corner. The slack of each corner is that of the flat timing.")
    for level, _ in levels:
        census = censuses[level]
        name = f"hold_buffers {level}"
        if isinstance(census, str):
            results.judge(name, False, "cannot run: " + census)
            continue
        count, area = census["hold"]
        share = 100.0 * area / census["cells"][1]
        report.append(f"{level}: {count} hold buffers, {area:.1f} um2 of {census['cells'][1]:.1f} um2 "
                      f"of standard cells ({share:.2f}%)")
        where = "at the top" if level == "iwf" else "in the four partitions"
        for session in sessions:
            found = [slack for slack, _, _, endpoint in session.paths["hold"]
                     if bool(PARTITION.match(endpoint)) == (level != "iwf")]
            worst = f", worst {min(found):.1f} ps" if found else ""
            report.append(f"  {session.name}: {len(found)} failing hold ends {where}{worst} "
                          f"(flat hold {session.worst['hold']:.1f} ps over the design)")
        results.judge(name, share < HOLD_BUFFER_MAX_PCT,
                      f"{count} buffers, {area:.1f} of {census['cells'][1]:.1f} um2 ({share:.2f}%), "
                      f"limit under {HOLD_BUFFER_MAX_PCT:.0f}%")
    report.append("")

    # Threshold voltage mix of each level
    report.append("Standard cells by threshold voltage")
    for level, _ in levels:
        census = censuses[level]
        name = f"slvt_share {level}"
        if isinstance(census, str):
            results.judge(name, False, "cannot run: " + census)
            continue
        total = census["cells"][0]
        if "unknown" in census["vt"]:
            results.judge(name, False, f"cannot run: {census['vt']['unknown']} cells of no known threshold voltage")
            continue
        slvt = census["vt"].get("SL", 0)
        share = 100.0 * slvt / total
        report.append(f"{level}: " + ", ".join(f"{vt} {count}" for vt, count in sorted(census["vt"].items()))
                      + f" of {total}")
        results.judge(name, share <= SLVT_MAX_PCT,
                      f"{slvt} of {total} cells ({share:.2f}%), limit {SLVT_MAX_PCT:.0f}%")
    report.append("")
    return censuses


def check_utilization(results, report, census):
    name = "utilization iwf_chan"
    if isinstance(census, str):
        results.judge(name, False, "cannot run: " + census)
        return
    if census["layout_cells"] is None or census["row_area"] <= 0:
        results.judge(name, False, "cannot run: the census lacks the tree and hold cells or the rows")
        return
    cells = census["cells"][1]
    design = cells - census["layout_cells"][1]
    utilization = 100.0 * design / census["row_area"]
    total = 100.0 * cells / census["row_area"]
    low, high = UTILIZATION_PCT
    report.append("Partition utilization")
    report.append(f"rows {census['row_area']:.1f} um2, standard cells {cells:.1f} um2 ({total:.1f}%), "
                  f"less the tree and hold buffers {design:.1f} um2 ({utilization:.1f}%)")
    report.append("")
    results.judge(name, low <= utilization <= high,
                  f"{utilization:.1f}% of {census['row_area']:.1f} um2 of rows without the tree and hold "
                  f"buffers ({total:.1f}% with them), window {low:.0f} to {high:.0f}%")


def check_channels(results, report, census):
    name = "channel_width"
    if isinstance(census, str):
        results.judge(name, False, "cannot run: " + census)
        return
    partitions = sorted((block for block in census["blocks"] if block["master"] == "iwf_chan"),
                        key=lambda block: block["box"][0])
    if len(partitions) != 4:
        results.judge(name, False, f"cannot run: {len(partitions)} partitions in {census['def']}, not 4")
        return
    widths = []
    report.append("Plain channels between partitions")
    for west, east in zip(partitions, partitions[1:]):
        width = east["box"][0] - west["box"][2]
        widths.append((width, f"{west['name']} to {east['name']}"))
        report.append(f"{west['name']} to {east['name']}: {width:.3f} um")
    report.append("")
    failing = [f"{between} {width:.3f} um" for width, between in widths if width > CHANNEL_MAX_UM or width < 0]
    results.judge(name, not failing,
                  ("; ".join(failing) if failing else ", ".join(f"{width:.3f}" for width, _ in widths) + " um")
                  + f", limit {CHANNEL_MAX_UM:.0f} um")


# Static drop of both levels from sign-off's reports
def ir_figure(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    check = data.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path} has no ir check (not run: {'ir' in data.get('not_run', [])})")
    # The run's figures hold plain numbers, and each check's figures hold them under "value"
    value = data.get("figures", {}).get("ir_drop_pct")
    if value is None:
        value = check.get("figures", {}).get("ir_drop_pct", {})
        value = value.get("value") if isinstance(value, dict) else value
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path} gives no ir_drop_pct figure (ir check {check.get('status')})")
    return float(value), check.get("status")


def check_ir(results, report, chan_path, top_path):
    name = "ir_sum"
    figures = {}
    problems = []
    for level, path in (("iwf_chan", chan_path), ("iwf", top_path)):
        try:
            figures[level] = ir_figure(path)
        except Unreadable as error:
            problems.append(str(error))
    if problems:
        results.judge(name, False, "cannot run: " + "; ".join(problems))
        return
    total = sum(value for value, _ in figures.values())
    report.append("Static drop")
    for level, (value, status) in figures.items():
        report.append(f"{level}: {value:.3f}% (sign-off's ir check {status})")
    report.append(f"sum: {total:.3f}%")
    report.append("")
    results.judge(name, total <= IR_SUM_MAX_PCT,
                  f"partition {figures['iwf_chan'][0]:.3f}% + top {figures['iwf'][0]:.3f}% = {total:.3f}%, "
                  f"limit {IR_SUM_MAX_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", nargs="*", default=None, help="flat timing sessions")
    parser.add_argument("--every-corner", action="store_true", help="require both modes at SS, TT and FF")
    parser.add_argument("--chan-census")
    parser.add_argument("--top-census")
    parser.add_argument("--ir-chan")
    parser.add_argument("--ir-top")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    results = Results()
    report = []
    sessions = []
    if arguments.timing is not None:
        print("layout_checks: flat timing", flush=True)
        sessions = check_timing(results, report, arguments.timing, arguments.every_corner)
        sessions = [session for session in sessions if session.worst]
    levels = [(level, path) for level, path in (("iwf_chan", arguments.chan_census),
                                                 ("iwf", arguments.top_census)) if path]
    if levels:
        print("layout_checks: cell census", flush=True)
        censuses = check_census(results, report, levels, sessions)
        if "iwf_chan" in censuses:
            check_utilization(results, report, censuses["iwf_chan"])
        if "iwf" in censuses:
            check_channels(results, report, censuses["iwf"])
    if arguments.ir_chan or arguments.ir_top:
        print("layout_checks: static drop", flush=True)
        check_ir(results, report, arguments.ir_chan or "none", arguments.ir_top or "none")

    summary = f"{results.passed} passed, {results.failed} failed"
    if results.passed + results.failed == 0:
        summary = "0 passed, 1 failed: no check was given its inputs"
        results.failed = 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(results.lines + ["", summary, ""] + report))
    print(summary)
    print(f"layout_checks: figures in {arguments.report}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
