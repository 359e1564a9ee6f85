#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py -- sign-off power by group, unit and clock gate
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import sys

GROUPS = ["clock", "sequential", "combinational", "macro", "leakage"]
SPLIT_UNITS = ("u_tone_buf", "u_sample_path", "u_estimator")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


class BreakdownError(Exception):
    pass


def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "(clock tree and top)"
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        unit = f"{parts[0]}.{parts[1]}"
        unit = re.sub(r"\[\d+\]$", "[*]", unit)
        return re.sub(r"u_sram_b\d_c\d_p\d$", "u_sram_*", unit)
    return parts[0]


def read_figures(path):
    with open(path) as handle:
        report = json.load(handle)
    try:
        figures = report["checks"]["power"]["figures"]
    except (KeyError, TypeError):
        raise BreakdownError(f"{path} has no power figures")
    values = {}
    for group in GROUPS + ["power"]:
        key = "power_mw" if group == "power" else f"{group}_power_mw"
        if key not in figures:
            raise BreakdownError(f"{path} has no figure {key}")
        values[group] = figures[key]["value"]
    return values


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            try:
                rows[fields[0]] = (fields[1], float(fields[4]) * 1e3, float(fields[5]) * 1e3)
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unreadable power")
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows


def read_groups(path):
    clock, sequential = set(), set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
                clock.add(words[2])
            elif len(words) == 3 and words[:2] == ["GROUP", "sequential"]:
                sequential.add(words[2])
    if not sequential:
        raise BreakdownError(f"{path} names no sequential instance")
    return clock, sequential


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Cells by instance and, for each net, its pins."""
    cells = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] == "-":
                if section == "COMPONENTS":
                    cells[plain(statement[1])] = statement[2]
                else:
                    pins = []
                    for index, word in enumerate(statement):
                        if word == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                            if statement[index + 1] != "PIN":
                                pins.append((plain(statement[index + 1]), statement[index + 2]))
                    nets[plain(statement[1])] = pins
            statement = []
    if not cells or not nets:
        raise BreakdownError(f"{path}: no components or nets read")
    return cells, nets


def gate_loads(cells, nets):
    """Flops and SRAMs behind each clock gate, through buffers."""
    driven = {}
    for name, pins in nets.items():
        for instance, pin in pins:
            if pin in ("Y", "GCLK"):
                driven[(instance, pin)] = name
    loads = {}
    for instance, cell in cells.items():
        if not cell.startswith("ICG"):
            continue
        sinks = []
        pending = [driven.get((instance, "GCLK"))]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for load, pin in nets[net]:
                if load == instance:
                    continue
                master = cells.get(load, "")
                if master.startswith("BUF") and pin == "A":
                    pending.append(driven.get((load, "Y")))
                elif pin in ("CLK", "clk"):
                    sinks.append(load)
        loads[instance] = sinks
    return loads


def read_duty(path, gates):
    duty = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\.ENA\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            if ".ENA)" not in line:
                continue
            match = pattern.match(line)
            if not match:
                raise BreakdownError(f"{path}: unreadable line {line[:80]!r}")
            duty[plain(match.group(1))] = float(match.group(3))
    missing = [gate for gate in gates if gate not in duty]
    if missing:
        raise BreakdownError(f"{path}: no enable activity for {len(missing)} gates, first {missing[0]}")
    return duty


def breakdown(args):
    figures = read_figures(args.report)
    rows = read_instances(os.path.join(args.power, "instances.tsv"))
    clock, sequential = read_groups(os.path.join(args.power, "clocks.log"))
    cells, nets = read_def(args.def_file)
    loads = gate_loads(cells, nets)
    duty = read_duty(args.activity, loads) if args.activity else {}
    gated = {sink: gate for gate, sinks in loads.items() for sink in sinks}

    units = collections.defaultdict(collections.Counter)
    for instance, (cell, leakage, total) in rows.items():
        if cell.startswith(PHYSICAL):
            continue
        unit = units[unit_of(instance)]
        kind = ("macro" if cell.startswith("fakeram") else "clock" if instance in clock
                else "sequential" if instance in sequential else "combinational")
        unit[kind] += total
        unit["leakage"] += leakage
        unit["cells"] += 1
        if kind == "sequential" and not cell.startswith("ICG"):
            unit["flops"] += 1
            unit["gated"] += instance in gated
        if cell.startswith("ICG"):
            unit["gates"] += 1
    missing = [name for name in rows if not rows[name][0].startswith(PHYSICAL) and name not in cells]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the power list are not in {args.def_file}, first {missing[0]}")
    return figures, units, loads, duty


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def report(label, figures, units, loads, duty):
    print(f"Power of {label} on the workload at TT, by group (mW):\n")
    print(table(["Group", "mW"], [[group, f"{figures[group]:.2f}"] for group in GROUPS[:4]] +
                [["total", f"{figures['power']:.2f}"], ["of which leakage", f"{figures['leakage']:.3f}"]]))
    print(f"\nPower of {label} by unit (mW; macro includes only the SRAMs' Liberty power):\n")
    rows = []
    order = sorted(units, key=lambda name: -sum(units[name][k] for k in ("clock", "sequential", "combinational", "macro")))
    for name in order:
        unit = units[name]
        share = f"{100.0 * unit['gated'] / unit['flops']:.0f}%" if unit["flops"] else "--"
        rows.append([name, unit["cells"], unit["flops"], unit["gates"], unit["gated"], share,
                     f"{unit['sequential']:.2f}", f"{unit['combinational']:.2f}", f"{unit['clock']:.2f}",
                     f"{unit['macro']:.2f}", f"{unit['leakage']:.3f}"])
    total = collections.Counter()
    for unit in units.values():
        total.update(unit)
    rows.append(["total", total["cells"], total["flops"], total["gates"], total["gated"],
                 f"{100.0 * total['gated'] / max(1, total['flops']):.0f}%", f"{total['sequential']:.2f}",
                 f"{total['combinational']:.2f}", f"{total['clock']:.2f}", f"{total['macro']:.2f}",
                 f"{total['leakage']:.3f}"])
    print(table(["Unit", "Cells", "Flops", "Gates", "Gated", "Share", "Seq", "Comb", "Clock", "Macro", "Leak"], rows))
    print(f"\nClock gates of {label} by unit, with their sinks and enable duty on the workload:\n")
    by_unit = collections.defaultdict(list)
    for gate, sinks in loads.items():
        by_unit[unit_of(gate)].append((gate, len(sinks), duty.get(gate)))
    rows = []
    for name in sorted(by_unit):
        gates = by_unit[name]
        duties = [value for _, _, value in gates if value is not None]
        weighted = (sum(count * value for _, count, value in gates if value is not None) /
                    max(1, sum(count for _, count, value in gates if value is not None))) if duties else None
        rows.append([name, len(gates), sum(count for _, count, _ in gates), min(count for _, count, _ in gates),
                     max(count for _, count, _ in gates),
                     "--" if weighted is None else f"{weighted:.3f}",
                     "--" if not duties else f"{min(duties):.3f} to {max(duties):.3f}"])
    print(table(["Unit", "Gates", "Sinks", "Least", "Most", "Duty (by sinks)", "Duty range"], rows))


def compare(base_label, base, label, run):
    base_figures, base_units = base[0], base[1]
    figures, units = run[0], run[1]
    print(f"Power by group, {base_label} against {label} (mW):\n")
    rows = [[group, f"{base_figures[group]:.2f}", f"{figures[group]:.2f}",
             f"{figures[group] - base_figures[group]:+.2f}"] for group in GROUPS[:4]]
    rows.append(["total", f"{base_figures['power']:.2f}", f"{figures['power']:.2f}",
                 f"{figures['power'] - base_figures['power']:+.2f}"])
    rows.append(["of which leakage", f"{base_figures['leakage']:.3f}", f"{figures['leakage']:.3f}",
                 f"{figures['leakage'] - base_figures['leakage']:+.3f}"])
    print(table(["Group", base_label, label, "Change"], rows))
    print(f"\nPower by unit, {base_label} against {label}: flops, gates, gated share and the unit's "
          "power without the fixed SRAM share (mW):\n")

    def total(unit):
        return sum(unit[kind] for kind in ("clock", "sequential", "combinational", "macro"))

    rows = []
    for name in sorted(set(base_units) | set(units), key=lambda name: -total(base_units.get(name, collections.Counter()))):
        old, new = base_units.get(name, collections.Counter()), units.get(name, collections.Counter())

        def share(unit):
            return f"{100.0 * unit['gated'] / unit['flops']:.0f}%" if unit["flops"] else "--"
        rows.append([name, old["flops"], new["flops"], old["gates"], new["gates"], share(old), share(new),
                     f"{total(old):.2f}", f"{total(new):.2f}"])
    print(table(["Unit", "Flops", "Flops", "Gates", "Gates", "Gated", "Gated", "mW", "mW"], rows))
    print(f"\nIn each pair of columns the first is {base_label} and the second {label}.")


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power figure down by group, unit and gate.")
    parser.add_argument("--power", required=True, help="the sign-off run's power folder")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the run judged")
    parser.add_argument("--activity", help="the run's activity annotation, for the gates' enable duty")
    parser.add_argument("--label", default="the run")
    parser.add_argument("--gates-out", help="write each gate with its sinks and duty to this file")
    parser.add_argument("--base", nargs=4, metavar=("POWER", "REPORT", "DEF", "LABEL"),
                        help="an earlier run to set side by side with this one")
    args = parser.parse_args()
    try:
        figures, units, loads, duty = breakdown(args)
        if args.base:
            base_args = argparse.Namespace(power=args.base[0], report=args.base[1], def_file=args.base[2],
                                           activity=None)
            base = breakdown(base_args)
    except (BreakdownError, OSError) as error:
        print(f"power-breakdown: FAIL {error}")
        return 1
    if args.base:
        compare(args.base[3], base, args.label, (figures, units))
        print()
    report(args.label, figures, units, loads, duty)
    if args.gates_out:
        with open(args.gates_out, "w") as handle:
            handle.write("gate\tsinks\tenable_duty\n")
            for gate in sorted(loads):
                value = duty.get(gate)
                handle.write(f"{gate}\t{len(loads[gate])}\t{'-' if value is None else f'{value:.4f}'}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
