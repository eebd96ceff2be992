#!/usr/bin/env python3

import argparse
import collections
import re
import sys

HIST_MASTER = "fakeregfile_64x64"
ENSEMBLE_MASTER = "fakeram7_64x256"
SLICES = 12
PIN_CHANNEL_UM = (7.0, 9.0)
CENTRE_TOLERANCE_UM = 1.0
START_UTILIZATION = 52.0
UTILIZATION_BAND = (-2.0, 6.0)
DIE_UM = (0.0, 0.0, 196.992, 123.120)
CORE_UM = (1.08, 1.08, 195.912, 122.040)
OUTLINE_TOLERANCE_UM = 0.001
SOUTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CHAINS = {"smp": 14, "fab": 2}
NONSCAN_RULES = [
    (r"^u_clkctl_(smp|fab)\.", "clock controller"),
    (r"^u_rst[^.]*\.", "reset synchronizer"),
    (r"(^|\.)u_sync[^.]*\.", "synchronizer stage"),
]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF)")

Component = collections.namedtuple("Component", "name master x y orient status")
Pin = collections.namedtuple("Pin", "name net layer x y use")


def plain(name):
    return name.replace("\\", "")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                current = {"size": (0.0, 0.0), "class": "", "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in masters and masters[words[1]] is current:
                current = None
    return masters


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000.0}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                body = []
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
        elif words[0] == "END" and words[1] == section:
            parse_section(design, section, body)
            section = None
        else:
            body.append(line)
    scale = design["units"]
    design["die"] = [value / scale for value in design["die"]]
    return design


def parse_section(design, section, body):
    scale = design["units"]
    for text in statements(body):
        words = text.split()
        if section == "COMPONENTS":
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            x = y = 0.0
            orient = "N"
            if status != "UNPLACED":
                at = words.index(status)
                x, y, orient = float(words[at + 2]) / scale, float(words[at + 3]) / scale, words[at + 5]
            name = plain(words[1])
            design["components"][name] = Component(name, words[2], x, y, orient, status)
        elif section == "PINS":
            name = plain(words[1])
            net = plain(words[words.index("NET") + 1])
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else ""
            x = y = None
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    at = words.index(keyword)
                    x, y = float(words[at + 2]) / scale, float(words[at + 3]) / scale
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            design["pins"][name] = Pin(name, net, layer, x, y, use)
        elif section == "NETS":
            name = plain(words[1])
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            design["nets"][name] = [(plain(inst), pin) for inst, pin in members]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.failures += 1


def core_box(design):
    rows = design["rows"]
    scale = design["units"]
    heights = sorted({row[1] for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0.0
    left = min(row[0] for row in rows) / scale
    bottom = heights[0] / scale
    right = max(row[0] + row[2] * row[3] for row in rows) / scale
    top = (heights[-1] + row_height) / scale
    return left, bottom, right, top


def box_of(component, masters):
    width, height = masters[component.master]["size"]
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, design, masters):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    fixed = all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip(die, DIE_UM))
    report.check("outline", fixed,
                 f"die {width:.3f} x {height:.3f} um, fixed at {DIE_UM[2]:.3f} x {DIE_UM[3]:.3f} um")

    left, bottom, right, top = core_box(design)
    core_fixed = all(abs(a - b) <= OUTLINE_TOLERANCE_UM for a, b in zip((left, bottom, right, top), CORE_UM))
    report.check("core", core_fixed,
                 f"rows from ({left:.3f}, {bottom:.3f}) to ({right:.3f}, {top:.3f}) um, fixed at "
                 f"({CORE_UM[0]:.3f}, {CORE_UM[1]:.3f}) to ({CORE_UM[2]:.3f}, {CORE_UM[3]:.3f}) um")

    core_area = (right - left) * (top - bottom)
    used = 0.0
    for component in design["components"].values():
        width_um, height_um = masters[component.master]["size"]
        used += width_um * height_um
    utilization = 100.0 * used / core_area
    low, high = START_UTILIZATION + UTILIZATION_BAND[0], START_UTILIZATION + UTILIZATION_BAND[1]
    report.check("utilization", low <= utilization <= high,
                 f"{utilization:.1f} % of the core, from a start of {START_UTILIZATION:g} %, allowed {low:g} to {high:g} %")
    return (left, bottom, right, top)


