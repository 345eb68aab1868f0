#!/usr/bin/env python3
# Parasitic estimate against extraction

import argparse
import heapq
import json
import math
import random
import re
import statistics
import sys
from collections import defaultdict

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
VIA_LAYERS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def say(text):
    print(text, flush=True)


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("cap", "coupling", "resistors", "node_caps", "driver", "sinks", "res_total")

    def __init__(self):
        self.cap = 0.0
        self.coupling = 0.0
        self.res_total = 0.0
        self.resistors = []
        self.node_caps = defaultdict(float)
        self.driver = None
        self.sinks = []


# Read a SPEF file into nets keyed by plain name, with capacitance in fF
# and resistance in ohm. Only the nets in keep get their RC network.
def read_spef(path, keep=None):
    names = {}
    nets = {}
    cap_scale = res_scale = 1.0
    net = None
    section = None

    def resolve(token):
        if token.startswith("*"):
            head, _, pin = token[1:].partition(":")
            base = names.get(head, head)
            return base + (":" + pin if pin else "")
        return token

    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            words = line.split()
            key = words[0]
            if key == "*C_UNIT":
                cap_scale = float(words[1]) * {"PF": 1000.0, "FF": 1.0}[words[2]]
            elif key == "*R_UNIT":
                res_scale = float(words[1]) * {"OHM": 1.0, "KOHM": 1000.0}[words[2]]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key[1:]] = plain(words[1])
            elif key == "*D_NET":
                name = plain(resolve(words[1]))
                net = Net()
                nets[name] = net
                detail = keep is None or name in keep
                section = "conn"
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
                net = None
            elif net is None:
                continue
            elif section == "conn" and key in ("*I", "*P"):
                pin = plain(resolve(words[1]))
                direction = words[2]
                drives = (key == "*I" and direction == "O") or (key == "*P" and direction == "I")
                if drives and net.driver is None:
                    net.driver = pin
                else:
                    net.sinks.append(pin)
            elif section == "cap":
                value = float(words[-1]) * cap_scale
                net.cap += value
                if len(words) == 4:
                    net.coupling += value
                if detail:
                    net.node_caps[plain(resolve(words[1]))] += value
            elif section == "res":
                value = float(words[3]) * res_scale
                net.res_total += value
                if detail:
                    net.resistors.append((plain(resolve(words[1])), plain(resolve(words[2])), value))
    return nets


# Return the resistance and wire-only Elmore delay (ps) from the driver to
# each sink, on the shortest-resistance tree of the net's RC network
def sink_rc(net):
    if net.driver is None or not net.resistors:
        return {}
    graph = defaultdict(list)
    for a, b, value in net.resistors:
        graph[a].append((b, value))
        graph[b].append((a, value))
    distance = {net.driver: 0.0}
    parent = {net.driver: None}
    order = []
    queue = [(0.0, net.driver)]
    while queue:
        dist, node = heapq.heappop(queue)
        if dist > distance[node]:
            continue
        order.append(node)
        for other, value in graph[node]:
            if other not in distance or dist + value < distance[other]:
                distance[other] = dist + value
                parent[other] = (node, value)
                heapq.heappush(queue, (dist + value, other))
    downstream = defaultdict(float)
    for node in reversed(order):
        downstream[node] += net.node_caps.get(node, 0.0)
        if parent[node] is not None:
            downstream[parent[node][0]] += downstream[node]
    elmore = {net.driver: 0.0}
    for node in order:
        if parent[node] is not None:
            up, value = parent[node]
            elmore[node] = elmore[up] + value * downstream[node] * 1e-3
    result = {}
    for sink in net.sinks:
        if sink in distance:
            result[sink] = (distance[sink], elmore[sink])
    return result


# Read the routed wire length (um) by layer and the via count by cut layer
# of every signal net in a DEF file
def read_def_routes(path):
    routes = {}
    scale = 1000.0
    in_nets = False
    name = None
    current = None
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            if not in_nets:
                continue
            if words[0] == "-":
                name = plain(words[1])
                current = defaultdict(float)
                routes[name] = current
            if name is None:
                continue
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    index += 2
                    point = None
                    while index < len(words) and words[index] not in ("NEW", ";", "+"):
                        token = words[index]
                        if token == "(":
                            x, y = words[index + 1], words[index + 2]
                            close = words.index(")", index)
                            if point is None:
                                point = (float(x), float(y))
                            else:
                                nx = point[0] if x == "*" else float(x)
                                ny = point[1] if y == "*" else float(y)
                                current[layer] += (abs(nx - point[0]) + abs(ny - point[1])) / scale
                                point = (nx, ny)
                            index = close + 1
                        elif token == "RECT":
                            index = words.index(")", index) + 1
                        elif re.match(r"VIA\d\d", token):
                            current["V" + token[3]] += 1
                            index += 1
                        else:
                            index += 1
                    continue
                index += 1
    return routes


