#!/usr/bin/env python3
# Port arcs of the block's Liberty models, and their comparison between two releases
import argparse
import csv
import hashlib
import math
import os
import re
import shlex
import sys

CORNERS = ["slow", "typical", "fast"]
COLUMNS = ["corner", "pin", "related_pin", "timing_type", "path", "transition", "unit", "first", "limit"]

GROUPS = [
    ("Store lane 0", lambda name: name.startswith("st0_")),
    ("Store lane 1", lambda name: name.startswith("st1_")),
    ("L2 request", lambda name: name.startswith("l2_req_")),
    ("L2 fill", lambda name: name.startswith("l2_fill_")),
    ("Snoop in", lambda name: name.startswith("snp_req_")),
    ("Snoop answer", lambda name: name.startswith("snp_rsp_")),
    ("APB", lambda name: name.startswith("apb_")),
    ("Test", lambda name: name.startswith("scan_") or name == "test_mode"),
    ("Resets", lambda name: name in ("rst_n", "preset_n")),
    ("Clocks", lambda name: name in ("clk", "pclk")),
]

CONSTRAINTS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
DELAYS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
CLOCK_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}

# Statements that carry no arc figure, by the group that holds them
IGNORED = {
    "library": {"comment", "delay_model", "simulation", "leakage_power_unit", "current_unit",
                "pulling_resistance_unit", "voltage_unit", "library_features", "input_threshold_pct_rise",
                "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
                "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise",
                "slew_upper_threshold_pct_fall", "slew_derate_from_library", "nom_process", "nom_temperature",
                "nom_voltage", "define"},
    "type": {"base_type", "data_type"},
    "cell": {"area", "is_macro_cell", "timing_model_type"},
    "bus": {"bus_type"},
    "pin": {"rise_capacitance", "fall_capacitance", "rise_capacitance_range", "fall_capacitance_range",
            "max_transition", "max_capacitance", "clock", "same_signal"},
    "timing": {"timing_sense"},
}
TRANSITION_TABLES = {"rise_transition", "fall_transition"}
TABLES = TRANSITION_TABLES | {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
SLEWS = {"related_pin_transition", "constrained_pin_transition", "input_net_transition"}
LOADS = {"total_output_net_capacitance"}


class Failure(Exception):
    pass


# Liberty syntax
class Statement:
    def __init__(self, kind, name, values, line):
        self.kind = kind
        self.name = name
        self.values = values
        self.line = line
        self.body = []


TOKEN = re.compile(r'''
    (?P<space>[ \t\r]+) |
    (?P<newline>\n) |
    (?P<continuation>\\[ \t]*\r?\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<string>"[^"\n]*") |
    (?P<word>[A-Za-z0-9_.+\-\[\]!']+) |
    (?P<punct>[(){}:;,])
''', re.S | re.X)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Failure(f"{path}:{line}: cannot read {text[position:position + 30].splitlines()[0]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("value", value[1:-1], line))
        elif kind == "word":
            tokens.append(("value", value, line))
        elif kind == "punct":
            tokens.append((value, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def parse(text, path):
    tokens = tokenize(text, path)
    position = 0

    def peek(offset=0):
        if position + offset < len(tokens):
            return tokens[position + offset]
        return ("end", "end of file", tokens[-1][2] if tokens else 1)

    def take(kind):
        nonlocal position
        token = peek()
        if token[0] != kind:
            raise Failure(f"{path}:{token[2]}: expected {kind!r}, found {token[1]!r}")
        position += 1
        return token

    def statements(closing):
        body = []
        while peek()[0] != closing:
            name = take("value")
            if peek()[0] == ":":
                take(":")
                value = take("value")
                take(";")
                body.append(Statement("simple", name[1], [value[1]], name[2]))
                continue
            take("(")
            values = []
            if peek()[0] != ")":
                values.append(take("value")[1])
                while peek()[0] == ",":
                    take(",")
                    values.append(take("value")[1])
            take(")")
            if peek()[0] == ";":
                take(";")
                body.append(Statement("complex", name[1], values, name[2]))
            else:
                take("{")
                group = Statement("group", name[1], values, name[2])
                group.body = statements("}")
                take("}")
                body.append(group)
        return body

    return statements("end")


# Figures from the parsed library
def numbers(text, where):
    values = []
    for field in text.split(","):
        try:
            value = float(field)
        except ValueError:
            raise Failure(f"{where}: {field.strip()!r} is not a number")
        if not math.isfinite(value):
            raise Failure(f"{where}: {field.strip()!r} is not a finite number")
        values.append(value)
    return values


def ascending(index, where):
    if any(later <= earlier for earlier, later in zip(index, index[1:])):
        raise Failure(f"{where}: index {index} does not ascend")
    return index


class Library:
    def __init__(self, path):
        self.path = path
        match = re.search(r"_(slow|typical|fast)\.lib$", os.path.basename(path))
        if not match:
            raise Failure(f"{path}: the name gives no corner (slow, typical or fast)")
        self.corner = match.group(1)
        try:
            with open(path) as stream:
                text = stream.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Failure(f"cannot read {path}: {error}")
        self.digest = hashlib.sha256(text.encode()).hexdigest()
        top = parse(text, path)
        if len(top) != 1 or top[0].kind != "group" or top[0].name != "library":
            raise Failure(f"{path}: the file must hold exactly one library group")
        self.time_scale = None
        self.load_scale = None
        self.templates = {"scalar": []}
        self.types = {}
        self.rows = {}
        self.early_pairs = []
        self.library(top[0])

    def where(self, statement):
        return f"{self.path}:{statement.line}"

    def name_of(self, group):
        if len(group.values) != 1 or not group.values[0]:
            raise Failure(f"{self.where(group)}: {group.name} group needs exactly one name, has {group.values}")
        return group.values[0]

    def unknown(self, statement, group):
        if statement.kind == "group" or statement.name not in IGNORED.get(group, ()):
            raise Failure(f"{self.where(statement)}: {statement.kind} {statement.name!r} in a {group} group "
                          "is not one this script reads")

    def library(self, library):
        cells = []
        for statement in library.body:
            if statement.name == "time_unit":
                units = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
                if statement.values[0] not in units:
                    raise Failure(f"{self.where(statement)}: time unit {statement.values[0]!r}")
                self.time_scale = units[statement.values[0]]
            elif statement.name == "capacitive_load_unit":
                units = {"ff": 1.0, "pf": 1000.0}
                if statement.kind != "complex" or len(statement.values) != 2 or \
                        statement.values[1].lower() not in units:
                    raise Failure(f"{self.where(statement)}: capacitive load unit {statement.values}")
                self.load_scale = numbers(statement.values[0], self.where(statement))[0] * \
                    units[statement.values[1].lower()]
            elif statement.kind == "group" and statement.name == "lu_table_template":
                self.template(statement)
            elif statement.kind == "group" and statement.name == "type":
                self.bus_type(statement)
            elif statement.kind == "group" and statement.name == "cell":
                cells.append(statement)
            else:
                self.unknown(statement, "library")
        if self.time_scale is None or self.load_scale is None:
            raise Failure(f"{self.path}: no time_unit or no capacitive_load_unit")
        if len(cells) != 1:
            raise Failure(f"{self.path}: {len(cells)} cells, expected one")
        self.cell(cells[0])
        if not self.rows:
            raise Failure(f"{self.path}: no arcs")

    def template(self, group):
        variables = {}
        indices = {}
        for statement in group.body:
            found = re.fullmatch(r"(variable|index)_([123])", statement.name)
            if not found:
                self.unknown(statement, "lu_table_template")
            elif len(statement.values) != 1 or statement.kind != ("simple" if found.group(1) == "variable" else
                                                                  "complex"):
                raise Failure(f"{self.where(statement)}: cannot read {statement.name} {statement.values}")
            elif found.group(1) == "variable":
                variables[int(found.group(2))] = statement.values[0]
            else:
                indices[int(found.group(2))] = ascending(numbers(statement.values[0], self.where(statement)),
                                                         self.where(statement))
        if sorted(variables) != list(range(1, len(variables) + 1)) or sorted(indices) != sorted(variables):
            raise Failure(f"{self.where(group)}: template without matching variables and indices")
        self.templates[self.name_of(group)] = [(variables[axis], indices[axis]) for axis in sorted(variables)]

    def bus_type(self, group):
        fields = {}
        for statement in group.body:
            if statement.name in ("bit_width", "bit_from", "bit_to"):
                if not re.fullmatch(r"\d+", statement.values[0]):
                    raise Failure(f"{self.where(statement)}: {statement.name} {statement.values[0]!r}")
                fields[statement.name] = int(statement.values[0])
            else:
                self.unknown(statement, "type")
        if len(fields) != 3 or abs(fields["bit_from"] - fields["bit_to"]) + 1 != fields["bit_width"]:
            raise Failure(f"{self.where(group)}: bus type without a consistent width")
        self.types[self.name_of(group)] = fields

    def cell(self, cell):
        for statement in cell.body:
            if statement.kind == "group" and statement.name == "pin":
                if not statement.values:
                    raise Failure(f"{self.where(statement)}: pin group without a name")
                for name in statement.values:
                    self.pin(statement, name, {})
            elif statement.kind == "group" and statement.name == "bus":
                self.bus(statement)
            else:
                self.unknown(statement, "cell")

    def bus(self, group):
        name = self.name_of(group)
        bus_type = next((statement.values[0] for statement in group.body if statement.name == "bus_type"), None)
        if bus_type not in self.types:
            raise Failure(f"{self.where(group)}: bus {name} has no known bus_type")
        width = self.types[bus_type]
        low, high = sorted((width["bit_from"], width["bit_to"]))
        shared = {}
        timings = []
        pins = []
        for statement in group.body:
            if statement.kind == "simple" and statement.name in ("direction", "capacitance"):
                shared[statement.name] = statement
            elif statement.kind == "group" and statement.name == "timing":
                timings.append(statement)
            elif statement.kind == "group" and statement.name == "pin":
                pins.append(statement)
            else:
                self.unknown(statement, "bus")

        # Bits named in pin groups, singly or as a range
        named = {}
        for pin in pins:
            found = re.fullmatch(rf"{re.escape(name)}\[(\d+)(?::(\d+))?\]", self.name_of(pin))
            if not found:
                raise Failure(f"{self.where(pin)}: pin {pin.values[0]} in bus {name}")
            first, last = int(found.group(1)), int(found.group(2) or found.group(1))
            for bit in range(min(first, last), max(first, last) + 1):
                if not low <= bit <= high or bit in named:
                    raise Failure(f"{self.where(pin)}: bit {bit} of bus {name} is out of range or named twice")
                named[bit] = pin

        # Whole-bus timing holds for every bit
        for bit in range(low, high + 1):
            pin = named.get(bit)
            body = (pin.body if pin else []) + timings
            self.pin(Statement("group", "pin", [f"{name}[{bit}]"], (pin or group).line), f"{name}[{bit}]", shared,
                     body)

    def pin(self, group, name, shared, body=None):
        attributes = dict(shared)
        timings = []
        for statement in group.body if body is None else body:
            if statement.kind == "simple" and statement.name in ("direction", "capacitance"):
                attributes[statement.name] = statement
            elif statement.kind == "group" and statement.name == "timing":
                timings.append(statement)
            else:
                self.unknown(statement, "pin")
        if "direction" not in attributes or attributes["direction"].values[0] not in ("input", "output", "inout"):
            raise Failure(f"{self.where(group)}: pin {name} has no direction")
        if "capacitance" not in attributes:
            raise Failure(f"{self.where(group)}: pin {name} has no capacitance")
        statement = attributes["capacitance"]
        capacitance = numbers(statement.values[0], self.where(statement))[0] * self.load_scale
        self.add(statement, (name, "", "capacitance", "", ""), "fF", capacitance, capacitance)
        for timing in timings:
            self.timing(timing, name)

    def timing(self, group, pin):
        fields = {}
        tables = []
        for statement in group.body:
            if statement.kind == "simple" and statement.name in ("related_pin", "timing_type", "sdf_cond"):
                if statement.name in fields:
                    raise Failure(f"{self.where(statement)}: {statement.name} given twice")
                fields[statement.name] = statement.values[0]
            elif statement.kind == "group" and statement.name in TABLES:
                tables.append(statement)
            else:
                self.unknown(statement, "timing")
        timing_type = fields.get("timing_type", "combinational")
        related = fields.get("related_pin", "").split()
        where = self.where(group)
        if timing_type in CONSTRAINTS or timing_type in DELAYS:
            if not related:
                raise Failure(f"{where}: {timing_type} arc of {pin} without a related pin")
            wanted = "constraint" if timing_type in CONSTRAINTS else "cell"
        elif timing_type in CLOCK_TYPES:
            wanted = "cell" if timing_type.endswith("clock_tree_path") else "constraint"
            if not related:
                related = [""]
        else:
            raise Failure(f"{where}: timing type {timing_type!r} of {pin} is not one this script reads")

        # Early times stand in groups with an sdf_cond, late ones in groups without
        path = ""
        if "sdf_cond" in fields:
            if timing_type not in DELAYS or fields["sdf_cond"] != "1'b1":
                raise Failure(f"{where}: sdf_cond {fields['sdf_cond']!r} on a {timing_type} arc")
            path = "early"
        elif timing_type in DELAYS:
            path = "late"

        figures = 0
        for table in tables:
            values, axes = self.table(table)
            if table.name in TRANSITION_TABLES:
                continue
            kind, transition = ("cell", table.name[5:]) if table.name.startswith("cell_") else \
                ("constraint", table.name.split("_")[0])
            if kind != wanted:
                raise Failure(f"{self.where(table)}: {table.name} table in a {timing_type} arc")
            first, limit = self.figures(values, axes, kind, timing_type, self.where(table))
            for related_pin in related:
                self.add(table, (pin, related_pin, timing_type, path, transition), "ps", first, limit)
                if path:
                    self.early_pairs.append((pin, related_pin, timing_type, transition))
            figures += 1
        if not figures:
            raise Failure(f"{where}: {timing_type} arc of {pin} without a delay or constraint table")

    def table(self, group):
        where = self.where(group)
        if len(group.values) != 1 or group.values[0] not in self.templates:
            raise Failure(f"{where}: table {group.name} with unknown template {group.values}")
        axes = [list(axis) for axis in self.templates[group.values[0]]]
        rows = None
        for statement in group.body:
            found = re.fullmatch(r"index_([123])", statement.name)
            if statement.name == "values" and statement.kind == "complex" and rows is None:
                rows = [numbers(row, self.where(statement)) for row in statement.values]
            elif found and statement.kind == "complex" and len(statement.values) == 1 and \
                    int(found.group(1)) <= len(axes):
                axes[int(found.group(1)) - 1][1] = ascending(numbers(statement.values[0], self.where(statement)),
                                                            self.where(statement))
            else:
                self.unknown(statement, group.name)
        if rows is None:
            raise Failure(f"{where}: table {group.name} without values")

        # One row for a scalar or one axis, a row for each first index with two
        if not axes:
            shape_ok = len(rows) == 1 and len(rows[0]) == 1
        elif len(axes) == 1:
            shape_ok = len(rows) == 1 and len(rows[0]) == len(axes[0][1])
        elif len(axes) == 2:
            shape_ok = len(rows) == len(axes[0][1]) and all(len(row) == len(axes[1][1]) for row in rows)
        else:
            shape_ok = False
        if not shape_ok:
            raise Failure(f"{where}: {group.name} values do not fit template {group.values[0]} "
                          f"({' x '.join(str(len(axis[1])) for axis in axes) or 'scalar'})")
        values = [[value * self.time_scale for value in row] for row in rows]
        return values, [variable for variable, _ in axes]

    def figures(self, values, axes, kind, timing_type, where):
        if any(variable not in SLEWS | LOADS for variable in axes):
            raise Failure(f"{where}: table over {axes}")
        if kind == "constraint" or timing_type.endswith("clock_tree_path"):
            if any(variable in LOADS for variable in axes):
                raise Failure(f"{where}: {timing_type} table over a load")
            return values[0][0], max(max(row) for row in values)

        # Delays at the smallest input slew, at the smallest and the largest load
        if axes.count("input_net_transition") != 1 or len(axes) != 2 or axes[0] == axes[1]:
            raise Failure(f"{where}: delay table over {axes}, expected input slew and load")
        if axes[0] == "input_net_transition":
            return values[0][0], values[0][-1]
        return values[0][0], values[-1][0]

    def add(self, statement, key, unit, first, limit):
        key = (self.corner,) + key
        if key in self.rows:
            raise Failure(f"{self.where(statement)}: arc {' '.join(filter(None, key))} appears twice")
        self.rows[key] = (unit, first, limit)

    def check_early(self):
        if not any(key[4] == "early" for key in self.rows):
            return
        for pin, related_pin, timing_type, transition in self.early_pairs:
            early = self.rows.get((self.corner, pin, related_pin, timing_type, "early", transition))
            late = self.rows.get((self.corner, pin, related_pin, timing_type, "late", transition))
            if early is None or late is None:
                raise Failure(f"{self.path}: {pin} from {related_pin} {transition} has no "
                              f"{'early' if early is None else 'late'} {timing_type} arc beside the other")
            if early[1] > late[1] or early[2] > late[2]:
                raise Failure(f"{self.path}: {pin} from {related_pin} {transition}: early delay above the late one")


def quoted(word):
    if re.fullmatch(r"[\w./+=:,\[\]-]+", word):
        return word
    if re.search(r'["$`\\]', word):
        return shlex.quote(word)
    return f'"{word}"'


def number_text(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def extract(args):
    libraries = []
    for path in args.libraries:
        library = Library(path)
        library.check_early()
        libraries.append(library)
    corners = [library.corner for library in libraries]
    if len(set(corners)) != len(corners):
        raise Failure(f"corner given twice: {' '.join(corners)}")

    # The command as run, with the views' folder shown as VIEWS when a source is named
    shown = list(args.libraries)
    folders = {os.path.dirname(path) for path in args.libraries}
    if args.source and len(folders) == 1:
        shown = [f"VIEWS/{os.path.basename(path)}" for path in args.libraries]
    command = ["python3", "scripts/liberty_arcs.py", "extract"] + shown + ["--out", args.out]
    if args.source:
        command += ["--source", args.source]
    source = args.source or ", ".join(args.libraries)

    shown_command = " ".join(quoted(word) for word in command)
    temporary = args.out + ".part"
    with open(temporary, "w", newline="") as stream:
        stream.write(f"# Written by scripts/liberty_arcs.py extract from {source} with: {shown_command}"
                     f"{' (VIEWS is their folder)' if shown != list(args.libraries) else ''}\n")
        for library in libraries:
            stream.write(f"# {os.path.basename(library.path)} sha256 {library.digest}\n")
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        count = 0
        for library in sorted(libraries, key=lambda library: CORNERS.index(library.corner)):
            for key in sorted(library.rows, key=sort_key):
                unit, first, limit = library.rows[key]
                writer.writerow(list(key) + [unit, number_text(first), number_text(limit)])
                count += 1
    os.replace(temporary, args.out)
    arcs = sum(1 for library in libraries for key in library.rows if key[3] != "capacitance")
    print(f"LIBERTY wrote {args.out}: {arcs} arcs and {count - arcs} pin capacitances "
          f"from {len(libraries)} corners ({', '.join(corners)})")


# Comparison
def read_csv(path):
    try:
        with open(path, newline="") as stream:
            lines = stream.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    if not lines:
        raise Failure(f"{path} is empty")
    found = re.match(r"# Written by scripts/liberty_arcs\.py extract from (.*?) with: ", lines[0])
    if not found:
        raise Failure(f"{path}:1: not a file written by scripts/liberty_arcs.py extract")
    source = found.group(1)
    start = 1
    while start < len(lines) and lines[start].startswith("#"):
        start += 1
    reader = csv.reader(lines[start:])
    header = next(reader, None)
    if header != COLUMNS:
        raise Failure(f"{path}:{start + 1}: header {header} is not {COLUMNS}")
    rows = {}
    for line_number, fields in enumerate(reader, start + 2):
        where = f"{path}:{line_number}"
        if len(fields) != len(COLUMNS):
            raise Failure(f"{where}: {len(fields)} fields, expected {len(COLUMNS)}")
        corner, pin, related_pin, timing_type, path_kind, transition, unit = fields[:7]
        known = timing_type in CONSTRAINTS | DELAYS | CLOCK_TYPES | {"capacitance"}
        if corner not in CORNERS or not pin or not known or unit != ("fF" if timing_type == "capacitance" else "ps") \
                or path_kind not in ("", "early", "late") or transition not in ("", "rise", "fall"):
            raise Failure(f"{where}: cannot read the row {','.join(fields)}")
        key = tuple(fields[:6])
        if key in rows:
            raise Failure(f"{where}: arc {' '.join(filter(None, key))} appears twice")
        rows[key] = tuple(numbers(field, where)[0] for field in fields[7:])
    if not rows:
        raise Failure(f"{path}: no rows")
    return source, rows


def group_of(pin):
    for name, test in GROUPS:
        if test(pin):
            return name
    return "Other"


def kind_of(key):
    timing_type, path_kind = key[3], key[4]
    if timing_type.startswith("setup_"):
        return "setup"
    if timing_type.startswith("hold_"):
        return "hold"
    if timing_type in DELAYS:
        return f"clock-to-output, {path_kind}"
    return None


KINDS = ["setup", "hold", "clock-to-output, late", "clock-to-output, early"]
CLOCK_FIGURES = [
    ("minimum_period", "minimum period", max),
    ("min_pulse_width", "minimum pulse width", max),
    ("max_clock_tree_path", "insertion delay, late", max),
    ("min_clock_tree_path", "insertion delay, early", min),
]


def worst(kind, values):
    return min(values) if kind.endswith("early") else max(values)


def ps_text(value):
    return "" if value is None else f"{value:.1f}"


def difference_text(base, new):
    if base is None or new is None:
        return ""
    return f"{new - base:+.1f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'* -' if position == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def arc_name(key, markup=True):
    corner, pin, related_pin, timing_type, path_kind, transition = key
    words = [timing_type + (f" ({path_kind})" if path_kind else "")]
    if related_pin:
        words.append(f"from ``{related_pin}``" if markup else f"from {related_pin}")
    if transition:
        words.append(transition)
    return " ".join(words)


def compare(args):
    base_source, base = read_csv(args.base)
    new_source, new = read_csv(args.new)
    base_name, new_name = args.base_name, args.new_name
    tolerance = args.tolerance_ps
    capacitance_tolerance = args.tolerance_ff
    if not tolerance >= 0 or not capacitance_tolerance >= 0:
        raise Failure("a tolerance must not be negative")

    missing = sorted(set(base) - set(new), key=sort_key)
    added = sorted(set(new) - set(base), key=sort_key)
    shared = sorted(set(base) & set(new), key=sort_key)
    differing = []
    capacitance_changes = []
    for key in shared:
        deltas = [abs(new[key][index] - base[key][index]) for index in (0, 1)]
        if key[3] == "capacitance":
            if max(deltas) > capacitance_tolerance:
                capacitance_changes.append(key)
        elif max(deltas) > tolerance:
            differing.append(key)
    arcs = sum(1 for key in set(base) | set(new) if key[3] != "capacitance")
    pins = len(set(base) | set(new)) - arcs
    corners = [corner for corner in CORNERS if any(key[0] == corner for key in set(base) | set(new))]

    lines = [f"Hand-off timing models, release {base_name} against {new_name}",
             "=" * len(f"Hand-off timing models, release {base_name} against {new_name}"), ""]
    lines += wrap(
        f"The block's timing models are its Liberty views, one for each corner. Here the port arcs of release "
        f"{new_name} are set against those of release {base_name}, so that the top level can see what it has to "
        f"absorb. Release {base_name}'s figures were extracted from {base_source}, release {new_name}'s from "
        f"{new_source}, both by ``scripts/liberty_arcs.py extract``, and this page was written by "
        f"``scripts/liberty_arcs.py compare``.")
    lines += wrap(
        "Each arc has two figures, its first and its limit. For a setup or hold constraint, the first is the value "
        "at the smallest slews of both pins and the limit the largest value in the table. For a clock-to-output "
        "delay, both are taken at the smallest clock slew, the first at the smallest load and the limit at the "
        "largest. The clocks' minimum pulse width and insertion delay are given in the same way as constraints. "
        "Early delays (the shortest clock-to-output, which the top level's hold checks use) are the groups with "
        "an ``sdf_cond`` in the models, and late ones the groups without. The worst value of a group is the "
        "largest, except for early delays, where it is the smallest. Differences are the new release's figure "
        "less the old one's, in ps.")
    lines += wrap(
        f"An arc or pin that is in one release only fails the comparison. Differences do not, but every arc that "
        f"moved by more than {tolerance:g} ps is listed, and the top level has to absorb it.")

    # Port groups at each corner
    for corner in corners:
        title = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
        lines += [f"{title} corner ({corner})", "-" * len(f"{title} corner ({corner})"), ""]
        rows = []
        for group in [name for name, _ in GROUPS] + ["Other"]:
            for kind in KINDS:
                figures = []
                for rows_of in (base, new):
                    keys = [key for key in rows_of if key[0] == corner and group_of(key[1]) == group
                            and kind_of(key) == kind]
                    figures.append([worst(kind, [rows_of[key][index] for key in keys]) if keys else None
                                    for index in (0, 1)])
                if figures == [[None, None], [None, None]]:
                    continue
                rows.append([group, kind] + row_figures(figures))
        for pin in sorted({key[1] for key in set(base) | set(new) if key[0] == corner and key[3] in CLOCK_TYPES}):
            for timing_type, label, pick in CLOCK_FIGURES:
                figures = []
                for rows_of in (base, new):
                    keys = [key for key in rows_of if key[:2] == (corner, pin) and key[3] == timing_type]
                    figures.append([pick([rows_of[key][index] for key in keys]) if keys else None
                                    for index in (0, 1)])
                if figures != [[None, None], [None, None]]:
                    rows.append([f"``{pin}``", label] + row_figures(figures))
        header = ["Ports", "Arcs", f"{base_name} first", f"{new_name} first", "Difference",
                  f"{base_name} limit", f"{new_name} limit", "Difference"]
        lines += list_table(f"Worst arcs at {title} (ps)", header, rows, [14, 20, 9, 9, 9, 9, 9, 9])

    # Pin capacitance
    lines += ["Pin capacitance", "---------------", ""]
    rows = []
    for corner in corners:
        for group in [name for name, _ in GROUPS] + ["Other"]:
            figures = []
            for rows_of in (base, new):
                keys = [key for key in rows_of if key[0] == corner and key[3] == "capacitance"
                        and group_of(key[1]) == group]
                figures.append(max(rows_of[key][0] for key in keys) if keys else None)
            if figures != [None, None]:
                rows.append([corner, group, f"{figures[0]:.3f}" if figures[0] is not None else "",
                             f"{figures[1]:.3f}" if figures[1] is not None else "",
                             "" if None in figures else f"{figures[1] - figures[0]:+.3f}"])
    lines += list_table("Largest pin capacitance (fF)", ["Corner", "Ports", base_name, new_name, "Difference"], rows)
    if capacitance_changes and args.changes_csv:
        lines += wrap(f"The capacitance of {plural(len(capacitance_changes), 'pin')} changed by more than "
                      f"{capacitance_tolerance:g} fF. They are listed in ``{args.changes_csv}``.")
    elif capacitance_changes:
        lines += wrap(f"The capacitance of {plural(len(capacitance_changes), 'pin')} changed by more than "
                      f"{capacitance_tolerance:g} fF:")
        lines += list_table("Changed pin capacitance (fF)", ["Corner", "Pin", base_name, new_name], [
            [key[0], f"``{key[1]}``", f"{base[key][0]:.4f}", f"{new[key][0]:.4f}"] for key in capacitance_changes])
    else:
        lines += wrap(f"No pin's capacitance changed by more than {capacitance_tolerance:g} fF.")

    # Single arcs
    lines += ["Arcs that changed", "-----------------", ""]
    if differing and args.changes_csv:
        lines += wrap(f"{plural(len(differing), 'arc')} {'differs' if len(differing) == 1 else 'differ'} by more "
                      f"than {tolerance:g} ps in either figure. Each is listed with both releases' figures in "
                      f"``{args.changes_csv}``.")
    elif differing:
        lines += wrap(f"{plural(len(differing), 'arc')} {'differs' if len(differing) == 1 else 'differ'} by more "
                      f"than {tolerance:g} ps in either figure:")
        rows = [[key[0], f"``{key[1]}``", arc_name(key), ps_text(base[key][0]), ps_text(new[key][0]),
                 difference_text(base[key][0], new[key][0]), ps_text(base[key][1]), ps_text(new[key][1]),
                 difference_text(base[key][1], new[key][1])] for key in differing]
        lines += list_table(f"Arcs differing by more than {tolerance:g} ps", [
            "Corner", "Pin", "Arc", f"{base_name} first", f"{new_name} first", "Difference",
            f"{base_name} limit", f"{new_name} limit", "Difference"], rows)
    else:
        lines += wrap(f"No arc differs by more than {tolerance:g} ps in either figure.")

    lines += ["Missing arcs", "------------", ""]
    if missing or added:
        lines += wrap(f"Every arc must be in both models. Of release {base_name}, {plural(len(missing), 'arc')} "
                      f"{'is' if len(missing) == 1 else 'are'} missing from {new_name}, and of {new_name}, "
                      f"{plural(len(added), 'arc')} {'is' if len(added) == 1 else 'are'} missing from {base_name}:")
        rows = [[key[0], f"``{key[1]}``", arc_name(key) if key[3] != "capacitance" else "capacitance",
                 f"only in {base_name}"] for key in missing]
        rows += [[key[0], f"``{key[1]}``", arc_name(key) if key[3] != "capacitance" else "capacitance",
                  f"only in {new_name}"] for key in added]
        lines += list_table("Arcs in one release only", ["Corner", "Pin", "Arc", "Found"], rows)
    else:
        lines += wrap(f"Every one of the {arcs} arcs and {pins} pin capacitances is in both releases.")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"LIBERTY wrote {args.out}")

    # Every changed arc and capacitance, one row each, beside the page
    if args.changes_csv:
        with open(args.changes_csv, "w") as stream:
            stream.write(f"# Written by scripts/liberty_arcs.py compare: arcs of release {new_name} that differ from "
                         f"release {base_name}'s by more than {tolerance:g} ps, and capacitances by more than "
                         f"{capacitance_tolerance:g} fF\n")
            stream.write(f"corner,pin,arc,{base_name} first,{new_name} first,{base_name} limit,{new_name} limit\n")
            for key in capacitance_changes + differing:
                name = "capacitance" if key[3] == "capacitance" else arc_name(key, False)
                stream.write(",".join([key[0], key[1], name] + [f"{base[key][0]:.4f}", f"{new[key][0]:.4f}",
                                                                  f"{base[key][1]:.4f}", f"{new[key][1]:.4f}"]) + "\n")
        print(f"LIBERTY wrote {args.changes_csv}")

    for key in missing[:20]:
        print(f"LIBERTY missing from {new_name}: {key[0]} {key[1]} {arc_name(key, False)}")
    for key in added[:20]:
        print(f"LIBERTY missing from {base_name}: {key[0]} {key[1]} {arc_name(key, False)}")
    if missing or added:
        print(f"LIBERTY FAIL {plural(len(missing), 'arc')} missing from {new_name}, {len(added)} missing from "
              f"{base_name}")
        return 1
    # Types left out of the strict test are listed with both figures.
    listed = [key for key in differing if key[3] in args.not_held]
    for key in listed:
        print(f"LIBERTY listed, not held: {key[0]} {key[1]} {arc_name(key, False)}: "
              f"{base[key][0]:.1f} to {new[key][0]:.1f} ps")
    if args.strict:
        differing = [key for key in differing if key[3] not in args.not_held]
    if (differing or capacitance_changes) and args.strict:
        print(f"LIBERTY FAIL {plural(len(differing), 'arc')} {'differs' if len(differing) == 1 else 'differ'} "
              f"by more than {tolerance:g} ps, the capacitance of {plural(len(capacitance_changes), 'pin')} "
              f"by more than {capacitance_tolerance:g} fF")
        for key in differing[:20]:
            print(f"LIBERTY differs: {key[0]} {key[1]} {arc_name(key, False)}")
        return 1
    if differing or capacitance_changes:
        print(f"LIBERTY DIFF {plural(len(differing), 'arc')} {'differs' if len(differing) == 1 else 'differ'} "
              f"by more than {tolerance:g} ps, the capacitance of {plural(len(capacitance_changes), 'pin')} "
              f"by more than {capacitance_tolerance:g} fF")
    else:
        held = f", {len(listed)} listed and not held" if listed and args.strict else ""
        print(f"LIBERTY PASS {arcs} arcs and {pins} pin capacitances in {len(corners)} corners, no held arc differs "
              f"by more than {tolerance:g} ps and no capacitance by more than {capacitance_tolerance:g} fF{held}")
    return 0


def plural(number, word):
    return f"{number} {word}{'' if number == 1 else 's'}"


def sort_key(key):
    corner, pin, *rest = key
    parts = re.split(r"(\d+)", pin)
    return (CORNERS.index(corner), [int(part) if part.isdigit() else part for part in parts], rest)


def row_figures(figures):
    (base_first, base_limit), (new_first, new_limit) = figures
    return [ps_text(base_first), ps_text(new_first), difference_text(base_first, new_first),
            ps_text(base_limit), ps_text(new_limit), difference_text(base_limit, new_limit)]


def wrap(text, width=100):
    lines = []
    line = ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    extract_parser = commands.add_parser("extract")
    extract_parser.add_argument("libraries", nargs="+", metavar="LIB")
    extract_parser.add_argument("--out", required=True)
    extract_parser.add_argument("--source", help="what the views are, for the CSV's first line")
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("base")
    compare_parser.add_argument("new")
    compare_parser.add_argument("--out", required=True)
    compare_parser.add_argument("--base-name", default="1.1")
    compare_parser.add_argument("--new-name", default="2.0")
    compare_parser.add_argument("--tolerance-ps", type=float, default=1.0)
    compare_parser.add_argument("--tolerance-ff", type=float, default=0.01)
    compare_parser.add_argument("--strict", action="store_true",
                                help="fail when an arc or a capacitance differs by more than its tolerance")
    compare_parser.add_argument("--not-held", action="append", default=[], metavar="TYPE",
                                help="with --strict, an arc type that is listed but not held")
    compare_parser.add_argument("--changes-csv", help="list every changed arc and capacitance in this CSV instead of the page")
    args = parser.parse_args()
    try:
        if args.command == "extract":
            extract(args)
            return 0
        return compare(args)
    except Failure as failure:
        print(f"LIBERTY FAIL {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
