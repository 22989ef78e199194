import argparse
import csv
import hashlib
import os
import pathlib
import sys

CORNERS = {"ss": "SS, 0.63 V, 100 C", "tt": "TT, 0.70 V, 25 C", "ff": "FF, 0.77 V, 0 C"}
MODES = ["func", "shift"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--root", type=pathlib.Path, required=True)
parser.add_argument("--revision", required=True)
parser.add_argument("--views", type=pathlib.Path, required=True)
parser.add_argument("--level", action="append", required=True, help="LEVEL=RESULTS_DIR")
args = parser.parse_args()
root = os.path.abspath(args.root)
flow_home = os.environ.get("FLOW_HOME", "")


# Paths inside the project relative to its root, and the kit's under $FLOW_HOME. The
# build folder is often a link, so paths are not resolved.
def name(path):
    path = os.path.abspath(path)
    if flow_home and path.startswith(os.path.abspath(flow_home) + os.sep):
        return "$FLOW_HOME" + path[len(os.path.abspath(flow_home)):]
    relative = os.path.relpath(path, root)
    return path if relative.startswith("..") else relative


# EXPECTED VIEWS
# Each row: file, level, view, corner or mode, sources, note
rows = []
sources = set()
for entry in args.level:
    level, results = entry.split("=", 1)
    results = pathlib.Path(results)
    folder = args.views / level
    database = results / "6_final.odb"
    layout = results / "6_final.gds"
    sources.update([(level, database), (level, layout)])

    extraction = {}
    record = folder / "extraction.txt"
    if record.exists():
        for line in record.read_text().splitlines():
            corner, rules, *model = line.split(maxsplit=2)
            extraction[corner] = f"{name(rules)}, {' '.join(model)}"
    shared = len(set(extraction.values())) == 1 and len(extraction) == len(CORNERS)

    rows.append((folder / f"{level}.gds", level, "GDS", "", [layout], "copy of the routed layout"))
    rows.append((folder / f"{level}.lef", level, "LEF", "", [database], "abstract, occupied layers bloated"))
    rows.append((folder / f"{level}.v", level, "netlist", "", [database], "physical-only cells removed"))
    for corner, conditions in CORNERS.items():
        rules = extraction.get(corner)
        note = f"extraction rules {rules}" if rules else "no extraction record"
        if rules and shared:
            note += "; one rule set in the kit, so SS, TT and FF come from one extraction"
        rows.append((folder / f"{level}_{corner}.spef", level, "SPEF", conditions, [database], note))
    for corner, conditions in CORNERS.items():
        inputs = [database, folder / f"{level}_{corner}.spef"]
        note = "one corner loaded; func constraints without set_driving_cell"
        if level == "xc_top":
            inputs.append(args.views / "xc_port" / f"xc_port_{corner}.lib")
            note += "; partitions by their Liberty view of this corner"
        rows.append((folder / f"{level}_{corner}.lib", level, "Liberty", conditions, inputs, note))
    for mode in MODES:
        inputs = [database, pathlib.Path(root, "constraints", f"{level}.{mode}.sdc")]
        rows.append((folder / f"{level}_{mode}.sdc", level, "SDC", mode, inputs, "written after reading the committed constraints at SS"))

# MANIFEST
missing = [row[0] for row in rows if not row[0].is_file() or row[0].stat().st_size == 0]
for path in missing:
    print(f"views: {name(path)} was not written", file=sys.stderr)
for row in rows:
    if row[0].exists() and row[2] == "SPEF" and row[5] == "no extraction record":
        missing.append(row[0])
        print(f"views: {name(row[0])} has no extraction record", file=sys.stderr)

manifest = args.views / "manifest.csv"
with open(manifest, "w", newline="") as stream:
    table = csv.writer(stream)
    table.writerow(["file", "revision", "level", "view", "corner or mode", "bytes", "sha256", "source", "note"])
    for path, level, view, condition, inputs, note in rows:
        if path in missing:
            continue
        table.writerow([name(path), args.revision, level, view, condition, path.stat().st_size, digest(path),
                        " ".join(name(source) for source in inputs), note])
    for level, source in sorted(sources):
        table.writerow([name(source), args.revision, level, "source database", "", source.stat().st_size,
                        digest(source), "", "routed database of the revision"])

print(f"views: {len(rows) - len(missing)} of {len(rows)} views of revision {args.revision} in {name(manifest)}")
sys.exit(1 if missing else 0)