# Read the guide length (um) by layer of every net in a guide file; a
# box's length is its long side less one routing cell
def read_guides(path):
    guides = {}
    boxes = []
    name = None
    with open(path) as guidefile:
        for line in guidefile:
            words = line.split()
            if not words:
                continue
            if words[0] == "(":
                boxes = []
            elif words[0] == ")":
                guides[name] = boxes
            elif len(words) == 1:
                name = plain(words[0])
            else:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
    cell = None
    for boxes in guides.values():
        for box in boxes:
            side = min(box[2] - box[0], box[3] - box[1])
            cell = side if cell is None else min(cell, side)
    lengths = {}
    for name, boxes in guides.items():
        layers = defaultdict(float)
        for x0, y0, x1, y1, layer in boxes:
            layers[layer] += (max(x1 - x0, y1 - y0) - cell) / 1000.0
        lengths[name] = layers
    return lengths, cell / 1000.0


# Draw the random sample of signal nets, with a driver and a load, from a
# SPEF file
def draw_sample(spef, count, seed, output):
    nets = read_spef(spef, keep=set())
    names = sorted(name for name, net in nets.items() if net.driver and net.sinks)
    random.seed(seed)
    chosen = sorted(random.sample(names, count))
    with open(output, "w") as file:
        file.write("\n".join(chosen) + "\n")
    say(f"Drew {len(chosen)} of {len(names)} nets with seed {seed} into {output}")


def quantiles(values):
    values = sorted(values)
    if not values:
        return "none"
    def at(fraction):
        return values[min(len(values) - 1, int(round(fraction * (len(values) - 1))))]
    return (f"median {statistics.median(values):.3f}, 10% {at(0.1):.3f}, 90% {at(0.9):.3f}, "
            f"min {values[0]:.3f}, max {values[-1]:.3f} (n={len(values)})")


def read_paths(path):
    with open(path) as file:
        return {check["endpoint"]: check for check in json.load(file)["checks"]}


def read_summary(prefix):
    with open(prefix + ".summary") as file:
        return {key: float(value) for key, value in (line.split() for line in file)}


# Return the stages of a path's data part: the driving pin, the load pin,
# the net, the cell and stage delay (ps), the load slew (ps) and the
# driver's load (fF)
def path_stages(check):
    rows = check["source_path"]
    stages = []
    for index in range(1, len(rows) - 1):
        driver, load = rows[index], rows[index + 1]
        if "capacitance" not in driver or driver.get("net") != load.get("net"):
            continue
        cell = (driver["arrival"] - rows[index - 1]["arrival"]) * 1e12
        wire = (load["arrival"] - driver["arrival"]) * 1e12
        stages.append({"driver": driver["pin"], "load": load["pin"], "net": driver["net"],
                       "cell": driver["cell"], "stage": cell + wire, "wire": wire,
                       "slew": load["slew"] * 1e12, "load_cap": driver["capacitance"] * 1e15})
    return stages


# Return each sampled net's worst wire delay and load slew (ps) from a
# session's table
def read_net_timing(path):
    pins = defaultdict(list)
    untimed = 0
    with open(path) as file:
        for line in file:
            net, pin, direction, rise, fall, slew_rise, slew_fall = line.rstrip("\n").split("\t")
            if not rise or not fall:
                untimed += 1
                continue
            pins[net].append((direction, float(rise), float(fall), max(float(slew_rise), float(slew_fall))))
    timing = {}
    for net, entries in pins.items():
        drivers = [entry for entry in entries if entry[0] == "output"]
        loads = [entry for entry in entries if entry[0] == "input"]
        if len(drivers) != 1 or not loads:
            continue
        driver = drivers[0]
        wire = max(max(load[1] - driver[1], load[2] - driver[2]) for load in loads)
        timing[net] = (wire, max(load[3] for load in loads), driver[3])
    say(f"  {path}: {len(timing)} of {len(pins)} timed nets with one driver and a load; {untimed} pins without an arrival")
    return timing


def spef_pin(pin):
    head, _, name = pin.rpartition("/")
    return head + ":" + name if head else pin


