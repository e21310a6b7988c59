#!/usr/bin/env python3
"""Floorplan and scan targets, checked on a placed DEF and the flow's layer settings."""
import argparse
import fnmatch
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
SIDES = [
    (r"iss_.*|wb_.*", "west"),
    (r"res_.*|chk_.*", "east"),
    (r"s_axi_.*|scan_.*", "south"),
]
CORNER_PORTS = ["clk", "aclk", "rst_n"]
CORNER_REACH_UM = 10.0


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = words[1]
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif words[0] == "USE" and pin is not None:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macros[name]["pins"][pin]["rects"].append([float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": {}, "rows": [], "die": None, "dbu": 1000}
    with open(path) as source:
        lines = source.readlines()
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if not words:
            index += 1
            continue
        head = words[0]
        if head == "UNITS":
            design["dbu"] = int(words[3])
        elif head == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", lines[index])]
            design["die"] = numbers[:4]
        elif head == "ROW":
            design["rows"].append(words)
        elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            end = index + 1
            while not lines[end].startswith("END " + head):
                end += 1
            for statement in statements(lines[index + 1:end]):
                parse_statement(design, head, statement)
            index = end
        index += 1
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    if not words or words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        halo = re.search(r"\+ HALO (-?\d+) (-?\d+) (-?\d+) (-?\d+)", statement)
        design["components"][name] = {
            "master": words[2],
            "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "orient": placed.group(4) if placed else None,
            "halo": [int(value) for value in halo.groups()] if halo else None,
        }
    elif section == "PINS":
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        design["pins"][name] = {
            "net": net.group(1) if net else None,
            "layers": [layer[0] for layer in layers],
            "place": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "special": "+ SPECIAL" in statement,
        }
    elif section == "NETS":
        connections = re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])
        wires = re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement)
        design["nets"][name] = {"pins": connections, "layers": set(wires)}
    elif section == "SPECIALNETS":
        use = re.search(r"\+ USE (\S+)", statement)
        wires = re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", statement)
        design["special"][name] = {"use": use.group(1) if use else "", "layers": set(wires)}


def core_box(design):
    boxes = []
    for row in design["rows"]:
        x, y = int(row[3]), int(row[4])
        count, step = int(row[7]), int(row[11])
        boxes.append((x, y, x + count * step))
    height = 270
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[1] for box in boxes) + height)


def netlist_area(path, macros):
    area = 0.0
    cells = 0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as source:
        for line in source:
            match = pattern.match(line)
            if match and match.group(1) in macros:
                width, height = macros[match.group(1)]["size"]
                area += width * height
                cells += 1
    return area, cells


def read_record(path):
    record = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if words:
                record[words[0]] = words[1:]
    return record


def transformed_x(rect, size, orient):
    width = size[0]
    low, high = rect[0], rect[2]
    if orient in ("FN", "S"):
        return width - high, width - low
    if orient in ("N", "FS"):
        return low, high
    return None


def check_outline(report, design, macros, args):
    dbu = design["dbu"]
    record = read_record(args.record)
    area, cells = netlist_area(args.netlist, macros)
    recorded = float(record["synthesized_area_um2"][0])
    report.check("synthesized area", cells > 0 and abs(area - recorded) <= 0.005 * max(recorded, 1.0),
                 f"{area:.1f} um2 in {cells} cells of the netlist, {recorded:.1f} um2 recorded by the floorplan")
    x0, y0, x1, y1 = core_box(design)
    width = (x1 - x0) / dbu
    height = (y1 - y0) / dbu
    start = area / (width * height)
    report.check("starting utilization", abs(start - args.utilization) <= 0.005,
                 f"{100 * start:.2f}% of a {width:.2f} x {height:.2f} um core, target {100 * args.utilization:.0f}%")
    aspect = width / height
    report.check("aspect ratio", abs(aspect - args.aspect) <= 0.02 * args.aspect,
                 f"{aspect:.3f} wide east-west, target {args.aspect}")
    # the fill cells of a routed layout are left out, so that a final DEF reads like the placed one
    placed = 0.0
    for component in design["components"].values():
        if component["master"].startswith("FILLER"):
            continue
        size = macros.get(component["master"], {}).get("size", (0.0, 0.0))
        placed += size[0] * size[1]
    report.check("placed utilization", placed / (width * height) < 0.75,
                 f"{100 * placed / (width * height):.1f}% with taps, buffers and scan (below 75% for routing)")
    return (x0, y0, x1, y1), record


