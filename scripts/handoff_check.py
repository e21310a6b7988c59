#!/usr/bin/env python3
"""Check the hand-off views as the core's top level reads them: the abstract against the interface's pin rules, the
layout and the database, the constraints and timing views for completeness, and the timing views against the flat
netlist in a wrapper that puts a top-level register at every port, in mode func at every speed grade's period."""
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

# pins by edge, as the table of the Longspur-DFU Specification, section Floorplan, places them. The southwest corner
# is taken as the first CORNER_WINDOW_UM of the south edge.
EDGES = [
    ("southwest", ["clk", "aclk", "rst_n"]),
    ("west", ["iss_*", "wb_*"]),
    ("east", ["res_*", "chk_*"]),
    ("south", ["s_axi_*", "scan_*"]),
]
CORNER_WINDOW_UM = 10.0
SIGNAL_LAYERS = ["M4", "M5", "M6", "M7"]
BLOCKED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
NO_GRADE = "-"
CLOCKS = ["clk", "aclk"]
EPSILON_UM = 0.0005


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, text):
        print(f"handoff_check: {'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def fail(self, text):
        return self.check(False, text)


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0].isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_liberty(path):
    with open(path) as stream:
        text = stream.read()
    stack = []
    root = None
    pending = []
    stream = tokens(text)
    for token in stream:
        if token == "}":
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            group = stack.pop()
            if not stack:
                root = group
            continue
        pending.append(token)
        if token == ";":
            statement = pending[:-1]
            pending = []
            if not statement:
                continue
            if len(statement) >= 3 and statement[1] == ":":
                value = " ".join(statement[2:]).strip('"')
                if stack:
                    stack[-1].attributes.setdefault(statement[0], value)
            elif len(statement) >= 3 and statement[1] == "(":
                args = [arg.strip('"') for arg in statement[2:-1] if arg != ","]
                if stack:
                    stack[-1].attributes.setdefault(statement[0], args)
            else:
                raise ValueError(f"{path}: unparsed statement {' '.join(statement)}")
        elif token == "{":
            head = pending[:-1]
            pending = []
            if len(head) < 3 or head[1] != "(" or head[-1] != ")":
                raise ValueError(f"{path}: unparsed group head {' '.join(head)}")
            group = Group(head[0], [arg.strip('"') for arg in head[2:-1] if arg != ","])
            if stack:
                stack[-1].groups.append(group)
            stack.append(group)
    if stack or root is None or root.kind != "library":
        raise ValueError(f"{path}: no complete library group")
    return root


def cell_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = pin
    return pins


def bus_name(name):
    return name.split("[")[0]


def first_value(group, table):
    for child in group.groups:
        if child.kind == table and "values" in child.attributes:
            return float(child.attributes["values"][0].split(",")[0])
    return None