def layer_share(lengths, layers):
    total = sum(lengths.get(layer, 0.0) for layer in layers)
    return {layer: lengths.get(layer, 0.0) / total if total else 0.0 for layer in layers}


def compare(args):
    extracted_paths = read_paths(args.extracted + ".paths.json")
    extracted_ends = []
    with open(args.extracted + ".endpoints.tsv") as file:
        for line in file:
            pin, slack = line.split("\t")
            extracted_ends.append((float(slack), pin))
    worst = [pin for slack, pin in sorted(extracted_ends)[:args.top]]
    say(f"Worst {len(worst)} extracted endpoints, slack {sorted(extracted_ends)[0][0]:.1f} "
        f"to {sorted(extracted_ends)[len(worst) - 1][0]:.1f} ps")

    # Nets on the worst extracted paths
    path_nets = set()
    for pin in worst:
        for stage in path_stages(extracted_paths[pin]):
            path_nets.add(stage["net"])
    with open(args.sample) as file:
        sample = [line.strip() for line in file if line.strip()]
    keep = path_nets | set(sample)
    say(f"Nets on the worst paths: {len(path_nets)}; sampled nets: {len(sample)}")

    say("Reading the routes, guides and extracted parasitics")
    routes = read_def_routes(args.deffile)
    guides, cell = read_guides(args.guides)
    clock_nets, ndr_nets = read_clock_nets(args.deffile)
    extracted = read_spef(args.extracted_spef, keep)
    extracted_timing = read_net_timing(args.extracted + ".nets.tsv")
    extracted_summary = read_summary(args.extracted)

    # Layer use of the routed wires against the guides
    say("")
    say("Layer use, routed wires against guides (share of wire length)")
    for label, names in (("whole design", list(routes)), ("worst-path nets", sorted(path_nets))):
        routed = defaultdict(float)
        guided = defaultdict(float)
        for name in names:
            for layer, value in routes.get(name, {}).items():
                routed[layer] += value
            for layer, value in guides.get(name, {}).items():
                guided[layer] += value
        routed_share = layer_share(routed, LAYERS)
        guided_share = layer_share(guided, LAYERS)
        say(f"  {label}: routed {sum(routed[layer] for layer in LAYERS):.0f} um, guides "
            f"{sum(guided[layer] for layer in LAYERS):.0f} um")
        say("    " + " ".join(f"{layer} {100 * routed_share[layer]:.1f}/{100 * guided_share[layer]:.1f}%"
                              for layer in LAYERS))
        say("    vias routed: " + " ".join(f"{via} {routed[via]:.0f}" for via in VIA_LAYERS))

    results = {}
    for label, prefix in args.estimate:
        say("")
        say(f"== Estimate '{label}' against extraction ==")
        estimate = read_spef(prefix + ".spef", keep)
        estimate_paths = read_paths(prefix + ".matched.json")
        estimate_timing = read_net_timing(prefix + ".nets.tsv")
        summary = read_summary(prefix)
        say(f"  Setup at SS: estimate WNS {summary['wns']:.1f} ps, TNS {summary['tns']:.1f} ps; "
            f"extracted WNS {extracted_summary['wns']:.1f} ps, TNS {extracted_summary['tns']:.1f} ps")

        # Nets: capacitance and resistance
        for group, names in (("worst-path nets", sorted(path_nets)), ("sampled nets", sample),
                             ("sampled nets over 20 um", [n for n in sample if
                                                          sum(routes.get(n, {}).get(l, 0.0) for l in LAYERS) > 20])):
            cap_ratio = []
            coupling = []
            res_ratio = []
            elmore_ratio = []
            for name in names:
                if name not in extracted or name not in estimate or name in clock_nets:
                    continue
                ext, est = extracted[name], estimate[name]
                if ext.cap <= 0:
                    continue
                cap_ratio.append(est.cap / ext.cap)
                coupling.append(ext.coupling / ext.cap)
                ext_sinks, est_sinks = sink_rc(ext), sink_rc(est)
                for sink, (resistance, elmore) in ext_sinks.items():
                    if sink in est_sinks and resistance > 50:
                        res_ratio.append(est_sinks[sink][0] / resistance)
                        if elmore > 0.5:
                            elmore_ratio.append(est_sinks[sink][1] / elmore)
            say(f"  {group}:")
            say(f"    wire capacitance ratio: {quantiles(cap_ratio)}")
            say(f"    coupling share of extracted capacitance: {quantiles(coupling)}")
            say(f"    driver-to-load resistance ratio (loads over 50 ohm): {quantiles(res_ratio)}")
            say(f"    wire Elmore delay ratio (loads over 0.5 ps): {quantiles(elmore_ratio)}")
            results[(label, group, "cap")] = cap_ratio

        # Sampled nets: wire delay and slew from the sessions
        wire_ratio = []
        slew_ratio = []
        for name in sample:
            if name in extracted_timing and name in estimate_timing and name not in clock_nets:
                ext, est = extracted_timing[name], estimate_timing[name]
                if ext[0] > 0.5:
                    wire_ratio.append(est[0] / ext[0])
                if ext[1] > 0:
                    slew_ratio.append(est[1] / ext[1])
        say(f"  sampled nets, STA wire delay ratio (over 0.5 ps): {quantiles(wire_ratio)}")
        say(f"  sampled nets, STA load slew ratio: {quantiles(slew_ratio)}")

        # Worst paths: stage delay, slew and slack
        stage_ratio = []
        stage_difference = []
        slew_ratio = []
        slack_difference = []
        same = 0
        big = []
        for pin in worst:
            ext_check = extracted_paths[pin]
            est_check = estimate_paths.get(pin)
            if est_check is None:
                say(f"  no estimated path to {pin}")
                continue
            slack_difference.append((est_check["slack"] - ext_check["slack"]) * 1e12)
            ext_stages = path_stages(ext_check)
            est_stages = path_stages(est_check)
            if [s["load"] for s in ext_stages] != [s["load"] for s in est_stages]:
                continue
            same += 1
            for ext_stage, est_stage in zip(ext_stages, est_stages):
                if ext_stage["stage"] > 1.0:
                    stage_ratio.append(est_stage["stage"] / ext_stage["stage"])
                stage_difference.append(est_stage["stage"] - ext_stage["stage"])
                if ext_stage["slew"] > 0:
                    slew_ratio.append(est_stage["slew"] / ext_stage["slew"])
                big.append((est_stage["stage"] - ext_stage["stage"], ext_stage, est_stage))
        say(f"  worst paths: {len(slack_difference)} matched by endpoint, {same} through the same pins")
        say(f"    stage delay ratio (stages over 1 ps): {quantiles(stage_ratio)}")
        say(f"    stage delay difference, ps: {quantiles(stage_difference)}")
        say(f"    load slew ratio: {quantiles(slew_ratio)}")
        say(f"    slack, estimate less extracted, ps: {quantiles(slack_difference)}")
        failing = [difference for pin, difference in zip(worst, slack_difference)
                   if extracted_paths[pin]["slack"] < 0]
        say(f"    slack gap on the {len(failing)} endpoints that fail when extracted: {quantiles(failing)}")
        for kind in ("register", "port"):
            gaps = [difference for pin, difference in zip(worst, slack_difference)
                    if ("source_clock_path" in extracted_paths[pin]) == (kind == "register")]
            say(f"    slack gap, paths from a {kind}: {quantiles(gaps)}")
        for rank in (1, 5, 10, 20, 50):
            if len(slack_difference) >= rank * 2:
                top = sorted(slack_difference, reverse=True)[:rank]
                say(f"    slack gap, {rank} largest: {min(top):.1f} ps and over")
        for fraction in (0.5, 0.9, 0.95, 0.99):
            values = sorted(slack_difference)
            say(f"    slack gap at the {int(fraction * 100)}% point: "
                f"{values[min(len(values) - 1, int(fraction * len(values)))]:.1f} ps")
        say("    worst extracted endpoints:")
        for pin in worst[:5]:
            est_check = estimate_paths.get(pin)
            say(f"      {pin}: extracted {extracted_paths[pin]['slack'] * 1e12:.1f} ps, estimate "
                f"{est_check['slack'] * 1e12 if est_check else float('nan'):.1f} ps")
        say("    stages the estimate under-reads most:")
        shown = set()
        for difference, ext_stage, est_stage in sorted(big, key=lambda item: item[0]):
            if ext_stage["net"] in shown or len(shown) >= args.show:
                continue
            shown.add(ext_stage["net"])
            name = ext_stage["net"]
            route = routes.get(name, {})
            guide = guides.get(name, {})
            total = sum(route.get(layer, 0.0) for layer in LAYERS)
            layers = " ".join(f"{layer} {route[layer]:.0f}" for layer in LAYERS if route.get(layer, 0) >= 1)
            ext, est = extracted.get(name), estimate.get(name)
            say(f"      {ext_stage['driver']} ({ext_stage['cell']}) net {name}: stage {est_stage['stage']:.1f} "
                f"against {ext_stage['stage']:.1f} ps, slew {est_stage['slew']:.0f} against {ext_stage['slew']:.0f} ps, "
                f"load {est_stage['load_cap']:.1f} against {ext_stage['load_cap']:.1f} fF; wire "
                f"{est.cap if est else 0:.1f} against {ext.cap if ext else 0:.1f} fF "
                f"({100 * ext.coupling / ext.cap if ext and ext.cap else 0:.0f}% coupling), {total:.0f} um ({layers})")

        # Clock nets
        for group, names in (("clock nets with a non-default rule", clock_nets & ndr_nets),
                             ("other clock nets", clock_nets - ndr_nets)):
            clock_ratio = []
            clock_res = []
            for name in names:
                if name in extracted and name in estimate and extracted[name].cap > 1.0:
                    clock_ratio.append(estimate[name].cap / extracted[name].cap)
                    if extracted[name].res_total > 50:
                        clock_res.append(estimate[name].res_total / extracted[name].res_total)
            say(f"  {group}, over 1 fF: wire capacitance ratio {quantiles(clock_ratio)}")
            say(f"  {group}: total resistance ratio {quantiles(clock_res)}")


