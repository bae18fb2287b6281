#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

WIRING = re.compile(r"^[MV]\d+$")


def default_layer_map():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"^(\d+)/(\d+)@", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()
        if not source or len(words) < 4 or words[1] != "/":
            continue
        layer, purpose = words[3], " ".join(words[4:])
        names[(int(source[1]), int(source[2]))] = layer if purpose == "drawing" else f"{layer} {purpose}"
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise ValueError(f"{path}: no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells, name one with --top")
    return layout, tops[0]


def geometry(shape):
    if shape.is_text():
        return shape.text
    if shape.is_box():
        return shape.box
    polygon = shape.polygon
    return polygon.bbox() if polygon.is_box() else polygon


def key(item):
    if isinstance(item, db.Box):
        return ("box", item.left, item.bottom, item.right, item.top)
    if isinstance(item, db.Polygon):
        if item.is_box():
            return key(item.bbox())
        return ("polygon", str(item))
    return ("text", item.string, str(item.trans))


def cell_shapes(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        items = [geometry(shape) for shape in cell.shapes(index).each()]
        if items:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = items
    return shapes


def is_wiring_cell(layout, cell, names):
    if cell.child_cells():
        return False
    drawn = [layout.get_info(index) for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
    layers = [names.get((info.layer, info.datatype), "").split(" ")[0] for info in drawn]
    return bool(layers) and all(WIRING.match(layer) for layer in layers) and any(layer[0] == "V" for layer in layers)


def placements(instance):
    array = instance.cell_inst
    trans = array.complex_trans() if array.is_complex() else array.trans
    if not array.is_regular_array():
        return [trans]
    steps = [array.a * i + array.b * j for i in range(array.na) for j in range(array.nb)]
    if array.is_complex():
        return [db.ICplxTrans(db.Trans(step)) * trans for step in steps]
    return [db.Trans(step) * trans for step in steps]


def moved(item, trans):
    if isinstance(trans, db.ICplxTrans) and not isinstance(item, db.Text):
        item = db.Polygon(item) if isinstance(item, db.Box) else item
    return item.transformed(trans)


def top_contents(layout, top, names):
    shapes = collections.defaultdict(list)
    for layer, items in cell_shapes(layout, top).items():
        shapes[layer].extend(key(item) for item in items)

    instances = collections.Counter()
    vias = collections.Counter()
    wiring = {}
    shifts = collections.defaultdict(list)
    for instance in top.each_inst():
        index = instance.cell_index
        if index not in wiring:
            cell = layout.cell(index)
            wiring[index] = (cell.name, cell_shapes(layout, cell) if is_wiring_cell(layout, cell, names) else None)
        name, drawn = wiring[index]
        for trans in placements(instance):
            if drawn is None:
                instances[(name, str(trans))] += 1
                continue
            vias[name] += 1
            if isinstance(trans, db.Trans) and trans.rot == 0 and not trans.is_mirror():
                shifts[index].append((trans.disp.x, trans.disp.y))
                continue
            for layer, items in drawn.items():
                shapes[layer].extend(key(moved(item, trans)) for item in items)

    # plain shifts of a via cell, the common case, without building shapes
    for index, offsets in shifts.items():
        for layer, items in wiring[index][1].items():
            boxes = [key(item)[1:] for item in items if isinstance(item, db.Box)]
            shapes[layer].extend(("box", left + dx, bottom + dy, right + dx, upper + dy)
                                 for dx, dy in offsets for left, bottom, right, upper in boxes)
            others = [item for item in items if not isinstance(item, db.Box)]
            shapes[layer].extend(key(moved(item, db.Trans(dx, dy))) for dx, dy in offsets for item in others)
    return {layer: collections.Counter(keys) for layer, keys in shapes.items()}, instances, vias


def drawn_layers(layout):
    layers = {}
    infos = [(index, layout.get_info(index)) for index in layout.layer_indexes()]
    for cell in layout.each_cell():
        layers[cell.name] = {(info.layer, info.datatype) for index, info in infos if not cell.bbox(index).empty()}
    return layers


def cell_signature(layout, cell):
    shapes = {layer: collections.Counter(key(item) for item in items) for layer, items in cell_shapes(layout, cell).items()}
    children = collections.Counter((layout.cell(i.cell_index).name, str(i.cell_inst)) for i in cell.each_inst())
    return shapes, children


def extent(keys):
    window = db.Box()
    for entry in keys:
        if entry[0] == "box":
            window += db.Box(*entry[1:])
        elif entry[0] == "polygon":
            window += db.Polygon.from_s(entry[1]).bbox()
        else:
            shift = db.Trans.from_s(entry[2]).disp
            window += db.Point(shift.x, shift.y)
    return window.enlarged(1, 1)


def xor_area(sides, layer, window):
    regions = []
    for layout, top, vias in sides:
        index = layout.find_layer(*layer)
        region = db.Region()
        if index is not None:
            iterator = top.begin_shapes_rec_touching(index, window)
            iterator.unselect_all_cells()
            iterator.select_cells([top.cell_index()] + [layout.cell(name).cell_index() for name in vias])
            region = db.Region(iterator)
        regions.append(region)
    dbu = sides[0][0].dbu
    return (regions[0] ^ regions[1]).area() * dbu * dbu


def count_of(counter, name):
    return sum(count for (cell, _), count in counter.items() if cell == name)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one block, layer by layer.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--top", help="top cell, where a file has more than one")
    parser.add_argument("--layer-map", default=default_layer_map(), help="KLayout layer properties file (.lyp)")
    args = parser.parse_args()

    try:
        names = read_layer_names(args.layer_map)
        layout_a, top_a = read_layout(args.first, args.top)
        layout_b, top_b = read_layout(args.second, args.top)
    except Exception as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print(f"error: database units differ ({layout_a.dbu} and {layout_b.dbu} um)", file=sys.stderr)
        return 1
    order = {layer: position for position, layer in enumerate(names)}

    own_a, instances_a, vias_a = top_contents(layout_a, top_a, names)
    own_b, instances_b, vias_b = top_contents(layout_b, top_b, names)

    # instances of the top cell
    removed = instances_a - instances_b
    added = instances_b - instances_a
    print(f"A: {args.first} (top cell {top_a.name})")
    print(f"B: {args.second} (top cell {top_b.name})")
    print()
    print("Instances of the top cell, by cell name and transformation")
    print(f"  cell instances  A {sum(instances_a.values())}  B {sum(instances_b.values())}  "
          f"removed {sum(removed.values())}  added {sum(added.values())}")
    for name in sorted({cell for cell, _ in removed} | {cell for cell, _ in added}):
        print(f"    {name:30s} removed {count_of(removed, name):7d}  added {count_of(added, name):7d}")
    print(f"  via instances   A {sum(vias_a.values())}  B {sum(vias_b.values())}  (compared below as shapes of the top cell)")

    # cells of the same name
    cells_a = {cell.name for cell in layout_a.each_cell()} - {top_a.name}
    cells_b = {cell.name for cell in layout_b.each_cell()} - {top_b.name}
    differing = [name for name in sorted(cells_a & cells_b)
                 if cell_signature(layout_a, layout_a.cell(name)) != cell_signature(layout_b, layout_b.cell(name))]
    print()
    print(f"Cells in both files: {len(cells_a & cells_b)}, differing in content: {len(differing)}"
          + (f" ({', '.join(differing)})" if differing else ""))
    for side, only in (("A", sorted(cells_a - cells_b)), ("B", sorted(cells_b - cells_a))):
        print(f"Cells only in {side}: {len(only)}" + (f" ({', '.join(only)})" if only else ""))

    # layers drawn by changed instances and cells
    layers_a, layers_b = drawn_layers(layout_a), drawn_layers(layout_b)
    touched = collections.Counter()
    for changes, layers in ((removed, layers_a), (added, layers_b)):
        for (name, _), count in changes.items():
            for layer in layers[name]:
                touched[layer] += count
    used = {layout_a.cell(i.cell_index).name for i in top_a.each_inst()} | {layout_b.cell(i.cell_index).name for i in top_b.each_inst()}
    redrawn = set()
    for name in differing:
        if name in used:
            redrawn |= layers_a[name] | layers_b[name]

    # shapes of the top cell, layer by layer
    print()
    print("Shapes of the top cell and its vias, compared as exact geometry. The column instances")
    print("counts the added and removed cell instances that draw on the layer, and XOR um2 is the")
    print("area in which the merged shapes of the two files differ.")
    print()
    header = f"  {'layer':9s} {'name':14s} {'only in A':>10s} {'only in B':>10s} {'unchanged':>10s} {'instances':>10s} {'XOR um2':>10s}"
    print(header)
    print("  " + "-" * (len(header) - 2))
    sides = ((layout_a, top_a, vias_a), (layout_b, top_b, vias_b))
    changed = []
    for layer in sorted(set(own_a) | set(own_b) | set(touched) | redrawn, key=lambda layer: (order.get(layer, len(order)), layer)):
        shapes_a, shapes_b = own_a.get(layer, collections.Counter()), own_b.get(layer, collections.Counter())
        gone, new = shapes_a - shapes_b, shapes_b - shapes_a
        area = f"{xor_area(sides, layer, extent(list(gone) + list(new))):.4f}" if gone or new else ""
        differs = bool(gone or new or touched[layer] or layer in redrawn)
        if differs:
            changed.append(layer)
        name = names.get(layer, "")
        print(f"  {layer[0]:>4d}/{layer[1]:<4d} {name:14s} {sum(gone.values()):10d} {sum(new.values()):10d} "
              f"{sum((shapes_a & shapes_b).values()):10d} {touched[layer]:10d} {area:>10s}" + ("  *" if differs else ""))

    labels = [names.get(layer, f"{layer[0]}/{layer[1]}") for layer in changed]
    drawing = [names[layer] for layer in changed if " " not in names.get(layer, " ")]
    print()
    print(f"drawing layers changed: {len(drawing)}" + (f" ({', '.join(drawing)})" if drawing else ""))
    print("changed layers: " + (", ".join(labels) if labels else "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
