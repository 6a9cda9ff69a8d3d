"""Floorplan checks of a placed or routed block against the flow's settings, run with openroad -python."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

try:
    import odb
except ImportError:
    # Plain Python has no database access: run again inside OpenROAD.
    os.execvp("openroad", ["openroad", "-python", os.path.abspath(__file__)] + sys.argv[1:])

# The specification's Sizes section judges the routed tile at 58%, and the tile's outline puts it
# between 57% and 58%. A placed database or the top can only be held under the ceiling.
UTILIZATION_BAND = (0.57, 0.58)
# Die proportions, twice as wide as tall give or take 10%
ASPECT_RANGE = (1.8, 2.2)
TILE_GAP_LIMIT_UM = 12.0
TILE_COUNT = 8
SRAM_COUNT = 2

# Pin edges of the interface specification, first match wins
PIN_SIDES = {
    "lualaba_nne": [("s_axis_smp_*", "west"), ("m_axis_dec_*", "east"), ("*", "south")],
    "nne_tile": [("*", "south")],
}
# Supply pins of each level
SUPPLY_PIN_LAYERS = {"lualaba_nne": {"M9"}, "nne_tile": None}
# Layers that carry only the top's power mesh
MESH_LAYERS = {"lualaba_nne": ["M8", "M9"], "nne_tile": []}
# Share of an SRAM's area that power may take on M6, which is kept for the strip buses
SRAM_M6_POWER_LIMIT = 0.02

SETTINGS = {
    "scalars": ["design", "core_margin", "west_column", "east_column", "tile_gap", "strip_minimum",
                "sram_halo", "keepout_size", "scan_enable", "sram_master", "supply_pin_layer"],
    "lists": ["signal_layers", "keepout_layers", "scan_exclude"],
}


def read_settings(block_name):
    """The flow's settings of one level, as platform.tcl and setup.tcl set them."""
    script = [
        "source flow/common/platform.tcl",
        f"source flow/{block_name}/setup.tcl",
        "proc show {kind name value} { puts \"$kind\\t$name\\t[join $value \\x1f]\" }",
    ]
    for name in SETTINGS["scalars"]:
        script.append(f"if {{[info exists {name}]}} {{ show scalar {name} [list ${name}] }}")
    for name in SETTINGS["lists"]:
        script.append(f"if {{[info exists {name}]}} {{ show list {name} ${name} }}")
    script.append("foreach chain $scan_chains { show chain chain $chain }")
    script.append("dict for {plain scan} $scan_masters { show master $plain [list $scan] }")
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input="\n".join(script), capture_output=True, text=True,
                            env=environment, check=False)
    if result.returncode:
        raise RuntimeError(f"reading flow/{block_name}/setup.tcl: {result.stderr.strip()}")
    settings = {"chains": [], "scan_masters": {}}
    for line in result.stdout.splitlines():
        kind, name, value = line.split("\t")
        items = value.split("\x1f") if value else []
        if kind == "scalar":
            settings[name] = items[0] if items else ""
        elif kind == "list":
            settings[name] = items
        elif kind == "chain":
            settings["chains"].append(tuple(items))
        elif kind == "master":
            settings["scan_masters"][name] = items[0]
    return settings


class Report:
    def __init__(self):
        self.failures = 0
        self.count = 0
        self.failed = set()

    def result(self, name, problems, detail=""):
        self.count += 1
        if problems:
            self.failures += 1
            self.failed.add(name)
            print(f"FAIL {name}: {len(problems)} problem(s)")
            for problem in problems[:20]:
                print(f"    {problem}")
            if len(problems) > 20:
                print(f"    and {len(problems) - 20} more")
        else:
            print(f"PASS {name}{': ' + detail if detail else ''}")


class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        chip = self.db.getChip()
        if chip is None:
            raise RuntimeError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()

    def um(self, value):
        return value / self.dbu

    def dbu_of(self, microns):
        return int(round(microns * self.dbu))

    def instances_of(self, master_name):
        return [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master_name]

    def by_index(self, instances, prefix):
        indexed = {}
        for inst in instances:
            match = re.search(rf"(?:^|\.){prefix}_(\d+)(?:\.|$)", inst.getName())
            if match:
                indexed[int(match.group(1))] = inst
        return indexed

    def routing_layers(self, low, high):
        names = [layer.getName() for layer in self.tech.getLayers() if layer.getType() == "ROUTING"]
        return names[names.index(low):names.index(high) + 1]

    def edge_of(self, box):
        die = self.die
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        if box.yMin() <= die.yMin():
            return "south"
        if box.yMax() >= die.yMax():
            return "north"
        return "inside"


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and outer.xMax() >= inner.xMax() and outer.yMax() >= inner.yMax())


