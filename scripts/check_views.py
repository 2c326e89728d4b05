#!/usr/bin/env python3
# Hand-off views against the routed layouts

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

LEVELS = ("mie_pc", "mie_top")
CORNERS = ("slow", "fast")
# The side on which a view arc is more optimistic than flat timing, as view minus flat
OPTIMISTIC_SIGN = {"setup": -1, "hold": -1, "late": -1, "early": 1}
KIND_NAMES = {"setup": "setup", "hold": "hold", "late": "late clock-to-output", "early": "early clock-to-output"}
PORT_PREFIX = {"Front end": "fe", "DRAM": "dram"}


class CheckError(Exception):
    pass


def say(text):
    print(f"views: {text}", flush=True)


def readable(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"{path} is missing or empty")
    return path


# abstract reading

def read_lef(path):
    """Macro name, size and pins of a block abstract, every coordinate in um."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, raw in enumerate(open(readable(path), encoding="utf-8"), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if in_obs:
            if keyword == "END":
                in_obs = False
            elif keyword not in ("LAYER", "RECT"):
                raise CheckError(f"{path} line {number} does not parse in OBS: {line}")
            continue
        if pin is not None:
            if keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "PORT":
                in_port = True
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA"):
                pass
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port and layer and len(words) == 5:
                pin["rects"].append((layer, *[float(value) for value in words[1:5]]))
            else:
                raise CheckError(f"{path} line {number} does not parse in pin {pin['name']}: {line}")
            continue
        if keyword == "MACRO":
            if macro is not None:
                raise CheckError(f"{path} holds more than one macro")
            macro = words[1]
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            if float(words[1]) != 0 or float(words[2]) != 0:
                raise CheckError(f"{path} has its origin at {words[1]} {words[2]}, not at 0 0")
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
        elif keyword == "OBS":
            in_obs = True
        elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                         "SYMMETRY", "SITE", "END", "PROPERTY"):
            pass
        else:
            raise CheckError(f"{path} line {number} does not parse: {line}")
    if macro is None or size is None or not pins:
        raise CheckError(f"{path} gives no macro with a size and pins")
    for name, pin in pins.items():
        if not pin["rects"]:
            raise CheckError(f"{path} pin {name} has no shape")
    return macro, size, pins


def layer_map(tech):
    """Layer and datatype of each named layer, from the platform's KLayout technology file."""
    text = open(readable(tech), encoding="utf-8").read()
    found = {}
    for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S):
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", mapping):
            found[name] = (int(layer), int(datatype))
    if "DIEAREA" not in found:
        raise CheckError(f"{tech} maps no DIEAREA layer")
    return found


