#!/usr/bin/env python3
"""Reset-domain crossings of a flat gate netlist.

A register whose clear or preset comes from one reset changes at the moment
that reset asserts, whatever the clocks are doing. Where its output reaches,
through logic alone, a register, latch or macro input that a clock other than
that reset's own clock captures, the capture can take a partly cleared value:
timing analysis does not check the reset's arrival against that clock, and a
zero-delay simulation cannot show it. The check lists every such capture and
fails on each one that is not the first stage of a named synchronizer.

Sources are the reset ports themselves and every register whose clear or
preset has a reset port in its fan-in (through logic and through the clear and
preset pins of other registers, so a reset synchronizer's output counts as its
reset). A capture is a data, enable or test pin of a flip-flop, the enable of
a clock gate, or an input of a macro; its clock is traced back to a port
through buffers, inverters and clock gates. The scan data pin of a flip-flop
is not a capture where the flip-flop's scan enable comes from the held scan
enable port, since the scan chains shift only in the test modes.
"""

import argparse
import collections
import fnmatch
import sys

import netlist as nl


def trace_clock(graph, bit):
    """Clock port of a clock net, through buffers, inverters and clock gates, else None."""
    for _ in range(512):
        source = graph.driver.get(bit)
        if source is None:
            return None
        owner, pin = source
        if owner == "port":
            return pin
        if owner == "assign":
            bit = pin
            continue
        cell = graph.cells[owner.cell]
        if cell.gate_clock is not None and pin == cell.gate_output:
            bit = graph.pin_bit(owner, cell.gate_clock)
            continue
        follower = cell.follower()
        if follower is None:
            return None
        bit = graph.pin_bit(owner, follower[0])
        if bit is None:
            return None
    return None


def trace_port(graph, bit):
    """Port that drives a net through buffers and inverters, else None."""
    for _ in range(512):
        source = graph.driver.get(bit)
        if source is None:
            return None
        owner, pin = source
        if owner == "port":
            return pin
        if owner == "assign":
            bit = pin
            continue
        follower = graph.cells[owner.cell].follower()
        if follower is None:
            return None
        bit = graph.pin_bit(owner, follower[0])
        if bit is None:
            return None
    return None


def is_sequential(cell):
    return cell.flop_clock is not None or cell.latch or cell.gate_clock is not None or bool(cell.clock_pins)


def async_pins(cell):
    """Clear and preset pins of a flip-flop."""
    pins = set()
    for function in (cell.flop_clear, cell.flop_preset):
        if function:
            pins.update(pin for pin in cell.pins if pin in function.replace("!", " ").replace("(", " ")
                        .replace(")", " ").replace("&", " ").replace("|", " ").split())
    return pins


