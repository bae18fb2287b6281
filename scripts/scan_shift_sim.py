#!/usr/bin/env python3
"""Scan shift check of a stitched netlist of the block."""

import argparse
import glob
import gzip
import os
import random
import re
import shlex
import subprocess
import sys

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VT_FLAVORS = ["L", "R", "SL"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x28"]
TIED_HIGH = ["rst_n", "hresetn", "test_mode", "scan_en"]


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    row = re.compile(r"^(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+(inverted|true)\s")
    with open(path) as report:
        for line in report:
            match = row.match(line)
            if not match:
                continue
            chain, scan_in, scan_out, length, inversions, polarity = match.groups()
            if not chain == scan_in == scan_out:
                fail(f"chain {chain} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
            if (int(inversions) % 2 == 1) != (polarity == "inverted"):
                fail(f"chain {chain} has {inversions} inversions but is called {polarity}")
            chains[int(chain)] = (int(length), polarity == "inverted")
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path} lists no chains 0 to N-1")
    return chains


def read_netlist(path, top):
    ports = {}
    masters = set()
    empty = set()
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w\\$\[\]./]+)\s*;")
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports[name] = (direction, width)
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "wire", "assign", "endmodule"):
                masters.add(match.group(1))
                if match.group(3).strip().startswith(");"):
                    empty.add(match.group(1))
    if not ports:
        fail(f"no module {top} in {path}")
    return ports, masters, empty


def liberty_files(flow_home, work):
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    cells = []
    for vt in VT_FLAVORS:
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_*.lib*")))
            if not found:
                fail(f"no {group} {vt}VT Liberty at the SS corner in {lib_dir}")
            cells.append(found[0])
    macros = []
    for macro in MACROS:
        path = os.path.join(lib_dir, f"{macro}.lib")
        if not os.path.exists(path):
            fail(f"no Liberty view {path}")
        macros.append(path)

    # yosys reads Liberty uncompressed
    plain = []
    for path in cells:
        if path.endswith(".gz"):
            copy = os.path.join(work, "lib", os.path.basename(path)[:-3])
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with gzip.open(path, "rb") as source, open(copy, "wb") as target:
                target.write(source.read())
            plain.append(copy)
        else:
            plain.append(path)
    return plain, macros


def write_models(work, cells, macros, masters, physical):
    models = os.path.join(work, "cells.v")
    boxes = os.path.join(work, "macros.v")
    script = [f"read_liberty -ignore_miss_func {shlex.quote(path)}" for path in cells]
    script.append(f"write_verilog -noattr {shlex.quote(models)}")
    script.append("design -reset")
    script += [f"read_liberty -lib {shlex.quote(path)}" for path in macros]
    script.append(f"write_verilog -noattr -blackboxes {shlex.quote(boxes)}")
    with open(os.path.join(work, "cells.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cell models from Liberty failed:\n{result.stdout}{result.stderr}")
    modelled = set()
    for path in (models, boxes):
        with open(path) as handle:
            modelled |= set(re.findall(r"^module\s+(\w+)", handle.read(), re.MULTILINE))

    # Liberty gives the clock gates a state table, which yosys does not read,
    # and the tap and fill cells no function at all.
    extra = []
    for master in sorted(masters - modelled):
        if master.startswith("ICG"):
            extra.append(f"""module {master} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
""")
        elif master in physical:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            fail(f"no model for the cell {master}")
    with open(models) as handle:
        text = handle.read()
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text + "\n" + "\n".join(extra))
    return [models, boxes]


