#!/usr/bin/env python3
"""Clock power of the high-duty clock gates by slice of their registers, and what a gate of its own for each slice
would save at the enable duty that a monitor counted in the workload run."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import CheckFailed, read_activity, read_tsv, trace_clocks, split_pin  # noqa: E402

EVERY_OPERATION = "every operation"
NO_SPLIT = "all operations read every register"

# gate, the monitor's name of its enable, its slices (name, enable, register patterns) and the slice that takes the
# registers no pattern names; a gate without such a slice must have every register named
SLICES = {
    "u_unpack.u_s2_gate": ("u_unpack.s1_valid", [
        ("decimal128 digits", "u_unpack.s1_valid_d128", ["u_unpack.s2_a_coef[135:64]", "u_unpack.s2_b_coef[135:64]"]),
    ], EVERY_OPERATION),
    "u_align.u_s3_gate": ("u_align.s2_valid", [
        ("decimal128 digits", "u_align.s2_valid_d128", ["u_align.s3_left[135:64]", "u_align.s3_right[135:64]"]),
        ("no finite multiply", "u_align.s2_valid_no_multiply", ["u_align.s3_left[63:0]", "u_align.s3_right[63:0]"]),
    ], EVERY_OPERATION),
    "u_align.u_s4_gate": ("u_align.s3_valid", [
        ("no finite multiply", "u_align.s3_valid_no_multiply",
         ["u_align.s4_left", "u_align.s4_right", "u_align.s4_dropped"]),
    ], EVERY_OPERATION),
    "u_bcd_add.u_s5_gate": ("u_bcd_add.s4_valid", [
        ("no finite multiply", "u_bcd_add.s4_valid_no_multiply",
         ["u_bcd_add.s5_sum_low", "u_bcd_add.s5_sum_high", "u_bcd_add.s5_carry_low", "u_bcd_add.s5_carry_high",
          "u_bcd_add.s5_drop_r9"]),
    ], EVERY_OPERATION),
    "u_bcd_add.u_s6_gate": ("u_bcd_add.s5_valid", [
        ("no finite multiply", "u_bcd_add.s5_valid_no_multiply", ["u_bcd_add.s6_window", "u_bcd_add.s6_drop_r9"]),
    ], EVERY_OPERATION),
    "u_bcd_add.u_s7_gate": ("u_bcd_add.s6_valid", [
        ("no finite multiply", "u_bcd_add.s6_valid_no_multiply",
         ["u_bcd_add.s7_window", "u_bcd_add.s7_window_digits", "u_bcd_add.s7_zero", "u_bcd_add.s7_drop_r9"]),
    ], EVERY_OPERATION),
    "u_bcd_add.u_s8_gate": ("u_bcd_add.s7_valid", [
        ("no finite multiply", "u_bcd_add.s7_valid_no_multiply",
         ["u_bcd_add.s8_window", "u_bcd_add.s8_coef_digits", "u_bcd_add.s8_chk_zero", "u_bcd_add.s8_chk_drop_r9"]),
    ], EVERY_OPERATION),
    "u_round.u_gate_s10": ("u_round.s9_valid", [
        ("decimal128 digits", "u_round.s9_valid_d128", ["u_round.s10_coef[135:64]"]),
    ], EVERY_OPERATION),
    "u_regfile.u_decode_gate": ("u_regfile.wb_en_any", [
        ("pair writes", "u_regfile.wb_en_pair", ["u_regfile.decode_d128_coef[131:60]"]),
        ("even-only writes", "u_regfile.wb_en_even_only", ["u_regfile.decode_even_trailing"]),
        ("even half written", "u_regfile.wb_en_even",
         ["u_regfile.decode_d128_coef[135:132]", "u_regfile.decode_d128_exp", "u_regfile.decode_even_special",
          "u_regfile.decode_even_control"]),
        ("odd half written", "u_regfile.wb_en_odd",
         ["u_regfile.decode_d128_coef[59:0]", "u_regfile.decode_odd_leading", "u_regfile.decode_odd_exp",
          "u_regfile.decode_odd_special", "u_regfile.decode_odd_control"]),
        ("every write", "u_regfile.wb_en_any", ["u_regfile.decode_row"]),
    ], None),
}

# outputs that nothing reads, so synthesis left no register of them
REMOVED = {"u_bcd_add.s7_window_digits", "u_bcd_add.s8_coef_digits"}

# shares of the workload's cycles
WORKLOAD = [
    ("valid operation in stage 1", "u_unpack.s1_valid"),
    ("decimal128 operation", "u_unpack.s1_valid_d128"),
    ("decimal64 multiply", "u_unpack.s1_valid_d64_multiply"),
    ("compare", "u_unpack.s1_valid_compare"),
    ("writeback wb_en 01", "u_regfile.wb_en_odd_only"),
    ("writeback wb_en 10", "u_regfile.wb_en_even_only"),
    ("writeback wb_en 11", "u_regfile.wb_en_pair"),
]

REGISTER_NAME = re.compile(r"^(.+?)(?:\[(\d+)\])?\$_\w+$")
PATTERN = re.compile(r"^([\w.]+)(?:\[(\d+):(\d+)\])?$")
ENABLE_LINE = re.compile(r"^enable (\S+) (\d+) (\d+)$")


def read_monitor(path):
    path = Path(path)
    if not path.is_file():
        raise CheckFailed(f"missing monitor output {path}")
    lines = path.read_text().splitlines()
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        raise CheckFailed(f"{path}: the bench did not pass")
    counts, cycles = {}, set()
    for number, line in enumerate(lines, 1):
        if not line.startswith("enable"):
            continue
        match = ENABLE_LINE.match(line)
        if not match:
            raise CheckFailed(f"{path} line {number} not understood: {line[:80]}")
        name, high, total = match.group(1), int(match.group(2)), int(match.group(3))
        if name in counts:
            raise CheckFailed(f"{path}: enable {name} twice")
        if high > total:
            raise CheckFailed(f"{path} line {number}: high in more cycles than the run has")
        counts[name] = high
        cycles.add(total)
    wanted = {enable for enable, slices, _ in SLICES.values() for enable in [enable] + [s[1] for s in slices]}
    wanted |= {enable for _, enable in WORKLOAD}
    if wanted - set(counts):
        raise CheckFailed(f"{path} lacks the enables {sorted(wanted - set(counts))}")
    if len(cycles) != 1 or 0 in cycles:
        raise CheckFailed(f"{path}: the enables give the run's cycles as {sorted(cycles)}")
    return counts, cycles.pop()


def read_gate_table(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines:
        raise CheckFailed(f"empty table {path}")
    columns = lines[0].split("\t")
    rows = [dict(zip(columns, line.split("\t"))) for line in lines[1:]]
    if any(len(row) != len(columns) for row in rows):
        raise CheckFailed(f"{path} has lines with other than {len(columns)} fields")
    return rows


def register_bits(instances):
    """Registers by signal and bit, from the netlist's names."""
    bits = {}
    for name, row in instances.items():
        if row["kind"] != "register":
            continue
        match = REGISTER_NAME.match(name)
        signal, bit = (match.group(1), match.group(2)) if match else (name, None)
        bits.setdefault(signal, {})[None if bit is None else int(bit)] = name
    return bits


