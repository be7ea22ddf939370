#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHANGE_LAYERS = {'M2', 'M3', 'M4'}
CHANGE_CUTS = {'V1', 'V2', 'V3'}


def fail(message):
    sys.exit(f'splice: {message}')


# LEF AND DEF READING
def read_lefs(paths):
    vias = {}
    cells = {}
    for path in paths:
        lines = open(path).read().split('\n')
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ['PROPERTYDEFINITIONS']:
                while not lines[index].strip().startswith('END PROPERTYDEFINITIONS'):
                    index += 1
            elif words[:1] == ['VIA'] and len(words) >= 2:
                name = words[1]
                layers = []
                while not lines[index].strip().startswith(f'END {name}'):
                    found = re.match(r'\s*LAYER\s+(\S+)', lines[index])
                    if found:
                        layers.append(found.group(1))
                    index += 1
                vias[name] = layers
            elif words[:1] == ['MACRO']:
                name = words[1]
                pins = defaultdict(list)
                size = (0.0, 0.0)
                pin = None
                layer = None
                while not lines[index].strip().startswith(f'END {name}'):
                    text = lines[index].strip()
                    if text.startswith('SIZE'):
                        parts = text.split()
                        size = (float(parts[1]), float(parts[3]))
                    elif text.startswith('PIN '):
                        pin = text.split()[1]
                    elif text.startswith('LAYER') and pin:
                        layer = text.split()[1]
                    elif text.startswith('RECT') and pin:
                        x1, y1, x2, y2 = (float(value) for value in text.split()[1:5])
                        pins[pin].append((layer, x1, y1, x2, y2))
                    elif text.startswith('END ') and pin and text.split()[1] == pin:
                        pin = None
                    index += 1
                cells[name] = (size, pins)
            index += 1
    return vias, cells


def layer_widths(paths):
    widths = {}
    for path in paths:
        layer = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['LAYER'] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ['END'] and words[1:] == [layer]:
                layer = None
            elif words[:1] == ['WIDTH'] and layer and layer not in widths:
                widths[layer] = round(float(words[1]) * 1000)
    return widths


def def_vias(text):
    vias = {}
    section = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', text, re.S | re.M)
    if section:
        for entry in section.group(1).split(';'):
            found = re.search(r'-\s+(\S+)', entry)
            if not found:
                continue
            layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', entry)
            if layers:
                vias[found.group(1)] = list(layers.groups())
            else:
                vias[found.group(1)] = sorted(set(re.findall(r'\+ RECT (\S+)', entry)))
    return vias


def metal_layers(layers):
    metals = sorted((name for name in layers if re.fullmatch(r'M\d+', name)), key=lambda name: int(name[1:]))
    if len(metals) != 2:
        fail(f'via with layers {layers}')
    return metals


def cut_layer(bottom):
    return f'V{bottom[1:]}'


def section_bounds(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(f'{name} '))
    end = next(i for i, line in enumerate(lines) if line.startswith(f'END {name}'))
    return start, end


# A net entry is its connectivity text and its list of routing elements, each the text of one path
# between NEW keywords.
def net_entries(lines):
    start, end = section_bounds(lines, 'NETS')
    entries = {}
    order = []
    index = start + 1
    while index < end:
        first = index
        while not lines[index].rstrip().endswith(';'):
            index += 1
        block = lines[first:index + 1]
        name = block[0].split()[1]
        entries[name] = block
        order.append(name)
        index += 1
    return start, end, entries, order


def split_entry(block):
    text = '\n'.join(block)
    text = text.rstrip()
    assert text.endswith(';')
    text = text[:-1].rstrip()
    found = re.search(r'\n\s*\+ ROUTED ', text)
    if not found:
        return text, []
    head = text[:found.start()]
    body = text[found.end():]
    elements = [' '.join(part.split()) for part in re.split(r'\n\s*NEW ', body)]
    return head, elements


