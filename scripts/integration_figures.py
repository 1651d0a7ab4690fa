#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import shlex
import sys
import tomllib
from collections import Counter
from decimal import ROUND_FLOOR, ROUND_HALF_UP, Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNER_ROLES = ("slow", "typical", "fast")
PAIRS = (("setup", "hold"), ("recovery", "removal"), ("output setup", "output hold"))
SIDES = ("west", "north", "east", "south")
WORDS = {2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight", 9: "nine"}


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def shown(path):
    path = os.path.abspath(path)
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def read_text(path):
    need(Path(path).is_file(), f"{shown(path)} is missing")
    return Path(path).read_text()


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{shown(path)} cannot be read: {error}")


# numbers as the notes print them

def rounded(value, places, mode=ROUND_HALF_UP):
    return str(Decimal(repr(value)).quantize(Decimal(1).scaleb(-places), rounding=mode))


def margin_text(value, bound=False):
    places = 3 if abs(value) < 0.1 else 2
    if bound:
        return "at least " + rounded(value, places, ROUND_FLOOR)
    return rounded(value, places)


def budget_number(value):
    if abs(value - round(value)) < 1e-6 and (round(value) == 0 or abs(value) >= 10):
        return str(int(round(value)))
    return f"{value:.1f}"


def grouped(value):
    return f"{value:,}"


def port_names(ports):
    names = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
    return ", ".join(f"``{name}``" for name in names)


def bus_text(ports):
    buses = {}
    for port in ports:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        buses.setdefault(found[1] if found else port, []).extend([int(found[2])] if found else [])
    texts = []
    for name, bits in sorted(buses.items()):
        if not bits:
            texts.append(f"``{name}``")
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            texts.append(f"``{name}[{max(bits)}:{min(bits)}]``")
        else:
            texts += [f"``{name}[{bit}]``" for bit in sorted(bits)]
    return ", ".join(texts)


def register_name(instance):
    return re.sub(r"\$_\w+_$", "", instance.replace("\\", ""))


# report.json of a sign-off run

class Report:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.path = self.folder / "report.json"
        self.data = read_json(self.path)
        for key in ("name", "verdict", "checks", "figures", "inputs"):
            need(key in self.data, f"{shown(self.path)} has no '{key}'")

    def check(self, name):
        need(name not in self.data.get("not_run", []) and name in self.data["checks"],
             f"{shown(self.path)} has no '{name}' check: the run left it out")
        check = self.data["checks"][name]
        need(check.get("status") not in (None, "n/a") and check.get("items"),
             f"the '{name}' check of {shown(self.path)} judged nothing (status {check.get('status')})")
        return check

    def item(self, check_name, item_name):
        for item in self.check(check_name)["items"]:
            if item["name"] == item_name:
                return item
        raise Missing(f"the '{check_name}' check of {shown(self.path)} has no item '{item_name}'")

    def figure(self, name):
        value = self.data["figures"].get(name)
        need(isinstance(value, (int, float)) and math.isfinite(value),
             f"{shown(self.path)} has no figure '{name}'")
        return value

    def database(self):
        found = [(path, digest) for path, digest in self.data["inputs"].items() if path.endswith("/6_final.odb")]
        need(len(found) == 1, f"{shown(self.path)} names {len(found)} final databases among its inputs, not one")
        return found[0]

    # the window and the run of a power check
    def power_window(self):
        total = self.item("power", "total")
        found = re.match(r"([\d.]+) mW on the run test=(\w+), mode (\w+), corner (\w+)$", total["text"])
        need(found, f"cannot read the power total of {shown(self.path)}: {total['text']}")
        for note in self.check("power")["notes"]:
            window = re.match(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's", note)
            if window:
                return found[2], found[3], found[4], float(window[1]), float(window[2])
        raise Missing(f"the power check of {shown(self.path)} does not say which window it counted")

    def drops(self):
        drops = {}
        for net in ("VDD", "VSS"):
            text = self.item("ir", f"drop/{net}")["text"]
            found = re.match(r"([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at \S+ \(([\d.]+), ([\d.]+)\)", text)
            need(found, f"cannot read the {net} drop of {shown(self.path)}: {text}")
            drops[net] = [float(value) for value in found.groups()]
        return drops


# per-endpoint timing of one mode at one corner (timing/MODE/CORNER/sta.tsv)

class Line:
    def __init__(self, role, slack, start):
        self.role = role
        self.slack = slack
        self.start = start


class Timing:
    def __init__(self, folder, mode, corner):
        self.mode = mode
        self.corner = corner
        self.path = folder / "timing" / mode / corner / "sta.tsv"
        self.ends = {}
        self.inputs = set()
        self.outputs = set()
        self.clocks = {}
        self.sdc = []
        self.pads = Counter()
        self.diodes = 0
        need(self.path.is_file(), f"{shown(self.path)} is missing")
        with open(self.path) as lines:
            for line in lines:
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "slack":
                    self.slack(fields)
                elif kind == "port":
                    (self.inputs if fields[2] == "input" else self.outputs).add(fields[1])
                elif kind == "clock":
                    self.clocks[fields[1]] = float(fields[2])
                elif kind == "sdc":
                    self.sdc.append(fields[1:])
                elif kind == "pad":
                    self.pads[fields[2]] += 1
                elif kind == "diode":
                    self.diodes += 1
        need(self.ends, f"{shown(self.path)} lists no endpoint slack")
        self.role = self.corner_role(folder / "timing" / mode / corner / "sta.tcl")

    def slack(self, fields):
        need(len(fields) == 7, f"cannot read a slack line of {shown(self.path)}: {fields}")
        side, role, _, slack, end, start = fields[1:]
        try:
            slack = float(slack)
        except ValueError:
            raise Missing(f"cannot read the slack of {end} in {shown(self.path)}: {slack}")
        self.ends.setdefault((side, end), []).append(Line(role, slack, start))

    def corner_role(self, script):
        found = re.search(r'"SIGNOFF_ROLE" "(\w+)"', read_text(script))
        need(found and found[1] in CORNER_ROLES, f"{shown(script)} gives no corner role")
        return found[1]

    def worst(self, role):
        slacks = [line.slack for lines in self.ends.values() for line in lines if line.role == role]
        return min(slacks) if slacks else None

    # constraints as the timer read them back
    def delays(self, command, ports):
        found = {}
        for fields in self.sdc:
            if fields[0] != command:
                continue
            side = "min" if "-min" in fields else "max"
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:") if "-clock" in fields else None
            for port in re.findall(r"ports:([^\s{}]+)", fields[-1]):
                found.setdefault(port, {})[side] = (float(fields[1]), clock)
        values = {(found.get(port, {}).get("min"), found.get(port, {}).get("max")) for port in ports}
        need(len(values) == 1, f"the ports {port_names(ports)} have different {command} in {shown(self.path)}")
        low, high = values.pop()
        need(low and high, f"{shown(self.path)} has no {command} -min and -max on {port_names(ports)}")
        need(low[1] == high[1], f"{port_names(ports)} are delayed against two clocks in {shown(self.path)}")
        return low[0], high[0], low[1]

    def load_pf(self, ports):
        loads = {}
        for fields in self.sdc:
            if fields[0] == "set_load":
                for port in re.findall(r"ports:([^\s{}]+)", fields[-1]):
                    loads[port] = float(fields[-2]) / 1000
        values = {loads.get(port) for port in ports}
        need(len(values) == 1 and None not in values, f"the ports {port_names(ports)} have no common set_load")
        return values.pop()

    def multicycle(self, ports):
        for fields in self.sdc:
            if fields[0] == "set_multicycle_path" and "-setup" in fields:
                if set(ports) <= set(re.findall(r"ports:([^\s{}]+)", " ".join(fields))):
                    return int(float(fields[-1]))
        raise Missing(f"{shown(self.path)} has no setup multicycle path to {port_names(ports)}")

    def max_delay_from(self, port):
        for fields in self.sdc:
            if fields[0] == "set_max_delay" and f"ports:{port}" in fields:
                return float(fields[-1])
        raise Missing(f"{shown(self.path)} has no set_max_delay from {port}")

    def hold_false_from(self, port):
        return any(fields[0] == "set_false_path" and "-hold" in fields and f"ports:{port}" in fields
                   for fields in self.sdc)

    def period(self, clock):
        need(clock in self.clocks, f"{shown(self.path)} has no clock {clock}")
        return self.clocks[clock]


class Margin:
    def __init__(self, value, exact, port):
        self.value = value
        self.exact = exact
        self.port = port


def least(margins):
    best = min(margins, key=lambda margin: margin.value)
    if not best.exact:
        return Margin(best.value, False, None)
    return best


# one mode at its three corners

class Mode:
    def __init__(self, folder, name, corners):
        self.name = name
        self.corners = {}
        for corner in corners:
            timing = Timing(folder, name, corner)
            need(timing.role not in self.corners, f"mode {name} has two {timing.role} corners")
            self.corners[timing.role] = timing
        for role in CORNER_ROLES:
            need(role in self.corners, f"mode {name} was not timed at a {role} corner")

    def first(self):
        return self.corners[CORNER_ROLES[0]]

    def ports(self, pattern, direction):
        known = self.first().inputs if direction == "input" else self.first().outputs
        ports = sorted(port for port in known if re.fullmatch(pattern, port))
        need(ports, f"no {direction} of mode {self.name} matches {pattern}")
        return ports

    # worst slack at the ports themselves, for outputs
    def at_ports(self, ports, role):
        margins = {}
        side = "max" if role in [pair[0] for pair in PAIRS] else "min"
        for corner_role, timing in self.corners.items():
            found = []
            for port in ports:
                lines = [line for line in timing.ends.get((side, port), []) if line.role == role]
                need(lines, f"{port} has no {role} check in {shown(timing.path)}")
                found.append(Margin(min(line.slack for line in lines), True, port))
            margins[corner_role] = least(found)
        return margins

    # The run lists only the worst path of each endpoint in each path group. Where none of them
    # starts at the ports, their own paths to the endpoint are at least as good, so the endpoint's
    # least slack is a lower bound for the ports.
    def from_ports(self, ports, roles, keep=lambda end: True):
        pair = [role for couple in PAIRS if set(roles) & set(couple) for role in couple]
        reached = set()
        starting = set()
        for timing in self.corners.values():
            for (_, end), lines in timing.ends.items():
                for line in lines:
                    if line.start in ports and line.role in pair and keep(end):
                        reached.add(end)
                        starting.add(line.start)
        need(reached, f"no {'/'.join(pair)} path starts at {port_names(ports)} in mode {self.name}")
        need(starting == set(ports), f"{', '.join(sorted(set(ports) - starting))} start no "
             f"{'/'.join(pair)} path in mode {self.name}")
        side = "max" if roles[0] in [couple[0] for couple in PAIRS] else "min"
        margins = {}
        for corner_role, timing in self.corners.items():
            found = []
            for end in sorted(reached):
                lines = [line for line in timing.ends.get((side, end), []) if line.role in roles]
                need(lines, f"{end} has no {'/'.join(roles)} check in {shown(timing.path)}")
                own = [line for line in lines if line.start in ports]
                line = min(own or lines, key=lambda line: line.slack)
                found.append(Margin(line.slack, bool(own), line.start))
            margins[corner_role] = least(found)
        return margins


def over_modes(results):
    return {role: least([result[role] for result in results]) for role in CORNER_ROLES}


def corners_text(margins, named):
    cells = [margin_text(margins[role].value, not margins[role].exact) for role in CORNER_ROLES]
    text = " / ".join(cells)
    ports = [margins[role].port for role in CORNER_ROLES]
    if not named or not any(ports):
        return text
    if len(set(ports)) == 1:
        return text + f" (``{ports[0]}``)"
    return text + " (" + " / ".join(f"``{port}``" if port else "lower bound" for port in ports) + ")"


def check_against_report(report, modes):
    # the slack items of report.json must be the worst of the endpoint lists read here
    slack = report.check("slack")
    for item in slack["items"]:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] == "pulse_width" or parts[1] not in modes:
            continue
        role = parts[0].replace("_", " ")
        timings = [timing for timing in modes[parts[1]].corners.values() if timing.corner == parts[2]]
        need(timings, f"report.json times {parts[1]} at {parts[2]}, which has no endpoint list here")
        found = re.match(r"(-?[\d.e+-]+) ns", item["text"])
        need(found, f"cannot read the slack item {item['name']}: {item['text']}")
        worst = timings[0].worst(role)
        need(worst is not None and float(found[1]) == float(f"{worst:.5g}"),
             f"{shown(timings[0].path)} does not match report.json: {item['name']} is {found[1]} ns, "
             f"the endpoint list gives {worst}")


# tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for number, cell in enumerate(row):
            need(str(cell).strip(), f"an empty cell in the table '{title}'")
            lines.append(("   * - " if number == 0 else "     - ") + str(cell))
    return "\n".join(lines)


def section(name, *parts):
    return "\n\n".join([f".. section {name}", *parts, f".. end {name}"])


def board_rows(mode):
    timing = mode.first()
    rows = []

    # ADC lanes into their capture registers, without the scan heads, which take no data in operation
    ports = mode.ports(r"adc_frame|adc_data_[ab]\[\d+\]", "input")
    low, high, clock = timing.delays("set_input_delay", ports)
    keep = lambda end: not end.endswith("/SCD")
    rows.append([port_names(ports), f"rising ``{clock}``",
                 f"change from {budget_number(low)} ns to {budget_number(high)} ns after the edge, so valid "
                 f"from {budget_number(high)} ns to {budget_number(timing.period(clock) + low)} ns",
                 corners_text(mode.from_ports(ports, ["setup"], keep), True),
                 corners_text(mode.from_ports(ports, ["hold"], keep), True)])

    ports = mode.ports(r"out_valid|out_aperture|out_data\[\d+\]", "output")
    low, high, clock = timing.delays("set_output_delay", ports)
    rows.append([port_names(ports), f"rising ``{clock}`` at its pad",
                 f"receiver setup {budget_number(high)} ns and hold {budget_number(-low)} ns, "
                 f"{budget_number(timing.load_pf(ports))} pF on every pin",
                 corners_text(mode.at_ports(ports, "output setup"), True),
                 corners_text(mode.at_ports(ports, "output hold"), True)])

    ports = mode.ports(r"cath_sel\[\d+\]", "output")
    low, high, clock = timing.delays("set_output_delay", ports)
    cycles = timing.multicycle(ports)
    rows.append([port_names(ports), f"the ``{clock}`` edge that changes it",
                 f"stable {budget_number(high)} ns after that edge, held for {WORDS.get(cycles, cycles)} "
                 f"``{clock}`` cycles ({budget_number(cycles * timing.period(clock))} ns) until the catheter's strobe",
                 corners_text(mode.at_ports(ports, "output setup"), True),
                 corners_text(mode.at_ports(ports, "output hold"), True)])

    # spi_cs_n has no data path of its own, as it only clears and releases the shift register
    data = mode.ports(r"spi_mosi", "input")
    ports = mode.ports(r"spi_cs_n|spi_mosi", "input")
    low, high, clock = timing.delays("set_input_delay", ports)
    rows.append([port_names(ports), f"rising ``{clock}``",
                 f"change from {budget_number(low)} ns to {budget_number(high)} ns after a rising edge",
                 corners_text(mode.from_ports(data, ["setup"]), True),
                 corners_text(mode.from_ports(data, ["hold"]), True)])

    ports = mode.ports(r"spi_miso", "output")
    low, high, clock = timing.delays("set_output_delay", ports)
    rows.append([port_names(ports), f"rising ``{clock}``",
                 f"launched on a rising edge, needed {budget_number(high)} ns before the next one, "
                 f"master hold {budget_number(abs(low))} ns",
                 corners_text(mode.at_ports(ports, "output setup"), False),
                 corners_text(mode.at_ports(ports, "output hold"), False)])

    ports = mode.ports(r"spi_cs_n", "input")
    clock = timing.delays("set_input_delay", ports)[2]
    rows.append(["``spi_cs_n`` falling, as the release of the SPI clear", f"the first rising ``{clock}``",
                 "recovery and removal of the shift register and bit counter",
                 corners_text(mode.from_ports(ports, ["recovery"]), False) + " (recovery)",
                 corners_text(mode.from_ports(ports, ["removal"]), False) + " (removal)"])

    ports = mode.ports(r"rst_n", "input")
    hold = "not timed (asynchronous)"
    if not timing.hold_false_from("rst_n"):
        hold = corners_text(mode.from_ports(ports, ["hold", "removal"]), False)
    rows.append(["``rst_n``", "none, asynchronous",
                 f"at most {budget_number(timing.max_delay_from('rst_n'))} ns from the pad to every reset "
                 "synchronizer and SPI register",
                 corners_text(mode.from_ports(ports, ["setup", "recovery"]), False), hold])
    return rows


BOARD_HEADER = ["Ports", "Reference", "Budget", "Setup margin, slow / typical / fast (ns)",
                "Hold margin, slow / typical / fast (ns)"]


def board_timing(modes):
    functional = board_rows(modes["func"])
    parts = [list_table("Budgets and margins at the pads, ``func``", BOARD_HEADER, functional, [18, 14, 24, 22, 22])]
    if board_rows(modes["mbist"]) == functional:
        parts.append("The ``mbist`` mode gives the same figures.")
    else:
        parts.append(list_table("Budgets and margins at the pads, ``mbist``", BOARD_HEADER,
                                board_rows(modes["mbist"]), [18, 14, 24, 22, 22]))
    return section("board-timing", *parts)


def read_chains(path):
    chains = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        need(len(fields) >= 4 and fields[0] == "chain" and fields[1].isdigit() and fields[2].isdigit(),
             f"cannot read a line of {shown(path)}: {line[:60]}")
        need(int(fields[2]) == len(fields) - 3, f"chain {fields[1]} of {shown(path)} lists "
             f"{len(fields) - 3} registers, not {fields[2]}")
        chains[int(fields[1])] = [register.replace("\\", "") for register in fields[3:]]
    need(chains and sorted(chains) == list(range(len(chains))), f"{shown(path)} does not number its chains from 0")
    return chains


def read_shift_simulation(path, chains):
    text = read_text(path)
    falling = set()
    for number, registers in chains.items():
        found = re.search(rf"^chain {number}: (\d+) registers shift(, the first on the falling edge)?$", text, re.M)
        need(found, f"{shown(path)} does not report chain {number}")
        need(int(found[1]) == len(registers), f"{shown(path)} shifted {found[1]} registers through chain {number}, "
             f"the chain report lists {len(registers)}")
        if found[2]:
            falling.add(number)
    passed = "SCAN SHIFT PASS" in text.splitlines() and "FAIL" not in text
    return falling, passed


def reached_outputs(mode, register):
    return sorted(port for (side, port), lines in mode.first().ends.items() for line in lines
                  if side == "max" and line.role == "output setup" and line.start == register)


def scan(modes, chains, falling, passed, simulation, variant):
    shift = modes["shift"]
    tests = [modes["shift"], modes["capture"]]
    rows = []
    scan_ins = []
    scan_outs = []
    for number, registers in sorted(chains.items()):
        head = registers[0] + "/SCD"
        tail = registers[-1] + "/Q"
        starts = set()
        for timing in shift.corners.values():
            starts |= {line.start for line in timing.ends.get(("max", head), []) if line.role == "setup"}
        need(len(starts) == 1 and starts <= shift.first().inputs,
             f"the head of chain {number} ({head}) is not timed from one input port in mode shift")
        scan_in = starts.pop()
        outs = reached_outputs(shift, tail)

        # a tail that is an output register also drives its own port, as it does in operation
        if len(outs) > 1:
            outs = sorted(set(outs) - set(reached_outputs(modes["func"], tail)))
        need(len(outs) == 1, f"the tail of chain {number} ({tail}) reaches {len(outs)} scan output ports")
        scan_ins.append(scan_in)
        scan_outs.append(outs[0])
        first = f"``{register_name(registers[0])}``"
        if number in falling:
            first += ", on the falling ``clk`` edge"
        keep = lambda end, head=head: end == head
        setup = over_modes([mode.from_ports([scan_in], ["setup"], keep) for mode in tests])
        hold = over_modes([mode.from_ports([scan_in], ["hold"], keep) for mode in tests])
        rows.append([str(number), f"``{scan_in}``", f"``{outs[0]}``", grouped(len(registers)), first,
                     corners_text(setup, False), corners_text(hold, False)])
    chain_table = list_table(
        f"Scan chains (flow report of ``{variant}``) and the margins of their heads, the worse of ``shift`` "
        "and ``capture``",
        ["Chain", "Scan in", "Scan out", "Registers", "First register", "Setup margin, slow / typical / fast (ns)",
         "Hold margin, slow / typical / fast (ns)"], rows, [6, 14, 12, 9, 27, 16, 16])

    # port budgets, the worse of shift and capture
    timing = shift.first()
    low, high, clock = timing.delays("set_input_delay", scan_ins)
    port_rows = [[f"scan inputs {bus_text(scan_ins)}", f"rising ``{clock}``",
                  f"change from {budget_number(low)} ns to {budget_number(high)} ns after the edge",
                  corners_text(over_modes([mode.from_ports(scan_ins, ["setup"], lambda end: end.endswith("/SCD"))
                                           for mode in tests]), True),
                  corners_text(over_modes([mode.from_ports(scan_ins, ["hold"], lambda end: end.endswith("/SCD"))
                                           for mode in tests]), True)]]
    low, high, clock = timing.delays("set_output_delay", scan_outs)
    port_rows.append([f"scan outputs {bus_text(scan_outs)}", f"rising ``{clock}``",
                      f"valid from {budget_number(high)} ns before the next edge until {budget_number(-low)} ns "
                      "after it",
                      corners_text(over_modes([mode.at_ports(scan_outs, "output setup") for mode in tests]), True),
                      corners_text(over_modes([mode.at_ports(scan_outs, "output hold") for mode in tests]), True)])
    ports = shift.ports(r"rst_n", "input")
    low, high, clock = timing.delays("set_input_delay", ports)
    port_rows.append(["``rst_n``", f"rising ``{clock}``",
                      f"change from {budget_number(low)} ns to {budget_number(high)} ns after the edge",
                      corners_text(over_modes([mode.from_ports(ports, ["recovery"]) for mode in tests]), False)
                      + " (recovery)",
                      corners_text(over_modes([mode.from_ports(ports, ["removal"]) for mode in tests]), False)
                      + " (removal)"])
    port_table = list_table("Scan ports, the worse of ``shift`` and ``capture``", BOARD_HEADER, port_rows,
                            [18, 10, 28, 22, 22])

    longest = max(len(registers) for registers in chains.values())
    period = shift.first().period("clk")
    load = list_table("Scan load", ["Chains", "Registers", "Full load", "Shift simulation of the final netlist"], [[
        str(len(chains)), grouped(sum(len(registers) for registers in chains.values())),
        f"{grouped(longest)} shift cycles, {rounded(longest * period / 1000, 1)} us at "
        f"{budget_number(1000 / period)} MHz",
        f"passes through all {len(chains)} chains" if passed else f"fails, see ``{shown(simulation)}``"]])
    return section("scan-chains", chain_table), section("scan-ports", port_table), section("scan-load", load)


def reset_tests(report):
    rows = []
    for item in report.check("bench")["items"]:
        found = re.fullmatch(r"run/test=(reset_\w+)", item["name"])
        if not found:
            continue
        final = report.item("gatesim", f"final/test={found[1]}")
        starts = re.fullmatch(r"passes from (.+)", final["text"])
        netlist = f"pass, from {starts[1]}" if final["status"] == "pass" and starts else \
            f"{final['status']}: {final['text']}"
        rtl = "pass" if item["status"] == "pass" else f"{item['status']}: {item['text']}"
        rows.append([f"``{found[1]}``", rtl, netlist])
    need(rows, f"the bench check of {shown(report.path)} ran no reset test")
    return section("reset-tests", list_table("Reset tests in the sign-off run",
                                             ["Test", "RTL (``bench``)", "Final netlist (``gatesim``)"], rows))


def supply_voltages(folder):
    script = folder / "power" / "power.tcl"
    libraries = re.search(r"set ::so::libs \[list (.*)\]", read_text(script))
    need(libraries, f"{shown(script)} names no Liberty files")
    voltages = {}
    for library in re.findall(r'"([^"]+)"', libraries[1]):
        text = read_text(library)[:20000]
        for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text):
            voltages.setdefault(name.lower(), float(value))
    need("vdd" in voltages and "iovdd" in voltages, f"the Liberty files of {shown(script)} give no vdd and iovdd")
    return voltages["vdd"], voltages["iovdd"]


