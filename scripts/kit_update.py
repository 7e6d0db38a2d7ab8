#!/usr/bin/env python3
"""Writes the ASAP7 kit after its late update: banned SLVT cells and 8% more capacitance on M2 to M5."""

import argparse
import gzip
import json
import os
import re
import shutil
import sys
from pathlib import Path

SCALE = 1.08
LAYERS = ("M2", "M3", "M4", "M5")
VTS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
BANNED_VT = "SLVT"
CORNERS = {"slow": "WC", "fast": "BC", "typical": "TC"}
MODEL = "NLDM"

RULES_TEXT = """\
banned cells, from every SLVT Liberty file of the platform's NLDM model:
  - every flip-flop: a cell with an ff or ff_bank group. Latches (latch groups,
    DHL and DLL) and integrated clock gates (ICG, a latch and a gate) are not
    flip-flops, so the ban leaves them alone; the platform's don't-use list
    already bars ICG* in every threshold.
  - every buffer or inverter of drive x1: one input, one output whose function
    is that input or its inverse, and a drive token of exactly 1. In ASAP7
    names the token follows the last 'x', and 'p' stands for the decimal
    point: x1 is 1, x1p5 is 1.5, xp67 is 0.67, xp33 is 0.33, x12f is 12 with
    the letter naming a variant. HB1xp67 is hold buffer 1 at drive 0.67.
    Only INVx1 meets the rule (ASAP7 has no BUFx1); the weaker xp33 and xp67
    cells are not x1, and the platform's don't-use list bars them anyway.

capacitance of M2, M3, M4 and M5, times 1.08:
  - technology LEF: CAPACITANCE CPERSQDIST and EDGECAPACITANCE of those layers.
    A LEF with no capacitance on any layer is copied as it is; one that gives
    some layers capacitance must give it to all four.
  - setRC.tcl: -capacitance of their set_layer_rc lines. Resistance, other
    layers, vias and the set_wire_rc lines stay as they are.
  - extraction rules: the coupling and ground columns (second and third) of
    every OVER, UNDER, OVERUNDER and DIAGUNDER table whose wire is on Metal 2
    to 5; in DIAGUNDER tables the third column is the diagonal coupling to the
    layer above. Spacing and resistance columns stay, as do RESOVER tables
    (width, spacing and resistance only). Tables of other layers stay too, even where
    M2 to M5 is their context (Metal 6 OVER 5 is the M6 wire's capacitance),
    so that each wire's capacitance rises with its own layer only, as in
    setRC.tcl.
"""


class Refused(Exception):
    pass


# make variables of the platform

