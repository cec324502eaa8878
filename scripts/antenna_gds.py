# Antenna check on the GDS: partial side-area ratio of each routing metal, per connected piece, with the metal
# and the gates inside every cell and macro.
#
# Run by KLayout: klayout -b -r scripts/antenna_gds.py -rd gds=GDS -rd netlist=NETLIST -rd tech_lef=LEF
#   -rd report=FILE [-rd layers=met1,met2,met3,met4,met5]
#
# For each metal M, the layout is extracted with the conductors up to M only (poly, diffusion, li1 and the metals
# and cuts below M, then M): each net of that extraction is one piece of wiring as it stands when M is etched. A
# piece with gates has the ratio (side area of M in the piece) / (gate area in the piece), the side area being the
# merged perimeter of M times its thickness. Its limit is the technology LEF's ANTENNADIFFSIDEAREARATIO of M at
# the piece's diffusion area: the source and drain diffusion that the piece joins, so that a driver or a diode
# counts only once a metal at or below M joins it. Gates are poly over diffusion, and every cell's and macro's
# own layout is read as drawn, so the metal and gates inside the SRAMs count too.
#
# Pieces are named by the gate pins that they reach at the top level (instance names from the GDS instance
# properties that the streaming writes), and nets by those pins in the final netlist. Exit status 1 on any
# violation, 2 when the check cannot run.

import math
import re
import sys
import time

import pya

# sky130 GDS layers (layer, datatype)
GDS = {
    "diff": (65, 20), "tap": (65, 44), "poly": (66, 20), "licon": (66, 44),
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}
PIN_PURPOSE = 16
LABEL_PURPOSE = 5
STACK = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
# Supply pins of the kit's cells and SRAMs
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB", "vccd1", "vssd1"}


def fail(message):
    print(f"antenna_gds: ERROR: {message}", flush=True)
    sys.exit(2)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail(f"missing -rd {name}=...")
    return value


def read_tech_lef(path):
    """Thickness and ANTENNADIFFSIDEAREARATIO PWL of each metal in the technology LEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rules = {}
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if name not in METALS:
            continue
        thickness = re.search(r"^\s*THICKNESS\s+([\d.]+)\s*;", body, re.M)
        pwl = re.search(r"^\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.M | re.S)
        if not thickness or not pwl:
            fail(f"{path}: layer {name} has no THICKNESS or no ANTENNADIFFSIDEAREARATIO PWL")
        points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([\d.eE+-]+)\s+([\d.eE+-]+)\s*\)", pwl.group(1))]
        if len(points) < 2:
            fail(f"{path}: layer {name}: cannot read the PWL '{pwl.group(1).strip()}'")
        rules[name] = (float(thickness.group(1)), points)
    missing = [name for name in METALS if name not in rules]
    if missing:
        fail(f"{path}: no antenna rule for {', '.join(missing)}")
    return rules


def pwl_limit(points, diff_area):
    """The PWL's ratio at a diffusion area; flat beyond its ends."""
    if diff_area <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diff_area <= x1:
            return y0 if x1 == x0 else y0 + (diff_area - x0) * (y1 - y0) / (x1 - x0)
    return points[-1][1]


