"""Outline, pins and power straps of a level's DEF, written as a list or held to one."""

import argparse
import collections
import os
import sys

LIMIT = 20

# Sections that the list does not need are passed over line by line.
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "STYLES", "REGIONS", "COMPONENTMASKSHIFT",
                    "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
              "ROW", "TRACKS", "GCELLGRID", "NAMESCASESENSITIVE", "PINS", "SPECIALNETS"}
PIN_IGNORED = {"PORT", "NET", "SPECIAL", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY", "NETEXPR", "MUSTJOIN"}
NET_IGNORED = {"USE", "VOLTAGE", "SOURCE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT", "PROPERTY", "FIXEDBUMP"}


class DefError(Exception):
    pass


# DEF reading

def statements(path):
    """(line number, section, tokens) for each statement outside the skipped sections, up to END DESIGN."""
    if not os.path.isfile(path):
        raise DefError(f"{path} is missing")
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
                        raise DefError(f"{path} line {number}: END {name} outside its section")
                    section = None
                    index += 2
                    continue
                if not tokens and section is None:
                    if word in SKIPPED_SECTIONS:
                        skip = word
                        break
                    if word not in STATEMENTS:
                        raise DefError(f"{path} line {number}: unexpected {word}")
                tokens.append(word)
                index += 1
                if word == ";":
                    yield number, section, tokens[:-1]
                    if section is None and tokens[0] in ("PINS", "SPECIALNETS"):
                        section = tokens[0]
                    tokens = []
    raise DefError(f"{path} ends before END DESIGN")


def point_list(tokens, start):
    """Points from tokens[start:] while they are in parentheses, with '*' taken from the point before."""
    points = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if ")" not in tokens[index:]:
            raise DefError(f"unclosed point in {' '.join(tokens)}")
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if points:
            values = [points[-1][place] if value == "*" else value for place, value in enumerate(values)]
        if len(values) < 2 or not all(value.lstrip("-").isdigit() for value in values):
            raise DefError(f"bad point ( {' '.join(tokens[index + 1:close])} )")
        points.append(values)
        index = close + 1
    return points, index


def text(points):
    return " ".join(f"( {' '.join(point)} )" for point in points)


def keyword_groups(tokens):
    """Tokens after each '+', as lists that start with their keyword."""
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
    return groups


def pin_lines(tokens):
    name = tokens[1]
    direction = "-"
    use = "SIGNAL"
    ports = []
    for keyword, *rest in keyword_groups(tokens):
        if keyword == "PORT" or not ports and keyword in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER"):
            ports.append({"shapes": [], "place": "unplaced"})
        if keyword == "DIRECTION":
            direction = rest[0]
        elif keyword == "USE":
            use = rest[0]
        elif keyword in ("LAYER", "POLYGON"):
            points, end = point_list(rest, rest.index("("))
            if end != len(rest):
                raise DefError(f"pin {name}: unread {' '.join(rest[end:])}")
            ports[-1]["shapes"].append(f"{rest[0]} {text(points)}")
        elif keyword == "VIA":
            points, _ = point_list(rest, rest.index("("))
            ports[-1]["shapes"].append(f"{rest[0]} {text(points)}")
        elif keyword in ("FIXED", "PLACED", "COVER"):
            points, end = point_list(rest, 0)
            ports[-1]["place"] = f"{text(points)} {rest[end]}"
        elif keyword not in PIN_IGNORED and not keyword.startswith("ANTENNA"):
            raise DefError(f"pin {name}: unexpected + {keyword}")
    lines = []
    for port in ports:
        for shape in port["shapes"]:
            lines.append(f"pin {name} {direction} {use} {shape} at {port['place']}")
    if not lines:
        raise DefError(f"pin {name} has no shape")
    return lines


def wire_lines(tokens, layers):
    """Special wires of one net on the given layers, one line per segment."""
    net = tokens[1]
    lines = []
    segment = None

    def finish():
        if segment and segment["layer"] in layers:
            line = f"wire {net} {segment['layer']} {segment['width']} {segment['shape']} {text(segment['points'])}"
            lines.append(" ".join([line] + segment["via"]))

    def start(layer, width, shape="-"):
        if not width.isdigit() and width != "-":
            raise DefError(f"special net {net}: bad width {width} on {layer}")
        return {"layer": layer, "width": width, "shape": shape, "points": [], "via": []}

    index = tokens.index("+") if "+" in tokens else len(tokens)
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            index += 2
            if segment and keyword in ("SHAPE", "STYLE", "MASK"):
                if keyword == "SHAPE":
                    segment["shape"] = tokens[index]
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
                segment = start(tokens[index], "-", keyword)
                index += 1
            elif keyword in NET_IGNORED:
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise DefError(f"special net {net}: unexpected + {keyword}")
        elif segment is None:
            raise DefError(f"special net {net}: unread {token}")
        elif token == "NEW":
            finish()
            segment = start(tokens[index + 1], tokens[index + 2])
            index += 3
        elif token == "(":
            points, index = point_list(tokens, index)
            segment["points"] += points
        elif token == "MASK":
            index += 2
        else:
            segment["via"].append(token)
            index += 1
            if tokens[index:index + 1] == ["DO"]:
                segment["via"] += tokens[index:index + 7]
                index += 7
    finish()
    return lines


def read_def(path, layers):
    """The list's lines for a DEF, with special wires on the given layers."""
    header = {}
    lines = []
    counts = {}
    for number, section, tokens in statements(path):
        try:
            if section == "PINS":
                lines += pin_lines(tokens)
                counts["PINS"][1] += 1
            elif section == "SPECIALNETS":
                lines += wire_lines(tokens, layers)
                counts["SPECIALNETS"][1] += 1
            elif tokens[0] in ("PINS", "SPECIALNETS"):
                counts[tokens[0]] = [int(tokens[1]), 0]
            else:
                header[tokens[0]] = tokens[1:]
        except (DefError, ValueError, IndexError) as error:
            raise DefError(f"{path} line {number}: {error}")
    for name, (declared, read) in counts.items():
        if declared != read:
            raise DefError(f"{path} declares {declared} {name} and holds {read}")
    for name in ("DESIGN", "UNITS", "DIEAREA"):
        if not header.get(name):
            raise DefError(f"{path} has no {name}")
    try:
        diearea, end = point_list(header["DIEAREA"], 0)
    except DefError as error:
        raise DefError(f"{path}: DIEAREA has an {error}")
    if len(diearea) < 2 or end != len(header["DIEAREA"]):
        raise DefError(f"{path}: DIEAREA {' '.join(header['DIEAREA'])} is not a list of points")
    lines += [f"design {header['DESIGN'][0]}", f"units {header['UNITS'][-1]}",
              f"wires {' '.join(sorted(layers))}", f"diearea {text(diearea)}"]
    return lines


# Lists and their comparison

ORDER = ("design", "units", "wires", "diearea", "pin", "wire")


def sort_key(line):
    return ORDER.index(line.split()[0]), line


def read_list(path):
    if not os.path.isfile(path):
        raise DefError(f"{path} is missing")
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source if line.strip() and not line.startswith("#")]
    for line in lines:
        if line.split()[0] not in ORDER:
            raise DefError(f"{path}: unexpected line {line}")
    for kind in ("design", "units", "wires", "diearea"):
        if sum(line.split()[0] == kind for line in lines) != 1:
            raise DefError(f"{path} must have one {kind} line")
    return lines