def check_macros(report, design, macros, core, record, args):
    dbu = design["dbu"]
    halo_x, halo_y = (float(value) for value in record["macro_halo_um"])
    blocks = {name: component for name, component in design["components"].items()
              if macros.get(component["master"], {}).get("class") == "BLOCK"}
    report.check("macro count", len(blocks) == 4, f"{len(blocks)} register file macros")
    boxes = {}
    for name, component in sorted(blocks.items()):
        master = macros[component["master"]]
        if component["place"] is None:
            report.check(f"macro {name} placed", False, "not placed")
            continue
        width, height = master["size"]
        x, y = component["place"]
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        boxes[name] = box
        halo = component["halo"] or [0, 0, 0, 0]
        wanted = [round(halo_x * dbu), round(halo_y * dbu), round(halo_x * dbu), round(halo_y * dbu)]
        report.check(f"macro {name} halo", all(have >= need for have, need in zip(halo, wanted)),
                     f"halo {[value / dbu for value in halo]} um, at least {halo_x} x {halo_y} um")
        inside = box[0] - wanted[0] >= core[0] and box[1] - wanted[1] >= core[1] and \
            box[2] + wanted[2] <= core[2] and box[3] + wanted[3] <= core[3]
        report.check(f"macro {name} in core", inside, f"at ({x / dbu:.3f}, {y / dbu:.3f}) um with its halo")
        east = []
        for pin, shape in master["pins"].items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            for rect in shape["rects"]:
                span = transformed_x(rect, master["size"], component["orient"])
                east.append(span is not None and abs(span[1] - width) < 0.05)
        report.check(f"macro {name} pins face east", bool(east) and all(east),
                     f"orientation {component['orient']}, {sum(east)} of {len(east)} pin shapes on the east edge")
        strip = box[0] - wanted[0] - core[0]
        report.check(f"macro {name} east of the port strip", strip >= round(args.port_strip * dbu) - 1,
                     f"{strip / dbu:.2f} um of rows west of its halo, at least {args.port_strip} um")

    columns = sorted({box[0] for box in boxes.values()})
    report.check("macro columns", 1 <= len(columns) <= 2, f"{len(columns)} columns at x {[c / dbu for c in columns]} um")
    if len(columns) == 2:
        first = [box for box in boxes.values() if box[0] == columns[0]]
        channel = columns[1] - max(box[2] for box in first)
        report.check("macro channel", channel >= round(2 * halo_x * dbu),
                     f"{channel / dbu:.2f} um between the columns, at least {2 * halo_x} um")

    # keep-outs: no other instance inside a macro's box grown by its halo
    intruders = []
    for name, component in design["components"].items():
        if name in boxes or component["place"] is None:
            continue
        size = macros.get(component["master"], {}).get("size", (0.0, 0.0))
        x, y = component["place"]
        cell = (x, y, x + round(size[0] * dbu), y + round(size[1] * dbu))
        for macro, box in boxes.items():
            keep = (box[0] - round(halo_x * dbu), box[1] - round(halo_y * dbu),
                    box[2] + round(halo_x * dbu), box[3] + round(halo_y * dbu))
            if cell[0] < keep[2] and cell[2] > keep[0] and cell[1] < keep[3] and cell[3] > keep[1]:
                intruders.append(f"{name} in the halo of {macro}")
    report.check("macro keep-outs", not intruders, f"{len(intruders)} cells inside halos {intruders[:3]}")


