#!/usr/bin/env python3
"""Hold-buffer record of the routed levels, from the router sessions and sign-off's reports."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "layout_checks"))
from layout_checks import HOLD_BUFFER_MAX_PCT as TARGET_PCT  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
REPAIRS = ("SS", "TT", "FF", "SS_FF")
RESET_UNIT = re.compile(r"^u_\w*reset")
BIT = re.compile(r"\[\d+\]$")


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no number")


def read_lines(path):
    if not os.path.exists(path):
        log = os.path.splitext(path)[0] + ".log"
        reason = "no log either"
        if os.path.exists(log):
            with open(log, errors="replace") as handle:
                errors = [line.strip() for line in handle if re.match(r"(Error|\[ERROR)", line)]
            reason = errors[-1] if errors else f"{log} names no error"
        raise Unreadable(f"{path} is missing ({reason})")
    with open(path) as handle:
        return handle.read().splitlines()


# Session reports
def read_session(path, step, level):
    """One report of hold_record.tcl: its census lines, and the walk or the repair."""
    session = {"inputs": [], "buffers": [], "sinks": {}, "path": path}
    for index, line in enumerate(read_lines(path), 1):
        where = f"{path}:{index}"
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "level" and len(fields) == 2:
            session["level"] = fields[1]
        elif key == "step" and len(fields) >= 2:
            session["step"] = fields[1]
            session["corners"] = fields[2:]
        elif key == "input" and len(fields) == 4:
            session["inputs"].append(fields[1:])
        elif key in ("census", "repaired", "added") and len(fields) == 5:
            session[key] = {"cells": int(number(fields[1], where)), "cell_area": number(fields[2], where),
                            "hold": int(number(fields[3], where)), "hold_area": number(fields[4], where)}
        elif key in ("before", "after") and len(fields) == 4:
            session[key] = {"hold": number(fields[1], where), "setup": number(fields[2], where),
                            "ends": int(number(fields[3], where))}
        elif key == "margins" and len(fields) == 3:
            session["margins"] = (number(fields[1], where), number(fields[2], where))
        elif key == "worst_hold" and len(fields) == 2:
            session["worst_hold"] = number(fields[1], where)
        elif key == "buffer" and len(fields) >= 4:
            session["buffers"].append((fields[1], fields[2], number(fields[3], where), fields[4:]))
        elif key == "sink" and len(fields) == 4 and fields[3] in ("unknown", "untimed"):
            session["sinks"][fields[1]] = {"master": fields[2], "way": fields[3]}
        elif key == "sink" and len(fields) == 9:
            session["sinks"][fields[1]] = {"master": fields[2], "way": fields[3], "slack": number(fields[4], where),
                                           "launch": fields[5], "capture": fields[6], "endpoint": fields[7],
                                           "endpoint_master": fields[8]}
        elif key == "end" and len(fields) == 2:
            session["seconds"] = number(fields[1], where)
        else:
            raise Unreadable(f"{where}: unparsed line '{line[:80]}'")
    if "seconds" not in session:
        raise Unreadable(f"{path} has no end line, so its session stopped early")
    if session.get("step") != step or session.get("level") != level or "census" not in session:
        raise Unreadable(f"{path} is no complete {step} report of {level}")
    if step != "count" and not any(path.endswith(".sdc") for _, _, path in session["inputs"]):
        raise Unreadable(f"{path} names no constraints that it read")
    if step == "repair" and not all(key in session for key in ("margins", "before", "after", "repaired", "added")):
        raise Unreadable(f"{path} lacks the figures before or after repair")
    if step == "walk":
        if "worst_hold" not in session:
            raise Unreadable(f"{path} lacks the worst hold slack")
        if len(session["buffers"]) != session["census"]["hold"]:
            raise Unreadable(f"{path} walks {len(session['buffers'])} hold buffers, not the "
                             f"{session['census']['hold']} that it counts")
        behind = {sink for _, _, _, sinks in session["buffers"] for sink in sinks}
        if behind - set(session["sinks"]):
            raise Unreadable(f"{path} times {len(session['sinks'])} pins, but the buffers drive {len(behind)}")
        unknown = [sink for sink, entry in session["sinks"].items() if entry["way"] == "unknown"]
        if unknown:
            raise Unreadable(f"{path}: {len(unknown)} pins that the timer does not know, first {unknown[0]}")
    return session


# Classes of the ends that hold buffers serve
def end_class(sink, partition):
    """Class and clocks of the end that a pin behind a hold buffer serves."""
    if sink["way"] == "untimed":
        return "untimed pin", "none"
    endpoint = sink["endpoint"]
    master = sink["endpoint_master"]
    clocks = f"{sink['launch']} to {sink['capture']}"
    instance, _, pin = endpoint.rpartition("/")
    unit = instance.split(".")[0]
    if master == "port":
        return f"output port {BIT.sub('', endpoint)}", clocks
    if master == partition:
        return f"partition input {BIT.sub('', pin)}", clocks
    if master.startswith(("fakeram", "fakeregfile")):
        return f"SRAM input {BIT.sub('', pin)}", clocks
    if instance.startswith("scan_lockup"):
        return "lockup latch", clocks
    if pin == "SI":
        return "scan input SI", clocks
    if pin in ("RESETN", "SETN") and RESET_UNIT.match(unit):
        return f"reset synchronizer {pin}", clocks
    return f"{unit} {pin}", clocks


def classify(walk, partition):
    """Each buffer's class, clocks and whether its first pin is logic ahead of the end."""
    rows = []
    for name, master, area, sinks in walk["buffers"]:
        found = {end_class(walk["sinks"][sink], partition) for sink in sinks}
        through = bool(sinks) and all(walk["sinks"][sink]["way"] == "through" for sink in sinks)
        if not sinks:
            found = {("no load", "none")}
        if len(found) == 1:
            kind, clocks = found.pop()
        else:
            kind, clocks = "several classes", "; ".join(sorted(f"{k} {c}" for k, c in found))
        rows.append({"buffer": name, "master": master, "area": area, "class": kind, "clocks": clocks,
                     "through": through, "sinks": " ".join(sinks)})
    return rows


