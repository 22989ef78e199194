#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from scan_flush import copy_in, write_netlist  # noqa: E402

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
ABSTRACT = os.path.join(ROOT, "build", "xc_port", "abstract")
WORK = os.path.join(ROOT, "build", "checks", "flat_timing")
SESSIONS = [("func", "slow", "setup hold"), ("func", "fast", "hold"),
            ("shift", "slow", "setup hold"), ("shift", "fast", "hold")]
CORNER_TAGS = {"slow": "SS", "fast": "FF"}

# Tool lines that carry no result. Any other line fails the check. clk (914 ps) and
# reg_clk (5 ns) have no common period, and every path between them is bounded by
# set_max_delay, which needs none.
HARMLESS = [
    re.compile(r"^Warning 1010: No common period was found between clocks clk and reg_clk\.$"),
    re.compile(r"^Warning 1212: \S+asap7sc7p5t_\S+ line \d+, timing group from output port\.$"),
    re.compile(r"^Warning 198: \S+ line \d+, module (TAPCELL|FILLER|DECAP)\w* not found\. Creating black box for \S+\.$"),
    re.compile(r"^(OpenSTA \S+ .*Copyright.*|License GPLv3.*|This is free software.*|under certain conditions.*"
               r"|This program comes with ABSOLUTELY NO WARRANTY.*|)$"),
]
RESULT = re.compile(r"^FLAT (\w+) (\w+) (setup|hold) wns (-?[\d.e+]+) tns (-?[\d.e+]+)$")
BOUNDARY = re.compile(r"^FLAT (\w+) (\w+) (setup|hold) boundary (-?[\d.e+]+) (\S+) (\S+)$")
DONE = re.compile(r"^FLAT DONE (\w+) (\w+)$")
CLOCK = re.compile(r"^CLOCK \S+ .*$")


# The platform's Liberty sets, at each threshold, and the SRAM's typical view.
def liberty(corner):
    tag = CORNER_TAGS[corner]
    names = [f"AO_{{vt}}_{tag}_nldm_211120.lib.gz", f"INVBUF_{{vt}}_{tag}_nldm_220122.lib.gz",
             f"OA_{{vt}}_{tag}_nldm_211120.lib.gz", f"SIMPLE_{{vt}}_{tag}_nldm_211120.lib.gz",
             f"SEQ_{{vt}}_{tag}_nldm_220123.lib"]
    files = [os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_" + name.format(vt=vt))
             for vt in ("RVT", "LVT", "SLVT") for name in names]
    return files + [os.path.join(PLATFORM, "lib", "NLDM", "fakeregfile_64x64.lib")]


def stage(path):
    match = re.match(r"(\d)_", os.path.basename(path))
    return int(match.group(1)) if match else 0


# PARASITICS
# Before routing, the placement estimate of the platform's wire RC stands in for
# extraction, and every figure is an estimate. Clock nets are estimated on M5, as
# the flow estimates them.
def estimate(odb, spef, extra_libraries):
    script = os.path.join(WORK, f"estimate_{os.path.basename(spef)}.tcl")
    libraries = liberty("slow") + extra_libraries
    open(script, "w").write("".join(f"read_liberty {name}\n" for name in libraries) +
                            f"read_db {odb}\nsource {PLATFORM}/setRC.tcl\nset_wire_rc -clock -layer M5\n"
                            f"estimate_parasitics -placement -spef_file {spef}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(spef):
        raise RuntimeError(f"openroad could not estimate {spef}: {result.stderr.strip()[-300:]}")


def prepare(top_odb, port_odb, top_spef, port_spef):
    os.makedirs(WORK, exist_ok=True)
    for path in (top_odb, port_odb, top_spef, port_spef):
        if path and not os.path.exists(path):
            raise FileNotFoundError(path)
    files = {}
    estimated = False
    for level, odb, spef in (("xc_top", top_odb, top_spef), ("xc_port", port_odb, port_spef)):
        copy = os.path.join(WORK, f"{level}.odb")
        copy_in(odb, copy)
        files[f"{level}_netlist"] = os.path.join(WORK, f"{level}.v")
        write_netlist(copy, files[f"{level}_netlist"], WORK)
        files[f"{level}_spef"] = os.path.join(WORK, f"{level}.spef")
        if spef:
            copy_in(spef, files[f"{level}_spef"])
        elif stage(odb) < 5:
            abstract = [os.path.join(ABSTRACT, "xc_port_slow.lib")] if level == "xc_top" else []
            for path in abstract:
                if not os.path.exists(path):
                    raise FileNotFoundError(path)
            estimate(copy, files[f"{level}_spef"], abstract)
            estimated = True
        else:
            raise FileNotFoundError(f"SPEF of the routed {os.path.basename(odb)}")
        print(f"{level}: {os.path.relpath(odb, ROOT)}, parasitics "
              + (os.path.relpath(spef, ROOT) if spef else "estimated from placement"))
    files["tree_built"] = int(stage(top_odb) >= 4 and stage(port_odb) >= 4)
    return files, estimated


def run_session(files, mode, corner, checks, sdc):
    environment = dict(os.environ, XC_LIBERTY=" ".join(liberty(corner)), XC_PORT_NETLIST=files["xc_port_netlist"],
                       XC_TOP_NETLIST=files["xc_top_netlist"], XC_TOP_SPEF=files["xc_top_spef"],
                       XC_PORT_SPEF=files["xc_port_spef"], XC_TREE_BUILT=str(files["tree_built"]),
                       XC_SDC=sdc, XC_MODE=mode, XC_CORNER=corner, XC_CHECKS=checks, XC_REPORT_DIR=WORK)
    environment.pop("XC_FLOW", None)
    log = os.path.join(WORK, f"{mode}_{corner}.log")
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                capture_output=True, text=True, env=environment, timeout=3600)
    except subprocess.TimeoutExpired:
        return [], [], [f"{mode} {corner}: sta timed out"]
    open(log, "w").write(result.stdout + result.stderr)
    results, paths, faults = [], [], []
    done = False
    for line in (result.stdout + result.stderr).splitlines():
        if RESULT.match(line):
            results.append(RESULT.match(line).groups())
        elif BOUNDARY.match(line):
            paths.append(BOUNDARY.match(line).groups())
        elif DONE.match(line):
            done = True
        elif CLOCK.match(line) and "XC_CLOCK_REPORT" in environment:
            continue
        elif not any(pattern.match(line) for pattern in HARMLESS):
            faults.append(f"{mode} {corner}: unparsed line: {line}")
    if result.returncode != 0 or not done:
        faults.append(f"{mode} {corner}: sta exit {result.returncode}, log {os.path.relpath(log, ROOT)}")
    if len(results) != len(checks.split()):
        faults.append(f"{mode} {corner}: {len(results)} of {len(checks.split())} results")
    return results, paths, faults


