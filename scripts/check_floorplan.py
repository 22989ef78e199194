#!/usr/bin/env python3
import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# TARGETS
# Utilization after global placement: scan flops are in, the tree and most repair
# are not, so the band sits below the routed target of 54%.
TARGETS = {
    "xc_port": {
        "utilization": (44.0, 58.0),
        "macros": 12,
        "orientations": {"R0", "MY"},
        "keep_out_um": 1.0,
        "chains": 8,
        "min_layer": "M2",
        "max_layer": "M6",
        "supply_layer": "M6",
        "north": ("rx_", "tx_"),
        "south": ("fab_", "cfg_", "clk", "rst_n", "scan_"),
    },
    "xc_top": {
        "utilization": (30.0, 75.0),
        "macros": 6,
        "orientations": {"R0", "MX"},
        "keep_out_um": 0.0,
        "chains": 16,
        "min_layer": "M2",
        "max_layer": "M7",
        "supply_layer": "M7",
        "north": (),
        "south": (),
    },
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "rows": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x, y, x + count_x * step_x, y + max(count_y, 1) * max(step_y, 1)))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orientation)
        elif entry.strip().startswith("-"):
            name, master = entry.split()[1:3]
            design["components"][name] = (master, "UNPLACED", 0, 0, "N")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name:
            design["pins"][name.group(1)] = (
                (int(placed.group(1)), int(placed.group(2))) if placed else None,
                layer.group(1) if layer else None,
            )
    return design


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "chain":
            chains.append([])
        else:
            chains[-1].append((words[1], words[2]))
    return chains


def unescape(name):
    return name.replace("\\", "")


