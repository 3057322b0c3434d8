import argparse
import os
import sys
import tomllib
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO = "sequencer_engine"
DESIGN = "sequencer_cluster"
ENGINE_COUNT = 8
SUPPLY_NETS = ("VDD", "VSS")
PAD_LAYER = "M9"
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
LEF_PIN_EXTRAS = ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")
DEF_PIN_EXTRAS = ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")
COMPONENT_OPTIONS = ("EEQMASTER", "SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY", "GENERATE")
SPECIAL_NET_OPTIONS = {"USE": 1, "SOURCE": 1, "PATTERN": 1, "WEIGHT": 1, "ESTCAP": 1, "ORIGINAL": 1, "VOLTAGE": 1,
                       "FIXEDBUMP": 0, "PROPERTY": 2}
BLOCKAGE_OPTIONS = {"COMPONENT": 1, "SLOTS": 0, "FILLS": 0, "PUSHDOWN": 0, "EXCEPTPGNET": 0, "SPACING": 1,
                    "DESIGNRULEWIDTH": 1, "MASK": 1, "SOFT": 0, "PARTIAL": 1}
SKIPPED_DEF_SECTIONS = ("VIAS", "NONDEFAULTRULES", "NETS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES",
                        "SLOTS", "PINPROPERTIES", "PROPERTYDEFINITIONS")


class ReadError(Exception):
    pass


