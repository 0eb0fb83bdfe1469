#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
from dataclasses import dataclass, field


class ReadError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<space>(?:\s|\\\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<group>\w+)\s*\((?P<arguments>[^)]*)\)\s*\{
  | (?P<complex>\w+)\s*\((?:"[^"]*"|[^)"])*\)[ \t]*;?
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)[ \t]*(?:;|(?=\n))
  | (?P<close>\})
  | (?P<bad>.)
""", re.S | re.X)


@dataclass
class LibertyCell:
    name: str
    area: float = None
    macro: bool = False
    flop: bool = False
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)  # (pin, function, three_state)

    # Delay cells have a buffer's function, so they are counted with the buffers.
    def is_buffer(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        _, function, three_state = self.outputs[0]
        return not three_state and re.sub(r"[\s()]", "", function or "") == self.inputs[0]

    def is_tie(self):
        return not self.inputs and bool(self.outputs) and \
            all(re.sub(r"[\s()]", "", function or "") in ("0", "1") for _, function, _ in self.outputs)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def unquote(value):
    return value.strip().strip('"').strip()


def read_liberty(path, cells, macro):
    if not os.path.isfile(path):
        raise ReadError(f"no Liberty file {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()

    stack = []
    cell = pin = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("space") or match.group("comment"):
            continue
        if match.group("bad"):
            raise ReadError(f"{path}:{line_of(text, match.start())}: cannot read {text[match.start():match.start() + 40]!r}")

        if match.group("group"):
            kind = match.group("group")
            arguments = [unquote(name) for name in match.group("arguments").split(",")]
            depth = len(stack)
            stack.append(kind)
            if kind == "cell" and depth == 1:
                cell = LibertyCell(arguments[0], macro=macro)
            elif cell and depth == 2 and kind == "pin":
                pin = {"names": arguments, "direction": None, "function": None, "three_state": False}
            elif cell and depth == 2 and kind in ("ff", "ff_bank"):
                cell.flop = True
            continue

        if match.group("close"):
            if not stack:
                raise ReadError(f"{path}:{line_of(text, match.start())}: unbalanced closing brace")
            kind = stack.pop()
            depth = len(stack)
            if kind == "pin" and depth == 2 and pin:
                for name in pin["names"]:
                    if pin["direction"] == "input":
                        cell.inputs.append(name)
                    elif pin["direction"] == "output":
                        cell.outputs.append((name, pin["function"], pin["three_state"]))
                pin = None
            elif kind == "cell" and depth == 1 and cell:
                if cell.area is None:
                    raise ReadError(f"{path}: cell {cell.name} has no area")
                cells[cell.name] = cell
                found += 1
                cell = None
            continue

        if match.group("simple"):
            attribute = match.group("simple")
            value = unquote(match.group("value"))
            depth = len(stack)
            if cell and depth == 2 and attribute == "area":
                try:
                    cell.area = float(value)
                except ValueError:
                    raise ReadError(f"{path}:{line_of(text, match.start())}: area {value!r} of {cell.name}")
            elif pin and depth == 3:
                if attribute == "direction":
                    pin["direction"] = value
                elif attribute == "function":
                    pin["function"] = value
                elif attribute == "three_state":
                    pin["three_state"] = True

    if stack:
        raise ReadError(f"{path}: ends inside a {stack[-1]} group")
    if not found:
        raise ReadError(f"{path}: no cell")


# NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:#=])
  | (?P<bad>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam"}
SKIPPED = {"space", "comment", "attribute"}


@dataclass
class Module:
    name: str
    instances: list = field(default_factory=list)  # (type, instance)


def bare(name):
    return name[1:] if name.startswith("\\") else name


def balanced(tokens):
    depth = 0
    for token in tokens:
        if token in ("(", "{", "["):
            depth += 1
        elif token in (")", "}", "]"):
            depth -= 1
            if depth < 0:
                return False
    return depth == 0


def read_instance(tokens):
    position = 1
    if len(tokens) > 2 and tokens[1] == "#":
        depth = 0
        for position in range(2, len(tokens)):
            depth += tokens[position] == "("
            depth -= tokens[position] == ")"
            if depth == 0:
                break
        position += 1
    if len(tokens) < position + 3 or tokens[position + 1] != "(" or tokens[-1] != ")":
        return None
    name = tokens[position]
    if not re.match(r"\\|[A-Za-z_]", tokens[0]) or not re.match(r"\\|[A-Za-z_]", name):
        return None
    if not balanced(tokens[position + 1:]):
        return None
    return bare(tokens[0]), bare(name)


def read_netlist(path):
    if not os.path.isfile(path):
        raise ReadError(f"no netlist {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()

    modules = {}
    module = None
    statement = []
    start = 0
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in SKIPPED:
            continue
        token = match.group()
        if kind == "bad":
            raise ReadError(f"{path}:{line_of(text, match.start())}: unexpected {token!r}")
        if not statement:
            start = match.start()

        if token == "endmodule" and not statement:
            if module is None:
                raise ReadError(f"{path}:{line_of(text, start)}: endmodule outside a module")
            modules[module.name] = module
            module = None
            continue
        if token != ";":
            statement.append(token)
            continue

        if statement[0] == "module":
            if module is not None:
                raise ReadError(f"{path}:{line_of(text, start)}: module inside module {module.name}")
            if len(statement) < 2:
                raise ReadError(f"{path}:{line_of(text, start)}: module without a name")
            module = Module(bare(statement[1]))
            if module.name in modules:
                raise ReadError(f"{path}:{line_of(text, start)}: module {module.name} defined twice")
        elif module is None:
            raise ReadError(f"{path}:{line_of(text, start)}: statement outside a module: {' '.join(statement[:6])}")
        elif statement[0] not in DECLARATIONS:
            instance = read_instance(statement)
            if instance is None:
                raise ReadError(f"{path}:{line_of(text, start)}: cannot read {' '.join(statement[:6])}")
            module.instances.append(instance)
        statement = []

    if statement:
        raise ReadError(f"{path}:{line_of(text, start)}: ends in an unfinished statement: {' '.join(statement[:6])}")
    if module is not None:
        raise ReadError(f"{path}: ends inside module {module.name}")
    return modules


# COUNTS
@dataclass
class Count:
    cells: int = 0
    flops: int = 0
    buffers: int = 0
    ties: int = 0
    macros: int = 0
    logic_area: float = 0.0
    cell_area: float = 0.0
    macro_area: float = 0.0

    def add(self, other, times=1):
        for name in self.__dataclass_fields__:
            setattr(self, name, getattr(self, name) + times * getattr(other, name))


def count_cell(cell):
    count = Count()
    if cell.macro:
        count.macros, count.macro_area = 1, cell.area
    elif cell.is_buffer():
        count.buffers, count.cell_area = 1, cell.area
    elif cell.is_tie():
        count.ties, count.cell_area = 1, cell.area
    else:
        count.cells, count.flops = 1, int(cell.flop)
        count.logic_area = count.cell_area = cell.area
    return count


class Design:
    def __init__(self, modules, cells, top):
        if top not in modules:
            raise ReadError(f"no module {top} in the netlist")
        self.modules = modules
        self.cells = cells
        self.top = top
        self.own = {}
        self.whole = {}
        self.macro_kinds = collections.Counter()
        for name, module in modules.items():
            own = Count()
            for kind, instance in module.instances:
                if kind in modules:
                    continue
                if kind not in cells:
                    raise ReadError(f"no Liberty area for cell {kind} (instance {instance} in {name})")
                own.add(count_cell(cells[kind]))
            self.own[name] = own
        self.total(top, ())
        self.count_macros(top)
        if not self.whole[top].cells:
            raise ReadError(f"no standard cell under {top}")

    def total(self, name, path):
        if name in path:
            raise ReadError(f"module {name} instantiates itself")
        if name not in self.whole:
            whole = Count()
            whole.add(self.own[name])
            for kind, _ in self.modules[name].instances:
                if kind in self.modules:
                    whole.add(self.total(kind, path + (name,)))
            self.whole[name] = whole
        return self.whole[name]

    def count_macros(self, name):
        for kind, _ in self.modules[name].instances:
            if kind in self.modules:
                self.count_macros(kind)
            elif self.cells[kind].macro:
                self.macro_kinds[kind] += 1

    def submodules(self, name):
        return [(kind, instance) for kind, instance in self.modules[name].instances if kind in self.modules]


def base_name(module):
    # Yosys keeps each instance's copy of a module apart as name$path.
    return module.split("$", 1)[0] if not module.startswith("$") else module


@dataclass
class Row:
    level: str
    unit: str
    instance: str
    count: Count
    instances: int = 1


def unit_rows(design, wrappers):
    rows = []
    glue = []

    def visit(module, prefix):
        for kind, instance in design.submodules(module):
            path = prefix + instance
            if base_name(kind) in wrappers:
                glue.append(Row("unit", "glue", path, design.own[kind]))
                visit(kind, path + "/")
                continue
            parts = []
            groups = collections.OrderedDict()
            for part_kind, _ in design.submodules(kind):
                groups.setdefault(base_name(part_kind), []).append(part_kind)
            for part, kinds in groups.items():
                count = Count()
                for part_kind in kinds:
                    count.add(design.whole[part_kind])
                parts.append(Row("part", part, "", count, len(kinds)))
            rows.append((Row("unit", base_name(kind), path, design.whole[kind]), parts))

    visit(design.top, "")
    glue.insert(0, Row("unit", "glue", design.top, design.own[design.top]))
    return rows, glue


def order_rows(rows, glue, main_units):
    main = []
    for unit in main_units:
        chosen = [entry for entry in rows if entry[0].unit == unit]
        if not chosen:
            raise ReadError(f"no instance of unit {unit} under the top")
        main.extend(chosen)
    others = sorted((entry for entry in rows if entry[0].unit not in main_units), key=lambda entry: -entry[0].count.cells)
    others.extend((row, []) for row in glue)
    return main, others


# REPORT
COLUMNS = ("cells", "flops", "buffers", "ties", "macros", "logic_area", "cell_area")
HEADINGS = ("cells", "flops", "buffers", "ties", "macros", "logic um2", "cells um2")


def text_line(label, instance, count):
    figures = [f"{getattr(count, name):,.0f}" if name.endswith("area") else f"{getattr(count, name):,}"
               for name in COLUMNS]
    return f"{label:<26} {instance:<30}" + "".join(f" {figure:>9}" for figure in figures[:5]) + \
        "".join(f" {figure:>11}" for figure in figures[5:])


def write_reports(args, design, main, others):
    other_total = Count()
    for row, _ in others:
        other_total.add(row.count)
    whole = design.whole[design.top]
    check = Count()
    check.add(other_total)
    for row, _ in main:
        check.add(row.count)
    if (check.cells, check.flops, check.buffers, check.ties, check.macros) != \
            (whole.cells, whole.flops, whole.buffers, whole.ties, whole.macros):
        raise ReadError("the units do not add up to the top")

    lines = [
        f"{design.top} on {args.label}, {args.netlist}",
        f"Cells leave out buffers (delay cells among them) and ties, read by function from {os.path.basename(args.liberty)}.",
        "Areas are Liberty areas: logic um2 of those cells, cells um2 with the buffers and ties. SRAM macros are apart.",
        "",
        f"{'unit':<26} {'instance':<30}" + "".join(f" {heading:>9}" for heading in HEADINGS[:5]) +
        "".join(f" {heading:>11}" for heading in HEADINGS[5:]),
    ]
    records = []

    def emit(row, parts):
        lines.append(text_line(row.unit, row.instance, row.count))
        records.append(row)
        for part in parts:
            lines.append(text_line(f"  {part.unit} x{part.instances}", "", part.count))
            records.append(Row("part", f"{row.unit}/{part.unit}", row.instance, part.count, part.instances))

    for row, parts in main:
        emit(row, parts)
    lines.append("")
    for row, parts in others:
        emit(row, parts)
    lines.append("")
    lines.append(text_line("other units", "", other_total))
    records.append(Row("subtotal", "other units", "", other_total, len(others)))
    lines.append(text_line(design.top, "", whole))
    records.append(Row("total", design.top, "", whole))
    lines.append("")
    macros = ", ".join(f"{kind} x{number}" for kind, number in sorted(design.macro_kinds.items()))
    lines.append(f"SRAM macros: {whole.macros} ({macros or 'none'}), {whole.macro_area:,.0f} um2")
    report = "\n".join(lines) + "\n"

    os.makedirs(os.path.dirname(os.path.abspath(args.text)), exist_ok=True)
    with open(args.text + ".tmp", "w") as handle:
        handle.write(report)
    with open(args.csv + ".tmp", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("level", "unit", "instance", "instances") + COLUMNS + ("macro_area",))
        for row in records:
            count = row.count
            writer.writerow((row.level, row.unit, row.instance, row.instances) +
                            tuple(round(getattr(count, name), 3) for name in COLUMNS) +
                            (round(count.macro_area, 3),))
    os.replace(args.text + ".tmp", args.text)
    os.replace(args.csv + ".tmp", args.csv)
    sys.stdout.write(report)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized hierarchical netlist (1_2_yosys.v)")
    parser.add_argument("--liberty", required=True, help="standard cell Liberty")
    parser.add_argument("--macro-liberty", nargs="*", default=[], help="Liberty of each SRAM macro")
    parser.add_argument("--top", default="spey_dfe")
    parser.add_argument("--units", nargs="*", default=[], help="units listed first, in this order")
    parser.add_argument("--wrappers", nargs="*", default=[], help="modules opened into their units")
    parser.add_argument("--label", default="")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    for output in (args.text, args.csv):
        if os.path.exists(output):
            os.remove(output)
    try:
        cells = {}
        read_liberty(args.liberty, cells, macro=False)
        for path in args.macro_liberty:
            read_liberty(path, cells, macro=True)
        design = Design(read_netlist(args.netlist), cells, args.top)
        rows, glue = unit_rows(design, set(args.wrappers))
        main_rows, other_rows = order_rows(rows, glue, args.units)
        write_reports(args, design, main_rows, other_rows)
    except (ReadError, OSError) as error:
        print(f"area_by_unit: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