def check_pins(report, design):
    dbu = design["dbu"]
    die = design["die"]
    wrong_side = []
    wrong_layer = []
    corner_far = []
    counted = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        counted += 1
        if pin["place"] is None:
            wrong_side.append(f"{name} unplaced")
            continue
        x, y = pin["place"]
        gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(gaps, key=gaps.get)
        if gaps[side] > dbu:
            side = "inside"
        port = re.sub(r"\[\d+\]$", "", name)
        if any(layer not in PIN_LAYERS for layer in pin["layers"]) or not pin["layers"]:
            wrong_layer.append(f"{name} on {pin['layers']}")
        if port in CORNER_PORTS:
            distance = ((x - die[0]) ** 2 + (y - die[1]) ** 2) ** 0.5 / dbu
            if side not in ("west", "south") or distance > CORNER_REACH_UM:
                corner_far.append(f"{name} {distance:.1f} um from the corner on the {side}")
            continue
        wanted = next((edge for pattern, edge in SIDES if re.fullmatch(pattern, port)), None)
        if wanted is None or side != wanted:
            wrong_side.append(f"{name} on the {side}, wanted {wanted}")
    report.check("pin sides", counted > 0 and not wrong_side, f"{counted} signal pins, {len(wrong_side)} misplaced {wrong_side[:4]}")
    report.check("pin layers", not wrong_layer, f"pins on {'-'.join([PIN_LAYERS[0], PIN_LAYERS[-1]])}, {len(wrong_layer)} not {wrong_layer[:4]}")
    report.check("clock and reset corner", not corner_far and all(port in design["pins"] for port in CORNER_PORTS),
                 f"{', '.join(CORNER_PORTS)} within {CORNER_REACH_UM} um of the southwest corner {corner_far}")


def check_chains(report, design, chains, spares, head_clock):
    components = design["components"]
    loads = {}
    drivers = {}
    port_net = {}
    for net, data in design["nets"].items():
        for inst, pin in data["pins"]:
            if inst == "PIN":
                port_net[pin] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
        for inst, pin in data["pins"]:
            if inst != "PIN" and pin in ("QN", "Q", "Y", "GCLK", "H", "L"):
                drivers[net] = (inst, pin)
    net_of = {}
    for net, data in design["nets"].items():
        for inst, pin in data["pins"]:
            net_of[(inst, pin)] = net

    def master(inst):
        return components[inst]["master"] if inst in components else ""

    def clock_root(net):
        inverted = False
        for _ in range(64):
            ports = [pin for inst, pin in design["nets"].get(net, {"pins": []})["pins"] if inst == "PIN"]
            if ports:
                return ports[0], inverted
            if net not in drivers:
                return None, inverted
            inst, _pin = drivers[net]
            cell = master(inst)
            if cell.startswith("ICG"):
                net = net_of.get((inst, "CLK"))
            elif cell.startswith("BUF") or cell.startswith("HB"):
                net = net_of.get((inst, "A"))
            elif cell.startswith("INV"):
                net = net_of.get((inst, "A"))
                inverted = not inverted
            else:
                return None, inverted
        return None, inverted

    def next_stage(net):
        # the scan input or lockup latch that a net reaches through buffers and inverter pairs, or the scan output
        # port; timing repair may rebuffer a scan net with two inverters, so an odd count on the way is a fault
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            for inst, pin in design["nets"].get(current, {"pins": []})["pins"]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin, inversions))
                elif inst == "PIN":
                    continue
                elif pin == "SI" and master(inst).startswith("SDF"):
                    found.append((inst, "SI", inversions))
                elif pin == "D" and master(inst).startswith("DLL"):
                    found.append((inst, "D", inversions))
                elif pin == "A" and master(inst).startswith(("BUF", "HB", "INV")):
                    output = net_of.get((inst, "Y"))
                    if output:
                        frontier.append((output, inversions ^ master(inst).startswith("INV")))
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    spare_flops = {name for name in scan_flops if fnmatch.fnmatchcase(name.replace("\\", ""), spares)}
    plain_flops = [name for name, component in components.items() if re.match(r"DFF[HL]Q", component["master"])]
    report.check("scan flip-flops", bool(scan_flops) and not plain_flops,
                 f"{len(scan_flops)} scan flip-flops ({len(scan_flops) - len(spare_flops)} synthesized, "
                 f"{len(spare_flops)} spare), {len(plain_flops)} flip-flops left without scan {plain_flops[:3]}")

    lengths = []
    chain_spares = []
    visited = set()
    faults = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in port_net:
            faults.append(f"{start} drives nothing")
            lengths.append(0)
            continue
        net = port_net[start]
        length = 0
        spare_count = 0
        previous_clock = None
        latch_pending = None
        for _ in range(len(scan_flops) + chains + 8):
            stages = next_stage(net)
            if len(stages) != 1:
                faults.append(f"chain {chain} forks or stops after {length} flops at net {net}: {stages[:3]}")
                break
            inst, pin, inversions = stages[0]
            if inversions:
                faults.append(f"chain {chain} reaches {inst} {pin} through an odd number of inverters")
                break
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {pin}")
                break
            if pin == "D":
                latch_pending = clock_root(net_of.get((inst, "CLK")))[0]
                net = net_of.get((inst, "Q"))
                continue
            if inst in visited:
                faults.append(f"{inst} is in two chains or a loop")
                break
            visited.add(inst)
            clock, _inverted = clock_root(net_of.get((inst, "CLK")))
            if clock is None:
                faults.append(f"{inst} has no clock from a port")
            if previous_clock is not None and clock != previous_clock and latch_pending != previous_clock:
                faults.append(f"chain {chain} passes from {previous_clock} to {clock} at {inst} without a lockup latch")
            if clock == head_clock and previous_clock not in (None, head_clock):
                faults.append(f"chain {chain} has {inst} of {head_clock} after {previous_clock} flops, outside its "
                              f"{head_clock} head")
            latch_pending = None
            previous_clock = clock
            length += 1
            spare_count += inst in spare_flops
            net = net_of.get((inst, "QN"))
            if net is None:
                faults.append(f"{inst} drives no scan path")
                break
        lengths.append(length)
        chain_spares.append(spare_count)
    missing = scan_flops - visited
    report.check("scan chains", not faults and not missing,
                 f"{chains} chains, {len(visited)} of {len(scan_flops)} scan flip-flops on them "
                 f"({len(visited & spare_flops)} of {len(spare_flops)} spares) {faults[:3]}")
    balanced = bool(lengths) and min(lengths) > 0 and max(lengths) - min(lengths) <= 1
    synthesized = [length - spare for length, spare in zip(lengths, chain_spares)]
    report.check("scan balance", balanced,
                 f"lengths {min(lengths, default=0)} to {max(lengths, default=0)} with the spares, "
                 f"{min(synthesized, default=0)} to {max(synthesized, default=0)} synthesized and "
                 f"{min(chain_spares, default=0)} to {max(chain_spares, default=0)} spare flops a chain")


