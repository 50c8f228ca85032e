#!/usr/bin/env python3
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7"]
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
MIN_LENGTH = 5.0  # um
MIN_LAYER_SHARE = 0.002


def read_wires(path):
    wires = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "type"]:
            sys.exit(f"{path}: unexpected header")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 + len(LAYERS) + len(CUTS):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            lengths = [float(value) for value in fields[2:2 + len(LAYERS)]]
            vias = [int(value) for value in fields[2 + len(LAYERS):]]
            wires[fields[0]] = (fields[1], lengths, vias)
    return wires


def read_spef(path):
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key).replace("\\", "")
                nets[net] = [float(total) * 1000.0, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None and line.strip():
                nets[net][1] += float(line.split()[-1])
            elif net is None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not nets:
        sys.exit(f"{path}: no *D_NET found")
    return nets


def fit(rows, targets, columns):
    matrix = numpy.array(rows)[:, columns]
    values = numpy.array(targets)
    weights = 1.0 / values
    solution, *_ = numpy.linalg.lstsq(matrix * weights[:, None], values * weights, rcond=None)
    predicted = matrix @ solution
    residual = numpy.sqrt(numpy.mean(((predicted - values) / values) ** 2))
    return solution, residual


def read_platform(path):
    layer_rc = {}
    wire_rc = {}
    with open(path) as script:
        for line in script:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                layer_rc[match[1]] = (float(match[2]), float(match[3]))
            match = re.match(r"set_wire_rc -(\w+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                wire_rc[match[1]] = (float(match[2]), float(match[3]))
    if len(layer_rc) != len(LAYERS) or len(wire_rc) != 2:
        sys.exit(f"{path}: platform RC lines not found")
    return layer_rc, wire_rc


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: rc_fit.py WIRE_TABLE SPEF PLATFORM_SETRC OUTPUT_TCL")
    wires = read_wires(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    platform_layer, platform_wire = read_platform(sys.argv[3])

    # NETS USED
    groups = {"SIGNAL": ([], [], []), "CLOCK": ([], [], [])}
    missing = 0
    for name, (kind, lengths, vias) in wires.items():
        if sum(lengths) < MIN_LENGTH:
            continue
        if name not in extracted:
            missing += 1
            continue
        capacitance, resistance = extracted[name]
        via_ohms = sum(count * CUT_OHMS[cut] for count, cut in zip(vias, CUTS))
        wire_ohms = resistance - via_ohms
        if capacitance <= 0 or wire_ohms <= 0:
            continue
        rows, caps, ohms = groups[kind]
        rows.append(lengths)
        caps.append(capacitance)
        ohms.append(wire_ohms)
    print(f"routed nets missing from the SPEF: {missing}")
    if missing > len(wires) // 20:
        sys.exit(f"{missing} routed nets are missing from the SPEF")

    # PER-LAYER FIT ON SIGNAL NETS
    # Layers with almost no routed length are left at the platform values,
    # because the fit cannot separate them.
    rows, caps, ohms = groups["SIGNAL"]
    matrix = numpy.array(rows)
    use = matrix.sum(axis=0)
    share = use / use.sum()
    columns = [index for index in range(len(LAYERS)) if share[index] >= MIN_LAYER_SHARE]
    cap_fit, cap_residual = fit(rows, caps, columns)
    res_fit, res_residual = fit(rows, ohms, columns)
    fitted = dict(platform_layer)
    for position, index in enumerate(columns):
        fitted[LAYERS[index]] = (res_fit[position] / 1000.0, cap_fit[position])
    for layer, (resistance, capacitance) in fitted.items():
        if resistance <= 0 or capacitance <= 0:
            sys.exit(f"fit gave a non-positive value on {layer}")

    print(f"signal nets used: {len(caps)}  cap residual {cap_residual:.3f}  res residual {res_residual:.3f}")
    print("layer  share   R platform  R fitted   C platform  C fitted")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:5s}  {share[index]:.3f}  {platform_layer[layer][0]:.4e}  {fitted[layer][0]:.4e}  "
              f"{platform_layer[layer][1]:.4e}  {fitted[layer][1]:.4e}")

    # SIGNAL AVERAGE BY LAYER USE
    signal_r = sum(share[index] * fitted[layer][0] for index, layer in enumerate(LAYERS))
    signal_c = sum(share[index] * fitted[layer][1] for index, layer in enumerate(LAYERS))

    # CLOCK NETS
    rows, caps, ohms = groups["CLOCK"]
    if len(caps) < 50:
        sys.exit(f"only {len(caps)} clock nets to fit")
    totals = [[sum(lengths)] for lengths in rows]
    (clock_c,), clock_cap_residual = fit(totals, caps, [0])
    (clock_ohms,), clock_res_residual = fit(totals, ohms, [0])
    clock_r = clock_ohms / 1000.0
    print(f"clock nets used: {len(caps)}  R {clock_r:.4e}  C {clock_c:.4e}  "
          f"residuals {clock_res_residual:.3f} {clock_cap_residual:.3f}")
    print(f"signal average  R {signal_r:.4e}  C {signal_c:.4e}")

    # ESTIMATE AGAINST EXTRACTION
    rows, caps, _ = groups["SIGNAL"]
    matrix = numpy.array(rows)
    values = numpy.array(caps)
    for label, table in (("platform", platform_layer), ("fitted", fitted)):
        per_um = numpy.array([table[layer][1] for layer in LAYERS])
        ratio = matrix @ per_um / values
        print(f"{label} cap ratio  median {numpy.median(ratio):.3f}  p10 {numpy.percentile(ratio, 10):.3f}  "
              f"p90 {numpy.percentile(ratio, 90):.3f}")

    with open(sys.argv[4], "w") as output:
        output.write("# Generated by flow/metrics/rc_fit.py from the routed engine of run engine_floorplan_route;"
                     " regenerate with flow/metrics/rc_fit.tcl on route.odb, then rc_fit.py on its table and the SS SPEF.\n")
        for layer in LAYERS:
            resistance, capacitance = fitted[layer]
            output.write(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}\n")
        output.write(f"set_wire_rc -signal -resistance {signal_r:.5E} -capacitance {signal_c:.5E}\n")
        output.write(f"set_wire_rc -clock -resistance {clock_r:.5E} -capacitance {clock_c:.5E}\n\n")
        for cut in CUTS:
            output.write(f"set_layer_rc -via {cut} -resistance {CUT_OHMS[cut] / 1000.0:.3E}\n")


main()