def decimal(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise ReadError("%s: not a number: %s" % (where, text))
    if not value.is_finite():
        raise ReadError("%s: not a number: %s" % (where, text))
    return value


def show(value):
    if isinstance(value, Decimal):
        text = format(value.normalize(), "f")
        return "0" if text == "-0" else text
    if isinstance(value, (tuple, list)):
        return " ".join(show(item) for item in value)
    return str(value)


def rectangle(x1, y1, x2, y2):
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


class Report:
    def __init__(self, title):
        self.title = title
        self.passed = 0
        self.failed = 0
        self.differences = 0

    def check(self, name, differences, summary):
        if differences:
            self.failed += 1
            self.differences += len(differences)
            for text in differences:
                print("FAIL %s: %s" % (name, text))
        else:
            self.passed += 1
            print("PASS %s: %s" % (name, summary))

    def note(self, text):
        print("note %s" % text)

    def finish(self):
        print("%s: %d passed, %d failed, %d difference%s" % (self.title, self.passed, self.failed, self.differences,
                                                           "" if self.differences == 1 else "s"))
        return 1 if self.failed else 0


def pair_up(base_items, grade_items, describe):
    # multiset difference, with each leftover of one side set against one of the other
    base_only = sorted((Counter(base_items) - Counter(grade_items)).elements())
    grade_only = sorted((Counter(grade_items) - Counter(base_items)).elements())
    lines = []
    for base, grade in zip(base_only, grade_only):
        lines.append("base %s, grade %s" % (describe(base), describe(grade)))
    for base in base_only[len(grade_only):]:
        lines.append("only in base: %s" % describe(base))
    for grade in grade_only[len(base_only):]:
        lines.append("only in grade: %s" % describe(grade))
    return lines


def name_sets(base, grade, noun):
    lines = ["%s %s only in base" % (noun, name) for name in sorted(set(base) - set(grade))]
    lines += ["%s %s only in grade" % (noun, name) for name in sorted(set(grade) - set(base))]
    return lines


def same_file(first, second):
    try:
        return os.path.samefile(first, second)
    except OSError:
        return False


def open_text(path):
    try:
        return open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise ReadError("%s: %s" % (path, error.strerror))


# lef

class Macro:
    def __init__(self):
        self.statements = {}
        self.pins = {}
        self.obstructions = 0


class LefPin:
    def __init__(self):
        self.direction = None
        self.use = None
        self.extras = []
        self.ports = []


def lef_macro_statements(path):
    statements = []
    words = []
    start = None
    inside = False
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if not inside:
                if text.split() == ["MACRO", MACRO]:
                    inside = True
                continue
            line_words = text.split()
            if not words:
                start = number
                if line_words[0] in ("PIN", "PORT", "OBS", "END") and line_words[-1] != ";":
                    if line_words == ["END", MACRO]:
                        return statements
                    statements.append((number, line_words))
                    continue
            words.extend(line_words)
            if words[-1].endswith(";"):
                if words[-1] != ";":
                    words[-1] = words[-1][:-1]
                    words.append(";")
                statements.append((start, words))
                words = []
    if not inside:
        raise ReadError("%s: no MACRO %s" % (path, MACRO))
    raise ReadError("%s: MACRO %s has no END" % (path, MACRO))


def read_lef(path):
    statements = lef_macro_statements(path)
    macro = Macro()
    index = 0
    while index < len(statements):
        number, words = statements[index]
        where = "%s:%d" % (path, number)
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro.pins:
                raise ReadError("%s: pin %s appears twice" % (where, words[1]))
            index = read_lef_pin(statements, index, macro, path)
        elif words == ["OBS"]:
            index += 1
            while index < len(statements) and statements[index][1] != ["END"]:
                index += 1
            if index == len(statements):
                raise ReadError("%s: OBS has no END" % where)
            macro.obstructions += 1
            index += 1
        elif words[0] in MACRO_STATEMENTS and words[-1] == ";":
            if words[0] in macro.statements:
                raise ReadError("%s: second %s" % (where, words[0]))
            macro.statements[words[0]] = macro_statement(words, where)
            index += 1
        else:
            raise ReadError("%s: not understood in MACRO %s: %s" % (where, MACRO, " ".join(words)[:80]))

    for key in ("CLASS", "SIZE"):
        if key not in macro.statements:
            raise ReadError("%s: MACRO %s has no %s" % (path, MACRO, key))
    if not macro.pins:
        raise ReadError("%s: MACRO %s has no pins" % (path, MACRO))
    return macro


def macro_statement(words, where):
    values = words[1:-1]
    key = words[0]
    if key == "SIZE":
        if len(values) != 3 or values[1] != "BY":
            raise ReadError("%s: bad SIZE: %s" % (where, " ".join(words)))
        return (decimal(values[0], where), decimal(values[2], where))
    if key == "ORIGIN":
        if len(values) != 2:
            raise ReadError("%s: bad ORIGIN: %s" % (where, " ".join(words)))
        return tuple(decimal(value, where) for value in values)
    if key == "SYMMETRY":
        if not values or not set(values) <= {"X", "Y", "R90"}:
            raise ReadError("%s: bad SYMMETRY: %s" % (where, " ".join(words)))
        return tuple(sorted(set(values)))
    if key == "FOREIGN":
        if len(values) not in (1, 3, 4):
            raise ReadError("%s: bad FOREIGN: %s" % (where, " ".join(words)))
        offset = tuple(decimal(value, where) for value in values[1:3])
        return (values[0],) + offset + tuple(values[3:])
    if not values:
        raise ReadError("%s: empty %s" % (where, key))
    return " ".join(values)


def read_lef_pin(statements, index, macro, path):
    name = statements[index][1][1]
    pin = LefPin()
    macro.pins[name] = pin
    index += 1
    while index < len(statements):
        number, words = statements[index]
        where = "%s:%d" % (path, number)
        if words == ["END", name]:
            return index + 1
        if words == ["PORT"]:
            index = read_lef_port(statements, index + 1, pin, path)
            continue
        if words[-1] != ";" or len(words) < 3:
            raise ReadError("%s: not understood in PIN %s: %s" % (where, name, " ".join(words)[:80]))
        if words[0] == "DIRECTION":
            pin.direction = " ".join(words[1:-1])
        elif words[0] == "USE":
            pin.use = " ".join(words[1:-1])
        elif words[0] in LEF_PIN_EXTRAS or words[0].startswith("ANTENNA"):
            pin.extras.append(" ".join(words[:-1]))
        else:
            raise ReadError("%s: not understood in PIN %s: %s" % (where, name, " ".join(words)[:80]))
        index += 1
    raise ReadError("%s: PIN %s has no END" % (path, name))


def read_lef_port(statements, index, pin, path):
    shapes = []
    layer = None
    port_class = ""
    while index < len(statements):
        number, words = statements[index]
        where = "%s:%d" % (path, number)
        index += 1
        if words == ["END"]:
            pin.ports.append((port_class, tuple(sorted(shapes))))
            return index
        if words[-1] != ";":
            raise ReadError("%s: not understood in PORT: %s" % (where, " ".join(words)[:80]))
        values = words[1:-1]
        mask = ""
        if words[0] in ("RECT", "POLYGON", "VIA") and values[:1] == ["MASK"]:
            mask = values[1]
            values = values[2:]
        if words[0] == "LAYER" and values:
            layer = " ".join(values)
        elif words[0] == "CLASS" and len(values) == 1:
            port_class = values[0]
        elif words[0] == "WIDTH" and len(values) == 1:
            decimal(values[0], where)
        elif layer is None and words[0] in ("RECT", "POLYGON"):
            raise ReadError("%s: %s before any LAYER" % (where, words[0]))
        elif words[0] == "RECT" and len(values) == 4:
            shapes.append((layer, "RECT", mask, rectangle(*(decimal(value, where) for value in values))))
        elif words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
            shapes.append((layer, "POLYGON", mask, tuple(decimal(value, where) for value in values)))
        elif words[0] == "VIA" and len(values) == 3:
            point = tuple(decimal(value, where) for value in values[:2])
            shapes.append((values[2], "VIA", mask, point))
        else:
            raise ReadError("%s: not understood in PORT: %s" % (where, " ".join(words)[:80]))
    raise ReadError("%s: PORT has no END" % path)


def lef_shape(shape):
    layer, kind, mask, values = shape
    text = "%s %s %s" % (layer, kind, show(values))
    return text + " mask " + mask if mask else text


def compare_engine(arguments):
    report = Report("engine drop-in")
    print("base %s" % arguments.base)
    print("grade %s" % arguments.grade)
    if same_file(arguments.base, arguments.grade):
        report.note("base and grade are the same file, so every check must pass")
    try:
        base = read_lef(arguments.base)
        grade = read_lef(arguments.grade)
    except ReadError as error:
        print("FAIL cannot compare: %s" % error)
        return 2

    # macro statements
    defaults = {"ORIGIN": (Decimal(0), Decimal(0))}
    for key in MACRO_STATEMENTS:
        if key not in base.statements and key not in grade.statements:
            if key in ("ORIGIN", "SYMMETRY"):
                fallback = "0 0, the LEF default" if key == "ORIGIN" else "no symmetry"
                report.check(key.lower(), [], "not stated in either (%s)" % fallback)
            continue
        values = [side.statements.get(key, defaults.get(key)) for side in (base, grade)]
        texts = [show(value) if value is not None else "not stated" for value in values]
        if key == "SIZE":
            texts = ["%s by %s um" % tuple(show(side) for side in value) for value in values]
        differences = [] if values[0] == values[1] else ["base %s, grade %s" % tuple(texts)]
        report.check(key.lower(), differences, texts[0])

    # pins
    report.check("pin names", name_sets(base.pins, grade.pins, "pin"), "%d in both" % len(base.pins))
    common = sorted(set(base.pins) & set(grade.pins))
    attributes = []
    shapes = []
    layers = Counter()
    for name in common:
        first, second = base.pins[name], grade.pins[name]
        for label, one, other in (("direction", first.direction, second.direction), ("use", first.use, second.use)):
            if one != other:
                attributes.append("pin %s %s: base %s, grade %s" % (name, label, one, other))
        if sorted(first.extras) != sorted(second.extras):
            for line in pair_up(first.extras, second.extras, str):
                attributes.append("pin %s: %s" % (name, line))
        if sorted(first.ports) != sorted(second.ports):
            base_shapes = [shape for _, port in first.ports for shape in port]
            grade_shapes = [shape for _, port in second.ports for shape in port]
            lines = pair_up(base_shapes, grade_shapes, lef_shape)
            if not lines:
                lines = ["the same shapes in other ports or port classes (%d ports in base, %d in grade)"
                         % (len(first.ports), len(second.ports))]
            shapes += ["pin %s: %s" % (name, line) for line in lines]
        for _, port in first.ports:
            layers.update(shape[0] for shape in port)
    report.check("pin attributes", attributes, "direction and use of %d pins agree" % len(common))
    report.check("pin shapes", shapes, "%d pins, %d shapes (%s)" % (
        len(common), sum(layers.values()), ", ".join("%s %d" % item for item in sorted(layers.items()))))

    report.note("obstructions (OBS) not compared: %d block(s) in base, %d in grade"
                % (base.obstructions, grade.obstructions))
    return report.finish()


# def

class Layout:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.pins = {}
        self.engines = {}
        self.blockages = []
        self.pad_layer_shapes = {}
        self.ended = False


def points(words, index, where, previous=None, extension=False):
    # one point "( x y )", with "*" for the previous point's value where a path allows it
    if words[index:index + 1] != ["("]:
        raise ReadError("%s: expected a point at: %s" % (where, " ".join(words[index:index + 4])))
    end = index + 3
    if extension and end < len(words) and words[end] != ")":
        end += 1
    if end >= len(words) or words[end] != ")":
        raise ReadError("%s: broken point: %s" % (where, " ".join(words[index:index + 5])))
    values = []
    for axis, text in enumerate(words[index + 1:index + 3]):
        if text == "*" and previous is not None:
            values.append(previous[axis])
        else:
            values.append(text)
    return values, end + 1


class DefReader:
    def __init__(self, path):
        self.path = path
        self.layout = Layout()
        self.lines = None

    def where(self, number):
        return "%s:%d" % (self.path, number)

    def microns(self, text, where):
        if self.layout.units is None:
            raise ReadError("%s: coordinates before UNITS" % where)
        if not text.lstrip("-").isdigit():
            raise ReadError("%s: not a coordinate: %s" % (where, text))
        return Decimal(int(text)) / self.layout.units

    def point(self, words, index, where):
        values, index = points(words, index, where)
        return tuple(self.microns(value, where) for value in values), index

    def read(self):
        declared = {}
        found = {}
        with open_text(self.path) as handle:
            self.lines = enumerate(handle, 1)
            for number, line in self.lines:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                words = text.split()
                key = words[0]
                if key == "END" and words[1:] == ["DESIGN"]:
                    self.layout.ended = True
                    break
                if key == "DESIGN" and len(words) == 3:
                    self.layout.design = words[1]
                elif key == "UNITS":
                    if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                        raise ReadError("%s: bad UNITS: %s" % (self.where(number), text))
                    self.layout.units = Decimal(int(words[3]))
                elif key == "DIEAREA":
                    self.read_die(words, number)
                elif key in ("PINS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise ReadError("%s: bad section header: %s" % (self.where(number), text[:80]))
                    if key in declared:
                        raise ReadError("%s: second %s section" % (self.where(number), key))
                    declared[key] = int(words[1])
                    found[key] = getattr(self, "read_" + key.lower())()
                elif key in SKIPPED_DEF_SECTIONS:
                    self.skip(key)
        self.lines = None

        layout = self.layout
        if not layout.ended:
            raise ReadError("%s: no END DESIGN, the file is cut short" % self.path)
        for key, value in (("DESIGN", layout.design), ("UNITS", layout.units), ("DIEAREA", layout.die)):
            if value is None:
                raise ReadError("%s: no %s" % (self.path, key))
        for key in ("PINS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS"):
            if key not in declared:
                raise ReadError("%s: no %s section" % (self.path, key))
            if found[key] != declared[key]:
                raise ReadError("%s: %s declares %d entries but holds %d" % (self.path, key, declared[key], found[key]))
        return layout

    def skip(self, section):
        for number, line in self.lines:
            if line.lstrip().startswith("END ") and line.split()[1:] == [section]:
                return
        raise ReadError("%s: %s section has no END" % (self.path, section))

    def statements(self, section):
        words = []
        start = None
        for number, line in self.lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not words:
                if text.split() == ["END", section]:
                    return
                if not text.startswith("-"):
                    raise ReadError("%s: not understood in %s: %s" % (self.where(number), section, text[:80]))
                start = number
            words.extend(text.split())
            if words[-1] == ";":
                yield start, words[:-1]
                words = []
        raise ReadError("%s: %s section has no END" % (self.path, section))

    def read_die(self, words, number):
        where = self.where(number)
        while words[-1] != ";":
            following = next(self.lines, None)
            if following is None:
                raise ReadError("%s: DIEAREA has no end" % where)
            words = words + following[1].split()
        corners = []
        index = 1
        while index < len(words) - 1:
            corner, index = self.point(words, index, where)
            corners.append(corner)
        if len(corners) < 2:
            raise ReadError("%s: bad DIEAREA" % where)
        if len(corners) == 2:
            corners = [rectangle(*corners[0], *corners[1])]
        self.layout.die = tuple(corners)

    # pins
    def read_pins(self):
        count = 0
        for number, words in self.statements("PINS"):
            count += 1
            self.read_pin(words, self.where(number))
        return count

    def read_pin(self, words, where):
        groups = split_groups(words)
        if len(groups[0]) != 2:
            raise ReadError("%s: bad pin: %s" % (where, " ".join(words)[:80]))
        name = groups[0][1]
        if name in self.layout.pins:
            raise ReadError("%s: pin %s appears twice" % (where, name))
        pin = {"net": None, "special": False, "direction": None, "use": None, "extras": []}
        ports = []

        def port():
            if not ports:
                ports.append({"shapes": [], "placement": ()})
            return ports[-1]

        for group in groups[1:]:
            key = group[0] if group else ""
            values = group[1:]
            if key in ("NET", "DIRECTION", "USE") and len(values) == 1:
                pin[key.lower()] = values[0]
            elif key == "SPECIAL" and not values:
                pin["special"] = True
            elif key == "PORT" and not values:
                ports.append({"shapes": [], "placement": ()})
            elif key in ("LAYER", "POLYGON") and values:
                port()["shapes"].append(self.pin_shape(key, values, where))
            elif key == "VIA" and len(values) >= 5:
                mask = values[2] if values[1] == "MASK" else ""
                location, end = self.point(values, 3 if mask else 1, where)
                if end != len(values):
                    raise ReadError("%s: bad pin VIA: %s" % (where, " ".join(group)))
                port()["shapes"].append((values[0], "VIA", mask, location))
            elif key in ("PLACED", "FIXED", "COVER") and len(values) == 5:
                location, end = self.point(values, 0, where)
                if values[end] not in ORIENTATIONS:
                    raise ReadError("%s: bad orientation: %s" % (where, " ".join(group)))
                if port()["placement"]:
                    raise ReadError("%s: pin %s placed twice in one port" % (where, name))
                port()["placement"] = (key, location, values[end])
            elif key in DEF_PIN_EXTRAS or key.startswith("ANTENNA"):
                pin["extras"].append(" ".join(group))
            else:
                raise ReadError("%s: not understood in pin %s: + %s" % (where, name, " ".join(group)[:80]))
        pin["ports"] = [(tuple(sorted(entry["shapes"])), entry["placement"]) for entry in ports]
        self.layout.pins[name] = pin

    def pin_shape(self, key, values, where):
        layer = values[0]
        index = 1
        mask = ""
        while index < len(values) and values[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
            if values[index] == "MASK":
                mask = values[index + 1]
            index += 2
        corners = []
        while index < len(values):
            corner, index = self.point(values, index, where)
            corners.append(corner)
        if key == "LAYER" and len(corners) == 2:
            return (layer, "RECT", mask, rectangle(*corners[0], *corners[1]))
        if key == "POLYGON" and len(corners) >= 3:
            return (layer, "POLYGON", mask, tuple(corners))
        raise ReadError("%s: bad pin shape: %s %s" % (where, key, " ".join(values)[:80]))

    # components
    def read_components(self):
        # most lines are one whole component of the kit, so only the engines are split into words
        count = 0
        pending = None
        start = None
        for number, line in self.lines:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if pending is None:
                if text.startswith("- "):
                    count += 1
                    if text.endswith(";"):
                        if " %s " % MACRO in text:
                            self.read_engine(text.split()[:-1], self.where(number))
                        continue
                    pending = [text]
                    start = number
                    continue
                if text.split() == ["END", "COMPONENTS"]:
                    return count
                raise ReadError("%s: not understood in COMPONENTS: %s" % (self.where(number), text[:80]))
            if not text.startswith("+") and text != ";":
                raise ReadError("%s: not understood in COMPONENTS: %s" % (self.where(number), text[:80]))
            pending.append(text)
            if text.endswith(";"):
                words = " ".join(pending).split()
                if len(words) > 2 and words[2] == MACRO:
                    self.read_engine(words[:-1], self.where(start))
                pending = None
        raise ReadError("%s: COMPONENTS section has no END" % self.path)

    def read_engine(self, words, where):
        groups = split_groups(words)
        if len(groups[0]) != 3:
            raise ReadError("%s: bad component: %s" % (where, " ".join(words)[:80]))
        if groups[0][2] != MACRO:
            return
        name = groups[0][1]
        if name in self.layout.engines:
            raise ReadError("%s: component %s appears twice" % (where, name))
        placement = None
        for group in groups[1:]:
            key = group[0] if group else ""
            if key in ("PLACED", "FIXED", "COVER") and len(group) == 6 and group[5] in ORIENTATIONS:
                location, _ = self.point(group, 1, where)
                placement = (key, location, group[5])
            elif key == "UNPLACED" and len(group) == 1:
                placement = (key, (), "")
            elif key not in COMPONENT_OPTIONS:
                raise ReadError("%s: not understood in component %s: + %s" % (where, name, " ".join(group)[:80]))
        if placement is None:
            raise ReadError("%s: component %s has no placement status" % (where, name))
        self.layout.engines[name] = placement

    # blockages
    def read_blockages(self):
        count = 0
        for number, words in self.statements("BLOCKAGES"):
            count += 1
            self.layout.blockages.append(self.read_blockage(words, self.where(number)))
        return count

    def read_blockage(self, words, where):
        if len(words) < 2 or words[1] not in ("LAYER", "PLACEMENT"):
            raise ReadError("%s: bad blockage: %s" % (where, " ".join(words)[:80]))
        kind = words[1]
        index = 2
        layer = ""
        if kind == "LAYER":
            if len(words) < 3:
                raise ReadError("%s: layer blockage without a layer" % where)
            layer = words[2]
            index = 3
        options = []
        while index < len(words) and words[index] == "+":
            key = words[index + 1] if index + 1 < len(words) else ""
            if key not in BLOCKAGE_OPTIONS:
                raise ReadError("%s: not understood in blockage: + %s" % (where, key))
            length = BLOCKAGE_OPTIONS[key]
            options.append(" ".join(words[index + 1:index + 2 + length]))
            index += 2 + length
        shapes = []
        while index < len(words):
            key = words[index]
            corners = []
            index += 1
            while index < len(words) and words[index] == "(":
                corner, index = self.point(words, index, where)
                corners.append(corner)
            if key == "RECT" and len(corners) == 2:
                shapes.append(("RECT", rectangle(*corners[0], *corners[1])))
            elif key == "POLYGON" and len(corners) >= 3:
                shapes.append(("POLYGON", tuple(corners)))
            else:
                raise ReadError("%s: bad blockage shape: %s" % (where, " ".join(words)[:80]))
        if not shapes:
            raise ReadError("%s: blockage without a shape" % where)
        return (kind, layer, tuple(sorted(options)), tuple(sorted(shapes)))

    # special nets
    def read_specialnets(self):
        count = 0
        for number, words in self.statements("SPECIALNETS"):
            count += 1
            where = "%s (special net from line %d)" % (self.path, number)
            if len(words) < 2:
                raise ReadError("%s: bad special net" % where)
            if words[1] in self.layout.pad_layer_shapes:
                raise ReadError("%s: special net %s appears twice" % (where, words[1]))
            self.layout.pad_layer_shapes[words[1]] = self.read_special_net(words, where)
        return count

    def read_special_net(self, words, where):
        index = 2
        while index < len(words) and words[index] == "(":
            try:
                index = words.index(")", index) + 1
            except ValueError:
                raise ReadError("%s: broken connection in special net %s" % (where, words[1]))
        wires = []
        while index < len(words):
            if words[index] != "+" or index + 1 == len(words):
                raise ReadError("%s: not understood in special net %s: %s"
                                % (where, words[1], " ".join(words[index:index + 6])))
            key = words[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.read_wiring(words, index, wires, where)
            elif key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                if words[index:index + 1] == ["+"] and words[index + 1:index + 2] == ["MASK"]:
                    index += 3
                corners = []
                while index < len(words) and words[index] == "(":
                    corner, index = self.point(words, index, where)
                    corners.append(corner)
                if len(corners) != 2 if key == "RECT" else len(corners) < 3:
                    raise ReadError("%s: bad %s in special net %s" % (where, key, words[1]))
                shape = rectangle(*corners[0], *corners[1]) if key == "RECT" else tuple(corners)
                if layer == PAD_LAYER:
                    wires.append((layer, key, Decimal(0), "", shape))
            elif key == "VIA":
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    index += 1
                while index < len(words) and words[index] == "(":
                    _, index = self.point(words, index, where)
            elif key in SPECIAL_NET_OPTIONS:
                index += SPECIAL_NET_OPTIONS[key]
            else:
                raise ReadError("%s: not understood in special net %s: + %s" % (where, words[1], key))
        return wires

    def read_wiring(self, words, index, wires, where):
        while True:
            if index + 2 > len(words):
                raise ReadError("%s: wiring cut short" % where)
            layer = words[index]
            width = self.microns(words[index + 1], where)
            index += 2
            shape = ""
            while words[index:index + 1] == ["+"] and index + 2 < len(words) and words[index + 1] in ("SHAPE", "STYLE"):
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            path = []
            previous = None
            while index < len(words) and words[index] not in ("+", "NEW"):
                word = words[index]
                if word == "(":
                    values, index = points(words, index, where, previous, extension=True)
                    previous = values
                    path.append(tuple(self.microns(value, where) for value in values))
                elif word == "MASK":
                    index += 2
                elif path:
                    index += 1
                    if index < len(words) and words[index] in ORIENTATIONS:
                        index += 1
                    if words[index:index + 1] == ["DO"]:
                        if index + 7 > len(words) or words[index + 2] != "BY" or words[index + 4] != "STEP":
                            raise ReadError("%s: bad via array: %s" % (where, " ".join(words[index - 1:index + 7])))
                        index += 7
                else:
                    raise ReadError("%s: not understood in wiring: %s" % (where, " ".join(words[index:index + 6])))
            if not path:
                raise ReadError("%s: wiring on %s without points" % (where, layer))
            if layer == PAD_LAYER:
                wires.append((layer, "WIRE", width, shape, tuple(path)))
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index


def split_groups(words):
    groups = [[]]
    for word in words:
        if word == "+":
            groups.append([])
        else:
            groups[-1].append(word)
    return groups


def read_def(path):
    layout = DefReader(path).read()
    if layout.design != DESIGN:
        raise ReadError("%s: DESIGN is %s, not %s" % (path, layout.design, DESIGN))
    if not layout.pins:
        raise ReadError("%s: PINS holds no pins" % path)
    return layout


def read_bumps(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle, parse_float=Decimal)
    except OSError as error:
        raise ReadError("%s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise ReadError("%s: %s" % (path, error))
    power = table.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict) or not sources:
        raise ReadError("%s: no [power] sources" % path)
    bumps = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries:
            raise ReadError("%s: sources.%s holds no points" % (path, net))
        points = []
        for entry in entries:
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, Decimal)) and not isinstance(value, bool) for value in entry[1:])):
                text = ", ".join(str(value) for value in entry) if isinstance(entry, list) else str(entry)
                raise ReadError("%s: sources.%s has an entry that is not [layer, x, y]: [%s]" % (path, net, text))
            points.append((entry[0], Decimal(entry[1]), Decimal(entry[2])))
        bumps[net] = points
    others = sorted(key for key in table if key != "power")
    others += sorted("power." + key for key in power if key != "sources")
    return bumps, others