def make_variables(path):
    values = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*(\?=|\+=|=|:=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = " ".join(value.split())
        if operator == "+=" and name in values:
            values[name] += " " + value
        elif operator != "?=" or name not in values:
            values[name] = value
    return values


def expand(text, known):
    def one(match):
        if match[1] not in known:
            raise Refused(f"config.mk: cannot expand $({match[1]}) in {text}")
        return expand(known[match[1]], known)
    return re.sub(r"\$\((\w+)\)", one, text)


def platform_files(platform):
    config = platform / "config.mk"
    if not config.is_file():
        raise Refused(f"{config} is missing")
    variables = make_variables(config)
    known = {"PLATFORM_DIR": str(platform), "LIB_MODEL": MODEL, "LIB_DIR": f"{platform}/lib/{MODEL}"}

    def setting(name):
        if name not in variables:
            raise Refused(f"{config} does not set {name}")
        return variables[name]

    files = {
        "tech_lef": Path(expand(setting("TECH_LEF"), known)),
        "set_rc": Path(expand(setting("SET_RC_TCL"), known)),
        "rcx_rules": Path(expand(setting("RCX_RULES"), known)),
        "dont_use": setting("DONT_USE_CELLS").split(),
        "lib_dir": Path(known["LIB_DIR"]),
        "cell_lefs": {},
        "libs": {},
    }
    for vt, tag in VTS.items():
        files["cell_lefs"][vt] = Path(expand(setting("SC_LEF"), known | {"PRIMARY_VT_TAG": tag}))
        for corner, prefix in CORNERS.items():
            template = expand(setting(f"{prefix}_{MODEL}_LIB_FILES_T"), known)
            files["libs"][corner, vt] = [Path(name.replace("PLACEHOLDER", tag)) for name in template.split()]

    needed = [files["tech_lef"], files["set_rc"], files["rcx_rules"], *files["cell_lefs"].values()]
    needed += [path for paths in files["libs"].values() for path in paths]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise Refused("the platform lacks " + ", ".join(missing))
    return files


def scaled_like(token):
    """The number times SCALE, written in the style of the original."""
    value = float(token) * SCALE
    match = re.fullmatch(r"[-+]?\d*\.?(\d*)([eE])([-+]?)(\d+)", token)
    if match:
        decimals, letter, sign, digits = match.groups()
        mantissa, exponent = f"{value:.{max(len(decimals), 5)}e}".split("e")
        exponent = int(exponent)
        shown = f"{abs(exponent):0{len(digits)}d}"
        return f"{mantissa}{letter}{'-' if exponent < 0 else sign}{shown}"
    if "." not in token:
        return f"{value:g}"
    return f"{value:.{len(token.split('.')[1]) + 2}f}".rstrip("0")


# technology LEF

def routing_layers(text):
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = re.sub(r"#.*", "", match[2])
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            layers.append((match[1], match.start(2), match.end(2)))
    return layers


def update_tech_lef(text):
    layers = routing_layers(text)
    names = [name for name, _, _ in layers]
    missing = [name for name in LAYERS if name not in names]
    if missing:
        raise Refused(f"the technology LEF has no routing layer {', '.join(missing)}")

    statement = re.compile(r"^(\s*(?:CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+)([-+\d.eE]+)(\s*;)", re.M)
    carrying = [name for name, start, end in layers if statement.search(re.sub(r"#[^\n]*", "", text[start:end]))]
    edits = 0
    if carrying:
        bare = [name for name in LAYERS if name not in carrying]
        if bare:
            raise Refused(f"the technology LEF gives capacitance to {', '.join(carrying)} but none to {', '.join(bare)}")
        pieces, last = [], 0
        for name, start, end in layers:
            if name not in LAYERS:
                continue
            lines = text[start:end].split("\n")
            for index, line in enumerate(lines):
                code, hash_, comment = line.partition("#")
                code, count = statement.subn(lambda m: m[1] + scaled_like(m[2]) + m[3], code)
                edits += count
                lines[index] = code + hash_ + comment
            pieces += [text[last:start], "\n".join(lines)]
            last = end
        text = "".join(pieces) + text[last:]
    return text, edits, names


# OpenROAD layer RC

def update_set_rc(text):
    edits, seen = 0, set()
    lines = text.split("\n")
    for index, line in enumerate(lines):
        code = line.split("#", 1)[0]
        layer = re.search(r"^\s*set_layer_rc\b.*?-layer\s+(\S+)", code)
        if not layer or layer[1] not in LAYERS:
            continue
        capacitance = re.search(r"(-capacitance\s+)(\S+)", code)
        if not capacitance:
            raise Refused(f"setRC.tcl: the set_layer_rc line of {layer[1]} gives no capacitance")
        if layer[1] in seen:
            raise Refused(f"setRC.tcl sets {layer[1]} twice")
        seen.add(layer[1])
        lines[index] = line[:capacitance.start(2)] + scaled_like(capacitance[2]) + line[capacitance.end(2):]
        edits += 1
    missing = [name for name in LAYERS if name not in seen]
    if missing:
        raise Refused(f"setRC.tcl has no set_layer_rc line for {', '.join(missing)}")
    return "\n".join(lines), edits


# extraction rules

def update_rules(text, layer_names):
    if not text.startswith("Extraction Rules for OpenRCX"):
        raise Refused("the rules file does not start as OpenRCX rules do")
    metals = {layer_names.index(name) + 1: name for name in LAYERS}
    lines = text.split("\n")
    section, in_table = None, False
    rows = {name: 0 for name in LAYERS}
    values = {name: 0 for name in LAYERS}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "Metal" and len(words) >= 3:
            metal = int(words[1])
            section = (metal, words[2]) if words[2] != "OVER" or len(words) < 5 else (metal, "OVERUNDER")
            continue
        if words[0] == "DIST":
            in_table = True
            continue
        if words[:2] == ["END", "DIST"]:
            in_table = False
            continue
        if not in_table or section is None or section[0] not in metals or section[1] == "RESOVER":
            continue
        if section[1] not in ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER") or len(words) != 4:
            raise Refused(f"rules line {index + 1}: cannot read {line.strip()!r} in Metal {section[0]} {section[1]}")
        name = metals[section[0]]
        for column in (1, 2):
            if float(words[column]) != 0.0:
                words[column] = f"{float(words[column]) * SCALE:g}"
                values[name] += 1
        rows[name] += 1
        lines[index] = " ".join(words)
    empty = [name for name in LAYERS if values[name] == 0]
    if empty:
        raise Refused("the rules file has no capacitance entry for " + ", ".join(
            f"{name} (Metal {layer_names.index(name) + 1})" for name in empty))
    return "\n".join(lines), sum(values.values()), rows, values


# Liberty

TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|(\w+)\s*\(((?:[^(){}\"]|\"[^\"]*\")*)\)\s*\{"
    r"|(\w+)\s*:\s*(\"[^\"]*\"|[^;\"\n]*);"
    r"|\"(?:[^\"\\]|\\.)*\""
    r"|([{}])", re.S)
SEQUENTIAL = {"ff", "ff_bank", "latch", "latch_bank", "statetable"}


def read_liberty(path):
    raw = path.read_bytes()
    return (gzip.decompress(raw) if raw[:2] == b"\x1f\x8b" else raw).decode("utf-8", errors="surrogateescape")


def liberty_cells(text, path):
    """[{name, start, end, groups, pins, gating}] of the library's cells; start and end span whole lines."""
    cells, stack, cell, pin = [], [], None, None
    for token in TOKEN.finditer(text):
        group, name, attribute, value, brace = token.groups()
        if group:
            stack.append(group)
            if len(stack) == 2 and group == "cell":
                start = text.rfind("\n", 0, token.start()) + 1
                cell = {"name": name.strip().strip('"'), "start": start, "groups": set(), "pins": {}, "gating": False}
            elif cell and len(stack) == 3 and group == "pin":
                pin = cell["pins"].setdefault(name.strip().strip('"'), {})
            elif cell and group in SEQUENTIAL:
                cell["groups"].add(group)
        elif brace == "{":
            stack.append("")
        elif brace == "}":
            if not stack:
                raise Refused(f"{path}: unbalanced braces at character {token.start()}")
            stack.pop()
            if cell and len(stack) == 1:
                end = text.find("\n", token.end())
                cell["end"] = len(text) if end < 0 else end + 1
                cells.append(cell)
                cell = None
            elif len(stack) == 2:
                pin = None
        elif attribute and cell:
            if attribute == "clock_gating_integrated_cell" and len(stack) == 2:
                cell["gating"] = True
            elif pin is not None and len(stack) == 3 and attribute in ("direction", "function"):
                pin[attribute] = value.strip().strip('"')
    if stack:
        raise Refused(f"{path}: {len(stack)} groups left open at the end")
    return cells


def drive(name):
    """Drive strength from an ASAP7 cell name: x1 is 1, x1p5 is 1.5, xp67 is 0.67."""
    base = name.split("_ASAP7")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base)
    if not match or not (match[1] or match[2]):
        return None
    return int(match[1] or 0) + (float("0." + match[2]) if match[2] else 0.0)


def banned_reason(cell):
    if cell["groups"] & {"ff", "ff_bank"}:
        return "flip-flop"
    if cell["groups"] or cell["gating"]:
        return None
    inputs = [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]
    outputs = [pin for pin in cell["pins"].values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or len(cell["pins"]) != 2:
        return None
    function = re.sub(r"\s", "", outputs[0].get("function", ""))
    while function.startswith("(") and function.endswith(")"):
        function = function[1:-1]
    kind = {inputs[0]: "buffer", f"!{inputs[0]}": "inverter", f"{inputs[0]}'": "inverter"}.get(function)
    if kind and drive(cell["name"]) == 1.0:
        return f"x1 {kind}"
    return None


def find_banned(files):
    tag = VTS[BANNED_VT]
    sources = sorted({path for (corner, vt), paths in files["libs"].items() if vt == BANNED_VT for path in paths}
                     | set(files["lib_dir"].glob(f"*_{BANNED_VT}_*_{MODEL.lower()}_*.lib*")))
    if not sources:
        raise Refused(f"the platform has no {BANNED_VT} Liberty")
    banned, parsed = {}, {}
    for path in sources:
        text = read_liberty(path)
        cells = liberty_cells(text, path)
        if not cells:
            raise Refused(f"{path} holds no cell")
        parsed[path] = (text, cells)
        for cell in cells:
            reason = banned_reason(cell)
            if reason:
                if not cell["name"].endswith(f"_{tag}"):
                    raise Refused(f"{path}: {cell['name']} is in an {BANNED_VT} library but not named _{tag}")
                banned[cell["name"]] = reason
    if not any(reason == "flip-flop" for reason in banned.values()):
        raise Refused(f"no {BANNED_VT} Liberty file holds a flip-flop")
    return banned, parsed


def prune_liberty(text, cells, banned):
    pieces, last, removed = [], 0, []
    for cell in cells:
        if cell["name"] in banned:
            pieces.append(text[last:cell["start"]])
            last = cell["end"]
            removed.append(cell["name"])
    return "".join(pieces) + text[last:], removed


# writing

def write_text(path, text, compress):
    data = text.encode("utf-8", errors="surrogateescape")
    path.parent.mkdir(parents=True, exist_ok=True)
    if compress:
        with open(path, "wb") as handle, gzip.GzipFile(filename="", mode="wb", fileobj=handle, mtime=0) as packed:
            packed.write(data)
    else:
        path.write_bytes(data)


def tcl_list(items):
    return "[list " + " \\\n    ".join(items) + "]" if items else "{}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES_TEXT,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7",
                        help="the installed platform (default $FLOW_HOME/platforms/asap7)")
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"),
                        help="folder of the updated kit (default build/kit_update)")
    args = parser.parse_args()
    platform, out = args.platform, args.out

    try:
        files = platform_files(platform)
        tech_text, tech_edits, layer_names = update_tech_lef(files["tech_lef"].read_text())
        set_rc_text, set_rc_edits = update_set_rc(files["set_rc"].read_text())
        rules_text, rules_edits, rules_rows, rules_values = update_rules(files["rcx_rules"].read_text(), layer_names)
        banned, parsed = find_banned(files)
    except (Refused, OSError, ValueError) as error:
        print(f"kit_update: refused: {error}", file=sys.stderr)
        return 1

    manifest = {"platform": str(platform), "scale": SCALE, "layers": list(LAYERS),
                "read": [str(platform / "config.mk")] + [str(path) for path in sorted(parsed)], "files": []}

    def record(source, target, edits, what):
        manifest["files"].append({"input": str(source), "output": str(target), "edits": edits, "what": what})

    # technology, RC and rules
    tech_lef = out / "lef" / files["tech_lef"].name
    write_text(tech_lef, tech_text, False)
    record(files["tech_lef"], tech_lef, tech_edits,
           "capacitance statements of M2 to M5" if tech_edits else "copied: no layer of this LEF carries capacitance")
    set_rc = out / files["set_rc"].name
    write_text(set_rc, set_rc_text, False)
    record(files["set_rc"], set_rc, set_rc_edits, "-capacitance of set_layer_rc for M2 to M5")
    rules = out / files["rcx_rules"].name
    write_text(rules, rules_text, False)
    record(files["rcx_rules"], rules, rules_edits,
           "nonzero coupling and ground values of the M2 to M5 cap tables: "
           + ", ".join(f"{name} {rules_values[name]} in {rules_rows[name]} rows" for name in LAYERS))

    # cell views
    sc_lefs = []
    for vt, source in files["cell_lefs"].items():
        target = out / "lef" / source.name
        shutil.copyfile(source, target)
        record(source, target, 0, f"{vt} cell LEF, copied")
        sc_lefs.append(target)

    libs = {corner: [] for corner in CORNERS}
    for (corner, vt), paths in files["libs"].items():
        for source in paths:
            target = out / "lib" / source.name
            target.parent.mkdir(parents=True, exist_ok=True)
            if source in parsed:
                text, removed = prune_liberty(*parsed[source], banned)
                if removed:
                    left = {cell["name"] for cell in liberty_cells(text, target)}
                    if left & banned.keys():
                        print(f"kit_update: {target} still holds {sorted(left & banned.keys())}", file=sys.stderr)
                        return 1
                    write_text(target, text, source.suffix == ".gz")
                    record(source, target, len(removed), "banned cells removed: " + " ".join(removed))
                    libs[corner].append(target)
                    continue
            shutil.copyfile(source, target)
            record(source, target, 0, f"{corner} {vt} Liberty, copied")
            libs[corner].append(target)

    # lists
    names = sorted(banned)
    dont_use = files["dont_use"] + [name for name in names if name not in files["dont_use"]]
    (out / "banned.txt").write_text("".join(f"{name}\n" for name in names))
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))
    manifest["banned"] = {name: banned[name] for name in names}
    manifest["dont_use"] = dont_use

    def relative(path):
        return "$kit_dir/" + path.relative_to(out).as_posix()

    kit_tcl = [
        f"# Written by scripts/kit_update.py from {platform}; run it again rather than editing",
        "set kit_dir [file dirname [info script]]",
        "",
        f"set kit_tech_lef {relative(tech_lef)}",
        f"set kit_sc_lefs {tcl_list([relative(path) for path in sc_lefs])}",
    ]
    kit_tcl += [f"set kit_libs_{corner} {tcl_list([relative(path) for path in libs[corner]])}" for corner in CORNERS]
    kit_tcl += [
        f"set kit_rcx_rules {relative(rules)}",
        f"set kit_set_rc {relative(set_rc)}",
        "",
        "# The platform's list bars SDF* and ICG*, the LVT scan flops and clock gates included. A flow",
        "# that keeps those adds kit_banned to its own list instead.",
        f"set kit_dont_use {{{' '.join(dont_use)}}}",
        f"set kit_banned {{{' '.join(names)}}}",
        "",
    ]
    (out / "kit.tcl").write_text("\n".join(kit_tcl))
    manifest["tcl"] = ["kit_tech_lef", "kit_sc_lefs", *(f"kit_libs_{corner}" for corner in CORNERS),
                       "kit_rcx_rules", "kit_set_rc", "kit_dont_use", "kit_banned"]
    (out / "kit.json").write_text(json.dumps(manifest, indent=1) + "\n")

    # summary
    flops = sum(reason == "flip-flop" for reason in banned.values())
    print(f"kit_update: {platform} -> {out}")
    print(f"capacitance of {', '.join(LAYERS)} times {SCALE}: technology LEF {tech_edits} statements"
          + ("" if tech_edits else " (it carries none)")
          + f", setRC.tcl {set_rc_edits} lines, rules {rules_edits} values")
    print(f"banned: {flops} {BANNED_VT} flip-flops (ff or ff_bank groups), {len(banned) - flops} {BANNED_VT} buffers or"
          " inverters of drive exactly x1 (not xp33, xp67 or x1p5); latches and clock gates are not flip-flops and stay")
    for entry in manifest["files"]:
        if entry["edits"]:
            print(f"  {entry['edits']:6d} edits  {entry['output']}")
    print(f"banned cells ({len(names)}):")
    for name in names:
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
