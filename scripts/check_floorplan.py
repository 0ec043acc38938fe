# Floorplan and scan target check

import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Targets of the floorplan
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
CONTROL_WIDTH = 40.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
# The router reaches the cells' pins on M1, which the specification allows.
WIRE_LAYERS = ["M1"] + SIGNAL_LAYERS
RAIL_LAYERS = ["M1", "M2"]
STRAP_LAYERS = ["M8", "M9"]
# M7 straps only carry the rails up to M8, because a stack from a rail to M9
# cannot pass an M8 strap of the other net.
LINK_LAYERS = ["M7"]
CLOCK_OFFSET = 5.0
SCAN_CHAINS = 16
CHAIN_BALANCE = 0.10

PIN_EDGES = [
    ("link_", "south"), ("wrprog_", "south"), ("bufreq_", "south"), ("bufret", "south"),
    ("tx", "north"),
    ("clk", "south"),
    ("desc", "west"), ("ahb_", "west"), ("scan_", "west"), ("hclk", "west"), ("rst_n", "west"), ("hresetn", "west"),
]

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"check_floorplan: {name}: {'PASS' if passed else 'FAIL'} {detail}", flush=True)


def flow_setting(name):
    with open(os.path.join(ROOT, "flow", "config.mk")) as config:
        for line in config:
            match = re.match(rf"\s*export\s+{name}\s*\??=\s*(.*?)\s*$", line)
            if match:
                return match.group(1)
    return None


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        odb.read_lef(db, os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
        odb.read_def(db.getTech(), path)
    return db


path = os.environ.get("CHECK_ODB") or os.environ.get("CHECK_DEF")
if not path or not os.path.exists(path):
    print(f"check_floorplan: FAIL: no database to check ({path})")
    sys.exit(1)
print(f"check_floorplan: reading {path}", flush=True)
db = load(path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_x0, core_x1 = core.xMin() / dbu, core.xMax() / dbu
core_y0, core_y1 = core.yMin() / dbu, core.yMax() / dbu
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]


def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


# Utilization of the core, macros included
# Buffers that the flow adds after the floorplan are left out of the starting
# figure and shown in the total.
added = re.compile(r"(place|wire|input|output|rebuffer|split|clone|hold|load_slew|max_length)\d+$")


def area_of(selected):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in selected) / dbu ** 2