def describe_outline(corners):
    if len(corners) == 1:
        return "( %s ) ( %s )" % (show(corners[0][:2]), show(corners[0][2:]))
    return " ".join("( %s )" % show(corner) for corner in corners)


def describe_placement(placement):
    if not placement:
        return "not placed"
    status, location, orientation = placement
    if not location:
        return status
    return "%s ( %s ) %s" % (status, show(location), orientation)


def describe_def_shape(shape):
    layer, kind, mask, values = shape
    if kind == "POLYGON":
        values = [show(corner) for corner in values]
        text = "%s POLYGON %s" % (layer, " / ".join(values))
    else:
        text = "%s %s %s" % (layer, kind, show(values))
    return text + " mask " + mask if mask else text


def describe_port(port):
    shapes, placement = port
    return "%s at %s" % ("; ".join(describe_def_shape(shape) for shape in shapes), describe_placement(placement))


def describe_blockage(blockage):
    kind, layer, options, shapes = blockage
    words = [kind.lower()] + ([layer] if layer else []) + ["+ " + option for option in options]
    for shape_kind, values in shapes:
        if shape_kind == "RECT":
            words.append("rect %s" % show(values))
        else:
            words.append("polygon %s" % " / ".join(show(corner) for corner in values))
    return " ".join(words)


