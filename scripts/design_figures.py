#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import flat_timing  # noqa: E402

PLATFORM = flat_timing.PLATFORM
WORK = os.path.join(ROOT, "build", "checks", "design_figures")
CLOCK_REPORT = os.path.join(ROOT, "scripts", "clock_report.tcl")

# TARGETS
UTILIZATION_PCT = 54        # routed partition, to the nearest percent
ASPECT = 2.0                # partition width over height
PARTITION_INSERTION_PS = 350
PARTITION_SKEW_PS = 80
TOTAL_INSERTION_PS = 600
TOTAL_SKEW_PS = 100
ENTRY_PS = 250              # top clk pin to each partition clk pin
ENTRY_SPREAD_PS = 10
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
IR_DROP_TOTAL_PCT = 3.0     # per rail, both levels together
IR_DROP_SPLIT_PCT = {"xc_port": 1.0, "xc_top": 2.0}

LINES = {
    "outline": re.compile(r"^OUTLINE die ([\d.]+) ([\d.]+) core ([\d.]+) ([\d.]+)$"),
    "utilization": re.compile(r"^UTILIZATION used ([\d.]+) core ([\d.]+) macros (\d+)$"),
    "cells": re.compile(r"^CELLS cells (\d+) slvt (\d+)$"),
    "partition": re.compile(r"^PARTITION (\S+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) (\w+)$"),
    "pin": re.compile(r"^PIN (\S+) ([\d.-]+) ([\d.-]+)$"),
    "clock": re.compile(r"^CLOCK (\S+) (\S+) sinks (\d+) insertion (-?[\d.]+) earliest (-?[\d.]+) skew ([\d.]+)$"),
    "unclocked": re.compile(r"^CLOCK UNCLOCKED (\d+) first (\S+)$"),
    "entry": re.compile(r"^ENTRY (\S+) (-?[\d.]+)$"),
    "done": re.compile(r"^FIGURES DONE$"),
}
# Tool lines that carry no figure. Any other line fails the check.
HARMLESS = [
    re.compile(r"^OpenROAD \S+\s*$"),
    re.compile(r"^(Features included|This program is licensed|Components of this program).*$"),
    re.compile(r"^\[INFO (ODB|ORD|EST|STA)-\d+\] .*$"),
    re.compile(r"^\[WARNING STA-1212\] \S+asap7sc7p5t_\S+ line \d+, timing group from output port\.$"),
    re.compile(r"^\[WARNING ORD-2056\] The following 1 liberty cell\(s\) do not have LEF masters and will be marked as dont-use:$"),
    re.compile(r"^  fakeregfile_64x64$"),
    re.compile(r"^$"),
]


def openroad(level, odb, environment):
    log = os.path.join(WORK, f"{level}.log")
    environment = dict(os.environ, XC_LEVEL=level, XC_ODB=odb, PLATFORM_DIR=PLATFORM, **environment)
    result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(ROOT, "scripts", "design_figures.tcl")],
                            capture_output=True, text=True, env=environment, timeout=3600)
    open(log, "w").write(result.stdout + result.stderr)
    found = {key: [] for key in LINES}
    faults = []
    for line in (result.stdout + result.stderr).splitlines():
        kind = next((key for key, pattern in LINES.items() if pattern.match(line)), None)
        if kind:
            found[kind].append(LINES[kind].match(line).groups())
        elif not any(pattern.match(line) for pattern in HARMLESS):
            faults.append(f"{level}: unparsed line: {line}")
    if result.returncode != 0 or not found["done"]:
        faults.append(f"{level}: openroad exit {result.returncode}, log {os.path.relpath(log, ROOT)}")
    return found, faults


def clock_faults(clocks, scope_limits, label):
    faults = []
    for clock, scope, sinks, insertion, earliest, skew in clocks:
        insertion_limit, skew_limit = scope_limits(scope)
        print(f"{label} {clock} {scope}: {sinks} sinks, insertion {float(insertion):.1f} ps "
              f"(earliest {float(earliest):.1f}), skew {float(skew):.1f} ps")
        if float(insertion) > insertion_limit:
            faults.append(f"{label} {clock} {scope}: insertion {float(insertion):.1f} ps over {insertion_limit} ps")
        if float(skew) > skew_limit:
            faults.append(f"{label} {clock} {scope}: skew {float(skew):.1f} ps over {skew_limit} ps")
    return faults


