import os
import re
import sys

import odb
import openroad

results = os.environ["RESULTS_DIR"]
retry_list = os.environ["XC_ECO_RETRY"]
last_try = os.environ.get("XC_ECO_LAST_TRY") == "1"
markers_path = os.environ.get("XC_ECO_ROUTE_MARKERS", "")


def read_names(path):
    if not os.path.exists(path):
        return set()
    with open(path) as names:
        return set(names.read().split())


def retry(names, reason):
    new = sorted(set(names) - routed)
    if last_try or not new:
        sys.exit("[ERROR FLW-0991] ECO: %s, and no further try" % reason)
    with open(retry_list, "a") as listed:
        listed.write("".join(name + "\n" for name in new))
    sys.exit("[ERROR FLW-0992] ECO: %s, %d nets listed for the next try" % (reason, len(new)))


# SCRATCH DESIGN
# The design is read again from LEF and DEF. Routed from the .odb, the router
# crashed while it wrote its result (odb::dbITerm::setAccessPoint). The first round
# reads the patched design and routes the changed nets. A repair round reads the
# spliced design and routes again the nets that the last rule check named.
tech = openroad.Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(os.environ["XC_ECO_ROUTE_DEF"])
design.evalTclString("set_thread_count %s" % os.environ["NUM_CORES"])
block = openroad.get_db_block()
micron = block.getDbUnitsPerMicron()


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


def read_markers(path):
    markers = []
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                markers.append([line.split(":", 1)[1].strip(), [], None])
            elif line.strip().startswith("srcs:"):
                markers[-1][1] = [name[4:] for name in line.split() if name.startswith("net:")]
            else:
                found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)",
                                  line)
                if found:
                    markers[-1][2] = found
    return markers


def blind(rule):
    return "corner" in rule.lower() or "eol" in rule.lower() or "endofline" in rule.lower()


# PIN ACCESS
# A corner-spacing or end-of-line marker on M1 to M3 whose box lies within
# XC_ECO_PIN_ACCESS_UM of a pin of one of its nets stands on a pin's access: the
# router chose that access with the other net as a special wire, against which it
# applies neither rule, and a blockage there cannot move a via on a pin. The held
# signal net of such a marker is routed again instead, so that the router chooses
# both accesses as ordinary nets.
pin_reach = round(float(os.environ.get("XC_ECO_PIN_ACCESS_UM", "0.06")) * micron)


def at_pin_access(found, names):
    if found is None:
        return False
    layer = block.getDb().getTech().findLayer(found.group(5))
    if layer is None or layer.getRoutingLevel() < 1 or layer.getRoutingLevel() > 3:
        return False
    x_min, y_min, x_max, y_max = (round(float(value) * micron) for value in found.groups()[:4])
    for name in names:
        net = find_net(name)
        if net is None:
            continue
        for iterm in net.getITerms():
            box = iterm.getBBox()
            if box.xMin() - pin_reach <= x_max and x_min <= box.xMax() + pin_reach and \
                    box.yMin() - pin_reach <= y_max and y_min <= box.yMax() + pin_reach:
                return True
    return False


# NETS OF THE ROUND
# The first round routes the changed nets, a repair round the rerouted nets that
# the rule check named, and both the nets that an earlier try listed (DRT-1231).
routed = set()
for name in read_names(os.environ["XC_ECO_ROUTE_NETS"]) | read_names(retry_list):
    net = find_net(name)
    if net is None:
        sys.exit("[ERROR FLW-1003] ECO: no net %s in %s" % (name, os.environ["XC_ECO_ROUTE_DEF"]))
    routed.add(net.getName())
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# A repair round also routes again the held signal nets of the last check's
# markers that the router applies against special wires (shorts, spacing), and of
# its corner-spacing and end-of-line markers at a pin's access (above).
stood = set()
if markers_path:
    for rule, names, found in read_markers(markers_path.split()[-1]):
        if blind(rule) and not at_pin_access(found, names):
            continue
        for name in names:
            net = find_net(name)
            if net is not None and net.getName() not in routed and net.getWire() is not None and \
                    net.getSigType() not in ("CLOCK", "POWER", "GROUND"):
                stood.add(net.getName())
    print("[INFO FLW-1012] ECO: held signal nets of the last check's markers routed again %d" % len(stood))
    for name in stood:
        routed.add(name)
        odb.dbWire_destroy(find_net(name).getWire())
    with open(retry_list, "a") as listed:
        listed.write("".join(name + "\n" for name in sorted(stood)))

