#!/usr/bin/env python3
# Keep-out, pin edge and assembly check of the top GDS

import argparse
import fnmatch
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Assigned edge of every top-level port, first match wins
EDGE_RULES = [
    ("cap_*", "south"),
    ("clk", "south"),
    ("rst_n", "south"),
    ("evt_*", "east"),
    ("trig_vec", "east"),
    ("aclk", "north"),
    ("aresetn", "north"),
    ("s_axi_*", "north"),
    ("scan_*", "north"),
]
SUPPLY_LABELS = {"VDD", "VSS"}

# Partitions of the top, with their copies and how many of them are mirrored
# (MY, which KLayout calls M90)
PARTITIONS = {"tcc_ingest": (1, 0), "tcc_slice": (4, 2)}

failures = 0


def progress(message):
    print(f"-- {message}", flush=True)


def result(ok, item, text):
    global failures
    if not ok:
        failures += 1
    print(f"{'PASS' if ok else 'FAIL'}  {item:<10}  {text}", flush=True)


def some(names, count=5):
    shown = ", ".join(names[:count])
    if len(names) > count:
        shown += f" and {len(names) - count} more"
    return shown


def read_layer_map(path):
    """Return {name: (layer, datatype)} from the LEF/DEF layer map of a KLayout technology file."""
    tree = ElementTree.parse(path)
    text = tree.findtext("./reader-options/lefdef/layer-map")
    if not text:
        raise SystemExit(f"Error: no LEF/DEF layer map in {path}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if not layers:
        raise SystemExit(f"Error: can't read the layer map in {path}")
    return layers


def read_ports(path, top):
    """Return every bit of the top module's ports as written in a Verilog netlist."""
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not match:
        raise SystemExit(f"Error: no module {top} in {path}")
    ports = []
    for width, names in re.findall(r"^\s*(?:input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(0), re.M):
        for name in (word.strip() for word in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise SystemExit(f"Error: can't read the port declaration '{names}' in {path}")
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append(name)
    if not ports:
        raise SystemExit(f"Error: module {top} in {path} declares no ports")
    return ports


def assigned_edge(port):
    base = port.split("[")[0]
    for pattern, edge in EDGE_RULES:
        if fnmatch.fnmatchcase(base, pattern):
            return edge
    return None


def touched_edges(box, die):
    edges = []
    if box.bottom <= die.bottom:
        edges.append("south")
    if box.top >= die.top:
        edges.append("north")
    if box.left <= die.left:
        edges.append("west")
    if box.right >= die.right:
        edges.append("east")
    return edges


def check_keepout(layout, top, die, size, markers):
    dbu = layout.dbu
    corner = db.Box(die.left, die.bottom, die.left + round(size / dbu), die.bottom + round(size / dbu))
    area = db.Region(corner)
    progress(f"keep-out: every layer below x = {size:.3f} um and y = {size:.3f} um from the die origin")
    intruders = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        shapes = db.Region(top.begin_shapes_rec_overlapping(index, corner))
        inside = shapes & area
        texts = []
        for iterator in top.begin_shapes_rec_touching(index, corner).each():
            if iterator.shape().is_text():
                offset = iterator.shape().text_pos
                position = iterator.trans() * db.Point(offset.x, offset.y)
                if corner.left <= position.x < corner.right and corner.bottom <= position.y < corner.top:
                    texts.append(iterator.shape().text_string)
        if inside.is_empty() and not texts:
            continue
        if name in markers:
            progress(f"keep-out: {name} holds {markers[name]} markers, not layout, and is left out "
                     f"({inside.count()} shapes there)")
            continue
        box = inside.bbox().to_dtype(dbu) if not inside.is_empty() else None
        intruders.append(f"{name}: {inside.count()} shapes{f' within {box}' if box else ''}"
                         f"{f', labels {some(texts, 3)}' if texts else ''}")
    result(not intruders, "keep-out",
           f"{len(intruders)} layers with shapes within {size:.1f} x {size:.1f} um of the south-west corner"
           + (f": {some(intruders)}" if intruders else ""))


def check_edges(layout, top, die, layer_map, ports):
    metals = sorted({name.split(".")[0] for name in layer_map if re.fullmatch(r"M\d+\.(LABEL|PIN)", name)})
    progress(f"pin edges: labels on the label and pin layers of {', '.join(metals)}")
    pin_layers = {}
    labels = {}
    unreadable = []
    for metal in metals:
        if f"{metal}.PIN" in layer_map:
            pin_layers[metal] = layout.find_layer(*layer_map[f"{metal}.PIN"])
        for kind in ("LABEL", "PIN"):
            if f"{metal}.{kind}" not in layer_map:
                continue
            index = layout.find_layer(*layer_map[f"{metal}.{kind}"])
            if index is None:
                continue
            for shape in top.shapes(index).each(db.Shapes.STexts):
                text = shape.text_string
                if not re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", text or ""):
                    unreadable.append(repr(text))
                    continue
                labels.setdefault(text, []).append((metal, db.Point(shape.text_pos.x, shape.text_pos.y)))
    progress(f"pin edges: {sum(len(found) for found in labels.values())} labels of {len(labels)} names, "
             f"{len(ports)} ports in the netlist")

    port_set = set(ports)
    strangers = sorted(name for name in labels if name not in port_set and name not in SUPPLY_LABELS)
    unlabelled = [port for port in ports if port not in labels]
    unassigned = [port for port in ports if assigned_edge(port) is None]
    no_pin = []
    off_edge = []
    wrong = []
    counts = {}
    for port in ports:
        edge = assigned_edge(port)
        if edge is None or port not in labels:
            continue
        for metal, position in labels[port]:
            index = pin_layers.get(metal)
            probe = db.Box(position.x - 1, position.y - 1, position.x + 1, position.y + 1)
            shapes = [] if index is None else list(top.shapes(index).each_overlapping(probe))
            if not shapes:
                no_pin.append(f"{port} on {metal}")
                continue
            found = touched_edges(shapes[0].bbox(), die)
            if len(found) != 1:
                off_edge.append(f"{port} ({'no edge' if not found else ' and '.join(found)})")
            elif found[0] != edge:
                wrong.append(f"{port} on the {found[0]} edge, assigned {edge}")
            else:
                counts[edge] = counts.get(edge, 0) + 1

    result(not unreadable, "labels", f"{len(unreadable)} labels can't be read as a port name"
           + (f": {some(unreadable)}" if unreadable else ""))
    result(not strangers, "labels", f"{len(strangers)} labels name no port of the netlist"
           + (f": {some(strangers)}" if strangers else ""))
    result(not unlabelled, "labels", f"{len(unlabelled)} of {len(ports)} ports have no label"
           + (f": {some(unlabelled)}" if unlabelled else ""))
    result(not unassigned, "pin-edges", f"{len(unassigned)} ports have no assigned edge"
           + (f": {some(unassigned)}" if unassigned else ""))
    result(not no_pin and not off_edge, "pin-edges",
           f"{len(no_pin)} labels without a pin shape, {len(off_edge)} pins not on one die edge"
           + (f": {some(no_pin + off_edge)}" if no_pin or off_edge else ""))
    placed = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    result(not wrong, "pin-edges", f"{len(wrong)} pins on the wrong edge ({placed or 'none'} on their own)"
           + (f": {some(wrong)}" if wrong else ""))


def check_assembly(layout, top, references):
    progress("assembly: partition instances in the top cell")
    found = {name: [0, 0] for name in PARTITIONS}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in found:
            found[name][0] += 1
            found[name][1] += 1 if instance.trans.rot == db.Trans.M90.rot else 0
    for name, (copies, mirrored) in PARTITIONS.items():
        cell = layout.cell(name) if layout.has_cell(name) else None
        empty = cell is None or cell.is_empty()
        result(found[name] == [copies, mirrored] and not empty, "assembly",
               f"{name}: {found[name][0]} copies, {found[name][1]} mirrored (want {copies} and {mirrored})"
               + (", its cell is empty" if empty else ""))

    # Compare each partition cell with the partition's own GDS
    for name, path in references.items():
        progress(f"assembly: {name} against {path}")
        reference = db.Layout()
        reference.read(path)
        own = reference.top_cells()
        if len(own) != 1 or own[0].name != name:
            result(False, "assembly", f"{path} has top cells {[cell.name for cell in own]}, not {name} alone")
            continue
        cell = layout.cell(name)
        differences = []
        for index in reference.layer_indexes():
            info = reference.get_info(index)
            mine = layout.find_layer(info)
            count = 0 if mine is None else cell.shapes(mine).size()
            if count != own[0].shapes(index).size():
                differences.append(f"{info}: {count} against {own[0].shapes(index).size()}")
        children = sorted(child.cell.name for child in cell.each_inst())
        wanted = sorted(child.cell.name for child in own[0].each_inst())
        if children != wanted:
            differences.append(f"{len(children)} instances against {len(wanted)}")
        result(not differences, "assembly", f"{name} matches {os.path.basename(path)}"
               if not differences else f"{name} differs from {path}: {some(differences)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--netlist", help="top netlist, for the port list")
    parser.add_argument("--layer-map", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--top", default="tcc_top")
    parser.add_argument("--keepout", type=float, default=45.0, help="keep-out side in um")
    parser.add_argument("--margin", type=float, default=5.0, help="margin around the keep-out in um")
    parser.add_argument("--marker", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                        help="a marker layer that the keep-out check leaves out")
    parser.add_argument("--partition", action="append", default=[], metavar="NAME=GDS",
                        help="a partition's own GDS, to compare with its cell in the top")
    parser.add_argument("--checks", default="keepout,edges,assembly")
    options = parser.parse_args()
    checks = options.checks.split(",")

    # Read the layout
    layer_map = read_layer_map(options.layer_map)
    progress(f"reading {options.gds}")
    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    result(len(tops) == 1 and tops[0].name == options.top, "top-cell",
           f"top cells: {', '.join(cell.name for cell in tops) or 'none'} (want {options.top} alone)")
    if not layout.has_cell(options.top):
        return 1
    top = layout.cell(options.top)

    # Find the die from its outline layer
    die_layer = layout.find_layer(*layer_map["DIEAREA"])
    die_shapes = [] if die_layer is None else list(top.shapes(die_layer).each())
    if len(die_shapes) != 1:
        result(False, "die", f"{len(die_shapes)} shapes on the die area layer {layer_map['DIEAREA']}, want one")
        return 1
    die = die_shapes[0].bbox()
    progress(f"die {die.to_dtype(layout.dbu)} um")

    # The die outline covers the keep-out by definition
    markers = {f"{layer}/{datatype}": "die area" for layer, datatype in [layer_map["DIEAREA"]]}
    for marker in options.marker:
        layer, _, name = marker.partition("=")
        markers[layer] = name or "marker"

    if "keepout" in checks:
        check_keepout(layout, top, die, options.keepout + options.margin, markers)
    if "edges" in checks:
        if not options.netlist:
            result(False, "pin-edges", "no netlist given, so the ports are unknown")
        else:
            check_edges(layout, top, die, layer_map, read_ports(options.netlist, options.top))
    if "assembly" in checks:
        references = dict(item.split("=", 1) for item in options.partition)
        check_assembly(layout, top, references)

    if failures:
        print(f"GDS CHECK FAIL: {failures} items failed")
        return 1
    print("GDS CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
