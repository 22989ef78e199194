import os
import re
import subprocess
import sys

import odb
import openroad

# DESIGN RULE CHECK OF THE SPLICED ECO
# The router of flow/eco_fault_route.py does not apply corner spacing and
# end-of-line rules against the special wires of the held nets, so the spliced
# database is checked here with every net ordinary again. Tiles that hold metal of a
# routed net are checked, and markers that name a routed net are kept.
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("read_db %s" % os.environ["XC_ECO_CHECK_ODB"])
design.evalTclString("set_thread_count %s" % os.environ["NUM_CORES"])
block = openroad.get_db_block()

# TILES
# Each check_drc call spends about 16 s reading the design, so the tiles are large.
# A tile is checked with a margin, and a marker counts in the tile that holds its
# lower left corner, so that one at a tile's edge is counted once.
micron = block.getDbUnitsPerMicron()
tile = 36 * micron
margin = micron


def check_tile(column, row, scratch):
    x_low, y_low = column * tile, row * tile
    design.evalTclString("drt::check_drc -box {%d %d %d %d} -output_file %s -marker_name eco_check"
                         % (x_low - margin, y_low - margin, x_low + tile + margin, y_low + tile + margin, scratch))
    with open(scratch) as markers:
        lines = markers.read().splitlines()
    os.remove(scratch)
    found = []
    for index, line in enumerate(lines):
        if not line.startswith("violation type") or index + 2 >= len(lines):
            continue
        place = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\)", lines[index + 2])
        if place is None:
            continue
        x, y = (round(float(value) * micron) for value in place.groups())
        if x_low <= x < x_low + tile and y_low <= y < y_low + tile:
            found.append(lines[index:index + 3])
    return found


# The start database's markers in given tiles, for a check of the ECO (below).
if "XC_ECO_CHECK_TILES" in os.environ:
    with open(os.environ["XC_ECO_CHECK_TILES"]) as listed, open(os.environ["XC_ECO_CHECK_REPORT"], "w") as report:
        for line in listed:
            column, row = (int(value) for value in line.split())
            for marker in check_tile(column, row, os.environ["XC_ECO_CHECK_REPORT"] + ".tile"):
                report.write("\n".join(marker) + "\n")
    sys.exit(0)

with open(os.environ["XC_ECO_CHECK_NETS"]) as names:
    routed = set(names.read().split())
tiles = set()
for name in routed:
    net = block.findNet(name)
    if net is None:
        sys.exit("[ERROR FLW-1004] ECO check: no net %s" % name)
    wire = net.getWire()
    if wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            for column in range((shape.xMin() - margin) // tile, (shape.xMax() + margin) // tile + 1):
                for row in range((shape.yMin() - margin) // tile, (shape.yMax() + margin) // tile + 1):
                    tiles.add((column, row))

# CHECK
# A marker counts if it names a routed net and the start database has no marker of
# the same rule at the same place: the base's own, at a cell's pins say, are
# judged at its sign-off.
report_path = os.environ["XC_ECO_CHECK_REPORT"]
markers = {}
for column, row in sorted(tiles):
    for marker in check_tile(column, row, report_path + ".tile"):
        ours = [item[4:] for item in marker[1].split() if item.startswith("net:") and item[4:] in routed]
        if ours:
            markers.setdefault((column, row), []).append((marker, ours))

known = set()
if markers:
    with open(report_path + ".tiles", "w") as listed:
        listed.write("".join("%d %d\n" % key for key in sorted(markers)))
    environment = dict(os.environ, XC_ECO_CHECK_ODB=os.environ["XC_ECO_CHECK_START"],
                       XC_ECO_CHECK_TILES=report_path + ".tiles", XC_ECO_CHECK_REPORT=report_path + ".start")
    subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                   env=environment, check=True)
    with open(report_path + ".start") as start:
        lines = start.read().splitlines()
    known = {(lines[index], lines[index + 2]) for index in range(0, len(lines) - 2, 3)}

named = set()
count = 0
kept = 0
with open(report_path, "w") as report:
    for key in sorted(markers):
        for marker, ours in markers[key]:
            if (marker[0], marker[2]) in known:
                kept += 1
                continue
            count += 1
            report.write("\n".join(marker) + "\n")
            named.update(ours)

with open(os.environ["XC_ECO_CHECK_NAMED"], "w") as listed:
    listed.write("".join(name + "\n" for name in sorted(named)))
print("[INFO FLW-1005] ECO check: %d tiles, %d markers on routed nets, %d nets named; %d markers as in the start "
      "database" % (len(tiles), count, len(named), kept))
if count > 0:
    design.evalTclString("write_def %s" % os.environ["XC_ECO_CHECK_DEF"])