def power(report, bist, modes, vdd_pads):
    typical = modes["func"].corners["typical"].corner
    rows = []
    for name, run in (("peak workload", report), ("memory BIST", bist)):
        test, _, corner, start, end = run.power_window()
        need(corner == typical, f"{shown(run.path)} computed power at {corner}, not at the typical corner {typical}")
        total = run.figure("power_mw")
        pads = run.figure("pad_power_mw")
        core, io = supply_voltages(run.folder)
        current = (total - pads) / core
        rows.append([f"{name} (``{test}`` run, {rounded(start / 1000, 1)} to {rounded(end / 1000, 1)} us)",
                     f"{rounded(total, 1)} mW", f"{rounded(total - pads, 1)} mW", f"{rounded(pads, 1)} mW",
                     f"{rounded(current, 1)} mA, {rounded(current / vdd_pads, 1)} mA a pad",
                     f"{rounded(pads / io, 1)} mA"])
    return section("power", list_table(
        f"Power and current, corner ``{typical}``",
        ["Run", "Total", "Core cells and macros", "Pad cells", "``VDD`` current (core)",
         "``IOVDD`` current (estimate)"], rows, [28, 12, 14, 12, 20, 14]))


def bist_time(bist, report):
    test, _, _, start, end = bist.power_window()
    period = report.figure("period_clk_ns")
    return section("bist", list_table(
        f"Memory BIST in the testbench's ``{test}`` run",
        ["Start and end (us)", "Length (us)", "``clk`` cycles"],
        [[f"{rounded(start / 1000, 1)} to {rounded(end / 1000, 1)}", rounded((end - start) / 1000, 1),
          grouped(round((end - start) / period))]]))


