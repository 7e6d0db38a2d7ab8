#!/usr/bin/env python3
"""Counts the kit update's banned cells in gate-level netlists, and fails on any."""

import argparse
import fnmatch
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "genvar", "integer", "real", "specparam"}
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][\w$]*|\"(?:[^\"\\]|\\.)*\"|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|.",
                   re.S)


class CannotRun(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match[0]
        if not (token[0].isspace() or token.startswith(("//", "/*", "(*"))):
            yield token


def statements(text, path):
    """(module, [tokens]) for each statement inside a module."""
    module, statement, depth = None, [], 0
    stream = tokens(text)
    for token in stream:
        if module is None:
            if token == "module":
                module = next(stream, None)
                if module is None:
                    raise CannotRun(f"{path} ends inside a module header")
                statement, depth = [module], 0
            continue
        if token == "endmodule" and not statement:
            yield module, ["endmodule"]
            module = None
            continue
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            yield module, statement
            statement = []
        else:
            statement.append(token)
    if module is not None or statement:
        raise CannotRun(f"{path} ends inside module {module}")


def read_netlist(path):
    """{module: Counter of masters}, one entry for each module defined in the file."""
    modules, header = {}, set()
    for module, statement in statements(path.read_text(errors="replace"), path):
        if module not in header:
            header.add(module)
            modules[module] = Counter()
            continue
        if statement == ["endmodule"] or statement[0] in DECLARATIONS:
            continue
        master, rest = statement[0], statement[1:]
        if rest[:1] == ["#"]:
            depth, index = 0, 1
            for index, token in enumerate(rest[1:], 1):
                depth += (token == "(") - (token == ")")
                if depth == 0:
                    break
            rest = rest[index + 1:]
        if len(rest) < 3 or rest[1] != "(" or rest[-1] != ")" or not re.match(r"[\\A-Za-z_]", rest[0]):
            shown = " ".join(statement)[:120]
            raise CannotRun(f"{path}: module {module}: cannot read the statement '{shown}'")
        modules[module][master] += 1
    if not modules:
        raise CannotRun(f"{path} defines no module")
    return modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", type=Path, help="Verilog from write_verilog; give every level's")
    parser.add_argument("--banned", type=Path, required=True, help="banned.txt of the updated kit")
    parser.add_argument("--macro", action="append", default=["fakeram*"],
                        help="masters that have no netlist of their own (default fakeram*)")
    args = parser.parse_args()

    try:
        if not args.banned.is_file():
            raise CannotRun(f"{args.banned} is missing")
        banned = {line.strip() for line in args.banned.read_text().splitlines() if line.strip()}
        if not banned:
            raise CannotRun(f"{args.banned} lists no cell")
        netlists = {}
        for path in args.netlists:
            if path.suffix != ".v":
                raise CannotRun(f"{path}: only Verilog netlists are read")
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
            netlists[path] = read_netlist(path)
    except (CannotRun, OSError) as error:
        print(f"FAIL  banned_cells: cannot run: {error}")
        return 1

    defined = {module: path for path, modules in netlists.items() for module in modules}
    unknown = sorted({master for modules in netlists.values() for masters in modules.values() for master in masters
                      if master not in defined and not STANDARD_CELL.search(master)
                      and not any(fnmatch.fnmatchcase(master, pattern) for pattern in args.macro)})
    if unknown:
        print(f"FAIL  banned_cells: cannot run: no netlist given for {', '.join(unknown)}")
        return 1

    # own cells of each module, then the blocks it holds
    own = {}
    for modules in netlists.values():
        for module, masters in modules.items():
            own[module] = Counter({master: count for master, count in masters.items() if master in banned})

    def flat(module, seen=()):
        if module in seen:
            raise CannotRun(f"module {module} holds itself")
        total = sum(own[module].values())
        for master, count in netlists[defined[module]][module].items():
            if master in defined:
                total += count * flat(master, seen + (module,))
        return total

    width = max(len(str(path)) for path in netlists) + 2
    print(f"{'netlist':{width}}{'module':16}{'cells':>9}{'banned':>9}")
    found = 0
    for path, modules in netlists.items():
        for module, masters in modules.items():
            cells = sum(count for master, count in masters.items() if master not in defined)
            hits = own[module]
            found += sum(hits.values())
            print(f"{str(path):{width}}{module:16}{cells:9d}{sum(hits.values()):9d}")
            for master, count in sorted(hits.items()):
                print(f"{'':{width}}  {master:36}{count:5d}")
            for master, count in sorted(masters.items()):
                if master in defined:
                    print(f"{'':{width}}  {count} x {master} (in {defined[master]})")

    held = {master for modules in netlists.values() for masters in modules.values() for master in masters}
    tops = [module for module in own if module not in held]
    try:
        totals = ", ".join(f"{flat(module)} under {module}" for module in tops)
    except CannotRun as error:
        print(f"FAIL  banned_cells: cannot run: {error}")
        return 1
    verdict = "FAIL" if found else "PASS"
    print(f"{verdict:5} banned_cells: {found} banned cells in {len(netlists)} netlists ({totals} counting every copy)"
          f" against {len(banned)} banned masters")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
