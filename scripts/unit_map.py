#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

UNITS = [
    ("regfile", "register file"),
    ("unpack", "unpack"),
    ("align", "align"),
    ("bcd_add", "BCD add"),
    ("mul_multiples", "multiply multiples"),
    ("mul_tree", "multiply tree"),
    ("mul_final", "multiply final add"),
    ("round", "round"),
    ("pack", "pack"),
    ("residue", "residue generators"),
    ("checker", "checker"),
    ("axi_regs", "AXI registers"),
    ("issue", "issue and port registers"),
    ("parity", "port parity check"),
    ("clock", "clock tree"),
    ("hold", "hold buffers"),
    ("scan", "scan lockups and enable"),
    ("spare", "spare cells"),
    ("tap", "tap cells"),
    ("fill", "fill cells"),
]
LABELS = dict(UNITS)
LOGIC_UNITS = [key for key, _ in UNITS[:14]]
# units that a design may lack: the port parity check came with release 1.1
OPTIONAL_UNITS = {"parity"}

MODULE_PREFIXES = {f"u_{key}.": key for key in LOGIC_UNITS if key not in ("residue", "issue", "parity")}
PORT_REGISTER = re.compile(r"^(u_issue\.|iss_\w+_q[\[$]|wb_\w+_q[\[$]|reset\$|areset\$)")
# the predicted parities, the mismatch and the port flip that the injector carries to the port register
PARITY_REGISTER = re.compile(r"^(u_pack\.s11_parity|u_checker\.s12_parity_mismatch|u_round\.s10_port_)")

# registers that capture a residue generator's output, whose data cones are the generators
RESIDUE_REGISTERS = [
    r"u_regfile\.store_(even|odd)_r9", r"u_regfile\.store_(even|odd)_r3",
    r"u_checker\.s3_[ab]_(low|high)_r9", r"u_checker\.s3_[ab]_exp_r3", r"u_checker\.s3_storage_delta",
    r"u_checker\.s11_(low|high)_r9", r"u_checker\.s11_regen_r3",
    r"u_round\.s10_chk_drop_r9", r"u_round\.s10_chk_adj_r3",
]
RESIDUE_CAPTURE = re.compile(r"^(" + "|".join(RESIDUE_REGISTERS) + r")[\[$]")

RULES = ["name", "cone", "driver", "load", "clock", "scan", "hold", "physical"]


class MapError(Exception):
    pass


