#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.5
PLAIN_CHANNEL_UM = 12.0
# A gap between macros counts as a logic channel once placed cells cover this share of it. The
# top's spine holds all of its logic at about 9% of its area, and a plain channel holds none.
LOGIC_DENSITY = 0.05
EDGE_TOLERANCE_UM = 1.0
# Chains of one clock domain may differ by this share of the longest
CHAIN_SPREAD = 0.10

LEVELS = {
    "pse_partition": {
        "layers": ("M1", "M6"),
        "chains": 4,
        "blocks": False,
        "utilization": True,
        "sides": [("*", "north")],
        "spine": [],
        "pass_pins": False,
    },
    "pse": {
        "layers": ("M1", "M7"),
        "chains": 16,
        "blocks": True,
        "utilization": False,
        "sides": [
            ("chg_*", "west"), ("pass_in*", "west"),
            ("pot_*", "east"), ("pass_out*", "east"),
            ("*", "south"),
        ],
        "spine": ["chg_*", "pass_in*", "pot_*", "pass_out*"],
        "pass_pins": True,
    },
}

SETTINGS = ("core_utilization", "min_routing_layer", "max_routing_layer", "macro_halo")
ALLOWED_ORIENTATIONS = {"R0", "MX", "MY", "R180"}
PHYSICAL_ONLY = {"CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_SPACER", "CORE_ANTENNACELL"}


class CannotRun(Exception):
    pass


def matches(pattern, name):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) is not None


def flow_settings(level):
    """The flow's settings for one level, evaluated by Tcl as the flow reads them."""
    setup = ROOT / "flow" / level / "setup.tcl"
    kit = ROOT / "flow" / "lib" / "kit.tcl"
    for path in (setup, kit):
        if not path.is_file():
            raise CannotRun(f"{path.relative_to(ROOT)} is missing")
    names = " ".join(SETTINGS)
    script = f"""
        set rtl rtl
        set sdc_dir constraints
        if {{![info exists ::env(FLOW_BLOCKS)]}} {{ set ::env(FLOW_BLOCKS) build }}
        source flow/lib/kit.tcl
        source flow/{level}/setup.tcl
        foreach name {{{names}}} {{
            if {{[info exists $name]}} {{ puts "$name\\t[set $name]" }}
        }}
    """
    result = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT)
    if result.returncode != 0:
        raise CannotRun(f"flow/{level}/setup.tcl does not evaluate: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def open_items():
    """Rows of signoff/pending under this script's keys."""
    pending = ROOT / "signoff" / "pending"
    rows = {}
    if pending.is_file():
        for line in pending.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and words[0].startswith("floorplan/"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Layout:
    def __init__(self, odb_module, path):
        self.db = odb_module.dbDatabase.create()
        if odb_module.read_db(self.db, str(path)) is None:
            raise CannotRun(f"{path} is not an OpenROAD database")
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise CannotRun(f"{path} holds no design")
        self.block = chip.getBlock()
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.block.getInsts()
                      if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY]

    def box(self, rect):
        return (rect.xMin() / self.dbu, rect.yMin() / self.dbu, rect.xMax() / self.dbu, rect.yMax() / self.dbu)

    def area(self, inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / self.dbu / self.dbu

    def placed(self, inst):
        return inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER")


def overlap(one, other):
    return max(0.0, min(one[2], other[2]) - max(one[0], other[0])) * max(0.0, min(one[3], other[3]) - max(one[1], other[1]))


def gaps(layout, macro_box, boxes):
    """The nearest obstacle on each side of a macro: another macro facing it, or the core edge."""
    x0, y0, x1, y1 = macro_box
    core = layout.core
    found = {
        "west": (x0 - core[0], (core[0], y0, x0, y1)),
        "east": (core[2] - x1, (x1, y0, core[2], y1)),
        "south": (y0 - core[1], (x0, core[1], x1, y0)),
        "north": (core[3] - y1, (x0, y1, x1, core[3])),
    }
    for other in boxes:
        if other == macro_box:
            continue
        if other[1] < y1 and y0 < other[3]:
            if other[2] <= x0 and x0 - other[2] < found["west"][0]:
                found["west"] = (x0 - other[2], (other[2], max(y0, other[1]), x0, min(y1, other[3])))
            if other[0] >= x1 and other[0] - x1 < found["east"][0]:
                found["east"] = (other[0] - x1, (x1, max(y0, other[1]), other[0], min(y1, other[3])))
        if other[0] < x1 and x0 < other[2]:
            if other[3] <= y0 and y0 - other[3] < found["south"][0]:
                found["south"] = (y0 - other[3], (max(x0, other[0]), other[3], min(x1, other[2]), y0))
            if other[1] >= y1 and other[1] - y1 < found["north"][0]:
                found["north"] = (other[1] - y1, (max(x0, other[0]), y1, min(x1, other[2]), other[1]))
    return found


def density(layout, region, cell_boxes):
    size = (region[2] - region[0]) * (region[3] - region[1])
    if size <= 0:
        return 0.0
    return sum(overlap(region, box) for box in cell_boxes) / size


def pin_side(layout, inst):
    """The side of a macro that holds its signal pins."""
    x0, y0, x1, y1 = layout.box(inst.getBBox())
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = layout.box(iterm.getBBox())
        xs.append((box[0] + box[2]) / 2)
        ys.append((box[1] + box[3]) / 2)
    if not xs:
        return None
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    offsets = {"west": (x - x0) / (x1 - x0), "east": (x1 - x) / (x1 - x0),
               "south": (y - y0) / (y1 - y0), "north": (y1 - y) / (y1 - y0)}
    return min(offsets, key=offsets.get)


def port_side(layout, box):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": x - layout.die[0], "east": layout.die[2] - x,
                 "south": y - layout.die[1], "north": layout.die[3] - y}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else None


def bterm_box(layout, bterm):
    boxes = [layout.box(pin.getBBox()) for pin in bterm.getBPins()]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def bus_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found[1]) if found else 0