# Fill and decap cells of a routed database take space, not area
physical = re.compile(r"(FILLER|DECAP)")
placed_cells = [inst for inst in instances if not physical.match(inst.getMaster().getName())]
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
starting = area_of(inst for inst in placed_cells if not added.match(inst.getName())) / core_area if core_area else 0.0
total = area_of(placed_cells) / core_area if core_area else 0.0
report("utilization", abs(starting - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{100 * starting:.1f}% at the start, {100 * total:.1f}% with added buffers, of {core_area:.0f} um2, "
       f"target {100 * UTILIZATION:.0f}% +/- {100 * UTILIZATION_TOLERANCE:.0f} points")

# Keep-outs: no row inside a macro halo, no cells in the column under each cell table
halo = float(flow_setting("MACRO_ROWS_HALO_X") or 0)
intruding = []
for inst in macros:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    for row in block.getRows():
        rx0, ry0, rx1, ry1 = box_um(row.getBBox())
        if rx0 < x1 + halo - 0.01 and x0 - halo + 0.01 < rx1 and ry0 < y1 + halo - 0.01 and y0 - halo + 0.01 < ry1:
            intruding.append(f"{row.getName()} in the halo of {inst.getName()}")
            break
tables = [inst for inst in macros if inst.getMaster().getName() == "fakeregfile_64x64"]
rings = [box_um(inst.getBBox()) for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
stack_y0 = min((box[1] for box in rings), default=0)
stack_y1 = max((box[3] for box in rings), default=0)
# Each column runs from the east ring column of a quarter to the west ring
# column of the next, or to the core edge, over the stack height. Global
# placement keeps it empty behind a blockage, which detailed placement lifts,
# so the check is that no flop stands there.
columns = []
for inst in tables:
    x0, y0, x1, y1 = box_um(inst.getBBox())
    west = max((box[2] for box in rings if box[2] <= x0), default=x0)
    east = min((box[0] for box in rings if box[0] >= x1), default=core_x1)
    columns.append((west, stack_y0, east, stack_y1))
flops_in_columns = []
for inst in instances:
    if not re.match(r"(SDF|DFF)", inst.getMaster().getName()) or not inst.isPlaced():
        continue
    x0, y0, x1, y1 = box_um(inst.getBBox())
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    if any(cx0 < cx < cx1 and cy0 < cy < cy1 for cx0, cy0, cx1, cy1 in columns):
        flops_in_columns.append(inst.getName())
blocked = sum(1 for blockage in block.getBlockages() if not blockage.isSoft() and blockage.getMaxDensity() == 0)
report("keep-outs", bool(macros) and halo > 0 and len(tables) == 4 and not intruding and not flops_in_columns,
       f"({len(macros)} macros with {halo} um halos, {len(columns)} cell-table columns with "
       f"{len(flops_in_columns)} flops, {blocked} blockages) " + "; ".join(intruding[:5] + flops_in_columns[:5]))


# Pin sides
def pin_edge(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    x = sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes) / dbu
    y = sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes) / dbu
    distances = {"west": x - die.xMin() / dbu, "east": die.xMax() / dbu - x,
                 "south": y - die.yMin() / dbu, "north": die.yMax() / dbu - y}
    return min(distances, key=distances.get), x


quarter_width = (core_x1 - core_x0 - CONTROL_WIDTH) / 4
die_width = die.xMax() / dbu
misplaced = []
pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    expected = next((edge for prefix, edge in PIN_EDGES if name.startswith(prefix)), None)
    edge, x = pin_edge(bterm)
    pins += 1
    if edge is None:
        misplaced.append(f"{name} unplaced")
    elif expected is None or edge != expected:
        misplaced.append(f"{name} on the {edge} edge, expected {expected}")
    elif re.match(r"(link_|wrprog_|bufreq_)", name) and x > core_x0 + CONTROL_WIDTH:
        misplaced.append(f"{name} east of the control column")
    elif name.startswith("bufret") and not die_width / 4 <= x <= 3 * die_width / 4:
        misplaced.append(f"{name} outside the middle half")
    elif name == "clk" and abs(x - die_width / 2) > CLOCK_OFFSET:
        misplaced.append(f"clk {x - die_width / 2:+.3f} um from the middle of the edge")
    elif name.startswith("tx"):
        port = int(name[2])
        quarter_x0 = core_x0 + CONTROL_WIDTH + port * quarter_width
        if not quarter_x0 <= x <= quarter_x0 + quarter_width:
            misplaced.append(f"{name} outside quarter {port}")
report("pin sides", pins > 0 and not misplaced, f"({pins} pins) " + "; ".join(misplaced[:8]))

# Pins against the pin order file
ordered = {}
with open(os.path.join(ROOT, "flow", "pin_order.csv")) as pin_order:
    for line in pin_order:
        if line.startswith("#") or line.startswith("side,") or not line.strip():
            continue
        side, order, name, layer, x, y, width, height = line.strip().split(",")
        ordered[name] = (layer, round(float(x) * dbu), round(float(y) * dbu))
differing = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    found = [(box.getTechLayer().getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
             for box in boxes]
    expected = ordered.pop(bterm.getName(), None)
    if expected is None:
        differing.append(f"{bterm.getName()} not in the file")
    elif found != [expected]:
        place = ", ".join(f"{layer} ({x / dbu:.3f}, {y / dbu:.3f})" for layer, x, y in found) or "unplaced"
        differing.append(f"{bterm.getName()} at {place}, expected {expected[0]} ({expected[1] / dbu:.3f}, "
                         f"{expected[2] / dbu:.3f})")
differing += [f"{name} not in the netlist" for name in ordered]
report("pin order", pins > 0 and not differing, f"({len(differing)} of {pins} pins differ from flow/pin_order.csv) "
       + "; ".join(differing[:5]))


# Macro orientations: pins toward the channel, read data at the top
def pin_centre(inst, prefix):
    boxes = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith(prefix)]
    return (sum((box.xMin() + box.xMax()) / 2 for box in boxes) / len(boxes) / dbu,
            sum((box.yMin() + box.yMax()) / 2 for box in boxes) / len(boxes) / dbu)


wrong = []
rings = [inst for inst in macros if inst.getMaster().getName() == "fakeram7_64x256"]
columns = sorted({inst.getBBox().xMin() for inst in rings})
for inst in macros:
    master = inst.getMaster().getName()
    orient = inst.getOrient()
    x0, y0, x1, y1 = box_um(inst.getBBox())
    centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
    pin_x, _ = pin_centre(inst, "addr_in" if master.startswith("fakeram") else "raddr_in")
    _, read_y = pin_centre(inst, "rd_out" if master.startswith("fakeram") else "rdata_out")
    pins_west = pin_x < centre_x
    if master == "fakeram7_64x256":
        # Columns pair up around the channels from west to east
        west_column = columns.index(inst.getBBox().xMin()) % 2 == 0
        expected = "R180" if west_column else "MX"
        if orient != expected or pins_west == west_column:
            wrong.append(f"{inst.getName()} {orient}, expected {expected} with pins toward the channel")
    elif master == "fakeregfile_64x64" and (orient != "MX" or not pins_west):
        wrong.append(f"{inst.getName()} {orient}, expected MX with pins toward its stack")
    elif master == "fakeregfile_32x46" and (orient != "MY" or pins_west):
        wrong.append(f"{inst.getName()} {orient}, expected MY with pins toward the control column")
    if master != "fakeregfile_32x46" and read_y < centre_y:
        wrong.append(f"{inst.getName()} read data at the bottom")
report("macro orientations", len(rings) == 16 and len(columns) == 8 and not wrong, f"({len(macros)} macros) " + "; ".join(wrong[:6]))

# Layers of a routed net, read segment by segment
def wire_layers(wire):
    layers = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in segments:
            layers.add(decoder.getLayer().getName())


# Routing layers of the flow and of the layout
problems = []
if flow_setting("MIN_ROUTING_LAYER") != SIGNAL_LAYERS[0] or flow_setting("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
    problems.append(f"flow routes signals on {flow_setting('MIN_ROUTING_LAYER')} to {flow_setting('MAX_ROUTING_LAYER')}")
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            layer = box.getTechLayer().getName()
            supply = bterm.getSigType() in ("POWER", "GROUND")
            if supply and layer != STRAP_LAYERS[-1]:
                problems.append(f"supply pin {bterm.getName()} on {layer}")
            if not supply and layer not in SIGNAL_LAYERS:
                problems.append(f"pin {bterm.getName()} on {layer}")

# Macro grid straps may reach into the halo
macro_boxes = [(x0 - halo - 0.5, y0 - halo - 0.5, x1 + halo + 0.5, y1 + halo + 0.5)
               for x0, y0, x1, y1 in (box_um(inst.getBBox()) for inst in macros)]
strap_layers = set()
for net in block.getNets():
    supply = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        for box in swire.getWires():
            # Via stacks leave small pads on the layers they pass
            if box.isVia() or box.getWireShapeType() == "DRCFILL":
                continue
            layer = box.getTechLayer().getName()
            x0, y0, x1, y1 = box_um(box)
            if not supply:
                problems.append(f"special wire of {net.getName()} on {layer}")
            elif layer in RAIL_LAYERS or layer in STRAP_LAYERS or layer in LINK_LAYERS:
                strap_layers.add(layer)
            elif not any(mx0 <= x0 and x1 <= mx1 and my0 <= y0 and y1 <= my1 for mx0, my0, mx1, my1 in macro_boxes):
                problems.append(f"{net.getName()} strap on {layer} outside the macro grids")
    if not supply and net.getWire():
        for layer in wire_layers(net.getWire()):
            if layer not in WIRE_LAYERS:
                problems.append(f"{net.getName()} routed on {layer}")
if not set(STRAP_LAYERS) <= strap_layers:
    problems.append(f"no supply straps on {sorted(set(STRAP_LAYERS) - strap_layers)}")
report("routing layers", not problems, f"(signals {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[-1]}, straps {' '.join(STRAP_LAYERS)}, "
       f"rail links {' '.join(LINK_LAYERS)}) "
       + "; ".join(sorted(set(problems))[:6]))

# Scan flops and chains
import tomllib

flops = [inst for inst in instances if re.match(r"(DFF|SDF|ASYNC)", inst.getMaster().getName())]
plain = [inst for inst in flops if not inst.getMaster().getName().startswith("SDF")]
report("scan flops", bool(flops) and not plain,
       f"({len(flops)} flops, {len(plain)} without scan) " + " ".join(inst.getName() for inst in plain[:5]))
stitched = [inst for inst in flops if inst.findITerm("SI") and inst.findITerm("SI").getNet()]


def scan_successor(net):
    # Follow buffers that repair added on the scan path
    found = []
    pending = [net]
    visited = set()
    while pending:
        current = pending.pop()
        if current.getName() in visited:
            continue
        visited.add(current.getName())
        found += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for iterm in current.getITerms():
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI":
                found.append(iterm.getInst())
            elif iterm.isInputSignal() and re.match(r"(BUF|HB)", master):
                output = next(term for term in iterm.getInst().getITerms() if term.isOutputSignal())
                if output.getNet():
                    pending.append(output.getNet())
    return [item for item in found if not isinstance(item, str) or item.startswith("scan_out[")]


clock_sources = {}


def clock_source(net):
    # Trace a clock net back to its port through gates, buffers and inverters
    name = net.getName()
    if name not in clock_sources:
        clock_sources[name] = None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if ports:
            clock_sources[name] = ports[0]
        elif drivers:
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|HB|INV|CKINV)", master) else None
            if pin and driver.findITerm(pin).getNet():
                clock_sources[name] = clock_source(driver.findITerm(pin).getNet())
    return clock_sources[name]


if not stitched:
    print(f"check_floorplan: scan chains: not yet stitched ({len(flops)} scan flops, {SCAN_CHAINS} chains planned)")
else:
    with open(os.path.join(ROOT, "signoff", "rance_egr.toml"), "rb") as config:
        crossings = tomllib.load(config).get("crossing", [])
    first_stages = [name for crossing in crossings if crossing.get("scheme") in ("reset", "synchroniser")
                    for name in crossing.get("to", [])]
    lengths = []
    seen = set()
    problems = []
    for index in range(SCAN_CHAINS):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        chain = []
        ending = None
        while net:
            successors = scan_successor(net)
            if len(successors) != 1:
                ending = f"{len(successors)} scan loads"
                break
            if isinstance(successors[0], str):
                ending = successors[0]
                break
            flop = successors[0]
            if flop.getName() in seen:
                ending = f"{flop.getName()} again"
                break
            seen.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        lengths.append(len(chain))
        if ending != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {ending}")
        clocks = {clock_source(flop.findITerm("CLK").getNet()) for flop in chain if flop.findITerm("CLK").getNet()}
        expected = "hclk" if index == SCAN_CHAINS - 1 else "clk"
        if clocks != {expected}:
            problems.append(f"chain {index} on {sorted(clocks, key=str)}, expected {expected}")
        for flop in chain[:1] + chain[-1:]:
            name = flop.getName().replace("\\", "")
            if any(name == stage or name.startswith((stage + "$", stage + "[")) for stage in first_stages):
                problems.append(f"chain {index} ends on {name}")
    core_chains = lengths[:SCAN_CHAINS - 1]
    balanced = min(core_chains) > 0 and max(core_chains) <= (1 + CHAIN_BALANCE) * min(core_chains)
    if not balanced:
        problems.append(f"core chains {min(core_chains)} to {max(core_chains)} flops")
    if len(seen) != len(flops):
        problems.append(f"{len(flops) - len(seen)} flops off the chains")
    report("scan chains", not problems,
           f"({len(seen)} of {len(flops)} flops on {sum(1 for length in lengths if length)} chains, lengths {lengths}) "
           + "; ".join(problems[:6]))

if not all(results):
    print(f"check_floorplan: FAIL ({results.count(False)} of {len(results)} checks)")
    sys.exit(1)
print(f"check_floorplan: PASS ({len(results)} checks)")
