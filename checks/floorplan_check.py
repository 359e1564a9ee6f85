#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan_check.py -- placed DEF against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Port groups in order along their edge: west from north to south, south from
# the middle eastwards. Clocks sit in the south-east corner.
WEST_GROUPS = [["s_smp_*"], ["m_fft_*"], ["s_tone_*"]]
EAST_GROUPS = [["m_det_*"]]
SOUTH_GROUPS = [["s_axil_*"], ["aresetn"], ["sb_*"], ["rst_n"], ["scan_*"]]
CORNER_PORTS = ["clk", "aclk"]
CORNER_SHARE = 0.10
EAST_CENTRE_SHARE = 0.10
ASPECT_TOLERANCE = 0.01
MACRO_MASTER = "fakeram7_2048x39"
SCAN_IN, SCAN_OUT = "scan_in", "scan_out"
SCAN_CELL = "SDFH*"
PASS_THROUGH = ("BUF*", "INV*", "CKINV*", "HB*")
SIGNAL_LAYERS = ["M%d" % index for index in range(1, 10)]


class CheckFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(folder):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    for name in sorted(os.listdir(folder)):
        if name.endswith(".tcl"):
            with open(os.path.join(folder, name)) as stream:
                for line in stream:
                    match = pattern.match(line.strip())
                    if match:
                        settings[match.group(1)] = match.group(2)
    return settings


