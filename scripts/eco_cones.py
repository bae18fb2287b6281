#!/usr/bin/env python3
"""Fan-in cones that a functional change replaces.

The released and the patched RTL are compared register by register, and
every register whose next state differs is taken with its whole fan-in cone
from the netlist of the patched RTL, back to registers, macros and ports,
which keep their names in the routed database. The cones are written as Tcl
lists that the ECO script builds in that database.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x28")


def pin_directions():
    directions = {}
    files = glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    files += [os.path.join(PLATFORM, "lef", name + ".lef") for name in MACROS]
    for path in files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not directions:
        sys.exit("eco_cones: no cell views under " + PLATFORM)
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit("eco_cones: no module in " + path)
    body = module.group(2)
    ports = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout"):
            width = re.match(r"(input|output|inout)\s*\[(\d+):(\d+)\]\s*(\S+)", statement)
            if width:
                high, low, name = int(width.group(2)), int(width.group(3)), unescape(width.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = words[0]
            else:
                ports[unescape(words[1])] = words[0]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            sys.exit("eco_cones: assign statements are not expected: " + statement[:80])
        instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            sys.exit("eco_cones: cannot read statement: " + statement[:80])
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [unescape(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    connections["%s[%d]" % (pin, index)] = bit
            elif net:
                connections[pin] = unescape(net)
        cells[unescape(instance.group(2))] = (instance.group(1), connections)
    return ports, cells


def register_name(name):
    """A register's name without the suffix that names its mapped kind."""
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, directions):
        self.ports, self.cells = read_netlist(path)
        self.directions = directions
        self.driver = {}
        for name, (kind, connections) in self.cells.items():
            pins = directions.get(kind)
            if pins is None:
                sys.exit("eco_cones: no view of cell " + kind)
            for pin, net in connections.items():
                if pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)

    def is_state(self, kind):
        return kind.startswith(("DFF", "SDF", "ICG")) or kind in MACROS

    def source(self, net):
        """The name of a cone input: a register, macro or port."""
        name, pin = self.driver[net]
        kind = self.cells[name][0]
        if kind.startswith(("DFF", "SDF")):
            return "register %s %s" % (register_name(name), pin)
        return "%s %s %s" % ("gate" if kind.startswith("ICG") else "macro", name, pin)

    def port_source(self, port):
        """The register behind an output port, through buffers and inverters."""
        net = port
        while net in self.driver:
            name, _ = self.driver[net]
            kind, connections = self.cells[name]
            if kind.startswith(("DFF", "SDF")):
                return register_name(name)
            inputs = [n for p, n in connections.items() if self.directions[kind].get(p) != "OUTPUT"]
            if not kind.startswith(("INV", "BUF")) or len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    def cone(self, nets):
        """Gates in the fan-in of the nets, up to state cells and ports."""
        gates = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            kind, connections = self.cells[name]
            if self.is_state(kind) or name in gates:
                continue
            gates.add(name)
            for pin, input_net in connections.items():
                if self.directions[kind].get(pin) != "OUTPUT":
                    stack.append(input_net)
        return gates


def tcl_word(text):
    return "{" + text + "}"


YOSYS_DESIGN = """read_verilog -sv -lib {models}
read_slang -top esm {sources}
hierarchy -top esm
flatten
proc
memory
opt_clean
select -set keep t:*dff* %co:+[Q] t:fakeram* %co:+[rd_out] t:ICG* %co:+[GCLK] %u %u w:* %i x:* %u
rename -hide w:* @keep %d
opt_clean
rename esm {side}
design -stash {side}
"""

YOSYS_COMPARE = """design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -lib {models}
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
equiv_status
"""