class Chains:
    """Scan chains traced from each scan_in port through buffers and scan flops to a scan_out port."""

    def __init__(self, layout, block_chains=None):
        self.layout = layout
        self.block_chains = block_chains or {}

    @staticmethod
    def clock_root(inst, pin="CLK"):
        """The clock port that drives a flop or block, through buffers, inverters and clock gates."""
        iterm = inst.findITerm(pin)
        net = iterm.getNet() if iterm else None
        for _ in range(64):
            if net is None:
                return None
            ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                return ports[0]
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            if not drivers:
                return None
            source = drivers[0].getInst()
            inputs = [term for term in source.getITerms()
                      if term.isInputSignal() and term.getMTerm().getName() in ("A", "CLK")]
            net = inputs[0].getNet() if inputs else None
        return None

    @staticmethod
    def passes_through(inst):
        name = inst.getMaster().getName()
        return re.match(r"(BUF|INV|HB)", name) is not None

    @staticmethod
    def is_scan_flop(inst):
        return inst.getMaster().getName().startswith("SDF")

    def sinks(self, net, seen):
        """Scan inputs and scan_out ports that a net reaches, through buffers and inverters."""
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if self.is_scan_flop(inst) and pin == "SI":
                found.append(("flop", inst))
            elif inst.getMaster().isBlock() and pin.startswith("scan_in"):
                found.append(("block", iterm))
            elif self.passes_through(inst) and inst.getName() not in seen:
                seen.add(inst.getName())
                for out in inst.getITerms():
                    if out.isOutputSignal() and out.getNet() is not None:
                        found += self.sinks(out.getNet(), seen)
        return found

    @staticmethod
    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return iterm.getNet()
        return None

    def trace(self, bterm):
        """(length, blocks, end port name or None, problem or None, clock) of the chain that starts at a
        scan_in port. A block's chain counts with its length from the block's chain file."""
        flops, blocks, net, seen, clock, segments = 0, 0, bterm.getNet(), set(), None, 0
        while net is not None:
            found = self.sinks(net, set())
            if not found:
                return flops, blocks, None, f"net {net.getName()} reaches no scan input", clock, segments
            if len(found) > 1:
                return flops, blocks, None, f"net {net.getName()} forks into {len(found)} scan inputs", clock, segments
            kind, item = found[0]
            if kind == "port":
                return flops, blocks, item.getName(), None, clock, segments
            if kind == "flop":
                if item.getName() in seen:
                    return flops, blocks, None, f"chain loops at {item.getName()}", clock, segments
                seen.add(item.getName())
                flops += 1
                clock = clock or self.clock_root(item)
                net = self.output_net(item)
            else:
                blocks += 1
                inst, index = item.getInst(), item.getMTerm().getName().replace("scan_in", "scan_out")
                length = self.block_chains.get(bus_index(index))
                if length is None:
                    return flops, blocks, None, f"no chain length for {inst.getName()}/{index}", clock, segments
                flops += length
                segments += length
                clock = clock or self.clock_root(inst, "clk")
                outputs = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == index]
                net = outputs[0].getNet() if outputs else None
        return flops, blocks, None, "chain ends on an unconnected pin", clock, segments


