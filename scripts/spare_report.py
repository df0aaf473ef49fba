#!/usr/bin/env python3
import argparse
import math
import re
import sys
import traceback
from collections import Counter, defaultdict

ORIENTS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
SPARE_NAME = re.compile(r"spare_(\d\d)_(tie|[A-Za-z0-9]+_\d+)$")
REVISION_NAME = re.compile(r"eco2_revision_(\d+)_(high|low)$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*);\s*$", re.S)
PLACED = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\b")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SHOWN = 5


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"error: {message}")
        print("SPARES FAIL")
        sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def amount(number, singular, plural=None):
    return f"{number} {singular if number == 1 else plural or singular + 's'}"


def first(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


# LEF MACROS
def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path, encoding="ascii", errors="replace")
        except OSError as err:
            raise CheckError(f"cannot read LEF {path}: {err.strerror}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = {"class": "", "size": None, "pins": {}}
                    macros[words[1]] = macro
                    name, pin = words[1], None
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        macro = pin = None
                elif pin is not None:
                    if key in ("DIRECTION", "USE") and len(words) > 1:
                        macro["pins"][pin][key] = words[1].rstrip(";")
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    macro["pins"][pin] = {"DIRECTION": "INPUT", "USE": "SIGNAL"}
                elif key == "CLASS" and not macro["class"]:
                    macro["class"] = " ".join(w for w in words[1:] if w != ";")
                elif key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3].rstrip(";")))
    if not macros:
        raise CheckError("no MACRO in the LEF files")
    return macros


def signal_pins(macro, direction):
    pins = []
    for pin, attributes in macro["pins"].items():
        if attributes["USE"] in ("POWER", "GROUND"):
            continue
        is_output = attributes["DIRECTION"] == "OUTPUT"
        if is_output == (direction == "output"):
            pins.append(pin)
    return sorted(pins)


# DEF READING
# Routing and the sections the report does not use are skipped line by line, and only the
# nets that touch a spare or revision cell are kept, to read the full DEF in seconds.
def entries(lines, section, number):
    entry = None
    for line in lines:
        number[0] += 1
        text = line.strip()
        if text.startswith("END " + section):
            if entry is not None:
                raise CheckError(f"{section} entry before line {number[0]} has no ';'")
            return
        if entry is None:
            if not text:
                continue
            if not text.startswith("-"):
                raise CheckError(f"cannot parse {section} line {number[0]}: {text[:80]}")
            entry = [text, number[0]]
        else:
            entry[0] += " " + text
        if entry[0].endswith(";"):
            yield entry
            entry = None
    raise CheckError(f"END {section} is missing")


