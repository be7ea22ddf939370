#!/usr/bin/env python3
import fnmatch
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.3
ASPECT_TOLERANCE = 0.01
PAIR_CHANNEL = (10.0, 12.0)
SEQ_CHANNEL = (18.0, 22.0)
LINK_STRIP = 12.0
SNAP = 0.28                     # one row height plus rounding
M4_PITCH = 0.048                # macro pins sit on the M4 tracks
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYERS = {"M8", "M9"}
CORE_CHAINS = 16
LINK_CHAINS = 1
SPARE_CLUSTERS = 36
SPARE_REACH = 30.0              # um, x plus y, from a cell's centre to a cluster's centre
SPARE_SPREAD = 6.0              # um, x plus y, from a spare's centre to its cluster's centre
REVISION_REACH = 10.0           # um, x plus y, from a revision tie pair to the cell it feeds
SPARE = re.compile(r"^spare_([a-z]+\d*)_([a-z0-9]+)_(\d+)$")
REVISION_LOW = re.compile(r"^u_config\.u_metal_revision\.g_bit\[(\d+)\]\.u_low$")
REVISION_TIE = re.compile(r"^u_config\.u_metal_revision\.g_bit\[(\d+)\]\.u_(low|high)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

SETUP = "flow/arlb/setup.tcl"
PIN_ORDER = "flow/arlb/pin_order.tcl"
POWER_GRID = "flow/arlb/power_grid.tcl"
TECH = "build/tech/tech.tcl"

failures = []


def check(condition, text):
    print(("PASS " if condition else "FAIL ") + text)
    if not condition:
        failures.append(text)


# SETTINGS
def tcl_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def tcl_lists(path):
    text = open(path).read()
    return {name: re.findall(r"\S+", body) for name, body in re.findall(r"set\s+(\w+)\s+\[list\s+([^\]]*)\]", text)}


# LEF
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, pin = words[1], None
                pins[name] = {}
            elif name and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                pins[name][pin] = words[1]
            elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[name].pop(pin, None)
                pin = None
    return pins


# DEF
class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.read(path)

    def read(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, _, step, _ = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu, (y + 270) / self.dbu))
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            self.components[self.unescape(name)] = (master, location)
        section = self.section(text, "PINS")
        for match in re.finditer(r"-\s+(\S+)\s+\+ NET(.*?);", section, re.S):
            name, rest = match.groups()
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            box = None
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                x1, y1, x2, y2 = (int(layer.group(k)) for k in range(2, 6))
                box = tuple(value / self.dbu for value in (x + x1, y + y1, x + x2, y + y2))
            self.pins[self.unescape(name)] = (layer.group(1) if layer else None, box)
        section = self.section(text, "BLOCKAGES")
        for match in re.finditer(r"PLACEMENT\s+\+ SOFT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section):
            self.blockages.append(tuple(int(value) / self.dbu for value in match.groups()))
        section = self.section(text, "SPECIALNETS")
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section))
        section = self.section(text, "NETS")
        for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            name, rest = match.groups()
            rest = rest.split("+", 1)[0]
            pins = [(self.unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
            self.nets[self.unescape(name)] = pins

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            raise SystemExit("check_floorplan: no %s section" % name)
        return match.group(1)

    @staticmethod
    def unescape(name):
        return name.replace("\\", "")


def box_of(design, sizes, name):
    master, (x, y, orientation) = design.components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b, tolerance=0.01):
    return abs(a - b) <= tolerance


def used_spares(path):
    used = set()
    with open(path) as changes:
        for line in changes:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit("check_floorplan: %s: unreadable line %r" % (path, line))
            if SPARE.match(fields[2]):
                used.add(fields[2])
    if not used:
        raise SystemExit("check_floorplan: %s names no spare cell" % path)
    return used


def main():
    # An ECO layout names its changes file, whose spares are wired into the function.
    used = set()
    if len(sys.argv) > 2 and sys.argv[-2] == "--used":
        used = used_spares(sys.argv[-1])
        del sys.argv[-2:]
    if len(sys.argv) not in (3, 4):
        raise SystemExit("usage: check_floorplan.py FLOORPLAN_DEF PLACED_DEF [EARLIER_PLACED_DEF] [--used CHANGES]")
    settings = tcl_settings(SETUP)
    lists = tcl_lists(TECH)
    sizes = read_lef_sizes(lists["cell_lefs"] + lists["macro_lefs"])
    macro_masters = set(lists["macro_masters"])
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])

    floorplan = Def(sys.argv[1])
    placed = Def(sys.argv[2])
    die = placed.die
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    # OUTLINE
    check(float(settings["utilization"]) * 100 == UTILIZATION and float(settings["aspect"]) == ASPECT,
          "flow settings: utilization %s, aspect %s" % (settings["utilization"], settings["aspect"]))
    cell_area = 0.0
    macro_area = 0.0
    for master, _ in floorplan.components.values():
        if master not in sizes:
            raise SystemExit("check_floorplan: no LEF size for %s" % master)
        width, height = sizes[master]
        if master in macro_masters:
            macro_area += width * height
        elif not master.startswith("TAPCELL"):
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "utilization at the start of placement %.1f%% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)"
          % (utilization, cell_area, macro_area, core_width, core_height))
    aspect = core_width / core_height
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "core aspect %.3f" % aspect)

    # MACROS
    macros = {name: placed.components[name] for name in placed.components
              if placed.components[name][0] in macro_masters}
    moved = [name for name in macros if floorplan.components.get(name) != placed.components[name]]
    check(not moved, "macros where the floorplan put them%s" % (": moved " + " ".join(moved[:4]) if moved else ""))
    unplaced = [name for name, (_, location) in macros.items() if location is None]
    check(not unplaced, "every macro placed")
    if unplaced:
        return
    boxes = {name: box_of(placed, sizes, name) for name in macros}
    off_track = [name for name, box in boxes.items() if round(box[1] * 1000) % round(M4_PITCH * 1000)]
    check(not off_track, "macro pins on the M4 tracks%s" % (": " + " ".join(off_track[:4]) if off_track else ""))

    lanes = {}
    for lane in (0, 1):
        patterns = settings["lane%d_banks" % lane].strip("{}").split()
        names = [name for name in macros if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]
        lanes[lane] = sorted(names, key=lambda name: boxes[name][0])
        check(len(names) == 6 and all(macros[name][0] == "fakeram_256x64" for name in names),
              "lane %d has six path banks" % lane)
    if any(len(names) != 6 for names in lanes.values()):
        return
    check(all(near(boxes[name][1], core[1], M4_PITCH) for name in lanes[0]), "lane 0 banks flush with the south core edge")
    check(all(near(boxes[name][3], core[3] - LINK_STRIP, SNAP) for name in lanes[1]),
          "lane 1 banks below a %.0f um link strip" % LINK_STRIP)
    for lane, names in lanes.items():
        orientations = [macros[name][1][2] for name in names]
        check(orientations == ["FN", "N"] * 3, "lane %d banks face in pairs (%s)" % (lane, " ".join(orientations)))
        for index in range(5):
            gap = boxes[names[index + 1]][0] - boxes[names[index]][2]
            if index % 2 == 0:
                check(PAIR_CHANNEL[0] <= gap <= PAIR_CHANNEL[1], "lane %d pair channel %.2f um" % (lane, gap))
            else:
                check(near(gap, 2 * halo, 0.06), "lane %d back-to-back gap %.2f um" % (lane, gap))

    seq = sorted((name for name in macros if macros[name][0] == "fakeregfile_128x64"), key=lambda name: boxes[name][0])
    check(len(seq) == 8, "eight sequence banks")
    if len(seq) == 8:
        west, east = seq[:4], seq[4:]
        check(all(macros[name][1][2] == "FN" for name in west) and all(macros[name][1][2] == "N" for name in east),
              "sequence columns face each other")
        check(len({boxes[name][0] for name in west}) == 1 and len({boxes[name][0] for name in east}) == 1,
              "sequence banks stand in two columns")
        channel = boxes[east[0]][0] - boxes[west[0]][2]
        check(SEQ_CHANNEL[0] <= channel <= SEQ_CHANNEL[1], "sequence channel %.2f um" % channel)
        check(near(min(boxes[name][1] for name in seq), core[1], M4_PITCH), "sequence columns flush with the south core edge")
        path_right = max(boxes[name][2] for names in lanes.values() for name in names)
        check(boxes[west[0]][0] > path_right, "sequence columns east of the path rows")

    # KEEP-OUTS
    channels = []
    for names in lanes.values():
        for index in (0, 2, 4):
            left, right = boxes[names[index]], boxes[names[index + 1]]
            channels.append((left[2], left[1], right[0], left[3]))
    covered = [any(all(near(a, b, 0.06) for a, b in zip(channel, blockage)) for blockage in placed.blockages)
               for channel in channels]
    check(all(covered), "soft blockage over each of the %d pair channels" % len(channels))
    halos = [(box[0] - halo + 0.001, box[1] - halo + 0.001, box[2] + halo - 0.001, box[3] + halo - 0.001)
             for box in boxes.values()]
    bad_rows = [row for row in placed.rows if any(overlaps(row, box) for box in halos)]
    check(not bad_rows, "no row inside a macro halo of %.2f um" % halo)
    intruders = []
    for name, (master, location) in placed.components.items():
        if master in macro_masters or location is None:
            continue
        width, height = sizes[master]
        box = (location[0], location[1], location[0] + width, location[1] + height)
        if any(overlaps(box, halo_box) for halo_box in halos):
            intruders.append(name)
    check(not intruders, "no cell inside a macro halo%s" % (": " + " ".join(intruders[:4]) if intruders else ""))

    # PINS
    groups = re.findall(r"\{(west|east|north|south)\s+([\d.]+)\s+([\d.]+)\s+([^}]*)\}", open(PIN_ORDER).read())
    wrong_side = []
    out_of_order = []
    listed = set()
    for side, _, _, words in groups:
        names = []
        for word in words.split():
            match = re.match(r"(.*)\[(\d+):(\d+)\]$", word)
            if match:
                first, last = int(match.group(2)), int(match.group(3))
                step = 1 if last >= first else -1
                names += ["%s[%d]" % (match.group(1), bit) for bit in range(first, last + step, step)]
            else:
                names.append(word)
        positions = []
        for name in names:
            listed.add(name)
            layer, box = placed.pins.get(name, (None, None))
            if box is None:
                wrong_side.append(name)
                continue
            touches = {"west": near(box[0], die[0]), "east": near(box[2], die[2]),
                       "south": near(box[1], die[1]), "north": near(box[3], die[3])}
            if not touches[side]:
                wrong_side.append(name)
            positions.append(box[1] if side in ("west", "east") else box[0])
        if positions != sorted(positions):
            out_of_order.append(side + " " + names[0])
    signal_pins = {name for name in placed.pins if name not in ("VDD", "VSS")}
    check(not wrong_side, "pins on the sides of the pin order%s" % (": " + " ".join(wrong_side[:4]) if wrong_side else ""))
    check(not out_of_order, "pins in the order of the pin order%s" % (": " + "; ".join(out_of_order) if out_of_order else ""))
    check(signal_pins == listed, "pin order covers every port (%d ports, %d listed)" % (len(signal_pins), len(listed)))
    high = [name for name in signal_pins if placed.pins[name][0] and int(placed.pins[name][0][1:]) > TOP_SIGNAL_LAYER]
    check(not high, "signal pins on M%d or below" % TOP_SIGNAL_LAYER)

    # LAYERS
    top_signal = settings["signal_layers"].split("-")[-1]
    check(top_signal == "M%d" % TOP_SIGNAL_LAYER, "routing layers end at %s" % top_signal)
    grid = open(POWER_GRID).read()
    grid_layers = set(re.findall(r"add_pdn_stripe -grid core -layer (M\d+)", grid))
    check(SUPPLY_LAYERS <= grid_layers and SUPPLY_LAYERS <= placed.special_layers,
          "supply mesh on M8 and M9 (grid script %s, layout %s)"
          % (" ".join(sorted(grid_layers)), " ".join(sorted(placed.special_layers))))
    supply_pins = {placed.pins[name][0] for name in ("VDD", "VSS") if name in placed.pins}
    check(supply_pins == {"M9"}, "supply pins on M9")

    # SCAN
    excluded = settings["scan_excluded"].strip("{}").split()
    masters = {name: master for name, (master, _) in placed.components.items()}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDFH") and not SPARE.match(name)}
    plain = [name for name, master in masters.items()
             if master.startswith("DFFHQN") and not any(fnmatch.fnmatch(name, pattern) for pattern in excluded)]
    check(scan_flops and not plain, "scan flops swapped (%d scan, %d plain flops left outside the exclusions)"
          % (len(scan_flops), len(plain)))
    trace_chains(placed, masters, scan_flops)

    # SPARE CELLS
    check_spares(placed, sizes, read_lef_pins(lists["cell_lefs"]), settings, macro_masters, used)
    if len(sys.argv) == 4:
        earlier = Def(sys.argv[3])
        kept = [name for name in earlier.components if SPARE.match(name) or REVISION_TIE.match(name)]
        moved = [name for name in kept if placed.components.get(name) != earlier.components[name]]
        check(kept and not moved, "%d spare and revision tie cells as placed in %s%s"
              % (len(kept), sys.argv[3], ": not " + " ".join(sorted(moved)[:4]) if moved else ""))


