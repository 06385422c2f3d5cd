#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLACEMENTS = ("FIXED", "PLACED", "COVER")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
                    "COMPONENTS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS",
                    "BEGINEXT")
PIN_TEXT_KEYWORDS = ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                     "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
                     "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                     "ANTENNAPINMAXCUTCAR")
SUPPLY_USES = ("POWER", "GROUND")
LATENCY_FIGURE = "bench_latency_cycles"


class CheckError(Exception):
    pass


# READING THE LEF SITES

def read_sites(paths):
    """Site sizes in microns by name."""
    sites = {}
    for path in paths:
        with open(path, encoding="utf-8", errors="replace") as stream:
            site = None
            for line in stream:
                words = line.split()
                # A MACRO names its site in a statement with a semicolon, which must not open a definition.
                if len(words) == 2 and words[0] == "SITE":
                    site = words[1]
                elif site and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise CheckError(f"{path}: cannot read the size of site {site}: {line.strip()}")
                    try:
                        sites[site] = (float(words[1]), float(words[3]))
                    except ValueError:
                        raise CheckError(f"{path}: cannot read the size of site {site}: {line.strip()}") from None
                elif site and words[:2] == ["END", site]:
                    site = None
    if not sites:
        raise CheckError(f"no SITE in {', '.join(paths)}")
    return sites


# READING THE DEF

def read_points(tokens, index, owner):
    points = []
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CheckError(f"{owner}: a point must be ( x y ), found {' '.join(tokens[index:index + 4])}")
        try:
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
        except ValueError:
            raise CheckError(f"{owner}: point {' '.join(tokens[index:index + 4])} is not two integers") from None
        index += 4
    if not points:
        raise CheckError(f"{owner}: expected a point at {' '.join(tokens[index:index + 3])}")
    return points, index


def parse_row(tokens):
    owner = f"ROW {tokens[1] if len(tokens) > 1 else ''}"
    if len(tokens) < 6 or tokens[5] not in ORIENTS:
        raise CheckError(f"{owner}: cannot read {' '.join(tokens)}")
    try:
        row = {"site": tokens[2], "x": int(tokens[3]), "y": int(tokens[4]), "orient": tokens[5],
               "columns": 1, "rows": 1, "step_x": 0, "step_y": 0}
        index = 6
        if tokens[index:index + 1] == ["DO"]:
            if tokens[index + 2] != "BY":
                raise CheckError(f"{owner}: expected DO n BY m in {' '.join(tokens)}")
            row["columns"], row["rows"] = int(tokens[index + 1]), int(tokens[index + 3])
            index += 4
            if tokens[index:index + 1] == ["STEP"]:
                row["step_x"], row["step_y"] = int(tokens[index + 1]), int(tokens[index + 2])
                index += 3
        row["properties"] = " ".join(tokens[index:])
        if row["properties"] and not row["properties"].startswith("+ PROPERTY"):
            raise CheckError(f"{owner}: cannot read {row['properties']}")
    except (ValueError, IndexError):
        raise CheckError(f"{owner}: cannot read {' '.join(tokens)}") from None
    if (row["columns"] > 1 and row["step_x"] <= 0) or (row["rows"] > 1 and row["step_y"] <= 0):
        raise CheckError(f"{owner}: repeated sites without a step: {' '.join(tokens)}")
    return tokens[1], row