def group_classes(rows):
    groups = {}
    for row in rows:
        clocks = row["clocks"] if row["class"] != "several classes" else "mixed"
        entry = groups.setdefault((row["class"], clocks), {"count": 0, "area": 0.0, "through": 0})
        entry["count"] += 1
        entry["area"] += row["area"]
        entry["through"] += row["through"]
    return sorted(groups.items(), key=lambda item: -item[1]["area"])


# Sign-off's slack items
def signoff_hold(path, level, def_path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing, so there is no sign-off run of {level} to take slack from")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    if report.get("not_run"):
        raise Unreadable(f"{path} is from a partial run, which left out {', '.join(report['not_run'])}")
    items = {item.get("name"): item for item in report.get("checks", {}).get("slack", {}).get("items", [])}
    slack = {}
    for mode in MODES:
        for corner in CORNERS:
            worst = None
            for check in ("hold", "output_hold"):
                item = items.get(f"{check}/{mode}/{corner}")
                if item is None:
                    raise Unreadable(f"{path} has no slack item {check}/{mode}/{corner}")
                match = re.match(r"^(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns \(at least [^)]*\), (.+)$", item.get("text", ""))
                if not match:
                    raise Unreadable(f"{path}: slack item {check}/{mode}/{corner} reads '{item.get('text')}'")
                value = 1000.0 * float(match.group(1))
                if worst is None or value < worst[0]:
                    worst = (value, check, match.group(2))
            slack[(mode, corner)] = worst
    if not os.path.exists(def_path):
        raise Unreadable(f"{def_path} is missing, so the sign-off run cannot be matched to the layout")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    signed = {name: value for name, value in report.get("inputs", {}).items() if name.endswith(".def")}
    return {"slack": slack, "verdict": report.get("verdict"), "version": report.get("version"),
            "written": time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(path))),
            "path": path, "def": def_path, "same_layout": digest.hexdigest() in signed.values(), "signed": signed}


