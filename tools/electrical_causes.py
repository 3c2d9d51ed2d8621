# Causes of slew and capacitance failures
#
# Run with `openroad -python -no_init -exit tools/electrical_causes.py`, with PDNAUG_ODB set to the
# routed database, PDNAUG_REPORTS to signoff's max_slew.rpt and max_capacitance.rpt files
# (separated by spaces) and PDNAUG_OUT to the table to write. Each failing pin gets its net's
# driver, fanout, routed length and the span of the net's pins, and a cause class.

import os
import re
import sys

import odb

HEADERS = ("max slew", "max capacitance", "Pin ", "---")
ROW = re.compile(r"^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$")


def fail(message):
    print(f"electrical_causes: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    check = "capacitance" if "capacitance" in os.path.basename(path) else "slew"
    rows = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip()
            if not line or line.startswith(HEADERS):
                continue
            match = ROW.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line}")
            pin, limit, value, slack = match.groups()
            rows[pin] = (check, float(limit), float(value), float(slack))
    return rows


def split_pin(name):
    # Instance names carry escaped brackets and slashes of their own, so split at the last slash
    instance, _, terminal = name.rpartition("/")
    return instance, terminal


def describe(block, pin, check, limit, value):
    units = block.getDbUnitsPerMicron()
    instance, terminal = split_pin(pin)
    inst = block.findInst(instance)
    if inst is None:
        # Timing reports drop the escapes that the database keeps on bus brackets
        inst = block.findInst(instance.replace("[", "\\[").replace("]", "\\]"))
    if inst is None:
        fail(f"instance {instance} of pin {pin} is not in the database")
    iterm = inst.findITerm(terminal)
    if iterm is None or iterm.getNet() is None:
        fail(f"pin {pin} has no net in the database")
    net = iterm.getNet()

    # Find the driver and the span of the net's pins
    driver = None
    sinks = 0
    xs, ys = [], []
    for other in net.getITerms():
        found, x, y = other.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
        if other.isOutputSignal():
            driver = other
        elif other.isInputSignal():
            sinks += 1
    for bterm in net.getBTerms():
        found, x, y = bterm.getFirstPinLocation()
        if found:
            xs.append(x)
            ys.append(y)
    span = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / units if xs else 0.0
    wire = net.getWire()
    routed = wire.getLength() / units if wire is not None else 0.0

    if driver is None:
        driver_name, driver_master, driver_block = "port", "port", False
    else:
        driver_name = f"{driver.getInst().getName()}/{driver.getMTerm().getName()}"
        driver_master = driver.getInst().getMaster().getName()
        driver_block = driver.getInst().getMaster().isBlock()
    pin_block = inst.getMaster().isBlock()
    detour = routed / span if span > 0 else 0.0

    # Name the cause
    if check == "capacitance" and pin_block:
        cause = "SRAM output limit"
    elif check == "slew" and pin_block:
        cause = "SRAM input limit"
    elif driver_block:
        cause = "SRAM output drive"
    elif detour > 1.5:
        cause = "long detour"
    else:
        cause = "long wire"
    return [check, pin, f"{limit:g}", f"{value:g}", net.getName(), driver_name, driver_master, str(sinks),
            f"{routed:.1f}", f"{span:.1f}", f"{detour:.2f}", cause]


def main():
    for name in ("PDNAUG_ODB", "PDNAUG_REPORTS", "PDNAUG_OUT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    reports = os.environ["PDNAUG_REPORTS"].split()
    for path in reports + [os.environ["PDNAUG_ODB"]]:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # Read the failures
    failures = []
    for path in reports:
        rows = read_report(path)
        print(f"electrical_causes: {len(rows)} failing pins in {path}")
        failures += [(pin,) + row for pin, row in rows.items()]

    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["PDNAUG_ODB"])
    block = db.getChip().getBlock()

    # Describe each pin
    table = [describe(block, pin, check, limit, value) for pin, check, limit, value, _ in failures]
    with open(os.environ["PDNAUG_OUT"], "w") as out:
        out.write("# written by tools/electrical_causes.py from " + " ".join(reports) + "\n")
        out.write("check\tpin\tlimit\tvalue\tnet\tdriver\tdriver_master\tsinks\trouted_um\tspan_um\tdetour\tcause\n")
        for row in table:
            out.write("\t".join(row) + "\n")

    counts = {}
    for row in table:
        counts[(row[0], row[-1])] = counts.get((row[0], row[-1]), 0) + 1
    for (check, cause), count in sorted(counts.items()):
        print(f"electrical_causes: {check}: {count} pins, {cause}")
    print(f"electrical_causes: wrote {len(table)} rows to {os.environ['PDNAUG_OUT']}")


main()
