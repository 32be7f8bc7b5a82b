#!/usr/bin/env python3
import fnmatch
import os
import re
import sys

# The database reader lives inside OpenROAD, so a plain python3 run starts the script again there.
try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

FLOW = os.path.dirname(os.path.abspath(__file__))
BUILD = os.path.join(os.path.dirname(FLOW), "build", "flow")
UTILIZATION_TOLERANCE = 0.03
SIGNAL_LAYERS = ("Metal2", "Metal5")
SYNCHRONIZER_FIRST_STAGE = "*/meta*"
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


def settings(level):
    found = {}
    with open(os.path.join(FLOW, level, "config.mk")) as config:
        for line in config:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line.strip())
            if match and "$(" not in match.group(2):
                found[match.group(1)] = match.group(2).strip()
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, shape):
    return tuple(microns(block, v) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


def check_utilization(block, config, level):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        # At the top the partitions and the channels between them are no part of the strip that the target sizes.
        if level != "tnc_branch" and master.isBlock():
            core_area -= area
            continue
        used += area
    if level != "tnc_branch":
        for blockage in block.getBlockages():
            if not blockage.isSoft() and blockage.getMaxDensity() in (0, 100):
                box = blockage.getBBox()
                core_area -= microns(block, box.getDX()) * microns(block, box.getDY())
    target = float(config["CORE_UTILIZATION"])
    utilization = used / core_area
    print(f"utilization {100 * utilization:.1f}% of a {core_area:.0f} um2 core, target {100 * target:.0f}%")
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.1f}% is more than {100 * UTILIZATION_TOLERANCE:.0f} points from {100 * target:.0f}%")


def side_of(block, bterm):
    die = block.getDieArea()
    pins = bterm.getBPins()
    if not pins:
        return None
    box = pins[0].getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(block, config):
    sides = {side: config.get(f"{side.upper()}_PORTS", "").split() for side in ("north", "south", "east", "west")}
    default = config.get("DEFAULT_PORT_SIDE", "")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        expected = expected[0] if expected else default
        actual = side_of(block, bterm)
        check(actual is not None, f"port {name} has no pin")
        check(actual == expected, f"port {name} is on the {actual} edge, not the {expected}")
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                check(layer in ("Metal2", "Metal3", "Metal4", "Metal5"), f"port {name} has a pin on {layer}")


def macros_of(block, master):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == master), key=lambda i: i.getName())


def check_branch_macros(block, config):
    core = box_of(block, block.getCoreArea())
    site, row = 0.48, 3.78
    banks = macros_of(block, "RM_IHPSG13_1P_256x64_c2_bm_bist")
    buffers = macros_of(block, "RM_IHPSG13_1P_512x32_c2_bm_bist")
    check(len(banks) == 2 and len(buffers) == 1, f"found {len(banks)} banks and {len(buffers)} alignment buffers")
    if len(banks) != 2 or len(buffers) != 1:
        return
    upper, lower = sorted(banks, key=lambda i: -i.getBBox().yMin())
    buffer = buffers[0]
    upper_box, lower_box, buffer_box = (box_of(block, i.getBBox()) for i in (upper, lower, buffer))
    check(upper.getOrient() == "R0", f"upper bank {upper.getName()} is {upper.getOrient()}, not R0")
    check(lower.getOrient() == "MX", f"lower bank {lower.getName()} is {lower.getOrient()}, not MX")
    check(buffer.getOrient() == "R0", f"alignment buffer {buffer.getName()} is {buffer.getOrient()}, not R0")
    east_gap = float(config["EAST_GAP"])
    check(abs(core[2] - upper_box[2] - east_gap) <= site + 0.01 and core[3] - upper_box[3] <= row + 0.01,
          f"upper bank is not at the north edge, {east_gap:.0f} um from the east edge: {upper_box}")
    check(abs(lower_box[0] - upper_box[0]) < 0.01, "the banks do not stand one above the other")
    check(lower_box[1] - core[1] <= 0.01, f"lower bank is not at the south edge: {lower_box}")
    check(lower_box[3] < buffer_box[1] and buffer_box[3] < upper_box[1], "alignment buffer is not between the banks")
    check(abs(buffer_box[2] - upper_box[2]) <= site + 0.01, f"alignment buffer is not under the banks' east edge: {buffer_box}")
    gap = upper_box[0] - core[0]
    check(gap >= float(config["WEST_GAP"]) - row, f"west gap beside the banks is {gap:.1f} um")

    # keep-outs: a hard halo on each macro's west side
    blockages = [(box_of(block, b.getBBox()), b) for b in block.getBlockages()]
    for inst, box in ((upper, upper_box), (lower, lower_box), (buffer, buffer_box)):
        check(any(abs(b[2] - box[0]) < 0.01 and b[1] < box[3] and b[3] > box[1] and not blockage.isSoft()
                  for b, blockage in blockages), f"no halo on the west side of {inst.getName()}")