def expand(pattern, bits):
    match = PATTERN.match(pattern)
    if not match:
        raise CheckFailed(f"slice pattern {pattern} not understood")
    signal = match.group(1)
    present = bits.get(signal, {})
    if match.group(2) is None:
        if not present and signal not in REMOVED:
            raise CheckFailed(f"slice pattern {pattern} matches no register")
        numbered = {bit for bit in present if bit is not None}
        gaps = sorted(set(range(len(numbered))) - numbered)
        if gaps:
            raise CheckFailed(f"register {signal}[{gaps[0]}] of slice pattern {pattern} does not exist")
        return list(present.values())
    high, low = int(match.group(2)), int(match.group(3))
    missing = [bit for bit in range(low, high + 1) if bit not in present]
    if missing:
        raise CheckFailed(f"register {signal}[{missing[0]}] of slice pattern {pattern} does not exist")
    return [present[bit] for bit in range(low, high + 1)]


def gate_registers(tables, instances):
    """Registers of each clock gate's subtree, traced as the power breakdown traces them."""
    _, clocks, _ = read_activity(tables / "activity.txt")
    nets, driven = {}, defaultdict(list)
    for row in read_tsv(tables / "nets.tsv"):
        nets[row["net"]] = row
        if "/" in row["driver"]:
            driven[split_pin(row["driver"])[0]].append(row["net"])
    sources = []
    for name, period, source in clocks:
        match = [net for net, row in nets.items() if row["driver"] == source]
        if len(match) != 1:
            raise CheckFailed(f"clock source {source} drives {len(match)} nets")
        sources.append((name, period, match[0]))
    return {tree.head: tree.registers for tree in trace_clocks(sources, instances, nets, driven)
            if tree.parent is not None}


