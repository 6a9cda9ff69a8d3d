"""Scan shift simulation through every chain of the tile and the top, in Verilator."""

# Seen to fail: --self-test ties one scan flop's SI low in a scratch copy of the tile's netlist,
# and its chain then shows no pattern at any length, so the run exits 1 and the self-test passes.

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
LIBERTY_GROUPS = ["AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib"]
THRESHOLD_FLAVORS = ["LVT", "RVT", "SLVT"]
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
THREADS = int(os.environ.get("THREADS", "3"))

LEVELS = {
    "tile": {"module": "nne_tile", "chains": 2,
             "netlist": "build/nne_tile/signoff_full/layout/final.v"},
    "top": {"module": "lualaba_nne", "chains": 18,
            "netlist": "build/lualaba_nne/signoff_full/layout/final.v"},
}
HELD_HIGH = {"rst_n", "cfg_rst_n", "scan_en", "test_mode"}
# Pattern cycles beyond the longest possible chain
OBSERVED_CYCLES = 300
SHIFT_PERIOD_NS = 5.0

# The Liberty leaves out the clock gate's latch, so its model is written here.
CLOCK_GATE_MODEL = """module {name}(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# The kit's SRAM model ORs a write into the old word, so this one writes the whole word.
SRAM_MODEL = """module fakeram_256x64(output logic [63:0] rd_out, input logic [7:0] addr_in, input logic we_in,
                      input logic [63:0] wd_in, input logic clk, input logic ce_in);
  logic [63:0] memory [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end
endmodule
"""


class Failure(Exception):
    pass


def write_if_changed(path, text):
    """Leaves an unchanged file alone, so that Verilator can skip a build whose inputs are the same."""
    if os.path.exists(path):
        with open(path) as stream:
            if stream.read() == text:
                return
    with open(path, "w") as stream:
        stream.write(text)


def object_folder(work):
    """Verilator's dependency files name the sources by relative path, so an object folder made
    from a checkout at another path, through a shared build link, fails to build. It is cleared."""
    folder = os.path.join(work, "obj")
    origin = os.path.join(work, "obj.root")
    if os.path.isdir(folder) and (not os.path.exists(origin) or open(origin).read() != ROOT):
        shutil.rmtree(folder)
    write_if_changed(origin, ROOT)
    return folder


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, env=env)
    if result.returncode:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise Failure(f"{command[0]} failed (log {log}):\n    " + "\n    ".join(tail))


def netlist_of(path, work):
    """A Verilog netlist, written from the database first when given an .odb."""
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    if not path.endswith(".odb"):
        return path
    os.makedirs(work, exist_ok=True)
    netlist = os.path.join(work, os.path.basename(path)[:-4] + ".v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {os.path.abspath(netlist)}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "1", script], netlist + ".log")
    return netlist


def cell_models(work, netlists):
    """Verilog models of the kit's cells that the netlists use, built from the typical Liberty."""
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "cells.v")
    if not os.path.exists(models):
        libraries = [os.path.join(LIBERTY_DIR, "asap7sc7p5t_" + group.format(vt=vt))
                     for vt in THRESHOLD_FLAVORS for group in LIBERTY_GROUPS]
        missing = [path for path in libraries if not os.path.exists(path)]
        if missing:
            raise Failure(f"missing Liberty {missing[0]}")
        commands = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
        run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}.new"], models + ".log")
        os.replace(models + ".new", models)
    with open(models) as stream:
        text = stream.read()
    known = set(re.findall(r"^module (\S+)\(", text, re.M))
    scan_cells = {name for name, ports in re.findall(r"^module (\S+)\(([^)]*)\)", text, re.M)
                  if "SI" in [port.strip() for port in ports.split(",")]}
    modules = set()
    used = set()
    for netlist in netlists:
        modules.update(parse_netlist(netlist)["modules"])
        for cells in parse_netlist(netlist)["modules"].values():
            used.update(cells)
    extra = []
    for name in sorted(used - known - modules):
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.format(name=name))
        elif name.startswith(PHYSICAL_ONLY):
            extra.append(f"module {name}();\nendmodule\n")
        elif name == "fakeram_256x64":
            extra.append(SRAM_MODEL)
        else:
            raise Failure(f"no model for cell {name}")
    added = os.path.join(work, "added_cells.sv")
    write_if_changed(added, "\n".join(extra))
    return [models, added], scan_cells


_parsed = {}