# PARTITION
def partition(odb, spef):
    faults = []
    copy = os.path.join(WORK, "xc_port.odb")
    flat_timing.copy_in(odb, copy)
    stage = flat_timing.stage(odb)
    environment = {"XC_LIBERTY": " ".join(flat_timing.liberty("slow"))}
    if stage >= 4:
        environment.update(XC_SDC=os.path.join(ROOT, "constraints", "xc_port.func.sdc"), XC_CLOCK_REPORT=CLOCK_REPORT)
        if spef:
            environment["XC_SPEF"] = spef
    found, faults = openroad("xc_port", copy, environment)
    if not found["outline"] or not found["utilization"] or not found["cells"]:
        return faults + ["xc_port: figures missing"], None

    width, height = (float(value) for value in found["outline"][0][:2])
    used, core, macros = found["utilization"][0]
    utilization = 100.0 * float(used) / float(core)
    print(f"xc_port outline {width:.2f} x {height:.2f} um (1:{width / height:.3f}), {macros} macros")
    print(f"xc_port utilization {utilization:.1f}% ({float(used):.0f} of {float(core):.0f} um2) at stage {stage}")
    if abs(width / height - ASPECT) > 0.01 * ASPECT:
        faults.append(f"xc_port outline {width:.2f} x {height:.2f} um is not 1:2")
    if stage < 5:
        faults.append(f"xc_port utilization {utilization:.1f}% is from stage {stage}, not the routed partition")
    elif round(utilization) != UTILIZATION_PCT:
        faults.append(f"xc_port utilization {utilization:.1f}%, target {UTILIZATION_PCT}%")

    cells, slvt = (int(value) for value in found["cells"][0])
    print(f"xc_port SLVT {slvt} of {cells} cells ({100.0 * slvt / cells:.1f}%)")
    if 100.0 * slvt / cells > SLVT_PCT:
        faults.append(f"xc_port SLVT {100.0 * slvt / cells:.1f}% of cells, over {SLVT_PCT}%")

    if stage < 4:
        faults.append(f"xc_port has no clock tree at stage {stage}")
    else:
        note = " (estimate: placement parasitics)" if not spef else ""
        faults += clock_faults([c for c in found["clock"] if c[1] == "all"],
                               lambda scope: (PARTITION_INSERTION_PS, PARTITION_SKEW_PS), "xc_port" + note)
        if not any(c[0] == "clk" for c in found["clock"]):
            faults.append("xc_port: no clock figures for clk")
        for count, first in found["unclocked"]:
            faults.append(f"xc_port: {count} register clock pins reached by no clock, first {first}")
    return faults, (cells, slvt)


