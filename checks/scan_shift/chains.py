import argparse
import os
import sys

from netlist import NetlistError, read_liberty, read_modules

# clock of each scan bit, from the interface's tables of test ports
EXPECTED_CLOCKS = {
    "tnc_branch": ["clk_dsp", "clk_aux"],
    "plumet_tnc": ["clk_dsp", "clk_aux0", "clk_dsp", "clk_aux1", "clk_dsp", "clk_aux2", "clk_dsp", "clk_aux3",
                   "clk_dsp", "clk_ring", "clk_aux0", "clk_aux1", "clk_aux2", "clk_aux3"],
}

SCAN_DATA = "SCD"
SCAN_ENABLE = "SCE"
PARTITION_RESET = "rst_n"


class Design:
    def __init__(self, netlists, liberty, models):
        self.cells = read_liberty(liberty)
        self.model_directions = {}
        for path in models:
            for module in read_modules(path, ports_only=True).values():
                self.model_directions[module.name] = module.directions
        self.modules = {}
        for path in netlists:
            self.modules.update(read_modules(path))
        used = {cell for module in self.modules.values() for cell, _, _ in module.instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"expected one top module, found {tops}")
        self.top = self.modules[tops[0]]
        self.parent = []
        self.names = []
        self.instances = []
        self.partitions = []
        self.constants = {value: self.new_net("const:" + value) for value in "01xz"}
        self.ports = {}
        binding = {}
        for port, direction, bits in self.top.port_bits():
            for bit in bits:
                binding[bit] = self.new_net(bit)
                self.ports[bit] = (direction, binding[bit])
        self.flatten(self.top, "", binding)
        self.drivers = {}
        for value, net in self.constants.items():
            self.drivers[self.find(net)] = ("const", value)
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.drive(net, ("port", bit))
        for index, (cell, path, pins) in enumerate(self.instances):
            for pin, nets in pins.items():
                if self.direction(cell, pin) == "output":
                    for net in nets:
                        self.drive(net, ("cell", index, pin))

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def drive(self, net, driver):
        root = self.find(net)
        if root in self.drivers and self.drivers[root] != driver:
            raise NetlistError(f"net {self.name(root)} has two drivers: {self.describe(self.drivers[root])} "
                               f"and {self.describe(driver)}")
        self.drivers[root] = driver

    def name(self, net):
        return self.names[self.find(net)].replace("\\", "")

    def describe(self, driver):
        if driver[0] == "cell":
            cell, path, _ = self.instances[driver[1]]
            return f"{path} ({cell}) pin {driver[2]}"
        return f"{driver[0]} {driver[1]}"

    def direction(self, cell, pin):
        if cell in self.cells:
            return self.cells[cell]["pins"].get(pin, {}).get("direction")
        if cell in self.model_directions:
            return self.model_directions[cell].get(pin)
        raise NetlistError(f"no model gives the pins of {cell}")

    def flatten(self, module, prefix, binding):
        local = dict(binding)

        def net(bit):
            if bit.startswith("const:"):
                return self.constants[bit[6:]]
            if bit not in local:
                local[bit] = self.new_net(prefix + bit)
            return local[bit]

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(net(target), net(source))
        for cell, name, pins in module.instances:
            path = prefix + name.lstrip("\\")
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for port, _, bits in child.port_bits():
                    connected = pins.get(port, [])
                    if connected and len(connected) != len(bits):
                        raise NetlistError(f"{path}: port {port} has {len(bits)} bits, {len(connected)} connected")
                    for index, bit in enumerate(bits):
                        child_binding[bit] = net(connected[index]) if connected else self.new_net(f"{path}/{bit}")
                self.partitions.append((path, cell, child_binding))
                self.flatten(child, path + "/", child_binding)
            else:
                self.instances.append((cell, path, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))

    def kind(self, cell):
        info = self.cells.get(cell)
        if info is None:
            return "macro"
        if info["clock_gate"]:
            return "clock_gate"
        if info["sequential"]:
            return info["sequential"]
        inputs = [pin for pin, data in info["pins"].items() if data["direction"] == "input"]
        outputs = [data for data in info["pins"].values() if data["direction"] == "output"]
        if len(outputs) == 1 and not inputs and outputs[0]["function"] in ("0", "1"):
            return "tie" + outputs[0]["function"]
        if len(outputs) == 1 and len(inputs) == 1:
            function = outputs[0]["function"].replace("(", "").replace(")", "")
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        return "logic"

    def input_pin(self, cell):
        return next(pin for pin, data in self.cells[cell]["pins"].items() if data["direction"] == "input")

    def through_buffers(self, net):
        inverted = False
        for _ in range(10000):
            driver = self.drivers.get(self.find(net))
            if driver is None or driver[0] != "cell":
                return driver, net, inverted
            cell, _, pins = self.instances[driver[1]]
            kind = self.kind(cell)
            if kind not in ("buffer", "inverter"):
                return driver, net, inverted
            inverted ^= kind == "inverter"
            net = pins[self.input_pin(cell)][0]
        raise NetlistError(f"buffer loop at {self.name(net)}")

    def clock_source(self, net):
        inverted = False
        for _ in range(100):
            driver, net, flipped = self.through_buffers(net)
            inverted ^= flipped
            if driver is None:
                raise NetlistError(f"clock net {self.name(net)} has no driver")
            if driver[0] == "port":
                return driver[1], inverted
            if driver[0] == "cell" and self.kind(self.instances[driver[1]][0]) == "clock_gate":
                net = self.instances[driver[1]][2]["CLK"][0]
                continue
            raise NetlistError(f"clock net {self.name(net)} comes from {self.describe(driver)}")
        raise NetlistError(f"clock path too deep at {self.name(net)}")

    def reset_kind(self, net):
        driver, net, inverted = self.through_buffers(net)
        if driver is None:
            raise NetlistError(f"reset net {self.name(net)} has no driver")
        value = None
        if driver[0] == "const":
            value = driver[1]
        elif driver[0] == "cell" and self.kind(self.instances[driver[1]][0]) in ("tie0", "tie1"):
            value = self.kind(self.instances[driver[1]][0])[3]
        if value is None:
            return "reset"
        if (value == "1") != inverted:
            return "none"
        raise NetlistError(f"reset net {self.name(net)} is held active")

    def cone_flops(self, net):
        found = set()
        seen = set()
        pending = [net]
        while pending:
            root = self.find(pending.pop())
            if root in seen:
                continue
            seen.add(root)
            driver = self.drivers.get(root)
            if driver is None or driver[0] != "cell":
                continue
            cell, _, pins = self.instances[driver[1]]
            kind = self.kind(cell)
            if kind == "ff":
                found.add(driver[1])
            elif kind in ("buffer", "inverter", "logic"):
                for pin, nets in pins.items():
                    if self.direction(cell, pin) == "input":
                        pending.extend(nets)
        return found


