#!/usr/bin/env python3
"""Reads the hand-off views back as an integrator would, one PASS or FAIL line for each view."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["nne_tile", "lualaba_nne"]
CORNERS = ["SS", "FF"]
MODES = ["func", "shift"]
# The kit has no layout of the SRAM, which stays a black box in the top's GDS.
BLACK_BOXES = {"fakeram_256x64"}
# The clock that a level forwards to an output, with the clock input its model relates it to
FORWARDED = {"lualaba_nne": ("clk", "cfg_clk_out")}
# The SDC's load on every output, in fF
OUTPUT_LOAD = 4
ARC_TOLERANCE = 2.0
TIMEOUT = 1800

results = []


def report(passed, view, detail):
    results.append((passed, view))
    print(f"{'PASS' if passed else 'FAIL'} {view}: {detail}", flush=True)


def run(command, log, stdin=None):
    """Runs a tool, keeps its output in the log and returns it, or None when it can't run."""
    try:
        done = subprocess.run(command, input=stdin, capture_output=True, text=True, timeout=TIMEOUT, cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None, str(error)
    text = done.stdout + done.stderr
    log.write_text(text)
    if done.returncode != 0:
        return None, f"exit {done.returncode}, see {log}"
    return text, ""


def marks(text, key):
    """The values that a session printed after READBACK and the key."""
    prefix = f"READBACK {key}"
    return [line[len(prefix):].strip() for line in text.splitlines()
            if line == prefix or line.startswith(prefix + " ")]


def fill(template, **values):
    """A Tcl script's {name} fields filled in, with its own braces left alone."""
    for name, value in values.items():
        template = template.replace("{" + name + "}", str(value))
    return template


def warnings(text):
    return [line for line in text.splitlines() if re.match(r"\s*(\[?(WARNING|ERROR)|Warning|Error)", line)]


def platform(expression):
    """A value from the project's kit settings, as the flow reads them."""
    done = subprocess.run(["tclsh"], input=f"source flow/common/platform.tcl; puts [{expression}]",
                          capture_output=True, text=True, cwd=ROOT, env=os.environ)
    if done.returncode != 0:
        raise RuntimeError(f"platform.tcl: {done.stderr.strip()}")
    return done.stdout.split()


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", path.read_text(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


# LEF and Liberty in OpenROAD
LIBRARY_SESSION = """
read_lef {tech_lef}
read_lef {lef}
set master [[ord::get_db] findMaster {design}]
if {{$master eq "NULL"}} {{ puts "READBACK lef none"; exit 0 }}
puts "READBACK lef size [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
puts "READBACK lef class [$master getType]"
set pins {{}}
foreach mterm [$master getMTerms] {{
  if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{ lappend pins [$mterm getName] }}
}}
foreach pin [lsort $pins] {{ puts "READBACK lef pin $pin" }}
foreach {{corner lib}} {{{libs}}} {{
  read_liberty $lib
  set cells [get_lib_cells -quiet {design}_$corner/{design}]
  puts "READBACK lib $corner cells [llength $cells]"
  if {{![llength $cells]}} continue
  set pins {{}}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while {{[$ports has_next]}} {{
    set port [$ports next]
    if {{[$port is_bus]}} {{
      set members [$port member_iterator]
      while {{[$members has_next]}} {{ lappend pins [[$members next] name] }}
      $members finish
    }} elseif {{[sta::liberty_port_direction $port] ni {{power ground internal}}}} {{
      lappend pins [$port name]
    }}
  }}
  $ports finish
  foreach pin [lsort $pins] {{ puts "READBACK lib $corner pin $pin" }}
}}
"""


def check_library(level, folder, work, corners):
    lef = folder / f"{level}.lef"
    libs = {corner: folder / f"{level}_{corner}.lib" for corner in corners}
    missing = [str(path) for path in [lef, *libs.values()] if not path.exists()]
    if missing:
        report(False, f"lef {level}", f"missing {' '.join(missing)}")
        for corner in corners:
            report(False, f"liberty {level} {corner}", "not read, a view is missing")
        return None
    script = work / f"{level}.library.tcl"
    script.write_text(LIBRARY_SESSION.format(
        tech_lef=platform("set tech_lef")[0], lef=lef, design=level,
        libs=" ".join(f"{corner} {path}" for corner, path in libs.items())))
    text, problem = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                        work / f"{level}.library.log")
    if text is None:
        report(False, f"lef {level}", f"openroad could not read it: {problem}")
        for corner in corners:
            report(False, f"liberty {level} {corner}", "not read")
        return None
    noise = warnings(text)
    size = marks(text, "lef size")
    written = lef_size(lef)
    lef_pins = set(marks(text, "lef pin"))
    if not size or written is None:
        report(False, f"lef {level}", f"no macro {level} or no SIZE in {lef}")
    else:
        read = tuple(float(value) for value in size[0].split())
        good = (marks(text, "lef class") == ["BLOCK"] and not noise and lef_pins
                and all(abs(a - b) < 1e-3 for a, b in zip(read, written)))
        report(good, f"lef {level}", f"macro {level} {read[0]} x {read[1]} um, class "
               f"{(marks(text, 'lef class') or ['?'])[0]}, {len(lef_pins)} signal pins"
               + (f", {len(noise)} warnings: {noise[0]}" if noise else ""))
    for corner in corners:
        cells = marks(text, f"lib {corner} cells")
        pins = set(marks(text, f"lib {corner} pin"))
        if cells != ["1"]:
            report(False, f"liberty {level} {corner}", f"no cell {level} in library {level}_{corner}")
            continue
        differ = sorted(pins ^ lef_pins)
        good = not differ and not noise
        report(good, f"liberty {level} {corner}", f"cell {level}, {len(pins)} pins"
               + (f", {len(differ)} differ from the LEF: {' '.join(differ[:4])}" if differ else ", same as the LEF")
               + (f", {len(noise)} warnings" if noise else ""))
    return written