# GUIDES
# Changed nets take the guides of the patch session's global route, held nets
# routed again the guides of the base's own, so that none of them wanders. A repair
# round widens them (XC_ECO_GUIDE_MARGIN_UM), so that a net can step round the
# blockages below.
guide_file = os.path.join(results, "eco_fault_route.guide")
margin = round(float(os.environ.get("XC_ECO_GUIDE_MARGIN_UM", "0")) * micron)
die = block.getDieArea()
guided = set()
with open(os.path.join(results, "eco_fault.guide")) as guides, open(guide_file, "w") as written:
    name = None
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0]
        if name not in routed:
            continue
        if len(fields) == 5 and margin:
            x_min, y_min, x_max, y_max = (int(value) for value in fields[:4])
            line = "%d %d %d %d %s\n" % (max(x_min - margin, die.xMin()), max(y_min - margin, die.yMin()),
                                         min(x_max + margin, die.xMax()), min(y_max + margin, die.yMax()), fields[4])
        written.write(line)
        guided.add(name)
unguided = [name for name in routed - guided if len(find_net(name).getITerms()) + len(find_net(name).getBTerms()) > 1]
if unguided:
    sys.exit("[ERROR FLW-1008] ECO: no guides for %d nets to route: %s" % (len(unguided), " ".join(sorted(unguided)[:10])))