def item(line):
    words = line.split()
    return tuple(words[:2]) if words[0] in ("pin", "wire") else (words[0],)


def shown(values):
    values = sorted(values)
    return " and ".join(values) if len(values) <= 2 else f"{len(values)} different"


def pin_difference(name, listed, found):
    def fields(line):
        words = line.split()
        at = words.index("at")
        return {"direction": " ".join(words[2:4]), "layer": words[4],
                "shape": " ".join(words[4:at]), "placement": " ".join(words[at + 1:])}

    parts = []
    for field in ("direction", "layer", "placement", "shape"):
        before = {fields(line)[field] for line in listed}
        after = {fields(line)[field] for line in found}
        if before != after and not (field == "shape" and parts):
            parts.append(f"{field} {shown(after)}, list has {shown(before)}")
    return f"pin {name} " + (", ".join(parts) if parts else "shapes differ")


def differences(listed, found):
    groups = collections.defaultdict(lambda: (set(), set()))
    for line in listed:
        groups[item(line)][0].add(line)
    for line in found:
        groups[item(line)][1].add(line)
    for key in sorted(groups, key=lambda key: (ORDER.index(key[0]), key)):
        before, after = groups[key]
        if before == after:
            continue
        if key[0] == "wire":
            yield from (f"{line} is missing" for line in sorted(before - after))
            yield from (f"{line} is not in the list" for line in sorted(after - before))
        elif key[0] == "pin" and not after:
            yield f"pin {key[1]} is missing"
        elif key[0] == "pin" and not before:
            yield f"pin {key[1]} is not in the list"
        elif key[0] == "pin":
            yield pin_difference(key[1], before, after)
        else:
            label = "die area" if key[0] == "diearea" else key[0]
            yield f"{label} {shown(line.split(' ', 1)[1] for line in after)}, " \
                  f"list has {shown(line.split(' ', 1)[1] for line in before)}"