def check_abstract(level, lef_path, gds_path, tech):
    """Compare a LEF with its GDS: outline, and every pin's shape and name. Returns the pin count."""
    import klayout.db as db

    macro, (width, height), pins = read_lef(lef_path)
    if macro != level:
        raise CheckError(f"{lef_path} describes {macro}, not {level}")
    layers = layer_map(tech)
    say(f"{level}: reading {gds_path}")
    layout = db.Layout()
    layout.read(readable(gds_path))
    if not layout.has_cell(level):
        raise CheckError(f"{gds_path} has no cell {level}")
    cell = layout.cell(level)
    dbu = layout.dbu
    faults = []

    def to_dbu(value):
        return int(round(value / dbu))

    # compare the outline with the boundary and the bounding box
    outline = db.Box(0, 0, to_dbu(width), to_dbu(height))
    boundary_index = layout.find_layer(*layers["DIEAREA"])
    boundary = db.Box()
    if boundary_index is not None:
        for shape in cell.shapes(boundary_index).each():
            boundary += shape.bbox()
    if boundary.empty():
        faults.append("the GDS cell has no boundary shape")
    elif boundary != outline:
        faults.append(f"the GDS boundary is {boundary.to_dtype(dbu)}, the LEF outline {outline.to_dtype(dbu)}")
    if cell.bbox() != outline:
        faults.append(f"the GDS cell spans {cell.bbox().to_dtype(dbu)}, the LEF outline {outline.to_dtype(dbu)}")
    say(f"{level}: LEF outline {width:g} x {height:g} um, GDS boundary {boundary.to_dtype(dbu)}, "
        f"bounding box {cell.bbox().to_dtype(dbu)}")

    # gather the GDS pin shapes and labels of each metal
    shapes = {}
    labels = defaultdict(list)
    for name, (layer, datatype) in layers.items():
        if not name.endswith(".PIN") and not name.endswith(".LABEL"):
            continue
        metal = name.rsplit(".", 1)[0]
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        if name.endswith(".PIN"):
            boxes = set(shape.bbox() for shape in cell.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons))
            shapes[metal] = (boxes, db.Region(cell.shapes(index)))
        else:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                labels[text.string].append((metal, text.trans.disp))

    # find each pin's shape and name
    # A supply pin's abstract gives its straps in pieces, so each piece must lie inside a pin shape of
    # its layer, and the net's label must stand on one of the shapes that hold its pieces.
    missing_shape = []
    missing_label = []
    for name, pin in sorted(pins.items()):
        supply = pin["use"] in ("POWER", "GROUND")
        found_label = False
        for layer, x0, y0, x1, y1 in pin["rects"]:
            box = db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
            boxes, region = shapes.get(layer, (set(), db.Region()))
            if supply:
                holders = region.interacting(db.Region(box))
                present = (db.Region(box) - holders).is_empty()
            else:
                present = box in boxes
            if not present:
                missing_shape.append(f"{name} ({layer} {x0:g} {y0:g} {x1:g} {y1:g})")
            for metal, point in labels.get(name, []):
                if metal != layer:
                    continue
                if supply:
                    found_label = found_label or not holders.interacting(
                        db.Region(db.Box(point, point).enlarged(1, 1))).is_empty()
                else:
                    found_label = found_label or box.contains(point)
        if not found_label:
            missing_label.append(name)
    extra = sorted(set(labels) - set(pins))
    if missing_shape:
        faults.append(f"{len(missing_shape)} LEF pin shapes have no GDS pin shape there, such as "
                      + ", ".join(missing_shape[:5]))
    if missing_label:
        faults.append(f"{len(missing_label)} LEF pins have no GDS label of their name on their shape, such as "
                      + ", ".join(missing_label[:5]))
    if extra:
        faults.append(f"{len(extra)} GDS labels name no LEF pin, such as " + ", ".join(extra[:5]))
    shape_count = sum(len(pin["rects"]) for pin in pins.values())
    say(f"{level}: {len(pins)} LEF pins with {shape_count} shapes, {sum(len(v) for v in labels.values())} GDS labels")
    if faults:
        raise CheckError(f"{level} abstract: " + "; ".join(faults))
    return len(pins)


# south-edge order

def read_pin_order(path):
    """Pseudo-channels in order and the signals of each port, from the integration notes' section Pins."""
    text = open(readable(path), encoding="utf-8").read()
    section = re.search(r"^Pins\n=+\n(.*?)(?=^\S[^\n]*\n=+\n)", text + "\nEnd\n===\n", re.M | re.S)
    if not section:
        raise CheckError(f"{path} has no section Pins")
    body = section.group(1)
    channels = [int(value) for value in re.findall(r"^#\. pseudo-channel (\d+)", body, re.M)]
    if not channels:
        raise CheckError(f"{path} section Pins lists no pseudo-channel")

    # read the list-table rows: port, signals, pin count
    rows = []
    cells = None
    for line in body.splitlines():
        if line.startswith("   * - "):
            cells = [line[7:].strip()]
            rows.append(cells)
        elif line.startswith("     - ") and cells is not None:
            cells.append(line[7:].strip())
        elif line.startswith("       ") and cells is not None and line.strip():
            cells[-1] += " " + line.strip()
        elif not line.strip() or line.startswith(".. ") or line.startswith("   :"):
            continue
        else:
            cells = None
    ports = {}
    for row in rows:
        if row[0] == "Port":
            continue
        if row[0] not in PORT_PREFIX or len(row) != 3:
            raise CheckError(f"{path} section Pins has a row that does not parse: {row}")
        names = []
        for signal in re.findall(r"``([^`]+)``", row[1]):
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", signal)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                names += [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
            elif re.fullmatch(r"\w+", signal):
                names.append(signal)
            else:
                raise CheckError(f"{path} section Pins has a signal that does not parse: {signal}")
        if len(names) != int(row[2].replace(",", "")):
            raise CheckError(f"{path} section Pins gives {row[0]} {row[2]} pins, but its signals make {len(names)}")
        ports[PORT_PREFIX[row[0]]] = names
    if set(ports) != set(PORT_PREFIX.values()):
        raise CheckError(f"{path} section Pins does not give both ports")
    # name each pin as the top does, with the pseudo-channel after the port's prefix
    expected = []
    for channel in channels:
        for prefix in ("fe", "dram"):
            for name in ports[prefix]:
                signal = name[len(prefix) + 1:] if name.startswith(prefix + "_") else name
                expected.append(f"{prefix}{channel}_{signal}")
    return expected