def statements(path, start, end):
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(start):
                    inside = True
                continue
            if line.startswith(end):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                yield words
                words = []
    if not inside:
        raise MapError(f"{path} has no {start.strip()} section")
    raise MapError(f"{path}: {start.strip()} section has no end")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": (0.0, 0.0), "pins": {}, "clock_pins": set(), "pin_shapes": {}}
                masters.setdefault(words[1], macro)
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                macro["clock_pins"].add(pin)
            elif words[0] == "RECT" and pin is not None and pin not in macro["pin_shapes"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                macro["pin_shapes"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    macro = None
    return masters


def segment_length(points):
    total = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        total += abs(x1 - x0) + abs(y1 - y0)
    return total


def route_points(words, start):
    points = []
    index = start
    x = y = None
    while index < len(words) and words[index] == "(":
        x = int(words[index + 1]) if words[index + 1] != "*" else x
        y = int(words[index + 2]) if words[index + 2] != "*" else y
        points.append((x, y))
        index += 3
        if index < len(words) and words[index].lstrip("-").isdigit():
            index += 1
        index += 1
    return points, index


def parse_routing(words, keep_segments):
    length = 0
    segments = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = words[index + 1]
            index += 2
            while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 2 if words[index] != "TAPER" else 1
            if index < len(words) and words[index] == "(":
                points, index = route_points(words, index)
                if index < len(words) and words[index] == "RECT":
                    index += 6
                    continue
                if len(points) > 1:
                    length += segment_length(points)
                    if keep_segments:
                        segments.append((layer, points))
            continue
        index += 1
    return length, segments


class Design:
    def __init__(self, path, lef_paths, keep_segments=("CLOCK",)):
        self.masters = read_lef(lef_paths)
        self.path = path
        self.dbu = None
        self.die = None
        for line in open(path):
            if line.startswith("UNITS DISTANCE MICRONS"):
                self.dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                self.die = tuple(numbers[:4])
            elif line.startswith("COMPONENTS"):
                break
        if self.dbu is None or self.die is None:
            raise MapError(f"{path} has no UNITS or DIEAREA before its components")
        self.read_components()
        self.read_pins()
        self.read_nets(keep_segments)

    def read_components(self):
        self.insts = {}
        for words in statements(self.path, "COMPONENTS", "END COMPONENTS"):
            name = words[1].replace("\\", "")
            master = words[2]
            if master not in self.masters:
                raise MapError(f"no LEF describes {master} of {name}")
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            if location is None:
                raise MapError(f"{name} is not placed")
            width, height = self.masters[master]["size"]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.insts[name] = {
                "master": master,
                "orient": orient,
                "box": (x, y, x + round(width * self.dbu), y + round(height * self.dbu)),
                "nets": {},
            }
        if not self.insts:
            raise MapError(f"{self.path} has no components")

    def read_pins(self):
        self.ports = {}
        for words in statements(self.path, "PINS", "END PINS"):
            name = words[1].replace("\\", "")
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            location = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED"):
                    location = (int(words[index + 2]), int(words[index + 3]))
            self.ports[name] = {"direction": direction, "location": location}

    def read_nets(self, keep_segments):
        self.nets = {}
        for words in statements(self.path, "NETS", "END NETS"):
            name = words[1].replace("\\", "")
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                inst, pin = words[index + 1].replace("\\", ""), words[index + 2].replace("\\", "")
                pins.append((inst, pin))
                index += 4
            use = words[words.index("USE") + 1] if "USE" in words[index:] else "SIGNAL"
            ndr = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words[index:] else ""
            length, segments = parse_routing(words[index:], use in keep_segments)
            net = {"pins": pins, "use": use, "ndr": ndr, "routed": length, "segments": segments,
                   "driver": None, "loads": []}
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in self.ports:
                        raise MapError(f"net {name} names port {pin}, which PINS does not list")
                    self.ports[pin]["net"] = name
                    if self.ports[pin]["direction"] == "INPUT":
                        net["driver"] = ("PIN", pin)
                    else:
                        net["loads"].append(("PIN", pin))
                    continue
                if inst not in self.insts:
                    raise MapError(f"net {name} names instance {inst}, which COMPONENTS does not list")
                master = self.masters[self.insts[inst]["master"]]
                direction = master["pins"].get(pin)
                if direction is None:
                    raise MapError(f"net {name}: {inst} ({self.insts[inst]['master']}) has no pin {pin}")
                self.insts[inst]["nets"][pin] = name
                if direction == "OUTPUT":
                    net["driver"] = (inst, pin)
                else:
                    net["loads"].append((inst, pin))
            self.nets[name] = net

    def center(self, inst):
        box = self.insts[inst]["box"]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def nets_of_port(self, port):
        return self.ports.get(port, {}).get("net")

    def pin_location(self, inst, pin):
        # block pins at their LEF shape, other cells at their centre
        master = self.masters[self.insts[inst]["master"]]
        if not master["class"].startswith("BLOCK") or pin not in master["pin_shapes"]:
            return self.center(inst)
        x, y = master["pin_shapes"][pin]
        width, height = master["size"]
        orient = self.insts[inst]["orient"]
        if orient not in ("N", "S", "FN", "FS"):
            raise MapError(f"{inst} is placed {orient}, which the pin locations do not follow")
        if orient in ("S", "FN"):
            x = width - x
        if orient in ("S", "FS"):
            y = height - y
        box = self.insts[inst]["box"]
        return box[0] + x * self.dbu, box[1] + y * self.dbu

    def is_sequential(self, inst):
        master = self.masters[self.insts[inst]["master"]]
        return bool(master["clock_pins"]) or master["class"].startswith("BLOCK")


def named_unit(name):
    if PORT_REGISTER.match(name):
        return "issue"
    if PARITY_REGISTER.match(name):
        return "parity"
    for prefix, unit in MODULE_PREFIXES.items():
        if name.startswith(prefix):
            return unit
    return None


def residue_site(register):
    if register.startswith("u_regfile."):
        return "regfile_writeback"
    if register.startswith("u_round."):
        return "round_drop_shift"
    if register.startswith("u_checker.s11_"):
        return "checker_result"
    return "checker_operands"


def port_unit(port):
    for prefix, owner in (("s_axi_", "axi_regs"), ("res_", "pack"), ("chk_", "checker")):
        if port.startswith(prefix):
            return owner
    return "issue"


def network(design, roots, passes):
    # cells reached forward from the root nets through buffers, inverters and clock gates
    cells = set()
    nets = set()
    queue = list(roots)
    while queue:
        name = queue.pop()
        if name in nets or name not in design.nets:
            continue
        nets.add(name)
        for inst, pin in design.nets[name]["loads"]:
            if inst == "PIN" or inst in cells:
                continue
            if passes(design.insts[inst]["master"], pin):
                cells.add(inst)
                for out_pin, out_net in design.insts[inst]["nets"].items():
                    if design.masters[design.insts[inst]["master"]]["pins"].get(out_pin) == "OUTPUT":
                        queue.append(out_net)
    return cells, nets


def data_inputs(design, inst):
    master = design.masters[design.insts[inst]["master"]]
    sequential = design.is_sequential(inst)
    for pin, net in design.insts[inst]["nets"].items():
        if master["pins"].get(pin) != "INPUT" or pin in master["clock_pins"]:
            continue
        if sequential and pin in ("SE", "SI"):
            continue
        yield net


def fan_in(design, inst, stop):
    seen = set()
    sources = set()
    queue = list(data_inputs(design, inst))
    visited_nets = set()
    while queue:
        net = queue.pop()
        if net in visited_nets:
            continue
        visited_nets.add(net)
        driver = design.nets[net]["driver"]
        if driver is None:
            continue
        cell = driver[0]
        if cell == "PIN" or cell in stop:
            sources.add(driver if cell == "PIN" else cell)
            continue
        if cell in seen:
            continue
        seen.add(cell)
        queue.extend(data_inputs(design, cell))
    return seen, sources


def majority(votes, fallback=None):
    if not votes:
        return fallback
    best = max(votes.values())
    leaders = sorted(unit for unit, count in votes.items() if count == best)
    if fallback in leaders:
        return fallback
    return leaders[0]


def assign_units(design):
    unit = {}
    rule = {}

    # tap, fill, spare and named cells
    for name, inst in design.insts.items():
        cell_class = design.masters[inst["master"]]["class"]
        if name.startswith("spare_"):
            unit[name], rule[name] = "spare", "name"
        elif cell_class == "CORE WELLTAP" or cell_class.endswith("ENDCAP"):
            unit[name], rule[name] = "tap", "physical"
        elif cell_class == "CORE SPACER":
            unit[name], rule[name] = "fill", "physical"

    # clock network from the clock ports, and the scan enable network from its port
    clock_roots = [design.nets_of_port(port) for port in ("clk", "aclk")]
    clock_cells, clock_nets = network(
        design, [net for net in clock_roots if net],
        lambda master, pin: (master.startswith(("BUF", "INV", "CKINV")) and pin == "A")
        or (master.startswith("ICG") and pin == "CLK"))
    scan_root = design.nets_of_port("scan_en")
    scan_cells, _ = network(design, [scan_root] if scan_root else [],
                            lambda master, pin: master.startswith(("BUF", "INV")) and pin == "A")
    for name in clock_cells:
        if name not in unit and not design.insts[name]["master"].startswith("ICG"):
            unit[name], rule[name] = "clock", "clock"
    for name in scan_cells:
        if name not in unit:
            unit[name], rule[name] = "scan", "scan"
    for name, inst in design.insts.items():
        if name in unit:
            continue
        if name.startswith("scan_lockup") or inst["master"].startswith("DLL"):
            unit[name], rule[name] = "scan", "scan"

    # registers, clock gates and macros keep their hierarchical names
    sequential = [name for name in design.insts if name not in unit and design.is_sequential(name)]
    for name in sequential:
        owner = named_unit(name)
        if owner is None:
            raise MapError(f"sequential cell {name} ({design.insts[name]['master']}) has no unit by its name")
        unit[name], rule[name] = owner, "name"

    # a renamed module or capture register would leave its unit empty
    for key in LOGIC_UNITS:
        if key != "residue" and key not in OPTIONAL_UNITS and not any(unit[name] == key for name in sequential):
            raise MapError(f"no register is named for unit {key}")
    for pattern in RESIDUE_REGISTERS:
        if not any(re.match(pattern + r"[\[$]", name) for name in sequential):
            raise MapError(f"no register matches the residue capture {pattern}")

    # combinational cells by the majority of the registers in whose data cone they lie
    stop = set(sequential) | {name for name in unit if unit[name] in ("scan", "spare", "tap", "fill")}
    votes = collections.defaultdict(collections.Counter)
    residue_sites = collections.defaultdict(collections.Counter)
    for name in sequential:
        capture = RESIDUE_CAPTURE.match(name)
        voter = "residue" if capture else unit[name]
        cells, _ = fan_in(design, name, stop)
        for cell in cells:
            votes[cell][voter] += 1
            if capture:
                residue_sites[cell][residue_site(name)] += 1
    cone_unit = {cell: majority(count) for cell, count in votes.items()}
    split = sum(1 for count in votes.values() if len(count) > 1)
    narrow = sum(1 for count in votes.values() if max(count.values()) * 3 < sum(count.values()) * 2)

    # cells outside every cone take the unit of the registers that drive them
    driver_unit = {}
    for name in design.insts:
        if name in unit or name in cone_unit:
            continue
        _, sources = fan_in(design, name, stop)
        count = collections.Counter(unit[source] for source in sources if not isinstance(source, tuple))
        count.update("issue" for source in sources if isinstance(source, tuple))
        if count:
            driver_unit[name] = majority(count)

    for name in design.insts:
        if name in unit:
            continue
        if name.startswith("hold"):
            unit[name], rule[name] = "hold", "hold"
        elif name in cone_unit:
            unit[name], rule[name] = cone_unit[name], "cone"
        elif name in driver_unit:
            unit[name], rule[name] = driver_unit[name], "driver"

    # cells with neither cone nor driver, such as tie cells on unused pins, take their loads' unit
    for _ in range(8):
        changed = False
        for name in design.insts:
            if name in unit:
                continue
            count = collections.Counter()
            for pin, net in design.insts[name]["nets"].items():
                if design.masters[design.insts[name]["master"]]["pins"].get(pin) != "OUTPUT":
                    continue
                for load, load_pin in design.nets[net]["loads"]:
                    if load == "PIN":
                        count[port_unit(load_pin)] += 1
                    elif unit.get(load) in LOGIC_UNITS:
                        count[unit[load]] += 1
            if count:
                unit[name], rule[name] = majority(count), "load"
                changed = True
        if not changed:
            break

    missing = [name for name in design.insts if name not in unit]
    if missing:
        raise MapError(f"{len(missing)} cells have no unit, such as {', '.join(sorted(missing)[:5])}")

    # cone unit of the hold buffers and generator site of the residue cells, for the report
    detail = {name: cone_unit.get(name, driver_unit.get(name, "")) for name in unit if unit[name] == "hold"}
    for name in unit:
        if unit[name] == "residue":
            detail[name] = majority(residue_sites[name])
    stats = {"split": split, "narrow": narrow, "voted": len(votes)}
    return unit, rule, detail, stats


def write_map(path, design, unit, rule, detail):
    with open(path, "w") as handle:
        handle.write("instance\tmaster\tunit\trule\tx_um\ty_um\twidth_um\theight_um\tdetail\n")
        for name in sorted(design.insts):
            box = design.insts[name]["box"]
            handle.write("\t".join([
                name, design.insts[name]["master"], unit[name], rule[name],
                f"{box[0] / design.dbu:.3f}", f"{box[1] / design.dbu:.3f}",
                f"{(box[2] - box[0]) / design.dbu:.3f}", f"{(box[3] - box[1]) / design.dbu:.3f}",
                detail.get(name, "")]) + "\n")


def read_map(path):
    unit = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["instance", "master", "unit", "rule"]:
            raise MapError(f"{path} is not a unit map")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                raise MapError(f"{path}: line not understood: {line.strip()[:80]}")
            unit[fields[0]] = {"unit": fields[2], "rule": fields[3], "detail": fields[8]}
    return unit


def check_map(design, owners, path):
    missing = [name for name in design.insts if name not in owners]
    if missing:
        raise MapError(f"{len(missing)} instances are not in the unit map {path}, such as {missing[0]}")
    extra = len(owners) - (len(design.insts) - len(missing))
    if extra:
        raise MapError(f"the unit map {path} names {extra} instances that the design lacks")


def summary(design, unit, rule):
    lines = []
    counts = collections.Counter(unit.values())
    by_rule = collections.defaultdict(collections.Counter)
    for name, owner in unit.items():
        by_rule[owner][rule[name]] += 1
    lines.append(f"{'unit':<28}{'cells':>8}  " + "".join(f"{name:>9}" for name in RULES))
    for key, label in UNITS:
        lines.append(f"{label:<28}{counts[key]:>8}  " + "".join(f"{by_rule[key][name]:>9}" for name in RULES))
    total = collections.Counter(rule.values())
    lines.append(f"{'all':<28}{len(unit):>8}  " + "".join(f"{total[name]:>9}" for name in RULES))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="assign every placed instance of a DEF to a unit of the design")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="unit map, one instance a line")
    args = parser.parse_args()
    try:
        for path in [args.def_path, *args.lef]:
            if not Path(path).is_file():
                raise MapError(f"missing input {path}")
        design = Design(args.def_path, args.lef)
        unit, rule, detail, stats = assign_units(design)
    except MapError as error:
        print(f"unit map: FAIL: {error}", file=sys.stderr)
        return 1
    write_map(args.output, design, unit, rule, detail)
    print(summary(design, unit, rule))
    print(f"cone votes: {stats['voted']} cells, {stats['split']} with votes from more than one unit, "
          f"{stats['narrow']} with a winner under two thirds")
    print(f"unit map: {len(unit)} instances written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
