#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DEFAULT_LEF = "build/gmm/views/gmm_top.lef"
EDGE_ORDER = ["south", "west", "notch", "east", "north"]
# Half a database unit at 1000 units per um.
TOLERANCE = 0.0005


class LefError(Exception):
    pass


# TOKENS
def tokens(text):
    words = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        words.extend(line.replace(";", " ; ").split())
    return words


class Reader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def next(self, what):
        if self.position >= len(self.words):
            raise LefError(f"the file ends inside {what}")
        word = self.words[self.position]
        self.position += 1
        return word

    def at_end(self):
        return self.position >= len(self.words)

    def statement(self, what):
        words = []
        while True:
            word = self.next(what)
            if word == ";":
                return words
            words.append(word)

    def block(self, what, closing):
        # Skips to END followed by the closing word, or to a bare END when
        # closing is None.
        while True:
            word = self.next(what)
            if word == "END":
                if closing is None:
                    return
                if self.next(what) == closing:
                    return


def number(word, what):
    try:
        return float(word)
    except ValueError:
        raise LefError(f"{what}: '{word}' is not a number") from None


# PARSING
def parse_port(reader, pin):
    layer = None
    shapes = []
    while True:
        word = reader.next(f"PORT of pin {pin}")
        if word == "END":
            return shapes
        fields = [word] + reader.statement(f"PORT of pin {pin}")
        keyword = fields[0]
        if keyword == "LAYER":
            if len(fields) < 2:
                raise LefError(f"pin {pin}: LAYER without a name")
            layer = fields[1]
        elif keyword in ("RECT", "POLYGON"):
            values = fields[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None:
                raise LefError(f"pin {pin}: {keyword} before any LAYER")
            points = [number(value, f"pin {pin}") for value in values]
            if keyword == "RECT" and len(points) != 4:
                raise LefError(f"pin {pin}: RECT with {len(points)} numbers")
            if keyword == "POLYGON" and (len(points) < 6 or len(points) % 2):
                raise LefError(f"pin {pin}: POLYGON with {len(points)} numbers")
            xs = points[0::2]
            ys = points[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif keyword == "VIA":
            raise LefError(f"pin {pin}: VIA shapes are not read")


def parse_pin(reader, name):
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = reader.next(f"pin {name}")
        if word == "END":
            closing = reader.next(f"pin {name}")
            if closing != name:
                raise LefError(f"pin {name} closed by END {closing}")
            return pin
        if word == "PORT":
            pin["shapes"].extend(parse_port(reader, name))
            continue
        fields = [word] + reader.statement(f"pin {name}")
        if fields[0] == "DIRECTION" and len(fields) > 1:
            pin["direction"] = fields[1].lower()
        elif fields[0] == "USE" and len(fields) > 1:
            pin["use"] = fields[1].upper()


def parse_macro(reader, name):
    macro = {"name": name, "size": None, "pins": []}
    while True:
        word = reader.next(f"macro {name}")
        if word == "END":
            closing = reader.next(f"macro {name}")
            if closing != name:
                raise LefError(f"macro {name} closed by END {closing}")
            return macro
        if word == "PIN":
            macro["pins"].append(parse_pin(reader, reader.next(f"macro {name}")))
        elif word in ("OBS", "DENSITY"):
            reader.block(f"{word} of macro {name}", None)
        else:
            fields = [word] + reader.statement(f"macro {name}")
            if fields[0] == "SIZE":
                if len(fields) != 4 or fields[2] != "BY":
                    raise LefError(f"macro {name}: SIZE reads '{' '.join(fields)}'")
                macro["size"] = (number(fields[1], "SIZE"), number(fields[3], "SIZE"))
            elif fields[0] == "ORIGIN":
                origin = [number(value, "ORIGIN") for value in fields[1:3]]
                if any(abs(value) > TOLERANCE for value in origin):
                    raise LefError(f"macro {name}: ORIGIN {fields[1]} {fields[2]} is not read")


def parse_lef(text):
    reader = Reader(tokens(text))
    macros = []
    while not reader.at_end():
        word = reader.next("the library")
        if word == "MACRO":
            macros.append(parse_macro(reader, reader.next("the library")))
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.block(word, word)
        elif word == "SITE":
            name = reader.next("SITE")
            reader.block(f"site {name}", name)
        elif word == "END":
            if reader.next("the library") == "LIBRARY":
                break
            raise LefError("END outside any block")
        else:
            reader.statement("the library")
    return macros


# EDGES
def near(a, b):
    return abs(a - b) <= TOLERANCE


def edge_of(shape, width, height):
    # The L is the bounding box less its northeast quarter. A shape lies on an
    # edge when one of its sides is on that edge's line within the edge's span.
    _, x0, y0, x1, y1 = shape
    notch_x = width / 2
    notch_y = height / 2
    if x0 < -TOLERANCE or y0 < -TOLERANCE or x1 > width + TOLERANCE or y1 > height + TOLERANCE:
        return None
    if x1 > notch_x + TOLERANCE and y1 > notch_y + TOLERANCE:
        return None
    if near(y0, 0):
        return ("south", "x")
    if near(x0, 0):
        return ("west", "y")
    if near(y1, notch_y) and x0 >= notch_x - TOLERANCE:
        return ("notch", "x")
    if near(x1, notch_x) and y0 >= notch_y - TOLERANCE:
        return ("notch", "y")
    if near(x1, width) and y1 <= notch_y + TOLERANCE:
        return ("east", "y")
    if near(y1, height) and x1 <= notch_x + TOLERANCE:
        return ("north", "x")
    return None


def bus_of(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def signal_rows(macro):
    width, height = macro["size"]
    groups = {}
    for pin in macro["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
        if pin["direction"] is None:
            raise LefError(f"pin {pin['name']} has no DIRECTION")
        edges = set()
        for shape in pin["shapes"]:
            edge = edge_of(shape, width, height)
            if edge is None:
                _, x0, y0, x1, y1 = shape
                raise LefError(f"pin {pin['name']}: shape {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} "
                               f"on {shape[0]} lies on no edge of the L ({width:.3f} x {height:.3f} um)")
            edges.add(edge)
        if len(edges) > 1:
            raise LefError(f"pin {pin['name']} has shapes on {len(edges)} edges")
        edge, axis = edges.pop()
        centres = [((x0 + x1) / 2 if axis == "x" else (y0 + y1) / 2) for _, x0, y0, x1, y1 in pin["shapes"]]
        bus, _ = bus_of(pin["name"])
        group = groups.setdefault((bus, edge, axis), {"directions": set(), "layers": set(), "centres": [], "bits": 0})
        group["directions"].add(pin["direction"])
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["centres"].append(sum(centres) / len(centres))
        group["bits"] += 1

    rows = []
    for (bus, edge, axis), group in groups.items():
        first = min(group["centres"])
        last = max(group["centres"])
        span = f"{axis} {first:.3f}" if group["bits"] == 1 else f"{axis} {first:.3f} to {last:.3f}"
        rows.append((EDGE_ORDER.index(edge), first, [
            f"``{bus}``",
            ", ".join(sorted(group["directions"])),
            str(group["bits"]),
            edge,
            ", ".join(sorted(group["layers"])),
            span,
        ]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return [row[2] for row in rows]


def supply_rows(macro):
    rows = []
    for pin in macro["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise LefError(f"pin {pin['name']} has no shape")
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({f"{min(x1 - x0, y1 - y0):.3f}" for _, x0, y0, x1, y1 in pin["shapes"]})
        x0 = min(shape[1] for shape in pin["shapes"])
        y0 = min(shape[2] for shape in pin["shapes"])
        x1 = max(shape[3] for shape in pin["shapes"])
        y1 = max(shape[4] for shape in pin["shapes"])
        rows.append([
            f"``{pin['name']}``",
            pin["use"].lower(),
            ", ".join(layers),
            str(len(pin["shapes"])),
            ", ".join(widths),
            f"x {x0:.3f} to {x1:.3f}, y {y0:.3f} to {y1:.3f}",
        ])
    rows.sort()
    return rows


# OUTPUT
def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Pin tables in reStructuredText from the abstract LEF of the block.")
    parser.add_argument("lef", nargs="?", default=DEFAULT_LEF)
    parser.add_argument("--macro", help="macro to read when the file holds several")
    arguments = parser.parse_args()

    try:
        macros = parse_lef(Path(arguments.lef).read_text())
        if arguments.macro:
            macros = [macro for macro in macros if macro["name"] == arguments.macro]
        if len(macros) != 1:
            raise LefError(f"{len(macros)} macros to choose from, name one with --macro")
        macro = macros[0]
        if macro["size"] is None:
            raise LefError(f"macro {macro['name']} has no SIZE")
        signals = signal_rows(macro)
        supplies = supply_rows(macro)
        if not signals:
            raise LefError(f"macro {macro['name']} has no signal pin")
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"pin_table: {arguments.lef}: {error}", file=sys.stderr)
        return 1

    print(list_table("Signal pins", ["bus", "direction", "width", "edge", "layer", "pin centres (um)"], signals))
    print()
    print(list_table("Supply pins", ["pin", "use", "layer", "shapes", "shape width (um)", "extent (um)"], supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
