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
MACRO_MODULES = ("fakeregfile_64x64", "ICGx1_ASAP7_75t_R")
MACROS = [os.path.join(ROOT, "tb", "macros", f"{name}.sv") for name in MACRO_MODULES]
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

# ELABORATION
# The frontend leaves its processes to proc, whose -ifx sends an unknown if or case
# condition to the else or default branch, as the RTL does in simulation. -norom keeps
# case tables as multiplexers, and -noopt leaves out opt_expr, which nothing here needs.
# bwmuxmap is needed only because write_verilog has no form for a bitwise multiplexer.
# The elaborated form still differs from the RTL in X. A read at an unknown index goes
# through a tree of multiplexers and is known where all candidates agree (optimistic),
# while an unknown index in a write to a packed vector, and bwmuxmap's AND-OR form,
# make bits unknown that the RTL would leave alone (pessimistic).
# The hierarchy is kept because Icarus looks up each signal of a process by a linear
# search of its scope, and a flat netlist was still compiling after 30 minutes.
ELABORATION = ["read_slang --no-proc --best-effort-hierarchy --top xc_top {blackboxes} {files}",
               "hierarchy -top xc_top",
               "proc -ifx -norom -noopt",
               "opt_clean",
               "bwmuxmap",
               "write_verilog -noattr {netlist}"]


class Fault(Exception):
    pass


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


def copy_in(path, work, level):
    if not path:
        return None
    if not os.path.exists(path):
        raise Fault(f"{path} is missing")
    target = os.path.join(work, f"{level}.v")
    if not (os.path.exists(target) and os.path.samefile(path, target)):
        shutil.copyfile(path, target)
    return target


def netlist_sources(work, top_netlist, partition_netlist):
    partition_netlist = copy_in(partition_netlist, work, "xc_port")
    top_netlist = copy_in(top_netlist, work, "xc_top")
    files = sources(top_netlist, partition_netlist)
    if partition_netlist:
        cells = os.path.join(work, "asap7_cells.v")
        cell_models.write_models(cells)
        files.append(cells)
    return files


# The macro models are read for their ports only, so that the simulation takes the
# same models as the other labels.
def elaborate(work):
    netlist = os.path.join(work, "xc_top.v")
    log = os.path.join(work, "yosys.log")
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in MACRO_MODULES)
    script = "; ".join(ELABORATION).format(blackboxes=blackboxes, files=" ".join(MACROS + rtl_files("design.json")),
                                           netlist=netlist)
    if os.path.exists(netlist):
        os.remove(netlist)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    except OSError as error:
        raise Fault(f"yosys: {error}")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    if result.returncode != 0 or messages or not os.path.exists(netlist):
        raise Fault("; ".join([f"yosys exit {result.returncode}"] + messages[:4]) + f", see {os.path.relpath(log, ROOT)}")
    print(f"yosys elaborated {len(netlist_modules(netlist))} modules into {os.path.relpath(netlist, ROOT)}")
    return netlist


def simulate(work, files, core_cycles, reg_cycles, phases):
    faults = []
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


def run(label, top_netlist, partition_netlist, core_cycles, reg_cycles, phases):
    print(f"label {label}")
    work = os.path.join(WORK, label)
    os.makedirs(work, exist_ok=True)
    try:
        if label == "elaborated":
            files = [elaborate(work)]
        else:
            files = netlist_sources(work, top_netlist, partition_netlist)
    except Fault as fault:
        return [str(fault)]
    return simulate(work, files + MACROS + [BENCH], core_cycles, reg_cycles, phases)


def report(label, faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"reset X check ({label}): " + ("FAIL" if faults else "PASS"))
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


# The fill count of u_port0's output FIFO loses its reset in a copy of the elaborated
# netlist, so tx0_valid must stay unknown after a full reset.
FIFO_MODULE = r"\xc_output_fifo$xc_top.u_port0.u_egress_adapt.u_output_fifo"


def remove_reset(netlist, module, register):
    text = open(netlist).read()
    body = re.search(rf"^module {re.escape(module)} \(.*?^endmodule", text, re.M | re.S)
    if not body:
        raise Fault(f"module {module} not found")
    flop = re.search(rf"^    {register} <= (\S+);$", body.group(0), re.M)
    if not flop:
        raise Fault(f"register {register} not found in {module}")
    reset = re.search(rf"^  assign {re.escape(flop.group(1))} = \S+ \? \S+ : (\S+);$", body.group(0), re.M)
    if not reset:
        raise Fault(f"no reset multiplexer ahead of {register} in {module}")
    changed = body.group(0).replace(flop.group(0), f"    {register} <= {reset.group(1)};")
    open(netlist, "w").write(text[:body.start()] + changed + text[body.end():])


def self_test_elaborated():
    print("label elaborated")
    work = os.path.join(WORK, "selftest_elaborated")
    os.makedirs(work, exist_ok=True)
    try:
        netlist = elaborate(work)
        remove_reset(netlist, FIFO_MODULE, "fill")
    except Fault as fault:
        print(f"self-test fill without reset: cannot run ({fault}) (WRONG)")
        return 1
    faults = simulate(work, [netlist] + MACROS + [BENCH], 16, 40, PHASES_NS[:1])
    caught = any(re.search(r"UNKNOWN tx0_valid", fault) for fault in faults)
    print(f"self-test fill without reset: {'fails' if faults else 'passes'} ({'ok' if caught else 'WRONG'})")
    for fault in faults[:4]:
        print(f"  {fault}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-netlist", help="synthesized xc_port, standing in for its RTL")
    parser.add_argument("--top-netlist", help="synthesized xc_top, in place of its RTL")
    parser.add_argument("--label", default="rtl", help="'elaborated' simulates the RTL as Yosys elaborates it")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.top_netlist and not arguments.partition_netlist:
        parser.error("--top-netlist needs --partition-netlist")
    if arguments.label == "elaborated" and arguments.partition_netlist:
        parser.error("the elaborated label takes no netlist")
    if arguments.self_test and arguments.label == "elaborated":
        return self_test_elaborated()
    if arguments.self_test:
        return self_test(arguments.top_netlist, arguments.partition_netlist)
    return report(arguments.label, run(arguments.label, arguments.top_netlist, arguments.partition_netlist,
                                       16, 40, PHASES_NS))


if __name__ == "__main__":
    sys.exit(main())
