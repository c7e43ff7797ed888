#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
    "assign", "parameter", "localparam", "defparam", "genvar", "integer", "specify", "endspecify", "initial", "always",
    "function", "endfunction", "task", "endtask", "generate", "endgenerate", "timescale", "default_nettype",
}
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\(\*.*?\*\)|\S", re.S)


def read_text(path):
    data = path.read_bytes()
    return (gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data).decode(errors="replace")


def verilog_masters(path):
    """{instance: master} over every module of a structural netlist, and the names of the modules it defines."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", " ", read_text(path), flags=re.S | re.M)
    found, modules, module, statement = {}, set(), None, []
    for token in VERILOG_TOKEN.findall(text):
        if token.startswith("(*"):
            continue
        if token == "endmodule":
            if module is None or statement:
                raise ValueError(f"a module ends out of place near {' '.join(statement[:4])}")
            module = None
        elif token != ";":
            statement.append(token)
        elif not statement:
            continue
        elif statement[0] == "module":
            module = statement[1].lstrip("\\")
            modules.add(module)
            statement = []
        else:
            if module and statement[0] not in KEYWORDS and re.match(r"[\\A-Za-z_]", statement[0]):
                name = instance_name(statement)
                if name:
                    found[f"{module}/{name}"] = statement[0].lstrip("\\")
            statement = []
    if module is not None or statement:
        raise ValueError("the netlist ends inside a module")
    return found, modules


def instance_name(statement):
    """The instance that a statement names after its master and any parameters, or None for other statements."""
    at = 1
    if len(statement) < 3:
        return None
    if statement[at] == "#":
        depth = 0
        for at in range(2, len(statement)):
            depth += {"(": 1, ")": -1}.get(statement[at], 0)
            if depth == 0:
                break
        at += 1
    if at + 1 < len(statement) and re.match(r"[\\A-Za-z_]", statement[at]) and statement[at + 1] in ("(", "["):
        return statement[at].lstrip("\\")
    return None


def def_masters(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("no COMPONENTS section")
    found = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.M))
    if len(found) != int(section[1]):
        raise ValueError(f"COMPONENTS announces {section[1]} instances and holds {len(found)}")
    return found


def odb_masters(path):
    with tempfile.TemporaryDirectory() as folder:
        script, listing = Path(folder) / "list.tcl", Path(folder) / "masters.txt"
        script.write_text(
            f"read_db {{{path.resolve()}}}\n"
            f"set out [open {{{listing}}} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] { puts $out \"[$inst getName] [[$inst getMaster] getName]\" }\n"
            "close $out\n")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                                capture_output=True, text=True)
        if result.returncode != 0 or not listing.exists():
            raise ValueError(f"openroad could not read the database: {result.stderr.strip() or result.stdout.strip()[-400:]}")
        return dict(line.rsplit(" ", 1) for line in listing.read_text().splitlines() if line)


def masters_of(path):
    suffixes = [part for part in path.suffixes if part != ".gz"]
    kind = suffixes[-1] if suffixes else ""
    if kind in (".v", ".sv"):
        return verilog_masters(path)
    if kind == ".def":
        return def_masters(read_text(path)), set()
    if kind == ".odb":
        return odb_masters(path), set()
    raise ValueError(f"unknown kind of checkpoint {path.name} (Verilog, DEF or ODB)")


def give_up(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description="Fail where a checkpoint holds an instance of a cell outside the approved list.")
    parser.add_argument("--approved", required=True, type=Path, help="the approved cells, one a line")
    parser.add_argument("--macro", action="append", default=[], help="a macro that may stand beside the cells")
    parser.add_argument("checkpoints", nargs="+", type=Path)
    args = parser.parse_args()

    try:
        approved = set(args.approved.read_text().split())
    except OSError as error:
        give_up(f"can't read the approved list: {error}")
    if not approved:
        give_up(f"{args.approved} lists no cell")

    failed = False
    for path in args.checkpoints:
        try:
            instances, modules = masters_of(path)
        except (OSError, ValueError, EOFError) as error:
            give_up(f"{path}: {error}")
        if not instances:
            give_up(f"{path}: no instance found, so nothing was judged")
        allowed = approved | set(args.macro) | modules
        outside = collections.Counter(master for master in instances.values() if master not in allowed)
        if outside:
            failed = True
            print(f"FAIL {path}: {sum(outside.values())} of {len(instances)} instances are of cells outside the approved list")
            for master, count in sorted(outside.items()):
                example = next(name for name, one in instances.items() if one == master)
                print(f"  {master}  {count}  (such as {example})")
        else:
            print(f"PASS {path}: {len(instances)} instances, all of approved cells or macros")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
