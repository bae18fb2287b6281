#!/usr/bin/env python3
"""Edge pins of the block, from its abstract LEF and its DEF.

Usage: scripts/pin_match.py [LEF [DEF]]   (default build/esm/views/esm.lef, build/esm/final.def)
"""

import re
import sys

STREAM = re.compile(r"^(ing|res)_(in|out)_")
SHOWN = 10


def scaled(value):
    """Microns to tenths of a nanometre, so that coordinates compare exactly."""
    return round(float(value) * 10000)


def read_lef(path, macro="esm"):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    match = re.search(rf"^\s*MACRO\s+{macro}\s*$(.*?)^\s*END\s+{macro}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {macro}")
    body = match.group(1)
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ValueError("no SIZE")
    origin = re.search(r"\bORIGIN\s+(\S+)\s+(\S+)\s*;", body)
    dx, dy = (scaled(origin.group(1)), scaled(origin.group(2))) if origin else (0, 0)
    die = (0, 0, scaled(size.group(1)), scaled(size.group(2)))
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)", pin)
        shapes = []
        for port in re.findall(r"\bPORT\b(.*?)\bEND\b", pin, re.S):
            layer = None
            for statement in port.split(";"):
                words = statement.split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    coordinates = [word for word in words[1:] if word != "MASK"]
                    if words[1] == "MASK":
                        coordinates = coordinates[1:]
                    x0, y0, x1, y1 = (scaled(value) for value in coordinates)
                    shapes.append((layer, min(x0, x1) + dx, min(y0, y1) + dy,
                                   max(x0, x1) + dx, max(y0, y1) + dy))
                elif words[0] not in ("CLASS",):
                    raise ValueError(f"pin {name}: can't read '{' '.join(words[:3])}'")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    return die, pins


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