def check(level, def_path, config_path, chains_path):
    target = TARGETS[level]
    faults = []
    design = read_def(def_path)
    dbu = design["dbu"]
    components = design["components"]
    macro_masters = {"fakeregfile_64x64"} if level == "xc_port" else {"xc_port"}
    lefs = [os.path.join(PLATFORM, "lef", name) for name in os.listdir(os.path.join(PLATFORM, "lef"))
            if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef")]
    lefs.append(os.path.join(PLATFORM, "lef", "fakeregfile_64x64.lef"))
    abstract = os.path.join(ROOT, "build", "xc_port", "abstract", "xc_port.lef")
    if level == "xc_top":
        lefs.append(abstract)
    sizes = read_lef_sizes(lefs)

    # UTILIZATION
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    used = 0.0
    for name, (master, status, x, y, orientation) in components.items():
        if master not in sizes:
            faults.append(f"{name}: master {master} has no LEF size")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        used += sizes[master][0] * sizes[master][1]
        if status == "UNPLACED":
            faults.append(f"{name} is not placed")
    utilization = 100.0 * used / core_area
    low, high = target["utilization"]
    print(f"utilization {utilization:.1f}% of {core_area:.0f} um2 (band {low}..{high})")
    if not low <= utilization <= high:
        faults.append(f"utilization {utilization:.1f}% is outside {low}..{high}%")

    # MACROS
    macros = {name: value for name, value in components.items() if value[0] in macro_masters}
    if len(macros) != target["macros"]:
        faults.append(f"{len(macros)} macros, expected {target['macros']}")
    boxes = []
    for name, (master, status, x, y, orientation) in macros.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        boxes.append((name, box, orientation))
        legal = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}.get(orientation, orientation)
        if legal not in target["orientations"]:
            faults.append(f"macro {unescape(name)} is {legal}")
        if status not in ("FIXED", "FIRM"):
            faults.append(f"macro {unescape(name)} is {status}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"macro {unescape(name)} leaves the core")

    # KEEP-OUTS
    # No row reaches into the keep-out ring around a macro. Once the cells are
    # legalized on their rows, no cell centre lies in the ring either; global
    # placement still leaves cells between rows and over macro edges.
    keep_out = round(target["keep_out_um"] * dbu)
    for macro, box, _ in boxes:
        ring = (box[0] - keep_out, box[1] - keep_out, box[2] + keep_out, box[3] + keep_out)
        for row in rows:
            if row[0] < ring[2] and ring[0] < row[2] and row[1] < ring[3] and ring[1] < row[3]:
                faults.append(f"a row at {row[0] / dbu:.2f} {row[1] / dbu:.2f} reaches into the keep-out of {unescape(macro)}")
                break
    row_origins = {row[1] for row in rows}
    legalized = all(y in row_origins for master, status, x, y, orientation in components.values()
                    if master not in macro_masters and status != "UNPLACED")
    if legalized:
        for name, (master, status, x, y, orientation) in components.items():
            if master in macro_masters or master not in sizes or master.startswith("TAPCELL"):
                continue
            center_x = x + sizes[master][0] * dbu / 2
            center_y = y + sizes[master][1] * dbu / 2
            for macro, box, _ in boxes:
                if box[0] - keep_out < center_x < box[2] + keep_out and box[1] - keep_out < center_y < box[3] + keep_out:
                    faults.append(f"{unescape(name)} sits in the keep-out of {unescape(macro)}")
                    break

    # PINS
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    for pin, (location, layer) in design["pins"].items():
        base = unescape(pin)
        if base in ("VDD", "VSS"):
            if layer != target["supply_layer"]:
                faults.append(f"supply pin {base} on {layer}, expected {target['supply_layer']}")
            continue
        if location is None:
            faults.append(f"pin {base} is not placed")
            continue
        x, y = location
        side = "north" if y >= die[3] - dbu else "south" if y <= die[1] + dbu else "east or west"
        for edge in ("north", "south"):
            if base.startswith(target[edge]) and side != edge:
                faults.append(f"pin {base} is on the {side} edge, expected {edge}")
        if level == "xc_port" and base == "clk" and abs(x - middle) > 2 * dbu:
            faults.append(f"clk is {(x - middle) / dbu:.1f} um from the middle of the south edge")
        bit = re.match(r"fab_(?:in|out)\[(\d+)\]", base)
        if level == "xc_port" and bit:
            plane = int(bit.group(1)) // 66
            group = [box for name, box, _ in boxes if re.search(rf"plane\D*{plane}\D", unescape(name))]
            if group and not min(b[0] for b in group) <= x <= max(b[2] for b in group):
                faults.append(f"pin {base} is not under macro group {plane}")

    # CHAINS
    if chains_path:
        chains = read_chains(chains_path)
        if len(chains) != target["chains"]:
            faults.append(f"{len(chains)} scan chains, expected {target['chains']}")
        scan_flops = {unescape(name) for name, value in components.items() if value[0].startswith("SDFH")}
        seen = set()
        lengths = []
        for index, chain in enumerate(chains):
            flops = [unescape(name) for kind, name in chain if kind == "flop"]
            lengths.append(len(flops) + sum(1 for kind, _ in chain if kind == "block"))
            for flop in flops:
                if flop in seen:
                    faults.append(f"{flop} is on two chains")
                seen.add(flop)
            if level == "xc_port" and (not chain or chain[-1][0] != "lockup"):
                faults.append(f"chain {index} leaves the partition without a lockup latch")
        missing = scan_flops - seen
        if missing:
            faults.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
        if lengths and max(lengths) > 1.1 * min(lengths) + 2:
            faults.append(f"chains unbalanced: {min(lengths)} to {max(lengths)} elements")
        print(f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} elements")

    # ROUTING LAYERS
    settings = read_config(config_path)
    for key, expected in (("MIN_ROUTING_LAYER", target["min_layer"]), ("MAX_ROUTING_LAYER", target["max_layer"])):
        if settings.get(key) != expected:
            faults.append(f"{key} is {settings.get(key)}, expected {expected}")

    return faults


def report(faults):
    for fault in faults:
        print(f"FAIL: {fault}")
    print("floorplan check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# SELF-TEST
# Each broken copy of the placed partition and its settings must fail.
def self_test(good_def, chains):
    config = os.path.join(ROOT, "flow", "xc_port", "config.mk")
    work = os.path.join(ROOT, "build", "xc_port", "floorplan_selftest")
    for path in (good_def, chains):
        if not os.path.exists(path):
            print(f"FAIL: {path} is missing; run make flow-ci first")
            return 1
    os.makedirs(work, exist_ok=True)
    text = open(good_def).read()
    die_top = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)

    def patched(name, old, new, count=1):
        pattern = re.compile(old, re.M)
        if not pattern.search(text):
            raise SystemExit(f"self-test: no match for {old}")
        path = os.path.join(work, name)
        open(path, "w").write(pattern.sub(new, text, count=count))
        return path

    cases = [
        ("good", good_def, config, chains, False),
        ("macro turned R180", patched("macro_r180.def", r"(fakeregfile_64x64 \+ (?:FIRM|FIXED) \( -?\d+ -?\d+ \)) \S+", r"\1 S"),
         config, chains, True),
        ("fab_out pin on the north edge",
         patched("pin_north.def", r"(- fab_out\[0\] [^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )-?\d+( \))", rf"\g<1>{die_top}\2"),
         config, chains, True),
    ]
    shifted = re.search(r"(fakeregfile_64x64 \+ (?:FIRM|FIXED) \( )(-?\d+)( -?\d+ \) N )", text)
    cases.append(("macro moved into its keep-out",
                  patched("macro_shifted.def", re.escape(shifted.group(0)),
                          f"{shifted.group(1)}{int(shifted.group(2)) - 500}{shifted.group(3)}"),
                  config, chains, True))
    layers = os.path.join(work, "config_m7.mk")
    open(layers, "w").write(open(config).read().replace("MAX_ROUTING_LAYER = M6", "MAX_ROUTING_LAYER = M7"))
    cases.append(("routing up to M7", good_def, layers, chains, True))
    short_chain = os.path.join(work, "chains_short.txt")
    lines = open(chains).read().splitlines()
    drop = next(index for index, line in enumerate(lines) if " flop " in line)
    open(short_chain, "w").write("\n".join(lines[:drop] + lines[drop + 1:]) + "\n")
    cases.append(("a flop left off its chain", good_def, config, short_chain, True))

    failures = 0
    for label, def_path, config_path, chains_path, should_fail in cases:
        faults = check("xc_port", def_path, config_path, chains_path)
        failed = bool(faults)
        verdict = "ok" if failed == should_fail else "WRONG"
        print(f"self-test {label}: {'fails' if failed else 'passes'} ({verdict}); {faults[:1]}")
        failures += failed != should_fail
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--config")
    parser.add_argument("--chains")
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        base = os.path.join(ROOT, "build", "xc_port", "results", "asap7", "xc_port", "base")
        return self_test(arguments.def_path or os.path.join(base, "3_3_place_gp.def"),
                         arguments.chains or os.path.join(base, "scan_chains.txt"))
    if not (arguments.level and arguments.def_path and arguments.config):
        parser.error("--level, --def and --config are needed")
    for path in (arguments.def_path, arguments.config, arguments.chains):
        if path and not os.path.exists(path):
            print(f"FAIL: {path} is missing")
            return 1
    return report(check(arguments.level, arguments.def_path, arguments.config, arguments.chains))


if __name__ == "__main__":
    sys.exit(main())