# Document
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def pct(part, whole, digits=2):
    return f"{100.0 * part / whole:.{digits}f}%"


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def inputs_read(sessions):
    lines = []
    for session in sessions:
        for stamp, size, path in session["inputs"]:
            if path.endswith((".odb", ".sdc")) and f"* ``{path}``" not in "".join(lines):
                lines.append(f"* ``{path}`` ({int(size):,} bytes, written {stamp.replace('T', ' ')} UTC)")
    return lines + [""]


def document(levels, partition, walks, classes, signoffs, counts, repairs, missing_repairs, runs, commit,
             target="hold-record", build="build/hold_record", title="Hold-buffer record"):
    names = {"iwf_chan": "partition", "iwf": "top"}
    out = [f".. Generated by scripts/hold_record/hold_record.py (make {target}) from {build}/", ""]
    out += heading(title, "=")
    layouts = " and ".join(f"{runs[level][0]} (``{level}``)" for level in levels)
    signed = " and ".join(f"{runs[level][1]} (``{level}``)" for level in levels)
    out += paragraph(
        f"Every figure below comes from the routed layouts {layouts}, built from commit ``{commit}``, and the "
        f"hold slack from their whole sign-off runs {signed}.")
    out += paragraph(
        "The router's hold repair inserts delay buffers whose instance names begin with ``hold`` or ``port_hold``. "
        f"Their area must stay under {TARGET_PCT:.0f}% of the standard-cell area of each level, where "
        "the top's share leaves out the SRAMs and the partitions. The counts below are taken from each "
        "routed database with the same rule as the layout census, so they agree with ``make check-layout``. "
        f"You rebuild this file and the tables behind it in ``{build}/`` with ``make {target}``.")

    out += heading("Hold buffers by level", "-")
    rows = []
    for level in levels:
        census = walks[level]["census"]
        share = 100.0 * census["hold_area"] / census["cell_area"]
        rows.append([f"``{level}``", f"{census['hold']:,}", f"{census['hold_area']:.1f}",
                     f"{census['cell_area']:,.1f}", f"{share:.2f}%",
                     "met" if share < TARGET_PCT else "missed"])
    header = ["Level", "Hold buffers", "Area (um2)", "Standard cells (um2)", "Share", f"Under {TARGET_PCT:g}%"]
    out += list_table("Hold buffers of the routed levels", header, rows)
    over = [names[level] for level in levels
            if 100.0 * walks[level]["census"]["hold_area"] / walks[level]["census"]["cell_area"] >= TARGET_PCT]
    if over:
        out += paragraph(f"The {' and the '.join(over)} {'is' if len(over) == 1 else 'are'} over the target.")
    else:
        out += paragraph(("Both levels are" if len(levels) == 2 else "Every level recorded here is")
                         + " under the target.")
    out += ["The routed databases and the constraints they were timed with:", ""]
    out += inputs_read([walks[level] for level in levels])

    out += heading("Hold slack by mode and corner", "-")
    out += paragraph(
        "The worst hold slack is the lesser of sign-off's register and output hold checks, in ps, from "
        "the last whole sign-off run of each level. Sign-off times func and shift at each corner on the "
        "routed layout with extracted wires. The removal checks of the resets are not included.")
    rows = []
    for level in levels:
        for mode in MODES:
            rows.append([f"``{level}``", mode] + [f"{signoffs[level]['slack'][(mode, corner)][0]:.1f}"
                                                  for corner in CORNERS])
    out += list_table("Worst hold slack (ps)", ["Level", "Mode", "SS", "TT", "FF"], rows)
    if all(signoffs[level]["slack"][("func", corner)] == signoffs[level]["slack"][("shift", corner)]
           for level in levels for corner in CORNERS):
        out += paragraph("Both modes give the same worst hold end and slack at every corner.")
    for level in levels:
        signoff = signoffs[level]
        (mode, corner), (value, check, where) = min(signoff["slack"].items(), key=lambda item: item[1][0])
        start, _, end = where.partition(" to ")
        kind = {"hold": "register hold", "output_hold": "output hold"}[check]
        text = (f"The {names[level]}'s figures come from ``{signoff['path']}``, written {signoff['written']} "
                f"with the verdict {signoff['verdict']}. Its worst hold path runs from ``{start}`` to ``{end}`` "
                f"({kind}, {mode} at {corner}, {value:.1f} ps).")
        if signoff["same_layout"]:
            text += f" That run signed off the same DEF as ``{signoff['def']}``, so it is the layout counted above."
        elif not signoff["signed"]:
            text += " That run names no DEF among its inputs, so it cannot be matched to the layout counted above."
        else:
            text += (f" That run signed off another DEF than ``{signoff['def']}``, so its slack belongs to an earlier "
                     "layout than the one counted above and must be taken again once that layout is signed off.")
        out += paragraph(text)

    out += heading("Hold buffers by the ends they serve", "-")
    out += paragraph(
        "Each hold buffer is followed through further hold buffers to the first pins of other cells. "
        "A pin where timing paths end is classed by its own kind. A pin of logic ahead of an end, such "
        "as a repeater or a gate, is classed by the end of the worst hold path through it, and the "
        "buffers that reach their ends this way are counted under Through logic. Register pins are "
        "grouped by unit (the instance name up to its first dot). The clocks are the launching and "
        "capturing clocks of that worst hold path, timed in the flow's own mode at FF on extracted wires, "
        "in which the scan pins are free and scan paths are timed at the functional clocks.")
    for level in levels:
        total = walks[level]["census"]["hold_area"]
        rows = [[kind, clocks, f"{entry['count']:,}", f"{entry['area']:.1f}", pct(entry["area"], total, 1),
                 f"{entry['through']:,}"] for (kind, clocks), entry in classes[level]]
        out += list_table(f"Hold buffers of ``{level}`` by class of end",
                          ["Class", "Clocks", "Buffers", "Area (um2)", "Share of hold area", "Through logic"], rows)
        by_kind = {}
        for (kind, _), entry in classes[level]:
            by_kind[kind] = by_kind.get(kind, 0.0) + entry["area"]
        largest = sorted(by_kind.items(), key=lambda item: -item[1])[:2]
        text = (f"In the {names[level]}, {pct(largest[0][1], total, 1)} of the hold area serves {largest[0][0]} "
                f"and {pct(largest[1][1], total, 1)} serves {largest[1][0]}.")
        kinds = {"scan input SI": "a scan input", "lockup latch": "a lockup latch", "output port": "an output port",
                 "reset synchronizer": "a reset synchronizer"}
        if level != partition:
            kinds.update({"SRAM input": "an SRAM input", "partition input": "a partition input"})
        absent = [phrase for kind, phrase in kinds.items() if not any(name.startswith(kind) for name in by_kind)]
        if absent:
            text += f" No hold buffer serves {' or '.join(absent)}."
        text += f" The worst hold slack of the {names[level]} in this timing is {walks[level]['worst_hold']:.1f} ps."
        out += paragraph(text)

    out += heading("Hold repair at each corner alone", "-")
    out += paragraph(
        "The flow keeps its tree-stage database between setup and hold repair "
        "(``4_cts_before_hold.odb``). Each corner's demand is measured on it in a session of its own, with "
        "that corner's libraries and views, the level's constraints in the flow's mode and that corner's "
        "role, and the flow's hold and setup margins. The last row loads SS and FF together, as the "
        "flow does. These figures are taken at placement-estimated wires on the tree-stage database, and "
        "the flow's later repairs at global and detailed routing add more buffers.")
    margins = []
    for level in levels:
        for corners in REPAIRS:
            if (level, corners) in repairs and (level, repairs[(level, corners)]["margins"]) not in margins:
                margins.append((level, repairs[(level, corners)]["margins"]))
    if margins:
        given = [f"{hold:g} ps for hold and {setup:g} ps for setup at the {names[level]}"
                 for level, (hold, setup) in margins]
        out += paragraph("The margins were " + ", ".join(given)
                         + ". The share is that of the standard-cell area of the tree-stage database.")
    rows = []
    for level in levels:
        for corners in REPAIRS:
            session = repairs.get((level, corners))
            if session is None:
                continue
            added = session["added"]
            rows.append([f"``{level}``", corners.replace("_", " and "), f"{session['before']['ends']:,}",
                         f"{session['before']['hold']:.1f}", f"{added['hold']:,}", f"{added['hold_area']:.1f}",
                         pct(added["hold_area"], session["census"]["cell_area"]),
                         f"{session['after']['hold']:.1f}", f"{session['after']['ends']:,}"])
    if rows:
        out += ["The tree-stage databases and the constraints they were timed with:", ""]
        out += inputs_read([session for session in repairs.values()])
        out += list_table("Hold repair of the tree-stage database",
                          ["Level", "Corners", "Ends under margin", "Worst hold before (ps)", "Buffers added",
                           "Area (um2)", "Share of cells", "Worst hold after (ps)", "Ends left"], rows)
    for level in levels:
        single = [repairs[(level, corners)] for corners in REPAIRS[:-1] if (level, corners) in repairs]
        both = repairs.get((level, "SS_FF"))
        if not single or both is None:
            continue
        largest = max(single, key=lambda session: session["added"]["hold_area"])
        text = (f"At the {names[level]}, {largest['corners'][0]} alone asks for the most hold area, "
                f"{largest['added']['hold_area']:.1f} um2, against {both['added']['hold_area']:.1f} um2 with "
                "SS and FF loaded together.")
        if both["after"]["ends"]:
            text += (f" That session left {both['after']['ends']} ends under the hold margin, with the worst "
                     f"setup slack at {both['before']['setup']:.1f} ps before its repair and "
                     f"{both['after']['setup']:.1f} ps after it.")
        flow_added = counts[level]["census"]["hold"] - both["census"]["hold"] if level in counts else 0
        if flow_added > both["added"]["hold"]:
            text += (f" Its {both['added']['hold']:,} buffers fall short of the {flow_added:,} that the flow's own "
                     "tree stage inserted.")
        out += paragraph(text)
    for level, reason in missing_repairs:
        out += paragraph(f"The {names[level]}'s demand by corner was not measured in this run, {reason}.")

    rows = []
    for level in levels:
        both = repairs.get((level, "SS_FF"))
        if both is None or level not in counts:
            continue
        before = both["census"]
        tree = counts[level]["census"]
        routed = walks[level]["census"]
        rows.append([f"``{level}``", f"{before['hold']:,}", f"{tree['hold']:,}", f"{tree['hold_area']:.1f}",
                     f"{routed['hold']:,}", f"{routed['hold_area']:.1f}"])
    if rows:
        out += list_table("Hold buffers through the flow",
                          ["Level", "Before hold repair", "After the tree stage", "Area (um2)", "Routed",
                           "Area (um2)"], rows)
        out += paragraph("The tree-stage count is taken from the flow's ``4_1_cts.odb``, after its hold repair.")
    for level in levels:
        both = repairs.get((level, "SS_FF"))
        if both is None or level not in counts:
            continue
        tree = counts[level]["census"]["hold"]
        later = walks[level]["census"]["hold"] - tree
        out += paragraph(f"Of the {names[level]}'s {walks[level]['census']['hold']:,} routed hold buffers, "
                         f"{tree:,} were in place after the tree stage and {later:,} came from the repairs "
                         "after it.")
    newer = [level for level in levels if any(
        session["inputs"][0][0] > walks[level]["inputs"][0][0]
        for session in [counts.get(level)] + [repairs.get((level, corners)) for corners in REPAIRS] if session)]
    for level in newer:
        out += paragraph(f"Note that the {names[level]}'s tree-stage databases were written after its routed "
                         "database, so they belong to a newer build than the routed counts above.")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder of the session reports")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--repair-levels", nargs="*", default=[])
    parser.add_argument("--signoff", nargs="+", required=True, help="LEVEL=report.json")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="LEVEL=routed DEF")
    parser.add_argument("--tree-stage", nargs="*", default=[], help="LEVEL=database before hold repair")
    parser.add_argument("--partition", default="iwf_chan", help="master name of the partitions")
    parser.add_argument("--document", required=True)
    parser.add_argument("--runs", nargs="+", required=True,
                        help="LEVEL=LAYOUT_RUN,SIGNOFF_RUN: the run names that the figures are recorded under")
    parser.add_argument("--commit", required=True, help="commit that built the databases")
    parser.add_argument("--target", default="hold-record", help="make target named in the document")
    parser.add_argument("--title", default="Hold-buffer record")
    arguments = parser.parse_args()

    runs = {}
    for item in arguments.runs:
        level, _, names = item.partition("=")
        layout, _, signoff = names.partition(",")
        if not layout or not signoff:
            print(f"hold_record: cannot run: --runs {item} names no layout run and sign-off run")
            return 1
        runs[level] = (layout, signoff)
    unnamed = [level for level in arguments.levels if level not in runs]
    if unnamed or not arguments.commit.strip():
        print(f"hold_record: cannot run: no run names for {', '.join(unnamed) or 'none'}, commit '{arguments.commit}'")
        return 1

    pairs = {}
    for option in ("signoff", "defs", "tree_stage"):
        pairs[option] = dict(item.split("=", 1) for item in getattr(arguments, option))
    problems = []
    walks, classes, signoffs, counts, repairs = {}, {}, {}, {}, {}
    for level in arguments.levels:
        print(f"hold_record: {level}", flush=True)
        try:
            walks[level] = read_session(os.path.join(arguments.build, f"walk_{level}.txt"), "walk", level)
            rows = classify(walks[level], arguments.partition)
            classes[level] = group_classes(rows)
            with open(os.path.join(arguments.build, f"buffers_{level}.csv"), "w", newline="") as handle:
                writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["buffer"])
                writer.writeheader()
                writer.writerows(rows)
        except Unreadable as error:
            problems.append(str(error))
        try:
            signoffs[level] = signoff_hold(pairs["signoff"].get(level, "none"), level, pairs["defs"].get(level, "none"))
        except Unreadable as error:
            problems.append(str(error))
        if level not in arguments.repair_levels:
            continue
        try:
            counts[level] = read_session(os.path.join(arguments.build, f"count_{level}.txt"), "count", level)
        except Unreadable as error:
            problems.append(str(error))
        for corners in REPAIRS:
            try:
                repairs[(level, corners)] = read_session(
                    os.path.join(arguments.build, f"repair_{level}_{corners}.txt"), "repair", level)
            except Unreadable as error:
                problems.append(str(error))
    if problems:
        for problem in problems:
            print(f"hold_record: cannot run: {problem}")
        return 1

    missing = []
    for level in arguments.levels:
        if level in arguments.repair_levels:
            continue
        database = pairs["tree_stage"].get(level)
        routed_stamp = walks[level]["inputs"][0][0]
        if database and not os.path.exists(database):
            missing.append((level, f"since there is no ``{database}`` yet. The flow's tree stage writes it, "
                                   "so it appears once the level is rebuilt"))
        elif database and time.strftime("%Y-%m-%dT%H:%M:%S", time.gmtime(os.path.getmtime(database))) > routed_stamp:
            missing.append((level, f"since ``{database}`` belongs to a newer build than the routed database "
                                   "above"))
        else:
            missing.append((level, "since the level was left out of HOLD_RECORD_REPAIR_LEVELS"))
    lines = document(arguments.levels, arguments.partition, walks, classes, signoffs, counts, repairs, missing, runs,
                     arguments.commit, arguments.target, arguments.build.rstrip("/"), arguments.title)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.document)), exist_ok=True)
    with open(arguments.document, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    for level in arguments.levels:
        census = walks[level]["census"]
        print(f"hold_record: {level} {census['hold']} hold buffers, {census['hold_area']:.1f} of "
              f"{census['cell_area']:.1f} um2 ({pct(census['hold_area'], census['cell_area'])})")
    print(f"hold_record: written to {arguments.document}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