def check_top_macros(block, config):
    branches = macros_of(block, "tnc_branch")
    check([i.getName() for i in branches] == [f"u_branch{b}" for b in range(4)],
          f"partitions are {[i.getName() for i in branches]}")
    boxes = [box_of(block, i.getBBox()) for i in branches]
    for inst, box in zip(branches, boxes):
        check(inst.getOrient() == "R0", f"{inst.getName()} is {inst.getOrient()}, not R0")
    for left, right in zip(boxes, boxes[1:]):
        channel = right[0] - left[2]
        check(0 < channel <= float(config["BRANCH_CHANNEL_MAX"]), f"channel between partitions is {channel:.1f} um")
        check(abs(left[1] - right[1]) < 0.01, "partitions do not stand in one row")
    die = box_of(block, block.getDieArea())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check(abs(aspect - float(config["DIE_ASPECT"])) < 0.05, f"die is {aspect:.2f}:1")
    # south ports under their branch, north aux ports above it
    for bterm in block.getBTerms():
        match = re.match(r"(rx|cor|aux|clk_aux)(\d)", bterm.getName())
        if match and bterm.getBPins():
            x = microns(block, bterm.getBPins()[0].getBBox().xCenter())
            box = boxes[int(match.group(2))]
            check(box[0] <= x <= box[2], f"port {bterm.getName()} is not over its partition")


def clock_source(block, iterm, depth=0):
    net = iterm.getNet()
    if net is None or depth > 20:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for driver in net.getITerms():
        if driver.isOutputSignal():
            inst = driver.getInst()
            name = inst.getMaster().getName()
            pin = "CLK" if "slgcp" in name or "lgcp" in name else "A"
            source = inst.findITerm(pin)
            return clock_source(block, source, depth + 1) if source else None
    return None


def check_scan(block, config):
    domains = dict(item.split(":") for item in config["SCAN_CHAINS"].split())
    flops = [i for i in block.getInsts() if re.match(r"sg13g2_s?dfrbpq?_", i.getMaster().getName())]
    plain = [i.getName() for i in flops if not i.getMaster().getName().startswith("sg13g2_s")]
    check(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    chained = set()
    for clock, bit in domains.items():
        out = block.findBTerm(f"scan_out[{bit}]")
        check(out is not None, f"no port scan_out[{bit}]")
        if out is None:
            continue
        chain = []
        net = out.getNet()
        while net is not None:
            drivers = [it for it in net.getITerms() if it.isOutputSignal()]
            if not drivers:
                break
            inst = drivers[0].getInst()
            master = inst.getMaster().getName()
            if master.startswith("sg13g2_buf_"):
                net = inst.findITerm("A").getNet()
                continue
            if not master.startswith("sg13g2_sdf") or inst.getName() in chained or inst in chain:
                break
            chain.append(inst)
            net = inst.findITerm("SCD").getNet()
        starts = net is not None and any(b.getName() == f"scan_in[{bit}]" for b in net.getBTerms())
        check(starts, f"chain {bit} does not reach scan_in[{bit}] from scan_out[{bit}]")
        check(chain, f"chain {bit} is empty")
        if not chain:
            continue
        sources = {clock_source(block, i.findITerm("CLK")) for i in chain}
        print(f"chain {bit}: {len(chain)} flops on {', '.join(sorted(str(s) for s in sources))}")
        check(sources == {clock}, f"chain {bit} mixes or misses its domain {clock}: {sources}")
        last = chain[0].getName()
        check(not fnmatch.fnmatchcase(last, SYNCHRONIZER_FIRST_STAGE), f"chain {bit} ends on the synchronizer stage {last}")
        chained.update(i.getName() for i in chain)
    missing = [i.getName() for i in flops if i.getName() not in chained]
    check(not missing, f"{len(missing)} scan flops on no chain, such as {missing[:3]}")


def check_layers(block, config):
    check((config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")) == SIGNAL_LAYERS,
          f"signal layers are {config.get('MIN_ROUTING_LAYER')} to {config.get('MAX_ROUTING_LAYER')}, not Metal2 to Metal5")
    top = config["PDN_TOP_LAYER"]
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        check(net is not None, f"no supply net {name}")
        if net is None:
            continue
        layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(layers == {top}, f"supply pins of {name} are on {sorted(layers)}, not {top}")


def main():
    arguments = [a for a in sys.argv[1:] if not a.startswith("-")]
    if not arguments:
        sys.exit("usage: check_floorplan.py LEVEL [DATABASE]")
    level = arguments[0]
    path = arguments[1] if len(arguments) > 1 else os.path.join(BUILD, level, "6_place.odb")
    if not os.path.exists(path):
        sys.exit(f"FAIL no database {path}")
    config = settings(level)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    check_utilization(block, config, level)
    check_pins(block, config)
    if level == "tnc_branch":
        check_branch_macros(block, config)
    else:
        check_top_macros(block, config)
    check_scan(block, config)
    check_layers(block, config)
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"floorplan and scan of {level}: as planned")


main()