# GDS in KLayout
GDS_SESSION = """
import pya
layout = pya.Layout()
layout.read(gds)
for cell in layout.top_cells():
    box = cell.dbbox()
    print(f"READBACK top {cell.name} {box.left} {box.bottom} {box.right} {box.top}")
top = layout.top_cell()
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        print(f"READBACK empty {cell.name}")
    elif cell.name in blocks.split():
        box = cell.dbbox()
        print(f"READBACK block {cell.name} {box.width()} {box.height()}")
"""


def check_gds(level, folder, work, sizes):
    gds = folder / f"{level}.gds"
    if not gds.exists() or sizes.get(level) is None:
        report(False, f"gds {level}", f"missing {gds}" if not gds.exists() else "no LEF SIZE to compare with")
        return
    script = work / "gds.py"
    script.write_text(GDS_SESSION)
    blocks = [name for name in LEVELS if name != level]
    text, problem = run(["klayout", "-zz", "-rd", f"gds={gds}", "-rd", f"blocks={' '.join(blocks)}", "-r", str(script)],
                        work / f"{level}.gds.log")
    if text is None:
        report(False, f"gds {level}", f"klayout could not read it: {problem}")
        return
    tops = [line.split() for line in marks(text, "top")]
    empty = {line.strip() for line in marks(text, "empty")}
    merged = [line.split() for line in marks(text, "block")]
    width, height = sizes[level]
    faults = []
    if len(tops) != 1 or tops[0][0] != level:
        faults.append(f"top cells {' '.join(top[0] for top in tops) or 'none'}, not {level}")
    else:
        box = [float(value) for value in tops[0][1:]]
        if max(abs(box[0]), abs(box[1]), abs(box[2] - width), abs(box[3] - height)) > 1e-3:
            faults.append(f"box {box} differs from the LEF's SIZE {width} BY {height}")
    if empty - BLACK_BOXES:
        faults.append(f"cells without layout: {' '.join(sorted(empty - BLACK_BOXES))}")
    for name, block_width, block_height in merged:
        if sizes.get(name) and max(abs(float(block_width) - sizes[name][0]), abs(float(block_height) - sizes[name][1])) > 1e-3:
            faults.append(f"block {name} is {block_width} x {block_height}, its LEF {sizes[name][0]} x {sizes[name][1]}")
    detail = f"top cell {level}, {width} x {height} um as the LEF" if not faults else "; ".join(faults)
    if merged:
        detail += f", blocks {' '.join(sorted({line[0] for line in merged}))} with layout"
    if empty & BLACK_BOXES:
        detail += f", {' '.join(sorted(empty & BLACK_BOXES))} a black box"
    report(not faults, f"gds {level}", detail)


