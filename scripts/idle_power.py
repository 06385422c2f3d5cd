#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

import gate_run

BENCH_TOP = "edc_tb"
BENCH_SOURCES = ["rtl/edc_pkg.sv", "model/edc_model.sv", "tb/edc_tb.sv"]
DUMP_TOP = "power_dump"
DUMP_SOURCE = "tests/power/power_dump.sv"
DUT_SCOPE = ("power_dump", "tb", "dut")
POWER_SCRIPT = "scripts/idle_power.tcl"
WINDOWS = ("full", "idle")
MACRO_PORTS = (("clk0", "csb0"), ("clk1", "csb1"))
HELD_LOW = ("scan_en", "test_mode", "scan_in")
UNITS_PS = {"fs": 0.001, "ps": 1, "ns": 1000, "us": 1000000}


class PowerError(Exception):
    pass


def figures(log_path):
    """FIGURE lines of a testbench log as {name: text}."""
    found = {}
    with open(log_path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            match = re.match(r"FIGURE (\S+) (\S+)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def simulate(options, top, sources, plusargs, name):
    """One workload run of the netlist; returns its FIGURE lines."""
    files = os.path.join(options.out, f"{name}.f")
    gate_run.file_list(files, options.kit, options.models + [options.netlist] + sources, [])
    with open(files, encoding="utf-8") as stream:
        text = stream.read()
    with open(files, "w", encoding="utf-8") as stream:
        stream.write("".join(f"+define+{define}\n" for define in options.define) + text)
        stream.write("".join(f"{plusarg}\n" for plusarg in ["+test=workload"] + plusargs))
    log = os.path.join(options.out, f"{name}.log")
    passed, seconds, messages = gate_run.run(options.simulator, top, files, log, options.timeout, "BENCH PASS")
    print(f"{name} run {seconds:.1f} s, log {log}")
    if not passed:
        raise PowerError(f"the {name} run failed: " + "; ".join(messages[:5]))
    return figures(log)


def windows_ps(found):
    """Start and end of each window in picoseconds, from the FIGURE lines."""
    windows = {}
    for window in WINDOWS:
        try:
            start, end = (round(float(found[f"{window}_{edge}_ns"]) * 1000) for edge in ("start", "end"))
        except (KeyError, ValueError):
            raise PowerError(f"no FIGURE {window}_start_ns and {window}_end_ns lines") from None
        if end <= start:
            raise PowerError(f"the {window} window ends at {end} ps, before it starts at {start} ps")
        windows[window] = (start, end)
    return windows


class Window:
    """Counts of one window while it is copied to a VCD file of its own."""

    def __init__(self, name, start, end):
        self.name = name
        self.start = start
        self.end = end
        self.stream = None
        self.opened = False
        self.closed = False
        self.changes = 0
        self.stamps = 0
        self.clock_edges = 0
        self.rising = collections.Counter()
        self.selected = collections.Counter()
        self.held_changes = 0


def split_dump(dump_path, out_dir, windows):
    """Copy each window of the dump to WINDOW.vcd and count its activity.

    The simulator writes the whole dump into one file, with a block of unknown
    values where the dump is switched off. The power tool would count those as
    transitions and take the time between the windows into each, so every
    window goes to a file of its own that starts at its first picosecond with
    the initial values and ends on a time mark at its last.
    """
    header = []
    scope = []
    roles = collections.defaultdict(list)
    macros = collections.defaultdict(dict)
    clock_id = None
    held_ids = set()
    scale = None
    with open(dump_path, encoding="ascii", errors="replace") as stream:
        for line in stream:
            header.append(line)
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = "".join(words[1:-1])
                match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", text)
                if not match:
                    raise PowerError(f"unknown time scale '{text}' in {dump_path}")
                scale = int(match.group(1)) * UNITS_PS[match.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                identifier, name = words[3], words[4]
                if tuple(scope) == DUT_SCOPE:
                    if name == "clk":
                        clock_id = identifier
                    elif name in HELD_LOW:
                        held_ids.add(identifier)
                elif tuple(scope[:-1]) == DUT_SCOPE and name in {pin for port in MACRO_PORTS for pin in port}:
                    macros[scope[-1]][name] = identifier
            elif words[0] == "$enddefinitions":
                break
        if scale is None or clock_id is None:
            raise PowerError(f"{dump_path} has no time scale or no clk in {'.'.join(DUT_SCOPE)}")
        macros = {name: pins for name, pins in macros.items() if len(pins) == 4}
        selects = set()
        for macro, pins in macros.items():
            for clock, select in MACRO_PORTS:
                roles[pins[clock]].append((macro, clock, select))
                selects.add(pins[select])
        watched = set(roles) | selects | {clock_id} | held_ids

        values = {}
        pending = {}
        current = None
        block = None
        starts = {start: Window(name, start, end) for name, (start, end) in windows.items()}

        def settle():
            # Rising macro clocks take the chip select as it was before this time mark.
            if current is not None:
                for identifier, value in pending.items():
                    if identifier == clock_id and values.get(identifier) in ("0", "1") and value != values[identifier]:
                        current.clock_edges += 1
                    if identifier in held_ids:
                        current.held_changes += 1
                    if value == "1" and values.get(identifier) == "0":
                        for macro, clock, select in roles.get(identifier, ()):
                            current.rising[macro, clock] += 1
                            if values.get(macros[macro][select]) != "1":
                                current.selected[macro, select] += 1
            values.update(pending)
            pending.clear()

        for line in stream:
            first = line[0]
            if first == "#":
                settle()
                now = int(line[1:]) * scale
                if current is not None and now >= current.end:
                    current.held_changes += sum(1 for identifier in held_ids
                                                if set(values.get(identifier, "x")) - {"0"})
                    current.stream.write(f"#{round(current.end / scale)}\n")
                    current.stream.close()
                    current.closed = True
                    current = None
                if current is None and now in starts and not starts[now].opened:
                    current = starts[now]
                    current.opened = True
                    current.stream = open(os.path.join(out_dir, f"{current.name}.vcd"), "w", encoding="ascii")
                    current.stream.writelines(header)
                if current is not None:
                    current.stream.write(line)
                    current.stamps += 1
            elif first == "$":
                word = line.split()[0]
                if word in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall"):
                    block = word
                    if current is not None and word != "$dumpoff":
                        current.stream.write("$dumpvars\n")
                elif word == "$end":
                    if current is not None and block != "$dumpoff":
                        current.stream.write(line)
                    block = None
            elif line.strip():
                if first in "01xzXZ":
                    identifier, value = line[1:].strip(), first.lower()
                else:
                    words = line.split()
                    identifier, value = words[-1], words[0][1:].lower()
                if identifier in watched:
                    if block in ("$dumpvars", "$dumpon", "$dumpoff"):
                        values[identifier] = value
                    else:
                        pending[identifier] = value
                if current is not None and block != "$dumpoff":
                    current.stream.write(line)
                    if block is None:
                        current.changes += 1
        settle()

    for window in starts.values():
        if current is window:
            window.stream.close()
        if not window.opened:
            raise PowerError(f"the dump has no time mark at the {window.name} window's start, {window.start} ps")
        if not window.closed:
            raise PowerError(f"the dump ends inside the {window.name} window")
    return {window.name: window for window in starts.values()}, sorted(macros)


def power(options, window, vcd_path):
    """Total and macro power of one window, in watts."""
    report = os.path.join(options.out, f"{window}_power")
    environment = dict(os.environ, POWER_LIBERTY=" ".join(options.liberty + options.macro_liberty),
                       POWER_NETLIST=options.netlist, POWER_TOP="edc_slice", POWER_SPEF=options.spef or "",
                       POWER_SDC=options.sdc, POWER_VCD=vcd_path, POWER_SCOPE="/".join(DUT_SCOPE),
                       POWER_MACRO=options.macro, POWER_REPORT=report)
    log = f"{report}.log"
    with open(log, "w", encoding="utf-8") as stream:
        code = subprocess.call([options.sta, "-threads", str(options.threads), "-no_splash", "-exit", POWER_SCRIPT],
                               stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=options.timeout)
    with open(log, encoding="utf-8", errors="replace") as stream:
        text = stream.read()
    # Every warning fails but the one for cells without a Liberty view (taps).
    # Among them is the one for a clock whose period in the dump is not the
    # SDC's, which is where a dump does not cover exactly its window.
    errors = [line for line in text.splitlines() if re.match(r"Error|Warning (?!198\b)", line)]
    if code != 0 or errors:
        raise PowerError(f"power analysis of the {window} window failed (exit {code}), see {log}: "
                         + "; ".join(errors[:3]))
    try:
        with open(f"{report}.design.json", encoding="utf-8") as stream:
            design = json.load(stream)
        with open(f"{report}.macros.json", encoding="utf-8") as stream:
            macros = json.load(stream)
        total = float(design["Total"]["total"])
        macro = sum(float(instance["total"]) for instance in macros)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PowerError(f"cannot read the power report of the {window} window: {error}") from None
    annotation = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)$", text, re.MULTILINE))
    if "vcd" not in annotation or "unannotated" not in annotation:
        raise PowerError(f"no activity annotation report in {log}")
    annotated = int(annotation["vcd"])
    return total, macro, len(macros), annotated, annotated + int(annotation["unannotated"])


def main():
    parser = argparse.ArgumentParser(description="Squelched idle against full-load standard-cell power, "
                                                 "and SRAM selection while squelched, on a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", help="parasitics of the netlist at the power corner; without them "
                                       "wires are left out and the clocks are ideal")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="cell views at the power corner")
    parser.add_argument("--macro-liberty", action="append", default=[], help="macro views")
    parser.add_argument("--macro", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--macro-count", type=int, default=8)
    parser.add_argument("--models", action="append", default=[], help="macro models")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--define", action="append", default=[], help="define for the testbench")
    parser.add_argument("--simulator", required=True, help="command: SIMULATOR TOP FILE_LIST")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period", type=float, default=12.412, help="clk period in ns")
    parser.add_argument("--limit", type=float, default=15.0, help="highest idle share of full-load power, percent")
    parser.add_argument("--window", action="append", default=[],
                        help="NAME=START:END in ns, to replace a window that the testbench reports")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    os.environ["SIM_THREADS"] = str(options.threads)

    for path in [options.netlist, options.sdc, POWER_SCRIPT, DUMP_SOURCE] + options.liberty + options.macro_liberty \
            + options.models + ([options.spef] if options.spef else []):
        if not os.path.isfile(path):
            print(f"idle-power: FAIL, {path} not found")
            return 2
    if not options.spef:
        print("note: no parasitics, so wires are left out and the clocks are ideal")

    try:
        # WINDOWS
        # A first run finds the windows and a second dumps them. The testbench is
        # deterministic, so the second must report the same windows.
        found = simulate(options, BENCH_TOP, BENCH_SOURCES, [], "bench")
        windows = windows_ps(found)
        for text in options.window:
            match = re.fullmatch(r"(full|idle)=([\d.]+):([\d.]+)", text)
            if not match:
                raise PowerError(f"cannot read --window {text}")
            windows[match.group(1)] = (round(float(match.group(2)) * 1000), round(float(match.group(3)) * 1000))
        dump = os.path.join(options.out, "power.vcd")
        plusargs = [f"+power_vcd={dump}"] + [f"+{name}_{edge}_ns={windows[name][index] / 1000:.3f}"
                                             for name in WINDOWS for index, edge in enumerate(("start", "end"))]
        found_again = simulate(options, DUMP_TOP, BENCH_SOURCES + [DUMP_SOURCE], plusargs, "dump")
        if windows_ps(found_again) != windows_ps(found):
            raise PowerError("the dump run reports other windows than the first run")

        # ACTIVITY
        start = time.monotonic()
        counts, macros = split_dump(dump, options.out, windows)
        os.remove(dump)
        print(f"dump split in {time.monotonic() - start:.1f} s")
        problems = []
        if len(macros) != options.macro_count:
            problems.append(f"{len(macros)} macros with both ports in the dump, expected {options.macro_count}")
        for name in WINDOWS:
            window = counts[name]
            length = window.end - window.start
            cycles = round(length / (options.period * 1000))
            print(f"{name:4} window {window.start / 1000:.3f} to {window.end / 1000:.3f} ns, {cycles} cycles, "
                  f"{window.clock_edges} clk edges, {window.stamps} time marks, {window.changes} value changes")
            if window.stamps <= window.clock_edges:
                problems.append(f"{name} window: {window.stamps} time marks for {window.clock_edges} clk edges")
            if window.clock_edges != 2 * cycles:
                problems.append(f"{name} window: {window.clock_edges} clk edges, expected {2 * cycles}")
            if window.changes == 0:
                problems.append(f"{name} window: no activity")
            if window.held_changes:
                problems.append(f"{name} window: scan_en, test_mode or scan_in changed")

        # POWER
        results = {}
        for name in WINDOWS:
            total, macro, instances, annotated, pins = power(options, name, os.path.join(options.out, f"{name}.vcd"))
            if instances != options.macro_count:
                problems.append(f"{name} window: {instances} macro instances in the power report")
            if annotated < 0.95 * pins:
                problems.append(f"{name} window: only {annotated} of {pins} pins have activity from the dump")
            results[name] = (total, macro)
            print(f"{name:4} power total {total * 1e3:8.3f} mW, macros {macro * 1e3:8.3f} mW, "
                  f"standard cells {(total - macro) * 1e3:8.3f} mW, {annotated} of {pins} pins annotated")
    except (PowerError, OSError, subprocess.SubprocessError) as error:
        print(f"idle-power: FAIL, {error}")
        return 2

    # SRAM SELECTION
    # Squelch deselects every macro, so no port may be selected in the idle window.
    print("SRAM ports selected, in clk cycles (idle window, full window)")
    selected_idle = 0
    for macro in macros:
        cells = []
        for clock, select in MACRO_PORTS:
            idle = counts["idle"].selected[macro, select]
            full = counts["full"].selected[macro, select]
            selected_idle += idle
            cells.append(f"{select} {idle:5} of {counts['idle'].rising[macro, clock]:5} ({full:5})")
        print(f"  {macro:28} " + "   ".join(cells))
    if selected_idle:
        problems.append(f"SRAM ports selected in {selected_idle} port-cycles of the idle window")

    # RATIO
    full = results["full"][0] - results["full"][1]
    idle = results["idle"][0] - results["idle"][1]
    if full <= 0:
        problems.append("full-load standard-cell power is not positive")
        ratio = float("inf")
    else:
        ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= options.limit else "FAIL"
    print(f"standard-cell power: full load {full * 1e3:.3f} mW, idle {idle * 1e3:.3f} mW, "
          f"ratio {ratio:.2f}% (limit {options.limit:g}%) {verdict}")
    if verdict == "FAIL":
        problems.append(f"idle standard-cell power is {ratio:.2f}% of full load, above {options.limit:g}%")

    if problems:
        for line in problems:
            print(f"  {line}")
        print(f"idle-power: FAIL, {len(problems)} problems")
        return 1
    print(f"idle-power: PASS, idle at {ratio:.2f}% of full load, no SRAM selected while squelched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