def check_order(level, lef_path, notes):
    """Hold the south-edge pins to the notes' order and the AHB-Lite pins to the north edge."""
    macro, (width, height), pins = read_lef(lef_path)
    if macro != level:
        raise CheckError(f"{lef_path} describes {macro}, not {level}")
    expected = read_pin_order(notes)
    south = []
    north = set()
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        if any(abs(y0) < 1e-6 for _, _, y0, _, _ in pin["rects"]):
            x0 = min(rect[1] for rect in pin["rects"])
            x1 = max(rect[3] for rect in pin["rects"])
            south.append(((x0 + x1) / 2, name))
        if any(abs(y1 - height) < 1e-6 for _, _, _, _, y1 in pin["rects"]):
            north.add(name)
    south.sort()
    order = [name for _, name in south]
    faults = []
    if order != expected:
        missing = [name for name in expected if name not in set(order)]
        extra = [name for name in order if name not in set(expected)]
        if missing:
            faults.append(f"{len(missing)} pins are not on the south edge, such as {', '.join(missing[:5])}")
        if extra:
            faults.append(f"{len(extra)} south-edge pins are not in the order, such as {', '.join(extra[:5])}")
        placed = [name for name in order if name in set(expected)]
        wanted = [name for name in expected if name in set(order)]
        for index, (got, want) in enumerate(zip(placed, wanted)):
            if got != want:
                x = dict((name, x) for x, name in south)
                faults.append(f"south-edge pin {index} from the west is {got} at x {x[got]:.3f} um, "
                              f"where the order puts {want} (at x {x[want]:.3f} um)")
                break
    ahb = sorted(name for name in pins if name.startswith("ahb_"))
    off_north = [name for name in ahb if name not in north]
    if not ahb:
        faults.append("the abstract has no AHB-Lite pins")
    if off_north:
        faults.append(f"{len(off_north)} AHB-Lite pins are off the north edge, such as {', '.join(off_north[:5])}")
    if faults:
        raise CheckError(f"{level} pin order: " + "; ".join(faults))
    say(f"{level}: {len(order)} south-edge pins in the order of the notes, west to east from x "
        f"{south[0][0]:.3f} to {south[-1][0]:.3f} um, and {len(ahb)} AHB-Lite pins on the north edge")
    return len(order), len(ahb)


# port timing

def write_wrapper(liberty, level, path):
    """A module with the view's ports that holds one instance of the view."""
    text = open(readable(liberty), encoding="utf-8").read()
    start = text.find(f'cell ("{level}")')
    if start < 0:
        start = text.find(f"cell ({level})")
    if start < 0:
        raise CheckError(f"{liberty} has no cell {level}")
    ports = {}
    for name, direction in re.findall(r'\n\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;',
                                      text[start:]):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bus.group(1) if bus else name
        entry = ports.setdefault(base, [direction, []])
        if bus:
            entry[1].append(int(bus.group(2)))
    if not ports:
        raise CheckError(f"{liberty} gives {level} no pins")
    lines = [f"module {level}_view_wrapper ({', '.join(ports)});"]
    for base, (direction, bits) in ports.items():
        width = f" [{max(bits)}:{min(bits)}]" if bits else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append(f"  {level} u_view ({', '.join(f'.{base}({base})' for base in ports)});")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as out:
        out.write("\n".join(lines) + "\n")
    return sum(max(1, len(bits)) for _, bits in ports.values())