def read_def(path):
    with open(path) as handle:
        text = re.sub(r"#.*", "", handle.read())
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, re.S | re.M)
    if not units or not area or not section:
        raise ValueError("no UNITS, rectangular DIEAREA or PINS section")
    per_micron = int(units.group(1))

    def convert(value):
        return round(int(value) * 10000 / per_micron)

    die = tuple(convert(value) for value in area.groups())
    pins = {}
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"can't read the pin statement '{' '.join(words[:4])}'")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        ports = [[]]
        place = [None]
        position = 2
        while position < len(words):
            word = words[position]
            if word == "PORT" and (ports[-1] or place[-1]):
                ports.append([])
                place.append(None)
            elif word == "LAYER":
                layer = words[position + 1]
                position += 2
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                x0, y0, x1, y1 = (int(words[position + offset]) for offset in (1, 2, 5, 6))
                ports[-1].append((layer, x0, y0, x1, y1))
                position += 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                place[-1] = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                position += 6
                continue
            elif word in ("POLYGON", "VIA"):
                raise ValueError(f"pin {name}: {word} shapes are not read")
            position += 1
        shapes = []
        for rects, placement in zip(ports, place):
            if rects and placement is None:
                raise ValueError(f"pin {name} has shapes but no placement")
            for layer, x0, y0, x1, y1 in rects:
                x, y, orient = placement
                corners = [ORIENT[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
                xs = [x + cx for cx, _ in corners]
                ys = [y + cy for _, cy in corners]
                shapes.append((layer, convert(min(xs)), convert(min(ys)), convert(max(xs)), convert(max(ys))))
        pins[name] = (use, shapes)
    if len(pins) != int(section.group(1)):
        raise ValueError(f"PINS declares {section.group(1)} pins and lists {len(pins)}")
    return die, pins


def relative(die, shapes):
    return sorted((layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                  for layer, x0, y0, x1, y1 in shapes)


def check(source, die, pins):
    """Items of one source: (status, text) pairs."""
    signals = {name: shapes for name, (use, shapes) in pins.items() if use.upper() not in ("POWER", "GROUND")}
    stream = sorted(name for name in signals if STREAM.match(name))
    west = [name for name in stream if "_in_" in name]
    east = [name for name in stream if "_out_" in name]
    width = die[2] - die[0]
    misses = {"pairs": [], "west": [], "east": [], "mirror": [], "north": []}

    for name in east:
        if name.replace("_out_", "_in_") not in signals:
            misses["pairs"].append(f"{name} has no west counterpart")
    for name in west:
        twin = name.replace("_in_", "_out_")
        if twin not in signals:
            misses["pairs"].append(f"{name} has no east counterpart")
            continue
        if not signals[name] or not signals[twin]:
            misses["pairs"].append(f"{name} or {twin} has no shape")
            continue
        if not any(x0 == die[0] for _, x0, _, _, _ in signals[name]):
            misses["west"].append(f"{name} does not reach the west edge")
        if not any(x1 == die[2] for _, _, _, x1, _ in signals[twin]):
            misses["east"].append(f"{twin} does not reach the east edge")
        mine = relative(die, signals[name])
        mirrored = sorted((layer, width - x1, y0, width - x0, y1)
                          for layer, x0, y0, x1, y1 in relative(die, signals[twin]))
        if mine != mirrored:
            layer, x0, y0, x1, y1 = mine[0]
            other = mirrored[0]
            misses["mirror"].append(
                f"{twin} is not the mirror of {name}: {layer} at y {y0 / 1e4:.4f} to {y1 / 1e4:.4f}, "
                f"{(x1 - x0) / 1e4:.4f} deep, against {other[0]} at y {other[2] / 1e4:.4f} to "
                f"{other[4] / 1e4:.4f}, {(other[3] - other[1]) / 1e4:.4f} deep")
    for name, shapes in sorted(signals.items()):
        if any(y1 >= die[3] for _, _, _, _, y1 in shapes):
            misses["north"].append(f"{name} is on the north edge")

    items = []
    wording = {
        "pairs": f"{len(west)} west and {len(east)} east stream pins, each with its counterpart",
        "west": f"{len(west)} west stream pins on the west edge",
        "east": f"{len(east)} east stream pins on the east edge",
        "mirror": "every east stream pin has the offset, layer and shape of its west counterpart",
        "north": f"no signal pin on the north edge ({len(signals)} signal pins)",
    }
    if not stream:
        items.append(("FAIL", f"{source}: no stream pins"))
    for key, found in misses.items():
        for miss in found[:SHOWN]:
            items.append(("FAIL", f"{source}: {miss}"))
        if len(found) > SHOWN:
            items.append(("FAIL", f"{source}: {len(found) - SHOWN} more like these"))
        items.append(("FAIL" if found else "ok", f"{source}: {wording[key]}" +
                      (f", {len(found)} failing" if found else "")))
    return items


def main():
    lef_path = sys.argv[1] if len(sys.argv) > 1 else "build/esm/views/esm.lef"
    def_path = sys.argv[2] if len(sys.argv) > 2 else "build/esm/final.def"
    failed = False
    read = {}
    for source, path, reader in (("lef", lef_path, read_lef), ("def", def_path, read_def)):
        try:
            read[source] = reader(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL {source} {path}: {error}")
            failed = True
            continue
        for status, text in check(source, *read[source]):
            print(f"{status} {text}")
            failed = failed or status == "FAIL"

    # both sources must describe the same pins
    if len(read) == 2:
        (lef_die, lef_pins), (def_die, def_pins) = read["lef"], read["def"]
        differ = []
        if (lef_die[2] - lef_die[0], lef_die[3] - lef_die[1]) != (def_die[2] - def_die[0], def_die[3] - def_die[1]):
            differ.append("the outlines differ")
        for name in sorted(set(lef_pins) | set(def_pins)):
            if name not in lef_pins or name not in def_pins:
                differ.append(f"{name} is only in the {'lef' if name in lef_pins else 'def'}")
            elif relative(lef_die, lef_pins[name][1]) != relative(def_die, def_pins[name][1]):
                differ.append(f"{name} has other shapes in the LEF than in the DEF")
        for miss in differ[:SHOWN]:
            print(f"FAIL lef and def: {miss}")
        verdict = "FAIL" if differ else "ok"
        print(f"{verdict} lef and def: the same outline and pin shapes" + (f", {len(differ)} differences" if differ else ""))
        failed = failed or bool(differ)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