def generate(arguments):
    lines = sorted(set(read_def(arguments.def_file, set(arguments.wire_layer))), key=sort_key)
    pins = {line.split()[1] for line in lines if line.startswith("pin ")}
    wires = sum(line.startswith("wire ") for line in lines)
    if not pins or not wires:
        raise DefError(f"{arguments.def_file} has {len(pins)} pins and {wires} wires on {' '.join(arguments.wire_layer)}")
    design = lines[0].split()[1]
    with open(arguments.out, "w") as target:
        target.write(f"# Generated by scripts/pin_list.py (make {arguments.target}) from {arguments.source} of {design}\n")
        target.write("\n".join(lines) + "\n")
    print(f"pin-lists: {arguments.out}, {len(pins)} pins and {wires} wires on {' '.join(arguments.wire_layer)}")


def compare(arguments):
    listed = read_list(arguments.list)
    level = next(line.split()[1] for line in listed if line.startswith("design "))
    layers = next(line.split()[1:] for line in listed if line.startswith("wires "))
    try:
        found = read_def(arguments.def_file, set(layers))
    except DefError as error:
        raise DefError(f"{level}, {error}")
    found = set(found)
    listing = list(differences(listed, found))
    for difference in listing[:LIMIT]:
        print(f"check-pins: {level}: {difference}")
    if len(listing) > LIMIT:
        print(f"check-pins: {level}: {len(listing) - LIMIT} more differences")
    if listing:
        print(f"check-pins: FAIL {level}, {len(listing)} difference{'s' * (len(listing) != 1)} from {arguments.list}")
        return 1
    pins = len({line.split()[1] for line in found if line.startswith("pin ")})
    wires = sum(line.startswith("wire ") for line in found)
    print(f"check-pins: {level} matches {arguments.list} (die area, {pins} pins, {wires} wires on {' '.join(layers)})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    generate_parser = commands.add_parser("generate")
    generate_parser.add_argument("def_file")
    generate_parser.add_argument("--wire-layer", action="append", required=True)
    generate_parser.add_argument("--source", required=True)
    generate_parser.add_argument("--target", required=True)
    generate_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("list")
    compare_parser.add_argument("def_file")
    arguments = parser.parse_args()
    try:
        if arguments.command == "generate":
            generate(arguments)
            return 0
        return compare(arguments)
    except DefError as error:
        tag = "pin-lists" if arguments.command == "generate" else "check-pins"
        print(f"{tag}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