# Netlist, SPEF and SDC in OpenSTA
TIMING_SESSION = """
suppress_msg 1212
foreach lib {{{libs}}} {{ read_liberty $lib }}
puts "READBACK stage liberty"
read_verilog {netlist}
link_design {design}
puts "READBACK stage netlist"
read_spef {spef}
puts "READBACK stage spef"
read_sdc {sdc}
puts "READBACK stage sdc"
set_propagated_clock [all_clocks]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# A driver without a load, as a tree's dummy load or an unread input, has no net to annotate.
set idle 0
foreach line [split $annotation \\n] {{
  set name [string trim $line]
  if {{[string match Found* $name]}} {{ puts "READBACK annotation $name"; continue }}
  if {{$name eq ""}} continue
  if {{[get_ports -quiet $name] ne ""}} {{
    set net [get_nets -quiet $name]
    set own 0
  }} else {{
    set pin [get_pins -quiet $name]
    set net [expr {{$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}}]
    set own 1
  }}
  if {{$net in {{"" NULL}} || [llength [get_pins -quiet -of_objects $net]] <= $own}} {{
    incr idle
  }} else {{
    puts "READBACK unannotated $name"
  }}
}}
puts "READBACK idle $idle"
puts "READBACK setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts "READBACK hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
write_sdc -no_timestamp -digits 6 {written}
"""

# The late latency of the clock at a port after the clock's own edge, as /opt/signoff/sdc.tcl measures it
PORT_LATENCY = r"""
proc port_latency {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error port [get_ports $name]] vertices] 0]
  foreach edge {rise fall} {
    set latest ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
      if {$mark ne [expr {$edge eq "rise" ? "^" : "v"}]} continue
      set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
      if {$latest eq "" || $latency > $latest} { set latest $latency }
    }
    $paths finish
    if {$latest ne ""} { puts "READBACK arc $edge [sta::time_sta_ui $latest]" }
  }
}
"""

# The forwarded clock in the model's terms, without derates and with the clock inputs undriven.
# OpenSTA has no command to take a driving cell off a port, and a null cell leaves it undriven.
NETLIST_ARC = PORT_LATENCY + r"""
if {[get_ports -quiet {port}] ne ""} {
  unset_timing_derate
  set data [all_inputs -no_clocks]
  foreach port [all_inputs] {
    if {$port ni $data} { sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all }
  }
  port_latency {port}
}
"""

# The level's Liberty model in OpenSTA, in a wrapper that uses only the forwarded clock
ARC_WRAPPER = """module arc_wrapper ({clock}, {port});
  input {clock};
  output {port};
  {design} u_model (.{clock}({clock}), .{port}({port}));
endmodule
"""

ARC_SESSION = r"""
suppress_msg 1212
foreach lib {{libs}} { read_liberty $lib }
puts "READBACK stage liberty"
set cell [get_lib_cells -quiet {library}/{design}]
if {$cell ne ""} {
  foreach arc_set [$cell timing_arc_sets] {
    if {[[$arc_set to] name] ne "{port}"} continue
    set edges [lsort [lmap arc [$arc_set timing_arcs] { string cat [$arc from_edge_name] - [$arc to_edge_name] }]]
    puts "READBACK arc set [[$arc_set from] name] [$arc_set role] $edges"
  }
}
read_verilog {wrapper}
link_design arc_wrapper
puts "READBACK stage netlist"
create_clock -period 1000 [get_ports {clock}]
set_propagated_clock [all_clocks]
set_load {load} [get_ports {port}]
port_latency {port}
"""

TIME_COMMANDS = ("create_clock", "create_generated_clock", "set_clock_uncertainty", "set_input_delay",
                 "set_output_delay", "set_max_delay", "set_min_delay", "set_clock_latency")


NUMBER = r"(?<![\w\[.{/])-?\d+\.\d+(?![\w\].}])"


def constraints(path, scale=1.0):
    """The SDC's commands, one a line, sorted, times multiplied by scale, without comments or set_units."""
    lines = []
    for line in path.read_text().replace("\\\n", " ").splitlines():
        line = " ".join(line.split())
        if not line or line.startswith(("#", "set_units")):
            continue
        if line.startswith(TIME_COMMANDS):
            line = re.sub(NUMBER, lambda match: f"{float(match.group(0)) * scale:.3f}", line)
        elif line.startswith("set_driving_cell"):
            line = re.sub(r"(-input_transition_\w+) (\S+)",
                          lambda match: f"{match.group(1)} {float(match.group(2)) * scale:.3f}", line)
        lines.append(re.sub(NUMBER, lambda match: f"{float(match.group(0)):.3f}", line))
    return sorted(lines)


def period(lines):
    for line in lines:
        match = re.match(r"create_clock .*-period (\S+)", line)
        if match:
            return float(match.group(1))
    return None