def generic(name):
    return re.sub(r"^((?:rx|tx)|u_port)\d", r"\1*", name)


def check(files, estimated, sdc_override=None):
    faults = []
    note = " (estimate: placement parasitics)" if estimated else ""
    for mode, corner, checks in SESSIONS:
        sdc = sdc_override or os.path.join(ROOT, "constraints", f"xc_top.{mode}.sdc")
        results, paths, session_faults = run_session(files, mode, corner, checks, sdc)
        faults += session_faults
        for _, _, kind, wns, tns in results:
            print(f"{mode:5} {corner:4} {kind:5} WNS {float(wns):9.1f} ps  TNS {float(tns):11.1f} ps{note}")
            if float(wns) < 0:
                faults.append(f"{mode} {corner} {kind}: WNS {float(wns):.1f} ps, TNS {float(tns):.1f} ps{note}")
        # The six partitions repeat each path, so the worst of each kind is shown once.
        shown = {}
        for _, _, kind, slack, start, end in paths:
            key = (kind, generic(start), generic(end))
            if key not in shown:
                shown[key] = (float(slack), start, end, 0)
            shown[key] = shown[key][:3] + (shown[key][3] + 1,)
        for kind in checks.split():
            worst = [(key, value) for key, value in shown.items() if key[0] == kind][:6]
            for _, (slack, start, end, copies) in worst:
                print(f"    {kind} across the boundary {slack:8.1f} ps  {start} -> {end} ({copies} alike)")
            functional = [path for path in paths if path[2] == kind and not path[5].endswith("/SI")]
            if functional:
                _, _, _, slack, start, end = functional[0]
                print(f"    {kind} across the boundary, worst off the scan inputs {float(slack):8.1f} ps  {start} -> {end}")
    return faults


def report(faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print("flat timing: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# SELF-TEST
# A missing partition SPEF, and the functional SDC at a 100 ps clock, must fail.
def self_test(top_odb, port_odb, top_spef, port_spef):
    # The self-test works in a folder of its own: make runs it beside the check,
    # and in one folder it rewrote the netlists and SPEF that the check's sessions
    # were reading.
    global WORK
    WORK = os.path.join(WORK, "selftest")
    wrong = 0
    try:
        prepare(top_odb, port_odb, top_spef, os.path.join(WORK, "no_such.spef"))
        print("self-test missing SPEF: passes (WRONG)")
        wrong += 1
    except FileNotFoundError as missing:
        print(f"self-test missing SPEF: fails (ok); {missing} is missing")
    files, estimated = prepare(top_odb, port_odb, top_spef, port_spef)
    fast_clock = os.path.join(WORK, "selftest_100ps.sdc")
    text = open(os.path.join(ROOT, "constraints", "xc_top.func.sdc")).read()
    open(fast_clock, "w").write(text.replace("create_clock -name clk -period 914", "create_clock -name clk -period 100"))
    global SESSIONS
    SESSIONS = [("func", "slow", "setup")]
    faults = check(files, estimated, fast_clock)
    print(f"self-test 100 ps clock: {'fails' if faults else 'passes'} ({'ok' if faults else 'WRONG'}); {faults[:1]}")
    return 1 if wrong or not faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--port-odb", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--port-spef")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        try:
            return self_test(arguments.top_odb, arguments.port_odb, arguments.top_spef, arguments.port_spef)
        except (FileNotFoundError, RuntimeError) as error:
            return report([f"{error}"])
    try:
        files, estimated = prepare(arguments.top_odb, arguments.port_odb, arguments.top_spef, arguments.port_spef)
    except FileNotFoundError as missing:
        return report([f"{missing} is missing"])
    except RuntimeError as error:
        return report([f"{error}"])
    return report(check(files, estimated))


if __name__ == "__main__":
    sys.exit(main())