# TOP
def top(odb, partition_cells, spef=None):
    copy = os.path.join(WORK, "xc_top.odb")
    flat_timing.copy_in(odb, copy)
    stage = flat_timing.stage(odb)
    environment = {}
    if stage >= 4:
        view = os.path.join(flat_timing.ABSTRACT, "xc_port_slow.lib")
        environment = {"XC_LIBERTY": " ".join(flat_timing.liberty("slow") + [view]),
                       "XC_SDC": os.path.join(ROOT, "constraints", "xc_top.func.sdc"), "XC_CLOCK_REPORT": CLOCK_REPORT}
        if spef:
            environment["XC_SPEF"] = spef
    found, faults = openroad("xc_top", copy, environment)
    if not found["outline"] or not found["cells"] or len(found["partition"]) != 6:
        return faults + [f"xc_top: figures missing, {len(found['partition'])} partitions"]
    die_width, die_height = (float(value) for value in found["outline"][0][:2])

    # Partition clock pins
    if stage < 4:
        faults.append(f"xc_top has no clock tree at stage {stage}")
    elif len(found["entry"]) != 6:
        faults.append(f"xc_top: {len(found['entry'])} partition clock pins timed, expected 6")
    else:
        arrivals = {name: float(value) for name, value in found["entry"]}
        note = " (estimate: placement parasitics)" if not spef else ""
        for name, arrival in sorted(arrivals.items()):
            print(f"xc_top clk to {name}/clk{note}: {arrival:.1f} ps")
            if arrival > ENTRY_PS:
                faults.append(f"xc_top clk to {name}/clk {arrival:.1f} ps, over {ENTRY_PS} ps")
        spread = max(arrivals.values()) - min(arrivals.values())
        print(f"xc_top partition clock pins within {spread:.1f} ps")
        if spread > ENTRY_SPREAD_PS:
            faults.append(f"xc_top partition clock pins {spread:.1f} ps apart, over {ENTRY_SPREAD_PS} ps")

    # Channels
    boxes = {name: (float(x0), float(y0), float(x1), float(y1), orientation)
             for name, x0, y0, x1, y1, orientation in found["partition"]}
    rows = {"north": sorted((b for b in boxes.items() if b[1][1] > die_height / 2), key=lambda b: b[1][0]),
            "south": sorted((b for b in boxes.items() if b[1][1] <= die_height / 2), key=lambda b: b[1][0])}
    for row, members in rows.items():
        expected = "R0" if row == "north" else "MX"
        for name, box in members:
            if box[4] != expected:
                faults.append(f"{name} in the {row} row is {box[4]}, expected {expected}")
        edge = die_height - max(box[3] for _, box in members) if row == "north" else min(box[1] for _, box in members)
        gaps = [(f"{row} die edge", edge)]
        gaps += [(f"{left[0]} to {right[0]}", right[1][0] - left[1][2]) for left, right in zip(members, members[1:])]
        for label, gap in gaps:
            print(f"xc_top channel {label}: {gap:.2f} um")
            if gap > CHANNEL_UM:
                faults.append(f"xc_top channel {label} is {gap:.2f} um, over {CHANNEL_UM} um")

    # Pin sides
    sides = {}
    for name, x, y in found["pin"]:
        x, y = float(x), float(y)
        side = ("west" if x <= 0.5 else "east" if x >= die_width - 0.5 else
                "south" if y <= 0.5 else "north" if y >= die_height - 0.5 else "inside")
        sides[name] = (side, x)
        shim = re.match(r"(rx|tx)(\d)_", name)
        expected = ("north" if int(shim.group(2)) < 3 else "south") if shim else \
            "north" if name == "clk" else "west" if name == "reg_clk" or name.startswith("reg_") else None
        if expected and side != expected:
            faults.append(f"xc_top pin {name} is on the {side} edge, expected {expected}")
        if shim:
            x0, _, x1, _, _ = boxes.get(f"u_port{shim.group(2)}", (0, 0, 0, 0, ""))
            if not x0 <= x <= x1:
                faults.append(f"xc_top pin {name} at x {x:.2f} is not over u_port{shim.group(2)}")
    counts = {}
    for side, _ in sides.values():
        counts[side] = counts.get(side, 0) + 1
    print("xc_top pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))
    if len(found["pin"]) < 900:
        faults.append(f"xc_top: {len(found['pin'])} placed pins read")

    cells, slvt = (int(value) for value in found["cells"][0])
    print(f"xc_top SLVT {slvt} of {cells} cells ({100.0 * slvt / cells:.1f}%)")
    if 100.0 * slvt / cells > SLVT_PCT:
        faults.append(f"xc_top SLVT {100.0 * slvt / cells:.1f}% of cells, over {SLVT_PCT}%")
    if partition_cells:
        total = cells + 6 * partition_cells[0]
        share = 100.0 * (slvt + 6 * partition_cells[1]) / total
        print(f"xc_top with six partitions: SLVT {share:.1f}% of {total} cells")
        if share > SLVT_PCT:
            faults.append(f"SLVT {share:.1f}% of the {total} cells of the hierarchy, over {SLVT_PCT}%")
    return faults


# ACROSS THE HIERARCHY
def hierarchy(top_odb, port_odb, top_spef, port_spef):
    if min(flat_timing.stage(top_odb), flat_timing.stage(port_odb)) < 4:
        return [f"no clock tree across the hierarchy at stage {flat_timing.stage(top_odb)} of the top "
                f"and {flat_timing.stage(port_odb)} of the partition"]
    # The flat session works in a folder of its own: make checks runs check-flat-timing
    # beside this check, and in a shared folder each rewrote the other's copies and logs.
    flat_timing.WORK = os.path.join(WORK, "flat")
    files, estimated = flat_timing.prepare(top_odb, port_odb, top_spef, port_spef)
    os.environ["XC_CLOCK_REPORT"] = CLOCK_REPORT
    _, _, faults = flat_timing.run_session(files, "func", "slow", "", os.path.join(ROOT, "constraints", "xc_top.func.sdc"))
    log = open(os.path.join(flat_timing.WORK, "func_slow.log")).read()
    clocks = [LINES["clock"].match(line).groups() for line in log.splitlines() if LINES["clock"].match(line)]
    if not clocks:
        faults.append("flat session printed no clock figures")
    for line in log.splitlines():
        if LINES["unclocked"].match(line):
            count, first = LINES["unclocked"].match(line).groups()
            faults.append(f"flat: {count} register clock pins reached by no clock, first {first}")
    note = " (estimate: placement parasitics)" if estimated else ""
    # A partition in place keeps its own skew limit; its insertion counts from the top's pin.
    limits = lambda scope: (TOTAL_INSERTION_PS, PARTITION_SKEW_PS if scope.startswith("u_port") else TOTAL_SKEW_PS)
    return faults + clock_faults(clocks, limits, "flat" + note)


# IR DROP SPLIT
# Each level's own drop is judged by sign-off against its limit; the limits must
# share out the total.
def ir_split(folder=os.path.join(ROOT, "signoff")):
    faults = []
    limits = {}
    for level in IR_DROP_SPLIT_PCT:
        with open(os.path.join(folder, f"{level}.limits.toml"), "rb") as source:
            limits[level] = tomllib.load(source).get("limits", {}).get("ir_drop_pct")
        print(f"{level} static IR drop limit {limits[level]}% per rail (planned {IR_DROP_SPLIT_PCT[level]}%)")
        if limits[level] is None:
            faults.append(f"signoff/{level}.limits.toml sets no ir_drop_pct")
        elif limits[level] > IR_DROP_SPLIT_PCT[level]:
            faults.append(f"{level} IR drop limit {limits[level]}% exceeds its share of {IR_DROP_SPLIT_PCT[level]}%")
    if all(value is not None for value in limits.values()):
        total = sum(limits.values())
        print(f"IR drop limits add up to {total}% per rail, of {IR_DROP_TOTAL_PCT}%")
        if total > IR_DROP_TOTAL_PCT:
            faults.append(f"IR drop limits add up to {total}%, over {IR_DROP_TOTAL_PCT}%")
    return faults


# SELF-TEST
# A partition share of the IR drop raised to 1.5%, a square partition outline, one
# partition register clocked through ten more buffers, a partition moved 20 um east
# at the top and a partition clock pin behind ten more buffers must each fail.
def edited(odb, name, commands):
    target = os.path.join(WORK, name)
    script = os.path.join(WORK, name + ".tcl")
    open(script, "w").write(f"read_db {odb}\nset block [ord::get_db_block]\n{commands}\nwrite_db {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(target):
        raise RuntimeError(f"openroad could not write {target}: {result.stderr.strip()[-300:]}")
    return target


def self_test(port_odb, top_odb):
    cases = []
    limits = os.path.join(WORK, "selftest_limits")
    os.makedirs(limits, exist_ok=True)
    for level in IR_DROP_SPLIT_PCT:
        text = open(os.path.join(ROOT, "signoff", f"{level}.limits.toml")).read()
        if level == "xc_port":
            text = re.sub(r"ir_drop_pct = [\d.]+", "ir_drop_pct = 1.5", text)
        open(os.path.join(limits, f"{level}.limits.toml"), "w").write(text)
    cases.append(("partition IR drop share of 1.5%", lambda: ir_split(limits), "IR drop limit"))

    square = edited(port_odb, "selftest_square.odb",
                    "set die [$block getDieArea]\n"
                    "$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx]}]]")
    cases.append(("square partition outline", lambda: partition(square, None)[0], "is not 1:2"))
    late = edited(port_odb, "6_selftest_late.odb",
                  "foreach inst [$block getInsts] {\n"
                  "  if {[string match SDF* [[$inst getMaster] getName]]} { set register $inst; break }\n"
                  "}\n"
                  "set clock [$register findITerm CLK]\nset net [$clock getNet]\n"
                  "set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]\n"
                  "lassign [$register getLocation] x y\n"
                  "for {set k 0} {$k < 10} {incr k} {\n"
                  "  set buffer [odb::dbInst_create $block $master selftest_delay_$k]\n"
                  "  $buffer setLocation $x $y\n  $buffer setPlacementStatus PLACED\n"
                  "  [$buffer findITerm A] connect $net\n"
                  "  set net [odb::dbNet_create $block selftest_delay_${k}_net]\n"
                  "  [$buffer findITerm Y] connect $net\n"
                  "}\n"
                  "$clock disconnect\n$clock connect $net")
    cases.append(("one register clocked through ten more buffers", lambda: partition(late, None)[0], "skew"))
    if os.path.exists(top_odb):
        moved = edited(top_odb, "selftest_moved.odb",
                       "set inst [$block findInst u_port1]\nlassign [$inst getLocation] x y\n"
                       "$inst setPlacementStatus PLACED\n"
                       "$inst setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y")
        cases.append(("u_port1 moved 20 um east", lambda: top(moved, None), "channel"))
        late_entry = edited(top_odb, "6_selftest_late_entry.odb",
                            "set clock [[$block findInst u_port1] findITerm clk]\nset net [$clock getNet]\n"
                            "set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]\n"
                            "lassign [[$block findInst u_port1] getLocation] x y\n"
                            "for {set k 0} {$k < 10} {incr k} {\n"
                            "  set buffer [odb::dbInst_create $block $master selftest_delay_$k]\n"
                            "  $buffer setLocation $x $y\n  $buffer setPlacementStatus PLACED\n"
                            "  [$buffer findITerm A] connect $net\n"
                            "  set net [odb::dbNet_create $block selftest_delay_${k}_net]\n"
                            "  [$buffer findITerm Y] connect $net\n"
                            "}\n"
                            "$clock disconnect\n$clock connect $net")
        cases.append(("u_port1 clocked through ten more buffers", lambda: top(late_entry, None), "apart"))

    wrong = 0
    for label, run, expected in cases:
        faults = run()
        caught = any(expected in fault for fault in faults)
        print(f"self-test {label}: {'fails' if faults else 'passes'} ({'ok' if caught else 'WRONG'}); {faults[:1]}")
        wrong += not caught
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--port-spef")
    parser.add_argument("--top-spef")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    # The self-test works in a folder of its own, since make runs it beside the
    # check.
    global WORK
    if arguments.self_test:
        WORK = os.path.join(WORK, "selftest")
    os.makedirs(WORK, exist_ok=True)
    if arguments.self_test:
        for path in (arguments.port_odb,):
            if not os.path.exists(path):
                print(f"FAIL: {path} is missing")
                return 1
        return self_test(arguments.port_odb, arguments.top_odb)
    faults = ir_split()
    partition_cells = None
    if os.path.exists(arguments.port_odb):
        port_faults, partition_cells = partition(arguments.port_odb, arguments.port_spef)
        faults += port_faults
    else:
        faults.append(f"{arguments.port_odb} is missing")
    if os.path.exists(arguments.top_odb):
        faults += top(arguments.top_odb, partition_cells, arguments.top_spef)
        try:
            faults += hierarchy(arguments.top_odb, arguments.port_odb, arguments.top_spef, arguments.port_spef)
        except (FileNotFoundError, RuntimeError) as error:
            faults.append(f"flat clock: {error}")
    else:
        faults.append(f"{arguments.top_odb} is missing")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("design figures: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