def trace_chains(design):
    top = design.top.name
    if top not in EXPECTED_CLOCKS:
        raise NetlistError(f"no chain table for {top}")
    expected = EXPECTED_CLOCKS[top]
    width = len(design.top.bits_of("scan_out"))
    if width != len(expected) or len(design.top.bits_of("scan_in")) != width:
        raise NetlistError(f"{top} has {width} scan outputs, the interface gives {len(expected)}")
    scan_enable = design.find(design.ports["scan_en"][1])

    holds = set()
    for path, cell, binding in design.partitions:
        flops = design.cone_flops(binding[PARTITION_RESET])
        if not flops:
            raise NetlistError(f"no restart-hold flop drives {path}/{PARTITION_RESET}")
        holds |= flops

    chains = []
    errors = []
    for bit in range(width):
        try:
            chains.append(trace_chain(design, bit, expected[bit], scan_enable, holds))
        except NetlistError as error:
            errors.append(f"chain {bit}: {error}")
            chains.append(None)

    flops = [index for index, (cell, _, _) in enumerate(design.instances) if design.kind(cell) == "ff"]
    if not errors:
        on_chains = {flop["index"] for chain in chains for flop in chain["flops"]}
        outside = [index for index in flops if index not in on_chains]
        for index in outside[:10]:
            cell, path, _ = design.instances[index]
            errors.append(f"flop {path} ({cell}) is on no chain")
        if len(outside) > 10:
            errors.append(f"{len(outside) - 10} more flops are on no chain")
    return chains, holds, len(flops), errors


def trace_chain(design, bit, clock, scan_enable, holds):
    net = design.ports[f"scan_out[{bit}]"][1]
    flops = []
    driver, net, inverted = design.through_buffers(net)
    output_inverted = inverted
    visited = set()
    while True:
        pin = f"{SCAN_DATA} of {flops[-1]['name']}" if flops else f"scan_out[{bit}]"
        if driver is None:
            raise NetlistError(f"{pin} is on net {design.name(net)}, which has no driver")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{bit}]":
                raise NetlistError(f"starts at port {driver[1]}")
            break
        if driver[0] == "const":
            raise NetlistError(f"{pin} is tied to {driver[1]}")
        cell, path, pins = design.instances[driver[1]]
        if design.kind(cell) != "ff" or SCAN_DATA not in pins or driver[2] not in ("Q", "Q_N"):
            raise NetlistError(f"passes through {design.describe(driver)}")
        if driver[1] in visited:
            raise NetlistError(f"loops at {path}")
        visited.add(driver[1])
        source, clock_inverted = design.clock_source(pins["CLK"][0])
        if source != clock:
            raise NetlistError(f"{path} is clocked by {source}, the chain by {clock}")
        if clock_inverted:
            raise NetlistError(f"{path} is clocked by the inverse of {source}")
        _, enable_net, enable_inverted = design.through_buffers(pins[SCAN_ENABLE][0])
        if design.find(enable_net) != scan_enable or enable_inverted:
            raise NetlistError(f"{path} takes {SCAN_ENABLE} from {design.name(enable_net)}")
        flop = {
            "index": driver[1],
            "name": path,
            "cell": cell,
            "reset": design.reset_kind(pins["RESET_B"][0]) == "reset" if "RESET_B" in pins else False,
            "hold": driver[1] in holds,
            "q_inverted": driver[2] == "Q_N",
        }
        flops.append(flop)
        driver, net, inverted = design.through_buffers(pins[SCAN_DATA][0])
        flop["path_inverted"] = inverted
    flops.reverse()
    # inversion between the previous element (scan_in or flop p - 1) and flop p
    previous_q = False
    for flop in flops:
        flop["invert"] = flop["path_inverted"] ^ previous_q
        previous_q = flop["q_inverted"]
    return {"bit": bit, "clock": clock, "flops": flops, "output_invert": output_inverted ^ previous_q}