def clock_pins(cell):
    pins = set(cell.clock_pins)
    if cell.flop_clock is not None:
        pins.add(cell.flop_clock.lstrip("!"))
    if cell.gate_clock is not None:
        pins.add(cell.gate_clock)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Registers cleared by one domain's reset and captured by another clock.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK",
                        help="a reset port and the clock of its domain")
    parser.add_argument("--synchronizer", action="append", default=[], metavar="PATTERN",
                        help="first stage of a synchronizer, an instance name pattern; each must match")
    parser.add_argument("--scan-enable", default="scan_en", help="port held at 0 outside the test modes")
    parser.add_argument("--report", help="file for the list of crossings")
    options = parser.parse_args()

    resets = {}
    for item in options.reset:
        port, _, clock = item.partition("=")
        if not port or not clock:
            print(f"reset-crossings: FAIL, cannot read --reset {item}")
            return 2
        resets[port] = clock

    try:
        cells = {}
        for path in options.liberty:
            nl.read_liberty(path, cells)
        netlist = nl.read_verilog(options.netlist)
        graph = nl.Graph(netlist, cells)
    except (OSError, nl.NetlistError) as error:
        print(f"reset-crossings: FAIL, cannot read the inputs: {error}")
        return 2

    wired = sorted({instance.cell for instance in netlist.instances.values()
                    if instance.cell in graph.unknown_cells and instance.pins})
    if wired:
        print(f"reset-crossings: FAIL, cells without a Liberty view: {', '.join(wired)}")
        return 2
    missing = [port for port in resets if port not in netlist.ports]
    if missing:
        print(f"reset-crossings: FAIL, reset ports not in the netlist: {', '.join(missing)}")
        return 2

    # RESET CONES
    # The reset ports in the fan-in of a net, through logic and through the
    # clear and preset pins of registers.
    cone_memo = {}

    def reset_cone(bit):
        if bit in cone_memo:
            return cone_memo[bit]
        cone_memo[bit] = frozenset()
        found = set()
        stack = [bit]
        seen = {bit}
        while stack:
            current = stack.pop()
            source = graph.driver.get(current)
            if source is None:
                continue
            owner, pin = source
            if owner == "port":
                if pin in resets:
                    found.add(pin)
                continue
            if owner == "assign":
                inputs = [pin]
            else:
                cell = graph.cells[owner.cell]
                if is_sequential(cell):
                    inputs = [b for p in async_pins(cell) for b in owner.pins.get(p, [])]
                else:
                    inputs = [b for p, direction in cell.pins.items() if direction == "input"
                              for b in owner.pins.get(p, [])]
            for item in inputs:
                if item not in seen and not item.startswith("1'b"):
                    seen.add(item)
                    stack.append(item)
        cone_memo[bit] = frozenset(found)
        return cone_memo[bit]

    # CLOCKS OF THE CAPTURING ELEMENTS
    undecided = []
    clock_memo = {}

    def clocks_of(instance):
        if instance.name not in clock_memo:
            cell = graph.cells[instance.cell]
            found = set()
            for pin in clock_pins(cell):
                for bit in instance.pins.get(pin, []):
                    port = trace_clock(graph, bit)
                    if port is None:
                        undecided.append(f"{instance.name}/{pin}: clock not traced to a port")
                    else:
                        found.add(port)
            clock_memo[instance.name] = found
        return clock_memo[instance.name]

    def scan_held(instance, cell):
        return "SCE" in cell.pins and any(trace_port(graph, bit) == options.scan_enable
                                         for bit in instance.pins.get("SCE", []))

    # SOURCES
    sources = []             # (name, output bits, resets)
    for port in resets:
        sources.append((port, [port], frozenset([port])))
    cleared = collections.Counter()
    for instance in netlist.instances.values():
        cell = graph.cells.get(instance.cell)
        if cell is None or cell.flop_clock is None:
            continue
        cone = set()
        for pin in async_pins(cell):
            for bit in instance.pins.get(pin, []):
                cone |= reset_cone(bit)
        if not cone:
            continue
        for port in cone:
            cleared[port] += 1
        outputs = [bit for pin, direction in cell.pins.items() if direction == "output"
                   for bit in instance.pins.get(pin, [])]
        sources.append((instance.name, outputs, frozenset(cone)))
    empty = [port for port in resets if cleared[port] == 0]
    if empty:
        print(f"reset-crossings: FAIL, no register is cleared by {', '.join(empty)}; nothing would be checked")
        return 2

    # CAPTURES
    crossings = []           # (source, reset, capture, pin, clock)
    captures_checked = 0
    for name, outputs, cone in sources:
        stack = list(outputs)
        seen = set(stack)
        while stack:
            bit = stack.pop()
            for load in graph.loads.get(bit, []):
                owner, pin = load
                if owner == "port":
                    continue
                if owner == "assign":
                    if pin not in seen:
                        seen.add(pin)
                        stack.append(pin)
                    continue
                cell = graph.cells[owner.cell]
                if is_sequential(cell):
                    if pin in clock_pins(cell) or pin in async_pins(cell):
                        continue
                    if pin == "SCD" and scan_held(owner, cell):
                        continue
                    captures_checked += 1
                    for clock in sorted(clocks_of(owner)):
                        for port in sorted(cone):
                            if clock != resets[port]:
                                crossings.append((name, port, owner.name, pin, clock))
                    continue
                for out_pin, direction in cell.pins.items():
                    if direction != "output":
                        continue
                    for out_bit in owner.pins.get(out_pin, []):
                        if out_bit not in seen:
                            seen.add(out_bit)
                            stack.append(out_bit)

    # JUDGEMENT
    allowed = []
    failing = []
    used = collections.Counter()
    for crossing in sorted(set(crossings)):
        patterns = [pattern for pattern in options.synchronizer if fnmatch.fnmatchcase(crossing[2], pattern)]
        for pattern in patterns:
            used[pattern] += 1
        (allowed if patterns else failing).append(crossing)
    unused = [pattern for pattern in options.synchronizer if used[pattern] == 0]

    lines = []
    lines.append(f"netlist {options.netlist}")
    for port in resets:
        lines.append(f"registers cleared by {port} (domain {resets[port]}): {cleared[port]}")
    lines.append(f"capture pins reached from reset sources: {captures_checked}")
    for source, port, capture, pin, clock in allowed:
        lines.append(f"synchronizer: {source} (reset {port}) -> {capture}/{pin} on {clock}")
    for source, port, capture, pin, clock in failing:
        lines.append(f"CROSSING: {source} (reset {port}) -> {capture}/{pin} on {clock}")
    for item in undecided:
        lines.append(f"UNDECIDED: {item}")
    for pattern in unused:
        lines.append(f"UNUSED: synchronizer pattern {pattern} matches no capture")
    text = "\n".join(lines) + "\n"
    if options.report:
        with open(options.report, "w", encoding="utf-8") as stream:
            stream.write(text)
    print(text, end="")

    if failing or undecided or unused:
        print(f"reset-crossings: FAIL, {len(failing)} unsynchronized crossings, {len(undecided)} undecided clocks, "
              f"{len(unused)} unused synchronizer patterns")
        return 1
    print(f"reset-crossings: PASS, {len(allowed)} captures through synchronizers, no other crossing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
