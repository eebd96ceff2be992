import os
import re
import shlex
import subprocess

import cell_models


class SetupError(Exception):
    pass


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