def measure(args):
    counts, cycles = read_monitor(args.monitor)
    tables = Path(args.tables)
    instances = {row["instance"]: row for row in read_tsv(tables / "instances.tsv")}
    clock_w = {}
    for row in read_tsv(tables / "register_clock.tsv"):
        clock_w[row["instance"]] = float(row["internal_w"])
    bits = register_bits(instances)
    subtrees = gate_registers(tables, instances)

    gates = [row for row in read_gate_table(args.gates) if float(row["enable_duty"]) > args.high_duty]
    names = {row["instance"].rpartition(".")[0]: row for row in gates}
    if set(SLICES) - set(names):
        raise CheckFailed(f"gates with slices but no enable duty above {args.high_duty}: "
                          f"{sorted(set(SLICES) - set(names))}")

    rows, gate_lines, removed = [], [], []
    for gate, row in names.items():
        registers = subtrees.get(row["instance"])
        if registers is None:
            raise CheckFailed(f"{row['instance']} is not on a clock tree")
        if len(registers) != int(row["registers"]):
            raise CheckFailed(f"{len(registers)} registers traced below {gate}, "
                              f"the gate table gives {row['registers']}")
        missing = [name for name in registers if name not in clock_w]
        if missing:
            raise CheckFailed(f"register_clock.tsv lacks {missing[0]}")
        pins_mw = 1e3 * sum(clock_w[name] for name in registers)
        if abs(pins_mw - float(row["register_clock_mw"])) > 1e-3 + 1e-3 * pins_mw:
            raise CheckFailed(f"{gate}: register clock pins add up to {pins_mw:.4f} mW, the gate table gives "
                              f"{row['register_clock_mw']}")
        tree_mw = float(row["buffers_mw"]) + float(row["wire_mw"])
        duty_today = float(row["enable_duty"])

        enable, slices, rest = SLICES.get(gate, (None, [], EVERY_OPERATION))
        high_today = counts[enable] if enable else None
        if enable and abs(high_today / cycles - duty_today) > args.duty_tolerance:
            raise CheckFailed(f"{gate}: the monitor counts the enable high in {high_today / cycles:.4f} of the cycles, "
                              f"the power analysis {duty_today:.4f}")
        below, taken, members = set(registers), {}, []
        for slice_name, slice_enable, patterns in slices:
            chosen = []
            for pattern in patterns:
                found = expand(pattern, bits)
                if not found:
                    removed.append(pattern)
                for name in found:
                    if name not in below:
                        raise CheckFailed(f"{name} of slice {slice_name} is not below {gate}")
                    if name in taken:
                        raise CheckFailed(f"{name} is in the slices {taken[name]} and {slice_name} of {gate}")
                    taken[name] = slice_name
                chosen += found
            members.append((slice_name, slice_enable, chosen))
        others = [name for name in registers if name not in taken]
        if rest:
            members.append((rest, enable, others))
        elif others:
            raise CheckFailed(f"{len(others)} registers of {gate} are in no slice, such as {others[0]}")

        gate_saving = 0.0
        for slice_name, slice_enable, chosen in members:
            slice_pins = 1e3 * sum(clock_w[name] for name in chosen)
            share = tree_mw * len(chosen) / len(registers)
            if slice_enable:
                duty_after = counts[slice_enable] / cycles
                saving = (slice_pins + share) * (1 - counts[slice_enable] / high_today)
            else:
                duty_after, saving = duty_today, 0.0
            gate_saving += saving
            rows.append({"gate": gate, "slice": slice_name, "registers": len(chosen), "duty_today": duty_today,
                         "duty_after": duty_after, "register_clock_mw": slice_pins, "tree_share_mw": share,
                         "saving_mw": saving})
        gate_lines.append({"gate": gate, "registers": len(registers), "duty_today": duty_today,
                           "duty_monitor": high_today / cycles if enable else None, "register_clock_mw": pins_mw,
                           "tree_mw": tree_mw, "gate_mw": float(row["gate_mw"]), "saving_mw": gate_saving,
                           "split": bool(slices)})

    total = {key: sum(row[key] for row in rows) for key in ("registers", "register_clock_mw", "tree_share_mw",
                                                             "saving_mw")}
    columns = list(rows[0])
    with open(args.output, "w") as table:
        table.write(f"# generated by scripts/gate_slices.py from the enable counts of the workload run and the power "
                    f"tables of {args.layout_name}\n")
        table.write("\t".join(columns) + "\n")
        for row in rows + [{"gate": "total", "slice": "-", "duty_today": "-", "duty_after": "-", **total}]:
            table.write("\t".join(f"{row[key]:.4f}" if isinstance(row[key], float) else str(row[key])
                                  for key in columns) + "\n")

    lines = [f"clock gate slices of the {len(gate_lines)} gates with enable duty above {args.high_duty}, power tables "
             f"of {args.layout_name}, enable counts of the workload run ({cycles} cycles)",
             "generated by scripts/gate_slices.py", "",
             f"{'gate':<32}{'regs':>6}{'duty':>8}{'monitor':>9}{'pins mW':>9}{'tree mW':>9}{'gate mW':>9}"
             f"{'saving mW':>11}"]
    for line in gate_lines:
        monitor = f"{line['duty_monitor']:.4f}" if line["duty_monitor"] is not None else "-"
        lines.append(f"{line['gate']:<32}{line['registers']:>6}{line['duty_today']:>8.4f}{monitor:>9}"
                     f"{line['register_clock_mw']:>9.4f}{line['tree_mw']:>9.4f}{line['gate_mw']:>9.4f}"
                     f"{line['saving_mw']:>11.4f}" + ("" if line["split"] else f"  {NO_SPLIT}"))
    lines += ["", f"{'gate':<32}{'slice':<20}{'regs':>6}{'today':>8}{'after':>8}{'pins mW':>9}{'share mW':>10}"
              f"{'saving mW':>11}"]
    for row in rows:
        lines.append(f"{row['gate']:<32}{row['slice']:<20}{row['registers']:>6}{row['duty_today']:>8.4f}"
                     f"{row['duty_after']:>8.4f}{row['register_clock_mw']:>9.4f}{row['tree_share_mw']:>10.4f}"
                     f"{row['saving_mw']:>11.4f}")
    lines.append(f"{'total':<52}{total['registers']:>6}{'':>16}{total['register_clock_mw']:>9.4f}"
                 f"{total['tree_share_mw']:>10.4f}{total['saving_mw']:>11.4f}")
    lines += ["", f"registers that synthesis removed (counted as 0): {', '.join(removed) if removed else 'none'}",
              "", "workload cycles with"]
    for label, enable in WORKLOAD:
        lines.append(f"  {label:<30}{counts[enable]:>6} of {cycles}  {counts[enable] / cycles:.4f}")
    Path(args.text).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--monitor", required=True, help="log of the workload run with the enable monitor")
    parser.add_argument("--tables", required=True, help="folder of the power analysis tables")
    parser.add_argument("--gates", required=True, help="clock gate table of the power breakdown")
    parser.add_argument("--layout-name", default="this tree's final layout", help="what the tables were made from")
    parser.add_argument("--high-duty", type=float, default=0.9)
    parser.add_argument("--duty-tolerance", type=float, default=0.002,
                        help="largest difference between the monitor's and the analysis' enable duty of a gate")
    parser.add_argument("--output", required=True, help="TSV table")
    parser.add_argument("--text", required=True, help="readable table")
    args = parser.parse_args()
    try:
        measure(args)
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"gate slices FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