def read_components(lines, number, design):
    components = design["components"]
    for text, line in entries(lines, "COMPONENTS", number):
        match = COMPONENT.match(text)
        if not match:
            raise CheckError(f"cannot parse component at line {line}: {text[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if place:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in ORIENTS:
                raise CheckError(f"bad orientation {orient} at line {line}")
            components[name] = (master, x, y, orient)
        elif PLACED.search(rest):
            raise CheckError(f"cannot parse the place of component at line {line}: {text[:80]}")
        else:
            components[name] = (master, None, None, None)


def read_nets(lines, number, design, wanted):
    nets = design["nets"]
    pin_net = design["pin_net"]
    header = None
    for line in lines:
        number[0] += 1
        text = line.strip()
        if header is None:
            if text.startswith("- "):
                header = [text, number[0]]
            elif text.startswith("END NETS"):
                return
            else:
                continue
        else:
            header[0] += " " + text
        cut = len(header[0])
        for mark in ("+", ";"):
            index = header[0].find(mark)
            if index >= 0:
                cut = min(cut, index)
        if cut == len(header[0]):
            continue
        words = header[0][1:cut].split(None, 1)
        if not words:
            raise CheckError(f"net without a name at line {header[1]}")
        connections = words[1] if len(words) > 1 else ""
        members = CONNECTION.findall(connections)
        if CONNECTION.sub("", connections).strip():
            raise CheckError(f"cannot parse the connections of net at line {header[1]}: {header[0][:80]}")
        design["net_count"] += 1
        if any(wanted(instance) for instance, _ in members):
            nets[words[0]] = members
            for instance, pin in members:
                if instance != "PIN" and wanted(instance):
                    pin_net[(instance, pin)] = words[0]
        header = None
    raise CheckError("END NETS is missing")


def read_def(path, wanted):
    design = {"units": None, "die": None, "regions": {}, "components": {}, "nets": {},
              "pin_net": {}, "net_count": 0, "declared": {}}
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as err:
        raise CheckError(f"cannot read DEF {path}: {err.strerror}")
    number = [0]
    with handle:
        lines = iter(handle)
        for line in lines:
            number[0] += 1
            if not line.startswith(("UNITS", "DIEAREA", "REGIONS", "COMPONENTS", "NETS")):
                continue
            words = line.split()
            if words[0] == "UNITS":
                if len(words) < 4 or words[1:3] != ["DISTANCE", "MICRONS"]:
                    raise CheckError(f"cannot parse UNITS at line {number[0]}")
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) < 2:
                    raise CheckError(f"cannot parse DIEAREA at line {number[0]}")
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
                section = words[0]
                if len(words) < 2 or not words[1].isdigit():
                    raise CheckError(f"cannot parse the {section} header at line {number[0]}")
                design["declared"][section] = int(words[1])
                if section == "COMPONENTS":
                    read_components(lines, number, design)
                elif section == "NETS":
                    read_nets(lines, number, design, wanted)
                else:
                    for text, start in entries(lines, "REGIONS", number):
                        points = [(int(x), int(y)) for x, y in POINT.findall(text.split("+")[0])]
                        if not points or len(points) % 2:
                            raise CheckError(f"cannot parse region at line {start}: {text[:80]}")
                        boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                                 for a, b in zip(points[0::2], points[1::2])]
                        design["regions"][text.split()[1]] = boxes

    missing = [name for name, key in (("UNITS", "units"), ("DIEAREA", "die")) if design[key] is None]
    missing += [name for name in ("COMPONENTS", "NETS") if name not in design["declared"]]
    if missing:
        raise CheckError(f"DEF section missing: {', '.join(missing)}")
    if len(design["components"]) != design["declared"]["COMPONENTS"]:
        raise CheckError(f"COMPONENTS declares {design['declared']['COMPONENTS']} entries, "
                         f"{len(design['components'])} read")
    if design["net_count"] != design["declared"]["NETS"]:
        raise CheckError(f"NETS declares {design['declared']['NETS']} entries, {design['net_count']} read")
    return design


# GEOMETRY
def make_box(design, macros, name):
    master, x, y, orient = design["components"][name]
    if x is None:
        raise CheckError(f"{plain(name)} is not placed")
    width, height = (round(size * design["units"]) for size in macros[master]["size"])
    if orient in ROTATED:
        width, height = height, width
    return (x, y, x + width, y + height)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def within(inner, outer):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


def parse_mix(text, macros):
    mix = {}
    for item in text.split(","):
        master, _, count = item.strip().partition("=")
        if not count.strip().isdigit() or int(count) < 1:
            raise CheckError(f"bad --mix entry '{item.strip()}'")
        if master not in macros:
            raise CheckError(f"--mix master {master} is not in the LEFs")
        mix[master] = int(count)
    return mix


def numbers(text, count, option):
    try:
        values = [float(word) for word in text.split()]
    except ValueError:
        values = []
    if len(values) != count:
        raise CheckError(f"{option} needs {count} numbers in um, got '{text}'")
    return values


