import os
import re
import sys

import odb
import openroad

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
retry_list = os.environ["XC_ECO_RETRY"]
last_try = os.environ.get("XC_ECO_LAST_TRY") == "1"


def retry(names, reason):
    retried = set()
    if os.path.exists(retry_list):
        with open(retry_list) as listed:
            retried = set(listed.read().split())
    new = sorted(set(names) - changed - retried)
    if last_try or not new:
        return
    with open(retry_list, "a") as listed:
        listed.write("".join(name + "\n" for name in new))
    sys.exit("[ERROR FLW-0992] ECO: %s on %d nets, listed in %s for the next try" % (reason, len(new), retry_list))


# SCRATCH DESIGN
# The patched design is read again from LEF and DEF. Routed from the .odb, the
# router crashed while it wrote its result (odb::dbITerm::setAccessPoint). A repair
# round reads the spliced design instead and routes only the nets that its check
# named (XC_ECO_ROUTE_DEF, XC_ECO_ROUTE_NETS).
route_def = os.environ.get("XC_ECO_ROUTE_DEF", os.path.join(results, "5_eco_fault_placed.def"))
route_nets = os.environ.get("XC_ECO_ROUTE_NETS", os.path.join(results, "eco_fault_nets.txt"))
route_output = os.environ.get("XC_ECO_ROUTE_OUTPUT", os.path.join(results, "5_eco_fault_scratch.odb"))
tech = openroad.Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(route_def)
design.evalTclString("set_thread_count %s" % os.environ["NUM_CORES"])
block = openroad.get_db_block()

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


with open(route_nets) as names:
    changed = set(names.read().split())
old_boxes = []
for name in changed:
    net = block.findNet(name)
    if net is None:
        sys.exit("[ERROR FLW-1003] ECO: no net %s in %s" % (name, route_def))
    if net.getWire() is not None:
        old_boxes += [place for _, place in wire_shapes(net.getWire()) if len(place) == 4]
        odb.dbWire_destroy(net.getWire())

# HELD NETS
# Every other routed net keeps its wire and gets no guide, so the router leaves it
# alone. The router applies corner spacing and end-of-line rules against ordinary
# nets only, not against special wires, so a repair round (XC_ECO_NEAR_UM) keeps
# held nets with metal near the old wires of the nets it routes as ordinary nets.
# Every other held net becomes special, with its shapes as special wires. Kept
# ordinary near the guides of all changed nets (27,312 nets), held nets took the
# router's pin access on the partition from 3 to 14 minutes and its first pass
# past 20 GB.
guide_file = os.path.join(results, "eco_fault_route.guide")
with open(os.path.join(results, "eco_fault.guide")) as guides, open(guide_file, "w") as kept:
    name = None
    for line in guides:
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0]
        if name in changed:
            kept.write(line)
margin = int(float(os.environ.get("XC_ECO_NEAR_UM", "0")) * block.getDbUnitsPerMicron())
bin_size = block.getDbUnitsPerMicron()
near_bins = set()
for x_min, y_min, x_max, y_max in old_boxes if "XC_ECO_NEAR_UM" in os.environ else []:
    for column in range((x_min - margin) // bin_size, (x_max + margin) // bin_size + 1):
        for row in range((y_min - margin) // bin_size, (y_max + margin) // bin_size + 1):
            near_bins.add((column, row))


def is_near(box):
    x_min, y_min, x_max, y_max = box
    return any((column, row) in near_bins
               for column in range(x_min // bin_size, x_max // bin_size + 1)
               for row in range(y_min // bin_size, y_max // bin_size + 1))


held = set()
near = set()
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in changed:
        continue
    held.add(net.getName())
    shapes = wire_shapes(wire)
    if near_bins and any(is_near(place if len(place) == 4 else place + place) for _, place in shapes):
        near.add(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for item, place in shapes:
        if len(place) == 2:
            odb.dbSBox_create(swire, item, place[0], place[1], "NONE")
        else:
            odb.dbSBox_create(swire, item, *place, "NONE")
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
print("[INFO FLW-0990] ECO: held nets %d (%d of them ordinary nets near the nets to route), special shapes %d, "
      "nets to route %d" % (len(held), len(near), boxes, len(changed)))

# DETAILED ROUTE
# Every try stops after eight passes. On the partition the router's first
# stubborn-tiles pass took it from 8.8 to 19 or 22 GB, and violations left against
# held nets did not clear in the passes after it.
design.evalTclString("source %s" % os.environ["FASTROUTE_TCL"])
design.evalTclString("read_guides %s" % guide_file)
drc_report = os.environ.get("XC_ECO_ROUTE_REPORT", os.path.join(reports, "5_eco_fault_drc.rpt"))
arguments = ["-output_drc", drc_report, "-verbose", "1", "-droute_end_iter", "7"]
for variable, flag in (("dbProcessNode", "-db_process_node"),
                       ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if os.environ.get(variable):
        arguments += [flag, os.environ[variable]]
status = design.evalTclString("catch {tee -variable route_log {detailed_route %s}}" % " ".join(arguments))


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


# A pin without access point (DRT-1231) stops the router. The nets of such pins are
# listed for the next try, which takes their wires away in the patched database too.
if status != "0":
    stopped = set()
    for line in design.evalTclString("set route_log").splitlines():
        if "DRT-1231" not in line:
            continue
        for token in re.findall(r"[^\s(),]+", line):
            iterm = block.findITerm(token)
            net = iterm.getNet() if iterm else find_net(token)
            if net:
                stopped.add(net.getName())
    retry(stopped, "DRT-1231")
    sys.exit("[ERROR FLW-0991] ECO: detailed route failed, and no new net to take up")

# VIOLATIONS
# Violations between held nets alone were in the routed base already, since the
# router changed none of their wires, and are counted apart. A held net cannot move,
# so a changed net in violation with one stays so: held signal nets named with a
# changed net are routed again in the next try. Clock nets stay held, since the
# clock tree is frozen.
violations = []
with open(drc_report) as report:
    for line in report:
        if line.startswith("violation type"):
            violations.append(set())
        elif line.strip().startswith("srcs:"):
            for name in line.split():
                net = find_net(name[4:]) if name.startswith("net:") else None
                if net:
                    violations[-1].add(net.getName())
own = [names for names in violations if names & changed]
print("[INFO FLW-0993] ECO: detailed route violations %d on changed nets, %d between held nets alone"
      % (len(own), len(violations) - len(own)))
if own:
    named = set().union(*own) & held
    retry([name for name in named if block.findNet(name).getSigType() != "CLOCK"],
          "violations against held nets")
    if "XC_ECO_NEAR_UM" not in os.environ:
        sys.exit("[ERROR FLW-1002] ECO: %d violations on changed nets after the last try" % len(own))
    print("[WARNING FLW-1007] ECO: %d violations on routed nets are left to the check" % len(own))
odb.write_db(openroad.get_db(), route_output)
