#!/usr/bin/env python3
"""Layer resistance and capacitance fitted to an extracted route."""
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MINIMUM_LENGTH_UM = 20.0
DBU_PER_UM = 1000.0


def read_spef(path):
    """Return {net: [total capacitance in fF, total resistance in ohm]}."""
    names = {}
    nets = {}
    section = None
    net = None
    cap_scale = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head == "*C_UNIT":
                cap_scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * cap_scale, 0.0]
                section = None
            elif head == "*RES":
                section = "res"
            elif head in ("*CONN", "*CAP", "*END"):
                section = None
            elif section == "map" and head.startswith("*") and len(fields) == 2:
                names[head] = fields[1].replace("\\", "")
            elif section == "res" and len(fields) == 4:
                nets[net][1] += float(fields[3])
    if cap_scale is None or not nets:
        sys.exit(f"fit_layer_rc: no *C_UNIT or no net in {path}")
    return nets


def read_lengths(path):
    """Return [(net, vias, {layer: um})] from routed_wire_lengths.tcl's file."""
    rows = []
    with open(path) as lengths:
        for line in lengths:
            fields = line.split()
            if len(fields) < 2 or len(fields) % 2:
                sys.exit(f"fit_layer_rc: unparsed line in {path}: {line.strip()}")
            layers = dict(zip(fields[2::2], (float(v) / DBU_PER_UM for v in fields[3::2])))
            rows.append((fields[0].replace("\\", ""), int(fields[1]), layers))
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: fit_layer_rc.py EXTRACTED.spef WIRE_LENGTHS.txt")
    parasitics = read_spef(sys.argv[1])
    print(f"fit_layer_rc: {len(parasitics)} nets in the parasitics")
    matrix, caps, resistances = [], [], []
    for name, vias, layers in read_lengths(sys.argv[2]):
        if name in parasitics and sum(layers.values()) >= MINIMUM_LENGTH_UM:
            matrix.append([layers.get(layer, 0.0) for layer in LAYERS] + [vias])
            caps.append(parasitics[name][0])
            resistances.append(parasitics[name][1])
    if len(matrix) < 10 * len(LAYERS):
        sys.exit(f"fit_layer_rc: only {len(matrix)} nets of {MINIMUM_LENGTH_UM} um or more matched")
    matrix = np.array(matrix)
    cap_fit = np.linalg.lstsq(matrix[:, :-1], np.array(caps), rcond=None)[0]
    resistance_fit = np.linalg.lstsq(matrix, np.array(resistances), rcond=None)[0]
    print(f"fit_layer_rc: {len(matrix)} nets of {MINIMUM_LENGTH_UM} um or more")
    for index, layer in enumerate(LAYERS):
        print(f"{layer} length {matrix[:, index].sum():.0f} um "
              f"capacitance {cap_fit[index]:.4f} fF/um resistance {resistance_fit[index] / 1000:.5f} kohm/um")
    print(f"via resistance {resistance_fit[-1]:.2f} ohm")
    print(f"extracted wire capacitance {sum(caps):.0f} fF")


if __name__ == "__main__":
    main()