def run_session(arguments, level, side, corner, environment):
    """Time one side of one level at one corner in a session of its own, and read its arcs."""
    out = os.path.join(arguments.work, f"{level}_{side}_{corner}.arcs")
    log = os.path.join(arguments.work, f"{level}_{side}_{corner}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, PLATFORM_DIR=arguments.platform, VIEW_LEVEL=level, VIEW_SIDE=side, VIEW_CORNER=corner,
               VIEW_SDC=os.path.join(arguments.sdc_dir, f"{level}_func.sdc"), VIEW_POINTS=arguments.points,
               VIEW_OUT=out, **environment)
    # The command may begin with variable settings, so it runs through env.
    command = ["env"] + shlex.split(arguments.run) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), "view_timing.tcl")]
    start = time.time()
    with open(log, "w", encoding="utf-8") as handle:
        status = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log, encoding="utf-8", errors="replace").read()
    for line in text.splitlines():
        if line.startswith("views: "):
            print(line, flush=True)
    if status != 0:
        tail = "\n".join(text.splitlines()[-5:])
        raise CheckError(f"the {side} session of {level} at {corner} ended with status {status} (log {log}):\n{tail}")
    unknown = set(re.findall(r"STA-0198.*?: (\w+) is neither a module nor a library cell", text))
    unknown = sorted(cell for cell in unknown if not re.match(r"(TAPCELL|FILLER|DECAP)", cell))
    if unknown:
        raise CheckError(f"the {side} session of {level} at {corner} has cells without timing: {' '.join(unknown)}")
    arcs = {}
    done = False
    for number, line in enumerate(open(readable(out), encoding="utf-8"), 1):
        words = line.split()
        if line.startswith("# done"):
            done = True
        elif line.startswith("#"):
            continue
        elif len(words) == 7 and words[0] == "arc":
            arcs[tuple(words[1:5])] = (float(words[5]), words[6])
        elif len(words) == 5 and words[0] == "none":
            arcs[tuple(words[1:5])] = None
        else:
            raise CheckError(f"{out} line {number} does not parse: {line.strip()}")
    if not done:
        raise CheckError(f"{out} stops before its end")
    if not any(arcs.values()):
        raise CheckError(f"{out} holds no arc")
    say(f"{level} {side} {corner}: {sum(1 for arc in arcs.values() if arc)} arcs in {time.time() - start:.0f} s")
    return arcs


def port_group(port):
    group = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"^(fe|dram)\d_", r"\1?_", group)


def compare(flat, view, tolerance, bounded=()):
    """Match every arc, and give the optimistic ones and each group's spread.

    A port in bounded is held by the constraints only to a maximum delay with the clock's latency
    ignored, which no clocked arc can carry: its view must give it no arc, and flat timing must time it.
    """
    unmatched = []
    optimistic = []
    spread = defaultdict(lambda: defaultdict(list))
    bound_timed = {port: False for port in bounded}
    for key in sorted(set(flat) | set(view)):
        point, kind, port, edge = key
        if port in bounded:
            if view.get(key) is not None:
                unmatched.append(f"{port} {kind} {edge} at {point}: the view gives a clocked arc "
                                 f"({describe(view[key])}) to a port that only a maximum delay bounds")
            if kind == "setup" and flat.get(key) is not None:
                bound_timed[port] = True
            continue
        if key not in flat or key not in view or (flat[key] is None) != (view[key] is None):
            unmatched.append(f"{port} {kind} {edge} at {point} (flat {describe(flat.get(key, 'absent'))}, "
                             f"view {describe(view.get(key, 'absent'))})")
            continue
        if flat[key] is None:
            continue
        (flat_value, flat_clock), (view_value, view_clock) = flat[key], view[key]
        if flat_clock != view_clock:
            unmatched.append(f"{port} {kind} {edge} at {point}: flat on {flat_clock}, view on {view_clock}")
            continue
        difference = view_value - flat_value
        optimism = OPTIMISTIC_SIGN[kind] * difference
        spread[port_group(port)][kind].append((optimism, difference, port, edge, point, view_value, flat_value))
        if optimism > tolerance:
            optimistic.append((optimism, difference, port, kind, edge, point, view_value, flat_value))
    for port, timed in sorted(bound_timed.items()):
        if not timed:
            unmatched.append(f"{port}: flat timing does not time its bound on either edge")
    return unmatched, sorted(optimistic, reverse=True), spread


