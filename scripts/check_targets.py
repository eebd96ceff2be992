#!/usr/bin/env python3

import argparse
import re
import sys

# TARGETS OF THE SPECIFICATION
SKEW_PS = 80.0
INSERTION_PS = 350.0
TARGET_CORNER = "slow"
TIMED_MODES = ("func", "capture")
ALL_MODES = ("func", "shift", "capture")
START_UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
SLVT_MAX_PCT = 35.0
PLANNED_CELLS = 50000
SIZE_RATIO = 1.5
SOUTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
SOUTH_GROUPS = [r"tap_data\[\d+\]", r"tap_valid", r"in_data\[\d+\]|in_valid|in_ready", r"out_data\[\d+\]|out_valid|out_ready"]
WEST_PORTS = r"clk_smp|clk_fab|scan_clk|rst_smp_n|rst_fab_n|test_mode|scan_en|test_domain|scan_in\[\d+\]|scan_out\[\d+\]"
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "CORE_ANTENNACELL"}
CLOCK_PORTS = ("clk_smp", "clk_fab")


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures.append(name)


def read_report(path):
    """Reads a layout report: outline, masters, pins, clock arrivals and slews."""
    data = {"die": None, "core": None, "masters": [], "pins": [], "clocks": {}, "slews": [], "mode": None}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        try:
            if key in ("DIE", "CORE") and len(words) == 5:
                data[key.lower()] = [float(word) for word in words[1:]]
            elif key == "MASTER" and len(words) == 5:
                data["masters"].append((words[1], words[2], int(words[3]), float(words[4])))
            elif key == "PIN" and len(words) == 5:
                data["pins"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif key == "MODE" and len(words) == 3:
                data["mode"] = (words[1], words[2])
            elif key == "CLOCK" and len(words) == 8:
                port, corner = words[1], words[2]
                sinks, macros, missing = map(int, words[3:6])
                data["clocks"][(port, corner)] = (sinks, macros, missing, float(words[6]), float(words[7]))
            elif key == "CLOCK" and len(words) == 6:
                data["clocks"][(words[1], words[2])] = (0, 0, int(words[5]), None, None)
            elif key == "SLEW" and len(words) == 4:
                data["slews"].append((words[1], words[2], None if words[3] == "unread" else float(words[3])))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if data["die"] is None or data["core"] is None:
        raise ValueError(f"{path}: no outline")
    return data


# OUTLINE AND AREA

def check_outline(report, data):
    x0, y0, x1, y1 = data["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height if height > 0 else 0.0
    report.check("outline", abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE and width > height,
                 f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1 with the long side south, target {ASPECT}:1")


def check_start_utilization(report, data):
    x0, y0, x1, y1 = data["core"]
    core = (x1 - x0) * (y1 - y0)
    cells = sum(count * area for _, kind, count, area in data["masters"] if kind not in PHYSICAL_TYPES)
    utilization = 100.0 * cells / core
    report.check("start_utilization", abs(utilization - START_UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
                 f"{utilization:.1f}% of the {core:.0f} um2 core holds cells and macros before placement, "
                 f"target {START_UTILIZATION_PCT:.0f}%")


def check_slvt(report, data):
    cells = [(name, count) for name, kind, count, _ in data["masters"] if kind != "BLOCK" and kind not in PHYSICAL_TYPES]
    total = sum(count for _, count in cells)
    slvt = sum(count for name, count in cells if name.endswith("_SL"))
    share = 100.0 * slvt / total if total else 100.0
    report.check("slvt", total > 0 and share <= SLVT_MAX_PCT,
                 f"{slvt} of {total} cells are SLVT ({share:.1f}%), at most {SLVT_MAX_PCT:.0f}%")


def check_size(report, netlist):
    cells = 0
    macros = 0
    for line in open(netlist):
        match = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            if match.group(1).startswith("fake"):
                macros += 1
            else:
                cells += 1
    ratio = cells / PLANNED_CELLS
    report.check("size", 0 < ratio <= SIZE_RATIO,
                 f"{cells} cells and {macros} macros synthesized, {ratio:.2f} times the planned {PLANNED_CELLS}, "
                 f"at most {SIZE_RATIO}")


# PINS

def check_pins(report, data):
    x0, y0, x1, y1 = data["die"]
    side_of = {}
    for name, layer, x, y in data["pins"]:
        distances = {"south": y - y0, "north": y1 - y, "west": x - x0, "east": x1 - x}
        side_of[name] = (min(distances, key=distances.get), layer, x, y)
    if not side_of:
        report.check("pins", False, "no pins in the report")
        return

    wrong = []
    for name, (side, layer, x, y) in sorted(side_of.items()):
        if re.fullmatch(WEST_PORTS, name):
            if side != "west" or layer not in WEST_LAYERS:
                wrong.append(f"{name} on {side} {layer}")
        elif any(re.fullmatch(group, name) for group in SOUTH_GROUPS):
            if side != "south" or layer not in SOUTH_LAYERS:
                wrong.append(f"{name} on {side} {layer}")
        else:
            wrong.append(f"{name} belongs to no group")
    report.check("pin_sides", not wrong,
                 f"{len(side_of)} pins, data on the south edge on M5 or M7, clocks, resets and scan on the west edge "
                 f"on M4 or M6" + (f"; {len(wrong)} wrong, such as {', '.join(wrong[:4])}" if wrong else ""))

    # Tap bits west to east by slice then bit, which is bus order, then the
    # inbound group, then the outbound group.
    south = sorted((x, name) for name, (side, _, x, _) in side_of.items() if side == "south")
    rank = []
    for x, name in south:
        group = next((index for index, pattern in enumerate(SOUTH_GROUPS) if re.fullmatch(pattern, name)), None)
        bit = int(re.search(r"\[(\d+)\]", name).group(1)) if group == 0 else 0
        if group is not None:
            rank.append((group, bit, name))
    disorder = [f"{rank[k - 1][2]} west of {rank[k][2]}" for k in range(1, len(rank)) if rank[k][:2] < rank[k - 1][:2]]
    report.check("pin_order", bool(rank) and not disorder,
                 "south pins west to east: tap_data by slice and bit, tap_valid, inbound, outbound"
                 + (f"; {len(disorder)} out of order, such as {disorder[0]}" if disorder else ""))


# CLOCKS

def check_clocks(report, reports):
    for mode in TIMED_MODES:
        data = reports.get(mode)
        if data is None:
            report.check(f"clocks_{mode}", False, f"no report of mode {mode}")
            continue
        for port in CLOCK_PORTS:
            entry = data["clocks"].get((port, TARGET_CORNER))
            if entry is None or entry[3] is None:
                report.check(f"clocks_{mode}_{port}", False, f"no clock arrivals at the {TARGET_CORNER} corner")
                continue
            sinks, macros, missing, earliest, latest = entry
            skew = latest - earliest
            report.check(f"skew_{mode}_{port}", skew <= SKEW_PS and missing == 0,
                         f"{skew:.1f} ps over {sinks} clock pins ({macros} of macros, {missing} unread) "
                         f"at the {TARGET_CORNER} corner, {data['mode'][1]} parasitics, at most {SKEW_PS:.0f}")
            report.check(f"insertion_{mode}_{port}", latest <= INSERTION_PS and missing == 0,
                         f"{latest:.1f} ps from the port to the latest clock pin, at most {INSERTION_PS:.0f}")
        for (port, corner), entry in sorted(data["clocks"].items()):
            if corner != TARGET_CORNER and entry[3] is not None:
                print(f"NOTE {mode} {port} {corner}: insertion {entry[4]:.1f} ps, skew {entry[4] - entry[3]:.1f} ps")


def clock_slew_limit(sdc_files):
    """Returns the tightest set_max_transition -clock_path of the constraints, or None."""
    limit = None
    for path in sdc_files:
        for line in open(path):
            code = line.split("#")[0]
            if re.match(r"\s*set_max_transition\b", code) and "-clock_path" in code:
                value = next((float(word) for word in code.split()[1:] if re.fullmatch(r"\d+(\.\d+)?", word)), None)
                if value is None:
                    raise ValueError(f"{path}: unparsed limit '{line.strip()}'")
                limit = value if limit is None else min(limit, value)
    return limit


def check_clock_slew(report, reports, limit):
    if limit is None:
        print("NOTE clock_slew: the constraints set no set_max_transition -clock_path, so no limit is held")
        return
    for mode in ALL_MODES:
        data = reports.get(mode)
        if data is None:
            report.check(f"clock_slew_{mode}", False, f"no report of mode {mode}")
            continue
        corners = sorted({corner for corner, _, _ in data["slews"]})
        if not corners:
            report.check(f"clock_slew_{mode}", False, "no clock-tree slews in the report")
        for corner in corners:
            values = [(slew, pin) for slew_corner, pin, slew in data["slews"] if slew_corner == corner]
            unread = [pin for slew, pin in values if slew is None]
            over = sorted((slew, pin) for slew, pin in values if slew is not None and slew > limit)
            worst = max((slew, pin) for slew, pin in values if slew is not None) if len(unread) < len(values) else (0.0, "")
            report.check(f"clock_slew_{mode}_{corner}", not unread and not over,
                         f"{len(values)} clock-tree pins, worst {worst[0]:.1f} ps at {worst[1]}, limit {limit:g}"
                         + (f"; {len(over)} over, such as {over[-1][1]}" if over else "")
                         + (f"; {len(unread)} unread, such as {unread[0]}" if unread else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds the layout to the specification's targets that the sign-off command does not measure.")
    parser.add_argument("--start", required=True, help="report of the floorplan database")
    parser.add_argument("--report", action="append", required=True, help="report of the final database in one mode")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--sdc", action="append", default=[], help="constraint file that may limit clock slew")
    arguments = parser.parse_args()

    report = Report()
    try:
        start = read_report(arguments.start)
        reports = {}
        for path in arguments.report:
            data = read_report(path)
            if data["mode"] is None:
                raise ValueError(f"{path}: no mode")
            reports[data["mode"][0]] = data
        limit = clock_slew_limit(arguments.sdc)
        final = reports.get("func") or next(iter(reports.values()))
        check_outline(report, final)
        check_start_utilization(report, start)
        check_slvt(report, final)
        check_size(report, arguments.synth)
        check_pins(report, final)
        check_clocks(report, reports)
        check_clock_slew(report, reports, limit)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        return 1

    print(f"{len(report.failures)} failed" if report.failures else "every target holds")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