def check_timing(level, folder, work, corner, mode):
    view = f"timing {level} {mode} {corner}"
    netlist = folder / f"{level}.v"
    spef = folder / f"{level}_{corner}.spef"
    sdc = folder / f"{level}.{mode}.sdc"
    libs = platform(f"liberty_files {corner}") + platform(f"dict get $sram_libs {corner}")
    if level != "nne_tile":
        libs.append(str(folder / f"nne_tile_{corner}.lib"))
    missing = [str(path) for path in [netlist, spef, sdc, *map(Path, libs)] if not Path(path).exists()]
    if missing:
        report(False, view, f"missing {' '.join(missing)}")
        return
    written = work / f"{level}.{mode}.{corner}.written.sdc"
    script = work / f"{level}.{mode}.{corner}.tcl"
    session = TIMING_SESSION.format(libs=" ".join(libs), netlist=netlist, design=level, spef=spef,
                                    sdc=sdc, written=written)
    if mode == "func" and level in FORWARDED:
        session += fill(NETLIST_ARC, port=FORWARDED[level][1])
    script.write_text(session)
    log = work / f"{level}.{mode}.{corner}.log"
    text, problem = run(["sta", "-no_init", "-no_splash", "-exit", str(script)], log)
    if text is None:
        report(False, view, f"sta could not read the views: {problem}")
        return None
    stages = [line.strip() for line in marks(text, "stage")]
    if stages != ["liberty", "netlist", "spef", "sdc"]:
        report(False, view, f"sta stopped after {stages[-1] if stages else 'nothing'}, see {log}")
        return None
    noise = warnings(text)
    counts = []
    for line in marks(text, "annotation"):
        match = re.match(r"Found (\d+) (partially )?unannotated drivers", line)
        if match:
            counts.append(int(match.group(1)))
    unannotated = [line.strip() for line in marks(text, "unannotated")]
    setup, hold = (marks(text, "setup") or ["?"])[0], (marks(text, "hold") or ["?"])[0]
    faults = []
    if len(counts) != 2:
        faults.append("no annotation report")
    elif counts[1] or unannotated:
        faults.append(f"{len(unannotated)} unannotated drivers with loads and {counts[1]} partially annotated"
                      + (f", first {unannotated[0]}" if unannotated else ""))
    if noise:
        faults.append(f"{len(noise)} warnings, first: {noise[0].strip()}")
    if not written.exists():
        faults.append("write_sdc wrote nothing")
    elif constraints(written) != constraints(sdc):
        differ = sorted(set(constraints(written)) ^ set(constraints(sdc)))
        faults.append(f"the constraints read back differ in {len(differ)} lines, first: {differ[0][:100]}")
    try:
        idle = (marks(text, "idle") or ["?"])[0]
        detail = (f"every driver with a load annotated ({idle} without), no warnings, SDC reads back equal, "
                  f"worst setup {float(setup):.1f} ps, hold {float(hold):.1f} ps")
    except ValueError:
        faults.append("no slack reported")
    report(not faults, view, "; ".join(faults) if faults else detail)
    return text


def latencies(text):
    """The rise and fall latencies that a session printed, in ps, or None."""
    found = {}
    for line in marks(text or "", "arc"):
        words = line.split()
        if len(words) == 2 and words[0] in ("rise", "fall"):
            try:
                found[words[0]] = float(words[1])
            except ValueError:
                return None
    return found if set(found) == {"rise", "fall"} else None


