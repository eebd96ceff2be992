#!/usr/bin/env python3

import argparse
import os
import re
import sys

import gate_sim

DOMAINS = ("smp", "fab")
SCAN_HIGH_PS = 5000.0
SHIFT_PULSES = 3
TOLERANCE_PS = 2.0
ROOTS = {"smp": "u_clkctl_smp.u_mux.u_mux", "fab": "u_clkctl_fab.u_mux.u_mux"}
LEAVES = {"smp": r"^u_tap\.", "fab": r"^u_link_out\."}
EDGE_LINE = re.compile(r"^EDGE (\w+) (\S) (\d+)$")
PHASE_LINE = re.compile(r"^PHASE (shift|capture|end)(?: (\d))? (\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def instance_pins(netlist):
    """Maps each instance name to its pin connections."""
    pins = {}
    for match in INSTANCE.finditer(open(netlist).read()):
        name = match.group(2).lstrip("\\")
        pins[name] = dict(re.findall(r"\.(\w+)\(\s*([^)]*?)\s*\)", match.group(3)))
    return pins


def reference(net):
    if re.match(r"^[A-Za-z_]\w*$", net):
        return f"dut.{net}"
    return f"dut.\\{net} "


def write_probes(netlist, path):
    pins = instance_pins(netlist)
    lines = []
    for domain in DOMAINS:
        root = pins.get(ROOTS[domain], {}).get("Y")
        if not root:
            raise ValueError(f"no output net on {ROOTS[domain]}")
        leaf_name = next((name for name in sorted(pins) if re.match(LEAVES[domain], name) and "CLK" in pins[name]), None)
        if leaf_name is None:
            raise ValueError(f"no register matches {LEAVES[domain]}")
        lines.append(f"wire {domain}_root = {reference(root)};")
        lines.append(f"wire {domain}_leaf = {reference(pins[leaf_name]['CLK'])};")
        print(f"probes {domain}: root net {root} of {ROOTS[domain]}, leaf net {pins[leaf_name]['CLK']} at {leaf_name}/CLK")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# PULSES

def pulses(events, start, end):
    """Returns the pulses (rise, fall) that start in the window, and any unknown value there."""
    found = []
    unknown = []
    rise = None
    for time, value in events:
        if time < start or time >= end:
            continue
        if value not in "01":
            unknown.append(time)
        elif value == "1":
            rise = time
        elif rise is not None:
            found.append((rise, time))
            rise = None
    if rise is not None:
        found.append((rise, None))
    return found, unknown


def judge_phase(kind, domain, start, end, edges, periods):
    failures = []
    for probe, events in sorted(edges.items()):
        probe_domain = probe.split("_")[0]
        found, unknown = pulses(events, start, end)
        if unknown:
            failures.append(f"{probe} unknown at {unknown[0]} ps")
        if kind == "shift":
            expected, high = SHIFT_PULSES, SCAN_HIGH_PS
        elif probe_domain == DOMAINS[domain]:
            expected, high = 2, periods[probe_domain] / 2
        else:
            expected, high = 0, 0.0
        widths = [None if fall is None else fall - rise for rise, fall in found]
        if len(found) != expected:
            failures.append(f"{probe} {len(found)} pulses, not {expected}")
        bad = [width for width in widths if width is None or abs(width - high) > TOLERANCE_PS]
        if bad:
            failures.append(f"{probe} pulse widths {widths[:6]}{' ...' if len(widths) > 6 else ''} ps, not {high:.1f}")
        if kind == "capture" and expected == 2 and len(found) == 2:
            gap = found[1][0] - found[0][0]
            if abs(gap - periods[probe_domain]) > TOLERANCE_PS:
                failures.append(f"{probe} launch and capture {gap} ps apart, not one period ({periods[probe_domain]:g})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Simulates both clock controllers of a netlist through shift, capture and shift.")
    parser.add_argument("--design", required=True, help="design description with the clock periods of the build")
    gate_sim.add_arguments(parser)
    arguments = parser.parse_args()

    try:
        periods = gate_sim.clock_periods(arguments.design)
        netlist, models = gate_sim.prepare(arguments)
        write_probes(netlist, os.path.join(arguments.work, "clock_probes.svh"))
    except (OSError, ValueError, gate_sim.SetupError) as error:
        print(f"FAIL input: {error}")
        return 1

    # SIMULATION
    status, log = gate_sim.simulate(arguments, "clock_controller_tb",
                                    [f"+incdir+{arguments.work}", models, *arguments.model, netlist, arguments.bench],
                                    gate_sim.period_plusargs(periods))

    # RESULTS
    failures = gate_sim.period_failures(log, periods)
    if status != 0:
        failures.append(f"simulation: exit {status} (124 is the time limit), see {log}")
    edges = {f"{domain}_{kind}": [] for domain in DOMAINS for kind in ("root", "leaf")}
    phases = []
    for line in open(log):
        match = EDGE_LINE.match(line.strip())
        if match and match.group(1) in edges:
            edges[match.group(1)].append((int(match.group(3)), match.group(2).lower()))
        match = PHASE_LINE.match(line.strip())
        if match:
            phases.append((match.group(1), None if match.group(2) is None else int(match.group(2)), int(match.group(3))))
    if not phases or phases[-1][0] != "end":
        failures.append(f"bench: no end of the pattern in {log}")
    captures = {0: 0, 1: 0}
    for index in range(len(phases) - 1):
        kind, domain, start = phases[index]
        end = phases[index + 1][2]
        problems = judge_phase(kind, domain, start, end, edges, periods)
        name = f"{kind} {start} to {end} ps" + (f" test_domain {domain}" if kind == "capture" else "")
        if kind == "capture":
            captures[domain] += 1
        print(f"{'FAIL' if problems else 'PASS'} {name}" + (": " + "; ".join(problems) if problems else ""))
        if problems:
            failures.append(name)
    for domain, count in captures.items():
        if count == 0:
            failures.append(f"bench: no capture with test_domain {domain}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{len(failures)} failed" if failures else "each trigger gave one launch and one capture pulse in its domain alone")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
