#!/usr/bin/env python3
# Hoopoe-SFE integration figures

import csv
import decimal
import json
import math
import re
import sys
import tomllib
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent

# Port groups in the order of the guide's tables
INPUT_GROUPS = [
    "west_valid", "west_data", "east_wb_credit", "east_leaf_credit",
    "north_poly_ready", "north_chal_valid", "north_chal_data", "scan_in[0:7]",
    "ring_in_valid", "ring_in_data", "ring_node_id", "scan_in[8]",
]
OUTPUT_GROUPS = [
    "west_credit", "west_link_up", "east_wb_valid", "east_wb_data",
    "east_leaf_valid", "east_leaf_data", "east_leaf_tag", "east_link_up",
    "north_poly_valid", "north_poly_data", "north_chal_ready", "north_link_up",
    "scan_out[0:7]", "ring_out_valid", "ring_out_data", "scan_out[8]",
]
RESETS = ["core_rst_n", "ring_rst_n"]
CLOCKS = ["core_clk", "ring_clk"]
CORNERS = [("SS", "slow"), ("TT", "typical"), ("FF", "fast")]

# Kit tracks as (offset, pitch) in nm, counted from the block's origin
TRACKS = {"M4": (12, 48), "M5": (12, 48), "M6": (16, 64), "M7": (16, 64)}

# The chip places one instance for each pair of HBM3 channels
INSTANCES = 16


class Missing(Exception):
    pass


def need(value, figure):
    if value is None:
        raise Missing(figure)
    return value


def read_text(path, figure):
    if not path.is_file():
        raise Missing(f"{figure}: {path} is missing")
    return path.read_text()


def modified(path, figure):
    if not path.exists():
        raise Missing(f"{figure}: {path} is missing")
    return path.stat().st_mtime


def newer_than(path, reference, figure):
    if modified(path, figure) < modified(reference, figure):
        raise Missing(f"{figure}: {path} is older than {reference}")


def um(value):
    return f"{value:.2f} um"


def ps(value):
    return f"{value:.1f} ps"


def half_up(value, digits=1):
    step = decimal.Decimal(1).scaleb(-digits)
    return str(decimal.Decimal(str(value)).quantize(step, rounding=decimal.ROUND_HALF_UP))


def grouped(value, digits=1):
    return f"{value:,.{digits}f}"