# Return the clock nets and the nets with a non-default rule in a DEF file
def read_clock_nets(path):
    clock = set()
    ndr = set()
    name = None
    with open(path) as deffile:
        for line in deffile:
            if line.startswith("    - "):
                name = plain(line.split()[1])
            if "+ USE CLOCK" in line and name:
                clock.add(name)
            if "+ NONDEFAULTRULE" in line and name:
                ndr.add(name)
    return clock, ndr


# Fit each layer's extracted wire capacitance per um of guide, with a term
# for each pin, on the signal nets, and on two random halves of them
def fit_layers(deffile, guide_file, spef, seed):
    layers = LAYERS[1:]
    guides, cell = read_guides(guide_file)
    clock_nets, ndr_nets = read_clock_nets(deffile)
    nets = read_spef(spef, keep=set())
    names = sorted(name for name, net in nets.items()
                   if name in guides and name not in clock_nets and net.driver and net.sinks)
    random.seed(seed)
    random.shuffle(names)
    half = len(names) // 2
    for label, chosen in (("all", names), ("first half", names[:half]), ("second half", names[half:])):
        rows = [[guides[name].get(layer, 0.0) for layer in layers] + [len(nets[name].sinks) + 1] for name in chosen]
        values = [nets[name].cap for name in chosen]
        coefficients = numpy.linalg.lstsq(numpy.array(rows), numpy.array(values), rcond=None)[0]
        say(f"{label} ({len(chosen)} nets), fF/um and fF a pin: " + " ".join(
            f"{layer} {value:.4f}" for layer, value in zip(layers + ["pin"], coefficients)))


