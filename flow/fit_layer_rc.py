"""Fit each routing layer's resistance and capacitance per micron to a routed level's extraction.

The kit's wire estimates were fitted on small blocks and read long strip wires about half as heavy
as extraction does, so each level's estimates are fitted to its own routed DEF and typical-corner
SPEF, and the result is written as a Tcl file for the flow.
"""

import argparse
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
SHORTEST_UM = 20.0


def routed_lengths(def_path):
    nets = {}
    name = None
    text = []
    in_nets = False
    with open(def_path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if stripped.startswith("- ") or stripped.startswith("END NETS"):
                if name is not None:
                    nets[name] = net_lengths(" ".join(text))
                if stripped.startswith("END NETS"):
                    break
                name = stripped.split()[1].replace("\\", "")
                text = [stripped]
            else:
                text.append(stripped)
    if not nets:
        sys.exit(f"no NETS section in {def_path}")
    return nets


def net_lengths(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    lengths = {}
    vias = {}
    if "ROUTED" not in tokens:
        return lengths, vias
    index = tokens.index("ROUTED")
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            if index < len(tokens) and tokens[index].isdigit():
                index += 1
            continue
        if token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            continue
        if token == "MASK":
            index += 2
            continue
        if token == "(":
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / 1000.0
            last = (x, y)
            index = tokens.index(")", index) + 1
            continue
        if last is not None and re.match(r"^(Via\d|TopVia\d)", token):
            cut = re.match(r"^(Via\d|TopVia\d)", token).group(1)
            vias[cut] = vias.get(cut, 0) + 1
        index += 1
    return lengths, vias


def extracted(spef_path):
    names = {}
    capacitance = {}
    resistance = {}
    scale = None
    net = None
    section = None
    with open(spef_path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*D_NET", "*PORTS", "*POWER", "*GROUND")):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                net = names.get(key, key.replace("\\", ""))
                capacitance[net] = float(total)
                resistance[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    resistance[net] += float(fields[3])
    if scale is None or not capacitance:
        sys.exit(f"no C_UNIT or no nets in {spef_path}")
    return {net: value * scale for net, value in capacitance.items()}, resistance


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef", required=True, help="typical-corner SPEF, nominal capacitance")
    parser.add_argument("--source", required=True, help="the run named in the output")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    routes = routed_lengths(arguments.def_path)
    capacitance, resistance = extracted(arguments.spef)

    rows = []
    measured_capacitance = []
    measured_resistance = []
    totals = []
    for net, (lengths, vias) in routes.items():
        total = sum(lengths.get(layer, 0.0) for layer in LAYERS)
        if total < SHORTEST_UM or net not in capacitance or set(lengths) - set(LAYERS) - {"Metal1"}:
            continue
        rows.append([lengths.get(layer, 0.0) for layer in LAYERS] + [vias.get(cut, 0) for cut in VIAS])
        measured_capacitance.append(capacitance[net])
        measured_resistance.append(resistance[net])
        totals.append(total)
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} routed nets of {SHORTEST_UM:.0f} um or more matched the SPEF")
    rows = numpy.array(rows)
    measured_capacitance = numpy.array(measured_capacitance)
    measured_resistance = numpy.array(measured_resistance)
    totals = numpy.array(totals)

    # capacitance per layer, resistance per layer and per cut
    per_layer_capacitance = numpy.linalg.lstsq(rows[:, :4], measured_capacitance, rcond=None)[0]
    per_layer_resistance = numpy.linalg.lstsq(rows, measured_resistance, rcond=None)[0]
    if (per_layer_capacitance <= 0).any() or (per_layer_resistance <= 0).any():
        sys.exit(f"a fitted value is not positive: {per_layer_capacitance} {per_layer_resistance}")
    wire_capacitance = measured_capacitance.sum() / totals.sum()
    wire_resistance = float(numpy.dot(per_layer_resistance[:4], rows[:, :4].sum(axis=0)) / totals.sum())

    predicted = rows[:, :4] @ per_layer_capacitance
    report = []
    for low, high in ((20, 100), (100, 300), (300, 800), (800, None)):
        chosen = (totals >= low) & ((totals < high) if high else True)
        if chosen.any():
            ratio = numpy.median(measured_capacitance[chosen] / predicted[chosen])
            label = f"{low} um and more" if high is None else f"{low} to {high} um"
            report.append(f"# {label}: {chosen.sum()} nets, extracted over fitted capacitance {ratio:.3f} (median)")

    with open(arguments.out, "w") as stream:
        stream.write("# Generated by flow/fit_layer_rc.py from the routed DEF and the typical-corner SPEF of\n")
        stream.write(f"# {arguments.source}, over {len(rows)} nets of {SHORTEST_UM:.0f} um or more. Units are kohm and pF per um\n")
        stream.write("# and kohm per cut, at nominal capacitance.\n")
        stream.write("\n".join(report) + "\n")
        stream.write("set ::layer_rc {\n")
        for layer, res, cap in zip(LAYERS, per_layer_resistance[:4], per_layer_capacitance):
            stream.write(f"    {layer} {{{res / 1000:.4e} {cap / 1000:.4e}}}\n")
        stream.write("}\n")
        stream.write("set ::via_rc {\n")
        for cut, res in zip(VIAS, per_layer_resistance[4:]):
            stream.write(f"    {cut} {res / 1000:.4e}\n")
        stream.write("}\n")
        stream.write(f"set ::wire_rc {{{wire_resistance / 1000:.4e} {wire_capacitance / 1000:.4e}}}\n")
    print(open(arguments.out).read())


if __name__ == "__main__":
    main()