def describe(arc):
    if arc is None:
        return "no arc"
    if arc == "absent":
        return "not measured"
    return f"{arc[0]:.2f} ps"


def check_timing(arguments, level, files):
    """Compare the view arcs with flat timing at each corner. Returns the worst arc and the counts."""
    worst = None
    findings = []
    counts = 0
    for corner in CORNERS:
        wrapper = os.path.join(arguments.work, f"{level}_{corner}_wrapper.v")
        ports = write_wrapper(files["liberty"][corner], level, wrapper)
        say(f"{level} {corner}: {ports} view ports in {wrapper}")
        flat_environment = {"VIEW_NETLIST": readable(files["netlist"]), "VIEW_SPEF": readable(files["spef"][corner]),
                            "VIEW_INPUTS": f"{files['netlist']} {files['spef'][corner]}"}
        if level == "mie_top":
            flat_environment.update(VIEW_PC_NETLIST=readable(files["pc_netlist"]),
                                    VIEW_PC_SPEF=readable(files["pc_spef"][corner]))
        flat = run_session(arguments, level, "flat", corner, flat_environment)
        view = run_session(arguments, level, "view", corner, {"VIEW_LIBERTY": files["liberty"][corner],
                                                             "VIEW_WRAPPER": wrapper,
                                                             "VIEW_INPUTS": files["liberty"][corner]})
        bounded = {entry.partition(":")[2] for entry in arguments.bounded.split(",")
                   if entry.partition(":")[0] == level}
        unmatched, optimistic, spread = compare(flat, view, arguments.tolerance, bounded)
        if bounded:
            say(f"{level} {corner}: no arc in the view for {', '.join(sorted(bounded))}, which only a maximum "
                f"delay bounds, and flat timing times them")
        if unmatched:
            raise CheckError(f"{level} at {corner}: {len(unmatched)} arcs do not match, such as "
                             + "; ".join(unmatched[:5]))

        # print each group's spread and its most optimistic arc
        for group in sorted(spread):
            parts = []
            for kind in ("setup", "hold", "late", "early"):
                if kind not in spread[group]:
                    continue
                entries = spread[group][kind]
                differences = [entry[1] for entry in entries]
                top = max(entries)
                counts += len(entries)
                parts.append(f"{kind} {min(differences):+.2f} to {max(differences):+.2f} "
                             f"(most optimistic {top[1]:+.2f}, {top[2]} {top[3]} at {top[4]})")
                if worst is None or top[0] > worst[0]:
                    worst = (top[0], top[1], level, corner, kind, top[2], top[3], top[4], top[5], top[6])
            say(f"{level} {corner} {group}: view minus flat, ps: " + "; ".join(parts))
        for optimism, difference, port, kind, edge, point, view_value, flat_value in optimistic:
            findings.append((optimism, f"{level} {port} {KIND_NAMES[kind]} {edge} at {corner} {point}: view "
                                       f"{view_value:.2f} ps, flat {flat_value:.2f} ps, {optimism:.2f} ps optimistic"))
        say(f"{level} {corner}: {len(optimistic)} arcs optimistic by more than {arguments.tolerance:g} ps")
    return worst, findings, counts


def level_files(arguments, level):
    final = arguments.pc if level == "mie_pc" else arguments.top
    views = arguments.pc_views if level == "mie_pc" else arguments.top_views
    files = {"gds": f"{final}.gds", "netlist": f"{final}.v", "lef": os.path.join(views, f"{level}.lef"),
             "spef": {corner: f"{final}_{corner}.spef" for corner in CORNERS},
             "liberty": {corner: os.path.join(views, f"{level}_{corner}.lib") for corner in CORNERS},
             "pc_netlist": f"{arguments.pc}.v", "pc_spef": {corner: f"{arguments.pc}_{corner}.spef" for corner in CORNERS}}
    for entry in arguments.file:
        key, _, path = entry.partition("=")
        parts = key.split(":")
        if parts[0] != level:
            continue
        if len(parts) == 2 and parts[1] in ("gds", "lef", "netlist"):
            files[parts[1]] = path
        elif len(parts) == 3 and parts[1] in ("liberty", "spef"):
            files[parts[1]][parts[2]] = path
        else:
            raise CheckError(f"--file {entry} does not parse")
    return files


