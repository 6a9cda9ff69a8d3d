"""Standard-cell power at idle, line rate and full load, from bench runs on the final netlists."""

# Seen to fail: --self-test takes the full-load run for idle and line rate as well, so both come out at
# 100% of full load against their bounds of 15% and 90%, and it moves every fifth flop of a scratch copy
# of the tile's netlist onto the ungated clock. The self-test expects all three items to fail.
# The figures rest on the typical corner, which sign-off's power check also takes. The SRAMs' abstract,
# typical-only model gives no figure we trust, so its power is left out and the requirements' 4 mW per
# SRAM stands beside the standard cells. All of them are estimates.

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import LIBERTY_DIR, ROOT, Failure, cell_models, netlist_of, object_folder, run, write_if_changed  # noqa: E402

RUNS = [("idle", "idle"), ("line rate", "workload"), ("full load", "full_load")]
IDLE_SHARE_LIMIT = 0.15
LINE_RATE_SHARE_LIMIT = 0.90
SRAM_MW = 4.0
SRAM_COUNT = 2
SRAM_MASTER = "fakeram_256x64"
TILE_COUNT = 8
ACTIVITY_MINIMUM = 0.95
PERIOD_NS = 1.0
GATED_MINIMUM = 0.90
GROUP_TOLERANCE = 0.01
THREADS = int(os.environ.get("THREADS", "3"))
SIGNOFF_CONFIGURATION = "signoff/lualaba_nne.toml"
CORNER_LIBERTY = os.path.join(LIBERTY_DIR, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")
STIMULUS_BITS = 360
CYCLE_CODE = 0xA

MAIN = r"""#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"
#include <cstdlib>
#include <memory>
#include <string>

// The bench drives its own clock; activity is written only over the steady window.
int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get()}};
    std::string file = context->commandArgsPlusMatch("saif_file=");
    std::string start = context->commandArgsPlusMatch("saif_start_ps=");
    std::string end = context->commandArgsPlusMatch("saif_end_ps=");
    file = file.substr(file.find('=') + 1);
    const uint64_t start_ps = std::stoull(start.substr(start.find('=') + 1));
    const uint64_t end_ps = std::stoull(end.substr(end.find('=') + 1));
    std::unique_ptr<VerilatedSaifC> saif;
    bool written = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!saif && !written && now >= start_ps) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->open(file.c_str());
        }
        // Times count from the window's start. A pin that is high there gains one toggle.
        if (saif) saif->dump(now - start_ps);
        if (saif && now >= end_ps) {
            saif->close();
            saif.reset();
            written = true;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (saif) saif->close();
    top->final();
    return written ? 0 : 3;
}
"""

POWER_SESSION = r"""
source flow/common/platform.tcl
suppress_msg 1212
foreach library [liberty_files TT] {{ read_liberty $library }}
read_liberty [dict get $sram_libs TT]
read_verilog {tile}
read_verilog {top}
link_design lualaba_nne
proc read_parasitics {{path args}} {{
  set divider /
  set channel [open $path]
  while {{[gets $channel line] >= 0}} {{ if {{[regexp {{^\*DIVIDER\s+(\S)}} $line -> divider]}} break }}
  close $channel
  sta::set_path_divider $divider
  read_spef {{*}}$args $path
  sta::set_path_divider /
}}
read_parasitics {top_spef}
for {{set tile 0}} {{$tile < {tiles}}} {{incr tile}} {{ read_parasitics {tile_spef} -path u_tile_$tile }}
set ::clock_tree_built {tree}
read_sdc constraints/lualaba_nne.func.sdc
set_case_analysis 0 [get_ports scan_en]
if {{$::clock_tree_built}} {{ set_propagated_clock [all_clocks] }}
read_saif -scope {scope} {saif}
report_activity_annotation
report_power -digits 6

# Each leaf instance's power, summed by part
set scene [sta::cmd_scene]
array set part_power {{}}
foreach inst [sta::network_leaf_instances] {{
  set name [get_full_name $inst]
  if {{[regexp {{^u_tile_(\d+)/}} $name -> tile]}} {{
    set part tile_$tile
  }} elseif {{[get_property $inst ref_name] eq "{sram}"}} {{
    set part sram
  }} else {{
    set part top
  }}
  set total [lindex [sta::instance_power $inst $scene] 3]
  if {{![info exists part_power($part)]}} {{
    set part_power($part) 0.0
    set clock_power($part) 0.0
  }}
  set part_power($part) [expr {{$part_power($part) + $total}}]
  # The clock network's cells, as report_power's clock group takes them
  if {{[regexp {{^(BUF|INV|ICG|HB)}} [get_property $inst ref_name]]}} {{
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {{
      if {{[sta::is_clock $pin]}} {{
        set clock_power($part) [expr {{$clock_power($part) + $total}}]
        break
      }}
    }}
  }}
}}
foreach part [lsort [array names part_power]] {{
  puts [format "PART %s %.9e %.9e" $part $part_power($part) $clock_power($part)]
}}
"""


def steady_window(test):
    """Start and end of the bench's steady window in ps, from the window bits of its stimulus."""
    path = os.path.join(ROOT, "tests", "cases", f"{test}.in.hex")
    if not os.path.exists(path):
        raise Failure(f"{path} does not exist")
    cycles = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            value = int(line, 16)
            if value >> (STIMULUS_BITS - 4) != CYCLE_CODE:
                break
            cycles.append((value >> (STIMULUS_BITS - 5)) & 1)
    marked = [cycle for cycle, window in enumerate(cycles) if window]
    if not marked:
        raise Failure(f"{path} marks no steady window")
    # The bench samples 0.3 of a period into each cycle.
    to_ps = lambda cycle: int(round((cycle + 0.3) * PERIOD_NS * 1000))
    return to_ps(marked[0]), to_ps(marked[-1])


def traced_ports_only(models, work):
    """A copy of the cell models that traces each cell's pins and none of its inner signals."""
    copies = []
    for path in models:
        with open(path) as stream:
            text = stream.read()
        lines = []
        ports = set()
        for line in text.splitlines():
            header = re.match(r"\s*module\s+\S+?\s*\(([^)]*)\)", line)
            if header:
                ports = {port.strip() for port in header.group(1).split(",")}
            declaration = re.match(r"\s*(reg|wire|logic)\s+(\[[^\]]*\]\s*)?([\w$]+)\s*;", line)
            if declaration and declaration.group(3) not in ports:
                line = f"/*verilator tracing_off*/ {line} /*verilator tracing_on*/"
            lines.append(line)
        copy = os.path.join(work, "traced_" + os.path.basename(path))
        write_if_changed(copy, "\n".join(lines) + "\n")
        copies.append(copy)
    return copies


def build_bench(netlists, work):
    models, _ = cell_models(os.path.join(work, "models"), netlists)
    models = traced_ports_only(models, work)
    main = os.path.join(work, "power_main.cpp")
    write_if_changed(main, MAIN)
    objects = object_folder(work)
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "-O1",
               "--prefix", "Vbench", "--top-module", "lualaba_nne_tb", "--Mdir", objects, "-o", "bench",
               "-j", str(THREADS), "--build-jobs", str(THREADS), "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1",
               *models, *netlists, "tb/lualaba_nne_tb.sv", main]
    print(f"  building the bench on {', '.join(netlists)}")
    run(command, os.path.join(work, "build.log"))
    return os.path.join(objects, "bench")