def excluded(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_buffer(inst):
    master = inst.getMaster().getName()
    return master.startswith("BUF") or master.startswith("HB")


def sinks_through_buffers(net):
    """Input pins that a net reaches through buffers, and the output ports on the way."""
    pins, ports, seen, pending = [], [], set(), [net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                ports.append(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def source_through_buffers(net):
    """The port or instance pin that drives a net, looking back through buffers."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def is_routed(layout):
    return any(net.getWire() is not None for net in layout.block.getNets() if not net.isSpecial())


def utilization(layout):
    """Cell area, taps included, as a share of the core that macros and hard blockages leave free."""
    cell_area = 0
    macro_area = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(inst.getBBox())
        elif not master.isFiller():
            cell_area += area(inst.getBBox())
    blocked = sum(area(b.getBBox()) for b in layout.block.getBlockages() if not b.isSoft())
    free = area(layout.core) - macro_area - blocked
    return cell_area, free


def check_utilization(layout, report, routed=None):
    if routed is None:
        routed = is_routed(layout)
    cell_area, free = utilization(layout)
    share = cell_area / free if free > 0 else 1.0
    low, high = UTILIZATION_BAND
    band = layout.block.getName() == "nne_tile" and routed
    stage = "routed" if routed else "placed"
    figure = (f"{stage} utilization {share:.1%} (cells and taps {layout.um(layout.um(cell_area)):.0f} um2 "
              f"of {layout.um(layout.um(free)):.0f} um2 free core)")
    if band:
        rule = f"judged against the routed tile's band of {low:.0%} to {high:.0%}"
        problems = [] if low <= share <= high else [
            f"{figure} is {'below' if share < low else 'above'} the routed tile's band of {low:.0%} to {high:.0%}"]
    else:
        where = "the top" if layout.block.getName() == "lualaba_nne" else "a placed tile"
        rule = f"judged against the {high:.0%} ceiling alone, since the band holds for the routed tile, not {where}"
        problems = [] if share <= high else [f"{figure} is above the {high:.0%} ceiling"]
    report.result("utilization", problems, f"{figure}, {rule}")


def check_outline(layout, report, settings):
    width = layout.um(layout.die.xMax() - layout.die.xMin())
    height = layout.um(layout.die.yMax() - layout.die.yMin())
    ratio = width / height
    problems = []
    if not ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1]:
        problems.append(f"die {width:.2f} x {height:.2f} um is {ratio:.2f} times as wide as tall")
    report.result("outline", problems, f"die {width:.2f} x {height:.2f} um, {ratio:.2f} to 1")


def check_keepout(layout, report, settings):
    size = layout.dbu_of(float(settings["keepout_size"]))
    die = layout.die
    box = odb.Rect(die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    problems = []
    if not any(contains(b.getBBox(), box) and not b.isSoft() for b in layout.block.getBlockages()):
        problems.append("no hard placement blockage covers the keep-out")
    low, high = settings["signal_layers"]
    layers = layout.routing_layers("M1", high)
    covered = {o.getBBox().getTechLayer().getName() for o in layout.block.getObstructions()
               if contains(o.getBBox(), box)}
    for layer in layers:
        if layer not in covered:
            problems.append(f"no routing blockage on {layer}")
    for inst in layout.block.getInsts():
        if inst.isPlaced() and overlaps(inst.getBBox(), box):
            problems.append(f"{inst.getName()} ({inst.getMaster().getName()}) lies in the keep-out")
    for row in layout.block.getRows():
        if overlaps(row.getBBox(), box):
            problems.append(f"row {row.getName()} runs into the keep-out")
    for bterm in layout.block.getBTerms():
        for bpin in bterm.getBPins():
            for pin in bpin.getBoxes():
                if overlaps(pin, box) or contains(box, pin):
                    problems.append(f"pin {bterm.getName()} lies on the keep-out's edge")
    for net in layout.block.getNets():
        if net.isSpecial():
            shapes = [shape for swire in net.getSWires() for shape in swire.getWires() if overlaps(shape, box)]
            if shapes:
                problems.append(f"{len(shapes)} shapes of {net.getName()} lie in the keep-out")
    report.result("keep-out", problems,
                  f"{settings['keepout_size']} um square at the northeast corner, no cells or rows, blocked on {layers[0]} to {layers[-1]}")
    return box


def check_pins(layout, report, settings, keepout):
    rules = PIN_SIDES[layout.block.getName()]
    low, high = settings["signal_layers"]
    signal_layers = layout.routing_layers("M1", high)
    problems = []
    sides = {}
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        supply = bterm.getSigType() in ("POWER", "GROUND")
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            problems.append(f"{name} has no pin shape")
            continue
        if supply:
            expected = SUPPLY_PIN_LAYERS[layout.block.getName()] or {settings["supply_pin_layer"]}
            found = {box.getTechLayer().getName() for box in boxes}
            if found != expected:
                problems.append(f"supply {name} on {sorted(found)}, expected {sorted(expected)}")
            continue
        side = next(side for pattern, side in rules if fnmatch.fnmatchcase(name, pattern))
        for box in boxes:
            edge = layout.edge_of(box)
            layer = box.getTechLayer()
            sides[edge] = sides.get(edge, 0) + 1
            if edge != side:
                problems.append(f"{name} on the {edge} edge, expected {side}")
            direction = "HORIZONTAL" if edge in ("west", "east") else "VERTICAL"
            if layer.getDirection() != direction:
                problems.append(f"{name} on {layer.getName()}, which does not run {direction.lower()}")
            if layer.getName() not in signal_layers:
                problems.append(f"{name} on {layer.getName()}, above the signal layers")
            if keepout is not None and edge == "east" and box.yMax() > keepout.yMin():
                problems.append(f"{name} above the keep-out's south edge")
    counts = ", ".join(f"{count} {edge}" for edge, count in sorted(sides.items()))
    report.result("pin sides", problems, counts)


def check_tiles(layout, report, settings):
    tiles = layout.by_index(layout.instances_of("nne_tile"), "u_tile")
    problems = []
    if sorted(tiles) != list(range(TILE_COUNT)):
        report.result("tile order and gaps", [f"tiles found: {sorted(tiles)}, expected u_tile_0 to u_tile_{TILE_COUNT - 1}"])
        return None
    boxes = [tiles[index].getBBox() for index in range(TILE_COUNT)]
    for index in range(TILE_COUNT):
        inst = tiles[index]
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} is {inst.getOrient()}, its pins must face the strip")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
        if boxes[index].yMin() != boxes[0].yMin():
            problems.append(f"{inst.getName()} is not in the row of tiles")
    gaps = [boxes[index + 1].xMin() - boxes[index].xMax() for index in range(TILE_COUNT - 1)]
    for index, gap in enumerate(gaps):
        if gap < 0:
            problems.append(f"u_tile_{index + 1} is not east of u_tile_{index}")
        elif layout.um(gap) > TILE_GAP_LIMIT_UM:
            problems.append(f"gap of {layout.um(gap):.3f} um after u_tile_{index}, above {TILE_GAP_LIMIT_UM} um")
        if gap != gaps[0]:
            problems.append(f"gap after u_tile_{index} is {layout.um(gap):.3f} um, unlike the first")
    strip = layout.um(boxes[0].yMin() - layout.core.yMin())
    west = layout.um(boxes[0].xMin() - layout.core.xMin())
    east = layout.um(layout.core.xMax() - boxes[-1].xMax())
    north = layout.um(layout.core.yMax() - boxes[0].yMax())
    if strip < float(settings["strip_minimum"]):
        problems.append(f"south strip {strip:.2f} um, below {settings['strip_minimum']} um")
    if east < float(settings["east_column"]):
        problems.append(f"east column {east:.2f} um, below {settings['east_column']} um")
    if not 0 < west < east:
        problems.append(f"west column {west:.2f} um is not narrower than the east column")
    if north < 0:
        problems.append("tiles leave the core")
    report.result("tile order and gaps", problems,
                  f"u_tile_0 to u_tile_7 west to east, gap {layout.um(gaps[0]):.3f} um, "
                  f"west column {west:.2f} um, east column {east:.2f} um, strip {strip:.2f} um")
    return boxes


def check_srams(layout, report, settings, tile_boxes):
    srams = layout.by_index(layout.instances_of(settings["sram_master"]), "u_sram")
    problems = []
    if sorted(srams) != list(range(SRAM_COUNT)) or tile_boxes is None:
        report.result("SRAM orientation and position", [f"SRAMs found: {sorted(srams)}, tiles found: {tile_boxes is not None}"])
        return
    halo = layout.dbu_of(float(settings["sram_halo"]))
    die_centre = (layout.die.xMin() + layout.die.xMax()) / 2
    details = []
    for index, inst in sorted(srams.items()):
        box = inst.getBBox()
        name = inst.getName()
        centre = (box.xMin() + box.xMax()) / 2
        if box.yMin() != layout.core.yMin():
            problems.append(f"{name} sits {layout.um(box.yMin() - layout.core.yMin()):.3f} um above the south core edge")
        west_tile = 4 * index + 1
        gap_centre = (tile_boxes[west_tile].xMax() + tile_boxes[west_tile + 1].xMin()) / 2
        if abs(centre - gap_centre) > layout.dbu_of(0.5):
            problems.append(f"{name} is {layout.um(centre - gap_centre):.3f} um off the middle of its half")
        expected = "MY" if index == 0 else "R0"
        if inst.getOrient() != expected:
            problems.append(f"{name} is {inst.getOrient()}, expected {expected}")
        pins = [iterm.getBBox() for iterm in inst.getITerms() if iterm.getMTerm().getSigType() == "SIGNAL"]
        pin_x = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
        faces = "east" if pin_x > centre else "west"
        toward = "east" if centre < die_centre else "west"
        if faces != toward:
            problems.append(f"{name}'s pins face {faces}, away from the loader")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        zone = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
        for other in layout.block.getInsts():
            if other.isPlaced() and not other.getMaster().isBlock() and overlaps(other.getBBox(), zone):
                problems.append(f"{other.getName()} inside the halo of {name}")
        details.append(f"{name} {inst.getOrient()} facing {faces}")
    report.result("SRAM orientation and position", problems, ", ".join(details) + ", flush south, centred under their halves")


def special_boxes(layout, layer_names):
    found = []
    for net in layout.block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in layer_names:
                    found.append((net, box))
    return found


def signal_wire_layers(net):
    wire = net.getWire()
    layers = set()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                         odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer().getName())
        elif operation == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers.update({via.getTopLayer().getName(), via.getBottomLayer().getName()})
        operation = decoder.next()
    return layers


def check_layers(layout, report, settings):
    block = layout.block
    low, high = settings["signal_layers"]
    problems = []
    low_level = layout.tech.findLayer(low).getRoutingLevel()
    high_level = layout.tech.findLayer(high).getRoutingLevel()
    if (block.getMinRoutingLayer(), block.getMaxRoutingLayer()) != (low_level, high_level):
        problems.append(f"database routes on levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}, "
                        f"the flow's setting is {low} to {high}")
    allowed = set(layout.routing_layers("M1", high))
    routed = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        layers = signal_wire_layers(net)
        if layers:
            routed += 1
        above = sorted(layers - allowed)
        if above:
            problems.append(f"signal net {net.getName()} on {above}")
    mesh = MESH_LAYERS[block.getName()]
    for layer in mesh:
        if not special_boxes(layout, [layer]):
            problems.append(f"no power mesh on {layer}")
    if block.getName() == "nne_tile":
        above_pins = [name for name in layout.routing_layers(high, "M9")[1:]]
        for net, box in special_boxes(layout, above_pins):
            problems.append(f"{net.getName()} has a strap on {box.getTechLayer().getName()}, above the tile's layers")
            break
    if block.getName() == "lualaba_nne":
        m6 = special_boxes(layout, ["M6"])
        for inst in layout.instances_of(settings["sram_master"]):
            sram = inst.getBBox()
            covered = 0
            for net, box in m6:
                if overlaps(box, sram):
                    width = min(box.xMax(), sram.xMax()) - max(box.xMin(), sram.xMin())
                    height = min(box.yMax(), sram.yMax()) - max(box.yMin(), sram.yMin())
                    covered += width * height
            share = covered / area(sram)
            if share > SRAM_M6_POWER_LIMIT:
                problems.append(f"power takes {share:.1%} of M6 over {inst.getName()}, which the strip buses need")
    wiring = f"{routed} signal nets routed" if routed else "no signal wiring yet, so only the layer setting is held"
    report.result("routing layers", problems,
                  f"signals {low} to {high}" + (f", {' and '.join(mesh)} power only" if mesh else "") + f"; {wiring}")


def is_scan_master(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def check_scan(layout, report, settings):
    block = layout.block
    plain_names = set(settings["scan_masters"])
    patterns = settings.get("scan_exclude", [])
    enable = block.findBTerm(settings["scan_enable"])
    problems = []
    flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        name = inst.getName()
        if master.getName() in plain_names and not excluded(name, patterns):
            problems.append(f"{name} is still {master.getName()}")
        if master.isSequential() and not master.isBlock() and not is_scan_master(master) \
                and master.getName() not in plain_names and not excluded(name, patterns) \
                and not master.getName().startswith("ICG"):
            problems.append(f"{name} is {master.getName()}, which has no scan twin")
        if is_scan_master(master):
            if excluded(name, patterns):
                problems.append(f"{name} is excluded from scan but is a scan flop")
                continue
            flops.append(inst)
            source = source_through_buffers(inst.findITerm("SE").getNet())
            if enable is None or source != enable.getName():
                problems.append(f"{name}/SE comes from {source}, not {settings['scan_enable']}")
    report.result("scan flops", problems, f"{len(flops)} scan flops, enable {settings['scan_enable']}")

    problems = []
    chained = {}
    for chain_in, chain_out in settings["chains"]:
        port = block.findBTerm(chain_in)
        if port is None or port.getNet() is None:
            problems.append(f"{chain_in} is not connected")
            continue
        net = port.getNet()
        length = 0
        reached = False
        for _ in range(len(flops) + 2):
            pins, ports = sinks_through_buffers(net)
            if chain_out in ports:
                reached = True
                break
            scan_inputs = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
            if len(scan_inputs) != 1:
                problems.append(f"chain {chain_in}: after {length} flops the chain reaches {len(scan_inputs)} scan inputs")
                break
            flop = scan_inputs[0].getInst()
            if flop.getName() in chained:
                problems.append(f"chain {chain_in}: {flop.getName()} is already in chain {chained[flop.getName()]}")
                break
            chained[flop.getName()] = chain_in
            length += 1
            net = flop.findITerm("QN").getNet()
        if reached:
            print(f"    chain {chain_in} to {chain_out}: {length} flops")
        elif not problems:
            problems.append(f"chain {chain_in} never reaches {chain_out}")
    unchained = [inst.getName() for inst in flops if inst.getName() not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, such as {unchained[0]}")
    if block.getName() == "lualaba_nne":
        for tile in range(TILE_COUNT):
            for bit in range(2):
                chain_in = f"scan_in[{2 * tile + bit}]"
                chain_out = f"scan_out[{2 * tile + bit}]"
                tile_in = f"u_tile_{tile}/scan_in[{bit}]"
                pins, _ = sinks_through_buffers(block.findBTerm(chain_in).getNet())
                if tile_in not in {f"{p.getInst().getName()}/{p.getMTerm().getName()}" for p in pins}:
                    problems.append(f"{chain_in} does not reach {tile_in}")
                if source_through_buffers(block.findBTerm(chain_out).getNet()) != f"u_tile_{tile}/scan_out[{bit}]":
                    problems.append(f"{chain_out} does not come from u_tile_{tile}/scan_out[{bit}]")
    report.result("scan chains", problems,
                  f"{len(settings['chains'])} chains stitched through {len(chained)} flops"
                  + (", tile chains on scan bits 0 to 15" if block.getName() == "lualaba_nne" else ""))


def check(block_name, path, routed=None):
    settings = read_settings(block_name)
    report = Report()
    print(f"CHECK {block_name} in {path}")
    try:
        layout = Layout(path)
    except Exception as error:  # a database that can't be read fails the check
        report.result("database", [str(error)])
        return report
    if layout.block.getName() != block_name:
        report.result("database", [f"{path} holds {layout.block.getName()}, not {block_name}"])
        return report

    def top_floorplan():
        check_outline(layout, report, settings)
        keepout = check_keepout(layout, report, settings)
        check_srams(layout, report, settings, check_tiles(layout, report, settings))
        check_pins(layout, report, settings, keepout)

    steps = [top_floorplan] if block_name == "lualaba_nne" else [lambda: check_pins(layout, report, settings, None)]
    steps += [lambda: check_utilization(layout, report, routed), lambda: check_layers(layout, report, settings),
              lambda: check_scan(layout, report, settings)]
    for step in steps:
        try:
            step()
        except Exception as error:  # a check that can't run fails
            report.result("check could not run", [f"{type(error).__name__}: {error}"])
    return report


def make_bad_copy(block_name, path, out):
    """A scratch copy that must fail: a cell moved into the top's keep-out, or a tile pin moved north."""
    layout = Layout(path)
    settings = read_settings(block_name)
    if block_name == "lualaba_nne":
        size = layout.dbu_of(float(settings["keepout_size"]))
        cell = next(inst for inst in layout.block.getInsts()
                    if not inst.getMaster().isBlock() and inst.getMaster().getType() == "CORE" and inst.isPlaced())
        cell.setLocation(layout.die.xMax() - size // 2, layout.die.yMax() - size // 2)
        print(f"SELF-TEST moved {cell.getName()} into the keep-out of a scratch copy, {out}")
    else:
        bterm = next(b for b in layout.block.getBTerms() if b.getSigType() == "SIGNAL")
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        x_min, x_max, height = box.xMin(), box.xMax(), box.yMax() - box.yMin()
        odb.dbBPin_destroy(bpin)
        bpin = odb.dbBPin_create(bterm)
        odb.dbBox_create(bpin, layer, x_min, layout.die.yMax() - height, x_max, layout.die.yMax())
        bpin.setPlacementStatus("PLACED")
        print(f"SELF-TEST moved pin {bterm.getName()} to the north edge of a scratch copy, {out}")
    odb.write_db(layout.db, out)


def make_core_copy(path, out, share):
    """A scratch copy of a tile whose core is cut or stretched north so that its utilization is share."""
    layout = Layout(path)
    cell_area, free = utilization(layout)
    core = layout.core
    width = core.xMax() - core.xMin()
    height = (cell_area / share + area(core) - free) / width
    layout.block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + int(round(height))))
    odb.write_db(layout.db, out)
    return layout.um(int(round(height)))


def self_test(blocks, database):
    """Spoiled scratch copies, each of which one check must fail, and a tile copy in the band that must pass."""
    outcomes = []
    with tempfile.TemporaryDirectory() as folder:
        for block in blocks:
            path = database or f"build/{block}/3_place.odb"
            scratch = os.path.join(folder, f"{block}_spoiled.odb")
            make_bad_copy(block, path, scratch)
            expected = "keep-out" if block == "lualaba_nne" else "pin sides"
            caught = expected in check(block, scratch).failed
            outcomes.append(caught)
            print(f"SELF-TEST {'passed' if caught else 'FAILED'}: the {expected} check "
                  f"{'caught' if caught else 'missed'} the spoiled copy")
            if block != "nne_tile":
                continue
            routed = is_routed(Layout(path))
            if not routed:
                print(f"SELF-TEST {path} is placed, so its copies are judged as routed tiles")
            low, high = UTILIZATION_BAND
            for share, fails in ((low - 0.005, True), (high + 0.005, True), ((low + high) / 2, False)):
                scratch = os.path.join(folder, f"{block}_{share:.3f}.odb")
                height = make_core_copy(path, scratch, share)
                print(f"SELF-TEST core of a scratch copy set {height:.2f} um high for {share:.1%} utilization, {scratch}")
                failed = "utilization" in check(block, scratch, routed=True).failed
                met = failed == fails
                outcomes.append(met)
                side = "below" if share < low else "above" if share > high else "inside"
                print(f"SELF-TEST {'passed' if met else 'FAILED'}: the utilization check "
                      f"{'failed' if failed else 'passed'} the copy {side} the band")
    return all(outcomes)


def main():
    parser = argparse.ArgumentParser(description="Floorplan checks of placed blocks")
    parser.add_argument("block", nargs="?", choices=sorted(PIN_SIDES), help="default: both levels")
    parser.add_argument("database", nargs="?", help="default: build/BLOCK/3_place.odb")
    parser.add_argument("--self-test", action="store_true",
                        help="check spoiled scratch copies of each level's database, which must fail")
    arguments = parser.parse_args()
    blocks = [arguments.block] if arguments.block else ["nne_tile", "lualaba_nne"]
    if arguments.self_test:
        passed = self_test(blocks, arguments.database)
        print(f"SELF-TEST {'passed: every spoiled copy was caught' if passed else 'FAILED: a spoiled copy was missed'}")
        sys.stdout.flush()
        os._exit(0 if passed else 1)
    failures = 0
    for block in blocks:
        path = arguments.database or f"build/{block}/3_place.odb"
        report = check(block, path)
        print(f"CHECK {block}: {report.count} checks, {report.failures} failed")
        failures += report.failures
    sys.stdout.flush()
    # openroad -python turns every sys.exit into status 1
    os._exit(1 if failures else 0)


if __name__ == "__main__":
    main()