def ir_drop(report, bist):
    rows = []
    for name, run in (("peak workload", report), ("memory BIST", bist)):
        drops = run.drops()
        rows.append([name] + [f"{rounded(percent, 2)}% ({rounded(millivolts, 1)} mV), worst at "
                              f"({rounded(x, 1)}, {rounded(y, 1)})"
                              for percent, millivolts, x, y in (drops["VDD"], drops["VSS"])])
    return section("ir-drop", list_table("Static IR drop", ["Run", "``VDD``", "``VSS``"], rows))


def read_sources(config, runs, microns):
    text = read_text(config)
    try:
        sources = tomllib.loads(text)["power"]["sources"]
    except (tomllib.TOMLDecodeError, KeyError) as error:
        raise Missing(f"{shown(config)} gives no power.sources: {error}")
    for net in ("VDD", "VSS"):
        need(net in sources and sources[net], f"{shown(config)} has no sources.{net}")

        # the points must be those that the runs' IR analyses fed
        for run in runs:
            script = run / "ir" / f"{net}.tcl"
            line = next((line for line in read_text(script).splitlines() if line.startswith("set ::so::sources")), "")
            boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
            need(len(boxes) == len(sources[net]), f"{shown(script)} feeds {net} at {len(boxes)} points, "
                 f"{shown(config)} lists {len(sources[net])}")
            for (layer, x, y), box in zip(sources[net], boxes):
                low_x, low_y, high_x, high_y = [int(value) / microns for value in box[1:]]
                need(layer == box[0] and low_x <= x <= high_x and low_y <= y <= high_y,
                     f"the {net} point ({x}, {y}) of {shown(config)} is not a source of {shown(script)}")
    return sources