# HELD NETS
# Every other routed net becomes a special net, with its shapes as special wires.
# As ordinary nets, all of them took the router's pin access from 3 to 14 minutes
# and its memory from 9 to 21 GB on the partition, and 7,942 ordinary neighbours
# of the changed nets' guides still took its first pass to 16.5 GB at 20%. The
# router applies no corner spacing or end-of-line rule against special wires.
# XC_ECO_HELD_BLOCKAGES=1 holds them as routing blockages of their own wire and via
# shapes instead, against which it applies both, but its first pass then grew to
# 13.1 GB at 40% on the partition.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                shapes.append((shape.getTechVia() or shape.getVia(), shape.getViaXY()))
            else:
                shapes.append((shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


special = os.environ.get("XC_ECO_HELD_BLOCKAGES") != "1"
held = 0
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in routed:
        continue
    held += 1
    if special:
        swire = odb.dbSWire_create(net, "ROUTED")
    for item, place in wire_shapes(wire):
        if special:
            odb.dbSBox_create(swire, item, *place, "NONE")
        elif isinstance(item, odb.dbTechLayer):
            odb.dbObstruction_create(block, item, *place)
        else:
            x, y = place
            for box in item.getBoxes():
                odb.dbObstruction_create(block, box.getTechLayer(), x + box.xMin(), y + box.yMin(),
                                         x + box.xMax(), y + box.yMax())
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()

# BLOCKAGES
# Each corner-spacing or end-of-line marker of the earlier rule checks, on a
# routing layer above M1, becomes a routing blockage XC_ECO_BLOCKAGE_UM larger on
# each side, and so does a short or a spacing marker with a clock net. The router
# keeps its spacing to a blockage, so it moves the wire end or corner of the marker
# away from the held wire, in the round that routes its net again and in every
# later one. A short or a spacing marker with a held signal net stands on a pin's
# access or a wire that the router could not step round, and that net is routed
# again (above), and so is the held signal net of a corner-spacing or end-of-line
# marker at a pin's access, which becomes no blockage. With the held nets as
# blockages, only markers with a supply net, which stays special, become blockages.
bloat = round(float(os.environ.get("XC_ECO_BLOCKAGE_UM", "0.01")) * micron)
blockages = 0
for path in markers_path.split():
    for rule, names, found in read_markers(path):
        nets = [find_net(name) for name in names]
        supply = any(net is not None and net.getSigType() in ("POWER", "GROUND") for net in nets)
        clock = any(net is not None and net.getSigType() == "CLOCK" for net in nets)
        if found is None or not (blind(rule) and supply or special and (blind(rule) or clock)):
            continue
        if blind(rule) and not supply and not clock and at_pin_access(found, names):
            continue
        layer = block.getDb().getTech().findLayer(found.group(5))
        if layer is None or layer.getRoutingLevel() < 2:
            continue
        x_min, y_min, x_max, y_max = (round(float(value) * micron) for value in found.groups()[:4])
        odb.dbObstruction_create(block, layer, x_min - bloat, y_min - bloat, x_max + bloat, y_max + bloat)
        blockages += 1
print("[INFO FLW-0990] ECO: nets to route %d, held nets %d with %d shapes, %d blockages at earlier markers"
      % (len(routed), held, boxes, blockages))

# DETAILED ROUTE
# The router stops after XC_ECO_ROUTE_END_ITER, ahead of its stubborn-tiles passes:
# one took it from 4 to 17.5 GB on the partition with 23 violations left (round 2,
# pass 5, four threads). In single steps, a pass that ripped up the nets of each
# marker (rip-up mode 0) took it from 7.4 to 17.6 GB with 236 markers. Its first
# three passes and the first of its guides-tiles passes stayed under 9 GB.
# Violations left are judged by the rule check, whose new markers lead to the next
# round.
design.evalTclString("source %s" % os.environ["FASTROUTE_TCL"])
design.evalTclString("read_guides %s" % guide_file)
drc_report = os.environ["XC_ECO_ROUTE_REPORT"]
arguments = ["-output_drc", drc_report, "-verbose", "1", "-droute_end_iter", os.environ.get("XC_ECO_ROUTE_END_ITER", "3")]
for variable, flag in (("dbProcessNode", "-db_process_node"),
                       ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if os.environ.get(variable):
        arguments += [flag, os.environ[variable]]
status = design.evalTclString("catch {tee -variable route_log {detailed_route %s}} route_error" % " ".join(arguments))
route_log = design.evalTclString('expr {[info exists route_log] ? $route_log : ""}') + "\n" + \
    design.evalTclString("set route_error")

# A pin without access point (DRT-1231) stops the router. The nets of such pins are
# listed for the next try, which routes them too. Any other stop ends the stage.
if status != "0" and "DRT-1231" not in route_log:
    sys.exit("[ERROR FLW-1011] ECO: detailed route stopped: %s" % route_log.strip().splitlines()[-1:])
if status != "0":
    stopped = set()
    for line in route_log.splitlines():
        if "DRT-1231" not in line:
            continue
        for token in re.findall(r"[^\s(),]+", line):
            iterm = block.findITerm(token)
            net = iterm.getNet() if iterm else find_net(token)
            if net:
                stopped.add(net.getName())
    retry(stopped, "detailed route stopped (DRT-1231)")

# VIOLATIONS
# Violations left after the last step are judged by the rule check, whose new
# markers lead to the next round.
violations = []
if os.path.exists(drc_report):
    with open(drc_report) as report:
        for line in report:
            if line.startswith("violation type"):
                violations.append(set())
            elif line.strip().startswith("srcs:"):
                violations[-1].update(name[4:] for name in line.split() if name.startswith("net:"))
own = [names for names in violations if names & routed]
print("[INFO FLW-0993] ECO: detailed route violations %d on routed nets, %d others"
      % (len(own), len(violations) - len(own)))
odb.write_db(openroad.get_db(), os.environ["XC_ECO_ROUTE_OUTPUT"])