def describe_wire(wire):
    layer, kind, width, shape, values = wire
    if kind == "WIRE":
        text = "%s width %s path %s" % (layer, show(width), " to ".join("( %s )" % show(point) for point in values))
        return text + " shape " + shape if shape else text
    return "%s %s %s" % (layer, kind, show(values))


def pin_differences(name, first, second):
    lines = []
    for key in ("net", "special", "direction", "use"):
        if first[key] != second[key]:
            lines.append(("attributes", "pin %s %s: base %s, grade %s" % (name, key, first[key], second[key])))
    for line in pair_up(first["extras"], second["extras"], str):
        lines.append(("attributes", "pin %s: %s" % (name, line)))
    if first["ports"] == second["ports"]:
        return lines
    if len(first["ports"]) != len(second["ports"]):
        lines.append(("shapes", "pin %s has %d ports in base, %d in grade"
                      % (name, len(first["ports"]), len(second["ports"]))))
        for line in pair_up(first["ports"], second["ports"], describe_port):
            lines.append(("shapes", "pin %s: %s" % (name, line)))
        return lines
    for number, (one, other) in enumerate(zip(sorted(first["ports"]), sorted(second["ports"]))):
        label = "pin %s" % name if len(first["ports"]) == 1 else "pin %s port %d" % (name, number + 1)
        if one[1] != other[1]:
            lines.append(("placement", "%s: base %s, grade %s"
                          % (label, describe_placement(one[1]), describe_placement(other[1]))))
        for line in pair_up(one[0], other[0], describe_def_shape):
            lines.append(("shapes", "%s: %s" % (label, line)))
    return lines