def run_parallel(jobs):
    """Runs (command, log) pairs, at most THREADS at once, and gives each one's exit status."""
    waiting = list(enumerate(jobs))
    running = {}
    status = [None] * len(jobs)
    while waiting or running:
        while waiting and len(running) < max(1, THREADS):
            index, (command, log) = waiting.pop(0)
            stream = open(log, "w")
            running[index] = (subprocess.Popen(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT), stream)
        for index, (process, stream) in list(running.items()):
            if process.poll() is not None:
                stream.close()
                status[index] = process.returncode
                del running[index]
        time.sleep(1)
    return status


def simulation_job(bench, test, window, work):
    saif = os.path.abspath(os.path.join(work, f"{test}.saif"))
    log = os.path.join(work, f"{test}.sim.log")
    start, end = window
    command = [bench, f"+test={test}", f"+period_ns={PERIOD_NS}", "+verilator+rand+reset+2", "+verilator+seed+5",
               f"+saif_file={saif}", f"+saif_start_ps={start}", f"+saif_end_ps={end}"]
    return command, log, saif


def check_simulation(status, log, window, test):
    with open(log) as stream:
        text = stream.read()
    if status or "BENCH PASS" not in text:
        tail = "\n    ".join(text.splitlines()[-8:])
        raise Failure(f"the {test} run on the netlist did not pass (log {log}):\n    {tail}")
    figures = dict(re.findall(r"FIGURE (window_\w+_ns) (\S+)", text))
    for key, value in zip(("window_start_ns", "window_end_ns"), window):
        if key not in figures or abs(float(figures[key]) * 1000 - value) > 100:
            raise Failure(f"the {test} run gave {key} {figures.get(key)}, the stimulus marks {value / 1000} ns")