def read_supply_pads(pinout):
    pads = {}
    for number, side, name in re.findall(r"^(\d+)\s+(\w+)\s+\S+\s+``(VDD|VSS)``", read_text(pinout), re.M):
        need((side, name) not in pads, f"{shown(pinout)} has two {name} pads on the {side} side")
        pads[(side, name)] = number
    return pads


def feed_points(sources, pads, width, height):
    by_side = {}
    for net, points in sources.items():
        if net not in ("VDD", "VSS"):
            continue
        for _, x, y in points:
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            side = min(distances, key=distances.get)
            by_side.setdefault((side, net), []).append(f"({rounded(x, 1)}, {rounded(y, 1)})")
    rows = []
    for side in SIDES:
        row = [side]
        for net in ("VDD", "VSS"):
            need((side, net) in by_side, f"no {net} feed point lies on the {side} side")
            need((side, net) in pads, f"the pad table has no {net} pad on the {side} side")
            row += [pads[(side, net)], ", ".join(by_side[(side, net)])]
        rows.append(row)
    return section("feed-points", list_table(
        "Feed points on TopMetal2 (um)", ["Side", "``VDD`` pad", "``VDD`` points", "``VSS`` pad", "``VSS`` points"],
        rows))


def source(label, report, bist, database, chains_path, simulation, diodes, variant):
    width = report.figure("die_width_um")
    height = report.figure("die_height_um")
    rows = [
        ["Sign-off run", f"{label}: report ``{report.data['name']}``, verdict {report.data['verdict']}"],
        ["Database", f"``{database}``, die {grouped(round(width))} um by {grouped(round(height))} um"],
        ["Antenna diodes in the database", grouped(diodes)],
        ["BIST power run", f"``scripts/power_bist.sh`` on the same database, ``power`` and ``ir`` only "
                           f"(``{shown(bist.folder)}``)"],
        ["Scan chains", f"flow report of ``{variant}`` (``{shown(chains_path)}``)"],
        ["Scan shift simulation", f"``make scan-sim`` (``{shown(simulation)}``)"],
    ]
    return section("source", list_table("Run and database", ["Item", "Source or figure"], rows, [25, 75]))