def pads(layout, pad):
    found = Counter()
    for net in SUPPLY_NETS:
        for _, kind, width, _, values in layout.pad_layer_shapes.get(net, []):
            if kind == "WIRE" and width == pad:
                found[net] += 1
            elif kind == "RECT" and values[2] - values[0] == pad and values[3] - values[1] == pad:
                found[net] += 1
    return found


def compare_cluster(arguments):
    report = Report("cluster drop-in")
    print("base %s" % arguments.base)
    print("grade %s" % arguments.grade)
    if same_file(arguments.base, arguments.grade):
        report.note("base and grade DEF are the same file, so every DEF check must pass")
    try:
        base = read_def(arguments.base)
        grade = read_def(arguments.grade)
        base_bumps, base_others = read_bumps(arguments.bumps_base)
        grade_bumps, grade_others = read_bumps(arguments.bumps_grade)
    except ReadError as error:
        print("FAIL cannot compare: %s" % error)
        return 2

    # outline
    die = [describe_outline(side.die) for side in (base, grade)]
    report.check("die area", [] if base.die == grade.die else ["base %s, grade %s" % tuple(die)], die[0])

    # pins
    report.check("pin names", name_sets(base.pins, grade.pins, "pin"), "%d in both" % len(base.pins))
    common = sorted(set(base.pins) & set(grade.pins))
    found = {"attributes": [], "shapes": [], "placement": []}
    for name in common:
        for group, line in pin_differences(name, base.pins[name], grade.pins[name]):
            found[group].append(line)
    ports = sum(len(base.pins[name]["ports"]) for name in common)
    shapes = sum(len(port[0]) for name in common for port in base.pins[name]["ports"])
    report.check("pin attributes", found["attributes"], "net, direction and use of %d pins agree" % len(common))
    report.check("pin shapes", found["shapes"], "%d shapes in %d ports agree" % (shapes, ports))
    report.check("pin placement", found["placement"], "status, location and orientation of %d ports agree" % ports)

    # engines
    counts = []
    for label, side in (("base", base), ("grade", grade)):
        if len(side.engines) != ENGINE_COUNT:
            counts.append("%s places %d %s, not %d" % (label, len(side.engines), MACRO, ENGINE_COUNT))
    report.check("engine count", counts, "%d %s in each" % (ENGINE_COUNT, MACRO))
    report.check("engine names", name_sets(base.engines, grade.engines, "instance"),
                 ", ".join(sorted(base.engines)))
    placements = []
    for name in sorted(set(base.engines) & set(grade.engines)):
        if base.engines[name] != grade.engines[name]:
            placements.append("%s: base %s, grade %s" % (name, describe_placement(base.engines[name]),
                                                         describe_placement(grade.engines[name])))
    placed = Counter(placement[0] for placement in base.engines.values())
    statuses = ", ".join("%d %s" % (number, status) for status, number in sorted(placed.items()))
    report.check("engine placement", placements, "%s, locations and orientations agree" % (statuses or "none"))

    # blockages
    problems = pair_up(base.blockages, grade.blockages, describe_blockage)
    if not base.blockages:
        problems.insert(0, "base holds no blockage, so the keep-out is missing")
    kinds = Counter(blockage[0].lower() for blockage in base.blockages)
    report.check("blockages", problems, "%d agree (%s)" % (len(base.blockages), ", ".join(
        "%d %s" % (number, kind) for kind, number in sorted(kinds.items()))))

    # bumps
    if same_file(arguments.bumps_base, arguments.bumps_grade):
        report.note("bumps: --bumps-base and --bumps-grade name the same file %s, so the feed points agree "
                    "by construction" % arguments.bumps_base)
    report.check("bump nets", name_sets(base_bumps, grade_bumps, "net"), ", ".join(sorted(base_bumps)))
    for net in sorted(set(base_bumps) & set(grade_bumps)):
        layers = Counter(point[0] for point in base_bumps[net])
        report.check("bump sources %s" % net,
                     pair_up(base_bumps[net], grade_bumps[net], lambda point: "%s %s" % (point[0], show(point[1:]))),
                     "%d feed points (%s)" % (len(base_bumps[net]), ", ".join(
                         "%s %d" % item for item in sorted(layers.items()))))
    for label, others in (("base", base_others), ("grade", grade_others)):
        if others:
            report.note("bumps: %s file entries not compared: %s" % (label, ", ".join(others)))

    # bump pads in the layout
    pad = arguments.pad_um
    missing = sorted({net for net in SUPPLY_NETS for side in (base, grade) if net not in side.pad_layer_shapes})
    if missing:
        report.check("bump pads", ["no special net %s in base or grade" % net for net in missing], "")
        return report.finish()
    drawn = [pads(base, pad), pads(grade, pad)]
    if not any(drawn):
        widths = Counter(show(width) for net in SUPPLY_NETS for _, kind, width, _, _ in base.pad_layer_shapes[net]
                         if kind == "WIRE")
        held = ", ".join("%d wires %s um wide" % (number, width) for width, number in sorted(widths.items()))
        report.note("bump pads: neither DEF draws a %s um %s pad in SPECIALNETS (%s of %s holds %s), so that wiring was "
                    "not compared and the bumps rest on the TOML files"
                    % (show(pad), PAD_LAYER, PAD_LAYER, " and ".join(SUPPLY_NETS), held or "nothing"))
        straps = sum(1 for net in SUPPLY_NETS if net in base.pins for port in base.pins[net]["ports"]
                     for shape in port[0] if shape[0] == PAD_LAYER)
        if straps:
            report.note("bump pads: the %d %s shapes of the %s pins were compared with the pin shapes"
                        % (straps, PAD_LAYER, " and ".join(SUPPLY_NETS)))
        return report.finish()
    differences = []
    for net in SUPPLY_NETS:
        differences += ["%s %s" % (net, line) for line in
                        pair_up(base.pad_layer_shapes[net], grade.pad_layer_shapes[net], describe_wire)]
    shapes = sum(len(base.pad_layer_shapes[net]) for net in SUPPLY_NETS)
    report.check("bump pads", differences, "%d %s shapes of %s agree, %d of them %s um pads"
                 % (shapes, PAD_LAYER, " and ".join(SUPPLY_NETS), sum(drawn[0].values()), show(pad)))
    return report.finish()


def pad_side(text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise argparse.ArgumentTypeError("not a number: %s" % text)
    if not value.is_finite() or value <= 0:
        raise argparse.ArgumentTypeError("not a pad side: %s" % text)
    return value


def main():
    parser = argparse.ArgumentParser(prog="dropin_compare.py",
                                     description="Compare a speed grade's views with the base views it must drop in for.")
    commands = parser.add_subparsers(dest="command", required=True)
    engine = commands.add_parser("engine", help="the %s abstract, LEF against LEF" % MACRO)
    engine.add_argument("base")
    engine.add_argument("grade")
    cluster = commands.add_parser("cluster", help="the %s layout, DEF against DEF, and its bump feed points" % DESIGN)
    cluster.add_argument("base")
    cluster.add_argument("grade")
    cluster.add_argument("--bumps-base", required=True, help="bump feed points of the base, as sign-off reads them")
    cluster.add_argument("--bumps-grade", required=True)
    cluster.add_argument("--pad-um", type=pad_side, default=Decimal(16), help="bump pad side")
    arguments = parser.parse_args()
    if arguments.command == "engine":
        return compare_engine(arguments)
    return compare_cluster(arguments)


if __name__ == "__main__":
    sys.exit(main())