def saif_scope(saif):
    """The SAIF instance path down to the design, whose name the simulator chose."""
    path = []
    with open(saif) as stream:
        for line in stream:
            match = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if match:
                path.append(match.group(1))
                if match.group(1) == "dut":
                    return "/".join(path)
    raise Failure(f"{saif} holds no instance dut")


def power_job(test, saif, settings, work):
    script = os.path.join(work, f"{test}.power.tcl")
    with open(script, "w") as stream:
        stream.write(POWER_SESSION.format(scope=saif_scope(saif), saif=saif, tiles=TILE_COUNT, sram=SRAM_MASTER,
                                          **settings))
    return ["sta", "-no_init", "-no_splash", "-exit", script], os.path.join(work, f"{test}.power.log")


def read_power(run_name, status, log):
    """Power by group and by part from one session, in mW."""
    with open(log) as stream:
        text = stream.read()
    if status or "Error" in text:
        tail = "\n    ".join(text.splitlines()[-8:])
        raise Failure(f"the power session of the {run_name} run failed (log {log}):\n    {tail}")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise Failure(f"no {group} row in the power report (log {log})")
        groups[group] = float(match.group(4)) * 1000
    annotated = annotation_share(text)
    if annotated is None:
        raise Failure(f"no activity annotation report (log {log})")
    found = re.findall(r"^PART (\S+) (\S+) (\S+)$", text, re.M)
    parts = {name: float(value) * 1000 for name, value, _ in found}
    clock = {name: float(value) * 1000 for name, _, value in found}
    expected = [f"tile_{tile}" for tile in range(TILE_COUNT)] + ["top", "sram"]
    missing = [name for name in expected if name not in parts]
    if missing or len(parts) != len(expected):
        raise Failure(f"the power session gave parts {sorted(parts)}, expected {expected} (log {log})")
    # The parts must add up to the report's total, or an instance was left out or counted twice.
    # The instances' own figures come to about 0.02 mW more than the report's total, for a reason
    # we have not traced, so the sum is held to 1%.
    difference = sum(parts.values()) - groups["Total"]
    if abs(difference) > GROUP_TOLERANCE * groups["Total"]:
        raise Failure(f"the parts add up to {sum(parts.values()):.3f} mW, the report's total is "
                      f"{groups['Total']:.3f} mW (log {log})")
    cells = groups["Total"] - groups["Macro"] - groups["Pad"]
    tiles = [parts[f"tile_{tile}"] for tile in range(TILE_COUNT)]
    print(f"  {run_name}: standard cells {cells:.3f} mW (sequential {groups['Sequential']:.3f}, "
          f"combinational {groups['Combinational']:.3f}, clock {groups['Clock']:.3f}), "
          f"tiles {min(tiles):.3f} to {max(tiles):.3f} mW, top {parts['top']:.3f} mW, "
          f"SRAM model {parts['sram']:.3f} mW, parts {difference:+.3f} mW from the total, "
          f"{annotated:.1%} of pins annotated")
    return {"cells": cells, "tiles": tiles, "top": parts["top"], "sram model": parts["sram"], "annotated": annotated,
            "tile clock": sum(clock[f"tile_{tile}"] for tile in range(TILE_COUNT)) / TILE_COUNT,
            "top clock": clock["top"], "clock": groups["Clock"]}


