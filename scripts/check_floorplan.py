#!/usr/bin/env python3

import argparse
import collections
import math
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
SPARE_NONSCAN_RULE = (r"^spare_\d+_flop$", "spare flop")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF)")
SPARE_REACH_UM = 14.0
SPARE_SAMPLE_UM = 1.0
SPARE_ROLES = {
    "flop": "SDFHx1", "nand_0": "NAND2x1", "nand_1": "NAND2x1", "inv_0": "INVx1", "inv_1": "INVx1",
    "tie_lo": "TIELOx1", "nor_0": "NOR2x1", "nor_1": "NOR2x1", "aoi21": "AOI21x1", "oai21": "OAI21x1",
    "xor": "XOR2x1", "buf_0": "BUFx2", "buf_1": "BUFx2", "tie_hi": "TIEHIx1",
}
CLOCK_GATES = {"smp": "u_clkctl_smp.u_gate.u_icg", "fab": "u_clkctl_fab.u_gate.u_icg"}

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
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000.0,
              "blockages": [], "properties": {}}
    section = None
    body = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "PROPERTYDEFINITIONS"):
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
        elif section == "BLOCKAGES":
            if words[1] != "PLACEMENT" or "SOFT" in words or "PARTIAL" in words:
                continue
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                x1, y1, x2, y2 = (float(value) / scale for value in rect)
                design["blockages"].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif section == "PROPERTYDEFINITIONS":
            words = text.rstrip(" ;").split()
            if "RANGE" in words:
                at = words.index("RANGE")
                del words[at:at + 3]
            if words[0] == "DESIGN" and len(words) == 4:
                design["properties"][words[1]] = words[3].strip('"')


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


def nonscan_reason(name, rules=NONSCAN_RULES):
    for pattern, reason in rules:
        if re.search(pattern, name):
            return reason
    return ""


def check_chains(report, design, masters, nonscan_rules=NONSCAN_RULES):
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
        listed = [inst for inst in members if nonscan_reason(inst, nonscan_rules)]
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
             and not nonscan_reason(c.name, nonscan_rules)]
    kept_off = sum(1 for c in components.values() if REGISTER.match(c.master) and c.name not in on_chain)
    kinds = "controller, reset, synchronizer or spare" if SPARE_NONSCAN_RULE in nonscan_rules else \
        "controller, reset or synchronizer"
    report.check("non-scan flops listed", not stray,
                 f"{kept_off} flops off the chains, {len(stray)} of them not {kinds}" +
                 (f", such as {stray[:3]}" if stray else ""))


def spare_keepouts(design, masters, settings, hist):
    halo = [float(value) for value in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    zones = []
    for component in design["components"].values():
        if masters[component.master]["class"].startswith("BLOCK"):
            box = box_of(component, masters)
            zones.append((f"halo of {component.name}",
                          (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])))
    zones += [("placement blockage", box) for box in design["blockages"]]
    if len(hist) == SLICES:
        first = box_of(hist[0], masters)
        last = box_of(hist[SLICES - 1], masters)
        zones.append(("macro row", (first[0], first[1], last[2], last[3])))
    return zones


def spare_clusters(design):
    clusters = collections.defaultdict(dict)
    for component in design["components"].values():
        match = re.match(r"^spare_(\d+)_(.+)$", component.name)
        if match:
            clusters[int(match.group(1))][match.group(2)] = component
    return clusters


def check_spare_reach(report, design, masters, clusters, zones, row_height):
    centres = []
    for cells in clusters.values():
        boxes = [box_of(cell, masters) for cell in cells.values()]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))

    # Sites every few rows and every few sites along a row
    scale = design["units"]
    bottoms = sorted({row[1] for row in design["rows"]})
    row_stride = max(1, int(SPARE_SAMPLE_UM / row_height + 1e-9))
    chosen = set(bottoms[::row_stride] + bottoms[-1:])
    worst = (-1.0, None)
    sites = 0
    site_step = 0.0
    for x, y, count, step in design["rows"]:
        if y not in chosen:
            continue
        site_stride = max(1, int(SPARE_SAMPLE_UM * scale / step + 1e-9))
        site_step = max(site_step, site_stride * step / scale)
        centre_y = y / scale + row_height / 2
        for index in sorted(set(range(0, count, site_stride)) | {count - 1}):
            centre_x = (x + (index + 0.5) * step) / scale
            if any(a[0] < centre_x < a[2] and a[1] < centre_y < a[3] for _, a in zones):
                continue
            sites += 1
            if not centres:
                continue
            nearest = min((centre_x - cx) ** 2 + (centre_y - cy) ** 2 for cx, cy in centres) ** 0.5
            if nearest > worst[0]:
                worst = (nearest, (centre_x, centre_y))

    if not centres or not sites:
        report.check("spare reach", False, f"{len(centres)} clusters, {sites} standard-cell sites")
        return
    distance, (x, y) = worst
    report.check("spare reach", distance <= SPARE_REACH_UM,
                 f"farthest site {distance:.2f} um from a cluster centre, at ({x:.2f}, {y:.2f}) um, "
                 f"limit {SPARE_REACH_UM:g} um; {sites} sites sampled every {row_stride * row_height:.2f} um "
                 f"across rows and {site_step:.2f} um along them")