def check_layers(report, design, flow_dir):
    text = ""
    try:
        with open(f"{flow_dir}/layers.tcl") as source:
            text = source.read()
    except OSError as error:
        report.check("routing layer settings", False, f"cannot read the flow's layers: {error}")
        return
    ranges = re.findall(r"-(signal|clock)\s+(M\d)-(M\d)", text)
    bad = [f"{kind} {low}-{high}" for kind, low, high in ranges if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS]
    report.check("routing layer settings", bool(ranges) and not bad and {kind for kind, _, _ in ranges} >= {"signal", "clock"},
                 f"{', '.join(f'{kind} {low}-{high}' for kind, low, high in ranges)} within M1-M7")
    high_signal = [net for net, data in design["nets"].items() if data["layers"] & set(POWER_ONLY_LAYERS)]
    high_special = [net for net, data in design["special"].items()
                    if data["layers"] & set(POWER_ONLY_LAYERS) and data["use"] not in ("POWER", "GROUND")]
    mesh = [net for net, data in design["special"].items() if data["layers"] & set(POWER_ONLY_LAYERS)]
    report.check("M8 and M9 power only", not high_signal and not high_special and len(mesh) >= 2,
                 f"mesh nets {sorted(mesh)}, signal nets there {high_signal[:3] + high_special[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--utilization", type=float, default=0.46)
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--port-strip", type=float, default=12.0)
    parser.add_argument("--spares", default="spare_*", help="instance names of the spare flip-flops")
    parser.add_argument("--head-clock", default="aclk", help="clock whose flops may only begin a chain")
    args = parser.parse_args()

    report = Report()
    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_file)
        core, record = check_outline(report, design, macros, args)
        check_macros(report, design, macros, core, record, args)
        check_pins(report, design)
        check_chains(report, design, args.chains, args.spares, args.head_clock)
        check_layers(report, design, args.flow)
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        report.check("inputs", False, f"could not be read: {error!r}")
    print(f"{'FAIL' if report.failed else 'PASS'} floorplan and scan: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
