#!/usr/bin/env python3
"""Traces the scan chains of a DEF from its connectivity and writes their description.

Each chain is followed backwards from its scan output port through buffers, inverters, scan flip-flops (QN to SI)
and lockup latches (Q to D) to its scan input port, so the order is the one in the layout, whatever the stitching
record says.
"""
import argparse
import fnmatch
import hashlib
import re
import sys
from pathlib import Path

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
LOCKUP = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
SPARES = "spare_*"
HEAD_CLOCK = "aclk"
HEADERS = [("chain", "scan_in", "scan_out", "length", "synthesized", "spares", "lockups", "clocks"),
           ("lockup", "chain", "after", "clock"),
           ("chain", "position", "instance", "register", "clock", "load", "unload", "spare")]
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class TraceFailed(Exception):
    pass


def read_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    directions[macro][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions


def read_def(path):
    """Components, port directions and the connections of every net; wiring is skipped."""
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = []
    collecting = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                statement = words
                collecting = True
            elif not collecting:
                continue
            else:
                statement.extend(words)

            # a net's connections come before its first option, and a component ends on its own line
            if section == "COMPONENTS":
                components[words[1]] = words[2]
                collecting = False
            elif section == "PINS":
                text = " ".join(statement)
                if statement[-1] == ";" or text.endswith(";"):
                    direction = re.search(r"\+ DIRECTION (\w+)", text)
                    ports[statement[1]] = direction.group(1) if direction else None
                    collecting = False
            elif section == "NETS":
                if "+" in statement or statement[-1].endswith(";"):
                    end = statement.index("+") if "+" in statement else len(statement)
                    text = " ".join(statement[2:end]).rstrip(";")
                    nets[statement[1]] = CONNECTION.findall(text)
                    collecting = False
    if not components or not nets:
        raise TraceFailed(f"{path} has no components or no nets")
    return components, ports, nets


def plain_name(name):
    return name.replace("\\", "")


def register_name(instance):
    name = plain_name(instance)
    return REGISTER_SUFFIX.sub("", name) if REGISTER_SUFFIX.search(name) else "-"


class Design:
    def __init__(self, def_path, lef_paths):
        self.directions = read_directions(lef_paths)
        self.components, self.ports, self.nets = read_def(def_path)
        self.net_of = {}
        self.driver = {}
        self.port_net = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    self.port_net[pin] = net
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                elif self.direction(inst, pin) == "OUTPUT":
                    if net in self.driver:
                        raise TraceFailed(f"net {net} has two drivers, {self.driver[net]} and {(inst, pin)}")
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.components.get(inst, "")

    def direction(self, inst, pin):
        master = self.master(inst)
        if master not in self.directions:
            raise TraceFailed(f"no LEF view of {master or 'a master'} for {plain_name(inst)}")
        return self.directions[master].get(pin)

    def source(self, inst, pin):
        """The scan element, clock gate or port that drives a pin, and the inversions on the way."""
        net = self.net_of.get((inst, pin))
        inversions = 0
        for _ in range(256):
            if net is None or net not in self.driver:
                return None, inversions
            driver = self.driver[net]
            master = self.master(driver[0])
            if driver[0] == "PIN" or not PASS_THROUGH.match(master):
                return driver, inversions
            inversions ^= bool(INVERTER.match(master))
            net = self.net_of.get((driver[0], "A"))
        raise TraceFailed(f"buffer loop behind {plain_name(inst)} {pin}")

    def clock_root(self, inst, pin="CLK"):
        """The clock port that reaches a pin through the clock tree and clock gates, and its polarity."""
        clock, inversions, _gates = self.clock_path(inst, pin)
        return clock, inversions

    def clock_path(self, inst, pin="CLK"):
        """The clock port, the polarity and the clock gates on the way from the port to a pin."""
        inversions = 0
        gates = []
        for _ in range(64):
            driver, inverted = self.source(inst, pin)
            inversions ^= inverted
            if driver is None:
                return None, inversions, gates
            if driver[0] == "PIN":
                return driver[1], inversions, gates
            if not CLOCK_GATE.match(self.master(driver[0])):
                return None, inversions, gates
            gates.append(driver[0])
            inst, pin = driver[0], "CLK"
        return None, inversions, gates


def is_spare(instance, pattern=SPARES):
    return fnmatch.fnmatchcase(plain_name(instance), pattern)


def trace(design, chains, spares=SPARES, head_clock=HEAD_CLOCK):
    faults = []
    described = []
    on_chain = set()
    scan_flops = sorted(inst for inst, master in design.components.items() if SCAN_FLOP.match(master))
    if not scan_flops:
        raise TraceFailed("the design has no scan flip-flops")

    for chain in range(chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_out not in design.port_net:
            faults.append(f"chain {chain}: {scan_out} is not connected")
            continue

        # backwards from the scan output, each element noting the inversions between it and the next one
        elements = []
        driver, inversions = design.source("PIN", scan_out)
        while True:
            if driver is None:
                faults.append(f"chain {chain}: undriven scan net after {len(elements)} elements from {scan_out}")
                break
            inst, pin = driver
            master = design.master(inst)
            if inst == "PIN":
                if pin != scan_in:
                    faults.append(f"chain {chain}: starts at port {pin}")
                elements.append({"kind": "input", "name": pin, "after": inversions})
                break
            if SCAN_FLOP.match(master) and pin == "QN":
                if inst in on_chain:
                    faults.append(f"chain {chain}: {plain_name(inst)} is reached twice")
                    break
                on_chain.add(inst)
                elements.append({"kind": "flop", "name": inst, "master": master, "after": inversions})
                driver, inversions = design.source(inst, "SI")
            elif LOCKUP.match(master) and pin == "Q":
                if inst in on_chain:
                    faults.append(f"chain {chain}: {plain_name(inst)} is reached twice")
                    break
                on_chain.add(inst)
                elements.append({"kind": "lockup", "name": inst, "master": master, "after": inversions})
                driver, inversions = design.source(inst, "D")
            else:
                faults.append(f"chain {chain}: {plain_name(inst)} ({master}) pin {pin} drives the scan path")
                break
        elements.reverse()
        if not elements or elements[0]["kind"] != "input":
            continue

        # load parity counts from the scan input to a flop's QN, unload parity from its QN to the scan output
        flops = []
        lockups = []
        inversions = elements[0]["after"]
        lockup_clock = None
        for element in elements[1:]:
            if element["kind"] == "flop":
                inversions ^= 1
                clock, edge, gates = design.clock_path(element["name"])
                if clock is None:
                    faults.append(f"chain {chain}: no clock port reaches {plain_name(element['name'])}")
                previous = flops[-1]["clock"] if flops else None
                if previous is not None and clock != previous and lockup_clock != previous:
                    faults.append(f"chain {chain}: passes from {previous} to {clock} at "
                                  f"{plain_name(element['name'])} without a lockup latch of {previous}")
                if clock == head_clock and previous not in (None, head_clock):
                    faults.append(f"chain {chain}: {plain_name(element['name'])} of {head_clock} follows flops of "
                                  f"{previous}, outside the chain's {head_clock} head")
                lockup_clock = None
                flops.append({"instance": element["name"], "master": element["master"], "clock": clock,
                              "falling": edge != bool(re.match(r"^SDFL", element["master"])), "load": inversions,
                              "spare": is_spare(element["name"], spares), "gates": gates})
            else:
                clock, _edge = design.clock_root(element["name"])
                lockup_clock = clock
                lockups.append({"instance": element["name"], "after": len(flops) - 1, "clock": clock})
            inversions ^= element["after"]
        later = 0
        flop_index = len(flops) - 1
        for element in reversed(elements[1:]):
            later ^= element["after"]
            if element["kind"] == "flop":
                flops[flop_index]["unload"] = later
                later ^= 1
                flop_index -= 1
        described.append({"chain": chain, "scan_in": scan_in, "scan_out": scan_out, "flops": flops,
                          "lockups": lockups})

    # a spare flip-flop captures its tie in every capture, so it must sit on an ungated clock with a driven D
    for chain_description in described:
        for flop in chain_description["flops"]:
            if not flop["spare"]:
                continue
            name = plain_name(flop["instance"])
            if flop["gates"]:
                faults.append(f"spare {name} is clocked through the clock gate {plain_name(flop['gates'][0])}")
            driver, _inverted = design.source(flop["instance"], "D")
            if driver is None:
                faults.append(f"spare {name} has an undriven D")

    missing = [inst for inst in scan_flops if inst not in on_chain]
    if missing:
        faults.append(f"{len(missing)} scan flip-flops are on no chain, such as "
                      f"{', '.join(plain_name(inst) for inst in missing[:3])}")
    falling = [flop["instance"] for chain in described for flop in chain["flops"] if flop["falling"]]
    if falling:
        faults.append(f"{len(falling)} scan flip-flops take a falling clock edge, such as {plain_name(falling[0])}")

    # the scan enable of every scan flip-flop and clock gate comes from the port, uninverted
    enables = [inst for inst, master in design.components.items()
               if SCAN_FLOP.match(master) or CLOCK_GATE.match(master)]
    stray = []
    for inst in enables:
        driver, inverted = design.source(inst, "SE")
        if driver != ("PIN", "scan_en") or inverted:
            stray.append(inst)
    if stray:
        faults.append(f"{len(stray)} scan enables do not come from scan_en, such as {plain_name(stray[0])}")
    if faults:
        raise TraceFailed("; ".join(faults[:6]) + (f"; {len(faults) - 6} more" if len(faults) > 6 else ""))
    return described


def write_description(described, path, source):
    digest = hashlib.sha256(Path(source).read_bytes()).hexdigest()[:16]
    lines = [f"# generated by scripts/scan_chains.py (make scan-chains) from {Path(source).name} sha256 {digest}, "
             "do not edit",
             "# load: 1 where a flop's QN holds the inverse of the bit shifted in at the scan input",
             "# unload: 1 where the scan output shows the inverse of the flop's QN",
             "# spare: 1 for a spare flip-flop, which holds no register of the design and captures its tied D", ""]
    rows = [list(HEADERS[0])]
    for chain in described:
        clocks = []
        for flop in chain["flops"]:
            if not clocks or clocks[-1] != flop["clock"]:
                clocks.append(flop["clock"])
        spares = sum(1 for flop in chain["flops"] if flop["spare"])
        rows.append([str(chain["chain"]), chain["scan_in"], chain["scan_out"], str(len(chain["flops"])),
                     str(len(chain["flops"]) - spares), str(spares), str(len(chain["lockups"])), ">".join(clocks)])
    lines += table(rows) + [""]

    rows = [list(HEADERS[1])]
    for chain in described:
        for lockup in chain["lockups"]:
            rows.append([plain_name(lockup["instance"]), str(chain["chain"]), str(lockup["after"]), lockup["clock"]])
    lines += table(rows) + [""]

    rows = [list(HEADERS[2])]
    for chain in described:
        for position, flop in enumerate(chain["flops"]):
            rows.append([str(chain["chain"]), str(position), plain_name(flop["instance"]),
                         "-" if flop["spare"] else register_name(flop["instance"]), flop["clock"],
                         str(int(flop["load"])), str(int(flop["unload"])), str(int(flop["spare"]))])
    lines += table(rows)
    Path(path).write_text("\n".join(lines) + "\n")


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def read_description(path):
    """Chains as written by write_description, for the checks that load and unload them."""
    chains = {}
    part = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if tuple(words) in HEADERS:
            part = tuple(words)
            continue
        if part == HEADERS[0] and len(words) == 8:
            chains[int(words[0])] = {"chain": int(words[0]), "scan_in": words[1], "scan_out": words[2],
                                     "length": int(words[3]), "synthesized": int(words[4]), "spares": int(words[5]),
                                     "flops": [], "lockups": []}
        elif part == HEADERS[1] and len(words) == 4:
            chains[int(words[1])]["lockups"].append({"instance": words[0], "after": int(words[2]), "clock": words[3]})
        elif part == HEADERS[2] and len(words) == 8 and words[7] in ("0", "1"):
            flops = chains[int(words[0])]["flops"]
            if int(words[1]) != len(flops):
                raise TraceFailed(f"{path} line {number}: position {words[1]} out of order")
            flops.append({"instance": words[2], "register": words[3], "clock": words[4], "load": int(words[5]),
                          "unload": int(words[6]), "spare": words[7] == "1"})
        else:
            raise TraceFailed(f"{path} line {number} not understood: {line.strip()[:80]}")
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            raise TraceFailed(f"{path}: chain {chain['chain']} lists {len(chain['flops'])} of {chain['length']} flops")
        spares = sum(1 for flop in chain["flops"] if flop["spare"])
        if (chain["length"] - spares, spares) != (chain["synthesized"], chain["spares"]):
            raise TraceFailed(f"{path}: chain {chain['chain']} counts {chain['synthesized']} synthesized and "
                              f"{chain['spares']} spare flops, its positions {chain['length'] - spares} and {spares}")
    if not chains:
        raise TraceFailed(f"{path} describes no chains")
    return [chains[key] for key in sorted(chains)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--output", required=True, help="description to write")
    parser.add_argument("--spares", default=SPARES, help="instance names of the spare flip-flops")
    args = parser.parse_args()
    try:
        for path in [args.def_file, *args.lef]:
            if not Path(path).is_file():
                raise TraceFailed(f"missing input {path}")
        described = trace(Design(args.def_file, args.lef), args.chains, args.spares)
        write_description(described, args.output, args.def_file)
        check = read_description(args.output)
        if [[flop["spare"] for flop in chain["flops"]] for chain in check] != \
                [[flop["spare"] for flop in chain["flops"]] for chain in described]:
            raise TraceFailed(f"{args.output} does not read back as written")
    except (TraceFailed, OSError, ValueError, KeyError) as error:
        print(f"scan chains: FAIL {error}")
        return 1
    lengths = [len(chain["flops"]) for chain in described]
    spares = [sum(1 for flop in chain["flops"] if flop["spare"]) for chain in described]
    lockups = sum(len(chain["lockups"]) for chain in described)
    print(f"scan chains: {len(described)} chains of {min(lengths)} to {max(lengths)} flip-flops, {sum(lengths)} in "
          f"all ({sum(lengths) - sum(spares)} synthesized, {sum(spares)} spare, {min(spares)} to {max(spares)} spares "
          f"a chain), {lockups} lockup latches, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
