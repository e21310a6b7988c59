#!/usr/bin/env python3
"""Loads random states through the scan chains of a DEF's netlist, captures once and compares what is unloaded with
the next state of the synthesized netlist started from the same state.

The chains are traced from the DEF. The synthesized netlist has no scan, so its flip-flops are replaced by a model
whose state its own bench sets by instance name, in a simulation apart from the scanned netlist's. Both read the same
patterns of state, inputs and macro read data, which is forced on the macros' outputs across the capture edge.
Spare flip-flops of the layout are not in the synthesized netlist. Each is loaded with both values over the patterns
and must unload the inverse of its tied D after every capture edge of its own clock.
"""
import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models  # noqa: E402
from scan_chains import SPARES, Design, TraceFailed, is_spare, read_description, trace, write_description  # noqa: E402

REFERENCE_FLOP = re.compile(r"^(\s*)DFFHQNx\d+_ASAP7_75t_[A-Z]+(\s+)", re.M)
MODULE_NAME = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^\s*\w+\s+\\?(\S+)\s*\(", re.M)
DAMAGE = ["none", "chain", "capture", "spare-data", "spare-clock"]


class CheckFailed(Exception):
    pass


def run(command, log, env=None, timeout=600):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    except FileNotFoundError as error:
        raise CheckFailed(f"cannot start {command[0]}: {error}")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{command[0]} ran out of its {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{command[0]} exited with {result.returncode}, see {log}")


def escaped(name):
    return "\\" + name + " "


def instance_span(text, name):
    """Start and end of an instance statement in a netlist, found by its name."""
    match = re.search(r"(?:^|\s)\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise CheckFailed(f"instance {name} is not in the netlist")
    end = text.index(";", match.end())
    return match.start(), end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise CheckFailed(f"{name} has no {pin} connection in the netlist")
    return match.group(1).strip()


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise CheckFailed(f"{name} pin {pin} found {count} times")
    return text[:start] + statement + text[end:]


def damage(netlist, chains, kind):
    """Damages the netlist copy on purpose, so that the check can be seen to fail."""
    text = netlist.read_text()
    spares = [flop["instance"] for chain in chains for flop in chain["flops"] if flop["spare"]]
    if kind.startswith("spare") and not spares:
        raise CheckFailed(f"damage {kind} asked for, and the chains hold no spare flip-flop")
    if kind == "spare-data":
        # the spare's D moved from its cluster's tie-low net to the tie-high net beside it
        flop = spares[len(spares) // 2]
        high = flop.rsplit("_", 1)[0] + "_hi"
        if not re.search(r"\b" + re.escape(high) + r"\b", text):
            raise CheckFailed(f"no net {high} in the netlist to move the D of {flop} to")
        note = f"spare {flop} now takes {high} as data, in place of {pin_net(text, flop, 'D')}"
        text = reconnect(text, flop, "D", high)
    elif kind == "spare-clock":
        flop = spares[len(spares) // 2]
        note = f"spare {flop} has its CLK cut from {pin_net(text, flop, 'CLK')} and tied to 0"
        text = reconnect(text, flop, "CLK", "1'b0")
    elif kind == "chain":
        # one hop cut, so that a flop in the middle of a chain takes the scan input of the flop before it
        chain = chains[len(chains) // 2]
        position = len(chain["flops"]) // 2
        flop = chain["flops"][position]["instance"]
        before = chain["flops"][position - 1]["instance"]
        text = reconnect(text, flop, "SI", pin_net(text, before, "SI"))
        note = f"chain {chain['chain']} position {position} ({flop}) now shifts from the scan input of {before}"
    else:
        # one capture path wrong, a flop taking its own QN as data while shift stays intact
        chain = chains[len(chains) // 4]
        position = len(chain["flops"]) // 3
        flop = chain["flops"][position]["instance"]
        text = reconnect(text, flop, "D", pin_net(text, flop, "QN"))
        note = f"chain {chain['chain']} position {position} ({flop}) now takes its own QN as data"
    netlist.write_text(text)
    return note


def reference_netlist(source, out, top, flops, spares):
    text = Path(source).read_text()
    modules = MODULE_NAME.findall(text)
    if modules != [top]:
        raise CheckFailed(f"{source} holds modules {modules[:4]}, not {top} alone")
    clashes = [name for name in INSTANCE.findall(text) if is_spare(name, spares)]
    if clashes:
        raise CheckFailed(f"{len(clashes)} instances of {source} are named as spares, such as {clashes[:3]}")
    text = re.sub(r"^(\s*module\s+)" + top + r"\b", r"\1" + top + "_reference", text, count=1, flags=re.M)
    text, count = REFERENCE_FLOP.subn(r"\1scan_capture_flop\2", text)
    if count != len(flops):
        raise CheckFailed(f"{source} has {count} flip-flops and the chains {len(flops)}")
    missing = set(flops) - set(INSTANCE.findall(text))
    if missing:
        raise CheckFailed(f"{len(missing)} chained flip-flops are not in {source}, such as {sorted(missing)[:3]}")
    Path(out).write_text(text)


def write_includes(work, chains, macros, macro_output):
    flops = [flop for chain in chains for flop in chain["flops"]]
    sizes = [
        "// generated by scripts/scan_capture_check.py from the traced chains",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int FLOPS = {len(flops)};",
        f"localparam int SHIFTS = {max(len(chain['flops']) for chain in chains)};",
        f"localparam int MACROS = {len(macros)};",
    ]
    (work / "scan_capture_sizes.svh").write_text("\n".join(sizes) + "\n")

    def macro_tasks():
        lines = ["task automatic force_macros();"]
        lines += [f"  force dut.{escaped(macro)}.{macro_output} = macro_data[{64 * index + 63}:{64 * index}];"
                  for index, macro in enumerate(macros)]
        lines += ["endtask", "", "task automatic release_macros();"]
        lines += [f"  release dut.{escaped(macro)}.{macro_output};" for macro in macros]
        return lines + ["endtask"]

    header = ["// generated by scripts/scan_capture_check.py from the traced chains", ""]
    dut = header + macro_tasks()
    (work / "scan_capture_dut.svh").write_text("\n".join(dut) + "\n")

    # the spares are not in the synthesized netlist, and their bits are judged apart, so they read as 0 here
    reference = header + ["task automatic set_state();"]
    reference += [f"  dut.{escaped(flop['instance'])}.state = load[{index}];" for index, flop in enumerate(flops)
                  if not flop["spare"]]
    reference += ["endtask", "", "task automatic read_state();"]
    reference += [f"  expected[{index}] = 1'b0;" if flop["spare"] else
                  f"  expected[{index}] = dut.{escaped(flop['instance'])}.QN;" for index, flop in enumerate(flops)]
    reference += ["endtask", ""] + macro_tasks()
    (work / "scan_capture_reference.svh").write_text("\n".join(reference) + "\n")


def write_patterns(work, chains, macros, count, seed):
    """Random states, inputs and macro read data, and the scan input words that load each state."""
    generator = random.Random(seed)
    flops = sum(len(chain["flops"]) for chain in chains)
    shifts = max(len(chain["flops"]) for chain in chains)
    patterns = []
    lines = []

    # each spare is loaded with both values in turn, on edges of both clocks and of clk alone, and neighbouring spares
    # differently: a capture from a loaded tie value shows the clock, one from the other value shows that D is the tie
    spares = [index for index, flop in enumerate(flop for chain in chains for flop in chain["flops"]) if flop["spare"]]
    spare_mask = sum(1 << index for index in spares)

    # aclk rises with every second rising edge of clk in operation, so the captures alternate between an edge of
    # both clocks and one of clk alone, where the aclk registers must hold
    for pattern in range(count):
        both_clocks = int(pattern % 2 == 0)
        inputs = generator.getrandbits(256)
        macro_data = generator.getrandbits(64 * len(macros))
        spare_load = sum(((pattern >> 1 ^ number) & 1) << index for number, index in enumerate(spares))
        load = generator.getrandbits(flops) & ~spare_mask | spare_load
        patterns.append({"both_clocks": both_clocks, "load": load})
        lines.append(f"{both_clocks} {inputs:064x} {macro_data:0{16 * len(macros)}x} {load:0{(flops + 3) // 4}x}")
    (work / "patterns.txt").write_text("\n".join(lines) + "\n")

    # the bit shifted in at step s of a round ends at position shifts - 1 - s, and bits beyond a shorter chain drop out
    words = []
    for round_number in range(count + 1):
        for shift in range(shifts):
            word = 0
            offset = 0
            for chain in chains:
                position = shifts - 1 - shift
                if round_number < count and position < len(chain["flops"]):
                    flop = offset + position
                    bit = (patterns[round_number]["load"] >> flop & 1) ^ chain["flops"][position]["load"]
                else:
                    bit = generator.getrandbits(1)
                word |= bit << chain["chain"]
                offset += len(chain["flops"])
            words.append(f"{word:0{(len(chains) + 3) // 4}x}")
    (work / "scan_in.txt").write_text("\n".join(words) + "\n")
    return patterns


def hex_bits(text, width):
    """Value and unknown mask of a hex word as the simulator prints it."""
    text = text.strip().lower()
    value = 0
    unknown = 0
    for digit in text:
        value <<= 4
        unknown <<= 4
        if digit in "xz":
            unknown |= 0xF
        else:
            value |= int(digit, 16)
    mask = (1 << width) - 1
    return value & mask, unknown & mask


def read_results(path, kinds, count):
    results = {kind: {} for kind in kinds}
    done = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "done":
            done = int(words[1])
        elif len(words) >= 3 and words[0] in kinds:
            results[words[0]][tuple(int(word) for word in words[1:-1])] = words[-1]
        else:
            raise CheckFailed(f"{path} line {number} not understood: {line.strip()[:80]}")
    if done != count:
        raise CheckFailed(f"{path} ends after {done} of {count} patterns")
    return results


def compare(chains, patterns, expected, observed, spare_tie):
    """Counts and first mismatches of the unloaded words against the reference's next states."""
    flops = [flop for chain in chains for flop in chain["flops"]]
    width = len(flops)
    offsets = []
    total = 0
    for chain in chains:
        offsets.append(total)
        total += len(chain["flops"])
    spares = sum(1 << index for index, flop in enumerate(flops) if flop["spare"])
    on_aclk = sum(1 << index for index, flop in enumerate(flops) if flop["clock"] == "aclk" and not flop["spare"])
    spares_on_aclk = sum(1 << index for index, flop in enumerate(flops) if flop["clock"] == "aclk" and flop["spare"])
    counts = {"compared": 0, "capture": 0, "unknown": 0, "changed": 0, "aclk_changed": 0, "aclk_moved": 0,
              "spare_compared": 0, "spare_capture": 0, "spare_changed": 0}
    details = []

    def note(kind, pattern, index, want, got):
        if len(details) < 10:
            details.append(f"{kind} mismatch in pattern {pattern}: {flops[index]['instance']} expected {want}, "
                           f"observed {got} at scan_out")

    for pattern, data in enumerate(patterns):
        if (pattern,) not in expected["expected"]:
            raise CheckFailed(f"no reference state for pattern {pattern}")
        reference_state, next_unknown = hex_bits(expected["expected"][(pattern,)], width)
        if (reference_state | next_unknown) & spares:
            raise CheckFailed(f"the reference gave spare bits in pattern {pattern}, which it does not hold")

        # a spare takes the inverse of its tie at the capture edge of its clock, and an aclk spare holds without one
        captured = 0 if spare_tie else spares
        if not data["both_clocks"]:
            captured = captured & ~spares_on_aclk | data["load"] & spares_on_aclk
        next_state = reference_state | captured
        counts["spare_changed"] += bin((next_state ^ data["load"]) & spares).count("1")
        counts["changed"] += bin((next_state ^ data["load"]) & ~next_unknown & ~spares).count("1")
        aclk_changed = bin((next_state ^ data["load"]) & on_aclk).count("1")
        counts["aclk_changed" if data["both_clocks"] else "aclk_moved"] += aclk_changed

        # the word read before shift k of the next round shows the flop k places from the end of each chain
        for chain, offset in zip(chains, offsets):
            length = len(chain["flops"])
            for shift in range(length):
                key = (pattern + 1, shift)
                if key not in observed["unload"]:
                    raise CheckFailed(f"no unload word {shift} after pattern {pattern}")
                word, word_unknown = hex_bits(observed["unload"][key], len(chains))
                position = length - 1 - shift
                index = offset + position
                want = (next_state >> index & 1) ^ chain["flops"][position]["unload"]
                spare = chain["flops"][position]["spare"]
                counts["spare_compared" if spare else "compared"] += 1
                if word_unknown >> chain["chain"] & 1 or next_unknown >> index & 1:
                    counts["unknown"] += 1
                    note("spare unknown" if spare else "unknown", pattern, index, want, "x")
                elif (word >> chain["chain"] & 1) != want:
                    counts["spare_capture" if spare else "capture"] += 1
                    note("spare capture" if spare else "capture", pattern, index, want, word >> chain["chain"] & 1)
    return counts, details


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the chains stitched")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist, without scan")
    parser.add_argument("--top", default="dfu")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--macro-model", nargs="+", required=True, help="simulation models of the macros")
    parser.add_argument("--macro-output", default="rdata_out", help="read data register of the macro model")
    parser.add_argument("--bench", required=True, help="bench of the scanned netlist")
    parser.add_argument("--reference-bench", required=True, help="bench of the synthesized netlist")
    parser.add_argument("--work", required=True, help="build folder of this check")
    parser.add_argument("--write-netlist", required=True, help="command that runs the DEF-to-Verilog script")
    parser.add_argument("--filelist", required=True, help="file list that the simulate command reads")
    parser.add_argument("--simulate", required=True, help="simulate command of the scanned netlist")
    parser.add_argument("--reference-filelist", required=True, help="file list of the reference simulation")
    parser.add_argument("--simulate-reference", required=True, help="simulate command of the synthesized netlist")
    parser.add_argument("--patterns", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", default=SPARES, help="instance names of the spare flip-flops")
    parser.add_argument("--spare-tie", type=int, choices=[0, 1], default=0, help="value tied to the spares' D")
    parser.add_argument("--damage", choices=DAMAGE, default="none",
                        help="break one scan hop, one capture path or one spare in the netlist copy, to see the "
                             "check fail")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = Path(args.work)
    started = time.monotonic()
    figures = ""
    try:
        work.mkdir(parents=True, exist_ok=True)
        for path in [args.def_file, args.reference, args.bench, args.reference_bench, *args.lef, *args.macro_model]:
            if not Path(path).is_file():
                raise CheckFailed(f"missing input {path}")
        if args.patterns < 1:
            raise CheckFailed("no patterns asked for")

        # chains from the DEF, through the written description
        design = Design(args.def_file, args.lef)
        description = work / "scan_chains.txt"
        write_description(trace(design, args.chains, args.spares), description, args.def_file)
        chains = read_description(description)
        spare_names = [flop["instance"] for chain in chains for flop in chain["flops"] if flop["spare"]]
        macro_masters = set()
        for model in args.macro_model:
            macro_masters.update(MODULE_NAME.findall(Path(model).read_text()))
        macros = sorted(inst.replace("\\", "") for inst, master in design.components.items() if master in macro_masters)
        if not macros:
            raise CheckFailed(f"no instance of {sorted(macro_masters)} in {args.def_file}")

        # the DEF's own netlist, written by the router, and the synthesized one with settable flops
        netlist = work / f"{args.top}_scan.v"
        netlist.unlink(missing_ok=True)
        env = dict(os.environ, NETLIST_LEFS=" ".join(args.lef), NETLIST_DEF=args.def_file, NETLIST_OUT=str(netlist))
        run(shlex.split(args.write_netlist), work / "netlist.log", env=env, timeout=args.timeout)
        if not netlist.is_file():
            raise CheckFailed(f"no netlist written, see {work / 'netlist.log'}")
        if args.damage != "none":
            print(f"damaged on purpose: {damage(netlist, chains, args.damage)}")
        reference = work / f"{args.top}_reference.v"
        names = [flop["instance"] for chain in chains for flop in chain["flops"] if not flop["spare"]]
        reference_netlist(args.reference, reference, args.top, names, args.spares)
        missing = set(macros) - set(INSTANCE.findall(reference.read_text()))
        if missing:
            raise CheckFailed(f"macros {sorted(missing)} are not in {args.reference}")
        write_includes(work, chains, macros, args.macro_output)
        patterns = write_patterns(work, chains, macros, args.patterns, args.seed)

        # models and file lists, one simulation for each netlist, which ran many times quicker than both in one
        message, passed = write_models(args.kit, [netlist, reference], work / "cell_models.v", work / "cell_models.f")
        if not passed:
            raise CheckFailed(f"cell models: {message}")
        models = (work / "cell_models.f").read_text().split()
        common = [str(Path(path).absolute()) for path in args.macro_model] + [f"+incdir+{work.absolute()}"]
        Path(args.filelist).write_text("\n".join(models + [str(netlist.absolute())] + common
                                                 + [str(Path(args.bench).absolute())]) + "\n")
        Path(args.reference_filelist).write_text("\n".join(models + [str(reference.absolute())] + common
                                                           + [str(Path(args.reference_bench).absolute())]) + "\n")
        prepared = time.monotonic()
        files = {name: (work / f"{name}.txt").absolute() for name in ("patterns", "expected", "scan_in", "observed")}
        files["expected"].unlink(missing_ok=True)
        files["observed"].unlink(missing_ok=True)
        run(shlex.split(args.simulate_reference) + [f"+patterns_file={files['patterns']}",
                                                    f"+expected_file={files['expected']}"],
            work / "reference.log", timeout=args.timeout)
        run(shlex.split(args.simulate) + [f"+patterns_file={files['patterns']}", f"+scan_in_file={files['scan_in']}",
                                          f"+observed_file={files['observed']}"],
            work / "simulation.log", timeout=args.timeout)
        simulated = time.monotonic()

        expected = read_results(work / "expected.txt", ["expected"], args.patterns)
        observed = read_results(work / "observed.txt", ["unload"], args.patterns)
        counts, details = compare(chains, patterns, expected, observed, args.spare_tie)
        for line in details:
            print(line)
        spares_on_aclk = sum(1 for chain in chains for flop in chain["flops"]
                             if flop["spare"] and flop["clock"] == "aclk")
        figures = (f"{args.patterns} patterns on {len(chains)} chains of {len(names)} synthesized and "
                   f"{len(spare_names)} spare flip-flops ({spares_on_aclk} on aclk), "
                   f"{counts['compared']} captured bits of synthesized flops compared, {counts['changed']} of them "
                   f"differ from the loaded bit ({counts['aclk_changed']} on aclk), {counts['capture']} mismatches, "
                   f"{counts['spare_compared']} spare bits compared against the tie, {counts['spare_changed']} of "
                   f"them changed by the capture, {counts['spare_capture']} spare mismatches, {counts['unknown']} "
                   f"unknown, in {simulated - started:.0f} s ({simulated - prepared:.0f} s simulation)")
        faults = []
        if counts["compared"] != args.patterns * len(names):
            faults.append(f"{counts['compared']} bits compared")
        if counts["spare_compared"] != args.patterns * len(spare_names):
            faults.append(f"{counts['spare_compared']} spare bits compared")
        if counts["capture"] or counts["unknown"]:
            faults.append("unloaded values differ from the reference's next state")
        if counts["spare_capture"]:
            faults.append(f"spares did not capture the inverse of their tie {args.spare_tie} at QN")
        if counts["aclk_moved"]:
            faults.append(f"{counts['aclk_moved']} aclk flops of the reference changed without an aclk edge")
        if not counts["changed"] or not counts["aclk_changed"]:
            faults.append("the captures changed no flop, or no aclk flop")
        if faults:
            raise CheckFailed("; ".join(faults))
    except (CheckFailed, TraceFailed, OSError, ValueError, KeyError, IndexError) as error:
        print(f"CHECK scan-capture FAIL {figures + ', ' if figures else ''}{error}")
        return 1
    print(f"CHECK scan-capture PASS {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
