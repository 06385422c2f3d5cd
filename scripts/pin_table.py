#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

DIRECTIONS = {
    "INPUT": "input",
    "OUTPUT": "output",
    "OUTPUT TRISTATE": "tristate output",
    "INOUT": "inout",
    "FEEDTHRU": "feedthrough",
}
USES = ("SIGNAL", "CLOCK", "POWER", "GROUND", "ANALOG", "SCAN", "TIEOFF")
SIDES = ("north", "south", "east", "west")

# Pin statements that carry nothing for the table.
PIN_SKIPPED = (
    "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
    "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR",
    "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "SHAPE", "MUSTJOIN", "PROPERTY",
    "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
)
MACRO_SKIPPED = ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "FIXEDMASK", "SOURCE")


class LefError(Exception):
    pass


def decimal(word, where):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"{where}: '{word}' is not a number") from None


def lines_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                yield f"{path}:{number}", words


def statement(where, words):
    if words[-1] != ";":
        raise LefError(f"{where}: expected a statement ending in ' ;': {' '.join(words)}")
    return words[:-1]


def skip_block(lines, end):
    for where, words in lines:
        if words == end:
            return
    raise LefError(f"no '{' '.join(end)}' before the end of the file")


def read_port(lines, pin):
    layer = None
    for where, words in lines:
        if words == ["END"]:
            return
        keyword = words[0]
        if keyword == "LAYER":
            layer = statement(where, words)[1]
        elif keyword == "CLASS":
            statement(where, words)
        elif keyword == "RECT":
            values = statement(where, words)[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                raise LefError(f"{where}: RECT needs four coordinates")
            if layer is None:
                raise LefError(f"{where}: RECT of pin {pin['name']} before any LAYER")
            pin["shapes"].append((layer, where, [decimal(value, where) for value in values]))
        else:
            raise LefError(f"{where}: pin {pin['name']} has a {keyword} shape, which this table does not read")
    raise LefError(f"PORT of pin {pin['name']} has no END")


def read_pin(lines, name, start):
    pin = {"name": name, "where": start, "direction": None, "use": None, "shapes": []}
    for where, words in lines:
        keyword = words[0]
        if words == ["END", name]:
            return pin
        if keyword == "DIRECTION":
            direction = " ".join(statement(where, words)[1:])
            if direction not in DIRECTIONS:
                raise LefError(f"{where}: pin {name} has the unknown direction '{direction}'")
            pin["direction"] = DIRECTIONS[direction]
        elif keyword == "USE":
            use = " ".join(statement(where, words)[1:])
            if use not in USES:
                raise LefError(f"{where}: pin {name} has the unknown use '{use}'")
            pin["use"] = use.lower()
        elif keyword == "PORT":
            read_port(lines, pin)
        elif keyword in PIN_SKIPPED:
            statement(where, words)
        else:
            raise LefError(f"{where}: unexpected in pin {name}: {' '.join(words)}")
    raise LefError(f"pin {name} has no END")


def read_macro(lines, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "pins": []}
    for where, words in lines:
        keyword = words[0]
        if words == ["END", name]:
            return macro
        if keyword == "SIZE":
            values = statement(where, words)
            if len(values) != 4 or values[2] != "BY":
                raise LefError(f"{where}: expected SIZE width BY height")
            macro["size"] = (decimal(values[1], where), decimal(values[3], where))
        elif keyword == "ORIGIN":
            values = statement(where, words)
            if len(values) != 3:
                raise LefError(f"{where}: expected ORIGIN x y")
            macro["origin"] = (decimal(values[1], where), decimal(values[2], where))
        elif keyword == "PIN" and len(words) == 2:
            macro["pins"].append(read_pin(lines, words[1], where))
        elif keyword == "OBS" and len(words) == 1:
            skip_block(lines, ["END"])
        elif keyword in MACRO_SKIPPED:
            statement(where, words)
        else:
            raise LefError(f"{where}: unexpected in macro {name}: {' '.join(words)}")
    raise LefError(f"macro {name} has no END")


def read_lef(path):
    macros = []
    lines = lines_of(path)
    for where, words in lines:
        if words[0] == "MACRO" and len(words) == 2:
            macros.append(read_macro(lines, words[1]))
        elif words[0] in ("UNITS", "PROPERTYDEFINITIONS") and len(words) == 1:
            skip_block(lines, ["END", words[0]])
        elif words == ["END", "LIBRARY"]:
            break
        elif words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(where, words)
        else:
            raise LefError(f"{where}: unexpected outside a macro: {' '.join(words)}")
    if len(macros) != 1:
        raise LefError(f"{path}: expected one MACRO, found {len(macros)}")
    return macros[0]


def side_of(box, size, where, name):
    x1, y1, x2, y2 = box
    width, height = size
    if x1 < 0 or y1 < 0 or x2 > width or y2 > height or x1 >= x2 or y1 >= y2:
        raise LefError(f"{where}: shape of pin {name} lies outside the block or is empty")
    sides = [side for side, touches in zip(SIDES, (y2 == height, y1 == 0, x2 == width, x1 == 0)) if touches]
    if not sides:
        raise LefError(f"{where}: shape of pin {name} touches no edge of the block")
    if len(sides) > 1:
        raise LefError(f"{where}: shape of pin {name} touches the {' and '.join(sides)} edges of the block, not one")
    return sides[0]


def microns(value):
    whole, _, fraction = format(value.normalize(), "f").partition(".")
    return f"{whole}.{fraction.ljust(3, '0')}"


def table_rows(macro):
    if macro["size"] is None:
        raise LefError(f"macro {macro['name']} has no SIZE")
    ox, oy = macro["origin"]
    rows = []
    for pin in macro["pins"]:
        name = pin["name"]
        if pin["direction"] is None:
            raise LefError(f"{pin['where']}: pin {name} has no DIRECTION")
        if pin["use"] is None:
            raise LefError(f"{pin['where']}: pin {name} has no USE")
        if not pin["shapes"]:
            raise LefError(f"{pin['where']}: pin {name} has no shape")
        for layer, where, (x1, y1, x2, y2) in pin["shapes"]:
            box = (x1 + ox, y1 + oy, x2 + ox, y2 + oy)
            side = side_of(box, macro["size"], where, name)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            position = x if side in ("north", "south") else y
            rows.append((SIDES.index(side), position, name, pin["direction"], pin["use"], side, layer, x, y))
    rows.sort(key=lambda row: row[:3])
    return rows


def simple_table(header, body):
    widths = [max(len(cells[column]) for cells in [header] + body) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in body]
    lines.append(border)
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("lef", help="LEF abstract of the block")
parser.add_argument("output", help="reStructuredText file to write")
parser.add_argument("--revision", required=True, help="revision that the abstract comes from")
args = parser.parse_args()

try:
    macro = read_lef(args.lef)
    rows = table_rows(macro)
except (LefError, OSError) as error:
    sys.exit(f"pin_table.py: {error}")

width, height = macro["size"]
title = f"Pins of {macro['name']}"
body = [[f"``{name}``", direction, use, side, layer, microns(x), microns(y)]
        for _, _, name, direction, use, side, layer, x, y in rows]
lines = [
    f".. Generated by scripts/pin_table.py from the LEF abstract of the {args.revision} revision; do not edit.",
    "",
    title,
    "=" * len(title),
    "",
    "Each row is one pin shape, placed by its centre in um from the lower-left corner of the",
    f"{width.normalize():f} by {height.normalize():f} um block.",
    "",
    *simple_table(["Pin", "Direction", "Use", "Side", "Layer", "x (um)", "y (um)"], body),
]
with open(args.output, "w") as handle:
    handle.write("\n".join(lines) + "\n")

shapes = Counter((row[5], row[6]) for row in rows)
pins = Counter((row[5], row[6]) for row in {(row[2], row[5], row[6]): row for row in rows}.values())
print(f"{args.output}: {len(macro['pins'])} pins, {len(rows)} shapes")
for side, layer in sorted(shapes, key=lambda key: (SIDES.index(key[0]), key[1])):
    print(f"  {side:6} {layer:5} {pins[side, layer]:4} pins {shapes[side, layer]:4} shapes")
