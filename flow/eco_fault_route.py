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
# router crashed while it wrote its result (odb::dbITerm::setAccessPoint).
tech = openroad.Tech()
tech.readLef(os.environ["TECH_LEF"])
tech.readLef(os.environ["SC_LEF"])
for lef in os.environ.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = openroad.Design(tech)
design.readDef(os.path.join(results, "5_eco_fault_placed.def"))
design.evalTclString("set_thread_count %s" % os.environ["NUM_CORES"])
block = openroad.get_db_block()

with open(os.path.join(results, "eco_fault_nets.txt")) as names:
    changed = set(names.read().split())

# HELD NETS
# Every other routed net becomes special, with its shapes as special wires and no
# ordinary wire, so that the router sees it as fixed metal and routes the changed
# nets alone.
held = set()
boxes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                odb.dbSBox_create(swire, via, x, y, "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            boxes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held.add(net.getName())
print("[INFO FLW-0990] ECO: held nets %d, special shapes %d, changed nets %d" % (len(held), boxes, len(changed)))

# DETAILED ROUTE
# Every try but the last stops after eight passes. On the partition the router's
# first stubborn-tiles pass took it from 8.8 to 19 or 22 GB, and shorts left
# against held nets did not clear in the passes after it.
design.evalTclString("source %s" % os.environ["FASTROUTE_TCL"])
design.evalTclString("read_guides %s" % os.path.join(results, "eco_fault.guide"))
drc_report = os.path.join(reports, "5_eco_fault_drc.rpt")
arguments = ["-output_drc", drc_report, "-verbose", "1"]
for variable, flag in (("dbProcessNode", "-db_process_node"),
                       ("VIA_IN_PIN_MIN_LAYER", "-via_in_pin_bottom_layer"),
                       ("VIA_IN_PIN_MAX_LAYER", "-via_in_pin_top_layer")):
    if os.environ.get(variable):
        arguments += [flag, os.environ[variable]]
if not last_try:
    arguments += ["-droute_end_iter", "7"]
status = design.evalTclString("catch {tee -variable route_log {detailed_route %s}}" % " ".join(arguments))

# A pin without access point (DRT-1231) stops the router. The nets of such pins are
# listed for the next try, which takes their wires away in the patched database too.
if status != "0":
    stopped = set()
    for line in design.evalTclString("set route_log").splitlines():
        if "DRT-1231" not in line:
            continue
        for token in re.findall(r"[^\s(),]+", line):
            iterm = block.findITerm(token)
            net = iterm.getNet() if iterm else block.findNet(token)
            if net:
                stopped.add(net.getName())
    retry(stopped, "DRT-1231")
    sys.exit("[ERROR FLW-0991] ECO: detailed route failed, and no new net to take up")

# A held net cannot move, so a changed net that shorts to it stays in violation.
# Held signal nets named in a violation are routed again in the next try. Clock
# nets stay held, since the clock tree is frozen.
violations = 0
sources = set()
with open(drc_report) as report:
    for line in report:
        if line.startswith("violation type"):
            violations += 1
        elif line.strip().startswith("srcs:"):
            sources.update(name[4:] for name in line.split() if name.startswith("net:"))
print("[INFO FLW-0993] ECO: detailed route violations %d" % violations)
if violations > 0:
    retry([name for name in sources if name in held and block.findNet(name).getSigType() != "CLOCK"],
          "violations against held nets")
odb.write_db(openroad.get_db(), os.path.join(results, "5_eco_fault_scratch.odb"))