def check_spare_clusters(report, masters, settings, clusters, zones, core, pitch, row_height):
    suffix = f"_ASAP7_75t_{settings.get('SPARE_VT', 'L')}"
    grid = math.ceil((core[2] - core[0]) / pitch) * math.ceil((core[3] - core[1]) / pitch)
    numbers = sorted(clusters)
    problems = []
    if not numbers:
        problems.append("no spare cells")
    elif numbers != list(range(len(numbers))):
        problems.append(f"numbered {numbers[0]} to {numbers[-1]} with gaps")
    if len(numbers) > grid:
        problems.append(f"more than the {grid} points of the grid")

    for number in numbers:
        name = f"spare_{number}"
        cells = clusters[number]
        missing = [role for role in SPARE_ROLES if role not in cells]
        unknown = [role for role in cells if role not in SPARE_ROLES]
        wrong = [f"{role} {cell.master}" for role, cell in cells.items()
                 if role in SPARE_ROLES and cell.master != SPARE_ROLES[role] + suffix]
        loose = [f"{role} {cell.status}" for role, cell in cells.items() if cell.status != "FIXED"]
        boxes = [box_of(cell, masters) for cell in cells.values()]
        blocked = sorted({zone for box in boxes for zone, area in zones if overlaps(box, area)})
        bottoms = [box[1] for box in boxes]
        if missing:
            problems.append(f"{name} lacks {', '.join(missing)}")
        if unknown:
            problems.append(f"{name} has unknown cells {', '.join(unknown)}")
        if wrong:
            problems.append(f"{name} has {', '.join(wrong)}")
        if loose:
            problems.append(f"{name} not fixed: {', '.join(loose)}")
        if blocked:
            problems.append(f"{name} in {', '.join(blocked)}")
        if max(bottoms) - min(bottoms) > row_height + 0.001:
            problems.append(f"{name} spreads over more than two rows")

    report.check("spare clusters", not problems,
                 f"{len(numbers)} clusters, at most {grid} on a {pitch:g} um grid, each of {len(SPARE_ROLES)} cells "
                 f"in two rows, fixed and clear of macros, halos and blockages" +
                 (f"; {'; '.join(problems[:6])}" if problems else ""))


def check_spare_domains(report, design, masters, clusters):
    components = design["components"]
    net_of = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
    gates = {gate: domain for domain, gate in CLOCK_GATES.items()}

    # Through buffers and inverters back to a controller's gate
    def domain(inst):
        pin = "CLK"
        for _ in range(16):
            net = net_of.get((inst, pin))
            if net is None:
                return ""
            driver = next(((i, p) for i, p in design["nets"][net] if i in components and
                           masters[components[i].master]["pins"].get(p) == "OUTPUT"), None)
            if driver is None:
                return ""
            if driver[0] in gates and driver[1] == "GCLK":
                return gates[driver[0]]
            if not PASS_THROUGH.match(components[driver[0]].master):
                return ""
            inst = driver[0]
            pin = next((p for p, d in masters[components[inst].master]["pins"].items() if d == "INPUT"), None)
        return ""

    counts = collections.Counter()
    unknown = []
    for number in sorted(clusters):
        flop = f"spare_{number}_flop"
        found = domain(flop) if flop in components else ""
        counts[found] += 1
        if not found:
            unknown.append(flop)
    report.check("spare domains", counts["fab"] >= 1 and counts["smp"] >= 1 and not unknown,
                 f"{counts['smp']} clusters on clk_smp and {counts['fab']} on clk_fab, at least one on each" +
                 (f"; {len(unknown)} flops on neither controller's gate, such as {unknown[:3]}" if unknown else ""))


def check_spares(report, design, masters, settings, hist, core, pitch):
    rows = sorted({row[1] for row in design["rows"]})
    steps = [(b - a) / design["units"] for a, b in zip(rows, rows[1:])]
    row_height = min(steps) if steps else next(m["size"][1] for m in masters.values() if m["class"] == "CORE")
    zones = spare_keepouts(design, masters, settings, hist)
    clusters = spare_clusters(design)
    check_spare_reach(report, design, masters, clusters, zones, row_height)
    check_spare_clusters(report, masters, settings, clusters, zones, core, pitch, row_height)
    check_spare_domains(report, design, masters, clusters)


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
    parser.add_argument("--spare-pitch", type=float, help="check the spare-cell grid of this pitch in um")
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

    # A DEF may carry its own pitch as the design property SPARE_PITCH, which
    # the option overrides.
    pitch = args.spare_pitch or float(design["properties"].get("SPARE_PITCH", 0))
    nonscan_rules = NONSCAN_RULES + [SPARE_NONSCAN_RULE] if pitch else NONSCAN_RULES
    check_chains(report, design, masters, nonscan_rules)
    check_layers(report, settings)
    if pitch:
        check_spares(report, design, masters, settings, hist, core, pitch)
    print(f"{report.failures} failed" if report.failures else "floorplan and scan rules hold")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