def write_bench(work, ports, chains, cycles, seed):
    count = len(chains)
    for name in ("clk", "hclk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"the netlist has no port {name}")
    if ports["scan_in"][1] != count or ports["scan_out"][1] != count:
        fail(f"{count} chains in the report, {ports['scan_in'][1]} scan inputs in the netlist")

    draw = random.Random(seed)
    patterns = [draw.getrandbits(cycles) for _ in range(count)]
    if len(set(patterns)) != count:
        fail("two chains drew the same pattern")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  logic {vector}{name};")
    lines.append(f"  bit [{cycles - 1}:0] pattern [{count}];")
    lines.append(f"  int length [{count}];")
    lines.append(f"  bit inverted [{count}];")
    lines.append(f"  int compared [{count}];")
    lines.append(f"  int mismatches [{count}];")
    lines.append(f"  int first_miss [{count}];")
    lines.append(f"  logic first_seen [{count}];")
    lines.append(f"  logic first_expected [{count}];")
    lines.append("  int failed;")
    lines.append("  string polarity;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  esm dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  always #5 clk = !clk;")
    lines.append("  always #5 hclk = !hclk;")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, width) in ports.items():
        if direction != "input":
            continue
        value = "1'b1" if name in TIED_HIGH else "'0"
        lines.append(f"    {name} = {value};")
    for chain, (length, inverts) in sorted(chains.items()):
        lines.append(f"    pattern[{chain}] = {cycles}'h{patterns[chain]:x};")
        lines.append(f"    length[{chain}] = {length};")
        lines.append(f"    inverted[{chain}] = 1'b{int(inverts)};")
        lines.append(f"    first_miss[{chain}] = -1;")
    lines.append(f"""    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < {count}; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #6;
      for (int chain = 0; chain < {count}; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (first_miss[chain] < 0) begin
              first_miss[chain] = cycle;
              first_seen[chain] = scan_out[chain];
              first_expected[chain] = expected;
            end
            mismatches[chain]++;
          end
        end
      end
    end
    failed = 0;
    for (int chain = 0; chain < {count}; chain++) begin
      polarity = inverted[chain] ? "inverted" : "true";
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("chain %0d: PASS, length %0d, %s, %0d bits compared",
                 chain, length[chain], polarity, compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, length %0d, %s, %0d of %0d bits wrong, first at cycle %0d (scan_out %b, expected %b)",
                 chain, length[chain], polarity, mismatches[chain],
                 compared[chain], first_miss[chain], first_seen[chain], first_expected[chain]);
      end
    end
    $display("scan shift done: %0d of %0d chains failed", failed, {count});
    $finish;
  end""")
    lines.append("endmodule")
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench


def simulate(simulator, work, files, threads):
    command = shlex.split(simulator)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")
    log_path = os.path.join(work, "sim.log")
    with open(log_path, "w") as log:
        if os.path.basename(command[0]) == "verilator":
            build = os.path.join(work, "obj_dir")
            result = subprocess.run(
                command + ["--binary", "--timing", "-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                           "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
                           "--top-module", "scan_shift_tb", "-Mdir", build, "-f", file_list],
                stdout=log, stderr=subprocess.STDOUT)
            if result.returncode == 0:
                result = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2"],
                                        stdout=log, stderr=subprocess.STDOUT)
        else:
            result = subprocess.run(command + ["-f", file_list, "--top", "scan_shift_tb"],
                                    stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read(), log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the block, stitched")
    parser.add_argument("--chains", required=True, help="chain report of the stitching step")
    parser.add_argument("--work", required=True, help="folder for the models, the bench and the log")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATOR", ""),
                        help="simulator command; verilator is built and run, any other gets -f LIST --top TOP")
    parser.add_argument("--top", default="esm")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if not args.simulator:
        fail("no simulator given (--simulator or SIMULATOR)")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    ports, masters, physical = read_netlist(args.netlist, args.top)
    longest = max(length for length, _ in chains.values())
    # every chain is compared over at least its whole length after it fills
    cycles = 2 * longest + 64
    cells, macros = liberty_files(flow_home, args.work)
    models = write_models(args.work, cells, macros, masters, physical)
    bench = write_bench(args.work, ports, chains, cycles, args.seed)
    code, output, log_path = simulate(args.simulator, args.work,
                                      [os.path.abspath(path) for path in models + [args.netlist, bench]],
                                      args.threads)

    results = {}
    for line in output.splitlines():
        match = re.match(r"^chain (\d+): (PASS|FAIL)", line)
        if match:
            results[int(match.group(1))] = match.group(2)
            print(line)
    passed = sum(1 for chain in chains if results.get(chain) == "PASS")
    failed = len(chains) - passed
    if len(results) != len(chains):
        print(f"scan shift: {len(chains) - len(results)} chains gave no result; see {log_path}")
    if code != 0:
        print(f"scan shift: the simulation exited with {code}; see {log_path}")
        failed = max(failed, 1)
        passed = len(chains) - failed
    print(f"chains: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and code == 0 else 1)


if __name__ == "__main__":
    main()