def changed_registers(old_list, new_list, models, work):
    """Registers whose next state differs between the two RTL versions.

    Only register outputs, macro outputs and ports keep their names, so each
    register's next-state function is compared whole, from matched registers.
    """
    def sources(file_list):
        base = os.path.dirname(os.path.dirname(os.path.abspath(file_list)))
        names = []
        for line in open(file_list):
            line = re.sub(r"(//|#).*$", "", line).strip()
            if line:
                names.append(line if os.path.isabs(line) else os.path.join(base, line))
        return " ".join(names)

    script = os.path.join(work, "changed.ys")
    log = os.path.join(work, "changed.log")
    with open(script, "w") as handle:
        handle.write(YOSYS_DESIGN.format(models=models, sources=sources(old_list), side="gold"))
        handle.write(YOSYS_DESIGN.format(models=models, sources=sources(new_list), side="gate"))
        handle.write(YOSYS_COMPARE.format(models=models))
    status = subprocess.run(["yosys", "-q", "-l", log, script], stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL).returncode
    text = open(log).read() if os.path.exists(log) else ""
    if status != 0 or "equiv_status" not in text and "$equiv cells" not in text:
        sys.exit("eco_cones: the RTL comparison did not finish (see %s)" % log)
    registers = set()
    for gold, bit in re.findall(r"Unproven \$equiv \S+ \\(\S+)_gold( \[\d+\])?", text):
        registers.add(gold.replace(".", "/") + (bit.strip().replace(" ", "") if bit else ""))
    if not registers:
        sys.exit("eco_cones: the RTL comparison found no changed register (see %s)" % log)
    return sorted(registers)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old-rtl", required=True, help="file list of the released RTL")
    parser.add_argument("--new-rtl", required=True, help="file list of the patched RTL")
    parser.add_argument("--models", required=True, help="views of the macros and gates, as blackboxes")
    parser.add_argument("--old-netlist", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--work", required=True, help="folder for the comparison")
    parser.add_argument("--out", required=True, help="Tcl list of the cones to build")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    changed = changed_registers(args.old_rtl, args.new_rtl, args.models, args.work)

    directions = pin_directions()
    new = Netlist(args.netlist, directions)

    # a new register would need a place in a scan chain, which this script
    # does not give
    old = Netlist(args.old_netlist, directions)
    old_registers = {register_name(name) for name, (kind, _) in old.cells.items() if kind.startswith("DFF")}
    new_registers = {register_name(name) for name, (kind, _) in new.cells.items() if kind.startswith("DFF")}
    if new_registers - old_registers:
        sys.exit("eco_cones: new registers %s need a scan chain" % sorted(new_registers - old_registers)[:10])

    # each changed register by its name in the netlist; a changed output port
    # that a changed register drives needs nothing more
    registers = {}
    for name, (kind, connections) in new.cells.items():
        if kind.startswith("DFF"):
            registers[register_name(name)] = name
    ends = {}
    for signal in changed:
        if signal in new.ports:
            source = new.port_source(signal)
            if source in changed:
                continue
            sys.exit("eco_cones: changed port %s is not driven by a changed register" % signal)
        if signal not in registers:
            sys.exit("eco_cones: changed signal %s is no register of the netlist" % signal)
        ends[registers[signal]] = new.cells[registers[signal]][1]["D"]
    gates = new.cone(ends.values())

    # cone inputs: nets read by the gates but driven outside them
    inside = set()
    for name in gates:
        kind, connections = new.cells[name]
        for pin, net in connections.items():
            if directions[kind].get(pin) == "OUTPUT":
                inside.add(net)
    inputs = {}
    for name in gates:
        kind, connections = new.cells[name]
        for pin, net in connections.items():
            if directions[kind].get(pin) != "OUTPUT" and net not in inside:
                if net in new.driver:
                    inputs[net] = new.source(net)
                elif net in new.ports:
                    inputs[net] = "port " + net
                else:
                    sys.exit("eco_cones: cone input %s has no driver" % net)
    for register, net in ends.items():
        if net not in inside and net not in inputs:
            inputs[net] = new.source(net) if net in new.driver else "port " + net

    with open(args.out, "w") as handle:
        handle.write("# generated by scripts/eco_cones.py from the patched netlist\n")
        handle.write("set eco_registers {\n")
        for register in sorted(ends):
            handle.write("  {%s %s}\n" % (tcl_word(register_name(register)), tcl_word(ends[register])))
        handle.write("}\n")
        handle.write("set eco_inputs {\n")
        for net in sorted(inputs):
            handle.write("  {%s {%s}}\n" % (tcl_word(net), inputs[net]))
        handle.write("}\n")
        handle.write("set eco_gates {\n")
        for name in sorted(gates):
            kind, connections = new.cells[name]
            pins = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(connections.items()))
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), kind, pins))
        handle.write("}\n")

    print("eco_cones: %d changed registers, %d gates in their cones, %d cone inputs"
          % (len(ends), len(gates), len(inputs)))
    for register in sorted(ends):
        print("  changed " + register_name(register))


if __name__ == "__main__":
    main()