def check_arc(level, folder, work, corner, timing):
    """The forwarded clock's arc in the level's Liberty model against the netlist's latencies."""
    view = f"arc {level} {corner}"
    clock, port = FORWARDED[level]
    lib = folder / f"{level}_{corner}.lib"
    libs = platform(f"liberty_files {corner}") + platform(f"dict get $sram_libs {corner}")
    if level != "nne_tile":
        libs.append(str(folder / f"nne_tile_{corner}.lib"))
    libs.append(str(lib))
    missing = [path for path in libs if not Path(path).exists()]
    if missing:
        report(False, view, f"missing {' '.join(missing)}")
        return
    netlist = latencies(timing)
    if netlist is None:
        report(False, view, f"the func {corner} timing session printed no latency of {port}")
        return
    wrapper = work / f"{level}.arc.v"
    wrapper.write_text(ARC_WRAPPER.format(clock=clock, port=port, design=level))
    script = work / f"{level}.arc.{corner}.tcl"
    script.write_text(PORT_LATENCY + fill(ARC_SESSION, libs=" ".join(libs), library=f"{level}_{corner}",
                                          design=level, wrapper=wrapper, clock=clock, port=port, load=OUTPUT_LOAD))
    log = work / f"{level}.arc.{corner}.log"
    text, problem = run(["sta", "-no_init", "-no_splash", "-exit", str(script)], log)
    if text is None:
        report(False, view, f"sta could not read the model: {problem}")
        return
    arcs = [line.strip() for line in marks(text, "arc set")]
    model = latencies(text)
    noise = warnings(text)
    faults = []
    if arcs != [f"{clock} combinational fall-fall rise-rise"]:
        faults.append(f"{port} has {len(arcs)} arcs" + (f" ({'; '.join(arcs)})" if arcs else "")
                      + f", not one positive_unate combinational arc from {clock}")
    if model is None:
        faults.append(f"no latency of {clock} at {port} through the model, see {log}")
    else:
        off = {edge: model[edge] - netlist[edge] for edge in ("rise", "fall")}
        if max(abs(value) for value in off.values()) > ARC_TOLERANCE:
            faults.append(f"at {OUTPUT_LOAD} fF the model gives rise {model['rise']:.1f} ps and fall "
                          f"{model['fall']:.1f} ps, the netlist {netlist['rise']:.1f} ps and {netlist['fall']:.1f} ps")
    if noise:
        faults.append(f"{len(noise)} warnings, first: {noise[0].strip()}")
    detail = (f"{clock} to {port} positive_unate combinational, at {OUTPUT_LOAD} fF rise {model['rise']:.1f} ps "
              f"and fall {model['fall']:.1f} ps, the netlist {netlist['rise']:.1f} ps and {netlist['fall']:.1f} ps"
              if not faults else "; ".join(faults))
    report(not faults, view, detail)


def check_budgets(level, folder, mode, run_folder, corner):
    """The port budgets against the ones the sign-off run evaluated at the slow corner."""
    view = f"budgets {level} {mode}"
    sdc = folder / f"{level}.{mode}.sdc"
    effective = run_folder / "timing" / mode / corner / "effective.sdc"
    if not sdc.exists() or not effective.exists():
        report(False, view, f"missing {sdc if not sdc.exists() else effective}")
        return
    ours = constraints(sdc)
    ours_period, theirs_period = period(ours), period(constraints(effective))
    if not ours_period or not theirs_period:
        report(False, view, "no clock period to relate the time units")
        return
    theirs = constraints(effective, ours_period / theirs_period)
    differ = sorted(set(ours) ^ set(theirs))
    budgets = sum(line.startswith(("set_input_delay", "set_output_delay")) for line in ours)
    report(not differ, view, f"{budgets} port delays and every other command as in {effective}" if not differ else
           f"{len(differ)} lines differ from {effective}, first: {differ[0][:120]}")


def check(folder, work, levels, corners, modes, runs):
    """Every view of the levels; returns the views that failed."""
    results.clear()
    work.mkdir(parents=True, exist_ok=True)
    sizes = {level: lef_size(folder / f"{level}.lef") for level in LEVELS if (folder / f"{level}.lef").exists()}
    for level in levels:
        sizes[level] = check_library(level, folder, work, corners)
    for level in levels:
        check_gds(level, folder, work, sizes)
    timing = {}
    for level in levels:
        for mode in modes:
            for corner in corners:
                timing[level, mode, corner] = check_timing(level, folder, work, corner, mode)
    for level in [level for level in levels if level in FORWARDED]:
        if "func" not in modes:
            print(f"NOTE arc {level}: not compared, the func timing sessions did not run (--modes)")
            continue
        for corner in corners:
            check_arc(level, folder, work, corner, timing[level, "func", corner])
    for level in levels:
        for mode in modes:
            if runs.get(level) is None:
                print(f"NOTE budgets {level} {mode}: not compared with a sign-off run (--no-signoff-run)")
                continue
            check_budgets(level, folder, mode, runs[level], CORNERS[0])
    failed = [view for passed, view in results if not passed]
    print(f"CHECK hand-off read-back: {len(results) - len(failed)} of {len(results)} views pass"
          + (f", failed: {', '.join(failed)}" if failed else ""))
    return set(failed)


# Damaged copies of the views, one fault a round, each of which a check must catch
def damage_lef(path):
    path.write_text(re.sub(r"(SIZE\s+\S+?)\d(\s+BY)", r"\1\2", path.read_text(), count=1))