def join_entry(head, elements):
    if not elements:
        return head.split('\n') if head.rstrip().endswith(';') else (head + ' ;').split('\n')
    lines = head.split('\n')
    lines.append('      + ROUTED ' + elements[0] + ' ')
    for element in elements[1:]:
        lines.append('      NEW ' + element + ' ')
    lines[-1] = lines[-1].rstrip() + ' ;'
    return lines


def components(lines):
    start, end = section_bounds(lines, 'COMPONENTS')
    places = {}
    for line in lines[start + 1:end]:
        found = re.match(r'\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', line)
        if found:
            name, master, x, y, orient = found.groups()
            places[name] = (master, int(x), int(y), orient)
    return places


# GEOMETRY OF AN ELEMENT
# Each element becomes edges between nodes (layer, x, y): a wire joins its end points, a via joins the
# same point on its two metals. A patch rectangle hangs on the node at its point.
def parse_element(element, vias):
    tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    index = 1
    point = None
    wires, via_edges, patches = [], [], []
    while index < len(tokens):
        token = tokens[index]
        if token == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == '*' and point else int(values[0])
            y = point[1] if values[1] == '*' and point else int(values[1])
            if point is not None:
                wires.append((layer, point, (x, y)))
            point = (x, y)
            index = close + 1
        elif token == 'RECT':
            patches.append((layer, point))
            index = tokens.index(')', index) + 1
        elif token in ('MASK', 'TAPERRULE', 'STYLE'):
            index += 2
        elif token in ('TAPER', 'VIRTUAL'):
            fail(f'unhandled path keyword {token}')
        elif token in vias:
            bottom, top = metal_layers(vias[token])
            via_edges.append((bottom, top, point, token))
            layer = top if layer == bottom else bottom
            index += 1
        else:
            fail(f'unknown token {token} in "{element}"')
    return wires, via_edges, patches


