#!/usr/bin/env python3
"""Stream paths between abutted copies of the block, timed on its Liberty views.

Usage: scripts/port_budget.py [VIEWS_DIR [PERIOD_PS]]   (default build/esm/views, 943;
       833 for the 1.2 GHz speed grade)
"""

import bisect
import re
import sys

PERIOD = 943.0
SETUP_UNCERTAINTY = 28.0
HOLD_MARGIN = 8.0
CORNERS = ("ss", "tt", "ff")
SHOWN = 5
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    tokens = [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        name = tokens[position]
        if name == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 >= len(tokens):
            raise ValueError(f"the file ends inside '{name}'")
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(tokens[position + 2:end])
            position = end + 1
        elif tokens[position + 1] == "(":
            end = tokens.index(")", position)
            args = [token for token in tokens[position + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise ValueError(f"can't read the statement at '{' '.join(tokens[position:position + 4])}'")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(values):
    return [float(value) for item in values for value in item.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        self.axes = []
        template = templates.get(group.args[0] if group.args else "scalar")
        for index in (1, 2, 3):
            key = f"index_{index}"
            if key not in group.attributes and not (template and key in template.attributes):
                break
            source = group.attributes.get(key) or template.attributes[key]
            variable = template.attributes.get(f"variable_{index}") if template else None
            if variable is None:
                raise ValueError(f"table {group.kind} has no variable for {key}")
            self.axes.append((variable, numbers(source)))
        self.values = numbers(group.attributes["values"])
        expected = 1
        for _, axis in self.axes:
            expected *= len(axis)
        if len(self.values) != expected:
            raise ValueError(f"table {group.kind} has {len(self.values)} values, not {expected}")


def interpolate(axes, values, point, pick):
    """Linear interpolation and extrapolation over any number of axes."""
    if not axes:
        return values[0]
    variable, axis = axes[0]
    stride = len(values) // len(axis)
    rows = [values[index * stride:(index + 1) * stride] for index in range(len(axis))]
    if variable not in point:
        return pick(interpolate(axes[1:], row, point, pick) for row in rows)
    if len(axis) == 1:
        return interpolate(axes[1:], rows[0], point, pick)
    x = point[variable]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    x0, x1 = axis[upper - 1], axis[upper]
    y0 = interpolate(axes[1:], rows[upper - 1], point, pick)
    y1 = interpolate(axes[1:], rows[upper], point, pick)
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def lookup(group, templates, point, pick):
    table = Table(group, templates)
    return interpolate(table.axes, table.values, point, pick)


def read_view(path):
    with open(path) as handle:
        root = parse_liberty(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("no library group")
    library = libraries[0]
    unit = library.attributes.get("time_unit", "1ns")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    if scale is None:
        raise ValueError(f"time unit {unit}")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells, not one")
    pins = {}
    for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
        for name in pin.args:
            pins[name] = pin
    return pins, templates, scale


def arcs(pin, kinds):
    return [timing for timing in pin.find("timing")
            if timing.attributes.get("timing_type") in kinds
            and timing.attributes.get("related_pin") == "clk"]


def capacitance(pin):
    return float(pin.attributes.get("capacitance", 0.0))


def pairs(pins):
    found = []
    for name in sorted(pins):
        match = re.match(r"^(ing|res)_out_(.*)$", name)
        if match:
            found.append((name, f"{match.group(1)}_in_{match.group(2)}"))
    return found


def time_pair(pins, templates, scale, output, counterpart):
    """Clock-to-output of output into its counterpart's pin, and the
    counterpart's setup and hold at the edge that output sends, per edge."""
    load = capacitance(pins[output]) + capacitance(pins[counterpart])
    launches = arcs(pins[output], {"rising_edge"})
    setups = arcs(pins[counterpart], {"setup_rising"})
    holds = arcs(pins[counterpart], {"hold_rising"})
    if not launches or not setups or not holds:
        missing = [kind for kind, found in (("clock-to-output", launches), ("setup", setups),
                                            ("hold", holds)) if not found]
        raise ValueError(f"no {' or '.join(missing)} arc on clk")
    result = {}
    for edge in ("rise", "fall"):
        late = []
        early = []
        transitions = []
        for arc in launches:
            delay = arc.find(f"cell_{edge}")
            slew = arc.find(f"{edge}_transition")
            if not delay:
                continue
            point = {"total_output_net_capacitance": load}
            late.append(lookup(delay[0], templates, point, max) * scale)
            early.append(lookup(delay[0], templates, point, min) * scale)
            if slew:
                transitions.append(lookup(slew[0], templates, point, max))
        if not late:
            continue
        point = {"constrained_pin_transition": max(transitions)} if transitions else {}
        setup = [lookup(arc.find(f"{edge}_constraint")[0], templates, point, max) * scale
                 for arc in setups if arc.find(f"{edge}_constraint")]
        hold = [lookup(arc.find(f"{edge}_constraint")[0], templates, point, max) * scale
                for arc in holds if arc.find(f"{edge}_constraint")]
        if not setup or not hold:
            raise ValueError(f"{counterpart} has no {edge} constraint")
        result[edge] = (max(late), min(early), max(setup), max(hold))
    if not result:
        raise ValueError(f"{output} has no clock-to-output table")
    return load, result


def main():
    global PERIOD
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/esm/views"
    if len(sys.argv) > 2:
        PERIOD = float(sys.argv[2])
    failed = False
    print(f"note the load of an east pin is its own capacitance and its counterpart's; "
          f"setup within {PERIOD:.0f} - {SETUP_UNCERTAINTY:.0f} ps, hold with {HOLD_MARGIN:.0f} ps to spare")
    for corner in CORNERS:
        path = f"{folder}/esm_{corner}.lib"
        try:
            pins, templates, scale = read_view(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        stream_pairs = pairs(pins)
        if len(stream_pairs) != 202:
            print(f"FAIL {corner}: {len(stream_pairs)} stream outputs in {path}, not 202")
            failed = True
        setups = []
        holds = []
        timed = 0
        for output, counterpart in stream_pairs:
            if counterpart not in pins:
                print(f"FAIL {corner}: {output} has no counterpart {counterpart}")
                failed = True
                continue
            try:
                load, edges = time_pair(pins, templates, scale, output, counterpart)
            except (KeyError, ValueError) as error:
                print(f"FAIL {corner} {output} -> {counterpart}: {error}")
                failed = True
                continue
            timed += 1
            for edge, (late, early, setup, hold) in edges.items():
                setups.append((PERIOD - SETUP_UNCERTAINTY - late - setup, output, counterpart, edge, late, setup))
                holds.append((early - hold - HOLD_MARGIN, output, counterpart, edge, early, hold))
        for check, rows, wording in (("setup", setups, "clock-to-output %.1f + setup %.1f"),
                                     ("hold", holds, "clock-to-output %.1f - hold %.1f")):
            rows.sort()
            if not rows:
                print(f"FAIL {corner} {check}: no pair could be timed")
                failed = True
                continue
            failing = [row for row in rows if row[0] < 0]
            failed = failed or bool(failing)
            for slack, output, counterpart, edge, first, second in failing or rows[:SHOWN]:
                verdict = "FAIL" if slack < 0 else "ok"
                print(f"{verdict} {corner} {check} {output} -> {counterpart} ({edge}): "
                      f"{wording % (first, second)} ps, slack {slack:.1f}")
            verdict = "FAIL" if failing else "ok"
            print(f"{verdict} {corner} {check}: {len(rows)} edges of {timed} pairs, "
                  f"{len(failing)} failing, worst slack {rows[0][0]:.1f} ps")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
