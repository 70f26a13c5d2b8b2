#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
HORIZONTAL = {"M2", "M4", "M6"}
MACRO_LAYERS = {"M2", "M3", "M4"}


def fail(message):
    print(f"FAULT {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def open_lines(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def overlap(low, high, region_low, region_high):
    return max(0.0, min(high, region_high) - max(low, region_low))


def clipped_length(x0, y0, x1, y1, box):
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom <= y0 <= top:
            return 0.0
        return overlap(min(x0, x1), max(x0, x1), left, right)
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        return overlap(min(y0, y1), max(y0, y1), bottom, top)
    return 0.0


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def box_overlap(first, second):
    return box_area((max(first[0], second[0]), max(first[1], second[1]),
                     min(first[2], second[2]), min(first[3], second[3])))


def unescape(name):
    return name.replace("\\", "")


# MACRO SIZE
def macro_size(lef_path):
    text = read_text(lef_path)
    match = re.search(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{lef_path} gives no macro size")
    return match.group(1), float(match.group(2)), float(match.group(3))


# PLACED OR ROUTED DEF
def read_def(path, macro_master, routes):
    layout = {"rows": [], "tracks": [], "components": [], "pins": [],
              "special": [], "wire": {layer: [] for layer in SIGNAL_LAYERS}}
    section = None
    net_name = None
    special = False
    pin = None
    for line in open_lines(path):
        words = line.split()
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS":
                layout["dbu"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                layout["rows"].append((float(words[3]), float(words[4]), float(words[11])))
            elif head == "TRACKS":
                layout["tracks"].append((words[1], float(words[2]), int(words[4]), float(words[6]), words[8]))
            elif head in ("COMPONENTS", "PINS") or (head in ("NETS", "SPECIALNETS") and routes):
                section = head
                special = head == "SPECIALNETS"
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                layout["components"].append((unescape(match.group(1)), match.group(2),
                                             float(match.group(3)), float(match.group(4))))
        elif section == "PINS":
            if head == "-":
                pin = {"name": unescape(words[1])}
                layout["pins"].append(pin)
            match = re.search(r"LAYER\s+(\S+)", line)
            if match and pin is not None:
                pin["layer"] = match.group(1)
            match = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and pin is not None:
                pin["x"] = float(match.group(1))
                pin["y"] = float(match.group(2))
        else:
            if head == "-":
                net_name = words[1]
                continue
            if head not in ("+", "NEW") or len(words) < 3:
                continue
            if head == "+" and words[1] not in ("ROUTED", "FIXED", "COVER"):
                continue
            layer = words[2] if head == "+" else words[1]
            if layer not in SIGNAL_LAYERS:
                continue
            points = [tuple(pair.split()[:2]) for pair in re.findall(r"\(([^)]*)\)", line.split("RECT")[0])]
            coordinates = []
            for x, y in points:
                previous = coordinates[-1] if coordinates else (0.0, 0.0)
                coordinates.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
            if special:
                width_match = re.match(r"\s*(?:\+\s+ROUTED|NEW)\s+\S+\s+(\d+)", line)
                if width_match and len(coordinates) > 1:
                    layout["special"].append((layer, float(width_match.group(1)), coordinates))
            elif len(coordinates) > 1:
                layout["wire"][layer].append(coordinates)
    if "die" not in layout or not layout["rows"]:
        fail(f"{path} has no die area or no rows")
    if not layout["components"]:
        fail(f"{path} has no placed components")

    scale = layout["dbu"]
    layout["site"] = layout["rows"][0][2] / scale
    row_ys = sorted({row[1] for row in layout["rows"]})
    layout["row_height"] = (row_ys[1] - row_ys[0]) / scale
    layout["margin"] = min(row[0] for row in layout["rows"]) / scale
    layout["macros"] = [(name, x / scale, y / scale) for name, master, x, y in layout["components"]
                        if master == macro_master]
    return layout


def track_pitch(layout, layer):
    direction = "Y" if layer in HORIZONTAL else "X"
    steps = [(count, step) for axis, start, count, step, name in layout["tracks"]
             if name == layer and axis == direction]
    if not steps:
        fail(f"no tracks for {layer}")
    patterns = len(steps)
    return min(step for count, step in steps) / patterns / layout["dbu"] if patterns > 1 else steps[0][1] / layout["dbu"]


def tracks_across(layout, layer, low, high):
    direction = "Y" if layer in HORIZONTAL else "X"
    total = 0
    for axis, start, count, step, name in layout["tracks"]:
        if name != layer or axis != direction:
            continue
        start /= layout["dbu"]
        step /= layout["dbu"]
        first = max(0, math.ceil((low - start) / step - 1e-9))
        last = min(count - 1, math.floor((high - start) / step + 1e-9))
        total += max(0, last - first + 1)
    return total


# ROUTING DEMAND AND SUPPLY IN A REGION
def routing_in(layout, boxes, macro_width, macro_height):
    scale = layout["dbu"]
    result = {}
    for layer in SIGNAL_LAYERS:
        pitch = track_pitch(layout, layer)
        horizontal = layer in HORIZONTAL
        supply = 0.0
        for box in boxes:
            low, high = (box[1], box[3]) if horizontal else (box[0], box[2])
            along = box[2] - box[0] if horizontal else box[3] - box[1]
            supply += tracks_across(layout, layer, low, high) * along
        blocked = 0.0
        if layer in MACRO_LAYERS:
            for name, x, y in layout["macros"]:
                macro_box = (x, y, x + macro_width, y + macro_height)
                blocked += sum(box_overlap(macro_box, box) for box in boxes) / pitch
        for strap_layer, width, coordinates in layout["special"]:
            if strap_layer != layer:
                continue
            tracks = max(1, math.ceil(width / scale / pitch))
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                if (y0 == y1) != horizontal:
                    continue
                blocked += tracks * sum(clipped_length(x0 / scale, y0 / scale, x1 / scale, y1 / scale, box)
                                        for box in boxes)
        demand = 0.0
        for coordinates in layout["wire"][layer]:
            for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
                demand += sum(clipped_length(x0 / scale, y0 / scale, x1 / scale, y1 / scale, box) for box in boxes)
        result[layer] = (demand, max(supply - blocked, 1e-9))
    return result


# OUTLINE OF A CANDIDATE
def outline(sites, rows, layout, macro_height, m4_pitch, band):
    site = layout["site"]
    row = layout["row_height"]
    margin = layout["margin"]
    half_width = sites * site
    half_height = rows * row
    width = 2 * half_width
    height = 2 * half_height
    core = (width - 2 * margin) * (half_height - 2 * margin) + (half_width - 2 * margin) * half_height
    row_step = round(row * 1000)
    track_step = round(m4_pitch * 1000)
    grid = row_step * track_step // math.gcd(row_step, track_step) / 1000
    low = math.ceil((half_height - margin) / grid - 1e-6) * grid
    high = math.floor((height - margin - macro_height) / grid + 1e-6) * grid
    corner_x = half_width - margin
    corner_y = half_height - margin
    return {
        "sites": sites, "rows": rows, "width": width, "height": height, "half_width": half_width,
        "half_height": half_height, "box": width * height, "core": core, "gap": high - low - macro_height,
        "elbow": [(margin, margin, corner_x, corner_y + band)],
        "crossing": [(margin, corner_y - band, corner_x, corner_y + band)],
        "core_boxes": [(margin, margin, width - margin, corner_y), (margin, corner_y, corner_x, height - margin)],
    }


# SPARE CLUSTER LATTICE
def spare_points(shape, margin, pitch):
    half = pitch / 2
    top = shape["height"] - margin
    right = shape["width"] - margin
    main = elbow = 0
    row = 1
    while margin + row * half < top:
        column = 1
        while margin + column * half < right:
            x = margin + column * half
            y = margin + row * half
            if not (x > shape["half_width"] and y > shape["half_height"]):
                if row % 2 == 1 and column % 2 == 1:
                    main += 1
                elif row % 2 == 0 and column % 2 == 0 and x < shape["half_width"] and y < shape["half_height"]:
                    elbow += 1
            column += 1
        row += 1
    return main, elbow


# PINS BY EDGE
def edge_of(pin, die):
    tolerance = 0.5
    if pin["x"] < tolerance:
        return "west"
    if pin["y"] < tolerance:
        return "south"
    if pin["y"] > die[3] - tolerance:
        return "north"
    return "notch"


def scaled_positions(positions, factor, track, offset, shift=0.0):
    placed = []
    for position in sorted(positions):
        position = offset + track * round((position * factor + shift - offset) / track)
        if placed and position < placed[-1] + 2 * track - 1e-6:
            position = placed[-1] + 2 * track
        placed.append(position)
    return placed


def south_shift(positions, width_ratio, track):
    """The south row keeps its steps and moves west to where scaling by the widths centres it."""
    middle = (min(positions) + max(positions)) / 2
    return -track * round((1 - width_ratio) * middle / track)


def release1_pins(path):
    edges = {"west": [], "south": [], "north": []}
    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (M\d) -location \{([\d.]+) ([\d.]+)\}")
    for line in open_lines(path):
        match = pattern.match(line)
        if not match:
            continue
        x, y = float(match.group(3)), float(match.group(4))
        if x < 0.1:
            edges["west"].append(y)
        elif y < 0.1:
            edges["south"].append(x)
        else:
            edges["north"].append(x)
    return edges


# ELMORE DELAY OF A PATH'S NETS
def worst_clk_path(report_path):
    text = read_text(report_path)
    best = None
    for block in text.split("Startpoint:")[1:]:
        if "Path Group: clk" not in block:
            continue
        slack = re.search(r"(-?[\d.]+)\s+slack", block)
        if slack and (best is None or float(slack.group(1)) < best[0]):
            best = (float(slack.group(1)), "Startpoint:" + block)
    if best is None:
        fail(f"{report_path} holds no path of group clk")
    slack, block = best
    lines = block.splitlines()
    stages = []
    start_arrival = arrival = None
    launched = False
    for line in lines:
        match = re.match(r"\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+([\d.]+)\s+([\d.]+)\s+[v^]\s+(\S+)/(\w+)\s+\((\S+)\)", line)
        if not match:
            if "data arrival time" in line:
                break
            continue
        instance, pin, cell = match.group(3), match.group(4), match.group(5)
        time = float(match.group(2))
        if pin == "CLK" and not launched and not cell.startswith(("BUF", "INV")):
            launched = True
            start_arrival = time
            continue
        if launched:
            load = re.match(r"\s*(\d+)\s+([\d.]+)", line)
            stages.append({"instance": unescape(instance), "pin": pin, "load": float(load.group(2)) if load else None})
            arrival = time
    start = re.search(r"Startpoint:\s+(\S+)", block).group(1)
    end = re.search(r"Endpoint:\s+(\S+)", block).group(1)
    if start_arrival is None or len(stages) < 2:
        fail(f"cannot follow the worst clk path of {report_path}")
    return {"slack": slack, "start": start, "end": end, "data_delay": arrival - start_arrival, "stages": stages}


def elmore_delays(spef_path, path):
    names = {}
    wanted = {}
    in_map = False
    net_lines = None
    delays = []
    drivers = path["stages"][:-1]
    for line in open_lines(spef_path):
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and re.match(r"\*\d+\s", line):
                index, name = line.split(None, 1)
                names[unescape(name.strip())] = index
                continue
            in_map = False
            for number, stage in enumerate(drivers):
                index = names.get(stage["instance"])
                if index is None:
                    fail(f"{spef_path} has no instance {stage['instance']}")
                following = path["stages"][number + 1]
                wanted[f"{index}:{stage['pin']}"] = (number, names.get(following["instance"]), stage, following)
        if line.startswith("*D_NET"):
            net_lines = [line]
            continue
        if net_lines is None:
            continue
        net_lines.append(line)
        if not line.startswith("*END"):
            continue
        block = net_lines
        net_lines = None
        driver = None
        for entry in block:
            match = re.match(r"\*I\s+(\S+)\s+O", entry)
            if match and match.group(1) in wanted:
                driver = match.group(1)
        if driver is None:
            continue
        number, load_index, stage, following = wanted[driver]
        delays.append((number, net_delay(block, driver, load_index, stage["load"], following.get("end_pin"))))
    if len(delays) != len(drivers):
        fail(f"{spef_path} gives {len(delays)} of the {len(drivers)} nets on the path")
    return [value for number, value in sorted(delays)]


def net_delay(block, driver, load_index, load_cap, end_pin):
    capacitance = {}
    edges = {}
    loads = []
    total_wire = float(block[0].split()[2])
    part = None
    for entry in block[1:]:
        words = entry.split()
        if not words:
            continue
        if words[0] in ("*CONN", "*CAP", "*RES"):
            part = words[0]
            continue
        if part == "*CONN" and words[0] == "*I" and words[2] == "I":
            loads.append(words[1])
        elif part == "*CAP" and len(words) >= 3:
            capacitance[words[1]] = capacitance.get(words[1], 0.0) + float(words[-1])
        elif part == "*RES" and len(words) >= 4:
            edges.setdefault(words[1], []).append((words[2], float(words[3])))
            edges.setdefault(words[2], []).append((words[1], float(words[3])))
    pin_total = max(0.0, load_cap / 1000 - total_wire) if load_cap else 0.0
    for load in loads:
        capacitance[load] = capacitance.get(load, 0.0) + pin_total / max(1, len(loads))

    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for neighbour, resistance in edges.get(node, []):
            if neighbour not in parent:
                parent[neighbour] = (node, resistance)
                order.append(neighbour)
    downstream = {node: capacitance.get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        up, resistance = parent[node]
        delay[node] = delay[up] + resistance * downstream[node]
    prefix = f"{load_index}:"
    targets = [load for load in loads if load.startswith(prefix)]
    if end_pin:
        targets = [load for load in targets if load == prefix + end_pin] or targets
    if not targets:
        fail(f"net of {driver} does not reach the next stage on the path")
    return max(delay.get(load, 0.0) for load in targets), total_wire


# STATIC DROP AT THE MACROS
def read_drop(csv_path, log_path, macro_names, macro_boxes, reach):
    supply = 0.0
    match = re.search(r"Supply voltage\s*:\s*([\d.eE+-]+)", read_text(log_path))
    if match:
        supply = float(match.group(1))
    worst_macro = (0.0, "")
    logic = []
    prefixes = tuple(name + "_" for name in macro_names)
    with open_lines(csv_path) as file:
        next(file)
        for line in file:
            fields = line.rstrip().split(",")
            if len(fields) < 6:
                continue
            instance = fields[0]
            x, y, voltage = float(fields[3]), float(fields[4]), float(fields[5])
            drop = supply - voltage if supply > 0 else voltage
            if instance in macro_names or instance.startswith(prefixes):
                if drop > worst_macro[0]:
                    worst_macro = (drop, instance)
                continue
            far = all(x < left - reach or x > right + reach or y < bottom - reach or y > top + reach
                      for left, bottom, right, top in macro_boxes)
            if far:
                logic.append(drop)
    if not logic or not worst_macro[1]:
        fail(f"{csv_path} has no macro or no logic nodes")
    logic.sort()
    return worst_macro, logic[int(0.99 * (len(logic) - 1))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="release 2.2's build folder")
    parser.add_argument("--signoff", required=True, help="release 2.2's sign-off folder")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--release1-pins", required=True)
    parser.add_argument("--outline", action="append", required=True, help="SITESxROWS of half the bounding box")
    parser.add_argument("--band", type=float, default=10.8, help="half height of the band across the west leg at the notch corner, um")
    parser.add_argument("--spare-pitch", type=float, default=14.4)
    parser.add_argument("--base-spare-pitch", type=float, default=16.2)
    arguments = parser.parse_args()

    variant = "rev2"
    orfs = os.path.join(arguments.build, "orfs")
    results = os.path.join(orfs, "results", "asap7", "prn", variant)
    logs = os.path.join(orfs, "logs", "asap7", "prn", variant)
    macro_master, macro_width, macro_height = macro_size(arguments.macro_lef)

    # 2.2 FIGURES
    report_path = os.path.join(arguments.signoff, "report.json")
    try:
        with open(report_path) as file:
            figures = json.load(file)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no sign-off figures in {report_path}: {error}")
    floorplan_log = read_text(os.path.join(logs, "2_1_floorplan.log"))
    match = re.search(r"L outline: cells ([\d.]+) um2, macros ([\d.]+) um2", floorplan_log)
    if not match:
        fail("the floorplan log gives no cell and macro area at scan size")
    scan_area, macro_area = float(match.group(1)), float(match.group(2))
    missing = [key for key in ("cell_area_um2", "wire_length_um", "setup_slack_func_SS_ns") if key not in figures]
    if missing:
        fail(f"{report_path} lacks {', '.join(missing)}")
    placed_area = figures["cell_area_um2"]
    wire = figures["wire_length_um"]
    setup = figures["setup_slack_func_SS_ns"] * 1000

    # 2.2 LAYOUT
    placed = read_def(os.path.join(results, "3_place.def"), macro_master, routes=False)
    final = read_def(os.path.join(results, "6_final.def"), macro_master, routes=True)
    scale = final["dbu"]
    for layer in SIGNAL_LAYERS:
        measured = sum(abs(x1 - x0) + abs(y1 - y0) for coordinates in final["wire"][layer]
                       for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:])) / scale
        reported = figures.get(f"wire_length_{layer}_um", 0.0)
        if reported and abs(measured - reported) > 0.05 * reported:
            fail(f"routed {layer} wire from the DEF, {measured:.0f} um, is not sign-off's {reported:.0f} um")
    die = tuple(value / scale for value in final["die"])
    m4_pitch = track_pitch(final, "M4")
    half_sites = round(die[2] / 2 / final["site"])
    half_rows = round(die[3] / 2 / final["row_height"])
    base = outline(half_sites, half_rows, final, macro_height, m4_pitch, arguments.band)
    base_routing = {name: routing_in(final, base[name], macro_width, macro_height)
                    for name in ("elbow", "crossing", "core_boxes")}

    # UNITS AT THE ELBOW
    print(f"Release 2.2 ({half_sites} x {half_rows}), registers by unit in the placed DEF (um):")
    for unit in ("u_map", "u_scoreboard", "u_free_list", "u_checkpoint", "u_history", "u_regs"):
        points = [(x / scale, y / scale) for name, master, x, y in placed["components"] if name.startswith(unit + ".")
                  and master != macro_master]
        if not points:
            fail(f"no placed instance of {unit}")
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        tenth = len(xs) // 10
        print(f"  {unit:<13} {len(points):5d}  x {xs[tenth]:6.1f} to {xs[-1 - tenth]:6.1f}, median {xs[len(xs) // 2]:6.1f}"
              f"  y {ys[tenth]:6.1f} to {ys[-1 - tenth]:6.1f}, median {ys[len(ys) // 2]:6.1f}")

    # WORST PATH AT SS
    path = worst_clk_path(os.path.join(arguments.signoff, "timing", "func", "SS", "setup.rpt"))
    path["stages"][-1]["end_pin"] = path["stages"][-1]["pin"]
    nets = elmore_delays(os.path.join(arguments.signoff, "parasitics", "SS.spef"), path)
    wire_delay = sum(delay for delay, capacitance in nets)
    wire_share = 1000 * sum(capacitance for delay, capacitance in nets) / sum(stage["load"] for stage in path["stages"][:-1])
    data_delay = 1000 * path["data_delay"]
    print(f"Worst clk path at SS: {path['start']} to {path['end']}, slack {path['slack'] * 1000:+.1f} ps, "
          f"data path {data_delay:.1f} ps over {len(nets)} nets, of which wire (Elmore) {wire_delay:.1f} ps; "
          f"wire is {100 * wire_share:.0f}% of the load capacitance on the path")

    # STATIC DROP
    macro_names = [name for name, x, y in final["macros"]]
    macro_boxes = [(x, y, x + macro_width, y + macro_height) for name, x, y in final["macros"]]
    drops = {}
    for net in ("VDD", "VSS"):
        drops[net] = read_drop(os.path.join(arguments.signoff, "ir", f"{net}.voltage.csv"),
                               os.path.join(arguments.signoff, "ir", f"{net}.log"),
                               set(macro_names), macro_boxes, 10.8)
        (worst, where), logic = drops[net]
        print(f"Static drop {net}: worst at a macro {1000 * worst:.2f} mV ({where}), logic alone (99th percentile "
              f"of cells over 10.8 um from a macro) {1000 * logic:.2f} mV")

    # CANDIDATES
    candidates = []
    for text in arguments.outline:
        match = re.fullmatch(r"(\d+)x(\d+)", text)
        if not match:
            fail(f"outline {text} is not SITESxROWS")
        candidates.append(outline(int(match.group(1)), int(match.group(2)), final, macro_height, m4_pitch,
                                  arguments.band))

    columns = [("2.2", base)] + [(f"{shape['sites']} x {shape['rows']}", shape) for shape in candidates]
    rows = []

    def add(label, values):
        rows.append([label] + values)

    add("Bounding box (um)", [f"{shape['width']:.3f} x {shape['height']:.3f}" for name, shape in columns])
    add("Bounding box area (um2)", [f"{shape['box']:,.0f}" for name, shape in columns])
    add("Height / width", [f"{shape['height'] / shape['width']:.2f}" for name, shape in columns])
    add("Core of the L (um2)", [f"{shape['core']:,.0f}" for name, shape in columns])
    add("Utilization at the floorplan", [f"{100 * (scan_area + macro_area) / shape['core']:.1f}%"
                                         for name, shape in columns])
    add("Checkpoint row gap (um)", [f"{shape['gap']:.2f}" for name, shape in columns])
    add("Cell area after routing (um2)", [f"{placed_area:,.0f}"] * len(columns))
    add("Utilization after routing", [f"{100 * (placed_area + macro_area) / shape['core']:.1f}%" for name, shape in columns])
    add("Cells over the core less macros", [f"{100 * placed_area / (shape['core'] - macro_area):.1f}%"
                                            for name, shape in columns])
    factors = [math.sqrt(shape["core"] / base["core"]) for name, shape in columns]
    add("Linear factor", [f"{factor:.3f}" for factor in factors])
    add("Routed wire (um)", [f"{wire * factor:,.0f}" for factor in factors])
    for region, label in (("core_boxes", "whole core"), ("elbow", "elbow quadrant"), ("crossing", "band")):
        measured = base_routing[region]
        for layer in SIGNAL_LAYERS + ["all"]:
            if layer == "all":
                demand = sum(value[0] for value in measured.values())
                supply = sum(value[1] for value in measured.values())
            else:
                demand, supply = measured[layer]
            values = []
            for (name, shape), factor in zip(columns, factors):
                values.append(f"{100 * demand / supply / factor:.1f}%")
            if layer == "all" or region == "crossing":
                add(f"Wire over tracks, {label}, {layer}", values)
    add("Setup WNS at SS (ps)", [f"{setup + wire_delay * (1 - factor):+.1f}" for factor in factors])
    for net in ("VDD", "VSS"):
        (worst, where), logic = drops[net]
        add(f"Static drop {net} (mV)", [f"{1000 * ((worst - logic) + logic * base['core'] / shape['core']):.2f}"
                                        for name, shape in columns])
    add("Spare grid points (grid + elbow)",
        ["{} + {}".format(*spare_points(shape, final["margin"], arguments.base_spare_pitch if shape is base
                                        else arguments.spare_pitch)) for name, shape in columns])

    # SOUTH EDGE
    release1 = release1_pins(arguments.release1_pins)
    south = [pin["x"] / scale for pin in final["pins"] if "x" in pin and edge_of(
        {"x": pin["x"] / scale, "y": pin["y"] / scale}, die) == "south"]
    spans = [f"{min(south):.1f} to {max(south):.1f}"]
    pitches = [f"{(max(south) - min(south)) / (len(south) - 1):.3f}"]
    for shape in candidates:
        positions = scaled_positions(release1["south"], 1.0, 0.048, 0.012,
                                     south_shift(release1["south"], shape["width"] / die[2], 0.048))
        spans.append(f"{positions[0]:.1f} to {positions[-1]:.1f}")
        pitches.append(f"{(positions[-1] - positions[0]) / (len(positions) - 1):.3f}")
    add(f"South pins ({len(south)}), span (um)", spans)
    add("South pins, mean pitch (um)", pitches)

    widths = [max(len(row[index]) for row in rows + [["Figure"] + [name for name, shape in columns]])
              for index in range(len(columns) + 1)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(["Figure"] + [name for name, shape in columns], widths)))
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

    # PINS OF THE FIRST CANDIDATE
    shape = candidates[0]
    factors = {"west": shape["height"] / die[3], "south": 1.0,
               "north": (shape["half_width"] - 6) / (die[2] / 2 - 6)}
    shifts = {"west": 0.0, "south": south_shift(release1["south"], shape["width"] / die[2], 0.048), "north": 0.0}
    print()
    print(f"Pins of {shape['sites']} x {shape['rows']} moved from release 1.0's, with release 2.2's:")
    for edge in ("west", "south", "north"):
        positions = scaled_positions(release1[edge], factors[edge], 0.048, 0.012, shifts[edge])
        old = [(pin["y"] if edge == "west" else pin["x"]) / scale for pin in final["pins"]
               if "x" in pin and edge_of({"x": pin["x"] / scale, "y": pin["y"] / scale}, die) == edge
               and pin["name"] != "clk"]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        closest = sum(1 for step in steps if step < min(steps) + 1e-6)
        print(f"  {edge:<6} {len(positions):4d} pins, {positions[0]:7.3f} to {positions[-1]:7.3f} um, "
              f"mean pitch {(positions[-1] - positions[0]) / (len(positions) - 1):.3f}, "
              f"{closest} steps of {min(steps):.3f} "
              f"(factor {factors[edge]:.4f}, shift {shifts[edge]:+.3f} um); 2.2: {len(old)} pins, {min(old):.3f} to {max(old):.3f} um, "
              f"mean pitch {(max(old) - min(old)) / (len(old) - 1):.3f}")


if __name__ == "__main__":
    main()