def main():
    parser = argparse.ArgumentParser(description="Check each level's abstract against its GDS and its timing "
                                                 "views against flat timing of its routed netlist.")
    parser.add_argument("--pc", required=True, help="partition's final files, without suffix")
    parser.add_argument("--top", required=True, help="top's final files, without suffix")
    parser.add_argument("--pc-views", required=True)
    parser.add_argument("--top-views", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--sdc-dir", default="flow/sdc")
    parser.add_argument("--notes", default="doc/integration.rst", help="integration notes with the pin order")
    parser.add_argument("--run", help="layout tool command for the timing sessions")
    parser.add_argument("--work", required=True)
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--parts", default="abstract,order,timing")
    parser.add_argument("--tolerance", type=float, default=3.0, help="largest optimism allowed, ps")
    parser.add_argument("--bounded", default="", help="LEVEL:PORT,... that the views leave without an arc")
    parser.add_argument("--points", default="0 0 2 20 20 10 40 80 50",
                        help="operating points: clock slew ps, data slew ps, output load fF, repeated")
    parser.add_argument("--pending", default="signoff/pending", help="open-item list, whose row views excuses a miss")
    parser.add_argument("--file", action="append", default=[],
                        help="LEVEL:KIND=PATH or LEVEL:KIND:CORNER=PATH in place of a derived file")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    levels = arguments.levels.split(",")
    parts = arguments.parts.split(",")
    summary = []
    findings = []
    try:
        if "timing" in parts and not arguments.run:
            raise CheckError("no layout tool command for the timing sessions (--run)")
        if len(arguments.points.split()) % 3 or not arguments.points.split():
            raise CheckError(f"the operating points '{arguments.points}' are not triples")
        for level in levels:
            if level not in LEVELS:
                raise CheckError(f"no level {level}")
            files = level_files(arguments, level)

            # compare the abstract with the GDS
            if "abstract" in parts:
                say(f"{level}: abstract {files['lef']} against {files['gds']}")
                pins = check_abstract(level, files["lef"], files["gds"], arguments.tech)
                summary.append(f"{level} abstract matches its GDS ({pins} pins)")

            # hold the top's edges to the pin order
            if "order" in parts and level == "mie_top":
                say(f"{level}: pin order of {files['lef']} against {arguments.notes}")
                south, ahb = check_order(level, files["lef"], arguments.notes)
                summary.append(f"{south} south-edge pins in order, {ahb} AHB-Lite pins north")

            # compare the timing views with flat timing
            if "timing" in parts:
                worst, level_findings, counts = check_timing(arguments, level, files)
                findings += level_findings
                if worst:
                    summary.append(f"{level} most optimistic arc {worst[1]:+.2f} ps ({worst[5]} {worst[4]} "
                                   f"{worst[6]} at {worst[3]}) over {counts} arcs")
    except CheckError as error:
        say(f"FAIL {error}")
        return 1
    except Exception as error:
        say(f"FAIL the check crashed: {type(error).__name__}: {error}")
        return 1

    # give the verdict
    if findings:
        findings.sort(reverse=True)
        for _, text in findings:
            say(f"optimistic arc: {text}")
        verdict = (f"{len(findings)} view arcs are more optimistic than flat timing by over {arguments.tolerance:g} ps, "
                   f"the worst {findings[0][1]}")
        listed = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "pending_row.py"),
                                 "views", "--pending", arguments.pending])
        if listed.returncode == 0:
            print(f"views: OPEN {verdict}, listed as open; " + "; ".join(summary))
            return 0
        print(f"views: FAIL {verdict}; " + "; ".join(summary))
        return 1
    print("views: PASS " + "; ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