# Liberty reading

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[^\s(){};:,"]+|[(){};:,]', text)


def parse_liberty(path):
    """Return the library as nested groups: {type, args, attributes, groups}."""
    tokens = liberty_tokens(read_text(path, f"timing model {path.name}"))
    position = 0

    def parse_group(kind, args):
        nonlocal position
        group = {"type": kind, "args": args, "attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return group
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                group["attributes"][name] = value
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    group["groups"].append(parse_group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group["attributes"][name] = values
            else:
                raise Missing(f"timing model {path.name}: cannot read the statement at {name}")
        return group

    top = parse_group("file", [])
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise Missing(f"timing model {path.name}: no single library group")
    return libraries[0]


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def model_pins(path, level, suffix):
    """Return the model's pins: direction, capacitance, clock flag and arcs."""
    library = parse_liberty(path)
    if library["args"] != [f"{level}_{suffix}"]:
        raise Missing(f"timing model {path.name}: library {', '.join(library['args'])}, not {level}_{suffix}")
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [level]]
    if len(cells) != 1:
        raise Missing(f"timing model {path.name}: no cell {level}")
    members = []
    for group in cells[0]["groups"]:
        if group["type"] == "bus":
            members.extend(member for member in group["groups"] if member["type"] == "pin")
        elif group["type"] == "pin":
            members.append(group)
    pins = {}
    for group in members:
        arcs = []
        for timing in group["groups"]:
            if timing["type"] != "timing":
                continue
            tables = {}
            for table in timing["groups"]:
                index = numbers(table["attributes"].get("index_1", []))
                values = numbers(table["attributes"].get("values", []))
                tables[table["type"]] = (index, values)
            arcs.append({
                "related": timing["attributes"].get("related_pin", ""),
                "type": timing["attributes"].get("timing_type", ""),
                "tables": tables,
            })
        attributes = group["attributes"]
        pins[group["args"][0]] = {
            "direction": attributes.get("direction", ""),
            "capacitance": float(attributes["capacitance"]) if "capacitance" in attributes else None,
            "clock": attributes.get("clock") == "true",
            "arcs": arcs,
        }
    templates = [group for group in library["groups"] if group["type"] == "lu_table_template"]
    loads = sorted({load for template in templates for load in numbers(template["attributes"].get("index_1", []))})
    return pins, loads


def table_at(table, load, figure):
    index, values = table
    if not index:
        if len(values) != 1:
            raise Missing(f"{figure}: a table without an index")
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise Missing(f"{figure}: a table that is not one-dimensional")
    point = 0
    while point < len(index) - 2 and load > index[point + 1]:
        point += 1
    x0, x1 = index[point], index[point + 1]
    y0, y1 = values[point], values[point + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def arcs_of(pin, kind):
    return [arc for arc in pin["arcs"] if arc["type"] == kind]


def scalar(arc, table, figure):
    if table not in arc["tables"]:
        raise Missing(f"{figure}: no {table}")
    index, values = arc["tables"][table]
    if index or len(values) != 1:
        raise Missing(f"{figure}: {table} is not a single value")
    return values[0]


def constraint(pin, name, kind):
    """Worst constraint of one kind over both edges of the data."""
    arcs = arcs_of(pin, kind)
    if len(arcs) != 1:
        raise Missing(f"{kind} arc of {name}")
    arc = arcs[0]
    return arc["related"], max(scalar(arc, table, f"{kind} of {name}") for table in ("rise_constraint", "fall_constraint"))


def output_arc(pin, name, load):
    arcs = arcs_of(pin, "rising_edge")
    if len(arcs) != 1:
        raise Missing(f"clock to output arc of {name}")
    arc = arcs[0]
    delays = [table_at(arc["tables"][table], load, f"{table} of {name}") for table in ("cell_rise", "cell_fall")
              if table in arc["tables"]]
    transitions = [table_at(arc["tables"][table], load, f"{table} of {name}")
                   for table in ("rise_transition", "fall_transition") if table in arc["tables"]]
    if len(delays) != 2 or len(transitions) != 2:
        raise Missing(f"clock to output tables of {name}")
    return arc["related"], delays, transitions


def bus_of(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def port_groups(pins, names):
    """Group ports by bus and clock, naming a bus split between clocks by its bits."""
    by_bus = {}
    for name, related in names:
        bus, bit = bus_of(name)
        by_bus.setdefault(bus, []).append((name, bit, related))
    groups = {}
    for bus, members in by_bus.items():
        clocks = {related for _, _, related in members}
        for clock in clocks:
            ports = [(name, bit) for name, bit, related in members if related == clock]
            label = bus
            if len(clocks) > 1:
                bits = sorted(bit for _, bit in ports)
                if bits != list(range(bits[0], bits[-1] + 1)):
                    raise Missing(f"port group {bus} on {clock}: bits are not contiguous")
                label = f"{bus}[{bits[0]}]" if len(bits) == 1 else f"{bus}[{bits[0]}:{bits[-1]}]"
            groups[label] = (clock, [name for name, _ in ports])
    return groups


# Abstract reading

def read_abstract(path, level):
    text = read_text(path, "abstract")
    macro = re.search(rf"^MACRO {re.escape(level)}$(.*?)^END {re.escape(level)}$", text, re.S | re.M)
    if not macro:
        raise Missing(f"abstract: no macro {level} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise Missing("outline: no SIZE in the abstract")
    pins = {}
    for name, pin_body in re.findall(r"PIN (\S+)\s(.*?)END \1\s", body, re.S):
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            line = line.strip()
            if line.startswith("LAYER"):
                layer = line.split()[1]
            elif line.startswith("RECT"):
                shapes.append((layer, *(float(value) for value in line.split()[1:5])))
        pins[name] = {"use": use.group(1) if use else "", "shapes": shapes}
    return float(size.group(1)), float(size.group(2)), pins


def side_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    sides = [side for side, touches in (("west", x0 == 0), ("east", abs(x1 - width) < 1e-6),
                                        ("south", y0 == 0), ("north", abs(y1 - height) < 1e-6)) if touches]
    return sides[0] if len(sides) == 1 else None


def centre(shape, side):
    _, x0, y0, x1, y1 = shape
    return (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2


def place_name(x, y, width, height):
    column = "west" if x < width / 3 else "east" if x > 2 * width / 3 else ""
    row = "south" if y < height / 3 else "north" if y > 2 * height / 3 else ""
    if row and column:
        return f"the {row}-{column} corner"
    if row or column:
        return f"the {row or column} edge"
    return "the middle"


# Logs of the build

def last_match(path, pattern, figure):
    text = read_text(path, figure)
    matches = re.findall(pattern, text, re.M)
    if not matches:
        raise Missing(f"{figure}: no line in {path}")
    return matches[-1]


def session_log(build, corner, level):
    """Lines of the integration session at one corner, refused when stale or unfinished."""
    path = build / "logs" / f"6_integration_figures_{corner}.log"
    text = read_text(path, f"clock figures at the {corner} corner")
    database = re.search(r"^Database (\S+), modified (\d+), corner (\w+), level (\w+)", text, re.M)
    if not database or database.group(3) != corner:
        raise Missing(f"clock figures at the {corner} corner: {path} names no database")
    if database.group(4) != level:
        raise Missing(f"clock figures at the {corner} corner: {path} was read for the level {database.group(4)}")
    if int(database.group(2)) != int(modified(build / "6_final.odb", f"clock figures at the {corner} corner")):
        raise Missing(f"clock figures at the {corner} corner: {path} read an older 6_final.odb")
    if f"INTEGRATION FIGURES DONE {corner}" not in text:
        raise Missing(f"clock figures at the {corner} corner: {path} did not finish")
    return text


def signoff_report(folder, level):
    """Sign-off's report, refused unless it read the database that the level's configuration names."""
    path = folder / "report.json"
    report = json.loads(read_text(path, "sign-off report"))
    configuration = tomllib.loads(read_text(PROJECT / "signoff" / f"{level}.toml", f"sign-off configuration of {level}"))
    database = configuration.get("files", {}).get("odb")
    if database is None:
        raise Missing(f"sign-off configuration of {level}: no files.odb")
    if database not in report.get("inputs", {}):
        raise Missing(f"sign-off report {path}: not of {level}, it lists no input {database}")
    return report


# Sections, in the order of the guide

def outline_section(context):
    width, height, pins = context["abstract"]
    print("Outline and orientation")
    print(f"  outline {um(width)} by {um(height)} ({grouped(width * height)} um2), "
          f"long edges {'west and east' if height > width else 'north and south'}")
    report = context["report"]["figures"]
    if "die_width_um" in report and (abs(report["die_width_um"] - width) > 0.001
                                     or abs(report["die_height_um"] - height) > 0.001):
        print(f"  NOTE: sign-off measured a die of {report['die_width_um']} by {report['die_height_um']} um")

    # Smallest instance pitch that keeps both the tracks and the straps in line
    grid = 1
    for _, pitch in TRACKS.values():
        grid = math.lcm(grid, pitch)
    strap_period = round(m9_straps(context)["VDD"][2] * 1000)
    step = math.lcm(grid, strap_period)
    pitch = step * math.ceil(width * 1000 / step - 1e-9)
    print(f"  origin grid {grid / 1000:.3f} um, horizontal instance pitch {pitch / 1000:.1f} um "
          f"(tracks and {strap_period / 1000:.1f} um strap period)")
    print()


def pin_section(context):
    width, height, pins = context["abstract"]
    print("Pins")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    print(f"  {grouped(len(signals), 0)} signal pins and {len(supplies)} supplies ({', '.join(sorted(supplies))})")

    sides = {}
    dimensions = {}
    off_track = []
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            raise Missing(f"pin {name}: {len(pin['shapes'])} shapes in the abstract")
        shape = pin["shapes"][0]
        side = side_of(shape, width, height)
        if side is None:
            raise Missing(f"pin {name}: on no single edge")
        layer, x0, y0, x1, y1 = shape
        along, depth = (y1 - y0, x1 - x0) if side in ("west", "east") else (x1 - x0, y1 - y0)
        dimensions.setdefault(layer, set()).add((round(along * 1000), round(depth * 1000)))
        position = centre(shape, side)
        offset, pitch = TRACKS.get(layer, (None, None))
        if pitch is None or (round(position * 1000) - offset) % pitch:
            off_track.append(name)
        sides.setdefault(side, []).append((position, name, layer))
    for members in sides.values():
        members.sort()
    for side in ("west", "east", "north", "south"):
        members = need(sides.get(side), f"pins on the {side} edge")
        axis = "y" if side in ("west", "east") else "x"
        layers = ", ".join(sorted({layer for _, _, layer in members}))
        print(f"  {side:5s} {len(members):4d} pins on {layers}, {axis} = {um(members[0][0])} to {um(members[-1][0])}")
    for layer in sorted(dimensions):
        sizes = "; ".join(f"{along} nm wide, {depth} nm deep" for along, depth in sorted(dimensions[layer]))
        print(f"  {layer} pins {sizes}")
    if off_track:
        raise Missing(f"pins on the kit's tracks: {len(off_track)} off, first {off_track[0]}")
    print("  every pin centre on its layer's track (M4, M5 at 12 nm + k x 48 nm, M6, M7 at 16 nm + k x 64 nm)")
    for clock in CLOCKS:
        for side, members in sides.items():
            names = [name for _, name, _ in members]
            if clock not in names:
                continue
            place = names.index(clock)
            position, _, layer = members[place]
            axis = "y" if side in ("west", "east") else "x"
            before = names[place - 1] if place else "the corner"
            after = names[place + 1] if place + 1 < len(names) else "the corner"
            print(f"  {clock} on the {side} edge, {layer} at {axis} = {um(position)}, between {before} and {after}")
            break
        else:
            raise Missing(f"position of {clock}")
    print()


def m9_straps(context):
    """Full-height and short M9 shapes of each supply pin."""
    width, height, pins = context["abstract"]
    straps = {}
    for net in ("VDD", "VSS"):
        shapes = [shape for shape in need(pins.get(net), f"supply pin {net}")["shapes"] if shape[0] == "M9"]
        full = sorted((x0 + x1) / 2 for _, x0, y0, x1, y1 in shapes if y0 == 0 and abs(y1 - height) < 1e-6)
        widths = {round(x1 - x0, 3) for _, x0, y0, x1, y1 in shapes if y0 == 0 and abs(y1 - height) < 1e-6}
        short = [shape for shape in shapes if 0.1 < shape[4] - shape[2] < height - 1e-6]
        short_widths = {round(shape[3] - shape[1], 3) for shape in short}
        if len(full) < 2 or len(widths) != 1:
            raise Missing(f"full-height M9 straps of {net}")
        steps = {round(b - a, 3) for a, b in zip(full, full[1:])}
        if len(steps) != 1:
            raise Missing(f"M9 strap pitch of {net}: uneven, {sorted(steps)}")
        straps[net] = (full, widths.pop(), steps.pop(), short, short_widths)
    vdd, vss = straps["VDD"], straps["VSS"]
    # The nets alternate, so their counts differ by one at most
    if vdd[2] != vss[2] or abs(len(vdd[0]) - len(vss[0])) > 1 or vdd[1] != vss[1]:
        raise Missing("M9 straps: VDD and VSS differ in width or pitch, or in count by more than one")
    return straps


def supply_section(context):
    print("Supply")
    straps = m9_straps(context)
    vdd, vss = straps["VDD"], straps["VSS"]
    period = vdd[2]
    offset = abs(vdd[0][0] - vss[0][0])
    print(f"  {len(vdd[0])} VDD and {len(vss[0])} VSS M9 straps, {vdd[1]:.1f} um wide, full height, "
          f"alternating at {offset:.2f} um, each net every {period:.1f} um")
    for net in sorted(("VSS", "VDD"), key=lambda net: straps[net][0][0]):
        full = straps[net][0]
        print(f"  {net} centred at x = {um(full[0])} + k x {period:.1f} um, k from 0 to {len(full) - 1}")
    for net in ("VDD", "VSS"):
        short, short_widths = straps[net][3], straps[net][4]
        if short:
            spans = ", ".join(f"x = {um((s[1] + s[3]) / 2)}, y = {s[2]:.2f} to {s[4]:.2f}" for s in short)
            print(f"  {len(short)} short {net} M9 shapes, {'/'.join(f'{w:.1f}' for w in sorted(short_widths))} um wide ({spans})")
        else:
            print(f"  no short {net} M9 shapes")

    # M8 straps from the database, which the abstract hides
    text = context["sessions"]["slow"]
    bands = {}
    for net, x0, y0, x1, y1 in re.findall(r"^STRAP (\w+) M8 (\S+) (\S+) (\S+) (\S+)", text, re.M):
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        horizontal = x1 - x0 > y1 - y0
        band = (y0, y1) if horizontal else (x0, x1)
        bands.setdefault(net, {}).setdefault(("horizontal" if horizontal else "vertical", band), []).append((x0, y0, x1, y1))
    for net in ("VDD", "VSS"):
        if not bands.get(net):
            raise Missing(f"M8 straps of {net}")
    spans = []
    for net in ("VDD", "VSS"):
        keys = sorted(bands[net])
        directions = {direction for direction, _ in keys}
        widths = {round(band[1] - band[0], 3) for _, band in keys}
        starts = [band[0] for _, band in keys]
        steps = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
        extent = [min(band[0] for _, band in keys), max(band[1] for _, band in keys)]
        spans.extend(extent)
        along = [coordinate for wires in bands[net].values() for x0, y0, x1, y1 in wires
                 for coordinate in ((x0, x1) if "horizontal" in directions else (y0, y1))]
        pitch = f"pitch {'/'.join(f'{step:.1f}' for step in sorted(steps))} um" if steps else "a single strap"
        print(f"  {len(keys)} {'/'.join(sorted(directions))} M8 straps of {net}, "
              f"{'/'.join(f'{w:.1f}' for w in sorted(widths))} um wide, {pitch}, "
              f"{'y' if 'horizontal' in directions else 'x'} = {extent[0]:.2f} to {extent[1]:.2f} um, "
              f"{'x' if 'horizontal' in directions else 'y'} = {min(along):.2f} to {max(along):.2f} um")
    print(f"  M8 straps of both nets between {min(spans):.2f} um and {max(spans):.2f} um")
    print()


def ir_section(context):
    report = context["report"]
    signoff = context["signoff"]
    print("IR drop")
    supply_text = read_text(signoff / "ir" / "VDD.log", "supply voltage")
    supply = re.search(r"Supply voltage\s*:\s*(\S+) V", supply_text)
    supply = float(need(supply, "supply voltage in ir/VDD.log").group(1))
    items = {item["name"]: item for item in report["checks"].get("ir", {}).get("items", [])}
    width, height, _ = context["abstract"]
    for net in ("VDD", "VSS"):
        item = need(items.get(f"drop/{net}"), f"IR drop of {net} in report.json")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
        if not match:
            raise Missing(f"IR drop of {net}: cannot read '{item['text']}'")
        percent, limit, millivolts, instance, x, y = match.groups()
        percent, limit, millivolts, x, y = map(float, (percent, limit, millivolts, x, y))

        # Confirm the worst voltage in the ir folder
        path = signoff / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            raise Missing(f"IR drop of {net}: {path} is missing")
        with path.open() as file:
            voltages = [float(row["Voltage"]) for row in csv.DictReader(file)]
        worst = min(voltages) if net == "VDD" else max(voltages)
        drop = (supply - worst if net == "VDD" else worst) * 1000
        if abs(drop - millivolts) > 0.05:
            raise Missing(f"IR drop of {net}: {path} gives {drop:.2f} mV, report.json {millivolts} mV")
        left = limit - percent
        print(f"  {net}: {percent:.2f}% ({half_up(millivolts)} mV, {item['status']}), worst point {instance} at "
              f"({x:.2f} um, {y:.2f} um), {place_name(x, y, width, height)}; "
              f"left for the levels above {left:.2f}% ({left / 100 * supply * 1000:.1f} mV) of the {limit:g}% limit")
    figures = report["figures"]
    power = need(figures.get("power_mw"), "power_mw in report.json")
    print(f"  each instance draws {power:.1f} mW, {power / supply:.0f} mA at {supply:g} V")
    print()


def clock_section(context):
    print("Clocks")
    models = context["models"]
    sdc = context["sdc"]
    driver = re.search(r"set_driving_cell -lib_cell (\S+) .*\{core_clk ring_clk\}", sdc)
    print(f"  clock pins driven by {need(driver, 'clock pin driver in the constraints').group(1)}")
    ss_pins = models["SS"][0]
    for clock in CLOCKS:
        pin = need(ss_pins.get(clock), f"clock pin {clock} in the SS model")
        print(f"  {clock} loads {need(pin['capacitance'], f'capacitance of {clock}'):.1f} fF in the SS model")

    # Insertion delay by corner
    report = context["report"]["figures"]
    print("  insertion delay, mean over early and late arrivals, range from the earliest early to the latest late arrival")
    for name, corner in CORNERS:
        text = context["sessions"][corner]
        row = []
        for clock in CLOCKS:
            match = re.search(rf"^INSERTION {clock} {corner} pins (\d+) memories (\d+) mean (\S+) earliest (\S+) (\S+) latest (\S+) (\S+)", text, re.M)
            if not match:
                raise Missing(f"insertion delay of {clock} at {name}")
            count, memories, mean, earliest, _, latest, _ = match.groups()
            mean, earliest, latest = float(mean), float(earliest), float(latest)
            row.append(f"{clock} {ps(mean)}, {ps(earliest)} to {ps(latest)} ({count} pins, {memories} on memories)")
            signoff_mean = report.get(f"clock_arrival_{clock}_func_{name}_ns")
            if signoff_mean is None:
                raise Missing(f"sign-off's clock arrival of {clock} at {name}")
            if abs(signoff_mean * 1000 - mean) > 0.5:
                row.append(f"NOTE: sign-off's mean of {clock} is {ps(signoff_mean * 1000)}")
        print(f"  {name}: " + "; ".join(row))

    # Clock tree paths of the models, rising edge
    for name in ("SS", "FF"):
        pins = models[name][0]
        parts = []
        for clock in CLOCKS:
            paths = []
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                arcs = arcs_of(pins[clock], kind)
                if len(arcs) != 1:
                    raise Missing(f"{kind} of {clock} in the {name} model")
                paths.append(scalar(arcs[0], "cell_rise", f"{kind} of {clock}"))
            parts.append(f"{clock} {ps(paths[0])} and {ps(paths[1])}")
        print(f"  clock tree paths at {name}, rising edge, min and max: " + ", ".join(parts))

    # The flow's clock skew check
    build = context["build"]
    parts = []
    for name, corner in (("SS", "slow"), ("FF", "fast")):
        path = build / "logs" / f"6_clock_skew_{corner}.log"
        figure = f"clock skew at {name}"
        text = read_text(path, figure)
        newer_than(path, build / "6_final.odb", figure)
        late = re.search(r"^Late arrivals: .* skew (\S+) ps", text, re.M)
        verdict = re.search(rf"^CLOCK SKEW (PASS|FAIL) at the {corner} corner: \w+ (\S+) ps", text, re.M)
        if not late or not verdict:
            raise Missing(f"{figure} in {path}")
        parts.append(f"{late.group(1)} ps at {name} ({verdict.group(1)}, limit {verdict.group(2)} ps)")
    print("  flow's clock skew over the late arrivals of core_clk: " + ", ".join(parts))

    # Port registers after the repair stage
    line = last_match(build / "logs" / "5_eco.log",
                      r"^After the repair and routing, extracted: (\d+) port registers of core_clk, mean arrival (\S+), "
                      r"earliest (\S+) .*, latest (\S+) ", "port register clock spread")
    count, mean, earliest, latest = line
    print(f"  repair stage: late clock arrivals of {grouped(int(count), 0)} port registers of core_clk at SS "
          f"between {earliest} ps and {latest} ps, mean {mean} ps")
    final = re.search(r"^Final database, extracted: (\d+) port registers of core_clk, mean arrival (\S+), earliest (\S+) .*, latest (\S+) ",
                      context["sessions"]["slow"], re.M)
    if not final:
        raise Missing("port register clock spread on the final database")
    print(f"  final database: {final.group(1)} port registers between {final.group(3)} ps and {final.group(4)} ps, mean {final.group(2)} ps")
    print()


def port_section(context):
    print("Port timing")
    sdc = context["sdc"]
    load = float(need(re.search(r"^set_load (\S+) \[all_outputs\]", sdc, re.M), "output load in the constraints").group(1))
    driver = need(re.search(r"set_driving_cell -lib_cell (\S+) .*\[all_inputs -no_clocks\]", sdc), "input driver in the constraints").group(1)
    loads = context["models"]["SS"][1]
    print(f"  inputs driven by {driver}, outputs loaded with {load:g} fF; model tables from {loads[0]:.2f} fF to {loads[-1]:.2f} fF")

    # Inputs by group
    supplies = {name for name, pin in context["abstract"][2].items() if pin["use"] in ("POWER", "GROUND")}
    tables = {}
    for name in ("SS", "FF"):
        pins = context["models"][name][0]
        inputs = []
        without = []
        for port, pin in sorted(pins.items()):
            if pin["direction"] != "input" or pin["clock"] or port in RESETS or port in supplies:
                continue
            if not pin["arcs"]:
                without.append(port)
                continue
            related, _ = constraint(pin, port, "setup_rising")
            inputs.append((port, related))
        groups = port_groups(pins, inputs)
        rows = {}
        for label, (clock, members) in groups.items():
            setup = max(constraint(pins[port], port, "setup_rising")[1] for port in members)
            hold = max(constraint(pins[port], port, "hold_rising")[1] for port in members)
            rows[label] = (clock, setup, hold)
        tables[name] = (rows, without)
    print(f"  inputs without arcs: {', '.join(tables['SS'][1]) or 'none'}")
    print("  inputs: group, clock, setup at SS, hold at SS, setup at FF, hold at FF")
    for label in INPUT_GROUPS:
        ss = need(tables["SS"][0].get(label), f"input group {label} in the SS model")
        ff = need(tables["FF"][0].get(label), f"input group {label} in the FF model")
        print(f"    {label:18s} {ss[0]:9s} {ps(ss[1]):>10s} {ps(ss[2]):>10s} {ps(ff[1]):>10s} {ps(ff[2]):>10s}")
    extra = sorted(set(tables["SS"][0]) - set(INPUT_GROUPS))
    if extra:
        raise Missing(f"input groups outside the guide's table: {', '.join(extra)}")

    # Outputs by group
    results = {}
    transitions = []
    for name in ("SS", "FF"):
        pins = context["models"][name][0]
        outputs = []
        delays = {}
        constant = []
        for port, pin in sorted(pins.items()):
            if pin["direction"] != "output":
                continue
            if not pin["arcs"]:
                constant.append(port)
                continue
            related, delay, transition = output_arc(pin, port, load)
            outputs.append((port, related))
            delays[port] = delay
            if name == "SS":
                transitions.append((max(transition), port))
        groups = port_groups(pins, outputs)
        rows = {}
        for label, (clock, members) in groups.items():
            if name == "SS":
                rows[label] = (clock, max(max(delays[port]) for port in members))
            else:
                rows[label] = (clock, min(min(delays[port]) for port in members))
        results[name] = rows
    print(f"  outputs without arcs: {', '.join(constant) or 'none'}")
    print(f"  outputs, clock to output at {load:g} fF: group, clock, latest at SS, earliest at FF")
    for label in OUTPUT_GROUPS:
        ss = need(results["SS"].get(label), f"output group {label} in the SS model")
        ff = need(results["FF"].get(label), f"output group {label} in the FF model")
        print(f"    {label:18s} {ss[0]:9s} {ps(ss[1]):>10s} {ps(ff[1]):>10s}")
    extra = sorted(set(results["SS"]) - set(OUTPUT_GROUPS))
    if extra:
        raise Missing(f"output groups outside the guide's table: {', '.join(extra)}")
    worst = max(need(transitions or None, "output transitions"))
    print(f"  largest output transition at {load:g} fF at SS: {ps(worst[0])} ({worst[1]})")

    # Input pin loads, with the first cells of the largest
    pins = context["models"]["SS"][0]
    loads = sorted(((pin["capacitance"], port) for port, pin in pins.items()
                    if pin["direction"] == "input" and not pin["clock"] and pin["capacitance"] is not None), reverse=True)
    session = context["sessions"]["slow"]
    cells = {name: (float(distance), float(x), float(y), masters) for name, distance, x, y, masters
             in re.findall(r"^INPUT (\S+) (\S+) (\S+) (\S+) (\S+)", session, re.M)}
    row = re.search(r"^MEMORY ROW (\S+) (\S+)", session, re.M)
    row = (float(row.group(1)), float(row.group(2))) if row else None
    print("  largest input pin loads (SS model), with the first cells and the farthest of them from the pin:")
    for capacitance, port in loads[:5]:
        distance, x, y, masters = need(cells.get(port), f"first cells of input {port}")
        where = ""
        if row and distance > 50:
            where = ", north of the memory row" if y > row[1] else ", beside the memory row" if y >= row[0] else ", south of the memory row"
        print(f"    {port:20s} {capacitance:5.1f} fF  {masters}, {distance:.1f} um away at ({x:.2f}, {y:.2f}){where}")
    if row:
        print(f"  memory row from y = {um(row[0])} to {um(row[1])}")
    print(f"  every other input pin loads at most {loads[5][0]:.1f} fF")

    # Reset arcs
    parts = []
    for port in RESETS:
        related, setup = constraint(need(pins.get(port), f"reset {port} in the SS model"), port, "setup_rising")
        if arcs_of(pins[port], "hold_rising"):
            parts.append(f"NOTE: {port} has a hold arc")
        parts.append(f"{port} to {related} {ps(setup)}")
    print("  reset setup arcs at SS: " + ", ".join(parts))
    print()


def views_section(context):
    build = context["build"]
    print("Views check")
    level = context["level"]
    for name, corner, model in (("SS", "slow", f"{level}_ss.lib"), ("FF", "fast", f"{level}_ff.lib")):
        path = build / "logs" / f"6_check_views_{corner}.log"
        figure = f"views check at {name}"
        text = read_text(path, figure)
        newer_than(path, build / "views" / model, figure)
        newer_than(path, build / "6_final.odb", figure)
        differences = re.findall(r"^(setup|hold|clock to output)\s+(\d+) arcs, largest difference (\S+) ps \((\S+) (\w+)\), tolerance (\S+) ps",
                                 text, re.M)
        verdict = re.search(rf"^CHECK VIEWS (PASS|FAIL) \({corner}\)", text, re.M)
        if len(differences) != 3 or not verdict:
            raise Missing(f"{figure} in {path}")
        kind, count, difference, port, table, tolerance = max(differences, key=lambda entry: abs(float(entry[2])))
        print(f"  {model}: {verdict.group(1)}, largest difference {abs(float(difference)):.1f} ps "
              f"({difference} ps, {kind} arc of {port}, {table}), tolerance {tolerance} ps")
    print()


def power_section(context):
    report = context["report"]
    figures = report["figures"]
    print("Power")
    item = next((item for item in report["checks"].get("power", {}).get("items", []) if item["name"] == "total"), None)
    run = re.search(r"on the run (\S+), mode (\w+), corner (\w+)", need(item, "power total in report.json")["text"])
    workload = need(figures.get("workload_ns"), "workload_ns in report.json")
    print(f"  workload {need(run, 'power run in report.json').group(1)}, mode {run.group(2)}, corner {run.group(3)}, "
          f"{grouped(workload)} ns")
    limits = tomllib.loads(read_text(PROJECT / "signoff" / f"{context['level']}.limits.toml", "assumed memory power"))
    assumed = limits.get("power", {}).get("macro_mw", {})
    memories = re.search(r"^MEMORIES (\d+) ", context["sessions"]["slow"], re.M)
    count = int(need(memories, "memory count").group(1))
    if len(assumed) != 1:
        raise Missing("assumed memory power: not one memory master in power.macro_mw")
    master, each = next(iter(assumed.items()))
    for label, key in (("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
                       ("combinational logic", "combinational_power_mw"), ("memories", "macro_power_mw"),
                       ("total", "power_mw")):
        value = need(figures.get(key), f"{key} in report.json")
        extra = f", of which {count * each:.1f} mW is the assumed {each:g} mW for each of {count} {master}" if key == "macro_power_mw" else ""
        print(f"  {label:20s} {value:6.2f} mW{extra}")
    leakage = need(figures.get("leakage_power_mw"), "leakage_power_mw in report.json")
    energy = need(figures.get("workload_energy_nj"), "workload_energy_nj in report.json")
    print(f"  leakage {leakage:.2f} mW, energy {energy:.1f} nJ, {INSTANCES} instances draw {INSTANCES * figures['power_mw']:.0f} mW")
    print()


def verdict_section(context):
    report = context["report"]
    print("Sign-off")
    # A check that could not run ("error") or has a status not known here
    # counts as failed; only "n/a" is not applicable
    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
    skipped = [name for name, check in report["checks"].items() if check["status"] == "n/a"]
    print(f"  verdict {report['verdict']}, release {report.get('release')}, "
          f"{sum(check['status'] == 'pass' for check in report['checks'].values())} checks passed, "
          f"failed: {', '.join(failed) or 'none'}, not applicable: {', '.join(skipped) or 'none'}")
    for name in failed:
        for item in report["checks"][name]["items"]:
            if item["status"] != "pass":
                print(f"    {name} {item['name']} ({item['status']}): {item['text']}")
    if report.get("not_run"):
        print(f"  not run: {', '.join(map(str, report['not_run']))}")
    print()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: integration_figures.py LEVEL BUILD SIGNOFF_REPORTS")
    level = sys.argv[1]
    build = Path(sys.argv[2])
    signoff = Path(sys.argv[3])
    print(f"Integration figures of {level} from {build.resolve()} and {signoff.resolve()}")
    print()
    context = {"level": level, "build": build, "signoff": signoff}
    missing = []

    # Load the sources
    try:
        context["report"] = signoff_report(signoff, level)
        context["abstract"] = read_abstract(build / "views" / f"{level}.lef", level)
        context["sdc"] = read_text(build / "views" / "sfe_func.sdc", "functional constraints in the views")
        context["models"] = {name: model_pins(build / "views" / f"{level}_{name.lower()}.lib", level, name.lower())
                             for name in ("SS", "FF")}
        context["sessions"] = {corner: session_log(build, corner, level) for _, corner in CORNERS}
    except Missing as error:
        print(f"MISSING {error}", file=sys.stderr)
        sys.exit(1)

    # Print each section; a missing figure fails the run after the rest is printed
    for section in (verdict_section, outline_section, pin_section, supply_section, ir_section,
                    clock_section, port_section, views_section, power_section):
        try:
            section(context)
        except Missing as error:
            missing.append(str(error))
            print(f"MISSING {error}", file=sys.stderr)
            print()
    if missing:
        print(f"INTEGRATION FIGURES FAIL: {len(missing)} figures not found", file=sys.stderr)
        sys.exit(1)
    print("INTEGRATION FIGURES DONE: every figure found")


if __name__ == "__main__":
    main()