def main():
    parser = argparse.ArgumentParser(description="Write the run figures of doc/integration.rst.")
    parser.add_argument("signoff", nargs="?", default=str(ROOT / "build/signoff/pteropod_fes"),
                        help="output folder of the sign-off command")
    parser.add_argument("--source", required=True, help='the run, for example "chip_eco, commit abc1234"')
    parser.add_argument("--variant", required=True, help="flow variant that the sign-off run read")
    parser.add_argument("--bist", default=str(ROOT / "build/power_bist"), help="output of scripts/power_bist.sh")
    parser.add_argument("--reports", default=str(ROOT / "build/flow/reports/ihp-sg13g2/pteropod_fes"),
                        help="the flow's report folder, which holds VARIANT/scan_chains.txt")
    parser.add_argument("--scan-sim", default=str(ROOT / "build/scan_sim/sim.log"), help="log of make scan-sim")
    parser.add_argument("--pinout", default=str(ROOT / "doc/pinout.rst"), help="the pad table")
    parser.add_argument("--output", default=str(ROOT / "doc/integration_figures.rst"))
    args = parser.parse_args()

    try:
        need(args.source.strip(), "--source is empty")
        folder = Path(args.signoff)
        report = Report(folder)
        bist = Report(Path(args.bist) / "run")
        database, digest = report.database()
        need(Path(database).parent.name == args.variant,
             f"the sign-off run read {database}, which is not of the variant {args.variant}")
        need(bist.database() == (database, digest), f"the BIST power run {shown(bist.path)} read another database "
             f"than the sign-off run ({bist.database()[0]})")

        # timing, every mode at every corner that the slack check judged
        corners = {}
        for item in report.check("slack")["items"]:
            parts = item["name"].split("/")
            if len(parts) == 3:
                corners.setdefault(parts[1], set()).add(parts[2])
        modes = {}
        for name in ("func", "mbist", "shift", "capture"):
            need(name in corners, f"the slack check of {shown(report.path)} did not time mode {name}")
            modes[name] = Mode(folder, name, sorted(corners[name]))
        check_against_report(report, modes)

        chains_path = Path(args.reports) / args.variant / "scan_chains.txt"
        chains = read_chains(chains_path)
        falling, passed = read_shift_simulation(args.scan_sim, chains)

        pads = modes["func"].first().pads
        need(pads["sg13g2_IOPadVdd"] > 0, f"{shown(modes['func'].first().path)} lists no core supply pad")
        diodes = modes["func"].first().diodes
        need(diodes > 0, f"{shown(modes['func'].first().path)} lists no antenna diode")

        def_header = read_text(folder / "layout" / "final.def")[:2000]
        microns = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_header)
        need(microns, f"{shown(folder / 'layout' / 'final.def')} gives no database units")
        sources = read_sources(Path(args.bist) / "config.toml", [folder, bist.folder], int(microns[1]))

        parts = [
            source(args.source, report, bist, database, chains_path, args.scan_sim, diodes, args.variant),
            board_timing(modes),
            *scan(modes, chains, falling, passed, args.scan_sim, args.variant),
            reset_tests(report),
            bist_time(bist, report),
            power(report, bist, modes, pads["sg13g2_IOPadVdd"]),
            ir_drop(report, bist),
            feed_points(sources, read_supply_pads(args.pinout), report.figure("die_width_um"),
                        report.figure("die_height_um")),
        ]
    except Missing as error:
        sys.exit(f"integration_figures: {error}")
    except (KeyError, IndexError, TypeError, ValueError) as error:
        sys.exit(f"integration_figures: the run's output has an unexpected form ({type(error).__name__}: {error})")

    command = shlex.join(["scripts/integration_figures.py", *sys.argv[1:]])
    header = "\n".join([
        ".. generated by scripts/integration_figures.py (make integration-figures); edit the script, not this file",
        f"   command: {command}",
        f"   sign-off run: {args.source}, report {report.data['name']} with verdict {report.data['verdict']}",
        f"   from {shown(report.path)} and {shown(bist.path)}",
    ])
    Path(args.output).write_text(header + "\n\n" + "\n\n".join(parts) + "\n")
    print(f"integration_figures: {shown(args.output)} from {shown(report.path)} ({args.source})")


if __name__ == "__main__":
    main()