def parse_netlist(path):
    """Modules of a structural netlist, each with its instances' cell names."""
    if path in _parsed:
        return _parsed[path]
    modules = {}
    ports = {}
    current = None
    keywords = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg", "supply0", "supply1"}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                current = match.group(1)
                modules[current] = []
                ports[current] = []
                continue
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\S+?)\s*;", line)
            if match and current:
                ports[current].append((match.group(1), match.group(2), match.group(3)))
                continue
            match = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if match and current and match.group(1) not in keywords:
                modules[current].append(match.group(1))
    _parsed[path] = {"modules": modules, "ports": ports}
    return _parsed[path]


def scan_cell_count(module, modules, scan_cells):
    count = 0
    for cell in modules[module]:
        if cell in scan_cells:
            count += 1
        elif cell in modules:
            count += scan_cell_count(cell, modules, scan_cells)
    return count


def longest_possible_chain(module, modules, scan_cells):
    own = sum(1 for cell in modules[module] if cell in scan_cells)
    below = [longest_possible_chain(cell, modules, scan_cells) for cell in set(modules[module]) if cell in modules]
    return max([own] + below)


def write_harness(path, module, ports, cycles, pattern_file, trace_file):
    lines = ["`timescale 1ns/1ps", "module scan_harness;"]
    connections = []
    for direction, width, name in ports:
        lines.append(f"  logic {width or ''}{name};")
        connections.append(f".{name}({name})")
        if direction == "input" and name not in ("clk", "scan_in"):
            lines.append(f"  assign {name} = {'1' if name in HELD_HIGH else '0'};")
    lines += [
        f"  {module} dut ({', '.join(connections)});",
        f"  logic [$bits(scan_in)-1:0] pattern [0:{cycles - 1}];",
        "  integer trace;",
        "  initial begin",
        "    clk = 0;",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      scan_in = pattern[cycle];",
        f"      #({SHIFT_PERIOD_NS / 2});",
        "      clk = 1;",
        f"      #({SHIFT_PERIOD_NS * 0.4});",
        "      $fdisplay(trace, \"%b\", scan_out);",
        f"      #({SHIFT_PERIOD_NS * 0.1});",
        "      clk = 0;",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def chain_length(inputs, outputs, longest):
    """Flops between scan_in and scan_out: the length L at which each output bit is the input bit
    L - 1 cycles earlier, inverted when L is odd, since every SDFH link inverts."""
    flipped = inputs.translate(str.maketrans("01", "10"))
    cycles = len(outputs)
    for length in range(0, longest + 1):
        delay = max(length - 1, 0)
        if cycles - delay < OBSERVED_CYCLES // 2:
            break
        source = flipped if length % 2 else inputs
        if outputs[delay:] == source[:cycles - delay]:
            return length
    return None


def shift(level, netlists, work):
    """Shifts a random pattern through every chain of one level. Returns the chain lengths."""
    settings = LEVELS[level]
    module = settings["module"]
    os.makedirs(work, exist_ok=True)
    models, scan_cells = cell_models(os.path.join(work, "..", "models"), netlists)
    modules = {}
    ports = {}
    for netlist in netlists:
        parsed = parse_netlist(netlist)
        modules.update(parsed["modules"])
        ports.update(parsed["ports"])
    if module not in modules:
        raise Failure(f"no module {module} in {', '.join(netlists)}")
    for name, cells in modules.items():
        for cell in set(cells):
            if cell == "nne_tile" and cell not in modules:
                raise Failure(f"{name} instantiates nne_tile, whose netlist was not given")
    scan_flops = scan_cell_count(module, modules, scan_cells)
    longest = longest_possible_chain(module, modules, scan_cells)
    cycles = longest + OBSERVED_CYCLES
    chains = settings["chains"]
    widths = {name: width for _, width, name in ports[module]}
    if widths.get("scan_in") is None or int(widths["scan_in"].strip("[] ").split(":")[0]) + 1 != chains:
        raise Failure(f"{module} has no scan_in[{chains - 1}:0]")

    generator = random.Random(1)
    pattern = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(work, "pattern.txt"))
    trace_file = os.path.abspath(os.path.join(work, "scan_out.txt"))
    with open(pattern_file, "w") as stream:
        stream.write("\n".join(pattern) + "\n")
    harness = os.path.join(work, "scan_harness.sv")
    write_harness(harness, module, ports[module], cycles, pattern_file, trace_file)

    objects = object_folder(work)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--top-module", "scan_harness", "-O1",
               "--Mdir", objects, "-j", str(THREADS), "--build-jobs", str(THREADS), "-o", "shift",
               *models, *netlists, harness]
    print(f"  building {module}: {len(netlists)} netlist(s), {scan_flops} scan flops, {cycles} shift cycles")
    run(command, os.path.join(work, "build.log"))
    if os.path.exists(trace_file):
        os.remove(trace_file)
    run([os.path.join(objects, "shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
        os.path.join(work, "run.log"))
    with open(trace_file) as stream:
        observed = [line.strip() for line in stream if line.strip()]
    if len(observed) != cycles or any(len(line) != chains or set(line) - set("01") for line in observed):
        raise Failure(f"{trace_file} holds {len(observed)} lines, not {cycles} of {chains} bits")

    lengths = {}
    for chain in range(chains):
        column = chains - 1 - chain
        inputs = "".join(line[column] for line in pattern)
        outputs = "".join(line[column] for line in observed)
        lengths[chain] = chain_length(inputs, outputs, longest)
    return lengths, scan_flops


def report(level, lengths, scan_flops):
    problems = 0
    for chain, length in sorted(lengths.items()):
        if length is None:
            print(f"FAIL {level} chain scan_in[{chain}] to scan_out[{chain}]: the pattern never comes out")
            problems += 1
        elif length == 0:
            print(f"FAIL {level} chain scan_in[{chain}] to scan_out[{chain}]: passes straight through, no flops")
            problems += 1
        else:
            print(f"PASS {level} chain scan_in[{chain}] to scan_out[{chain}]: {length} flops")
    total = sum(length or 0 for length in lengths.values())
    if total != scan_flops:
        print(f"FAIL {level} chains hold {total} flops of the netlist's {scan_flops} scan flops")
        problems += 1
    else:
        print(f"PASS {level} chains hold all {scan_flops} scan flops")
    return problems


def cut_scan_input(netlist, scratch):
    """A scratch copy of the netlist with one scan flop's SI tied low, the middle one in file order."""
    with open(netlist) as stream:
        text = stream.read()
    found = [match for match in re.finditer(r"\.SI\(([^()]*)\)", text)]
    if not found:
        raise Failure(f"{netlist} has no SI connection to cut")
    victim = found[len(found) // 2]
    before = text[max(0, victim.start() - 4000):victim.start()]
    names = re.findall(r"\n\s+[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", before)
    name = names[-1] if names else "a scan flop"
    with open(scratch, "w") as stream:
        stream.write(text[:victim.start()] + ".SI(1'b0)" + text[victim.end():])
    print(f"SELF-TEST tied SI of {name} (was {victim.group(1).strip()}) low in {scratch}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain")
    parser.add_argument("--tile", default=LEVELS["tile"]["netlist"], help="tile netlist (.v, or .odb to write one)")
    parser.add_argument("--top", default=LEVELS["top"]["netlist"], help="top netlist (.v, or .odb to write one)")
    parser.add_argument("--levels", default="tile,top", help="tile, top or both")
    parser.add_argument("--work", default="build/scripts/scan_shift")
    parser.add_argument("--self-test", action="store_true", help="cut one chain in a scratch copy of the tile, which must fail")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    work = arguments.work

    try:
        tile = netlist_of(arguments.tile, os.path.join(work, "netlists"))
        if arguments.self_test:
            scratch = os.path.join(work, "self_test", "nne_tile_cut.v")
            os.makedirs(os.path.dirname(scratch), exist_ok=True)
            cut_scan_input(tile, scratch)
            lengths, scan_flops = shift("tile", [scratch], os.path.join(work, "self_test"))
            caught = report("tile", lengths, scan_flops) > 0
            print(f"SELF-TEST {'passed' if caught else 'FAILED'}: the cut chain was "
                  f"{'caught' if caught else 'missed'}")
            return 0 if caught else 1
        problems = 0
        for level in arguments.levels.split(","):
            if level not in LEVELS:
                raise Failure(f"unknown level {level}")
            print(f"CHECK scan shift, {level}")
            if level == "tile":
                netlists = [tile]
            else:
                netlists = [tile, netlist_of(arguments.top, os.path.join(work, "netlists"))]
            lengths, scan_flops = shift(level, netlists, os.path.join(work, level))
            problems += report(level, lengths, scan_flops)
    except Failure as error:
        print(f"FAIL scan shift could not run: {error}")
        return 1
    print(f"CHECK scan shift: {'all chains pass' if not problems else f'{problems} failed'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
