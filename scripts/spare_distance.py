#!/usr/bin/env python3
"""Distance from the logic cells of a placed DEF to their nearest group of
spare cells.

A group counts only when it is complete: it holds every kind of the spare set
with its count, in the set's cell, and every member is placed. With --unused
every member must also still be free: no output pin on a net, and each input
pin on the net of the group's own tie cell. The distance from a logic cell to
a group is the largest distance from the cell's centre to the centre of a
member, so that the whole group lies within it. The figure is the largest
distance, over all logic cells, to the nearest complete group.
"""

import argparse
import glob
import os
import re
import sys

import numpy

SPARE = re.compile(r"^spare_g(\d{2,})_(\S+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ROTATED = {"E", "W", "FE", "FW"}
ORIENTS = {"N", "S", "FN", "FS"} | ROTATED


def kit_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    paths = [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    return paths + sorted(glob.glob(os.path.join(folder, "fakeram*.lef")))


def read_set(path):
    kinds = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit() or int(words[2]) < 1:
                raise ValueError(f"{path}:{number}: expected kind, cell and count")
            kinds.append((words[0], words[1], int(words[2])))
    names = [kind for kind, _, _ in kinds]
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a kind is listed twice")
    ties = [entry for entry in kinds if entry[0] == "tie"]
    if len(ties) != 1 or ties[0][2] != 1:
        raise ValueError(f"{path}: the set needs exactly one tie cell (kind tie, count 1)")
    return kinds


def member_suffixes(kinds):
    suffixes = {}
    for kind, cell, count in kinds:
        if count == 1:
            suffixes[kind] = (kind, cell)
        else:
            for index in range(count):
                suffixes[f"{kind}{index}"] = (kind, cell)
    return suffixes


class Master:
    def __init__(self, name):
        self.name = name
        self.width = self.height = None
        self.block = False
        self.inputs = set()
        self.outputs = set()


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        direction = use = None
        definitions = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "CLASS" and pin is None:
                    master.block = len(words) > 1 and words[1] == "BLOCK"
                elif key == "PIN" and len(words) > 1:
                    pin, direction, use = words[1], None, "SIGNAL"
                elif key == "DIRECTION" and pin is not None:
                    direction = words[1].rstrip(";")
                elif key == "USE" and pin is not None:
                    use = words[1].rstrip(";")
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        if use not in ("POWER", "GROUND"):
                            if direction == "INPUT":
                                master.inputs.add(pin)
                            elif direction in ("OUTPUT", "INOUT"):
                                master.outputs.add(pin)
                        pin = None
                    elif words[1] == master.name:
                        master = pin = None
    for master in masters.values():
        if master.width is None:
            raise ValueError(f"LEF macro {master.name} has no SIZE")
    return masters


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise ValueError(f"can't read the component: {' '.join(words[:8])}")
    status, x, y, orient = "UNPLACED", None, None, None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                x, y = int(words[index + 2]), int(words[index + 3])
                orient = words[index + 5]
                if orient not in ORIENTS:
                    raise ValueError
            except (IndexError, ValueError):
                raise ValueError(f"can't read the placement of {words[1]}") from None
            status = word
            break
    return Component(words[1], words[2], status, x, y, orient)


def parse_connections(words, net):
    """(instance, pin) pairs of a net's words up to its first '+' or ';'."""
    pairs = []
    index = 0
    while index < len(words):
        if words[index] != "(":
            raise ValueError(f"can't read the connections of net {net}")
        if index + 3 >= len(words) or words[index + 3] != ")":
            raise ValueError(f"can't read the connections of net {net}")
        pairs.append((words[index + 1], words[index + 2]))
        index += 4
    return pairs


def count(words):
    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
        raise ValueError(f"can't read the section header: {' '.join(words)}")
    return int(words[1])


def read_def(path):
    """Units, components and the net of each connected pin of a spare cell.
    The file is read line by line, since a routed DEF of the block is about
    90 MB."""
    units = None
    components = []
    pin_nets = {}
    declared = {}
    nets = 0
    with open(path, errors="replace") as handle:
        lines = iter(handle)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                declared["COMPONENTS"] = count(words)
                statement = []
                for line in lines:
                    words = line.split()
                    if words[:2] == ["END", "COMPONENTS"]:
                        break
                    statement.extend(words)
                    if statement and statement[-1] == ";":
                        components.append(parse_component(statement[:-1]))
                        statement = []
                else:
                    raise ValueError("COMPONENTS has no END")
                if statement:
                    raise ValueError("COMPONENTS ends inside a statement")
            elif words[0] == "NETS":
                declared["NETS"] = count(words)
                net = None
                header = []
                for line in lines:
                    stripped = line.lstrip()
                    if net is None:
                        if stripped.startswith("- "):
                            words = stripped.split()
                            net = words[1]
                            header = []
                            words = words[2:]
                            nets += 1
                        elif stripped.startswith("END NETS"):
                            break
                        else:
                            continue
                    else:
                        if stripped.startswith("END NETS"):
                            raise ValueError(f"NETS ends inside net {net}")
                        words = stripped.split()
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            header.extend(words[:index])
                            for instance, pin in parse_connections(header, net):
                                if instance.startswith("spare_"):
                                    pin_nets[(instance, pin)] = net
                            net = None
                            break
                    else:
                        header.extend(words)
                        continue
                else:
                    raise ValueError("NETS has no END")
    if units is None:
        raise ValueError("no UNITS DISTANCE MICRONS")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise ValueError(f"no {section} section")
    if len(components) != declared["COMPONENTS"]:
        raise ValueError(f"COMPONENTS declares {declared['COMPONENTS']} cells and lists {len(components)}")
    if nets != declared["NETS"]:
        raise ValueError(f"NETS declares {declared['NETS']} nets and lists {nets}")
    return units, components, pin_nets


def centre(component, masters, units):
    master = masters[component.master]
    width, height = master.width, master.height
    if component.orient in ROTATED:
        width, height = height, width
    return component.x / units + width / 2.0, component.y / units + height / 2.0


class Group:
    def __init__(self, label):
        self.label = label
        self.members = {}
        self.extra = []
        self.problems = []
        self.points = None

    @property
    def complete(self):
        return not self.problems


def plain(name):
    return name.replace("\\", "")


def build_groups(units, components, pin_nets, masters, kinds, unused):
    """Sort the components into logic cells and spare groups."""
    suffixes = member_suffixes(kinds)
    groups = {}
    loose = []
    logic_names = []
    logic_points = []
    for component in components:
        if component.master not in masters:
            raise ValueError(f"the cell {component.master} of {plain(component.name)} is in no LEF file")
        match = SPARE.match(component.name)
        if match:
            label = f"g{match.group(1)}"
            group = groups.setdefault(label, Group(label))
            if match.group(2) in suffixes:
                group.members[match.group(2)] = component
            else:
                group.extra.append(component.name)
            continue
        if component.name.startswith("spare_"):
            loose.append(component.name)
            continue
        if component.status == "UNPLACED" or masters[component.master].block:
            continue
        if PHYSICAL.match(component.master):
            continue
        logic_names.append(component.name)
        logic_points.append(centre(component, masters, units))

    tie_cell = next(cell for kind, cell, _ in kinds if kind == "tie")
    tie_pins = sorted(masters[tie_cell].outputs)
    if len(tie_pins) != 1:
        raise ValueError(f"the tie cell {tie_cell} has {len(tie_pins)} outputs")
    for group in groups.values():
        prefix = f"spare_{group.label}_"
        tie_net = pin_nets.get((prefix + "tie", tie_pins[0]))
        for suffix, (kind, cell) in suffixes.items():
            member = group.members.get(suffix)
            name = prefix + suffix
            if member is None:
                group.problems.append(f"no {name}")
                continue
            if member.master != cell:
                group.problems.append(f"{name} is {member.master}, not {cell}")
                continue
            if member.status == "UNPLACED":
                group.problems.append(f"{name} is not placed")
                continue
            if not unused:
                continue
            master = masters[member.master]
            if kind == "tie":
                if tie_net is None:
                    group.problems.append(f"{name} drives no net")
                continue
            driven = sorted(pin for pin in master.outputs if (name, pin) in pin_nets)
            if driven:
                group.problems.append(f"{name} is in use (output {driven[0]} on net {plain(pin_nets[(name, driven[0])])})")
                continue
            off_tie = sorted(pin for pin in master.inputs if tie_net is None or pin_nets.get((name, pin)) != tie_net)
            if off_tie:
                group.problems.append(f"{name} is in use (input {off_tie[0]} not on the tie net)")
        if group.complete:
            group.points = numpy.array([centre(member, masters, units) for member in group.members.values()])
    return groups, loose, logic_names, numpy.array(logic_points, dtype=float).reshape(-1, 2)


def distances(logic_points, groups):
    """Distance of every logic cell to every complete group, one column a
    group, in the order of the list given."""
    table = numpy.empty((len(logic_points), len(groups)))
    for column, group in enumerate(groups):
        dx = logic_points[:, 0:1] - group.points[:, 0]
        dy = logic_points[:, 1:2] - group.points[:, 1]
        table[:, column] = numpy.sqrt((dx * dx + dy * dy).max(axis=1))
    return table


def worst_without(table):
    """Largest distance to the nearest group once each group in turn is
    taken away (infinite when none is left)."""
    count = table.shape[1]
    if count == 1:
        return numpy.array([numpy.inf])
    order = numpy.argpartition(table, 1, axis=1)[:, :2]
    rows = numpy.arange(len(table))
    best = table[rows, order[:, 0]]
    second = table[rows, order[:, 1]]
    result = numpy.empty(count)
    for column in range(count):
        mine = order[:, 0] == column
        result[column] = max(best[~mine].max(initial=0.0), second[mine].max(initial=0.0))
    return result


def analyse(def_path, set_path, unused, lefs=None):
    kinds = read_set(set_path)
    masters = read_lefs(lefs or kit_lefs())
    for kind, cell, _ in kinds:
        if cell not in masters:
            raise ValueError(f"the spare cell {cell} ({kind}) is in no LEF file")
    try:
        units, components, pin_nets = read_def(def_path)
        groups, loose, logic_names, logic_points = build_groups(units, components, pin_nets, masters, kinds, unused)
    except ValueError as error:
        raise ValueError(f"{def_path}: {error}") from None
    return kinds, groups, loose, logic_names, logic_points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--set", dest="set_path", required=True)
    parser.add_argument("--unused", action="store_true")
    parser.add_argument("--limit", type=float)
    args = parser.parse_args()

    try:
        kinds, groups, loose, logic_names, logic_points = analyse(args.def_path, args.set_path, args.unused)
    except OSError as error:
        print(f"FAIL spares: can't read {error.filename}: {error.strerror}")
        return 1
    except ValueError as error:
        print(f"FAIL spares: {error}")
        return 1

    cells = sum(count for _, _, count in kinds)
    complete = [groups[label] for label in sorted(groups) if groups[label].complete]
    spares = sum(1 for group in groups.values() for suffix in group.members if suffix != "tie")
    ties = sum(1 for group in groups.values() if "tie" in group.members)
    print(f"set {args.set_path}: {len(kinds)} kinds, {cells} cells a group with the tie cell")
    print(f"groups found: {len(groups)}")
    print(f"complete groups: {len(complete)} (placed{', unused' if args.unused else ''})")
    print(f"spare cells: {spares}, and {ties} tie cells")
    print(f"logic cells: {len(logic_names)}")
    for label in sorted(groups):
        group = groups[label]
        if group.problems:
            more = f" and {len(group.problems) - 3} more" if len(group.problems) > 3 else ""
            print(f"note {label} is not complete: {'; '.join(group.problems[:3])}{more}")
        for name in group.extra:
            print(f"note {plain(name)} is no member of the set")
    if loose:
        print(f"note {len(loose)} cells named spare_ in no group, such as {plain(loose[0])}")

    if not complete:
        print(f"FAIL spares: {args.def_path} has no complete spare group")
        return 1
    if not logic_names:
        print(f"FAIL spares: {args.def_path} has no logic cells")
        return 1

    table = distances(logic_points, complete)
    nearest = table.argmin(axis=1)
    reach = table[numpy.arange(len(table)), nearest]
    worst = int(reach.argmax())
    largest = float(reach[worst])
    group = complete[nearest[worst]]
    x, y = logic_points[worst]
    gx, gy = group.points.mean(axis=0)
    print(f"largest distance: {largest:.2f} um, from {plain(logic_names[worst])} at ({x:.2f}, {y:.2f}) "
          f"to its nearest group {group.label} at ({gx:.2f}, {gy:.2f})")
    spreads = [float(numpy.sqrt(((entry.points - entry.points.mean(axis=0)) ** 2).sum(axis=1)).max())
               for entry in complete]
    widest = int(numpy.argmax(spreads))
    print(f"largest group spread: {spreads[widest]:.2f} um ({complete[widest].label})")

    if args.limit is None:
        return 0
    if largest > args.limit:
        print(f"FAIL spares: largest distance {largest:.2f} um over the limit of {args.limit:g} um")
        return 1
    print(f"PASS spares: largest distance {largest:.2f} um within the limit of {args.limit:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
