"""Distance from each main-sample die pin of the top to the partition's own port buffer.

The rx and cor nets of the top run straight from the die's south pins to the partitions' pins,
and the first and last cells on them are the port buffers inside each partition (on rx, the
hold delay cell that the partition's ECO puts ahead of the buffer). The distance is the
Manhattan length from the die pin's centre to that cell's pin, with the partition's
placement applied.
"""

import re
import statistics
import sys

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def centre(box):
    return (box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0


def main():
    top = load(sys.argv[1])
    branch = load(sys.argv[2])

    buffers = {}
    for bterm in branch.getBTerms():
        name = bterm.getName()
        if not re.match(r"^(rx|cor)_", name):
            continue
        found = None
        for iterm in bterm.getNet().getITerms():
            if iterm.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                found = iterm
        if found is None:
            sys.exit(f"partition port {name} has no port buffer")
        buffers[name] = centre(found.getBBox())

    distances = {"rx": [], "cor": []}
    worst = {"rx": None, "cor": None}
    for bterm in top.getBTerms():
        match = re.match(r"^(rx|cor)(\d)_(data|valid)(\[\d+\])?$", bterm.getName())
        if not match:
            continue
        kind, index, field, bit = match.group(1), match.group(2), match.group(3), match.group(4) or ""
        partition = top.findInst(f"u_branch{index}")
        origin_x, origin_y = [value / 1000.0 for value in partition.getLocation()]
        buffer_x, buffer_y = buffers[f"{kind}_{field}{bit}"]
        pin_x, pin_y = centre(bterm.getBBox())
        distance = abs(origin_x + buffer_x - pin_x) + abs(origin_y + buffer_y - pin_y)
        distances[kind].append(distance)
        if worst[kind] is None or distance > worst[kind][0]:
            worst[kind] = (distance, bterm.getName())
    for kind in ("rx", "cor"):
        values = distances[kind]
        if len(values) != 132:
            sys.exit(f"expected 132 {kind} pins, found {len(values)}")
        print(f"{kind}: {len(values)} pins, die pin to the partition's port buffer "
              f"{min(values):.1f} to {max(values):.1f} um, median {statistics.median(values):.1f} um, "
              f"longest {worst[kind][1]}")


if __name__ == "__main__":
    main()
