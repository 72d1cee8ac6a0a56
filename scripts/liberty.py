# Liberty reader for block timing models

import bisect
import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')
COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.names[0] if self.names else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse(text):
    text = COMMENT.sub(" ", text).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        word = tokens[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        if word == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""

        # Simple attribute: name : value ;
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[word] = " ".join(unquote(token) for token in tokens[position + 2:end])
            position = end
            continue

        # Group or complex attribute: name ( arguments ) followed by { or not
        if following != "(":
            raise ValueError(f"liberty: unexpected {word!r} {following!r}")
        end = position + 2
        arguments = []
        while tokens[end] != ")":
            if tokens[end] != ",":
                arguments.append(unquote(tokens[end]))
            end += 1
        end += 1
        if end < count and tokens[end] == "{":
            group = Group(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            end += 1
        else:
            stack[-1].complex.setdefault(word, []).append(arguments)
        position = end
    return root


def numbers(argument):
    return [float(value) for value in argument.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name(), {})
        variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
        indexes = []
        for axis in (1, 2):
            key = f"index_{axis}"
            if key in group.complex:
                indexes.append(numbers(group.complex[key][0][0]))
            else:
                indexes.append(template.get(key))
        self.axes = [(variable, index) for variable, index in zip(variables, indexes) if variable and index]
        self.values = [numbers(row) for row in group.complex["values"][0]]

    def lookup(self, point):
        if not self.axes:
            return self.values[0][0]
        positions = [_segment(index, point[variable]) for variable, index in self.axes]
        if len(positions) == 1:
            return _between(self.values[0], *positions[0])
        (row, row_fraction), column = positions
        low = _between(self.values[row], *column)
        if not row_fraction:
            return low
        return low + row_fraction * (_between(self.values[row + 1], *column) - low)


def _segment(index, value):
    """Return the index point at or below a value and the fraction towards the next one,
    extrapolating beyond either end."""
    if value in index:
        return index.index(value), 0.0
    if len(index) == 1:
        return 0, 0.0
    low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return low, (value - index[low]) / (index[low + 1] - index[low])


def _between(row, low, fraction):
    return row[low] + fraction * (row[low + 1] - row[low]) if fraction else row[low]


class Arc:
    def __init__(self, group, templates):
        self.related_pin = group.attributes.get("related_pin", "")
        self.timing_type = group.attributes.get("timing_type", "combinational")
        self.early = "sdf_cond" in group.attributes
        self.tables = {table.kind: Table(table, templates) for table in group.groups if "values" in table.complex}


class Pin:
    def __init__(self, group, templates):
        self.name = group.name()
        self.direction = group.attributes.get("direction", "")
        self.capacitance = float(group.attributes.get("capacitance", "0"))
        self.arcs = [Arc(timing, templates) for timing in group.children("timing")]

    def arcs_of(self, timing_type, early=None):
        return [arc for arc in self.arcs if arc.timing_type == timing_type and (early is None or arc.early == early)]


class Model:
    def __init__(self, path, cell_name):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            root = parse(handle.read())
        libraries = root.children("library")
        if not libraries:
            raise ValueError(f"{path}: no library group")
        library = libraries[0]
        self.name = library.name()
        self.time_unit = library.attributes.get("time_unit", "")
        self.capacitance_unit = library.complex.get("capacitive_load_unit", [[]])[0]
        templates = {}
        for template in library.children("lu_table_template"):
            entry = dict(template.attributes)
            for key in ("index_1", "index_2"):
                if key in template.complex:
                    entry[key] = numbers(template.complex[key][0][0])
            templates[template.name()] = entry
        cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
        if not cells:
            raise ValueError(f"{path}: no cell {cell_name}")
        self.pins = {}
        for group in cells[0].groups:
            members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
            for member in members:
                pin = Pin(member, templates)
                if pin.direction == "" and group.kind == "bus":
                    pin.direction = group.attributes.get("direction", "")
                self.pins[pin.name] = pin