def read_netlist(path):
    """(instance, pin) -> net of a structural Verilog netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    name = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
    pins = {}
    statement = re.compile(r"^\s*(" + name + r")\s+(" + name + r")\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        cell, instance, body = match.group(1).strip(), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = instance[1:] if instance.startswith("\\") else instance
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(" + name + r"|[^()]*?)\s*\)", body):
            net = net.strip()
            pins[(instance, pin)] = net[1:] if net.startswith("\\") else net
    if not pins:
        fail(f"{path}: no instance connection read")
    return pins


def instance_names(layout, top):
    """Instance name of each top-level placement, keyed by cell and transformation, from GDS properties."""
    names = {}
    unnamed = 0
    for instance in top.each_inst():
        # The DEF's vias are cells of their own, without a name
        if instance.cell.name.startswith("VIA"):
            continue
        name = None
        for key in (1, "name", "inst"):
            value = instance.property(key)
            if value is not None:
                name = str(value)
                break
        if name is None:
            unnamed += 1
            continue
        names[(instance.cell.name, str(instance.dcplx_trans))] = name
    return names, unnamed


def check_layer(layout, top, metal, rules, names, connections):
    """Extract with the conductors up to the metal; return the violating pieces."""
    started = time.time()
    l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
    l2n.threads = int(globals().get("threads", "1"))
    regions = {}
    for name, (layer, datatype) in GDS.items():
        index = layout.find_layer(layer, datatype)
        regions[name] = l2n.make_layer(index, name) if index is not None else l2n.make_layer(name)
    # Pin shapes are drawn metal too
    for name in METALS:
        index = layout.find_layer(GDS[name][0], PIN_PURPOSE)
        if index is not None:
            pins = l2n.make_layer(index, name + "_pin")
            regions[name] = regions[name] + pins
            l2n.register(regions[name], name + "_all")
    gate = regions["diff"] & regions["poly"]
    source_drain = regions["diff"] - regions["poly"]
    l2n.register(gate, "gate")
    l2n.register(source_drain, "sd")
    labels = {}
    for name in METALS:
        index = layout.find_layer(GDS[name][0], LABEL_PURPOSE)
        if index is not None:
            labels[name] = l2n.make_text_layer(index, name + "_label")

    top_index = STACK.index(metal)
    conductors = STACK[: top_index + 1]
    l2n.connect(gate)
    l2n.connect(gate, regions["poly"])
    l2n.connect(regions["poly"])
    l2n.connect(source_drain)
    l2n.connect(regions["licon"])
    l2n.connect(regions["poly"], regions["licon"])
    l2n.connect(source_drain, regions["licon"])
    l2n.connect(regions["licon"], regions["li1"])
    for lower, upper in zip(conductors, conductors[1:]):
        l2n.connect(regions[lower])
        l2n.connect(regions[lower], regions[upper])
    l2n.connect(regions[metal])
    for name, text in labels.items():
        if name in conductors:
            l2n.connect(regions[name], text)
    l2n.extract_netlist()
    netlist = l2n.netlist()
    circuit = netlist.circuit_by_name(top.name)
    if circuit is None:
        fail(f"{metal}: the extraction has no circuit {top.name}")

    thickness, points = rules[metal]
    dbu = layout.dbu
    violations = []
    pieces = 0
    pin_gate_area = {}
    worst = None
    top_metal = regions[metal]
    supplies = 0
    for net in circuit.each_net():
        # Supply pieces join every cell's source diffusion and are left out
        if any(pin_ref.pin().name() in SUPPLY_PINS for pin_ref in net.each_subcircuit_pin()):
            supplies += 1
            continue
        # Only pieces that hold the metal at the top level or below it through a subcircuit
        metal_shapes = l2n.shapes_of_net(net, top_metal, True)
        if metal_shapes.is_empty():
            continue
        gate_shapes = l2n.shapes_of_net(net, gate, True)
        if gate_shapes.is_empty():
            continue
        pieces += 1
        gate_area = gate_shapes.area() * dbu * dbu
        diff_area = l2n.shapes_of_net(net, source_drain, True).area() * dbu * dbu
        side_area = metal_shapes.perimeter() * dbu * thickness
        ratio = side_area / gate_area
        limit = pwl_limit(points, diff_area)
        if worst is None or ratio / limit > worst[0] / worst[1]:
            worst = (ratio, limit)
        if ratio <= limit:
            continue
        # The gate pins of the piece: the cell and macro pins whose own net inside the cell holds gates
        gates = []
        for pin_ref in net.each_subcircuit_pin():
            subcircuit = pin_ref.subcircuit()
            cell = subcircuit.circuit_ref()
            key = (cell.name, pin_ref.pin_id())
            if key not in pin_gate_area:
                inner = cell.net_for_pin(pin_ref.pin_id())
                pin_gate_area[key] = 0.0 if inner is None else \
                    l2n.shapes_of_net(inner, gate, True).area() * dbu * dbu
            if pin_gate_area[key] <= 0:
                continue
            instance = names.get((cell.name, str(subcircuit.trans)), f"{cell.name}@{subcircuit.trans.disp}")
            gates.append((instance, pin_ref.pin().name(), pin_gate_area[key]))
        gates.sort(key=lambda item: item[2])
        nets = sorted({connections.get((instance, pin), "?") for instance, pin, _ in gates})
        box = metal_shapes.bbox()
        violations.append({
            "metal": metal, "ratio": ratio, "limit": limit, "gate_area": gate_area, "diff_area": diff_area,
            "side_area": side_area, "pins": gates, "nets": nets,
            "box": (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu),
        })
    worst_text = "none" if worst is None else f"{worst[0]:.0f} against {worst[1]:.0f}"
    print(f"antenna_gds: {metal}: {pieces} pieces with gates, {len(violations)} over the limit, worst ratio "
          f"{worst_text}, {supplies} supply pieces left out, {time.time() - started:.0f} s", flush=True)
    return violations, pieces, worst_text


def main():
    gds = setting("gds")
    report = setting("report")
    connections = read_netlist(setting("netlist"))
    rules = read_tech_lef(setting("tech_lef"))
    layers = setting("layers", "met1,met2,met3,met4,met5").split(",")
    for name in layers:
        if name not in METALS:
            fail(f"unknown layer {name}")
    layout = pya.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # KLayout raises RuntimeError with the reader's message
        fail(f"cannot read {gds}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    for name in ["diff", "poly", "licon", "li1", "met1"]:
        if layout.find_layer(*GDS[name]) is None:
            fail(f"{gds} has no {name} layer {GDS[name]}")
    names, unnamed = instance_names(layout, top)
    print(f"antenna_gds: {gds}, top {top.name}, {len(names)} named instances", flush=True)
    if unnamed:
        fail(f"{unnamed} placements in the top cell have no instance name")

    all_violations = []
    summary = []
    for metal in layers:
        violations, pieces, worst = check_layer(layout, top, metal, rules, names, connections)
        all_violations += violations
        summary.append((metal, pieces, len(violations), worst))

    all_violations.sort(key=lambda v: v["ratio"] / v["limit"], reverse=True)
    nets = sorted({net for v in all_violations for net in v["nets"]})
    with open(report, "w") as stream:
        stream.write(f"# Antenna check on {gds}, generated by scripts/antenna_gds.py\n")
        stream.write("# partial side-area ratio per metal; a driver or diode counts once a metal at or below joins it\n")
        for metal, pieces, count, worst in summary:
            stream.write(f"layer {metal}: {pieces} pieces with gates, {count} violations, worst ratio {worst}\n")
        stream.write(f"violations: {len(all_violations)} pieces on {len(nets)} nets\n")
        for v in all_violations:
            pins = " ".join(f"{i}/{p}" for i, p, _ in v["pins"][:6]) + (" ..." if len(v["pins"]) > 6 else "")
            stream.write(f"{v['metal']} ratio {v['ratio']:.0f} limit {v['limit']:.0f} gate {v['gate_area']:.4f} "
                         f"diff {v['diff_area']:.4f} side {v['side_area']:.1f} net {','.join(v['nets'])} "
                         f"box {v['box'][0]:.2f} {v['box'][1]:.2f} {v['box'][2]:.2f} {v['box'][3]:.2f} gates {pins}\n")
    print(f"antenna_gds: {len(all_violations)} violations on {len(nets)} nets, report {report}", flush=True)
    sys.exit(1 if all_violations else 0)


main()