def hex_mask(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= int(bit) << position
    return value


def write_outputs(design, chains, holds, flop_count, out):
    os.makedirs(out, exist_ok=True)
    top = design.top
    clocks = sorted({chain["clock"] for chain in chains})
    longest = max(len(chain["flops"]) for chain in chains)
    width = len(chains)

    with open(os.path.join(out, "chains.txt"), "w") as handle:
        handle.write(f"{top.name}: {len(chains)} chains, {flop_count} flops, {len(holds)} restart-hold flops\n")
        for chain in chains:
            flops = chain["flops"]
            handle.write(f"chain {chain['bit']}: scan_in[{chain['bit']}] to scan_out[{chain['bit']}], "
                         f"clock {chain['clock']}, length {len(flops)}, "
                         f"reset {sum(flop['reset'] for flop in flops)}, "
                         f"restart-hold {sum(flop['hold'] for flop in flops)}\n")
        for chain in chains:
            handle.write(f"\nchain {chain['bit']}\n")
            for position, flop in enumerate(chain["flops"]):
                flags = " ".join(name for name in ("reset", "hold", "invert") if flop[name])
                handle.write(f"{position} {flop['name']} {flop['cell']} {flags}\n".rstrip() + "\n")

    def vector(values, bits):
        return "'{" + ", ".join(f"{bits}'h{value:x}" for value in values) + "}"

    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {width};\n")
        handle.write(f"localparam int CLOCKS = {len(clocks)};\n")
        handle.write(f"localparam int LONGEST = {longest};\n")
        handle.write("localparam int LENGTH [CHAINS] = '{" +
                     ", ".join(str(len(chain["flops"])) for chain in chains) + "};\n")
        handle.write("localparam int DOMAIN [CHAINS] = '{" +
                     ", ".join(str(clocks.index(chain["clock"])) for chain in chains) + "};\n")
        handle.write("localparam string CLOCK_NAME [CLOCKS] = '{" +
                     ", ".join(f'"{clock}"' for clock in clocks) + "};\n")
        handle.write("localparam bit OUTPUT_INVERT [CHAINS] = '{" +
                     ", ".join(str(int(chain["output_invert"])) for chain in chains) + "};\n")
        for name, field in (("RESET_MASK", "reset"), ("HOLD_MASK", "hold"), ("INVERT_MASK", "invert")):
            masks = [hex_mask(flop[field] for flop in chain["flops"]) for chain in chains]
            handle.write(f"localparam bit [LONGEST-1:0] {name} [CHAINS] = {vector(masks, longest)};\n")

    connections = []
    for port, direction, bits in top.port_bits():
        if port in clocks:
            connections.append(f".{port}(clocks[{clocks.index(port)}])")
        elif port in ("rst_n", "test_mode", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({len(bits)}'d0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(out, "scan_harness.sv"), "w") as handle:
        handle.write("module scan_harness (\n"
                     f"    input  [{len(clocks) - 1}:0] clocks,\n"
                     "    input        rst_n,\n"
                     "    input        test_mode,\n"
                     "    input        scan_en,\n"
                     f"    input  [{width - 1}:0] scan_in,\n"
                     f"    output [{width - 1}:0] scan_out\n"
                     ");\n\n"
                     f"    {top.name} dut (\n        " + ",\n        ".join(connections) + "\n    );\n\n"
                     "endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    try:
        design = Design(arguments.netlists, arguments.liberty, arguments.models)
        chains, holds, flop_count, errors = trace_chains(design)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL netlist: {error}")
        return 1
    for error in errors:
        print(f"SCAN FAIL {error}")
    if errors:
        return 1
    write_outputs(design, chains, holds, flop_count, arguments.out)
    print(f"{design.top.name}: {flop_count} flops on {len(chains)} chains, {len(holds)} restart-hold flops")
    for chain in chains:
        print(f"chain {chain['bit']} on {chain['clock']}: {len(chain['flops'])} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
