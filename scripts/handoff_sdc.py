#!/usr/bin/env python3

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib

# Commands that another check covers (exceptions, derates) or that carry no
# figure of the specification.
OTHER_COMMANDS = {"current_design", "set_propagated_clock", "set_max_delay", "set_min_delay", "set_false_path",
                  "set_multicycle_path", "set_case_analysis", "set_clock_groups", "set_timing_derate",
                  "set_disable_timing"}
PORT_TABLE_TITLE = "Ports"
PICO = 1000.0


# SPECIFICATION

def port_table(path):
    """Returns {bit name: (direction, clock)} from the port table of the interface note."""
    lines = open(path).read().splitlines()
    start = next((k for k, line in enumerate(lines) if line == PORT_TABLE_TITLE and lines[k + 1].startswith("---")), None)
    if start is None:
        raise ValueError(f"no section {PORT_TABLE_TITLE} in {path}")
    rules = [k for k in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[k])]
    if len(rules) < 3:
        raise ValueError(f"no port table in {path}")
    columns = [match.start() for match in re.finditer(r"=+", lines[rules[0]])]
    ports = {}
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[a:b].strip() for a, b in zip(columns, columns[1:] + [None])]
        name, direction, width, clock = cells[0], cells[1], int(cells[2]), cells[3]
        if direction not in ("in", "out"):
            raise ValueError(f"port {name}: direction '{direction}'")
        for bit in range(width):
            ports[f"{name}[{bit}]" if width > 1 else name] = (direction, clock)
    return ports


def sign_off_files(path):
    """Returns the configuration and every file that it includes, included files first."""
    configuration = tomllib.load(open(path, "rb"))
    included = configuration.get("include", [])
    found = []
    for name in [included] if isinstance(included, str) else included:
        found += sign_off_files(name)
    return found + [configuration]


def clock_figures(configurations, design):
    """Returns {mode: {clock: (port, period, setup, hold)}} in ps."""
    ports = {clock["port"]: clock["port"] for clock in design["clocks"]}
    periods = {clock["port"]: clock.get("period_ns") for clock in design["clocks"]}
    modes = {}
    entries = [clock for configuration in configurations for clock in configuration.get("timing", {}).get("clock", [])]
    if not entries:
        raise ValueError("no [[timing.clock]] in the sign-off configuration")
    for clock in entries:
        hold, setup = clock["uncertainty_ns"]
        for name in clock["name"]:
            if name not in ports:
                raise ValueError(f"clock {name} has no port in the design description")
            # A design description of another release or grade than the configuration's.
            if periods[name] is not None and abs(periods[name] - clock["period_ns"]) > 1e-6:
                raise ValueError(f"clock {name}: {periods[name]} ns in the design description, "
                                 f"{clock['period_ns']} ns in the sign-off configuration")
            for mode in clock["modes"]:
                modes.setdefault(mode, {})[name] = (ports[name], clock["period_ns"] * PICO, setup * PICO, hold * PICO)
    return modes


def port_budgets(configurations):
    """Returns [(patterns, modes, input, output, driver, load)] of every [[timing.port]], with delays in ps."""
    budgets = []
    for configuration in configurations:
        for entry in configuration.get("timing", {}).get("port", []):
            delays = [[value * PICO for value in entry[key]] if key in entry else None for key in ("input_ns", "output_ns")]
            budgets.append((entry["name"], entry.get("modes"), *delays, entry.get("driver"), entry.get("load_ff")))
    return budgets


def expected_delays(mode, ports, budgets, clocks):
    """Returns {port: (kind, clock, min, max)} for every port with a budget in the mode.

    A delay equals its budget, since both count from the clock at the
    block's port registers. In a mode that defines scan_clk the tester
    drives and samples every pin on it, as the integration notes give under
    Constraints at the boundary, so every budget there refers to scan_clk.
    """
    expected = {}
    for port, (direction, clock) in ports.items():
        key = "input" if direction == "in" else "output"
        for patterns, modes, input_delay, output_delay, _, _ in budgets:
            delays = input_delay if key == "input" else output_delay
            if delays is None or modes is None or mode not in modes:
                continue
            if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                reference = "scan_clk" if "scan_clk" in clocks else clock
                expected[port] = (key, reference, delays[0], delays[1])
                break
    return expected


