# Layer RC fit from an extracted route

import argparse
import os
import re
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("database", help="detail-routed database")
parser.add_argument("spef", help="its extracted parasitics")
parser.add_argument("--output", required=True, help="Tcl file to write")
parser.add_argument("--run", required=True, help="name of the route in the file's header")
parser.add_argument("--min-length", type=float, default=10.0, help="shortest net fitted, in um")
arguments = parser.parse_args()

layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
for path in (arguments.database, arguments.spef):
    if not os.path.exists(path):
        print(f"fit_layer_rc: FAIL: no file {path}")
        sys.exit(1)

# Measure each routed net by layer
print(f"fit_layer_rc: reading {arguments.database}", flush=True)
db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
lengths = {}
vias = {}
clock_nets = set()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    name = net.getName().replace("\\", "")
    by_layer = dict.fromkeys(layers, 0.0)
    via_count = 0
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via_count += 1
                continue
            layer = path_shape.layer.getName()
            if layer not in by_layer:
                print(f"fit_layer_rc: FAIL: net {name} has a wire on {layer}")
                sys.exit(1)
            # A segment's shape runs half a width past each end point.
            by_layer[layer] += (max(shape.getDX(), shape.getDY()) - min(shape.getDX(), shape.getDY())) / units
    lengths[name] = by_layer
    vias[name] = via_count
    if net.getSigType() == "CLOCK":
        clock_nets.add(name)
print(f"fit_layer_rc: {len(lengths)} routed nets, {len(clock_nets)} of them clock nets", flush=True)

# Read total capacitance and resistance of each net
print(f"fit_layer_rc: reading {arguments.spef}", flush=True)
name_map = {}
capacitance = {}
resistance = {}
with open(arguments.spef) as spef:
    section = None
    net = None
    for line in spef:
        if line.startswith("*C_UNIT"):
            scale = {"PF": 1000.0, "FF": 1.0}[line.split()[2]] * float(line.split()[1])
        elif line.startswith("*R_UNIT"):
            if line.split()[2] != "OHM":
                print(f"fit_layer_rc: FAIL: resistance unit {line.strip()}")
                sys.exit(1)
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = name_map.get(fields[1], fields[1])
            capacitance[net] = float(fields[2]) * scale
            resistance[net] = 0.0
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
            section = "net"
        elif section == "map" and re.match(r"^\*\d+ ", line):
            key, value = line.split(None, 1)
            name_map[key] = value.strip().replace("\\", "")
        elif section == "res" and line.strip():
            resistance[net] += float(line.split()[3])
print(f"fit_layer_rc: {len(capacitance)} nets in the SPEF", flush=True)

# Fit signal nets by layer
rows = []
caps = []
resistances = []
for name, by_layer in lengths.items():
    if name in clock_nets or name not in capacitance:
        continue
    if sum(by_layer.values()) < arguments.min_length:
        continue
    rows.append([by_layer[layer] for layer in layers] + [vias[name]])
    caps.append(capacitance[name])
    resistances.append(resistance[name])
if len(rows) < 1000:
    print(f"fit_layer_rc: FAIL: only {len(rows)} signal nets to fit")
    sys.exit(1)
matrix = numpy.array(rows)
cap_fit = numpy.linalg.lstsq(matrix[:, :-1], numpy.array(caps), rcond=None)[0]
res_fit = numpy.linalg.lstsq(matrix, numpy.array(resistances), rcond=None)[0]
layer_length = matrix[:, :-1].sum(axis=0)
residual = numpy.array(caps) - matrix[:, :-1] @ cap_fit
for index, layer in enumerate(layers):
    print(f"fit_layer_rc: {layer}: {layer_length[index]:.0f} um, {cap_fit[index]:.4f} fF/um, {res_fit[index]:.2f} ohm/um")
print(f"fit_layer_rc: {len(rows)} signal nets, capacitance residual {numpy.sqrt((residual ** 2).mean()):.2f} fF rms"
      f" against a mean of {numpy.mean(caps):.2f} fF")
if (cap_fit <= 0).any() or (res_fit[:-1] <= 0).any():
    print("fit_layer_rc: FAIL: a layer fitted to a value that is not positive")
    sys.exit(1)

# Average the signal layers by use, and the clock nets as a whole
signal_cap = float(layer_length @ cap_fit / layer_length.sum())
signal_res = float(layer_length @ res_fit[:-1] / layer_length.sum())
clock_length = sum(sum(lengths[name].values()) for name in clock_nets if name in capacitance)
clock_cap = sum(capacitance[name] for name in clock_nets if name in capacitance) / clock_length
clock_res = sum(resistance[name] for name in clock_nets if name in capacitance) / clock_length
print(f"fit_layer_rc: signal wire {signal_cap:.4f} fF/um {signal_res:.2f} ohm/um,"
      f" clock wire {clock_cap:.4f} fF/um {clock_res:.2f} ohm/um over {clock_length:.0f} um")

# Write the Tcl file
with open(arguments.output, "w") as output:
    output.write("# Layer RC of the block\n")
    output.write(f"# Generated by scripts/fit_layer_rc.py (make layer-rc) from the extraction of {arguments.run}.\n")
    output.write("# Capacitance in fF/um and resistance in kohm/um. M1 and the vias keep the platform's values.\n\n")
    output.write("source $::env(PLATFORM_DIR)/setRC.tcl\n\n")
    for index, layer in enumerate(layers):
        output.write(f"set_layer_rc -layer {layer} -resistance {res_fit[index] / 1000:.5E} -capacitance {cap_fit[index]:.5E}\n")
    output.write(f"set_wire_rc -signal -resistance {signal_res / 1000:.5E} -capacitance {signal_cap:.5E}\n")
    output.write(f"set_wire_rc -clock -resistance {clock_res / 1000:.5E} -capacitance {clock_cap:.5E}\n")
print(f"fit_layer_rc: wrote {arguments.output}")
