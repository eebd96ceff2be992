import json
import os
import re
import shlex
import subprocess

import cell_models


DOMAIN_CLOCKS = {"smp": "clk_smp", "fab": "clk_fab"}
PERIOD_LINE = re.compile(r"^PERIOD (\w+) ([\d.]+)$")


class SetupError(Exception):
    pass


# CLOCK PERIODS
# The benches run each fast clock at the period of the design description
# that make passes, and print it back, so a bench at another period fails.
def clock_periods(design):
    """Returns {domain: period in ps} of both fast clocks of a design description."""
    try:
        clocks = {clock["port"]: clock.get("period_ns") for clock in json.load(open(design))["clocks"]}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SetupError(f"{design}: {error}")
    periods = {}
    for domain, port in DOMAIN_CLOCKS.items():
        if not clocks.get(port):
            raise SetupError(f"{design}: no period for {port}")
        periods[domain] = clocks[port] * 1000.0
    return periods


def period_plusargs(periods):
    return [f"+{domain}_period_ns={period / 1000.0:.6f}" for domain, period in periods.items()]


def period_failures(log, periods):
    """Returns a failure for each clock whose period the bench did not print back."""
    found = {}
    for line in open(log):
        match = PERIOD_LINE.match(line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    failures = []
    for domain, period in periods.items():
        if domain not in found:
            failures.append(f"bench: no clk_{domain} period in {log}")
        elif abs(found[domain] - period) > 0.01:
            failures.append(f"bench: clk_{domain} at {found[domain]:g} ps, the design description gives {period:g}")
    return failures


# Each line of an edit file, "INSTANCE PIN NET", moves one cell pin to another
# net in a copy of the netlist, to plant a fault.
def apply_edits(netlist, edits, output):
    text = open(netlist).read()
    for number, line in enumerate(open(edits), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 3:
            raise SetupError(f"{edits}:{number}: unparsed line '{line.rstrip()}'")
        instance, pin, net = words
        pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s+\([^;]*?\." + re.escape(pin) + r"\()([^)]*)(\))")
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
        if count != 1:
            raise SetupError(f"{edits}:{number}: no pin {pin} on instance {instance}")
    with open(output, "w") as stream:
        stream.write(text)


def prepare(arguments):
    """Returns the netlist to simulate, edited if asked, and writes the models of its cells."""
    os.makedirs(arguments.work, exist_ok=True)
    netlist = arguments.netlist
    if arguments.edit:
        netlist = os.path.join(arguments.work, "edited.v")
        apply_edits(arguments.netlist, arguments.edit, netlist)
    models = os.path.join(arguments.work, "cells.v")
    status = cell_models.main_with([*sum((["--liberty", path] for path in arguments.liberty), []),
                                    "--output", models, netlist])
    if status != 0:
        raise SetupError("no cell models for the netlist")
    return netlist, models


def simulate(arguments, top, sources, plusargs=()):
    """Runs a bench and returns the exit status and the log's path."""
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(sources) + "\n")
    log = os.path.join(arguments.work, "simulation.log")
    command = shlex.split(arguments.simulate) + [top, file_list, str(arguments.seconds), *plusargs]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    return status, log


def add_arguments(parser):
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, plain or gzip")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--simulate", required=True, help="command that runs a bench: TOP FILELIST SECONDS PLUSARGS")
    parser.add_argument("--work", required=True, help="folder for the models, file list and log")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of the simulation")
    parser.add_argument("--edit", help="pin moves to apply to a copy of the netlist first")
    parser.add_argument("netlist")