def read_block_chains(path):
    """Length of each chain of a hardened block, from the chain file that its flow wrote."""
    lengths = {}
    if path is None:
        return lengths
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    for line in path.read_text().split("\n"):
        words = line.split()
        if not words:
            continue
        if len(words) not in (2, 3) or not words[0].isdigit():
            raise CannotRun(f"{path}: unparsed line {line!r}")
        lengths[int(words[0])] = lengths.get(int(words[0]), 0) + (int(words[2]) if len(words) == 3 else 1)
    return lengths


PASS_PIN_COLUMNS = ["position", "bit",
                    "pass_in_edge", "pass_in_layer", "pass_in_x_um", "pass_in_y_um",
                    "pass_out_edge", "pass_out_layer", "pass_out_x_um", "pass_out_y_um"]


def read_pass_pins(path):
    """Rows of the pass-through pin order, or the reason they can't be read."""
    if not path.is_file():
        return None, "missing"
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    reader = csv.reader(lines)
    if next(reader, None) != PASS_PIN_COLUMNS:
        return None, f"the header is not {','.join(PASS_PIN_COLUMNS)}"
    rows = []
    for number, fields in enumerate(reader, start=2):
        if len(fields) != len(PASS_PIN_COLUMNS):
            return None, f"unparsed row {number}: {','.join(fields)}"
        try:
            row = dict(zip(PASS_PIN_COLUMNS, fields))
            for name in ("position", "bit"):
                row[name] = int(row[name])
            for name in PASS_PIN_COLUMNS:
                if name.endswith("_um"):
                    row[name] = float(row[name])
        except ValueError:
            return None, f"unparsed row {number}: {','.join(fields)}"
        rows.append(row)
    if not rows:
        return None, "no pins listed"
    return rows, None


def check_pass_pins(layout, path):
    """Problems of the layout against the pass-through pin order, or of the order file itself."""
    rows, problem = read_pass_pins(path)
    if problem:
        return [f"cannot read {path}: {problem}"], None
    grid = layout.tech.getManufacturingGrid() / layout.dbu
    tolerance = grid + 1e-6
    problems = []

    # the file's own order and pairs
    if [row["position"] for row in rows] != list(range(len(rows))):
        problems.append(f"positions do not run 0 to {len(rows) - 1} in order")
    along = [row["pass_in_y_um"] for row in rows]
    if any(later <= earlier for earlier, later in zip(along, along[1:])):
        problems.append("rows do not run from south to north")
    for row in rows:
        if abs(row["pass_in_y_um"] - row["pass_out_y_um"]) > tolerance:
            problems.append(f"bit {row['bit']} is listed at y = {row['pass_in_y_um']} um west and {row['pass_out_y_um']} um east")

    # every listed pin at its edge, layer and centre
    listed = set()
    for row in rows:
        for prefix in ("pass_in", "pass_out"):
            name = f"{prefix}[{row['bit']}]"
            if name in listed:
                problems.append(f"{name} is listed twice")
                continue
            listed.add(name)
            bterm = layout.block.findBTerm(name)
            box = bterm_box(layout, bterm) if bterm else None
            if box is None:
                problems.append(f"{name} is not placed")
                continue
            edge = port_side(layout, box)
            layers = sorted({shape.getTechLayer().getName() for pin in bterm.getBPins() for shape in pin.getBoxes()})
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            wanted = (row[f"{prefix}_x_um"], row[f"{prefix}_y_um"])
            if edge != row[f"{prefix}_edge"]:
                problems.append(f"{name} on {edge or 'no edge'} (listed {row[prefix + '_edge']})")
            if layers != [row[f"{prefix}_layer"]]:
                problems.append(f"{name} on {' '.join(layers)} (listed {row[prefix + '_layer']})")
            if abs(centre[0] - wanted[0]) > tolerance or abs(centre[1] - wanted[1]) > tolerance:
                problems.append(f"{name} at ({centre[0]:.3f}, {centre[1]:.3f}) um (listed ({wanted[0]}, {wanted[1]}))")

    # and no pass-through pin left out
    for bterm in layout.block.getBTerms():
        name = bterm.getName()
        if re.fullmatch(r"pass_(in|out)\[\d+\]", name) and name not in listed:
            problems.append(f"{name} is not listed")
    return problems, len(rows)


