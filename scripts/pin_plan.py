"""Outline, pins and supply straps of a level's DEF held to the pin plan."""

import argparse
import collections
import os
import re
import sys
import tomllib

LIMIT = 20


class LayoutError(Exception):
    pass


class PlanError(Exception):
    pass


# DEF reading

# The NETS section and most others are passed over line by line, because the
# check needs only the outline, pins, partitions and special wires.
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", *SECTIONS}
PIN_IGNORED = {"NET", "SPECIAL", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR", "MUSTJOIN"}
NET_IGNORED = {"USE", "VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "FIXEDBUMP"}


def statements(path):
    """(line number, section, tokens) for each statement outside the skipped sections, up to END DESIGN."""
    if not os.path.isfile(path):
        raise LayoutError(f"{path} is missing")
    section = None
    skip = None
    tokens = []
    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            if skip:
                if line.split()[:2] == ["END", skip]:
                    skip = None
                continue
            words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
            index = 0
            while index < len(words):
                word = words[index]
                if not tokens and word == "END":
                    name = words[index + 1] if index + 1 < len(words) else ""
                    if name == "DESIGN":
                        return
                    if name != section:
                        raise LayoutError(f"{path} line {number}: END {name} outside its section")
                    section = None
                    index += 2
                    continue
                if not tokens and section is None:
                    if word in SKIPPED_SECTIONS:
                        skip = word
                        break
                    if word not in STATEMENTS:
                        raise LayoutError(f"{path} line {number}: unexpected {word}")
                tokens.append(word)
                index += 1
                if word == ";":
                    yield number, section, tokens[:-1]
                    if section is None and tokens[0] in SECTIONS:
                        section = tokens[0]
                    tokens = []
    raise LayoutError(f"{path} ends before END DESIGN")


def point_list(tokens, start):
    """Points from tokens[start:] while they are in parentheses, with '*' taken from the point before."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        try:
            close = tokens.index(")", index)
        except ValueError:
            raise LayoutError(f"unclosed point in {' '.join(tokens[:8])} ...")
        values = tokens[index + 1:close]
        if points:
            values = [str(points[-1][place]) if value == "*" else value for place, value in enumerate(values)]
        if len(values) < 2 or not all(value.lstrip("-").isdigit() for value in values):
            raise LayoutError(f"bad point ( {' '.join(tokens[index + 1:close])} )")
        points.append(tuple(int(value) for value in values[:2]))
        index = close + 1
    return points, index


def keyword_groups(tokens):
    """Tokens after each '+', as lists that start with their keyword."""
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    return groups


def box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return min(xs), min(ys), max(xs), max(ys)


# Orientations as (x, y) -> (a x + b y, c x + d y). The turned and flipped
# ones (FW, FE) are left out, so a layout that uses them fails the check.
ROTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
             "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1)}
DEF_ORIENTATIONS = {"R0": "N", "R180": "S", "R90": "W", "R270": "E", "MY": "FN", "MX": "FS"}


def rotate(rectangle, orient):
    a, b, c, d = ROTATIONS[orient]
    x0, y0, x1, y1 = rectangle
    corners = [(a * x + b * y, c * x + d * y) for x in (x0, x1) for y in (y0, y1)]
    return box(corners)


def pin_record(tokens):
    name = tokens[1]
    use = "SIGNAL"
    ports = []
    for keyword, *rest in keyword_groups(tokens):
        if keyword == "PORT" or not ports and keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            ports.append({"shapes": [], "place": None})
        if keyword == "USE":
            use = rest[0]
        elif keyword in ("LAYER", "POLYGON"):
            points, end = point_list(rest, rest.index("("))
            if end != len(rest):
                raise LayoutError(f"pin {name}: unread {' '.join(rest[end:])}")
            ports[-1]["shapes"].append((rest[0], box(points)))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            points, end = point_list(rest, 0)
            if rest[end] not in ROTATIONS:
                raise LayoutError(f"pin {name}: unknown orientation {rest[end]}")
            ports[-1]["place"] = (points[0], rest[end])
        elif keyword not in PIN_IGNORED | {"PORT", "DIRECTION", "VIA"} and not keyword.startswith("ANTENNA"):
            raise LayoutError(f"pin {name}: unexpected + {keyword}")
    shapes = []
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise LayoutError(f"pin {name} is not placed")
        for layer, rectangle in port["shapes"]:
            (x, y), orient = port["place"]
            x0, y0, x1, y1 = rotate(rectangle, orient)
            shapes.append((layer, (x + x0, y + y0, x + x1, y + y1)))
    if not shapes:
        raise LayoutError(f"pin {name} has no shape")
    return name, {"use": use, "shapes": shapes}


def component_record(tokens):
    name, master = tokens[1], tokens[2]
    for keyword, *rest in keyword_groups(tokens):
        if keyword in ("FIXED", "PLACED", "COVER"):
            points, end = point_list(rest, 0)
            return name, {"master": master, "status": keyword, "place": points[0], "orient": rest[end]}
    return name, {"master": master, "status": "UNPLACED", "place": None, "orient": None}


def wire_segments(tokens):
    """Special wires of one net as (layer, width, points), vias and vias' lone points left out."""
    net = tokens[1]
    segments = []
    segment = None

    def finish():
        if segment and len(segment[2]) >= 2:
            segments.append(segment)

    def start(layer, width):
        if not width.isdigit():
            raise LayoutError(f"special net {net}: bad width {width} on {layer}")
        return (layer, int(width), [])

    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            index += 2
            if segment and keyword in ("SHAPE", "STYLE", "MASK"):
                index += 1
                continue
            finish()
            segment = None
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    index += 1
                segment = start(tokens[index], tokens[index + 1])
                index += 2
            elif keyword in ("RECT", "POLYGON"):
                layer = tokens[index]
                points, index = point_list(tokens, index + 1)
                x0, y0, x1, y1 = box(points)
                # A rectangle is taken as a wire along its longer side.
                if x1 - x0 >= y1 - y0:
                    middle = (y0 + y1) // 2
                    segments.append((layer, y1 - y0, [(x0, middle), (x1, middle)]))
                else:
                    middle = (x0 + x1) // 2
                    segments.append((layer, x1 - x0, [(middle, y0), (middle, y1)]))
            elif keyword in NET_IGNORED:
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise LayoutError(f"special net {net}: unexpected + {keyword}")
        elif segment is None:
            raise LayoutError(f"special net {net}: unread {token}")
        elif token == "NEW":
            finish()
            segment = start(tokens[index + 1], tokens[index + 2])
            index += 3
        elif token == "(":
            points, index = point_list(tokens, index)
            segment[2].extend(points)
        elif token == "MASK":
            index += 2
        else:
            # A via ends the wire's points, and DO .. BY .. STEP .. repeats it.
            index += 1
            if tokens[index:index + 1] == ["DO"]:
                index += 7
    finish()
    return net, segments


def read_def(path):
    layout = {"header": {}, "pins": {}, "components": {}, "wires": collections.defaultdict(list)}
    counts = {}
    for number, section, tokens in statements(path):
        try:
            if section == "PINS":
                name, pin = pin_record(tokens)
                layout["pins"][name] = pin
            elif section == "COMPONENTS":
                name, component = component_record(tokens)
                layout["components"][name] = component
            elif section == "SPECIALNETS":
                net, segments = wire_segments(tokens)
                layout["wires"][net] += segments
            if section in SECTIONS:
                counts[section][1] += 1
            elif tokens[0] in SECTIONS:
                counts[tokens[0]] = [int(tokens[1]), 0]
            else:
                layout["header"][tokens[0]] = tokens[1:]
        except (LayoutError, ValueError, IndexError) as error:
            raise LayoutError(f"{path} line {number}: {error}")
    for name, (declared, read) in counts.items():
        if declared != read:
            raise LayoutError(f"{path} declares {declared} {name} and holds {read}")
    for name in ("DESIGN", "UNITS", "DIEAREA"):
        if not layout["header"].get(name):
            raise LayoutError(f"{path} has no {name}")
    if "PINS" not in counts:
        raise LayoutError(f"{path} has no PINS section")
    diearea, end = point_list(layout["header"]["DIEAREA"], 0)
    if len(diearea) != 2 or end != len(layout["header"]["DIEAREA"]):
        raise LayoutError(f"{path}: DIEAREA {' '.join(layout['header']['DIEAREA'])} is not a rectangle")
    layout["design"] = layout["header"]["DESIGN"][0]
    layout["units"] = int(layout["header"]["UNITS"][-1])
    layout["die"] = box(diearea)
    return layout


# Partition abstract

def read_abstract(path, macro, units):
    """Size and pin shapes of one macro of a LEF file, in database units."""
    if not os.path.isfile(path):
        raise LayoutError(f"{path} is missing")
    size = None
    pins = collections.defaultdict(list)
    inside = False
    pin = None
    layer = None
    with open(path, errors="replace") as source:
        for number, line in enumerate(source, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise LayoutError(f"{path} line {number}: macro {macro} has its origin off its corner")
            elif words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                values = [round(float(value) * units) for value in words[-5:-1]]
                pins[pin].append((layer, tuple(values)))
        else:
            raise LayoutError(f"{path} has no macro {macro}" if not inside else f"{path} ends inside macro {macro}")
    if size is None or not pins:
        raise LayoutError(f"{path}: macro {macro} has no size or no pins")
    return size, pins


def partition_view(arguments, master, units):
    if arguments.abstract:
        return (arguments.abstract,) + read_abstract(arguments.abstract, master, units)
    layout = read_def(arguments.partition_def)
    if layout["design"] != master:
        raise LayoutError(f"{arguments.partition_def} holds {layout['design']}, not {master}")
    if layout["units"] != units:
        raise LayoutError(f"{arguments.partition_def} has {layout['units']} units a micron, the top {units}")
    x0, y0, x1, y1 = layout["die"]
    pins = {name: [(layer, (a - x0, b - y0, c - x0, d - y0)) for layer, (a, b, c, d) in pin["shapes"]]
            for name, pin in layout["pins"].items()}
    return arguments.partition_def, (x1 - x0, y1 - y0), pins


# The plan

def expand(ports):
    names = []
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
        if match:
            first, last = int(match[2]), int(match[3])
            names += [f"{match[1]}[{bit}]" for bit in range(first, last + 1)]
        else:
            names.append(port)
    return names


def read_plan(path, level):
    if not os.path.isfile(path):
        raise PlanError(f"{path} is missing")
    with open(path, "rb") as source:
        try:
            plan = tomllib.load(source)
        except tomllib.TOMLDecodeError as error:
            raise PlanError(f"{path}: {error}")
    if level not in plan:
        raise PlanError(f"{path} has no plan for {level}")
    return plan


# Misses

def edge_of(rectangle, die):
    x0, y0, x1, y1 = rectangle
    return [name for name, touches in (("south", y0 == die[1]), ("north", y1 == die[3]),
                                       ("west", x0 == die[0]), ("east", x1 == die[2])) if touches]


def along(rectangle, edge):
    x0, y0, x1, y1 = rectangle
    return (x0 + x1) / 2 if edge in ("south", "north") else (y0 + y1) / 2


def axis(edge):
    return "x" if edge in ("south", "north") else "y"


def order_miss(row, names, expected):
    """One line for the stretch of a row whose pins stand in another order than the plan's."""
    if names == expected:
        return None
    first = next(index for index, (name, plan) in enumerate(zip(names, expected)) if name != plan)
    last = max(index for index, (name, plan) in enumerate(zip(names, expected)) if name != plan)
    found = names[first:last + 1]
    planned = expected[first:last + 1]
    if len(found) > 6:
        found = found[:3] + ["..."] + found[-2:]
        planned = planned[:3] + ["..."] + planned[-2:]
    return f"{row} pins out of order: {' '.join(found)}, plan has {' '.join(planned)}"


class Check:
    def __init__(self, plan, level, layout, view):
        self.plan = plan
        self.level = level
        self.level_plan = plan[level]
        self.layout = layout
        self.view = view
        self.units = layout["units"]
        self.misses = []
        self.figures = []

    def miss(self, text):
        self.misses.append(text)

    def dbu(self, value):
        return round(value * self.units)

    def text(self, value):
        return f"{value / self.units:.2f}"

    def run(self):
        self.die()
        partitions = self.partitions() if "partitions" in self.level_plan else {}
        self.pins(partitions)
        self.straps()

    # Outline

    def die(self):
        planned = tuple(self.dbu(value) for value in self.level_plan["die"])
        found = self.layout["die"]
        if found != planned:
            self.miss(f"die is {' '.join(map(self.text, found))} um, plan has {' '.join(map(self.text, planned))} um")
        self.figures.append(f"die {self.text(found[2] - found[0])} x {self.text(found[3] - found[1])} um")

    # Partitions in the top

    def partitions(self):
        plan = self.level_plan["partitions"]
        source, size, _ = self.view
        partition_die = [self.dbu(value) for value in self.plan[plan["master"]]["die"]]
        planned_size = (partition_die[2] - partition_die[0], partition_die[3] - partition_die[1])
        if size != planned_size:
            self.miss(f"partition {plan['master']} in {source} is {self.text(size[0])} x {self.text(size[1])} um, "
                      f"plan has {self.text(planned_size[0])} x {self.text(planned_size[1])} um")
        placed = {}
        for name, orient in plan["instances"]:
            component = self.layout["components"].get(name)
            if component is None:
                self.miss(f"partition {name} is missing")
                continue
            if component["master"] != plan["master"]:
                self.miss(f"partition {name} is a {component['master']}, plan has {plan['master']}")
                continue
            if component["place"] is None:
                self.miss(f"partition {name} is not placed")
                continue
            if component["orient"] != DEF_ORIENTATIONS[orient]:
                self.miss(f"partition {name} is placed {component['orient']}, plan has {DEF_ORIENTATIONS[orient]}")
                if component["orient"] not in ROTATIONS:
                    continue
            x, y = component["place"]
            if y != self.dbu(plan["y"]):
                self.miss(f"partition {name} stands at y = {self.text(y)} um, plan has {plan['y']:.2f} um")
            width, height = size
            if component["orient"] in ("W", "E"):
                width, height = height, width
            placed[name] = {"x": x, "y": y, "orient": component["orient"], "box": (x, y, x + width, y + height)}
        boxes = [(name, placed[name]["box"]) for name, _ in plan["instances"] if name in placed]
        for (west, west_box), (east, east_box) in zip(boxes, boxes[1:]):
            channel = east_box[0] - west_box[2]
            if channel != self.dbu(plan["channel"]):
                self.miss(f"the channel from {west} to {east} is {self.text(channel)} um, "
                          f"plan has {plan['channel']:.2f} um")
        self.figures.append(f"{len(placed)} partitions")
        return placed

    def partition_pin(self, placed, name):
        """Centre of a partition pin in the top, from the abstract and the partition's place."""
        _, size, pins = self.view
        shapes = pins.get(name)
        if not shapes:
            return None
        pin_box = box([corner for _, shape in shapes for corner in (shape[:2], shape[2:])])
        # Orient about the origin, then move the partition's lower left corner to its place.
        x0, y0, _, _ = rotate((0, 0, size[0], size[1]), placed["orient"])
        p0, q0, p1, q1 = rotate(pin_box, placed["orient"])
        return placed["x"] - x0 + (p0 + p1) / 2, placed["y"] - y0 + (q0 + q1) / 2

    # Pins

    def pins(self, partitions):
        pins = self.layout["pins"]
        planned = set()
        signal_count = 0
        for row in self.level_plan["rows"]:
            names = expand(row["ports"])
            if not names:
                raise PlanError(f"row {row['name']} of {self.level} has no ports")
            planned.update(names)
            signal_count += len(names)
            self.row(row, names, partitions)
        for name in self.level_plan["supplies"]:
            if name not in pins:
                self.miss(f"supply pin {name} is missing")
            planned.add(name)
        for name in sorted(set(pins) - planned):
            self.miss(f"pin {name} is not in the plan")
        self.figures.append(f"{signal_count} signal pins in {len(self.level_plan['rows'])} rows")

    def slots(self, row, count):
        if "spread" in row:
            first, last = (self.dbu(value) for value in row["spread"])
            step = (last - first) / count
            return first + step / 2, step
        if "start" in row:
            return self.dbu(row["start"]), self.dbu(row["pitch"])
        return None, None

    def row(self, row, names, partitions):
        label = row["name"]
        edge = row["edge"]
        coordinate = axis(edge)
        die = self.layout["die"]
        start, step = self.slots(row, len(names))
        tolerance = self.dbu(row.get("tolerance", 0.0))
        band = self.band(row, partitions) if "band" in row else None
        good = {}
        for index, name in enumerate(names):
            pin = self.layout["pins"].get(name)
            if pin is None:
                self.miss(f"pin {name} is missing")
                continue
            layers = sorted({layer for layer, _ in pin["shapes"]})
            if layers != [row["layer"]]:
                self.miss(f"pin {name} is on {' and '.join(layers)}, plan has {row['layer']}")
                continue
            rectangle = box([corner for _, shape in pin["shapes"] for corner in (shape[:2], shape[2:])])
            edges = edge_of(rectangle, die)
            if edge not in edges:
                found = f"on the {' and '.join(edges)} edge" if edges else "off the die's edges"
                self.miss(f"pin {name} is {found}, plan has the {edge} edge")
                continue
            place = along(rectangle, edge)
            if "east_of" in row:
                limit, where = row["east_of"]
                if place < self.dbu(limit):
                    self.miss(f"{label} pin {name} at x = {self.text(place)} um is west of {where} ({limit:.2f} um)")
                    continue
            if band and not band[0] <= place <= band[1]:
                self.miss(f"{label} pin {name} at x = {self.text(place)} um is outside the lane band "
                          f"(x = {self.text(band[0])} to {self.text(band[1])} um)")
                continue
            if "under" in row:
                partition, pin_name = self.under(row, name)
                if partition is None:
                    raise PlanError(f"pin {name} has no partition to stand under")
                if partition not in partitions:
                    continue
                target = self.partition_pin(partitions[partition], pin_name)
                if target is None:
                    self.miss(f"partition pin {partition} {pin_name} is missing from {self.view[0]}")
                    continue
                distance = abs(place - target[0])
                if distance > tolerance:
                    self.miss(f"pin {name} is {self.text(distance)} um from {partition} {pin_name}, "
                              f"over {self.text(tolerance)} um")
                    continue
            if start is not None:
                # A pin on another pin's slot is a fault of order, not of place.
                slot = round((place - start) / step)
                nearest = start + min(max(slot, 0), len(names) - 1) * step
                if abs(place - nearest) > tolerance:
                    own = start + index * step
                    self.miss(f"pin {name} at {coordinate} = {self.text(place)} um, plan has {self.text(own)} um "
                              f"(within {self.text(tolerance)} um)")
                    continue
            good[name] = place
        self.row_order(row, names, good, start, step)

    def under(self, row, name):
        bit = int(re.fullmatch(rf"{row['under']}\[(\d+)\]", name)[1])
        instances = self.level_plan["partitions"]["instances"]
        index = bit // row["bits"]
        partition = instances[index][0] if index < len(instances) else None
        return partition, f"{row['under']}[{bit % row['bits']}]"

    def band(self, row, partitions):
        west, east, width = row["band"]
        if west not in partitions or east not in partitions:
            return None
        middle = (partitions[west]["box"][2] + partitions[east]["box"][0]) / 2
        half = self.dbu(width) / 2
        return middle - half, middle + half

    def row_order(self, row, names, good, start, step):
        label = row["name"]
        expected = [name for name in names if name in good]
        if len(expected) < 2 or "under" in row:
            return
        if start is not None:
            descending = step < 0
        else:
            descending = row.get("order", "east") in ("west", "south")
        found = sorted(expected, key=lambda name: good[name], reverse=descending)
        line = order_miss(label, found, expected)
        if line:
            self.miss(line)
            return
        places = [good[name] for name in expected]
        if len(set(places)) != len(places):
            self.miss(f"{label} pins share a place")
            return
        gaps = [abs(b - a) for a, b in zip(places, places[1:])]
        if row.get("exact_pitch"):
            pitch = abs(step)
            wrong = [(expected[index], expected[index + 1], gap) for index, gap in enumerate(gaps) if gap != pitch]
            if wrong:
                first = wrong[0]
                self.miss(f"{label} pins are not exactly {self.text(pitch)} um apart at {len(wrong)} places, "
                          f"first {self.text(first[2])} um from {first[0]} to {first[1]}")
        if row.get("constant_pitch") and len(set(gaps)) > 1:
            counts = collections.Counter(gaps).most_common(3)
            listed = ", ".join(f"{self.text(gap)} um {count} times" for gap, count in counts)
            self.miss(f"{label} pins are not at one pitch: {listed}")

    # Supply straps

    def straps(self):
        plan = self.level_plan["straps"]
        layer = plan["layer"]
        vertical = plan["direction"] == "vertical"
        across = "x" if vertical else "y"
        length = "y" if vertical else "x"
        width = self.dbu(plan["width"])
        pitch = self.dbu(plan["pitch"])
        span = [self.dbu(value) for value in plan["span"]]
        ends = [self.dbu(value) for value in plan["ends"]]
        nets = self.level_plan["supplies"]
        for net in sorted(set(self.layout["wires"]) - set(nets)):
            if any(segment[0] == layer for segment in self.layout["wires"][net]):
                self.miss(f"special net {net} has {layer} wires, plan has {' '.join(nets)} only")

        # Wires of the layer by net, as centre, width and extent
        straps = {}
        pieces = {}
        for net in nets:
            runs = collections.defaultdict(list)
            for segment_layer, segment_width, points in self.layout["wires"].get(net, []):
                if segment_layer != layer:
                    continue
                xs = {point[0] for point in points}
                ys = {point[1] for point in points}
                if len(points) != 2 or len(xs if vertical else ys) != 1:
                    path = " ".join(f"({self.text(x)} {self.text(y)})" for x, y in points)
                    self.miss(f"{net} {layer} wire through {path} is not a straight {plan['direction']} strap")
                    continue
                centre = points[0][0] if vertical else points[0][1]
                low, high = sorted(point[1] if vertical else point[0] for point in points)
                runs[centre, segment_width].append((low, high))
            straps[net] = []
            pieces[net] = []
            for (centre, segment_width), extents in sorted(runs.items()):
                extents.sort()
                merged = [list(extents[0])]
                for low, high in extents[1:]:
                    if low <= merged[-1][1]:
                        merged[-1][1] = max(merged[-1][1], high)
                    else:
                        merged.append([low, high])
                # A strap that misses here still counts for the pitch, so
                # that one fault gives one line.
                low, high = merged[0][0], merged[-1][1]
                if len(merged) > 1:
                    self.miss(f"{net} strap at {across} = {self.text(centre)} um is broken from {length} = "
                              f"{self.text(merged[0][1])} to {self.text(merged[1][0])} um")
                elif low > ends[0] or high < ends[1]:
                    self.miss(f"{net} strap at {across} = {self.text(centre)} um runs from {length} = {self.text(low)} "
                              f"to {self.text(high)} um, plan has {self.text(ends[0])} to {self.text(ends[1])} um")
                if segment_width > width:
                    self.miss(f"{net} strap at {across} = {self.text(centre)} um is {self.text(segment_width)} um wide, "
                              f"plan has {self.text(width)} um")
                (pieces if segment_width < width else straps)[net].append(centre)

        # Pitch, interleave and reach of the full straps
        phases = {}
        for net in nets:
            centres = straps[net]
            if not centres:
                self.miss(f"no {net} straps of {self.text(width)} um on {layer}")
                continue
            gaps = [(b - a, a, b) for a, b in zip(centres, centres[1:]) if b - a != pitch]
            if gaps:
                listed = ", ".join(f"{self.text(gap)} um from {across} = {self.text(a)} to {self.text(b)} um"
                                   for gap, a, b in gaps[:3])
                more = f" and {len(gaps) - 3} more" if len(gaps) > 3 else ""
                self.miss(f"{net} straps are not every {self.text(pitch)} um: {listed}{more}")
            phases[net] = collections.Counter(centre % pitch for centre in centres).most_common(1)[0][0]
            outside = [centre for centre in centres if not span[0] <= centre <= span[1]]
            if outside:
                self.miss(f"{len(outside)} {net} strap{'s' * (len(outside) != 1)} beyond {self.text(span[0])} to "
                          f"{self.text(span[1])} um, first at {across} = {self.text(outside[0])} um")
            elif centres[0] - span[0] > pitch or span[1] - centres[-1] > pitch:
                self.miss(f"{net} straps run from {across} = {self.text(centres[0])} to {self.text(centres[-1])} um, "
                          f"more than a pitch inside {self.text(span[0])} to {self.text(span[1])} um")
        if len(phases) == 2:
            first, second = (phases[net] for net in nets)
            offset = (second - first) % pitch
            if offset != pitch / 2:
                self.miss(f"{nets[1]} straps stand {self.text(offset)} um from {nets[0]} straps, "
                          f"plan has half the pitch ({self.text(pitch / 2)} um)")

        # Trimmed pieces beyond the outermost full straps
        full = [centre for net in nets for centre in straps[net]]
        for net in nets:
            for centre in pieces[net]:
                if full and min(full) < centre < max(full):
                    self.miss(f"{net} {layer} wire at {across} = {self.text(centre)} um is narrower than a strap "
                              f"and lies among the full straps")
        count = sum(len(straps[net]) for net in nets)
        self.figures.append(f"{count} {layer} straps every {self.text(pitch)} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("plan")
    parser.add_argument("level")
    parser.add_argument("def_file")
    views = parser.add_mutually_exclusive_group()
    views.add_argument("--abstract", help="partition LEF, for a level with partitions")
    views.add_argument("--partition-def", help="partition DEF, where no abstract exists")
    arguments = parser.parse_args()
    level = arguments.level
    try:
        plan = read_plan(arguments.plan, level)
        layout = read_def(arguments.def_file)
        if layout["design"] != level:
            raise LayoutError(f"{arguments.def_file} holds {layout['design']}, not {level}")
        view = None
        if "partitions" in plan[level]:
            if not arguments.abstract and not arguments.partition_def:
                raise LayoutError("the partitions' pins need --abstract or --partition-def")
            view = partition_view(arguments, plan[level]["partitions"]["master"], layout["units"])
        check = Check(plan, level, layout, view)
        check.run()
    except (LayoutError, PlanError) as error:
        print(f"check-pins: FAIL {level}, {error}")
        return 1
    except (KeyError, TypeError, ValueError) as error:
        print(f"check-pins: FAIL {level}, the plan in {arguments.plan} lacks or misstates {error}")
        return 1
    for line in check.misses[:LIMIT]:
        print(f"check-pins: {level}: {line}")
    if len(check.misses) > LIMIT:
        print(f"check-pins: {level}: {len(check.misses) - LIMIT} more misses")
    if check.misses:
        print(f"check-pins: FAIL {level}, {len(check.misses)} miss{'es' * (len(check.misses) != 1)} "
              f"against {arguments.plan}")
        return 1
    print(f"check-pins: {level} holds to {arguments.plan} ({', '.join(check.figures)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
