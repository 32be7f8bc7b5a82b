import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "scan_shift"))

from netlist import read_liberty, read_modules  # noqa: E402

INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def tie_pin(text, instance, pin, value):
    for match in INSTANCE.finditer(text):
        if re.search(instance, match.group(2)):
            body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({value})", match.group(3))
            if count != 1:
                sys.exit(f"{match.group(2)} has no pin {pin}")
            print(f"{match.group(2)}: {pin} tied to {value}")
            return text[:match.start(3)] + body + text[match.end(3):]
    sys.exit(f"no instance matches {instance}")


# the reset of each partition loses its test-mode term, as before the fix of DR-4
def hold_bypass(text, path, liberty):
    cells = read_liberty(liberty)
    top = next(iter(read_modules(path).values()))
    drivers = {}
    for cell, name, pins in top.instances:
        for pin, bits in pins.items():
            if cell in cells and cells[cell]["pins"].get(pin, {}).get("direction") == "output":
                for bit in bits:
                    drivers[bit] = (cell, name, pins)
    pending = [bits[0] for cell, _, pins in top.instances if cell not in cells
               for pin, bits in pins.items() if pin == "rst_n"]
    cone = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        cell, name, pins = drivers[net]
        if cells[cell]["sequential"] or cells[cell]["clock_gate"]:
            continue
        cone.add(name)
        for pin, bits in pins.items():
            if cells[cell]["pins"][pin]["direction"] == "input":
                pending.extend(bits)
    tied = 0
    pieces = []
    last = 0
    for match in INSTANCE.finditer(text):
        if match.group(2) in cone:
            body, count = re.subn(r"\((test_mode)\)", "(1'b0)", match.group(3))
            if count:
                print(f"{match.group(2)}: test_mode input tied to 0")
                tied += count
                pieces.append(text[last:match.start(3)] + body)
                last = match.end(3)
    if not tied:
        sys.exit("no test_mode input in the cone of a partition reset")
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["scan-cut", "reset-tie", "hold-bypass"])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--instance", default=r"u_branch_ctrl/ready\$")
    parser.add_argument("--liberty", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    arguments = parser.parse_args()
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.fault == "scan-cut":
        text = tie_pin(text, arguments.instance, "SCD", "1'b0")
    elif arguments.fault == "reset-tie":
        text = tie_pin(text, arguments.instance, "RESET_B", "1'b1")
    else:
        text = hold_bypass(text, arguments.netlist, arguments.liberty)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