def annotation_share(text):
    """Share of pins with activity from the simulation, from report_activity_annotation."""
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated:
        return None if not missing else 0.0
    total = int(annotated.group(1)) + (int(missing.group(1)) if missing else 0)
    return int(annotated.group(1)) / total


def gated_flops(path, module):
    """Flops of a module whose clock pin traces back through buffers and inverters to a clock gate."""
    drivers = {}
    clock_nets = []
    statement = ""
    current = None
    keywords = {"input", "output", "inout", "wire", "module", "endmodule", "reg", "supply0", "supply1"}
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s(){},]+)\s*\)")
    with open(path) as stream:
        for line in stream:
            header = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if header:
                current = header.group(1)
                continue
            if current != module:
                continue
            alias = re.match(r"\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", line)
            if alias:
                drivers[alias.group(1)] = ("assign", alias.group(2))
                continue
            start = re.match(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if not statement and not (start and start.group(1) not in keywords):
                continue
            statement += line
            if not statement.rstrip().endswith(");"):
                continue
            cell, instance = statement.split()[:2]
            pins = dict(connection.findall(statement))
            statement = ""
            if cell.startswith("ICG") and "GCLK" in pins:
                drivers[pins["GCLK"]] = ("gate", None)
            elif cell.startswith(("BUF", "INV", "HB")) and "Y" in pins:
                drivers[pins["Y"]] = ("buffer", pins.get("A"))
            elif "Y" in pins:
                drivers[pins["Y"]] = ("logic", None)
            if re.match(r"(ASYNC_DFF|DFF|DHL|DLL|SDF)", cell):
                if "CLK" not in pins:
                    raise Failure(f"{path}: flop {instance} has no CLK connection")
                clock_nets.append(pins["CLK"])
    if not clock_nets:
        raise Failure(f"{path} holds no flops of module {module}")
    gated = 0
    for net in clock_nets:
        for _ in range(64):
            kind, source = drivers.get(net, (None, None))
            if kind in ("buffer", "assign") and source:
                net = source
                continue
            gated += kind == "gate"
            break
    return gated, len(clock_nets)


def plant_ungated_flops(path, work):
    """A copy of the netlist with every fifth flop moved onto the clock port, ahead of every gate."""
    copy = os.path.join(work, "planted_" + os.path.basename(path))
    flop = re.compile(r"\s+(ASYNC_DFF|DFF|DHL|DLL|SDF)\w*\s")
    clock = re.compile(r"\.CLK\(\s*(\\\S+|[^\s(){},]+)\s*\)")
    lines = []
    statement = []
    count = 0
    with open(path) as stream:
        for line in stream:
            if not statement and not flop.match(line):
                lines.append(line)
                continue
            statement.append(line)
            if not line.rstrip().endswith(");"):
                continue
            text = "".join(statement)
            statement = []
            if count % 5 == 0:
                text = clock.sub(".CLK(clk)", text, count=1)
            count += 1
            lines.append(text)
    with open(copy, "w") as stream:
        stream.writelines(lines)
    return copy, (count + 4) // 5


def corner_label():
    """The corner that sign-off's power check takes, which must be the typical one that we read."""
    path = os.path.join(ROOT, SIGNOFF_CONFIGURATION)
    try:
        with open(path, "rb") as stream:
            settings = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if "power" not in settings:
        raise Failure(f"{path} has no [power] table")
    if "corner" in settings["power"]:
        raise Failure(f"sign-off's power check takes corner {settings['power']['corner']}, and this script "
                      "reads only the typical one")
    if not os.path.exists(CORNER_LIBERTY):
        raise Failure(f"missing Liberty {CORNER_LIBERTY}")
    with open(CORNER_LIBERTY) as stream:
        header = stream.read(20000)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", header)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", header)
    if not voltage or not temperature:
        raise Failure(f"no nominal voltage or temperature in {CORNER_LIBERTY}")
    return f"TT, {float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def share(part, whole):
    return part / whole if whole > 0 else float("inf")