# CHECKS
class Report:
    def __init__(self, args):
        self.args = args
        self.failures = []
        self.macros = read_lef(args.lef)
        self.mix = parse_mix(args.mix, self.macros)
        if args.tie_master not in self.mix:
            raise CheckError(f"--mix holds no {args.tie_master} for the tie")
        self.ir_boxes = [numbers(text, 4, "--ir-box") for text in args.ir_box]
        self.halo = numbers(args.halo, 2, "--halo")
        self.exclude = re.compile(args.exclude)

        self.design = read_def(args.def_file, lambda name: name.startswith(("spare_", "eco2_revision_")))
        self.units = self.design["units"]
        self.components = self.design["components"]
        self.pin_net = self.design["pin_net"]
        self.nets = self.design["nets"]
        unknown = {master for master, _, _, _ in self.components.values() if master not in self.macros}
        if unknown:
            raise CheckError(f"masters not in the LEFs: {first(unknown)}")
        unsized = {master for master, _, _, _ in self.components.values() if self.macros[master]["size"] is None}
        if unsized:
            raise CheckError(f"masters without SIZE in the LEFs: {first(unsized)}")
        self.boxes = {}

    def fail(self, message):
        self.failures.append(message)
        print(f"  FAIL {message}")

    def master(self, name):
        return self.macros[self.components[name][0]]

    def box(self, name):
        if name not in self.boxes:
            self.boxes[name] = make_box(self.design, self.macros, name)
        return self.boxes[name]

    def distance(self, a, b):
        return math.dist(centre(self.box(a)), centre(self.box(b))) / self.units

    # spare count and clusters
    def clusters(self):
        components = self.components
        spares = sorted(name for name in components if name.startswith("spare_"))
        clusters = defaultdict(list)
        malformed = []
        for name in spares:
            match = SPARE_NAME.match(name)
            if match:
                clusters[match.group(1)].append(name)
            else:
                malformed.append(name)
        by_master = Counter(components[name][0] for name in spares)
        print(f"spares: {len(spares)} cells"
              + "".join(f", {master} {count}" for master, count in sorted(by_master.items())))
        if not spares:
            self.fail("no spare cell in the DEF")
            return spares, clusters
        if malformed:
            self.fail(f"{len(malformed)} spare names are neither spare_<CC>_<kind>_<i> nor spare_<CC>_tie: "
                      f"{first(malformed)}")

        sizes = Counter(len(cells) for cells in clusters.values())
        print(f"clusters: {len(clusters)} (expected {self.args.clusters}), "
              + ", ".join(f"{amount(size, 'cell')} in {count}" for size, count in sorted(sizes.items()))
              + f" (mix {sum(self.mix.values())})")
        if len(clusters) != self.args.clusters:
            self.fail(f"{len(clusters)} clusters, expected {self.args.clusters}")
        off_mix = [cluster for cluster, cells in clusters.items()
                   if Counter(components[name][0] for name in cells) != Counter(self.mix)]
        if off_mix:
            self.fail(f"{len(off_mix)} clusters differ from the mix: {first(off_mix)}")
        no_tie = [cluster for cluster in clusters if f"spare_{cluster}_tie" not in components]
        if no_tie:
            self.fail(f"clusters without spare_<CC>_tie: {first(no_tie)}")
        wrong_tie = [cluster for cluster in clusters if cluster not in no_tie
                     and components[f"spare_{cluster}_tie"][0] != self.args.tie_master]
        if wrong_tie:
            self.fail(f"clusters whose tie is not {self.args.tie_master}: {first(wrong_tie)}")
        return spares, clusters

    # control register reach
    def reach(self, clusters):
        if not clusters:
            self.fail("no cluster to measure the control registers from")
            return
        centres = {}
        for cluster, cells in sorted(clusters.items()):
            points = [centre(self.box(name)) for name in cells]
            centres[cluster] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        spread, cell, cluster = max((math.dist(centre(self.box(name)), centres[cluster]) / self.units, name, cluster)
                                    for cluster, cells in clusters.items() for name in cells)
        print(f"widest cluster: {cluster}, {cell} at {spread:.2f} um from the cluster centre")

        def bus(name):
            return re.sub(r"\[\d+\]$", "", re.sub(r"\$[^$]*$", "", plain(name)))

        registers = [name for name, (master, _, _, _) in self.components.items()
                     if master.startswith(("DFF", "SDF")) and not name.startswith("spare_")]
        widths = Counter(bus(name) for name in registers)
        control = [name for name in registers
                   if widths[bus(name)] <= self.args.bus_width and not self.exclude.search(plain(name))]
        if not control:
            self.fail(f"no control register among {len(registers)} registers")
            return
        reach = []
        for name in control:
            point = centre(self.box(name))
            cluster = min(centres, key=lambda c: math.dist(point, centres[c]))
            reach.append((math.dist(point, centres[cluster]) / self.units, name, cluster))
        # registers in the full channel have their own limit
        x0, y0, x1, y1 = (float(v) * self.units for v in self.args.full_channel.split())
        inside = {name for name in control if x0 <= centre(self.box(name))[0] <= x1
                  and y0 <= centre(self.box(name))[1] <= y1}
        outer = [entry for entry in reach if entry[1] not in inside]
        channel = [entry for entry in reach if entry[1] in inside]
        far, name, cluster = max(outer)
        print(f"control registers: {len(control)} in {len({bus(n) for n in control})} buses, "
              f"farthest {plain(name)} at {far:.2f} um from cluster {cluster} (limit {self.args.reach:g})")
        beyond = [plain(name) for span, name, _ in outer if span > self.args.reach]
        if beyond:
            self.fail(f"{len(beyond)} control registers beyond {self.args.reach:g} um: {first(beyond)}")
        if channel:
            far, name, cluster = max(channel)
            over = sum(1 for span, _, _ in channel if span > self.args.reach)
            print(f"full channel: {len(channel)} control registers, {over} beyond {self.args.reach:g} um, "
                  f"farthest {plain(name)} at {far:.2f} um from cluster {cluster} (limit {self.args.full_channel_reach:g})")
            if far > self.args.full_channel_reach:
                self.fail(f"a control register of the full channel is {far:.2f} um from a cluster")

    # ties and open outputs
    def ties(self, clusters):
        pin_net = self.pin_net
        inputs = tied = outputs = open_outputs = 0
        floating, elsewhere, driving, extra = [], [], [], []
        for cluster, cells in sorted(clusters.items()):
            tie = f"spare_{cluster}_tie"
            tie_net = None
            allowed = set()
            if tie in self.components:
                for pin in signal_pins(self.master(tie), "output"):
                    tie_net = tie_net or pin_net.get((tie, pin))
                    allowed.add((tie, pin))
                if tie_net is None:
                    floating.append(f"{tie}/output")
            for name in cells:
                if name == tie:
                    continue
                for pin in signal_pins(self.master(name), "input"):
                    inputs += 1
                    allowed.add((name, pin))
                    net = pin_net.get((name, pin))
                    if net is None:
                        floating.append(f"{name}/{pin}")
                    elif net != tie_net:
                        elsewhere.append(f"{name}/{pin} on {plain(net)}")
                    else:
                        tied += 1
                for pin in signal_pins(self.master(name), "output"):
                    outputs += 1
                    if (name, pin) in pin_net:
                        driving.append(f"{name}/{pin} on {plain(pin_net[(name, pin)])}")
                    else:
                        open_outputs += 1
            if tie_net is not None:
                extra += [f"{plain(instance)}/{pin} on {plain(tie_net)}"
                          for instance, pin in self.nets[tie_net] if (instance, pin) not in allowed]
        unknown = [f"{instance}/{pin}" for instance, pin in pin_net
                   if instance.startswith("spare_") and pin not in self.master(instance)["pins"]]
        print(f"ties: {tied} of {inputs} spare inputs on their own cluster's tie, "
              f"{open_outputs} of {outputs} spare outputs open, {len(extra)} other pins on tie nets")
        for label, offenders in (("floating spare inputs or ties", floating),
                                 ("spare inputs off their own tie", elsewhere),
                                 ("spare outputs on a net", driving),
                                 ("pins on a tie net that are not its cluster's spare inputs", extra),
                                 ("spare pins unknown to the LEF", unknown)):
            if offenders:
                self.fail(f"{len(offenders)} {label}: {first(offenders)}")

    # keep-out
    def keep_out(self, spares):
        units = self.units
        die = self.design["die"]
        outside = [name for name in spares if not within(self.box(name), die)]
        if outside:
            self.fail(f"{len(outside)} spare cells outside the die: {first(outside)}")

        halo_x, halo_y = (round(value * units) for value in self.halo)
        blocks = [name for name in self.components if self.master(name)["class"].startswith("BLOCK")]
        boxes = [(f"region {name}", box) for name, region in self.design["regions"].items() for box in region]
        boxes += [("the IR box", tuple(round(value * units) for value in box)) for box in self.ir_boxes]
        for name in blocks:
            x0, y0, x1, y1 = self.box(name)
            boxes.append((f"macro {plain(name)}", (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
        inside = {}
        for name in spares:
            for label, box in boxes:
                if overlaps(self.box(name), box):
                    inside.setdefault(name, label)
        print(f"keep-out: {amount(len(inside), 'spare cell')} in "
              f"{amount(len(self.design['regions']), 'region')}, {amount(len(self.ir_boxes), 'IR box', 'IR boxes')} "
              f"and {amount(len(blocks), 'macro')} with a halo of {self.halo[0]:g} x {self.halo[1]:g} um")
        if inside:
            self.fail(f"{len(inside)} spare cells in a keep-out: "
                      f"{first(f'{name} in {label}' for name, label in inside.items())}")

    # revision cells
    def revision(self):
        bits = self.args.revision_bits
        found = {int(match.group(1)) for match in map(REVISION_NAME.match, self.components) if match}
        unexpected = sorted(k for k in found if k >= bits)
        if unexpected:
            self.fail(f"revision cells beyond the {bits} bits, for k = {', '.join(map(str, unexpected))}")
        for k in range(bits):
            bit = f"bit {16 + k}"
            ties = {level: f"eco2_revision_{k}_{level}" for level in ("high", "low")}
            missing = [name for name in ties.values() if name not in self.components]
            if missing:
                self.fail(f"{bit}: {first(missing)} missing")
                continue
            loads = {}
            for level, name in ties.items():
                kind = self.master(name)["class"]
                if kind != ("CORE TIEHIGH" if level == "high" else "CORE TIELOW"):
                    self.fail(f"{bit}: {name} is {self.components[name][0]} of class {kind or 'none'}")
                loads[level] = []
                for pin in signal_pins(self.master(name), "output"):
                    net = self.pin_net.get((name, pin))
                    if net is not None:
                        loads[level] += [member for member in self.nets[net] if member != (name, pin)]
            used = [level for level in ties if loads[level]]
            if len(used) != 1:
                self.fail(f"{bit}: {len(used)} of its two ties drive a load")
                continue
            level = used[0]
            ports = [pin for instance, pin in loads[level] if instance == "PIN"]
            if ports:
                self.fail(f"{bit}: {ties[level]} drives a port ({first(ports)})")
                continue
            names = sorted({instance for instance, _ in loads[level]})
            spans = {side: max(self.distance(load, ties[side]) for load in names) for side in ties}
            print(f"revision {bit}: {level} tie used, load {first(map(plain, names))}, "
                  f"load to high {spans['high']:.2f} um, to low {spans['low']:.2f} um")
            if max(spans.values()) > self.args.revision_reach:
                self.fail(f"{bit}: a tie stands more than {self.args.revision_reach:g} um from its load")

            # A load that also takes another tie would keep that input when the bit moves.
            for load in names:
                for pin in signal_pins(self.master(load), "input"):
                    net = self.pin_net.get((load, pin))
                    if net is None:
                        continue
                    drivers = [instance for instance, _ in self.nets[net]
                               if instance != load and instance != "PIN"
                               and self.master(instance)["class"] in ("CORE TIEHIGH", "CORE TIELOW")]
                    others = [name for name in drivers if not REVISION_NAME.match(name)]
                    if others:
                        self.fail(f"{bit}: {plain(load)}/{pin} takes tie {plain(others[0])}, not a revision tie")


def run(args):
    report = Report(args)
    spares, clusters = report.clusters()
    if spares:
        report.reach(clusters)
        report.ties(clusters)
        report.keep_out(spares)
    report.revision()
    return report.failures


def main():
    parser = Parser(description="Report on the spare clusters and revision cells of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--mix", required=True, help="cells of a cluster, MASTER=N,MASTER=N,...")
    parser.add_argument("--clusters", type=int, required=True, help="expected number of clusters")
    parser.add_argument("--reach", type=float, default=25.0,
                        help="largest distance from a control register to its nearest cluster (um)")
    parser.add_argument("--full-channel", required=True, metavar="'X0 Y0 X1 Y1'",
                        help="box in um of a channel without free sites, whose registers have their own limit")
    parser.add_argument("--full-channel-reach", type=float, required=True,
                        help="largest distance from a register of the full channel to its nearest cluster (um)")
    parser.add_argument("--ir-box", action="append", required=True, metavar="'X0 Y0 X1 Y1'",
                        help="keep-out box in um; may be repeated")
    parser.add_argument("--halo", required=True, metavar="'X Y'", help="macro halo in um")
    parser.add_argument("--revision-bits", type=int, default=16)
    parser.add_argument("--revision-reach", type=float, default=10.0,
                        help="largest distance from a revision bit's load to each of its ties (um)")
    parser.add_argument("--bus-width", type=int, default=16,
                        help="widest register bus that counts as control")
    parser.add_argument("--exclude", default=r"/u_multiply_|/u_cordic/|/g_lane\[",
                        help="regex of register names that are not control registers")
    parser.add_argument("--tie-master", default="TIELOx1_ASAP7_75t_R")
    args = parser.parse_args()

    try:
        failures = run(args)
    except CheckError as err:
        print(f"error: {err}")
        failures = [str(err)]
    except Exception:
        print("error: the report crashed")
        traceback.print_exc(file=sys.stdout)
        failures = ["crash"]
    print("SPARES FAIL" if failures else "SPARES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