def parse_pin(tokens):
    name = tokens[0]
    owner = f"pin {name}"
    pin = {"name": name, "net": None, "special": False, "direction": None, "use": None, "text": [], "ports": []}
    port = None

    def new_port():
        pin["ports"].append({"shapes": [], "placement": None})
        return pin["ports"][-1]

    index = 1
    try:
        while index < len(tokens):
            if tokens[index] != "+":
                raise CheckError(f"{owner}: expected + at {' '.join(tokens[index:index + 4])}")
            keyword = tokens[index + 1]
            index += 2
            if keyword == "NET":
                pin["net"] = tokens[index]
                index += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index]
                index += 1
            elif keyword == "PORT":
                port = new_port()
            elif keyword in ("LAYER", "POLYGON"):
                port = port or new_port()
                layer = tokens[index]
                index += 1
                rule = []
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    rule += tokens[index:index + 2]
                    index += 2
                points, index = read_points(tokens, index, owner)
                if keyword == "LAYER" and len(points) != 2:
                    raise CheckError(f"{owner}: a LAYER shape needs two points, found {len(points)}")
                if keyword == "POLYGON" and len(points) < 3:
                    raise CheckError(f"{owner}: a POLYGON needs three points or more, found {len(points)}")
                port["shapes"].append((layer, " ".join(rule), tuple(points)))
            elif keyword in PLACEMENTS:
                port = port or new_port()
                if port["placement"]:
                    raise CheckError(f"{owner}: a port placed twice")
                points, index = read_points(tokens, index, owner)
                orient = tokens[index]
                index += 1
                if len(points) != 1 or orient not in ORIENTS:
                    raise CheckError(f"{owner}: cannot read placement {keyword} {points} {orient}")
                port["placement"] = (keyword, points[0], orient)
            elif keyword in PIN_TEXT_KEYWORDS:
                end = index
                while end < len(tokens) and tokens[end] != "+":
                    end += 1
                pin["text"].append(" ".join(tokens[index - 1:end]))
                index = end
            elif keyword == "VIA":
                # Via shapes would need the VIAS section for their layers, and no pin of this block has one.
                raise CheckError(f"{owner}: VIA shapes in pins are not handled")
            else:
                raise CheckError(f"{owner}: unknown keyword {keyword}")
    except IndexError:
        raise CheckError(f"{owner}: statement ends early: {' '.join(tokens)}") from None
    return pin


def parse_special_net(tokens):
    name = tokens[0]
    connections = []
    index = 1
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise CheckError(f"special net {name}: cannot read connection at {' '.join(tokens[index:index + 4])}")
        connections.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    use = None
    for position in range(index, len(tokens) - 2):
        if tokens[position] == "+" and tokens[position + 1] == "USE":
            use = tokens[position + 2]
            break
    return name, {"connections": connections, "use": use}


def split_statements(tokens, section):
    """Statements of a section, the count statement first, without their semicolons."""
    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        raise CheckError(f"{section}: last statement has no semicolon: {' '.join(current[:8])}")
    head = statements[0] if statements else []
    if len(head) != 2 or head[0] != section or not head[1].isdigit():
        raise CheckError(f"{section}: cannot read the count statement {' '.join(head)}")
    body = statements[1:]
    for statement in body:
        if len(statement) < 2 or statement[0] != "-":
            raise CheckError(f"{section}: a statement must start with - name: {' '.join(statement[:8])}")
    if len(body) != int(head[1]):
        raise CheckError(f"{section}: the section says {head[1]} statements, holds {len(body)}")
    return [statement[1:] for statement in body]


def read_header_statement(layout, statement, where):
    keyword = statement[0]
    if keyword == "UNITS":
        if statement[1:3] != ["DISTANCE", "MICRONS"] or len(statement) != 5 or not statement[3].isdigit():
            raise CheckError(f"{where}: cannot read {' '.join(statement)}")
        layout["units"] = int(statement[3])
    elif keyword == "DIEAREA":
        points, index = read_points(statement, 1, f"{where}: DIEAREA")
        if index != len(statement) - 1 or len(points) < 2:
            raise CheckError(f"{where}: cannot read {' '.join(statement)}")
        layout["die"] = points
    elif keyword == "ROW":
        name, row = parse_row(statement[:-1])
        if name in layout["rows"]:
            raise CheckError(f"{where}: row {name} appears twice")
        layout["rows"][name] = row


