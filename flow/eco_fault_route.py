import os
import re
import sys

import odb
import openroad

results = os.environ["RESULTS_DIR"]
retry_list = os.environ["XC_ECO_RETRY"]
last_try = os.environ.get("XC_ECO_LAST_TRY") == "1"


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
# spliced design and routes the nets that the rule check named.
tech = openroad.Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(os.environ["XC_ECO_ROUTE_DEF"])
design.evalTclString("set_thread_count %s" % os.environ["NUM_CORES"])
block = openroad.get_db_block()


def find_net(name):
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


routed = set()
for name in read_names(os.environ["XC_ECO_ROUTE_NETS"]) | read_names(retry_list):
    net = find_net(name)
    if net is None:
        sys.exit("[ERROR FLW-1003] ECO: no net %s in %s" % (name, os.environ["XC_ECO_ROUTE_DEF"]))
    routed.add(net.getName())
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# GUIDES
# Changed nets take the guides of the patch session's global route, held nets
# routed again the guides of the base's own, so that none of them wanders. A repair
# round widens them (XC_ECO_GUIDE_MARGIN_UM), so that a net can step round the
# ordinary held nets that stand in its way.
guide_file = os.path.join(results, "eco_fault_route.guide")
margin = round(float(os.environ.get("XC_ECO_GUIDE_MARGIN_UM", "0")) * block.getDbUnitsPerMicron())
die = block.getDieArea()
guided = set()
with open(os.path.join(results, "eco_fault.guide")) as guides, open(guide_file, "w") as kept:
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
        kept.write(line)
        guided.add(name)
unguided = [name for name in routed - guided if len(find_net(name).getITerms()) + len(find_net(name).getBTerms()) > 1]
if unguided:
    sys.exit("[ERROR FLW-1008] ECO: no guides for %d nets to route: %s" % (len(unguided), " ".join(sorted(unguided)[:10])))

# HELD NETS
# Every other routed net becomes a special net, with its shapes as special wires.
# As ordinary nets, all of them took the router's pin access from 3 to 14 minutes
# and its memory from 9 to 21 GB on the partition. The router applies no corner
# spacing or end-of-line rule against special wires, which the rule check after the
# splice makes up for. The held nets that its markers named stay ordinary, without
# guides and without their non-default rule, so the router takes their wires as
# they are and keeps every rule against them.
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


def shape_names(wire):
    return [(item.getName(), place) for item, place in wire_shapes(wire)]


fixed = {}
for name in read_names(os.environ["XC_ECO_ROUTE_FIXED"]):
    net = find_net(name)
    if net is not None and net.getName() not in routed and net.getWire() is not None:
        fixed[net.getName()] = shape_names(net.getWire())
        net.setNonDefaultRule(None)
held = 0
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in routed or net.getName() in fixed:
        continue
    held += 1
    swire = odb.dbSWire_create(net, "ROUTED")
    for item, place in wire_shapes(wire):
        odb.dbSBox_create(swire, item, *place, "NONE")
        boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
print("[INFO FLW-0990] ECO: nets to route %d, held nets %d with %d special shapes, %d held as ordinary nets"
      % (len(routed), held, boxes, len(fixed)))

# DETAILED ROUTE
# A try stops after passes 0 to 5. A stubborn-tiles pass (pass 6 or pass 8 on the
# partition) took the router from 10 to over 17 GB there with 17 violations left,
# and the clean tries ended in pass 5. Violations left against held nets do not
# clear in later passes, so their nets are routed in the next try. The last try
# goes on to pass 8, for violations between the round's own nets or against a
# supply, which passes 6 to 8 cost little memory when few are left.
design.evalTclString("source %s" % os.environ["FASTROUTE_TCL"])
design.evalTclString("read_guides %s" % guide_file)
drc_report = os.environ["XC_ECO_ROUTE_REPORT"]
arguments = ["-output_drc", drc_report, "-verbose", "1", "-droute_end_iter", "8" if last_try else "5"]
for variable, flag in (("dbProcessNode", "-db_process_node"),
                       ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if os.environ.get(variable):
        arguments += [flag, os.environ[variable]]
status = design.evalTclString("catch {tee -variable route_log {detailed_route %s}}" % " ".join(arguments))

# A pin without access point (DRT-1231) stops the router. The nets of such pins are
# listed for the next try, which routes them too.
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
    retry(stopped, "detailed route stopped (DRT-1231)")

# VIOLATIONS
# The router may move an ordinary held net. Such nets count as routed, and join
# the round's list so that the splice takes their new wires. A violation between
# held nets alone stands on wires that the router left as they were, as in the
# base, and the rule check judges it there: on build t2 the router read 22
# end-of-line violations between ordinary and special held nets.
moved = sorted(name for name, shapes in fixed.items()
               if find_net(name).getWire() is None or shape_names(find_net(name).getWire()) != shapes)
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
own = [names for names in violations if names & (routed | set(moved))]
print("[INFO FLW-0993] ECO: detailed route violations %d on routed nets, %d between held nets alone"
      % (len(own), len(violations) - len(own)))

# A held net cannot move, so a routed net in violation with one stays so: held
# signal nets that a violation names are routed in the next try too. Clock nets
# stay held.
if own:
    named = [name for name in set().union(*own) - routed - set(moved)
             if find_net(name).getSigType() not in ("CLOCK", "POWER", "GROUND")]
    reason = "%d violations on routed nets after the detailed route" % len(own)
    if not named and not last_try:
        # Listed again, the round's own nets lead to the last try.
        with open(retry_list, "a") as listed:
            listed.write("".join(name + "\n" for name in sorted(set().union(*own) & routed)))
        sys.exit("[ERROR FLW-0992] ECO: %s, none against a held net; the last try takes more passes" % reason)
    retry(named, reason)
with open(retry_list, "a") as listed:
    listed.write("".join(name + "\n" for name in moved))
print("[INFO FLW-0994] ECO: ordinary held nets moved by the router %d" % len(moved))
odb.write_db(openroad.get_db(), os.environ["XC_ECO_ROUTE_OUTPUT"])