# Rectangles of an element without vias: wires with their default extension, and patches.
def plain_shapes(element, widths):
    tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    half = widths[layer] // 2
    shapes = []
    point = None
    index = 1
    while index < len(tokens):
        if tokens[index] == '(':
            close = tokens.index(')', index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == '*' else int(values[0])
            y = point[1] if values[1] == '*' else int(values[1])
            if point is not None:
                shapes.append((layer, min(point[0], x) - half, min(point[1], y) - half,
                               max(point[0], x) + half, max(point[1], y) + half))
            point = (x, y)
            index = close + 1
        elif tokens[index] == 'RECT':
            x1, y1, x2, y2 = (int(value) for value in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 7
        elif tokens[index] == 'MASK':
            index += 2
        else:
            return None
    return shapes


# A new wire or patch that lies inside one of the net's old wires adds no metal. It is left out, since
# the wiring check takes two overlapping wires on one track for a fault.
def covered(element, old, widths):
    shapes = plain_shapes(element, widths)
    if not shapes:
        return False
    return all(any(layer == other[0] and other[1] <= x1 and other[2] <= y1 and x2 <= other[3] and y2 <= other[4]
                   for other in old) for layer, x1, y1, x2, y2 in shapes)


def open_layers(element, vias):
    metals, cuts = element_layers(element, vias)
    return metals <= CHANGE_LAYERS and cuts <= CHANGE_CUTS


def element_layers(element, vias):
    wires, via_edges, patches = parse_element(element, vias)
    metals = {layer for layer, _, _ in wires} | {layer for layer, _ in patches}
    cuts = {cut_layer(bottom) for bottom, _, _, _ in via_edges}
    return metals, cuts


def pin_boxes(instance, pin, places, cells, dbu):
    master, x, y, orient = places[instance]
    (width, height), pins = cells[master]
    boxes = []
    for layer, x1, y1, x2, y2 in pins[pin]:
        if orient == 'N':
            box = (x1, y1, x2, y2)
        elif orient == 'FS':
            box = (x1, height - y2, x2, height - y1)
        elif orient == 'FN':
            box = (width - x2, y1, width - x1, y2)
        elif orient == 'S':
            box = (width - x2, height - y2, width - x1, height - y1)
        else:
            fail(f'orientation {orient} of {instance}')
        boxes.append((layer, x + round(box[0] * dbu), y + round(box[1] * dbu),
                      x + round(box[2] * dbu), y + round(box[3] * dbu)))
    return boxes


def inside(node, boxes):
    layer, x, y = node
    return any(layer == box_layer and x1 <= x <= x2 and y1 <= y <= y2 for box_layer, x1, y1, x2, y2 in boxes)


# PRUNING
# The wire that led to a pin that the net lost is removed from that pin back to the first node that still
# joins two or more ways. Nothing else of the net is touched. A net left with one pin loses all its wire.
# A branch that climbs to M5 or above can only be cut below its first held via. That node is returned as a
# stub, and the router must bring a gained pin of the net to it, or it would be left as a dead end.
def prune(name, elements, kept_pins, lost_pins, vias):
    if len(kept_pins) <= 1:
        return [], list(elements), []
    edges = defaultdict(set)
    owners = defaultdict(set)
    patches = defaultdict(list)
    nodes = set()
    wires_of = {}
    for number, element in enumerate(elements):
        wires, via_edges, element_patches = parse_element(element, vias)
        wires_of[number] = wires
        for bottom, top, point, _ in via_edges:
            a, b = (bottom, *point), (top, *point)
            nodes.update((a, b))
            edges[a].add(b)
            edges[b].add(a)
            owners[frozenset((a, b))].add(number)
        for layer, a, b in wires:
            nodes.update(((layer, *a), (layer, *b)))
        for layer, point in element_patches:
            patches[(layer, *point)].append(number)
    for number, wires in wires_of.items():
        for layer, a, b in wires:
            on_line = sorted(node for node in nodes if node[0] == layer and
                             min(a[0], b[0]) <= node[1] <= max(a[0], b[0]) and
                             min(a[1], b[1]) <= node[2] <= max(a[1], b[1]) and
                             (a[0] == b[0] == node[1] or a[1] == b[1] == node[2]))
            for first, second in zip(on_line, on_line[1:]):
                edges[first].add(second)
                edges[second].add(first)
                owners[frozenset((first, second))].add(number)
    held = {number for number, element in enumerate(elements) if not open_layers(element, vias)}
    anchored = {node for pair, numbers in owners.items() if numbers & held for node in pair}
    anchored |= {node for node, numbers in patches.items() if set(numbers) & held}
    kept_boxes = [box for boxes in kept_pins for box in boxes]
    lost_boxes = [box for boxes in lost_pins for box in boxes]
    removed = set()
    stubs = set()
    queue = [node for node in nodes if inside(node, lost_boxes) and not inside(node, kept_boxes)]
    if lost_pins and not queue:
        fail(f'{name}: no wire reaches the lost pins')
    while queue:
        node = queue.pop()
        if node in removed or inside(node, kept_boxes):
            continue
        live = [other for other in edges[node] if other not in removed]
        if len(live) <= 1:
            if node in anchored:
                stubs.add(node)
                continue
            removed.add(node)
            queue.extend(live)
    dropped = set()
    for pair, numbers in owners.items():
        if pair & removed:
            dropped.update(numbers)
    for node in removed:
        dropped.update(patches.get(node, []))
    # A wire that is only partly dead would have to be cut short, which is not done here.
    for number in dropped:
        for layer, a, b in wires_of[number]:
            ends = {(layer, *a), (layer, *b)}
            if not ends <= removed and any(node in removed for node in nodes
                                           if node[0] == layer and node not in ends and
                                           pair_contains(a, b, node)):
                fail(f'{name}: the cut would shorten "{elements[number]}"')
    kept = [element for number, element in enumerate(elements) if number not in dropped]
    gone = [element for number, element in enumerate(elements) if number in dropped]
    return kept, gone, sorted(stubs)


def pair_contains(a, b, node):
    return (min(a[0], b[0]) <= node[1] <= max(a[0], b[0]) and min(a[1], b[1]) <= node[2] <= max(a[1], b[1]))


def read_changes(path):
    changes = defaultdict(list)
    for line in open(path):
        net, kind, instance, pin = line.rstrip('\n').split('\t')
        changes[net].append((kind, instance, pin))
    return changes


def entry_pins(block):
    head, _ = split_entry(block)
    return re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head.split('+', 1)[0])


def command_prune(args):
    lines = open(args.edit_def).read().split('\n')
    text = '\n'.join(lines)
    lef_vias, cells = read_lefs(args.lef)
    vias = {**lef_vias, **def_vias(text)}
    dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    places = components(lines)
    changes = read_changes(args.changes)
    start, end, entries, order = net_entries(lines)
    report = open(args.report, 'w')
    held = []
    dead = []
    for net, net_changes in changes.items():
        if net not in entries:
            continue
        lost = [(instance, pin) for kind, instance, pin in net_changes if kind == 'lost']
        if not lost:
            continue
        head, elements = split_entry(entries[net])
        kept_pins = [pin_boxes(instance, pin, places, cells, dbu) for instance, pin in entry_pins(entries[net])
                     if instance != 'PIN']
        lost_pins = [pin_boxes(instance, pin, places, cells, dbu) for instance, pin in lost]
        kept, gone, stubs = prune(net, elements, kept_pins, lost_pins, vias)
        for element in gone:
            metals, cuts = element_layers(element, vias)
            if not metals <= CHANGE_LAYERS or not cuts <= CHANGE_CUTS:
                held.append(f'{net}: {element}')
            report.write(f'{net}\tremoved\t{element}\n')
        gains = [change for change in net_changes if change[0] == 'gained']
        for layer, x, y in stubs:
            if not gains:
                dead.append(f'{net}: {layer} ( {x} {y} )')
            report.write(f'{net}\tstub\t{layer} {x} {y}\n')
        entries[net] = join_entry(head, kept)
        print(f'splice: {net} loses {len(gone)} of {len(elements)} wire elements' +
              ''.join(f', stub on {layer} at ( {x} {y} )' for layer, x, y in stubs))
    report.close()
    if held:
        fail('the cut would change a held layer:\n  ' + '\n  '.join(held))
    if dead:
        fail('the cut would leave a dead end on a net that gains no pin:\n  ' + '\n  '.join(dead))
    out = lines[:start + 1] + [line for name in order for line in entries[name]] + lines[end:]
    open(args.out, 'w').write('\n'.join(out))


# STUB JOINTS
# The wiring check joins wire by centre lines, so a wire that ends inside a via's enclosure but off its
# centre is a dead end. The router's ends on a stub's layer inside the stub's pin are moved onto the stub
# point along their own track, and a via that lands there gets a short wire to it.
def routed_pin_box(lines, name):
    start, end = section_bounds(lines, 'PINS')
    text = ' '.join(lines[start + 1:end])
    found = re.search(r'-\s+' + re.escape(name) + r'\s.*?\+ LAYER \S+ \(\s*(-?\d+) (-?\d+)\s*\) \(\s*(-?\d+) '
                      r'(-?\d+)\s*\).*?\+ (?:FIXED|FIRM|PLACED) \(\s*(-?\d+) (-?\d+)\s*\) N ;', text)
    if not found:
        fail(f'pin {name} is missing from the routed DEF or not in orientation N')
    x1, y1, x2, y2, x, y = (int(value) for value in found.groups())
    return (x + x1, y + y1, x + x2, y + y2)


def join_stub(net, elements, stub, pin_box, vias):
    layer, sx, sy = stub
    x1, y1, x2, y2 = pin_box

    def in_pin(point):
        return point != (sx, sy) and x1 <= point[0] <= x2 and y1 <= point[1] <= y2

    def track(point):
        if point[1] == sy:
            return f'( {point[0]} {sy} ) ( {sx} * )'
        if point[0] == sx:
            return f'( {sx} {point[1]} ) ( * {sy} )'
        fail(f'{net}: {layer} ( {point[0]} {point[1]} ) is on neither track of the stub')

    joined = []
    for element in elements:
        wires, via_edges, patches = parse_element(element, vias)
        ends = [point for wire_layer, a, b in wires if wire_layer == layer for point in (a, b) if in_pin(point)]
        landings = [point for bottom, top, point, _ in via_edges if layer in (bottom, top) and in_pin(point)]
        if not ends and not landings:
            joined.append(element)
            continue
        if ends:
            if len(wires) != 1 or via_edges or patches:
                fail(f'{net}: cannot move the end of "{element}" onto the stub')
            _, a, b = wires[0]
            a, b = ((sx, sy) if in_pin(a) else a), ((sx, sy) if in_pin(b) else b)
            joined.append(f'{layer} ( {a[0]} {a[1]} ) ( {b[0]} {b[1]} )')
        else:
            joined.append(element)
        for point in landings:
            joined.append(f'{layer} {track(point)}')
    return joined


# SPLICE
# The start DEF is copied line for line. Only the entries of the changed and new nets are replaced: their
# connectivity from the pruned DEF, their wire on the held layers from the pruned DEF as it was, and the
# routing session's wire. A net that the router reached through a temporary pin keeps all of its pruned
# wire and gains the temporary net's. The router may tidy a patch on a held layer away, so the held wire
# is never taken from the session, and new wire there stops the splice.
def command_splice(args):
    start_lines = open(args.start_def).read().split('\n')
    pruned_lines = open(args.pruned_def).read().split('\n')
    routed_lines = open(args.routed_def).read().split('\n')
    changes = read_changes(args.changes)
    start, end, entries, order = net_entries(start_lines)
    _, _, pruned, pruned_order = net_entries(pruned_lines)
    _, _, routed, _ = net_entries(routed_lines)
    sources = dict(line.split('\t') for line in open(args.routed_nets).read().split('\n') if line)
    stubs = {}
    for line in open(args.stubs) if args.stubs else []:
        net, kind, *place = line.rstrip('\n').split('\t')
        if kind == 'stub':
            layer, x, y = place[0].split()
            stubs[net] = (layer, int(x), int(y))
    lef_vias, _ = read_lefs(args.lef)
    vias = {**lef_vias, **def_vias('\n'.join(start_lines))}
    widths = layer_widths(args.lef)
    for net in changes:
        if net not in pruned:
            fail(f'{net} is missing from the pruned DEF')
        head, elements = split_entry(pruned[net])
        if net in sources:
            source = sources[net]
            if source not in routed:
                fail(f'{source} is missing from the routed DEF')
            _, new = split_entry(routed[source])
            kept = elements
            if source == net:
                kept = [element for element in elements if not open_layers(element, vias)]
                new = [element for element in new if element not in kept]
            else:
                if net in stubs:
                    new = join_stub(net, new, stubs[net], routed_pin_box(routed_lines, source), vias)
                old = [shape for element in elements for shape in plain_shapes(element, widths) or []]
                new = [element for element in new if not covered(element, old, widths)]
            drawn = [element for element in new if not open_layers(element, vias)]
            if drawn:
                fail(f'{net} has new wire on held layers: {drawn}')
            elements = kept + new
        entries[net] = join_entry(head, elements)
        if net not in order:
            order.append(net)
    out = start_lines[:start] + [f'NETS {len(order)} ;'] + \
        [line for name in order for line in entries[name]] + start_lines[end:]
    open(args.out, 'w').write('\n'.join(out))
    print(f'splice: {len(changes)} nets replaced or added, {len(order)} nets')


# COMPARISON WITH THE START
def command_compare(args):
    start_lines = open(args.start_def).read().split('\n')
    final_lines = open(args.final_def).read().split('\n')
    text = '\n'.join(final_lines)
    lef_vias, _ = read_lefs(args.lef)
    vias = {**lef_vias, **def_vias(text), **def_vias('\n'.join(start_lines))}
    problems = []
    for section in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        a, b = section_bounds(start_lines, section)
        c, d = section_bounds(final_lines, section)
        if start_lines[a:b + 1] != final_lines[c:d + 1]:
            problems.append(f'{section} differ')
    if start_lines[:section_bounds(start_lines, 'COMPONENTS')[0]] != \
            final_lines[:section_bounds(final_lines, 'COMPONENTS')[0]]:
        problems.append('the header (die, rows, tracks, vias) differs')
    _, _, before, _ = net_entries(start_lines)
    _, _, after, _ = net_entries(final_lines)
    identical = changed = added = 0
    changed_layers = set()
    removed_count = new_count = 0
    boxes = []
    for name, block in after.items():
        if name not in before:
            added += 1
            _, elements = split_entry(block)
            for element in elements:
                metals, cuts = element_layers(element, vias)
                changed_layers |= metals | cuts
                new_count += 1
            boxes.append((name, element_box(elements, vias)))
            continue
        if block == before[name]:
            identical += 1
            continue
        changed += 1
        _, old = split_entry(before[name])
        _, new = split_entry(block)
        old_set, new_set = set(old), set(new)
        differing = sorted((old_set - new_set) | (new_set - old_set))
        for element in differing:
            metals, cuts = element_layers(element, vias)
            changed_layers |= metals | cuts
        removed_count += len(old_set - new_set)
        new_count += len(new_set - old_set)
        boxes.append((name, element_box(differing, vias)))
    missing = [name for name in before if name not in after]
    if missing:
        problems.append(f'{len(missing)} nets removed')
    outside = changed_layers - CHANGE_LAYERS - CHANGE_CUTS
    if outside:
        problems.append(f'wire changed on held layers {sorted(outside)}')
    print(f'compare: {identical} nets identical, {changed} changed, {added} added, {len(missing)} removed')
    print(f'compare: {removed_count} wire elements removed, {new_count} added, '
          f'on {" ".join(sorted(changed_layers))}')
    if args.expect is not None and changed + added != args.expect:
        problems.append(f'{changed + added} nets changed or added, {args.expect} expected')
    if args.boxes:
        dbu = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
        with open(args.boxes, 'w') as out:
            for name, box in boxes:
                if box:
                    out.write(name.replace('\\', '') + ' ' + ' '.join(f'{value / dbu:.3f}' for value in box) + '\n')
        print(f'compare: boxes of {len(boxes)} nets\' changed wire in {args.boxes}')
    for problem in problems:
        print(f'compare: {problem}')
    sys.exit(1 if problems else 0)


# The box of a set of elements' points, grown by 23 nm (half the widest via enclosure) to cover their metal.
def element_box(elements, vias):
    points = []
    for element in elements:
        wires, via_edges, patches = parse_element(element, vias)
        points += [point for _, a, b in wires for point in (a, b)]
        points += [point for _, _, point, _ in via_edges] + [point for _, point in patches]
    if not points:
        return None
    margin = 23
    return (min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
            max(x for x, _ in points) + margin, max(y for _, y in points) + margin)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)
step = commands.add_parser('prune')
step.add_argument('edit_def')
step.add_argument('changes')
step.add_argument('--lef', nargs='+', required=True)
step.add_argument('--out', required=True)
step.add_argument('--report', required=True)
step = commands.add_parser('splice')
step.add_argument('start_def')
step.add_argument('pruned_def')
step.add_argument('routed_def')
step.add_argument('changes')
step.add_argument('routed_nets')
step.add_argument('--lef', nargs='+', required=True)
step.add_argument('--out', required=True)
step.add_argument('--stubs')
step = commands.add_parser('compare')
step.add_argument('start_def')
step.add_argument('final_def')
step.add_argument('--lef', nargs='+', required=True)
step.add_argument('--expect', type=int)
step.add_argument('--boxes')
arguments = parser.parse_args()
{'prune': command_prune, 'splice': command_splice, 'compare': command_compare}[arguments.command](arguments)