def check(level, odb_path, odb_module, block_chain_path=None, pass_pin_path=None):
    targets = LEVELS[level]
    block_chains = read_block_chains(block_chain_path)
    results = []

    def result(name, passed, text):
        results.append((f"floorplan/{level}/{name}", passed, text))

    settings = flow_settings(level)
    if not odb_path.is_file():
        raise CannotRun(f"{odb_path} is missing")
    layout = Layout(odb_module, odb_path)
    macro_boxes = [layout.box(inst.getBBox()) for inst in layout.macros]
    cell_boxes = [layout.box(inst.getBBox()) for inst in layout.cells if layout.placed(inst)]
    core_area = (layout.core[2] - layout.core[0]) * (layout.core[3] - layout.core[1])
    macro_area = sum(layout.area(inst) for inst in layout.macros)

    # placement
    unplaced = [inst.getName() for inst in layout.cells + layout.macros if not layout.placed(inst)]
    result("placed", not unplaced, f"{len(unplaced)} instances unplaced" + (f", e.g. {unplaced[0]}" if unplaced else ""))

    # starting utilization
    # Taps and other physical cells are left out, and scan flops count at their own size.
    if targets["utilization"]:
        start = 100.0 * (sum(layout.area(inst) for inst in layout.cells) + macro_area) / core_area
        setting = settings.get("core_utilization")
        passed = abs(start - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
        passed = passed and setting is not None and abs(100.0 * float(setting) - START_UTILIZATION_PCT) < 0.01
        result("utilization", passed,
               f"cells and macros fill {start:.1f}% of the {core_area:.0f} um2 core "
               f"(target {START_UTILIZATION_PCT:g} +- {UTILIZATION_TOLERANCE_PCT:g}); core_utilization = {setting}")

    # channels
    # The pieces of one channel, beside several macros of a column, are judged together.
    channels, channel_of = {}, {}
    for inst, box in zip(layout.macros, macro_boxes):
        for side, (width, region) in gaps(layout, box, macro_boxes).items():
            across = (region[0], region[2]) if side in ("west", "east") else (region[1], region[3])
            key = (side in ("west", "east"), round(across[0], 2), round(across[1], 2))
            channels.setdefault(key, set()).add(region)
            channel_of[inst.getName(), side] = key
    plain, logic = [], set()
    for key, regions in channels.items():
        upright, start, end = key
        width = end - start
        size = sum((region[2] - region[0]) * (region[3] - region[1]) for region in regions)
        filled = sum(density(layout, region, cell_boxes) * (region[2] - region[0]) * (region[3] - region[1]) for region in regions)
        if width > PLAIN_CHANNEL_UM and size > 0 and filled / size >= LOGIC_DENSITY:
            logic.add(key)
        elif width > PLAIN_CHANNEL_UM:
            plain.append(f"{width:.1f} um at {'x' if upright else 'y'} = {start:.1f} ({100 * filled / max(size, 1e-9):.1f}% cells)")
    result("channels", not plain, f"{len(plain)} of {len(channels)} channels are plain and wider than {PLAIN_CHANNEL_UM:g} um"
           + (f": {', '.join(plain[:4])}" if plain else ""))

    # macro keep-outs
    # A keep-out is an instance halo, or rows cut back from the macro by the halo.
    halo_setting = settings.get("macro_halo")
    halo_um = [float(value) for value in halo_setting.split()] if halo_setting else []
    halo_um = (halo_um * 2)[:2] if halo_um else None
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    open_macros, wrong, intruders = [], [], 0
    for inst in layout.macros:
        x0, y0, x1, y1 = layout.box(inst.getBBox())
        halo = inst.getHalo()
        if halo is not None:
            margins = [halo.xMin() / layout.dbu, halo.yMin() / layout.dbu, halo.xMax() / layout.dbu, halo.yMax() / layout.dbu]
            if halo_um and any(abs(margin - halo_um[index % 2]) > 0.01 for index, margin in enumerate(margins)):
                wrong.append(inst.getName())
        elif halo_um:
            margins = [halo_um[0], halo_um[1], halo_um[0], halo_um[1]]
            ring = (x0 - margins[0] + 0.01, y0 - margins[1] + 0.01, x1 + margins[2] - 0.01, y1 + margins[3] - 0.01)
            if any(overlap(ring, row) > 0 for row in rows):
                open_macros.append(inst.getName())
        else:
            open_macros.append(inst.getName())
            continue
        keepout = (x0 - margins[0], y0 - margins[1], x1 + margins[2], y1 + margins[3])
        intruders += sum(1 for cell in cell_boxes if keepout[0] < (cell[0] + cell[2]) / 2 < keepout[2] and keepout[1] < (cell[1] + cell[3]) / 2 < keepout[3])
    # Global placement is not legal yet, so cells inside a keep-out are reported and not judged.
    result("keepouts", not open_macros and not wrong and halo_setting is not None,
           f"macro_halo = {halo_setting}: {len(open_macros)} macros with rows or no halo inside it, {len(wrong)} with another halo; "
           f"{intruders} cell centres inside a keep-out before legalization")

    # pin sides
    astray, sides = [], {}
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = next(side for pattern, side in targets["sides"] if matches(pattern, name))
        box = bterm_box(layout, bterm)
        side = port_side(layout, box) if box else None
        sides[name] = box
        if side != wanted:
            astray.append(f"{name} on {side or 'no edge'} (wants {wanted})")
    if targets["spine"]:
        rows = sorted({(box[1], box[3]) for box in macro_boxes})
        middle = (layout.die[1] + layout.die[3]) / 2
        below = max((top for bottom, top in rows if top <= middle), default=layout.die[1])
        above = min((bottom for bottom, top in rows if bottom >= middle), default=layout.die[3])
        for name, box in sides.items():
            if box and any(matches(pattern, name) for pattern in targets["spine"]) and not (below <= box[1] and box[3] <= above):
                astray.append(f"{name} outside the spine band {below:.1f} to {above:.1f} um")
        order = {}
        for prefix in ("pass_in", "pass_out"):
            placed = sorted((box[1], bus_index(name)) for name, box in sides.items() if box and name.startswith(prefix + "["))
            order[prefix] = [index for _, index in placed]
        if order["pass_in"] != order["pass_out"]:
            astray.append("pass_in and pass_out are not in the same order")
    result("pin_sides", not astray, f"{len(astray)} pins astray" + (f": {', '.join(astray[:4])}" if astray else ""))

    # pass-through pin order
    if targets["pass_pins"]:
        problems, bits = check_pass_pins(layout, pass_pin_path)
        shown = pass_pin_path.relative_to(ROOT) if ROOT in pass_pin_path.parents else pass_pin_path
        if bits is None:
            result("pass_pins", False, problems[0])
        else:
            result("pass_pins", not problems,
                   f"{bits} bits against {shown}, {len(problems)} mismatched" + (f": {'; '.join(problems[:4])}" if problems else ""))

    # macro orientation
    turned = []
    for inst, box in zip(layout.macros, macro_boxes):
        orientation = inst.getOrient()
        side = pin_side(layout, inst)
        if orientation not in ALLOWED_ORIENTATIONS:
            turned.append(f"{inst.getName()} is {orientation}")
        elif side is None:
            turned.append(f"{inst.getName()} has no signal pins")
        elif channel_of[inst.getName(), side] not in logic:
            width = gaps(layout, box, macro_boxes)[side][0]
            turned.append(f"{inst.getName()} ({orientation}) faces its pins {side} into a {width:.1f} um gap without logic")
    result("orientation", not turned, f"{len(turned)} macros turned away from logic" + (f": {', '.join(turned[:4])}" if turned else ""))

    # scan chains
    tracer = Chains(layout, block_chains)
    starts = sorted((bterm for bterm in layout.block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda bterm: bus_index(bterm.getName()))
    traced = [(bterm.getName(), *tracer.trace(bterm)) for bterm in starts]
    stitched = [row for row in traced if row[3] is not None]
    scan_flops = sum(1 for inst in layout.cells if tracer.is_scan_flop(inst))
    if not scan_flops and not stitched:
        result("scan_chains", False, f"not stitched: {len(starts)} scan_in ports and no scan flops")
    else:
        lengths = [row[1] for row in stitched]
        problems = [f"{row[0]}: {row[4]}" for row in traced if row[4]]
        domains = {}
        for row in stitched:
            domains.setdefault(row[5], []).append(row[1])
        balanced = bool(lengths)
        for clock, members in sorted(domains.items(), key=lambda item: str(item[0])):
            spread = max(members) - min(members)
            if spread > max(1, CHAIN_SPREAD * max(members)):
                balanced = False
                problems.append(f"chains of {clock} run from {min(members)} to {max(members)}")
        segment_flops = sum(row[6] for row in stitched)
        loose = scan_flops - (sum(lengths) - segment_flops)
        passed = len(stitched) == targets["chains"] and not problems and balanced and loose == 0
        result("scan_chains", passed,
               f"{len(stitched)} of {targets['chains']} chains, {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
               f"{loose} scan flops off every chain" + (f"; {'; '.join(problems[:3])}" if problems else ""))

    # routing layers
    low, high = targets["layers"]
    named = (settings.get("min_routing_layer"), settings.get("max_routing_layer"))
    top, bottom = layout.tech.findLayer(high), layout.tech.findLayer(str(named[0]))
    if top is None:
        raise CannotRun(f"the technology has no layer {high}")
    layer_problems = []
    if named[1] != high or bottom is None or bottom.getRoutingLevel() < layout.tech.findLayer(low).getRoutingLevel():
        layer_problems.append(f"flow routes {named[0]} to {named[1]}")
    if layout.block.getMaxRoutingLayer() > top.getRoutingLevel():
        layer_problems.append(f"database allows routing level {layout.block.getMaxRoutingLayer()}")
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                level_of = shape.getTechLayer().getRoutingLevel()
                if level_of > top.getRoutingLevel():
                    layer_problems.append(f"{bterm.getName()} on {shape.getTechLayer().getName()}")
    result("layers", not layer_problems, f"signals {low} to {high}" + (f"; {', '.join(layer_problems[:4])}" if layer_problems else ""))

    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--odb", help="placed database (default: build/LEVEL/4_gpl.odb)")
    parser.add_argument("--block-chains", help="chain file of the hardened block (default: the partition's)")
    parser.add_argument("--pass-pins", help="pass-through pin order (default: doc/pass_through_pins.csv)")
    args = parser.parse_args()
    odb_path = Path(args.odb or ROOT / "build" / args.level / "4_gpl.odb").resolve()
    block_chain_path = None
    if LEVELS[args.level]["blocks"]:
        block_chain_path = Path(args.block_chains or ROOT / "build" / "pse_partition" / "scan_chains.txt").resolve()
    pass_pin_path = None
    if LEVELS[args.level]["pass_pins"]:
        pass_pin_path = Path(args.pass_pins or ROOT / "doc" / "pass_through_pins.csv").resolve()

    try:
        import odb
    except ImportError:
        # Run again inside OpenROAD, whose Python has the database module.
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, args.level, "--odb", str(odb_path)]
        if block_chain_path:
            command += ["--block-chains", str(block_chain_path)]
        if pass_pin_path:
            command += ["--pass-pins", str(pass_pin_path)]
        sys.exit(subprocess.run(command, cwd=ROOT).returncode)

    try:
        results = check(args.level, odb_path, odb, block_chain_path, pass_pin_path)
    except CannotRun as error:
        print(f"FAIL  floorplan/{args.level}: cannot run: {error}")
        sys.exit(1)

    listed = open_items()
    failed = opened = 0
    for key, passed, text in results:
        if passed:
            verdict = "PASS"
        elif key in listed:
            verdict = "OPEN"
            opened += 1
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {key}: {text}")
    failing = {key for key, passed, _ in results if not passed}
    stale = [key for key in listed if key.startswith(f"floorplan/{args.level}/") and key not in failing]
    for key in stale:
        print(f"FAIL  {key}: passes, so its row in signoff/pending must go")
    if opened:
        print(f"{opened} open, listed in signoff/pending")
    print(f"{len(results) - failed - opened} passed, {failed + len(stale)} failed")
    sys.exit(1 if failed or stale else 0)


if __name__ == "__main__":
    main()