def read_def(path):
    layout = {"path": path, "units": None, "die": None, "rows": {}, "pins": {}, "special_nets": {},
              "problems": []}
    sections = {"PINS": [], "SPECIALNETS": []}
    seen = set()
    statement = []
    skipping = None
    collecting = None
    ended = False
    with open(path, encoding="utf-8", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if skipping:
                if "END" in line and line.split()[:2] == ["END", skipping]:
                    skipping = None
                continue
            words = TOKEN.findall(line)
            if collecting:
                if words[:2] == ["END", collecting]:
                    collecting = None
                elif words and not words[0].startswith("#"):
                    sections[collecting] += words
                continue
            if not words or words[0].startswith("#"):
                continue
            if not statement:
                if words[0] in SKIPPED_SECTIONS:
                    skipping = words[0]
                    continue
                if words[0] in sections:
                    if words[0] in seen:
                        raise CheckError(f"{path}:{number}: a second {words[0]} section")
                    seen.add(words[0])
                    collecting = words[0]
                    sections[collecting] += words
                    continue
                if words[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
            statement += words
            while ";" in statement:
                end = statement.index(";") + 1
                read_header_statement(layout, statement[:end], f"{path}:{number}")
                statement = statement[end:]
    if skipping or collecting:
        raise CheckError(f"{path}: section {skipping or collecting} has no END")
    if statement:
        raise CheckError(f"{path}: last statement has no semicolon: {' '.join(statement[:8])}")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    for name, value in (("UNITS", layout["units"]), ("DIEAREA", layout["die"]), ("ROW", layout["rows"]),
                        ("PINS", sections["PINS"]), ("SPECIALNETS", sections["SPECIALNETS"])):
        if not value:
            raise CheckError(f"{path}: no {name}")

    for tokens in split_statements(sections["PINS"], "PINS"):
        pin = parse_pin(tokens)
        if pin["name"] in layout["pins"]:
            raise CheckError(f"{path}: pin {pin['name']} appears twice")
        layout["pins"][pin["name"]] = pin
    for tokens in split_statements(sections["SPECIALNETS"], "SPECIALNETS"):
        name, net = parse_special_net(tokens)
        layout["special_nets"][name] = net
        for component, pin in net["connections"]:
            if component == "PIN" and pin not in layout["pins"]:
                layout["problems"].append(f"{path}: special net {name} names pin {pin}, which PINS lacks")

    for pin in layout["pins"].values():
        for field in ("net", "direction", "use"):
            if not pin[field]:
                layout["problems"].append(f"{path}: pin {pin['name']} has no {field.upper()}")
        if not pin["ports"]:
            layout["problems"].append(f"{path}: pin {pin['name']} has no port")
        for port in pin["ports"]:
            if not port["shapes"]:
                layout["problems"].append(f"{path}: pin {pin['name']} has no layer")
            if not port["placement"]:
                layout["problems"].append(f"{path}: pin {pin['name']} is not placed")
    return layout


# GEOMETRY

def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def orient_point(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def core_box(layout, sites):
    boxes = []
    for name, row in layout["rows"].items():
        if row["site"] not in sites:
            raise CheckError(f"{layout['path']}: row {name} uses site {row['site']}, which the LEF lacks")
        width, height = (round(size * layout["units"]) for size in sites[row["site"]])
        if row["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["columns"] - 1) * row["step_x"] + width,
                      row["y"] + (row["rows"] - 1) * row["step_y"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def edge_of(box, die):
    sides = []
    if box[3] >= die[3]:
        sides.append("north")
    if box[1] <= die[1]:
        sides.append("south")
    if box[2] >= die[2]:
        sides.append("east")
    if box[0] <= die[0]:
        sides.append("west")
    return "+".join(sides) or "interior"


# COMPARISON

def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def box_text(box, units):
    return " ".join(microns(value, units) for value in box)


def pin_fields(pin, layout):
    """What is compared of a pin, each field a set of texts."""
    units = layout["units"]
    die = bounding_box(layout["die"])
    shapes, boxes, edges, positions = set(), set(), set(), set()
    for number, port in enumerate(pin["ports"]):
        label = f"port {number} " if len(pin["ports"]) > 1 else ""
        if port["placement"]:
            status, origin, orient = port["placement"]
            positions.add(f"{label}{status} {microns(origin[0], units)} {microns(origin[1], units)} {orient}")
        else:
            origin, orient = (0, 0), "N"
            positions.add(f"{label}unplaced")
        for layer, rule, points in port["shapes"]:
            rule = f" {rule}" if rule else ""
            shapes.add(f"{label}{layer}{rule} " + " ".join(
                f"{microns(x, units)} {microns(y, units)}" for x, y in points))
            placed = [tuple(a + b for a, b in zip(orient_point(point, orient), origin)) for point in points]
            box = bounding_box(placed)
            boxes.add(f"{label}{layer} {box_text(box, units)}")
            edges.add(edge_of(box, die))
    return {
        "net": {pin["net"] or "none"},
        "special": {"SPECIAL" if pin["special"] else "not SPECIAL"},
        "direction": {pin["direction"] or "none"},
        "use": {pin["use"] or "none"},
        "other": set(pin["text"]),
        "layer": {layer for port in pin["ports"] for layer, _, _ in port["shapes"]} or {"none"},
        "placement": positions,
        "shape": shapes,
        "placed shape": boxes,
        "edge": edges,
    }


def describe(values):
    return ", ".join(sorted(values)) or "none"


def field_differences(base, final):
    lines = []
    for field in base:
        if base[field] == final[field]:
            continue
        if len(base[field]) <= 1 and len(final[field]) <= 1:
            lines.append(f"{field} {describe(base[field])} in base, {describe(final[field])} in final")
        else:
            only_base = base[field] - final[field]
            only_final = final[field] - base[field]
            lines.append(f"{field} only in base: {describe(only_base)}; only in final: {describe(only_final)}")
    return lines


def compare_pins(layouts, supply):
    base, final = layouts["base"], layouts["final"]
    names = sorted(set(base["pins"]) | set(final["pins"]))

    def is_supply(name):
        pins = [layout["pins"][name] for layout in (base, final) if name in layout["pins"]]
        return any(pin["use"] in SUPPLY_USES or pin["special"] for pin in pins)

    names = [name for name in names if is_supply(name) == supply]
    differences = []
    differing = 0
    for name in names:
        if name not in base["pins"] or name not in final["pins"]:
            lines = [f"missing in {'final' if name in base['pins'] else 'base'}"]
        else:
            lines = field_differences(pin_fields(base["pins"][name], base), pin_fields(final["pins"][name], final))
        differing += bool(lines)
        differences += [f"pin {name}: {line}" for line in lines]
    return len(names), differing, differences


def edge_counts(layout, supply):
    counts = {}
    for pin in layout["pins"].values():
        if (pin["use"] in SUPPLY_USES or pin["special"]) == supply:
            edge = ",".join(sorted(pin_fields(pin, layout)["edge"]))
            counts[edge] = counts.get(edge, 0) + 1
    return ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))


def compare_rows(layouts):
    base, final = layouts["base"]["rows"], layouts["final"]["rows"]
    names = sorted(set(base) | set(final), key=lambda name: (len(name), name))
    differences = []
    for name in names:
        if name not in base or name not in final:
            differences.append(f"row {name}: missing in {'final' if name in base else 'base'}")
        elif base[name] != final[name]:
            changed = [f"{key} {base[name][key]} in base, {final[name][key]} in final"
                       for key in base[name] if base[name][key] != final[name][key]]
            differences.append(f"row {name}: {'; '.join(changed)}")
    return len(names), len(differences), differences


def compare_special_nets(layouts):
    base, final = layouts["base"]["special_nets"], layouts["final"]["special_nets"]
    names = sorted(set(base) | set(final))
    differences = []
    differing = 0
    for name in names:
        if name not in base or name not in final:
            lines = [f"missing in {'final' if name in base else 'base'}"]
        else:
            lines = []
            for field in ("use", "connections"):
                if base[name][field] != final[name][field]:
                    text = {revision: " ".join(f"( {a} {b} )" for a, b in nets[name][field])
                            if field == "connections" else str(nets[name][field])
                            for revision, nets in (("base", base), ("final", final))}
                    lines.append(f"{field} {text['base']} in base, {text['final']} in final")
        differing += bool(lines)
        differences += [f"special net {name}: {line}" for line in lines]
    return len(names), differing, differences


# LATENCY

def read_latency(path):
    with open(path, encoding="utf-8") as stream:
        try:
            report = json.load(stream)
        except ValueError as error:
            raise CheckError(f"{path}: not JSON: {error}") from None
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or LATENCY_FIGURE not in figures:
        raise CheckError(f"{path}: no figure {LATENCY_FIGURE}")
    value = figures[LATENCY_FIGURE]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CheckError(f"{path}: figure {LATENCY_FIGURE} is {value!r}, not a number")
    return value


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Compare the routed outline, pins and bench latency of both revisions.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--base-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--final-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the row sites, repeatable")
    parser.add_argument("--out", help="file for a copy of the output")
    options = parser.parse_args()

    lines = []
    problems = []
    failed = []
    paths = {"base": (options.base_def, options.base_report), "final": (options.final_def, options.final_report)}
    for revision, (def_path, report_path) in paths.items():
        lines.append(f"{revision} {def_path} {report_path}")

    try:
        sites = read_sites(options.lef)
    except (OSError, CheckError) as error:
        problems.append(f"LEF: {error}")
        sites = None

    layouts = {}
    latencies = {}
    for revision, (def_path, report_path) in paths.items():
        try:
            layouts[revision] = read_def(def_path)
            problems += layouts[revision]["problems"]
        except (OSError, CheckError) as error:
            problems.append(f"{revision} DEF: {error}")
        try:
            latencies[revision] = read_latency(report_path)
        except (OSError, CheckError) as error:
            problems.append(f"{revision} report: {error}")

    def record(name, compared, differing, differences, note=""):
        lines.append(f"{name} {compared} compared, {differing} differ{note}")
        lines.extend(f"  {line}" for line in differences)
        if differing:
            failed.append(f"{differing} of {compared} {name} differ")

    # OUTLINE AND PINS
    if len(layouts) == 2:
        base, final = layouts["base"], layouts["final"]
        units = base["units"]
        if base["units"] != final["units"]:
            record("units", 1, 1, [f"DISTANCE MICRONS {base['units']} in base, {final['units']} in final"])
        else:
            die = {revision: bounding_box(layout["die"]) for revision, layout in layouts.items()}
            differences = []
            if base["die"] != final["die"]:
                differences.append(f"DIEAREA {box_text(die['base'], units)} in base, "
                                   f"{box_text(die['final'], units)} in final")
            area = (die["base"][2] - die["base"][0]) * (die["base"][3] - die["base"][1]) / units ** 2
            record("die area", 1, len(differences), differences,
                   f" (base {box_text(die['base'], units)} um, {area:.0f} um2)")

            if sites:
                try:
                    core = {revision: core_box(layout, sites) for revision, layout in layouts.items()}
                    differences = []
                    if core["base"] != core["final"]:
                        differences.append(f"rows bounding box {box_text(core['base'], units)} in base, "
                                           f"{box_text(core['final'], units)} in final")
                    record("core outline", 1, len(differences), differences,
                           f" (base {box_text(core['base'], units)} um)")
                except CheckError as error:
                    lines.append("core outline not compared, a row site has no size")
                    problems.append(f"core: {error}")
            else:
                lines.append("core outline not compared, no site sizes")
            record("rows", *compare_rows(layouts))

            signal = compare_pins(layouts, supply=False)
            supply = compare_pins(layouts, supply=True)
            record("signal pins", *signal, f" (base {edge_counts(base, supply=False)})")
            record("supply pins", *supply, f" (base {edge_counts(base, supply=True)})")
            if signal[0] == 0 or supply[0] == 0:
                problems.append(f"signal pins {signal[0]}, supply pins {supply[0]}: both kinds must be present")
            record("special nets", *compare_special_nets(layouts))
    else:
        lines.append("outline and pins not compared, a DEF could not be read")

    # LATENCY
    figures = ", ".join(f"{revision} {latencies[revision]:g} cycles" if revision in latencies
                        else f"{revision} missing" for revision in paths)
    if len(latencies) == 2:
        differ = int(latencies["base"] != latencies["final"])
        difference = f"{LATENCY_FIGURE} {latencies['base']:g} in base, {latencies['final']:g} in final"
        record("latency", 1, differ, [difference] if differ else [], f" ({figures})")
    else:
        lines.append(f"latency not compared ({figures})")

    if problems:
        count = f"{len(problems)} input problem{'s' if len(problems) > 1 else ''}"
        lines.append(count)
        lines.extend(f"  {line}" for line in problems)
        failed.append(count)
    lines.append(f"FAIL {', '.join(failed)}" if failed else "PASS same outline, pins and latency")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.out:
        os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
        with open(options.out, "w", encoding="utf-8") as stream:
            stream.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