def damage_spef(path):
    text = path.read_text()
    start = text.index("*D_NET", text.index("*D_NET") + 1)
    path.write_text(text[:start] + text[text.index("*END", start) + len("*END\n"):])


def damage_sdc(path):
    path.write_text(path.read_text().replace("[get_ports {cfg_data[0]}]", "[get_ports {cfg_datum[0]}]", 1))


def damage_arc(path):
    """Cuts the timing group of the forwarded clock's port."""
    text = path.read_text()
    pin = text.index(f'pin("{FORWARDED["lualaba_nne"][1]}")')
    next_pin = text.find("\n    pin(", pin)
    start = text.find("timing()", pin, next_pin if next_pin >= 0 else len(text))
    if start < 0:
        return
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    path.write_text(text[:text.rindex("\n", 0, start)] + text[end + 1:])


def damage_gds(path, work):
    source = path.with_suffix(".source.gds")
    path.rename(source)
    script = work / "rename.py"
    script.write_text("import pya\nlayout = pya.Layout()\nlayout.read(source)\n"
                      "layout.top_cell().name = layout.top_cell().name + '_renamed'\nlayout.write(target)\n")
    run(["klayout", "-zz", "-rd", f"source={source}", "-rd", f"target={path}", "-r", str(script)], work / "rename.log")
    source.unlink()


def self_test(folder, work):
    tile, top = "nne_tile", "lualaba_nne"
    rounds = [
        ("LEF SIZE cut by a digit", tile, f"{tile}.lef", damage_lef, f"gds {tile}"),
        ("GDS top cell renamed", tile, f"{tile}.gds", damage_gds, f"gds {tile}"),
        ("one net cut from the SS SPEF", tile, f"{tile}_SS.spef", damage_spef, f"timing {tile} func SS"),
        ("one port misspelt in the func SDC", tile, f"{tile}.func.sdc", damage_sdc, f"timing {tile} func SS"),
        ("the clock arc cut from the top's SS Liberty", top, f"{top}_SS.lib", damage_arc, f"arc {top} SS"),
    ]
    missed = []
    for number, (fault, level, name, damage, expected) in enumerate(rounds):
        scratch = work / f"damaged_{number}"
        shutil.rmtree(scratch, ignore_errors=True)
        scratch.mkdir(parents=True)
        for path in folder.iterdir():
            if not path.is_file():
                continue
            if path.name == name:
                shutil.copyfile(path, scratch / path.name)
            else:
                (scratch / path.name).symlink_to(path)
        if name.endswith(".gds"):
            damage(scratch / name, work)
        else:
            damage(scratch / name)
        print(f"SELF-TEST {fault}, in {scratch}")
        failed = check(scratch, scratch / "logs", [level], ["SS"], ["func"], {level: None})
        if expected in failed:
            print(f"SELF-TEST {fault}: {expected} failed as it must")
        else:
            print(f"SELF-TEST {fault}: {expected} passed")
            missed.append(fault)
    if missed:
        print(f"SELF-TEST FAILED: not caught: {', '.join(missed)}")
        return False
    print(f"SELF-TEST passed: each of the {len(rounds)} damaged views failed")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", default="build/handoff", help="folder of the hand-off views")
    parser.add_argument("--work", default="build/handoff_check", help="folder for the sessions' scripts and logs")
    parser.add_argument("--levels", nargs="+", default=LEVELS)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--signoff-run", nargs="+", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off run folders, build/LEVEL/signoff_full unless given")
    parser.add_argument("--no-signoff-run", action="store_true", help="compare no port budgets with a sign-off run")
    parser.add_argument("--self-test", action="store_true",
                        help="damage copies of the tile's views and the top's Liberty and expect failures")
    arguments = parser.parse_args()
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")
    folder = (ROOT / arguments.dir).resolve()
    work = (ROOT / arguments.work).resolve()
    if not folder.is_dir():
        print(f"FAIL hand-off read-back: no folder {folder}")
        return 1
    if arguments.self_test:
        return 0 if self_test(folder, work) else 1
    runs = {level: None if arguments.no_signoff_run else ROOT / "build" / level / "signoff_full"
            for level in arguments.levels}
    for pair in arguments.signoff_run:
        level, _, path = pair.partition("=")
        runs[level] = ROOT / path
    return 1 if check(folder, work, arguments.levels, arguments.corners, arguments.modes, runs) else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL hand-off read-back could not run: {type(error).__name__}: {error}")
        sys.exit(1)
