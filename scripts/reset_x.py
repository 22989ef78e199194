#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import cell_models  # noqa: E402

WORK = os.path.join(ROOT, "build", "checks", "reset_x")
BENCH = os.path.join(ROOT, "tb", "xc_reset_x_tb.sv")
MACROS = [os.path.join(ROOT, "tb", "macros", name) for name in ("fakeregfile_64x64.sv", "ICGx1_ASAP7_75t_R.sv")]
PHASES_NS = (0.0, 1.3, 3.7)

# Icarus skips one form of the kit's specify paths, which the check does not use, and
# makes some always_comb blocks sensitive to a whole array, which only costs time.
COMPILE_NOTES = re.compile(r": sorry: (ifnone with an edge-sensitive path is not supported\."
                           r"|constant selects in always_\* processes are not fully supported .*)$")

LINES = {
    "start": re.compile(r"^RESET-X START "),
    "release": re.compile(r"^RESET-X RELEASE (rst_n|reg_rst_n) at [\d.]+ ns$"),
    "unknown": re.compile(r"^RESET-X UNKNOWN (\S+) in (\d+) of (\d+) samples, [\d.]+ to [\d.]+ ns$"),
    "done": re.compile(r"^RESET-X DONE core_samples=(\d+) reg_samples=(\d+) unknown=(\d+) at [\d.]+ ns$"),
    "finish": re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$"),
}


def rtl_files(design):
    return [os.path.join(ROOT, name) for name in json.load(open(os.path.join(ROOT, design)))["files"]]


def netlist_modules(path):
    return set(re.findall(r"^module\s+(\\?\S+?)\s*\(", open(path).read(), re.M))


# The partition's netlist stands in for its RTL. Partition files stay only where the
# top's own RTL names their module, as it does the package and the synchronizer.
def sources(top_netlist, partition_netlist):
    if top_netlist:
        return [top_netlist, partition_netlist]
    files = rtl_files("design.json")
    if not partition_netlist:
        return files
    partition = set(rtl_files(os.path.join("designs", "xc_port.json")))
    replaced = netlist_modules(partition_netlist)
    top_text = "".join(open(name).read() for name in files if name not in partition)
    kept = []
    for name in files:
        module = os.path.splitext(os.path.basename(name))[0]
        if module in replaced:
            continue
        if name in partition and not re.search(rf"\b{module}\b", top_text):
            continue
        kept.append(name)
    return kept + [partition_netlist]


def copy_in(path, label, level):
    if not path:
        return None
    if not os.path.exists(path):
        raise FileNotFoundError(path)
    target = os.path.join(WORK, label, f"{level}.v")
    if not (os.path.exists(target) and os.path.samefile(path, target)):
        shutil.copyfile(path, target)
    return target


def run(label, top_netlist, partition_netlist, core_cycles, reg_cycles, phases):
    faults = []
    work = os.path.join(WORK, label)
    os.makedirs(work, exist_ok=True)
    try:
        partition_netlist = copy_in(partition_netlist, label, "xc_port")
        top_netlist = copy_in(top_netlist, label, "xc_top")
    except FileNotFoundError as missing:
        return [f"{missing} is missing"]
    files = sources(top_netlist, partition_netlist)
    if partition_netlist:
        cells = os.path.join(work, "asap7_cells.v")
        cell_models.write_models(cells)
        files.append(cells)
    files += MACROS + [BENCH]
    for name in files:
        print(f"source {os.path.relpath(name, ROOT)}")

    # COMPILE
    image = os.path.join(work, "reset_x.vvp")
    command = ["iverilog", "-g2012", "-s", "xc_reset_x_tb", "-o", image] + files
    result = subprocess.run(command, capture_output=True, text=True)
    notes = 0
    for line in (result.stdout + result.stderr).splitlines():
        if COMPILE_NOTES.search(line):
            notes += 1
        else:
            faults.append(f"iverilog: {line}")
    print(f"iverilog exit {result.returncode}, {notes} specify paths ignored")
    if result.returncode != 0 or faults:
        return faults or [f"iverilog exit {result.returncode}"]

    # SIMULATE
    for phase in phases:
        plusargs = [f"+core_cycles={core_cycles}", f"+reg_cycles={reg_cycles}", f"+reg_phase_ns={phase}"]
        log = os.path.join(work, f"phase_{phase}.log")
        try:
            result = subprocess.run(["vvp", "-n", image] + plusargs, capture_output=True, text=True, timeout=3600)
        except subprocess.TimeoutExpired:
            faults.append(f"phase {phase} ns: vvp timed out")
            continue
        open(log, "w").write(result.stdout + result.stderr)
        seen = {key: 0 for key in LINES}
        for line in (result.stdout + result.stderr).splitlines():
            kind = next((key for key, pattern in LINES.items() if pattern.match(line)), None)
            if kind is None:
                faults.append(f"phase {phase} ns: unparsed line: {line}")
                continue
            seen[kind] += 1
            if kind == "unknown":
                faults.append(f"phase {phase} ns: {line[8:]}")
            if kind == "done":
                core_samples, reg_samples, unknown = (int(value) for value in LINES["done"].match(line).groups())
                print(f"phase {phase} ns: {core_samples} clk and {reg_samples} reg_clk samples, {unknown} unknown samples")
                if not core_samples or not reg_samples:
                    faults.append(f"phase {phase} ns: no samples taken")
        if result.returncode != 0:
            faults.append(f"phase {phase} ns: vvp exit {result.returncode}")
        if seen["done"] != 1 or seen["release"] != 2 or seen["start"] != 1:
            faults.append(f"phase {phase} ns: incomplete log {os.path.relpath(log, ROOT)}")
    return faults


def report(faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print("reset X check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# SELF-TEST
# rst_n released ahead of the first clk edge resets nothing, so tx<k>_valid must
# stay unknown and the check must fail.
def self_test(top_netlist, partition_netlist):
    faults = run("selftest", top_netlist, partition_netlist, 0, 40, PHASES_NS[:1])
    caught = any(re.search(r"UNKNOWN tx\d_valid", fault) for fault in faults)
    print(f"self-test no core reset: {'fails' if faults else 'passes'} ({'ok' if caught else 'WRONG'})")
    for fault in faults[:4]:
        print(f"  {fault}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", help="synthesized xc_port, standing in for its RTL")
    parser.add_argument("--top-netlist", help="synthesized xc_top, in place of its RTL")
    parser.add_argument("--label", default="rtl")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.top_netlist and not arguments.partition_netlist:
        parser.error("--top-netlist needs --partition-netlist")
    if arguments.self_test:
        return self_test(arguments.top_netlist, arguments.partition_netlist)
    return report(run(arguments.label, arguments.top_netlist, arguments.partition_netlist, 16, 40, PHASES_NS))


if __name__ == "__main__":
    sys.exit(main())
