#!/usr/bin/env python3
import argparse
import csv
import re

from handoff_ports import netlist_ports
from layout import CheckError, fail, open_text

NAME = "handoff_timing"


def write_wrapper(args):
    ports = netlist_ports(args.netlist, args.top)
    lines = [f"module {args.wrapper_top} ({', '.join(name for _, _, name in ports)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.top} u_{args.top} (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "endmodule", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))


# The flat timer and the model read the same constraints, with three changes:
# port delays count from the clock at the port, since the model has no
# register to refer to; the bounds on the reset ports, which ignore clock
# latency, go, because the model turns them into plain setup arcs; and the
# driving cells go, as for the model. The model's copy also loses the
# derates, which its arcs already hold, and every line on the block's own
# pins, which the wrapper does not have.
FLAT_DROPS = [r"^\s*set_driving_cell\b", r"^\s*source\b", r"^\s*set_max_delay\b.*-from\s+\[get_ports\b"]
MODEL_DROPS = FLAT_DROPS + [r"^\s*set_timing_derate\b", r"^\s*set\s+macros\b", r"^\s*set_max_delay\b",
                            r"^\s*set\s+\w+\s+\[get_pins\b", r"^\s*set_false_path\b.*-to\s+\$"]


def derive_sdc(source, drops):
    lines = []
    for line in source:
        if any(re.search(pattern, line) for pattern in drops):
            continue
        lines.append(re.sub(r"\[at_mean_arrival\s+(\w+)\]", r"[list -clock \1]", line))
    return "".join(lines)


# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1 by case analysis, so the flat timing of shift mode holds the
# scan flops' enables instead of the port, as the model was written. The
# model's wrapper keeps the port's case analysis: the model has no gate.
SCAN_ENABLE_HELD = re.compile(r"^(\s*set_case_analysis\s+1\s+)\[get_ports\s+scan_en\]\s*$")
SCAN_ENABLE_PINS = '[get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "lib_pin_name == SE"]'


def hold_scan_flops(text):
    lines = text.splitlines(keepends=True)
    held = [index for index, line in enumerate(lines) if SCAN_ENABLE_HELD.match(line)]
    if len(held) > 1:
        raise CheckError(f"{len(held)} case analyses hold scan_en at 1")
    for index in held:
        lines[index] = SCAN_ENABLE_HELD.sub(lambda match: match.group(1) + SCAN_ENABLE_PINS, lines[index]) + "\n"
    return "".join(lines)


def write_sdc(args):
    with open_text(args.sdc) as sdc:
        source = sdc.readlines()
    if not any("at_mean_arrival" in line for line in source):
        raise CheckError(f"{args.sdc}: no port delay from at_mean_arrival")
    with open(args.flat, "w") as out:
        out.write(hold_scan_flops(derive_sdc(source, FLAT_DROPS)))
    with open(args.model, "w") as out:
        out.write(derive_sdc(source, MODEL_DROPS))


def read_slacks(path):
    slacks = {}
    with open_text(path) as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0] != ["case", "port", "direction", "setup_ps", "hold_ps"]:
        raise CheckError(f"{path}: not a table of port slacks")
    for row in rows[1:]:
        if len(row) != 5:
            raise CheckError(f"{path}: unparsed line {row}")
        slacks[(row[0], row[1])] = (row[2], row[3], row[4])
    if not slacks:
        raise CheckError(f"{path}: no port")
    return slacks


def read_clocks(path):
    """{port: (capacitance in fF, clock, mean, earliest and latest arrival in ps, or None)}"""
    with open_text(path) as table:
        rows = list(csv.reader(table, delimiter="\t"))
    heading = ["port", "capacitance_ff", "clock", "mean_ps", "earliest_ps", "latest_ps"]
    if not rows or rows[0] != heading:
        raise CheckError(f"{path}: not a table of clock ports")
    clocks = {}
    for row in rows[1:]:
        if len(row) != len(heading):
            raise CheckError(f"{path}: unparsed line {row}")
        times = [None if value == "none" else float(value) for value in row[3:]]
        clocks[row[0]] = (float(row[1]), row[2], *times)
    if not clocks:
        raise CheckError(f"{path}: no clock")
    return clocks