# SPARE CELLS
def centre(design, sizes, name):
    master, (x, y, _) = design.components[name]
    width, height = sizes[master]
    return (x + width / 2, y + height / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_spares(design, sizes, lef_pins, settings, macro_masters, used):
    words = settings["spare_mix"].strip("{}").split()
    mix = {"%s_ASAP7_75t_R" % size: int(count) for size, count in zip(words[::2], words[1::2])}
    clusters = defaultdict(dict)
    for name, (master, location) in design.components.items():
        match = SPARE.match(name)
        if match and location is not None:
            clusters[match.group(1)][name] = master
    check(len(clusters) == SPARE_CLUSTERS, "%d spare clusters, %d expected" % (len(clusters), SPARE_CLUSTERS))
    spares = {name: master for cells in clusters.values() for name, master in cells.items()}

    wrong_mix = []
    for cluster, cells in sorted(clusters.items()):
        counts = defaultdict(int)
        for master in cells.values():
            counts[master] += 1
        if counts != mix:
            wrong_mix.append(cluster)
    check(clusters and not wrong_mix, "every spare cluster holds the mix of %d cells%s"
          % (sum(mix.values()), ": not " + " ".join(wrong_mix[:6]) if wrong_mix else ""))
    other_vt = [name for name, master in spares.items() if not master.endswith("_ASAP7_75t_R")]
    check(spares and not other_vt, "every spare cell RVT (%d cells)%s"
          % (len(spares), ": not " + " ".join(sorted(other_vt)[:4]) if other_vt else ""))

    # Ties and open outputs
    pins_of = defaultdict(dict)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst in spares:
                pins_of[inst][pin] = net
    drivers = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst in spares and lef_pins.get(spares[inst], {}).get(pin) == "OUTPUT":
                drivers[net] = inst
    untied = []
    driven = []
    unknown = sorted(used - set(spares))
    check(not unknown, "every spare that the ECO names is placed%s"
          % (": not " + " ".join(unknown[:4]) if unknown else ""))
    wired = []
    for name in sorted(used & set(spares)):
        master = spares[name]
        for pin, direction in lef_pins.get(master, {}).items():
            net = pins_of[name].get(pin)
            tie = drivers.get(net)
            if direction == "INPUT" and (net is None or (tie and spares[tie].startswith("TIE"))):
                wired.append("%s/%s" % (name, pin))
            elif direction == "OUTPUT" and (net is None or len(design.nets[net]) < 2):
                wired.append("%s/%s" % (name, pin))
    if used:
        check(not wired, "%d spares wired in by the ECO, inputs off the ties and outputs loaded%s"
              % (len(used), ": not " + " ".join(wired[:4]) if wired else ""))
    for name, master in sorted(spares.items()):
        if name in used:
            continue
        cluster = SPARE.match(name).group(1)
        for pin, direction in lef_pins.get(master, {}).items():
            net = pins_of[name].get(pin)
            if direction == "INPUT":
                tie = drivers.get(net)
                if not tie or not spares[tie].startswith(("TIELO", "TIEHI")) or SPARE.match(tie).group(1) != cluster:
                    untied.append("%s/%s" % (name, pin))
            elif direction == "OUTPUT" and net is not None:
                loads = [item for item in design.nets[net] if item != (name, pin)]
                tie_loads = master.startswith("TIE") and all(
                    inst in spares and SPARE.match(inst).group(1) == cluster for inst, _ in loads)
                if loads and not tie_loads:
                    driven.append("%s/%s" % (name, pin))
    check(spares and not untied, "every free spare input tied in its own cluster%s"
          % (": not " + " ".join(untied[:4]) if untied else ""))
    check(spares and not driven, "every free spare output open%s" % (": not " + " ".join(driven[:4]) if driven else ""))

    # Distance from the cells of the function
    centres = {}
    spread = []
    for cluster, cells in clusters.items():
        points = [centre(design, sizes, name) for name in cells]
        middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        if cluster not in wrong_mix:
            centres[cluster] = middle
        if max(distance(point, middle) for point in points) > SPARE_SPREAD:
            spread.append(cluster)
    check(clusters and not spread, "every spare within %.0f um of its cluster centre%s"
          % (SPARE_SPREAD, ": not in " + " ".join(sorted(spread)[:6]) if spread else ""))
    worst = (0.0, None)
    count = 0
    for name, (master, location) in design.components.items():
        if location is None or master in macro_masters or master.startswith(PHYSICAL) or name in spares:
            continue
        count += 1
        point = centre(design, sizes, name)
        nearest = min((distance(point, middle) for middle in centres.values()), default=float("inf"))
        if nearest > worst[0]:
            worst = (nearest, name)
    check(centres and worst[0] <= SPARE_REACH, "every one of %d cells within %.0f um of a full spare cluster "
          "(farthest %.2f um, %s)" % (count, SPARE_REACH, worst[0], worst[1]))

    # Metal revision tie pairs
    pairs = {}
    for name in design.components:
        match = REVISION_LOW.match(name)
        if match:
            pairs[int(match.group(1))] = (name, name[:-len("u_low")] + "u_high")
    apart = []
    far = []
    for bit, (low, high) in sorted(pairs.items()):
        if high not in design.components or design.components[low][1] is None or design.components[high][1] is None:
            apart.append(str(bit))
            continue
        low_box = box_of(design, sizes, low)
        high_box = box_of(design, sizes, high)
        if not (near(low_box[1], high_box[1], 0.001) and
                (near(low_box[2], high_box[0], 0.001) or near(high_box[2], low_box[0], 0.001))):
            apart.append(str(bit))
        loads = [inst for cell in (low, high) for net, pins in design.nets.items() if (cell, "L") in pins or
                 (cell, "H") in pins for inst, _ in pins if inst not in (low, high)]
        if not loads or any(distance(centre(design, sizes, low), centre(design, sizes, inst)) > REVISION_REACH
                            for inst in loads):
            far.append(str(bit))
    check(len(pairs) == 8 and not apart, "%d metal revision tie pairs side by side%s"
          % (len(pairs), ": not bits " + " ".join(apart) if apart else ""))
    check(len(pairs) == 8 and not far, "metal revision ties within %.0f um of the cells they feed%s"
          % (REVISION_REACH, ": not bits " + " ".join(far) if far else ""))


# CHAINS
def trace_chains(design, masters, scan_flops):
    loads = defaultdict(list)
    outputs = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
            outputs[(inst, pin)] = net
    port_net = {pin: net for net, pins in design.nets.items() for inst, pin in pins if inst == "PIN"}

    def next_stop(net, chain):
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst == "PIN" and pin == "scan_out[%d]" % chain:
                    return ("end", None)
                if pin == "SI" and inst in scan_flops:
                    return ("flop", inst)
                if masters.get(inst, "").startswith(("BUF", "INV", "HB")) and pin == "A":
                    todo.append(outputs.get((inst, "Y")))
        return (None, None)

    chained = set()
    lengths = []
    for chain in range(CORE_CHAINS + LINK_CHAINS):
        net = port_net.get("scan_in[%d]" % chain)
        length = 0
        ended = False
        while net and length <= len(scan_flops):
            kind, inst = next_stop(net, chain)
            if kind == "end":
                ended = True
                break
            if kind != "flop" or inst in chained:
                break
            chained.add(inst)
            length += 1
            net = outputs.get((inst, "QN"))
        lengths.append(length)
        check(ended and length > 0, "chain %d runs from scan_in to scan_out through %d flops" % (chain, length))
    core = lengths[:CORE_CHAINS]
    check(core and max(core) - min(core) <= 1, "core chains balanced (%d to %d flops)" % (min(core), max(core)))
    check(chained == scan_flops, "every scan flop on one chain (%d of %d)" % (len(chained), len(scan_flops)))


if __name__ == "__main__":
    try:
        main()
    except (OSError, KeyError, ValueError) as error:
        print("FAIL check could not run: %s" % error)
        sys.exit(1)
    if failures:
        print("check_floorplan: %d failed" % len(failures))
        sys.exit(1)
    print("check_floorplan: all passed")