def read_outline(path):
    outline = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2:
                outline[words[0]] = words[1]
    return outline


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [item.strip() for item in re.split(r";\s*\n", body) if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as stream:
        text = stream.read()
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckFailed("def: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = [int(value) for value in match.groups()]
        rows.append((x / scale, y / scale, count_x, count_y, step_x / scale, step_y / scale))
    design["rows"] = rows

    components = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        name, master = unescape(words[1]), words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
        components[name] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [int(value) / scale for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(section(text, "PINS")):
        name = unescape(item.split()[1])
        if re.search(r"\+\s+SPECIAL", item) or re.search(r"\+\s+USE\s+(POWER|GROUND)", item):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    nets = {}
    for item in statements(section(text, "NETS")):
        name = unescape(item.split()[1])
        nets[name] = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)]
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def core_box(design):
    if not design["rows"]:
        raise CheckFailed("core: the DEF has no rows")
    left = min(row[0] for row in design["rows"])
    bottom = min(row[1] for row in design["rows"])
    right = max(row[0] + row[2] * row[4] for row in design["rows"])
    top = max(row[1] + design["row_height"] for row in design["rows"])
    return left, bottom, right, top


def check_aspect(design, settings, report):
    left, bottom, right, top = core_box(design)
    width, height = right - left, top - bottom
    aspect = width / height
    target = float(settings["core_aspect"])
    report.append("core %.2f x %.2f um, aspect %.4f (target %.2f)" % (width, height, aspect, target))
    if abs(aspect / target - 1) > ASPECT_TOLERANCE:
        raise CheckFailed("aspect: core aspect %.4f is not within 1%% of %.2f" % (aspect, target))


# A routed layout is judged without its fill and decap, against the target
# plus the margin that the utilization check allows after routing.
ROUTED_LEFT_OUT = ("FILLER", "DECAP")
ROUTED_MARGIN = 0.01


def check_utilization(design, settings, sizes, report, routed=False):
    left, bottom, right, top = core_box(design)
    core_area = (right - left) * (top - bottom)
    cells = macros = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if routed and master.startswith(ROUTED_LEFT_OUT):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master == MACRO_MASTER:
            macros += width * height
        else:
            cells += width * height
    if missing:
        raise CheckFailed("utilization: no LEF size for %s" % ", ".join(sorted(missing)))
    share = (cells + macros) / core_area
    target = float(settings["utilization_target"])
    limit = target + (ROUTED_MARGIN if routed else 0.0)
    report.append("utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2; %slimit %.0f%%)"
                  % (100 * share, cells, macros, core_area, "routed, fill left out, " if routed else "",
                     100 * limit))
    if share > limit:
        raise CheckFailed("utilization: %.1f%% exceeds the limit of %.0f%%" % (100 * share, 100 * limit))


def macro_list(design):
    macros = [(name, component) for name, component in design["components"].items()
              if component["master"] == MACRO_MASTER]
    if len(macros) != 8:
        raise CheckFailed("macros: found %d %s, expected 8" % (len(macros), MACRO_MASTER))
    for name, component in macros:
        if not component["placed"]:
            raise CheckFailed("macros: %s is not placed" % name)
    return sorted(macros, key=lambda item: item[1]["x"])


def check_halos(design, settings, report):
    wanted = (float(settings["macro_halo_x"]), float(settings["macro_halo_y"]))
    for name, component in macro_list(design):
        halo = component["halo"]
        if not halo:
            raise CheckFailed("halo: macro %s has no halo" % name)
        left, bottom, right, top = halo
        if min(left, right) < wanted[0] - 1e-6 or min(bottom, top) < wanted[1] - 1e-6:
            raise CheckFailed("halo: macro %s has a halo of %s um, less than %s" % (name, halo, list(wanted)))
    report.append("halos: 8 macros with halos of at least %.2f x %.2f um" % wanted)


def check_orientations(design, report):
    macros = macro_list(design)
    for index in range(0, 8, 2):
        (west_name, west), (east_name, east) = macros[index], macros[index + 1]
        if west["orient"] != "FN":
            raise CheckFailed("orientation: western macro %s of pair %d is %s, not MY (FN)"
                              % (west_name, index // 2, west["orient"]))
        if east["orient"] != "N":
            raise CheckFailed("orientation: eastern macro %s of pair %d is %s, not R0 (N)"
                              % (east_name, index // 2, east["orient"]))
    report.append("orientations: 4 pairs, MY west and R0 east")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def edge_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, report):
    die = design["die"]
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin["x"] is None]
    if unplaced:
        raise CheckFailed("pins: %d ports are not placed, such as %s" % (len(unplaced), unplaced[0]))
    for name, pin in pins.items():
        if pin["layer"] not in SIGNAL_LAYERS[:7]:
            raise CheckFailed("pins: %s is on %s, above the signal layers" % (name, pin["layer"]))

    def group_pins(patterns):
        found = [name for name in pins if matches(name, patterns)]
        if not found:
            raise CheckFailed("pins: no port matches %s" % " ".join(patterns))
        return found

    expected = {}
    for edge, groups in (("west", WEST_GROUPS), ("east", EAST_GROUPS), ("south", SOUTH_GROUPS),
                         ("south", [CORNER_PORTS])):
        for patterns in groups:
            for name in group_pins(patterns):
                expected[name] = edge
    stray = sorted(set(pins) - set(expected))
    if stray:
        raise CheckFailed("pins: %s belongs to no edge of the port table" % stray[0])
    for name, edge in sorted(expected.items()):
        if edge_of(pins[name], die) != edge:
            raise CheckFailed("pins: %s is on the %s edge, expected %s" % (name, edge_of(pins[name], die), edge))

    ys = [[pins[name]["y"] for name in group_pins(patterns)] for patterns in WEST_GROUPS]
    for upper, lower, patterns in zip(ys, ys[1:], WEST_GROUPS[1:]):
        if min(upper) <= max(lower):
            raise CheckFailed("pins: west group %s is not south of the group before it" % patterns[0])
    xs = [[pins[name]["x"] for name in group_pins(patterns)] for patterns in SOUTH_GROUPS]
    middle = (die[0] + die[2]) / 2
    if min(xs[0]) < middle:
        raise CheckFailed("pins: the south groups start west of the middle of the edge")
    for left, right, patterns in zip(xs, xs[1:], SOUTH_GROUPS[1:]):
        if max(left) >= min(right):
            raise CheckFailed("pins: south group %s is not east of the group before it" % patterns[0])
    for name in CORNER_PORTS:
        if pins[name]["x"] < die[2] - CORNER_SHARE * (die[2] - die[0]):
            raise CheckFailed("pins: %s is not in the south-east corner" % name)
    east = [pins[name]["y"] for name in group_pins(EAST_GROUPS[0])]
    centre = (min(east) + max(east)) / 2
    if abs(centre - (die[1] + die[3]) / 2) > EAST_CENTRE_SHARE * (die[3] - die[1]):
        raise CheckFailed("pins: the m_det_ group is not centred on the east edge")
    report.append("pins: %d ports on their edges and in order" % len(pins))


def reachable(net, nets, components, by_pin):
    """Scan inputs and ports that a net reaches, through buffers and inverters."""
    flops, ports, seen, pending = [], set(), set(), [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in nets[current]:
            if owner == "PIN":
                ports.add(pin)
            elif owner in components:
                master = components[owner]["master"]
                if pin == "SI" and fnmatch.fnmatchcase(master, SCAN_CELL):
                    flops.append(owner)
                elif pin == "A" and matches(master, PASS_THROUGH) and (owner, "Y") in by_pin:
                    pending.append(by_pin[(owner, "Y")])
    return flops, ports


def check_chains(design, settings, report):
    count = int(settings["scan_chain_count"])
    nets = design["nets"]
    components = design["components"]
    by_pin = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            by_pin[(owner, pin)] = net
    seen = set()
    lengths = []
    for chain in range(count):
        start = "%s[%d]" % (SCAN_IN, chain)
        target = "%s[%d]" % (SCAN_OUT, chain)
        net = by_pin.get(("PIN", start))
        if net is None:
            raise CheckFailed("chains: %s has no net" % start)
        length = 0
        while True:
            flops, ports = reachable(net, nets, components, by_pin)
            if len(flops) + (target in ports) > 1:
                raise CheckFailed("chains: net %s forks to %d scan inputs and %d scan outputs"
                                  % (net, len(flops), int(target in ports)))
            if flops:
                flop = flops[0]
                if flop in seen:
                    raise CheckFailed("chains: %s is in two chains, or chain %d loops" % (flop, chain))
                seen.add(flop)
                length += 1
                net = by_pin.get((flop, "QN"))
                if net is None:
                    raise CheckFailed("chains: chain %d ends at %s, whose QN is open" % (chain, flop))
                continue
            if target in ports and length:
                break
            raise CheckFailed("chains: chain %d from %s stops at net %s after %d flops" % (chain, start, net, length))
        lengths.append(length)
    report.append("chains: %d, %d to %d flops, %d flops in all" % (count, min(lengths), max(lengths), sum(lengths)))


def check_layers(settings, report):
    layer = settings.get("max_routing_layer")
    if layer != "M7":
        raise CheckFailed("layers: the top signal layer is %s, not M7" % layer)
    report.append("layers: signals up to M7")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run(def_path, settings_dir, outline_path, lefs, routed=False):
    report = []
    if not os.path.isfile(def_path):
        raise CheckFailed("missing DEF %s" % def_path)
    settings = read_settings(settings_dir)
    if outline_path:
        outline = read_outline(outline_path)
        report.append("outline: %s x %s um from %s um2 of synthesized cells x %s"
                      % (outline.get("core_width_um"), outline.get("core_height_um"),
                         outline.get("synth_cell_area_um2"), outline.get("growth_factor")))
    design = read_def(def_path)
    design["row_height"] = float(settings["row_height"])
    sizes = read_lef_sizes(lefs)
    check_layers(settings, report)
    check_aspect(design, settings, report)
    check_halos(design, settings, report)
    check_orientations(design, report)
    check_pins(design, report)
    check_chains(design, settings, report)
    check_utilization(design, settings, sizes, report, routed)
    return report


def selftest(folder, lefs):
    cases = []
    with open(os.path.join(folder, "cases.txt")) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#"):
                cases.append(words)
    passed = failed = 0
    for name, def_name, settings_name, expected in cases:
        try:
            run(os.path.join(folder, def_name), os.path.join(folder, settings_name), None, lefs,
                name.endswith("_routed"))
            outcome = "pass"
        except CheckFailed as error:
            outcome = str(error).split(":")[0]
            message = str(error)
        else:
            message = "passed"
        if outcome == expected:
            passed += 1
            print("ok    %-20s %s" % (name, message))
        else:
            failed += 1
            print("FAIL  %-20s expected %s, got %s" % (name, expected, message))
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0 and passed > 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--settings")
    parser.add_argument("--outline")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--selftest")
    parser.add_argument("--routed", action="store_true", help="a routed DEF, judged without fill")
    arguments = parser.parse_args()
    if not arguments.lef:
        print("floorplan_check: no LEF given")
        return 1
    if arguments.selftest:
        return 0 if selftest(arguments.selftest, arguments.lef) else 1
    if not arguments.def_path or not arguments.settings:
        print("floorplan_check: --def and --settings are needed")
        return 1
    try:
        report = run(arguments.def_path, arguments.settings, arguments.outline, arguments.lef, arguments.routed)
    except (CheckFailed, OSError, KeyError, ValueError) as error:
        print("floorplan_check: FAIL %s" % error)
        return 1
    for line in report:
        print("floorplan_check: %s" % line)
    print("floorplan_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