def main():
    parser = argparse.ArgumentParser(description="Compare estimated with extracted parasitics")
    commands = parser.add_subparsers(dest="command", required=True)
    sample = commands.add_parser("sample")
    sample.add_argument("spef")
    sample.add_argument("output")
    sample.add_argument("--count", type=int, default=1000)
    sample.add_argument("--seed", type=int, default=4)
    comparison = commands.add_parser("compare")
    comparison.add_argument("--def", dest="deffile", required=True)
    comparison.add_argument("--guides", required=True)
    comparison.add_argument("--extracted", required=True, help="prefix of the extracted session's output")
    comparison.add_argument("--extracted-spef", required=True)
    comparison.add_argument("--estimate", nargs=2, action="append", metavar=("LABEL", "PREFIX"), required=True)
    comparison.add_argument("--sample", required=True)
    comparison.add_argument("--top", type=int, default=300)
    comparison.add_argument("--show", type=int, default=8)
    fit = commands.add_parser("fit")
    fit.add_argument("--def", dest="deffile", required=True)
    fit.add_argument("--guides", required=True)
    fit.add_argument("--spef", required=True)
    fit.add_argument("--seed", type=int, default=4)
    args = parser.parse_args()
    if args.command == "sample":
        draw_sample(args.spef, args.count, args.seed, args.output)
    elif args.command == "fit":
        fit_layers(args.deffile, args.guides, args.spef, args.seed)
    else:
        compare(args)


if __name__ == "__main__":
    main()