def liberty_clock_pins(path, pins):
    """{pin: (largest capacitance in fF, {min|max: clock tree delay at the first transition})}"""
    found = {pin: [0.0, {}] for pin in pins}
    pin = None
    tree = None
    with open_text(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if pin not in found:
                continue
            match = re.match(r"\s*(rise|fall)_capacitance_range\s*\(\s*([\d.]+)\s*,\s*([\d.]+)\s*\)", line)
            if match:
                found[pin][0] = max(found[pin][0], float(match.group(3)))
            match = re.match(r"\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;", line)
            if match:
                tree = match.group(1)
            match = re.match(r'\s*values\s*\(\s*"([-\d.]+)', line)
            if match and tree:
                found[pin][1][tree] = float(match.group(1))
                tree = None
    return {pin: (capacitance, trees) for pin, (capacitance, trees) in found.items() if capacitance > 0}


def read_insertion(path, corner, mode):
    means = {}
    with open_text(path) as table:
        rows = list(csv.reader(table, delimiter="\t"))
    if not rows or rows[0][:4] != ["corner", "mode", "clock", "mean_ps"]:
        raise CheckError(f"{path}: not a table of mean clock arrivals")
    for row in rows[1:]:
        if row[0] == corner and row[1] == mode:
            means[row[2]] = float(row[3])
    if not means:
        raise CheckError(f"{path}: no mean arrival at {corner} {mode}")
    return means


# Ports that the mode's SDC holds by case analysis have no timing: the timer
# gives them a slack of 0 undriven and none driven. They are named, not
# compared. In shift mode the flat timing holds the scan flops' enables in
# place of scan_en (hold_scan_flops), so scan_en is held on the model's side
# only.
HELD_PORT = re.compile(r"^\s*set_case_analysis\s+[01]\s+\[get_ports\s+(\w+)\]\s*$")


def held_ports(path):
    with open_text(path) as sdc:
        return sorted({match.group(1) for match in map(HELD_PORT.match, sdc) if match})


def compare(args):
    flat = read_slacks(args.flat)
    model = read_slacks(args.model)
    held = held_ports(args.sdc)
    tolerance = {"bare": args.tolerance_ps, "driven": args.driven_tolerance_ps}
    misses = []
    worst = {}
    compared = 0
    for key in sorted(set(flat) | set(model)):
        case, port = key
        if key not in flat or key not in model:
            misses.append(f"{port} ({case}) timed on one side only")
            continue
        if port in held:
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            reference, modelled = flat[key][index], model[key][index]
            if reference == "none" and modelled == "none":
                continue
            if "none" in (reference, modelled):
                misses.append(f"{port} {check} ({case}): flat {reference}, model {modelled}")
                continue
            difference = float(modelled) - float(reference)
            compared += 1
            if case not in worst or abs(difference) > abs(worst[case][0]):
                worst[case] = (difference, f"{port} {check}")
            if abs(difference) > tolerance.get(case, 0):
                misses.append(f"{port} {check} ({case}): model {difference:+.1f} ps from flat")
    if compared == 0:
        misses.append("no port slack on both sides")

    # clock pins: load, the tree's span, and the mean arrival that the port
    # budgets assume
    clocks = read_clocks(args.flat_clocks)
    pins = liberty_clock_pins(args.liberty, set(clocks))
    means = read_insertion(args.insertion, args.corner, args.mode)
    for port, (load, clock, mean, earliest, latest) in sorted(clocks.items()):
        if port not in pins or set(pins[port][1]) != {"min", "max"}:
            misses.append(f"{port}: no capacitance or clock tree delays in {args.liberty}")
            continue
        capacitance, tree = pins[port]
        if abs(capacitance - load) > args.cap_tolerance_ff:
            misses.append(f"{port}: model {capacitance:.3f} fF, flat {load:.3f} fF")
        if None in (mean, earliest, latest) or clock not in means:
            misses.append(f"{clock}: no mean arrival in the views or in the flat timing")
            continue
        if abs(means[clock] - mean) > args.tolerance_ps:
            misses.append(f"{clock}: mean arrival {means[clock]:.1f} ps in the views, {mean:.1f} ps flat")
        if not earliest - args.tolerance_ps <= tree["min"] <= mean <= tree["max"] <= latest + args.tolerance_ps:
            misses.append(f"{clock}: model tree {tree['min']:.1f} to {tree['max']:.1f} ps, flat registers "
                          f"{earliest:.1f} to {latest:.1f} ps, mean {mean:.1f} ps")

    detail = ", ".join(f"{case} worst {value:+.1f} ps at {where}" for case, (value, where) in sorted(worst.items()))
    verdict = "FAIL" if misses else "PASS"
    summary = f"{NAME}: {verdict} {args.corner} {args.mode}, {compared} port checks, {detail}"
    if held:
        summary += f", held by case analysis and not compared: {' '.join(held)}"
    if misses:
        summary += f"; {len(misses)} misses, first: {misses[0]}"
    print(summary + f" (tolerance {args.tolerance_ps:g} ps undriven, {args.driven_tolerance_ps:g} ps driven, "
                    f"{args.cap_tolerance_ff:g} fF)")
    for miss in misses[1:args.show]:
        print(f"  {miss}")
    if misses:
        raise SystemExit(1)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
wrapper = commands.add_parser("wrapper", help="a top of the block's ports around one instance of its model")
wrapper.add_argument("--netlist", required=True)
wrapper.add_argument("--top", required=True)
wrapper.add_argument("--wrapper-top", required=True)
wrapper.add_argument("--out", required=True)
sdc = commands.add_parser("sdc", help="constraints for the flat and the model timing")
sdc.add_argument("--sdc", required=True)
sdc.add_argument("--flat", required=True)
sdc.add_argument("--model", required=True)
judge = commands.add_parser("compare", help="port slacks of the model against the flat timing")
judge.add_argument("--corner", required=True)
judge.add_argument("--mode", required=True)
judge.add_argument("--sdc", required=True, help="the mode's SDC as delivered")
judge.add_argument("--flat", required=True)
judge.add_argument("--model", required=True)
judge.add_argument("--flat-clocks", required=True)
judge.add_argument("--liberty", required=True)
judge.add_argument("--insertion", required=True)
judge.add_argument("--tolerance-ps", type=float, required=True)
judge.add_argument("--driven-tolerance-ps", type=float, required=True)
judge.add_argument("--cap-tolerance-ff", type=float, required=True)
judge.add_argument("--show", type=int, default=10)
args = parser.parse_args()

try:
    {"wrapper": write_wrapper, "sdc": write_sdc, "compare": compare}[args.command](args)
except (CheckError, ValueError, OSError) as error:
    fail(NAME, str(error))