def clock_arrivals(library):
    # the block's clock arrival at its registers as the view gives it: midway between the early and the late clock
    # tree path, for the fastest clock edge at the pin
    cell = library.children("cell")[0]
    pins = cell_pins(cell)
    arrivals = {}
    for clock in CLOCKS:
        values = {}
        for timing in pins[clock].children("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values[kind] = first_value(timing, "cell_rise")
        if None in values.values() or len(values) != 2:
            raise ValueError(f"no clock tree path on {clock}")
        arrivals[clock] = (values["min_clock_tree_path"] + values["max_clock_tree_path"]) / 2
    return arrivals


def read_sdc(sdc_path):
    # the ports held by case analysis, and the period of each clock in ps
    held = set()
    periods = {}
    with open(sdc_path) as stream:
        for line in stream:
            match = re.match(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                held.update(match.group(1).split())
            if line.startswith("create_clock"):
                name = re.search(r"-name\s+(\S+)", line)
                period = re.search(r"-period\s+(\S+)", line)
                if not name or not period:
                    raise ValueError(f"unparsed clock: {line.rstrip()}")
                periods[name.group(1)] = float(period.group(1))
    return held, periods


def check_sdcs(report, args, grades):
    # the functional constraints of each grade at its own period, and the ports that each mode holds
    held = {}
    func_held = []
    for grade, period in grades:
        label = f"{args.design}_func_{grade}.sdc"
        try:
            ports, periods = read_sdc(os.path.join(args.views, label))
        except (OSError, ValueError) as error:
            report.fail(f"{label}: cannot be read ({error})")
            continue
        func_held.append(ports)
        wanted = {"clk": float(period), "aclk": 2 * float(period)}
        report.check(periods.keys() == wanted.keys()
                     and all(abs(periods[clock] - value) < 0.001 for clock, value in wanted.items()),
                     f"{label}: clocks at the {grade} grade's period, "
                     + ", ".join(f"{clock} {value:.3f} ps" for clock, value in sorted(periods.items(), reverse=True)))
    if func_held:
        held["func"] = set().union(*func_held)
        report.check(all(ports == func_held[0] for ports in func_held),
                     f"sdc func: every grade holds {', '.join(sorted(held['func'])) or 'no port'}")
    label = f"{args.design}_shift.sdc"
    try:
        held["shift"], _ = read_sdc(os.path.join(args.views, label))
    except (OSError, ValueError) as error:
        report.fail(f"{label}: cannot be read ({error})")
    return held


def check_liberty(report, path, mode, design, lef, allowed, held):
    label = os.path.basename(path)
    try:
        library = parse_liberty(path)
    except (OSError, ValueError) as error:
        report.fail(f"{label}: cannot be read ({error})")
        return None
    attributes = library.attributes
    report.check(attributes.get("time_unit") == "1ps" and attributes.get("leakage_power_unit") == "1pW",
                 f"{label}: units of 1ps and 1pW")
    cells = library.children("cell")
    if not report.check(len(cells) == 1 and cells[0].name() == design, f"{label}: one cell, {design}"):
        return library
    cell = cells[0]

    die_area = lef["width"] * lef["height"]
    area = float(cell.attributes.get("area", "nan"))
    report.check(abs(area - die_area) < 0.01, f"{label}: area {area:.3f} um2 against the die's {die_area:.3f} um2")
    leakage = float(cell.attributes.get("cell_leakage_power", "0"))
    report.check(leakage > 0, f"{label}: leakage {leakage / 1e6:.1f} uW")
    pg_pins = {pin.name(): pin.attributes.get("pg_type") for pin in cell.children("pg_pin")}
    report.check(pg_pins == {"VDD": "primary_power", "VSS": "primary_ground"},
                 f"{label}: supply pins VDD and VSS ({', '.join(f'{k} {v}' for k, v in sorted(pg_pins.items()))})")

    pins = cell_pins(cell)
    lef_signals = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    lib_signals = {name: pin.attributes.get("direction", "").upper() for name, pin in pins.items()}
    report.check(lib_signals == lef_signals,
                 f"{label}: {len(lib_signals)} pins with the LEF's names and directions"
                 + ("" if lib_signals == lef_signals else
                    f", differing: {sorted(set(lib_signals.items()) ^ set(lef_signals.items()))[:6]}"))

    unsupplied = [name for name, pin in pins.items()
                  if pin.attributes.get("related_power_pin") != "VDD" or pin.attributes.get("related_ground_pin") != "VSS"]
    report.check(not unsupplied, f"{label}: every pin related to VDD and VSS"
                 + (f", not {unsupplied[:5]}" if unsupplied else ""))

    missing = []
    for name, pin in sorted(pins.items()):
        kinds = {timing.attributes.get("timing_type") for timing in pin.children("timing")}
        related = {timing.attributes.get("related_pin") for timing in pin.children("timing")}
        empty = [timing for timing in pin.children("timing") if not timing.groups]
        if empty:
            missing.append(f"{name} has a timing group without tables")
        if pin.attributes.get("clock") == "true":
            insertion = [first_value(timing, "cell_rise") for timing in pin.children("timing")
                         if timing.attributes.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path")]
            if len(insertion) != 2 or None in insertion or min(insertion) <= 0:
                missing.append(f"{name} has no insertion delay")
            continue
        exempt = bus_name(name) in allowed or name in allowed or name in held
        if pin.attributes.get("direction") == "input":
            has_setup = any(kind and kind.startswith("setup_") for kind in kinds)
            has_hold = any(kind and kind.startswith("hold_") for kind in kinds)
            if not exempt and not (has_setup and has_hold):
                missing.append(f"{name} has no {'setup' if not has_setup else 'hold'} check")
        else:
            has_arc = any(kind in ("rising_edge", "falling_edge", "combinational") for kind in kinds)
            if not exempt and not has_arc:
                missing.append(f"{name} has no arc")
        if kinds and not related <= set(CLOCKS) | set(pins):
            missing.append(f"{name} is related to {sorted(related)}")
    untimed = sorted(name for name in pins if bus_name(name) in allowed or name in allowed or name in held)
    report.check(not missing, f"{label}: every port has its arcs or checks, {len(untimed)} untimed by rule"
                 f" ({', '.join(sorted(held)) or 'none'} held in {mode})" + (f"; {'; '.join(missing[:6])}" if missing else ""))
    return library


def compare_corners(report, mode, slow, fast):
    # a fast view that took the slow corner's figures, as one written with both corners loaded does, shows here
    def arcs(library):
        found = {}
        for name, pin in cell_pins(library.children("cell")[0]).items():
            for timing in pin.children("timing"):
                if timing.attributes.get("timing_type") in ("rising_edge", "max_clock_tree_path"):
                    value = first_value(timing, "cell_rise")
                    if value is not None:
                        found[name] = max(found.get(name, value), value)
        return found

    slow_arcs, fast_arcs = arcs(slow), arcs(fast)
    common = sorted(set(slow_arcs) & set(fast_arcs))
    slower = [name for name in common if fast_arcs[name] >= slow_arcs[name]]
    report.check(common and not slower, f"{mode}: the fast view is faster on all {len(common)} output and clock arcs"
                 + (f", not on {slower[:5]}" if slower else ""))


# LEF, DEF, GDS

def parse_lef(path):
    lef = {"pins": {}, "obstructions": {}, "width": None, "height": None}
    pin = None
    layer = None
    in_obs = False
    with open(path) as stream:
        for line in stream:
            fields = line.replace(";", " ").split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "SIZE":
                lef["width"], lef["height"] = float(fields[1]), float(fields[3])
            elif fields[0] == "PIN":
                pin = {"name": fields[1], "direction": None, "use": "SIGNAL", "shapes": []}
            elif pin and fields[0] == "DIRECTION":
                pin["direction"] = fields[1]
            elif pin and fields[0] == "USE":
                pin["use"] = fields[1]
            elif fields[0] == "LAYER":
                layer = fields[1]
            elif fields[0] == "RECT":
                box = tuple(float(value) for value in fields[1:5])
                if pin:
                    pin["shapes"].append((layer, box))
                elif in_obs:
                    lef["obstructions"].setdefault(layer, []).append(box)
            elif pin and fields == ["END", pin["name"]]:
                lef["pins"][pin["name"]] = pin
                pin = None
            elif fields[0] == "OBS":
                in_obs = True
            elif in_obs and fields == ["END"]:
                in_obs = False
    if lef["width"] is None:
        raise ValueError(f"{path}: no SIZE")
    return lef


def orient(point, orientation):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orientation]


def parse_def_pins(path):
    # the header and the PINS section only
    units = 1000.0
    die = None
    pins = {}
    with open(path) as stream:
        text = []
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
            elif line.startswith("PINS"):
                for inner in stream:
                    if inner.startswith("END PINS"):
                        break
                    text.append(inner)
                break
    rect = re.compile(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    place = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for entry in " ".join(text).split(" ;"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        for port in re.split(r"\+\s+PORT\b", entry):
            placed = place.search(port)
            if not placed:
                continue
            x0, y0, orientation = float(placed.group(1)), float(placed.group(2)), placed.group(3)
            for layer in rect.finditer(port):
                corners = [orient((float(layer.group(2)), float(layer.group(3))), orientation),
                           orient((float(layer.group(4)), float(layer.group(5))), orientation)]
                xs = [x0 + x for x, _ in corners]
                ys = [y0 + y for _, y in corners]
                box = (min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units)
                pins.setdefault(name.group(1), []).append((layer.group(1), box))
    return die, pins


def gds_pins(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    pins = {}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer = f"M{info.layer // 10}" if info.layer % 10 == 0 and 10 <= info.layer <= 90 else None
        if layer is None:
            continue
        for shape in top.shapes(index).each():
            if info.datatype == 251 and shape.is_box():
                name = shape.property(1)
                box = shape.box
                pins.setdefault(str(name), []).append(
                    (layer, (box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)))
            elif info.datatype == 2 and shape.is_text():
                position = shape.text_pos
                labels.setdefault(shape.text_string, []).append((layer, position.x * layout.dbu, position.y * layout.dbu))
    return top.name, pins, labels


def same_box(a, b):
    return all(abs(p - q) < EPSILON_UM for p, q in zip(a, b))


def edge_of(name):
    for edge, patterns in EDGES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def check_lef(report, lef, die):
    width, height = die
    report.check(abs(lef["width"] - width) < EPSILON_UM and abs(lef["height"] - height) < EPSILON_UM,
                 f"lef: size {lef['width']:.3f} x {lef['height']:.3f} um, die {width:.3f} x {height:.3f} um")

    problems = []
    counts = {}
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["shapes"] or any(layer != SUPPLY_LAYER for layer, _ in pin["shapes"]):
                problems.append(f"{name} is not on {SUPPLY_LAYER} alone")
            continue
        edge = edge_of(name)
        if edge is None:
            problems.append(f"{name} belongs to no edge of the interface")
            continue
        counts[edge] = counts.get(edge, 0) + 1
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{name} is on {layer}")
        on_edge = {
            "west": abs(x0) < EPSILON_UM,
            "east": abs(x1 - width) < EPSILON_UM,
            "south": abs(y0) < EPSILON_UM,
            "southwest": abs(y0) < EPSILON_UM and x1 <= CORNER_WINDOW_UM,
        }[edge]
        if not on_edge:
            problems.append(f"{name} at ({x0:.3f}, {y0:.3f}) is off the {edge} edge")
    supplies = {pin["use"] for pin in lef["pins"].values()}
    if not {"POWER", "GROUND"} <= supplies:
        problems.append("no power and ground pins")
    report.check(not problems, "lef: every pin on its edge and layer ("
                 + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge, _ in EDGES) + ")"
                 + (f"; {'; '.join(problems[:8])}" if problems else ""))

    open_layers = []
    for layer in BLOCKED_LAYERS:
        boxes = lef["obstructions"].get(layer, [])
        if not any(x0 <= EPSILON_UM and y0 <= EPSILON_UM and x1 >= width - EPSILON_UM and y1 >= height - EPSILON_UM
                   for x0, y0, x1, y1 in boxes):
            open_layers.append(layer)
    report.check(not open_layers, f"lef: obstructions over the whole die on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]}"
                 + (f"; open on {', '.join(open_layers)}" if open_layers else ""))


def compare_pins(report, label, lef, other):
    problems = []
    for name, pin in sorted(lef["pins"].items()):
        shapes = other.get(name, [])
        for layer, box in pin["shapes"]:
            if not any(layer == other_layer and same_box(box, other_box) for other_layer, other_box in shapes):
                problems.append(f"{name} {layer} ({', '.join(f'{value:.3f}' for value in box)})")
    extra = sorted(set(other) - set(lef["pins"]))
    if extra:
        problems.append(f"pins missing from the LEF: {extra[:5]}")
    report.check(not problems, f"{label}: every LEF pin shape at the same place"
                 + (f"; {len(problems)} differ, such as {'; '.join(problems[:4])}" if problems else ""))


# wrapper timing

def run_timing(job):
    # the grade's period goes to the wrapper's constraints only from the job, never from the caller's environment
    environment = {key: value for key, value in os.environ.items() if key != "CLK_PERIOD_PS"}
    environment.update(job["environment"])
    start = time.time()
    with open(job["log"], "w") as log:
        try:
            status = subprocess.run(job["command"], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=job["timeout"]).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return job, status, time.time() - start


def read_results(path):
    results = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}: unparsed line {line.rstrip()}")
            slack = None if fields[2] == "untimed" else float(fields[2])
            results[(fields[0], fields[1])] = (slack, int(fields[3]), int(fields[4]))
    if not results:
        raise ValueError(f"{path}: no results")
    return results


def read_flat_reference(path):
    figures = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8:
                raise ValueError(f"{path}: unparsed line {line.rstrip()}")
            mode, grade, corner, name, check, slack, timed, total = fields
            figures.setdefault((mode, grade, corner), {})[(name, check)] = (
                None if slack == "untimed" else float(slack), int(timed), int(total))
    return figures


def timing_cases(grades):
    # mode func at every grade's core period; shift runs its clocks at 100 MHz at every grade, so it is timed once
    return [("func", grade, period) for grade, period in grades] + [("shift", NO_GRADE, None)]


def case_name(mode, grade, corner, separator=" "):
    return separator.join([mode, corner] if grade == NO_GRADE else [mode, grade, corner])


def timing(report, args, views, libraries, grades):
    work = os.path.abspath(args.work)
    jobs = []
    arrivals = {}
    cases = timing_cases(grades)
    for mode, grade, period in cases:
        for corner in CORNERS:
            label = case_name(mode, grade, corner)
            library = libraries.get((mode, corner))
            if library is None:
                report.fail(f"timing {label}: no readable timing view")
                continue
            try:
                arrivals[(mode, corner)] = clock_arrivals(library)
            except (KeyError, ValueError) as error:
                report.fail(f"timing {label}: {error}")
                continue
            clock_text = " ".join(f"{clock} {value:.3f}" for clock, value in arrivals[(mode, corner)].items())
            kinds = ["view"] + (["flat"] if args.netlist else [])
            for kind in kinds:
                name = f"{kind}_{case_name(mode, grade, corner, '_')}"
                environment = {
                    "CELL_LIBS": " ".join(args.slow_libs if corner == "slow" else args.fast_libs),
                    "BLOCK_KIND": kind,
                    "BLOCK_VIEW": os.path.abspath(os.path.join(views, f"{args.design}_{mode}_{corner}.lib")),
                    "BLOCK_NETLIST": os.path.abspath(args.netlist or ""),
                    "BLOCK_SPEF": os.path.abspath(args.spef or ""),
                    "WRAPPER": os.path.abspath(args.wrapper),
                    "WRAPPER_TOP": f"{args.design}_wrapper",
                    "WRAPPER_SDC": os.path.abspath(os.path.join(args.wrapper_sdc_dir, f"wrapper_{mode}.sdc")),
                    "CLOCK_ARRIVALS": clock_text,
                    "RESULTS": os.path.join(work, f"{name}.txt"),
                }
                if period is not None:
                    environment["CLK_PERIOD_PS"] = period
                if os.path.exists(environment["RESULTS"]):
                    os.remove(environment["RESULTS"])
                jobs.append({"name": name, "mode": mode, "grade": grade, "corner": corner, "kind": kind,
                             "environment": environment,
                             "command": [args.sta, "-exit", "-no_init", "-threads", "1", os.path.abspath(args.timing_script)],
                             "log": os.path.join(work, f"{name}.log"), "timeout": args.timeout})

    results = {}
    seconds = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, status, elapsed in pool.map(run_timing, jobs):
            seconds[job["name"]] = elapsed
            if status != 0:
                report.fail(f"timing {job['name']}: sta ended with {status}, see {job['log']}")
                continue
            try:
                results[(job["kind"], job["mode"], job["grade"], job["corner"])] = read_results(job["environment"]["RESULTS"])
            except (OSError, ValueError) as error:
                report.fail(f"timing {job['name']}: {error}")

    flat_source = "flat netlist"
    if not args.netlist:
        flat_source = f"recorded flat figures ({args.flat_reference})"
        try:
            for key, figures in read_flat_reference(args.flat_reference).items():
                results[("flat",) + key] = figures
        except (OSError, ValueError, TypeError) as error:
            report.fail(f"timing: no flat figures to compare with ({error})")

    lines = [
        f"# worst slack of each port class in ps, timing view against {flat_source}",
        f"# tolerance: setup {args.setup_tolerance:g} ps, hold {args.hold_tolerance:g} ps",
        *([f"# setup not compared for {', '.join(args.borrowing)}: a latch on it borrows time in the flat netlist, "
           "where the timer reports 0, while the view checks the latch against its closing edge"]
          if args.borrowing else []),
        "# core period of each grade in mode func (ps): " + "; ".join(f"{grade} {period}" for grade, period in grades),
        "# clock arrivals from the views (ps): " + "; ".join(
            f"{mode} {corner} " + " ".join(f"{clock} {value:.1f}" for clock, value in clocks.items())
            for (mode, corner), clocks in arrivals.items()),
        "# sta run time (s): " + " ".join(f"{name} {value:.0f}" for name, value in sorted(seconds.items())),
        f"{'mode':6} {'grade':5} {'corner':6} {'class':10} {'check':5} {'view':>9} {'flat':>9} {'diff':>7} {'pins':>9} result",
    ]
    flat_lines = ["# mode grade corner class check slack timed pins"]
    for mode, grade, _ in cases:
        for corner in CORNERS:
            label = case_name(mode, grade, corner)
            view = results.get(("view", mode, grade, corner))
            flat = results.get(("flat", mode, grade, corner))
            if view is None or flat is None:
                report.fail(f"timing {label}: {'view' if view is None else 'flat'} figures missing")
                continue
            bad = []
            for key in sorted(set(view) | set(flat), key=lambda item: list(view).index(item) if item in view else 99):
                name, check = key
                if key not in view or key not in flat:
                    bad.append(f"{name} {check} missing on one side")
                    continue
                view_slack, view_timed, total = view[key]
                flat_slack, flat_timed, _ = flat[key]
                tolerance = args.setup_tolerance if check == "setup" else args.hold_tolerance
                if view_slack is None or flat_slack is None:
                    # every class has timed ports, so a class without a path means a lost arc or a broken run
                    ok = False
                    diff = None
                elif check == "setup" and name in args.borrowing:
                    # the flat timer reports 0 at a latch input that borrows, while the view checks that input against
                    # the latch's closing edge, so the two are not compared; the view must keep its margin
                    diff = None
                    ok = flat_slack == 0 and view_slack >= 0 and view_timed == flat_timed
                else:
                    diff = view_slack - flat_slack
                    ok = abs(diff) <= tolerance and view_timed == flat_timed
                if not ok:
                    bad.append(f"{name} {check}")
                show = lambda value: "untimed" if value is None else f"{value:.1f}"
                lines.append(f"{mode:6} {grade:5} {corner:6} {name:10} {check:5} {show(view_slack):>9} {show(flat_slack):>9} "
                             f"{'' if diff is None else f'{diff:+.1f}':>7} {f'{view_timed}/{total}':>9} "
                             f"{('borrow' if diff is None and view_slack is not None else 'ok') if ok else 'OVER'}")
                flat_lines.append(f"{mode} {grade} {corner} {name} {check} "
                                  f"{show(flat_slack) if flat_slack is None else f'{flat_slack:.2f}'} {flat_timed} {total}")
            report.check(not bad, f"timing {label}: every port class within tolerance of the {flat_source}"
                         + (f"; off: {', '.join(bad[:6])}" if bad else ""))
    with open(args.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.netlist and args.flat_out:
        header = f"# {args.flat_header}\n" if args.flat_header else ""
        with open(args.flat_out, "w") as stream:
            stream.write(header + "\n".join(flat_lines) + "\n")


def allow_entries(path):
    # the [[allow]] lists of a sign-off configuration and of the files it includes, which paths from the project's
    # root name
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    entries = list(config.get("allow", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += allow_entries(name)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the LEF, Liberty and SDC views")
    parser.add_argument("--design", default="dfu")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--signoff-config", required=True, help="its [[allow]] lists name the untimed ports")
    parser.add_argument("--gds", help="the hand-off layout, for its pin shapes")
    parser.add_argument("--def", dest="def_file", help="the final database as DEF, for its die and pins")
    parser.add_argument("--netlist", help="the hand-off netlist, for flat timing")
    parser.add_argument("--spef", help="the hand-off parasitics, for flat timing")
    parser.add_argument("--flat-reference", help="recorded flat figures, where no netlist is given")
    parser.add_argument("--flat-out", help="where to write the flat figures of this run")
    parser.add_argument("--flat-header", help="first line of that file")
    parser.add_argument("--grades", nargs="+", required=True, metavar="GRADE=PERIOD",
                        help="each speed grade with its core period in ps, for the constraints and mode func")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--wrapper-sdc-dir", required=True)
    parser.add_argument("--timing-script", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True)
    parser.add_argument("--fast-libs", nargs="+", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--setup-tolerance", type=float, default=15.0)
    parser.add_argument("--hold-tolerance", type=float, default=5.0)
    parser.add_argument("--borrowing", nargs="*", default=[],
                        help="port classes whose setup runs into a latch that borrows time in the flat netlist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--work", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    report = Report()
    # each period is kept as given, so that the wrapper's constraints read the same figure as the block's
    grades = []
    for text in args.grades:
        grade, _, period = text.partition("=")
        try:
            float(period)
        except ValueError:
            parser.error(f"--grades wants GRADE=PERIOD, not {text}")
        grades.append((grade, period))
    if shutil.which(args.sta) is None:
        report.fail(f"no {args.sta} on the path")

    try:
        allowed = {name for entry in allow_entries(args.signoff_config)
                   if entry.get("what") in ("unread_input", "constant_output") for name in entry.get("names", [])}
    except (OSError, tomllib.TOMLDecodeError) as error:
        report.fail(f"config: {error}")
        allowed = set()

    lef_path = os.path.join(args.views, f"{args.design}.lef")
    try:
        lef = parse_lef(lef_path)
    except (OSError, ValueError) as error:
        report.fail(f"lef: cannot be read ({error})")
        lef = None

    die = tuple(args.die)
    if args.def_file:
        try:
            die_box, def_pins = parse_def_pins(args.def_file)
            report.check(die_box is not None and same_box(die_box, (0.0, 0.0) + die),
                         f"def: die {die_box} against {die[0]:.3f} x {die[1]:.3f} um")
            if lef:
                compare_pins(report, "def", lef, def_pins)
        except OSError as error:
            report.fail(f"def: cannot be read ({error})")
    if lef:
        check_lef(report, lef, die)
    if args.gds and lef:
        try:
            top, pins, labels = gds_pins(args.gds)
            report.check(top == args.design, f"gds: top cell {top}")
            compare_pins(report, "gds", lef, pins)
            unlabelled = [name for name, pin in lef["pins"].items()
                          if pin["use"] == "SIGNAL" and not any(
                              layer == pin["shapes"][0][0] and pin["shapes"][0][1][0] - EPSILON_UM <= x <= pin["shapes"][0][1][2] + EPSILON_UM
                              and pin["shapes"][0][1][1] - EPSILON_UM <= y <= pin["shapes"][0][1][3] + EPSILON_UM
                              for layer, x, y in labels.get(name, []))]
            report.check(not unlabelled, f"gds: every signal pin labelled on its shape"
                         + (f", not {unlabelled[:5]}" if unlabelled else ""))
        except ImportError:
            report.fail("gds: the klayout module is missing (run under $PYTHON_EXE)")
        except (OSError, RuntimeError) as error:
            report.fail(f"gds: cannot be read ({error})")

    libraries = {}
    if lef:
        held = check_sdcs(report, args, grades)
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(args.views, f"{args.design}_{mode}_{corner}.lib")
                library = check_liberty(report, path, mode, args.design, lef, allowed, held.get(mode, set()))
                if library is not None and library.children("cell"):
                    libraries[(mode, corner)] = library
            if (mode, "slow") in libraries and (mode, "fast") in libraries:
                compare_corners(report, mode, libraries[(mode, "slow")], libraries[(mode, "fast")])

    if not args.netlist and not args.flat_reference:
        report.fail("timing: give the netlist and parasitics, or recorded flat figures")
    elif lef and shutil.which(args.sta):
        timing(report, args, args.views, libraries, grades)

    elapsed = time.time() - start
    verdict = "PASS" if report.failed == 0 else "FAIL"
    print(f"handoff_check: {verdict}, {report.passed} passed and {report.failed} failed, {elapsed:.0f} s")
    sys.exit(0 if report.failed == 0 else 1)


if __name__ == "__main__":
    main()