def check_macros(report, design, masters, settings, core):
    components = design["components"]
    hist = {}
    for component in components.values():
        match = re.match(r"^g_hist\[(\d+)\]\.", component.name)
        if component.master == HIST_MASTER and match:
            hist[int(match.group(1))] = component
    ensemble = [c for c in components.values() if c.master == ENSEMBLE_MASTER and c.name.startswith("u_ens.")]
    report.check("macro count", sorted(hist) == list(range(SLICES)) and len(ensemble) == 1,
                 f"{len(hist)} histogram macros by slice, {len(ensemble)} ensemble macro")
    if len(hist) != SLICES or len(ensemble) != 1:
        return hist

    wrong = [f"slice {s} {c.orient}" for s, c in sorted(hist.items()) if c.orient != ("FN" if s % 2 == 0 else "N")]
    if ensemble[0].orient not in ("N", "FN"):
        wrong.append(f"ensemble {ensemble[0].orient}")
    report.check("macro orientation", not wrong, "even slices MY, odd R0, ensemble R0 or MY" +
                 (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    fixed = [c.name for c in list(hist.values()) + ensemble if c.status != "FIXED"]
    report.check("macro status", not fixed, "every macro fixed" + (f"; not: {fixed}" if fixed else ""))

    boxes = {s: box_of(c, masters) for s, c in hist.items()}
    rows = {round(box[1], 3) for box in boxes.values()}
    in_order = all(boxes[s][0] < boxes[s + 1][0] for s in range(SLICES - 1))
    report.check("macro row", len(rows) == 1 and in_order,
                 f"one row at y {sorted(rows)} um, slices west to east: {in_order}")

    channels = [boxes[s + 1][0] - boxes[s][2] for s in range(0, SLICES, 2)]
    report.check("pin channels", all(PIN_CHANNEL_UM[0] <= gap <= PIN_CHANNEL_UM[1] for gap in channels),
                 "channels " + ", ".join(f"{gap:.2f}" for gap in channels) + " um")

    all_boxes = list(boxes.values()) + [box_of(ensemble[0], masters)]
    inside = all(core[0] - 1e-6 <= b[0] and b[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= b[1] and
                 b[3] <= core[3] + 1e-6 for b in all_boxes)
    clash = any(overlaps(a, b) for i, a in enumerate(all_boxes) for b in all_boxes[i + 1:])
    report.check("macro legality", inside and not clash, f"inside the core: {inside}, overlapping: {clash}")

    ensemble_box = all_boxes[-1]
    report.check("ensemble at north edge", abs(ensemble_box[3] - core[3]) <= 1.0,
                 f"top edge {ensemble_box[3]:.2f} um against core top {core[3]:.2f} um")
    report.check("macro row above lane band", min(box[1] for box in boxes.values()) - core[1] >= 5.0,
                 f"row {min(box[1] for box in boxes.values()) - core[1]:.2f} um above the core's south edge")
    return hist


def check_keepouts(report, design, masters, settings, hist):
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    macros = [c for c in design["components"].values() if masters[c.master]["class"].startswith("BLOCK")]
    zones = []
    for macro in macros:
        box = box_of(macro, masters)
        zones.append((macro.name, (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])))
    if len(hist) == SLICES:
        first = box_of(hist[0], masters)
        last = box_of(hist[SLICES - 1], masters)
        zones.append(("macro row", (first[0], first[1], last[2], last[3])))
    intruders = []
    for component in design["components"].values():
        if masters[component.master]["class"].startswith("BLOCK"):
            continue
        box = box_of(component, masters)
        for zone, area in zones:
            if overlaps(box, area):
                intruders.append(f"{component.name} in {zone}")
                break
    report.check("keep-outs", min(halo) > 0 and not intruders,
                 f"halo {halo} um, {len(intruders)} cells inside" + (f", such as {intruders[:3]}" if intruders else ""))


def check_pins(report, design, hist, masters):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin.use not in ("POWER", "GROUND")}
    unplaced = [p.name for p in pins.values() if p.x is None]
    south = sorted((p for p in pins.values() if p.x is not None and abs(p.y - die[1]) < 0.2), key=lambda p: p.x)
    west = [p for p in pins.values() if p.x is not None and abs(p.x - die[0]) < 0.2]
    elsewhere = [p.name for p in pins.values() if p.x is not None and p not in south and p not in west]
    report.check("pins placed", not unplaced and not elsewhere,
                 f"{len(south)} south, {len(west)} west" +
                 (f"; unplaced {unplaced[:3]}" if unplaced else "") + (f"; on other edges {elsewhere[:3]}" if elsewhere else ""))

    data = re.compile(r"^(tap|in|out)_")
    wrong_side = [p.name for p in south if not data.match(p.name)] + [p.name for p in west if data.match(p.name)]
    wrong_layer = [f"{p.name} {p.layer}" for p in south if p.layer not in SOUTH_LAYERS] + \
                  [f"{p.name} {p.layer}" for p in west if p.layer not in WEST_LAYERS]
    report.check("pin sides", not wrong_side, "data south, clocks, resets, test and scan west" +
                 (f"; wrong: {wrong_side[:4]}" if wrong_side else ""))
    report.check("pin layers", not wrong_layer, "south on M5 and M7, west on M4 and M6" +
                 (f"; wrong: {wrong_layer[:4]}" if wrong_layer else ""))

    names = [p.name for p in south]
    expected_tap = [f"tap_data[{bit}]" for bit in range(8 * SLICES)] + ["tap_valid"]
    in_positions = [i for i, name in enumerate(names) if name.startswith("in_")]
    out_positions = [i for i, name in enumerate(names) if name.startswith("out_")]
    ordered = names[:len(expected_tap)] == expected_tap and in_positions and out_positions and \
        in_positions == list(range(len(expected_tap), len(expected_tap) + len(in_positions))) and \
        max(in_positions) < min(out_positions)
    first_wrong = next((f"{got} where {want} belongs" for got, want in zip(names, expected_tap) if got != want), "")
    report.check("pin order", bool(ordered), "tap slice 0 bit 0 to slice 11 bit 7, tap_valid, inbound, outbound" +
                 (f"; {first_wrong}" if first_wrong else ""))

    if len(hist) == SLICES:
        off = []
        for slice_index, macro in hist.items():
            box = box_of(macro, masters)
            xs = [pins[f"tap_data[{8 * slice_index + bit}]"].x for bit in range(8)
                  if f"tap_data[{8 * slice_index + bit}]" in pins and pins[f"tap_data[{8 * slice_index + bit}]"].x is not None]
            if len(xs) != 8 or abs(sum(xs) / 8 - (box[0] + box[2]) / 2) > CENTRE_TOLERANCE_UM:
                off.append(slice_index)
        report.check("macros over their tap pins", not off, "each histogram macro centred over its slice's pins" +
                     (f"; off: slices {off}" if off else ""))
        row_bottom = min(box_of(macro, masters)[1] for macro in hist.values())
        high = [name for name in ("clk_smp", "clk_fab") if name not in pins or pins[name].y is None or
                pins[name] not in west or pins[name].y >= row_bottom]
        report.check("clock pins low", not high, f"clk_smp and clk_fab on the west edge below the macro row at {row_bottom:.2f} um" +
                     (f"; not: {high}" if high else ""))


def nonscan_reason(name):
    for pattern, reason in NONSCAN_RULES:
        if re.search(pattern, name):
            return reason
    return ""


def check_chains(report, design, masters):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net

    def reached(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[inst].master
                if masters[master]["pins"].get(pin) != "INPUT":
                    continue
                if pin == "SI":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(master):
                    output = next((p for p, d in masters[master]["pins"].items() if d == "OUTPUT"), None)
                    if output and (inst, output) in net_of:
                        queue.append(net_of[(inst, output)])
        return found

    def domain(inst):
        for _ in range(64):
            net = net_of.get((inst, "CLK")) or net_of.get((inst, "A"))
            if net is None:
                return ""
            driver = next(((i, p) for i, p in nets[net] if i != "PIN" and
                           masters[components[i].master]["pins"].get(p) == "OUTPUT"), None)
            if driver is None:
                return ""
            match = re.match(r"^u_clkctl_(smp|fab)\.", driver[0])
            if match:
                return match.group(1)
            inst = driver[0]
        return ""

    chains = []
    problems = []
    for port in sorted((p for p in design["pins"] if p.startswith("scan_in[")), key=bit_index):
        index = bit_index(port)
        members = []
        net = design["pins"][port].net
        while True:
            targets = reached(net)
            if targets == [("PIN", f"scan_out[{index}]")]:
                break
            if len(targets) != 1 or targets[0][0] == "PIN" or len(members) > len(components):
                problems.append(f"chain {index} breaks after {len(members)} flops at net {net}: {targets[:3]}")
                break
            inst = targets[0][0]
            members.append(inst)
            net = net_of.get((inst, "QN"))
            if net is None:
                problems.append(f"chain {index} stops at {inst}, whose QN is open")
                break
        chains.append((index, members))

    counts = collections.Counter()
    lengths = collections.defaultdict(list)
    on_chain = set()
    for index, members in chains:
        on_chain.update(members)
        listed = [inst for inst in members if nonscan_reason(inst)]
        if listed:
            problems.append(f"chain {index} holds {len(listed)} flops that must stay off, such as {listed[0]}")
        domains = {domain(inst) for inst in members}
        if len(domains) != 1 or "" in domains:
            problems.append(f"chain {index} has clock domains {sorted(domains)}")
            continue
        name = domains.pop()
        counts[name] += 1
        lengths[name].append(len(members))

    report.check("scan chain count", dict(counts) == CHAINS and len(chains) == sum(CHAINS.values()),
                 f"{dict(counts)} against {CHAINS}")
    spread = {name: (min(values), max(values)) for name, values in lengths.items()}
    report.check("scan balance", all(high - low <= 1 for low, high in spread.values()) and bool(spread),
                 "shortest and longest by domain " + ", ".join(f"{n} {lo}..{hi}" for n, (lo, hi) in spread.items()))
    report.check("scan chains traced", not problems, f"{len(on_chain)} flops on chains" +
                 (f"; {'; '.join(problems[:4])}" if problems else ""))

    stray = [c.name for c in components.values() if REGISTER.match(c.master) and c.name not in on_chain
             and not nonscan_reason(c.name)]
    kept_off = sum(1 for c in components.values() if REGISTER.match(c.master) and c.name not in on_chain)
    report.check("non-scan flops listed", not stray,
                 f"{kept_off} flops off the chains, {len(stray)} of them not controller, reset or synchronizer" +
                 (f", such as {stray[:3]}" if stray else ""))


def check_layers(report, settings):
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    ok = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
    report.check("routing layers", ok and high == "M7", f"signals on {low} to {high}, within M1 to M7 and up to M7")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF and the flow settings against the floorplan and scan rules.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    design = read_def(args.def_file)
    missing = sorted({c.master for c in design["components"].values() if c.master not in masters})
    if missing:
        print(f"FAIL masters: no LEF for {missing[:5]}")
        return 1

    report = Report()
    core = check_outline(report, design, masters)
    hist = check_macros(report, design, masters, settings, core)
    check_keepouts(report, design, masters, settings, hist)
    check_pins(report, design, hist, masters)
    check_chains(report, design, masters)
    check_layers(report, settings)
    print(f"{report.failures} failed" if report.failures else "floorplan and scan rules hold")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