def boundary_table(path):
    """Returns [(ports, clock, kind, budget ps)] of the timed rows of the integration notes' boundary table."""
    text = open(path).read()
    section = re.search(r"\nConstraints at the boundary\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not section:
        raise ValueError(f"no section Constraints at the boundary in {path}")
    rows = []
    for line in section.group(1).splitlines():
        match = re.match(r"(\S.*?)\s{2,}(\S+)\s{2,}(input|output) .*?at most (\d+) ps", line)
        if match:
            names = [name.strip() for name in match.group(1).split(",")]
            rows.append((names, match.group(2), match.group(3), float(match.group(4))))
    if not rows:
        raise ValueError(f"no budget in the boundary table of {path}")
    return rows


# HAND-OFF SDC

def tcl_words(text):
    words, word, depth = [], "", 0
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def object_names(word):
    names = []
    for braced, bare in re.findall(r"get_\w+\s+(?:\{([^}]*)\}|([^\s\]]+))", word):
        names += (braced or bare).split()
    return names or [word]


def options(words, flags):
    """Splits words into {option: value or True} and the remaining words."""
    found, rest, k = {}, [], 0
    while k < len(words):
        word = words[k]
        if word in flags:
            if flags[word]:
                found[word] = words[k + 1]
                k += 2
            else:
                found[word] = True
                k += 1
        elif word.startswith("-") and not re.fullmatch(r"-?[\d.]+", word):
            raise ValueError(f"option {word}")
        else:
            rest.append(word)
            k += 1
    return found, rest


def read_sdc(path, failures):
    clocks, delays, drivers, loads = {}, {}, {}, {}
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = tcl_words(line)
        command = words[0]
        try:
            if command in OTHER_COMMANDS:
                continue
            if command == "create_clock":
                found, rest = options(words[1:], {"-name": 1, "-period": 1, "-waveform": 1, "-add": 0})
                period = float(found["-period"])
                waveform = [float(value) for value in found.get("-waveform", f"{{0 {period / 2}}}").strip("{}").split()]
                clocks[found["-name"]] = {"period": period, "waveform": waveform, "source": object_names(rest[0]),
                                          "setup": None, "hold": None}
            elif command == "set_clock_uncertainty":
                found, rest = options(words[1:], {"-setup": 0, "-hold": 0})
                value, targets = float(rest[0]), rest[1:]
                for name in (name for target in targets for name in object_names(target)):
                    for side in ("setup", "hold"):
                        if f"-{side}" in found or len(found) == 0:
                            clocks[name][side] = value
            elif command in ("set_input_delay", "set_output_delay"):
                found, rest = options(words[1:], {"-clock": 1, "-min": 0, "-max": 0, "-add_delay": 0,
                                                  "-reference_pin": 1, "-clock_fall": 0})
                value, targets = float(rest[0]), rest[1]
                kind = "input" if command == "set_input_delay" else "output"
                clock = object_names(found["-clock"])[0]
                sides = [side for side in ("min", "max") if f"-{side}" in found] or ["min", "max"]
                for port in object_names(targets):
                    for side in sides:
                        entry = delays.setdefault(port, {})
                        if (kind, side) in entry:
                            failures.append(f"{os.path.basename(path)} line {number}: second {side} {kind} delay on {port}")
                        entry[(kind, side)] = (clock, value, "-reference_pin" in found, "-clock_fall" in found)
            elif command == "set_driving_cell":
                found, rest = options(words[1:], {"-lib_cell": 1, "-pin": 1, "-input_transition_rise": 1,
                                                  "-input_transition_fall": 1})
                for port in object_names(rest[0]):
                    drivers[port] = found["-lib_cell"]
            elif command == "set_load":
                found, rest = options(words[1:], {"-pin_load": 0})
                for port in object_names(rest[1]):
                    loads[port] = float(rest[0])
            else:
                failures.append(f"unknown: {os.path.basename(path)} line {number}: {line[:80]}")
        except (ValueError, IndexError, KeyError) as error:
            failures.append(f"unparsed: {os.path.basename(path)} line {number}: {line[:80]} ({error})")
    return clocks, delays, drivers, loads


# COMPARISON

def close(a, b):
    return abs(a - b) < 0.001


def check_mode(mode, path, ports, clocks, budgets, failures):
    found_clocks, delays, drivers, loads = read_sdc(path, failures)
    expected_clocks = clocks.get(mode, {})
    for name in sorted(set(found_clocks) | set(expected_clocks)):
        if name not in found_clocks:
            failures.append(f"{mode} clock {name}: missing")
            continue
        if name not in expected_clocks:
            failures.append(f"{mode} clock {name}: not in the specification for this mode")
            continue
        clock = found_clocks[name]
        port, period, setup, hold = expected_clocks[name]
        wrong = []
        if clock["source"] != [port]:
            wrong.append(f"source {clock['source']}")
        if not close(clock["period"], period):
            wrong.append(f"period {clock['period']:g} ps, not {period:g}")
        if len(clock["waveform"]) != 2 or not close(clock["waveform"][0], 0) or not close(clock["waveform"][1], period / 2):
            wrong.append(f"waveform {clock['waveform']}")
        if clock["setup"] is None or not close(clock["setup"], setup):
            wrong.append(f"setup uncertainty {clock['setup']}, not {setup:g}")
        if clock["hold"] is None or not close(clock["hold"], hold):
            wrong.append(f"hold uncertainty {clock['hold']}, not {hold:g}")
        for item in wrong:
            failures.append(f"{mode} clock {name}: {item}")

    expected = expected_delays(mode, ports, budgets, expected_clocks)
    for port in sorted(set(delays) - set(ports)):
        failures.append(f"{mode} port {port}: a delay on a port that the interface note lacks")
    for port, (direction, _) in sorted(ports.items()):
        given = delays.get(port, {})
        if port not in expected:
            if given:
                failures.append(f"{mode} port {port}: {len(given)} delays where the specification gives none")
            continue
        kind, clock, low, high = expected[port]
        for side, value in (("min", low), ("max", high)):
            if (kind, side) not in given:
                failures.append(f"{mode} port {port}: no {side} {kind} delay")
                continue
            given_clock, given_value, referenced, falling = given[(kind, side)]
            if given_clock != clock or falling:
                failures.append(f"{mode} port {port}: {side} {kind} delay on {given_clock}, not {clock}")
            if not close(given_value, value):
                failures.append(f"{mode} port {port}: {side} {kind} delay {given_value:g} ps, not {value:g}")
            if not referenced:
                failures.append(f"{mode} port {port}: {side} {kind} delay not tied to a register's clock pin")
        extra = set(given) - {(kind, "min"), (kind, "max")}
        if extra:
            failures.append(f"{mode} port {port}: unexpected {sorted(extra)}")

    driver = [entry[4] for entry in budgets if entry[4]]
    load = [entry[5] for entry in budgets if entry[5] is not None]
    if len(driver) != 1 or len(load) != 1:
        failures.append(f"{mode} ports: {len(driver)} drivers and {len(load)} loads in the sign-off configuration")
        return len(found_clocks), len(expected)
    for port, (direction, _) in sorted(ports.items()):
        if direction == "in" and drivers.get(port) != driver[0]:
            failures.append(f"{mode} port {port}: driving cell {drivers.get(port)}, not {driver[0]}")
        if direction == "out" and (port not in loads or not close(loads[port], load[0])):
            failures.append(f"{mode} port {port}: load {loads.get(port)}, not {load[0]:g} fF")
    return len(found_clocks), len(expected)


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off constraints' clocks and port delays against the specification.")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--integration", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off configuration, read with the files it includes")
    parser.add_argument("--design", required=True)
    parser.add_argument("sdc", nargs="+", help="MODE=FILE")
    args = parser.parse_args()

    failures = []
    try:
        ports = port_table(args.interface)
        configurations = sign_off_files(args.signoff)
        clocks = clock_figures(configurations, json.load(open(args.design)))
        budgets = port_budgets(configurations)
        boundary = boundary_table(args.integration)
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL specification: {error}")
        return 1

    # The integration notes' boundary table must give the same budgets as
    # the sign-off configuration in functional mode.
    functional = expected_delays("func", ports, budgets, clocks.get("func", {}))
    for names, clock, kind, budget in boundary:
        for port, (expected_kind, expected_clock, _, high) in functional.items():
            if any(port == name or port.startswith(name + "[") for name in names):
                if (expected_kind, expected_clock, high) != (kind, clock, budget):
                    failures.append(f"boundary {port}: the notes give {kind} {budget:g} ps on {clock}, the sign-off "
                                    f"configuration {expected_kind} {high:g} ps on {expected_clock}")

    for pair in args.sdc:
        mode, _, path = pair.partition("=")
        if not os.path.exists(path):
            failures.append(f"{mode}: no file {path}")
            continue
        clock_count, port_count = check_mode(mode, path, ports, clocks, budgets, failures)
        print(f"{mode:8} {clock_count} clocks, {port_count} ports with delays, {len(ports)} ports")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        return 1
    print(f"PASS sdc: clocks and port delays of {len(args.sdc)} modes agree with the specification")
    return 0


if __name__ == "__main__":
    sys.exit(main())