def judge(figures, gating):
    names = [name for name, _ in RUNS]
    sram = SRAM_COUNT * SRAM_MW
    rows = [(f"tile {tile}", [figures[name]["tiles"][tile] for name in names]) for tile in range(TILE_COUNT)]
    rows.append(("tile, mean of eight", [sum(figures[name]["tiles"]) / TILE_COUNT for name in names]))
    rows.append(("top's own logic", [figures[name]["top"] for name in names]))
    rows.append((f"SRAMs, {SRAM_COUNT} at {SRAM_MW} mW", [sram for _ in names]))
    rows.append(("standard cells, block", [figures[name]["cells"] for name in names]))
    rows.append(("whole block", [figures[name]["cells"] + sram for name in names]))
    print(f"  {'part':24s} {'idle mW':>9s} {'line rate mW':>13s} {'full load mW':>13s} "
          f"{'idle/full':>10s} {'line/full':>10s}")
    for label, (idle, line_rate, full) in rows:
        print(f"  {label:24s} {idle:9.3f} {line_rate:13.3f} {full:13.3f} "
              f"{share(idle, full):10.1%} {share(line_rate, full):10.1%}")

    print(f"  {'clock network':24s} {'idle mW':>9s} {'line rate mW':>13s} {'full load mW':>13s} "
          f"{'share idle':>10s} {'line':>10s} {'full':>10s}")
    levels = (("tile, mean of eight", "tile clock", lambda run: sum(run["tiles"]) / TILE_COUNT),
              ("top's own logic", "top clock", lambda run: run["top"]),
              ("standard cells, block", "clock", lambda run: run["cells"]))
    for label, key, whole in levels:
        clocks = [figures[name][key] for name in names]
        shares = [share(figures[name][key], whole(figures[name])) for name in names]
        print(f"  {label:24s} {clocks[0]:9.3f} {clocks[1]:13.3f} {clocks[2]:13.3f} "
              f"{shares[0]:10.1%} {shares[1]:10.1%} {shares[2]:10.1%}")

    full = figures["full load"]["cells"]
    failed = []
    print(f"PASS full load: standard cells {full:.3f} mW, whole block with the SRAMs {full + sram:.3f} mW")
    for name, limit in (("idle", IDLE_SHARE_LIMIT), ("line rate", LINE_RATE_SHARE_LIMIT)):
        cells = figures[name]["cells"]
        verdict = "PASS" if share(cells, full) <= limit else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
        print(f"{verdict} {name}: standard cells {cells:.3f} mW, {share(cells, full):.1%} of full load, "
              f"at most {limit:.0%} (whole block with the SRAMs {cells + sram:.3f} mW, "
              f"{share(cells + sram, full + sram):.1%})")

    (tile_gated, tile_flops), (top_gated, top_flops) = gating
    gated = TILE_COUNT * tile_gated + top_gated
    flops = TILE_COUNT * tile_flops + top_flops
    verdict = "PASS" if flops and gated / flops >= GATED_MINIMUM else "FAIL"
    if verdict == "FAIL":
        failed.append("clock gating")
    print(f"{verdict} flops behind clock gates: block {share(gated, flops):.1%} ({gated} of {flops}), "
          f"at least {GATED_MINIMUM:.0%}, each tile {share(tile_gated, tile_flops):.1%} ({tile_gated} of "
          f"{tile_flops}), top {share(top_gated, top_flops):.1%} ({top_gated} of {top_flops})")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Power at idle, line rate and full load")
    parser.add_argument("--tile", default="build/nne_tile/signoff_full/layout/final.v")
    parser.add_argument("--top", default="build/lualaba_nne/signoff_full/layout/final.v")
    parser.add_argument("--tile-spef", default="build/nne_tile/signoff_full/parasitics/TT.spef")
    parser.add_argument("--top-spef", default="build/lualaba_nne/signoff_full/parasitics/TT.spef")
    parser.add_argument("--ideal", action="store_true", help="ideal clocks, for databases before the tree")
    parser.add_argument("--work", default="build/scripts/power_targets")
    parser.add_argument("--self-test", action="store_true",
                        help="take the full-load run for idle and line rate, which must fail")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    try:
        corner = corner_label()
        print(f"CHECK power at idle, line rate and full load, by part, at the typical corner ({corner}) "
              "that sign-off's power check takes")
        for path in (arguments.tile_spef, arguments.top_spef):
            if not os.path.exists(path):
                raise Failure(f"{path} does not exist")
        tile = netlist_of(arguments.tile, os.path.join(work, "netlists"))
        top = netlist_of(arguments.top, os.path.join(work, "netlists"))
        gating_tile = tile
        runs = RUNS
        if arguments.self_test:
            runs = [(name, "full_load") for name, _ in RUNS]
            print("SELF-TEST the full-load run stands in for idle and line rate")
            gating_tile, moved = plant_ungated_flops(tile, work)
            print(f"SELF-TEST {moved} of the tile's flops moved onto the ungated clock in {gating_tile}")
        gating = (gated_flops(gating_tile, "nne_tile"), gated_flops(top, "lualaba_nne"))
        bench = build_bench([tile, top], work)
        tests = list(dict.fromkeys(test for _, test in runs))
        windows = {test: steady_window(test) for test in tests}
        jobs = {test: simulation_job(bench, test, windows[test], work) for test in tests}
        status = run_parallel([jobs[test][:2] for test in tests])
        for test, code in zip(tests, status):
            check_simulation(code, jobs[test][1], windows[test], test)
            start, end = windows[test]
            print(f"  {test}: bench passed on the netlist, activity over {start / 1000:.1f} to {end / 1000:.1f} ns")
        settings = {"tile": tile, "top": top, "tile_spef": arguments.tile_spef, "top_spef": arguments.top_spef,
                    "tree": 0 if arguments.ideal else 1}
        sessions = {test: power_job(test, jobs[test][2], settings, work) for test in tests}
        status = dict(zip(tests, run_parallel([sessions[test] for test in tests])))
        results = {}
        figures = {}
        for name, test in runs:
            if test not in results:
                results[test] = read_power(name, status[test], sessions[test][1])
            if results[test]["annotated"] < ACTIVITY_MINIMUM:
                raise Failure(f"only {results[test]['annotated']:.1%} of pins have activity from the {test} run")
            figures[name] = results[test]
        failed = judge(figures, gating)
    except Failure as error:
        print(f"FAIL power targets could not run: {error}")
        return 1
    if arguments.ideal:
        print("NOTE clocks taken as ideal, so a level without a tree has no tree power here")
    print("NOTE the bounds apply to the block's standard cells, and the parts' shares are for comparison")
    print(f"NOTE estimates at the typical corner. The SRAM model gave {figures['full load']['sram model']:.3f} mW "
          f"for both at full load, which is left out because the model is abstract and typical-only, and "
          f"{SRAM_MW} mW stands for each SRAM")
    if arguments.self_test:
        missed = [name for name in ("idle", "line rate", "clock gating") if name not in failed]
        print(f"SELF-TEST {'FAILED' if missed else 'passed'}: the planted idle and line-rate runs and the "
              f"ungated flops were {'caught' if not missed else 'missed: ' + ', '.join(missed)}")
        return 1 if missed else 0
    print(f"CHECK power targets: {'all pass' if not failed else f'{len(failed)} failed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
