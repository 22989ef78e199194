import os
import re
import sys

import odb
import openroad

# RULE CHECK OF THE SPLICED ECO
# The router of flow/eco_fault_route.py applies no corner spacing or end-of-line
# rule against the held nets' special wires, so the spliced database is checked
# here, with every net ordinary again, in tiles around the nets of the last round.
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString("read_db %s" % os.environ["XC_ECO_CHECK_ODB"])
design.evalTclString("set_thread_count %s" % os.environ["NUM_CORES"])
block = openroad.get_db_block()

# The checker reads every guide of the design at each call: without them a call
# took 12.4 s instead of 15.3 s on the partition.
for net in block.getNets():
    net.clearGuides()

# TILES
# Only tiles with wires of the round's nets are checked. On the partition a call
# took 9 s on a 12 um square and 12 s on a 20 um one, and one over 200 x 60 um grew
# past 30 GB, so the tiles are 24 um. Each is checked with a margin, and a marker
# counts in the tile that holds its lower left corner.
micron = block.getDbUnitsPerMicron()
tile = 24 * micron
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
            found.append([text.strip() for text in lines[index:index + 3]])
    return found


def read_known():
    known = {}
    path = os.environ["XC_ECO_CHECK_KNOWN"]
    if not os.path.exists(path):
        return known
    with open(path) as start:
        lines = start.read().splitlines()
    index = 0
    while index < len(lines):
        if lines[index].startswith("tile "):
            key = tuple(int(value) for value in lines[index].split()[1:])
            known[key] = set()
            index += 1
        else:
            known[key].add((lines[index], lines[index + 2]))
            index += 3
    return known


# The start database's markers in the tiles listed, for a check of the ECO (below).
# They are kept in a file that later rounds read again. This runs in a session of
# its own ahead of the ECO's check, since both databases in memory at once took the
# check to 10.2 GB.
if "XC_ECO_CHECK_TILES" in os.environ:
    known = read_known()
    with open(os.environ["XC_ECO_CHECK_TILES"]) as listed, open(os.environ["XC_ECO_CHECK_KNOWN"], "a") as start:
        for line in listed:
            column, row = (int(value) for value in line.split())
            if (column, row) in known:
                continue
            start.write("tile %d %d\n" % (column, row))
            for marker in check_tile(column, row, os.environ["XC_ECO_CHECK_KNOWN"] + ".tile"):
                start.write("\n".join(marker) + "\n")
    sys.exit(0)


def read_names(path):
    with open(path) as names:
        return set(names.read().split())


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


last_round = read_names(os.environ["XC_ECO_CHECK_NETS"])
tiles = set()
for name in last_round:
    net = find_net(name)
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
report_path = os.environ["XC_ECO_CHECK_REPORT"]
with open(report_path + ".tiles", "w") as listed:
    listed.write("".join("%d %d\n" % key for key in sorted(tiles)))
if os.environ.get("XC_ECO_CHECK_LIST") == "1":
    sys.exit(0)

# CHECK
# A marker counts if it names a net of any round and the start database has no
# marker of the same rule at the same place in that tile. The base has markers of
# its own that its sign-off passes, at a cell's pins say.
rerouted = read_names(os.environ["XC_ECO_CHECK_ALL"])
markers = []
for column, row in sorted(tiles):
    for marker in check_tile(column, row, report_path + ".tile"):
        ours = [item[4:] for item in marker[1].split() if item.startswith("net:") and item[4:] in rerouted]
        if ours:
            markers.append(((column, row), marker))

known = read_known()
missing = sorted({key for key, _ in markers} - set(known))
if missing:
    sys.exit("[ERROR FLW-1010] ECO check: no markers of the start database in %d tiles, first %d %d"
             % ((len(missing),) + missing[0]))

# NETS FOR THE NEXT ROUND
# The nets that a round has routed and that a new marker names are mended in the
# next round, and every new marker becomes a blockage there. Routing the held nets
# of the markers again instead moved the markers on: on build t2 two held nets
# routed in round 2 were named in 16 of its 26 new markers.
named = set()
count = 0
kept = 0
with open(report_path, "w") as report:
    for key, marker in markers:
        if (marker[0], marker[2]) in known[key]:
            kept += 1
            continue
        count += 1
        report.write("\n".join(marker) + "\n")
        named.update(item[4:] for item in marker[1].split() if item.startswith("net:") and item[4:] in rerouted)

with open(os.environ["XC_ECO_CHECK_NAMED"], "w") as listed:
    listed.write("".join(name + "\n" for name in sorted(named)))
changed = read_names(os.environ["XC_ECO_CHECK_CHANGED"])
print("[INFO FLW-1005] ECO check: %d tiles, %d new markers on rerouted nets, %d nets to mend; %d markers as in "
      "the start database" % (len(tiles), count, len(named), kept))
print("[INFO FLW-1006] ECO: unchanged nets rerouted so far %d" % len(rerouted - changed))
if count > 0:
    design.evalTclString("write_def %s" % os.environ["XC_ECO_CHECK_DEF"])
