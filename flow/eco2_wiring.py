#!/usr/bin/env python3
"""Wiring of a metal-only ECO, before and after the router.

prep:   from the patched DEF, write a scratch DEF in which the nets to route
        are the only signal nets and every other shape near them is a routing
        blockage, and a record of how each net is treated.
splice: put the wiring that the router made in the scratch DEF into the
        patched DEF, and write the final DEF.
check:  every pin of every touched net lies on one piece of its wiring.
"""
import re
import sys

HELD_ABOVE = ("Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
MARGIN = 40000  # dbu around the pins of the routed nets


def fail(message):
    print(f"eco2 wiring: FAIL: {message}")
    sys.exit(1)


# Technology
def read_lef(path):
    widths, vias = {}, {}
    layer = via = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None:
            widths.setdefault(layer, float(words[1].rstrip(";")))
        elif words[0] in ("VIA", "Via") and len(words) >= 2:
            via = words[1]
            vias[via] = []
            layer = None
        elif via and words[0] == "LAYER":
            layer = words[1]
        elif via and words[0] == "RECT":
            x1, y1, x2, y2 = (float(w) for w in words[1:5])
            vias[via].append((layer, x1, y1, x2, y2))
        elif words[0] == "END" and via and len(words) > 1 and words[1] == via:
            via = None
            layer = None
        elif words[0] == "END" and layer and via is None and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, vias


# DEF sections
def split_def(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return text[:start + 1], text[start + 1:end + 1], text[end + 1:]


def parse_nets(section):
    """Net name -> (header text, routing text, list of (inst, pin))."""
    nets, order = {}, []
    body = section.split("\n", 1)[1]
    for block in re.split(r";\s*\n", body):
        block = block.strip("\n")
        if not block.strip().startswith("- "):
            continue
        match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", block)
        head = block[:match.start()] if match else block
        route = block[match.start():] if match else ""
        name = head.split()[1]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = (head.rstrip(), route.rstrip(), pins)
        order.append(name)
    return nets, order


def route_elements(route):
    """Split routing text into its elements, each starting at a layer name."""
    text = re.sub(r"^\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+", "", route.strip())
    return [part.strip() for part in re.split(r"\s+NEW\s+", text) if part.strip()]


def element_shapes(element, widths, vias, scale):
    """Rectangles (layer, x1, y1, x2, y2) of one routing element."""
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    points, shapes, index = [], [], 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(points) == 0 or values[0] != "*" or True:
                last = points[-1] if points else (0, 0, None)
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                points.append((x, y, ext))
            index = close + 1
        elif word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(v) for v in words[index + 2:close])
            x, y, _ = points[-1]
            shapes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index = close + 1
        elif word in ("TAPER", "VIRTUAL"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word in vias:
            x, y, _ = points[-1]
            for via_layer, x1, y1, x2, y2 in vias[word]:
                shapes.append((via_layer, x + int(round(x1 * scale)), y + int(round(y1 * scale)),
                               x + int(round(x2 * scale)), y + int(round(y2 * scale))))
            index += 1
        else:
            fail(f"unparsed routing word {word!r} in: {element[:120]}")
    if len(points) >= 2 and layer in widths:
        half = int(round(widths[layer] * scale / 2))
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                shapes.append((layer, left, y1 - half, right, y1 + half))
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                shapes.append((layer, x1 - half, low, x1 + half, high))
            else:
                fail(f"diagonal wire in: {element[:120]}")
    return shapes


def element_layers(element, vias):
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    found = {words[0]}
    for word in words:
        if word in vias:
            found.update(layer for layer, *_ in vias[word])
    return found


def element_point(element):
    match = re.search(r"\(\s*(\d+)\s+(\d+)", element)
    return (int(match.group(1)), int(match.group(2))) if match else None


def via_name(element, vias):
    words = element.replace("(", " ( ").replace(")", " ) ").split()
    names = [word for word in words if word in vias]
    return names[0] if names else None


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def element_points(element):
    """The points of an element, with '*' filled in."""
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\d+)?\s*\)", element.split("RECT")[0]):
        last = points[-1] if points else (0, 0)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return points


def cut_lost_pins(name, elements, lost_boxes, kept_boxes, vias):
    """Elements to remove so that the lost pins leave the net's wiring.

    The Via1 on each lost pin goes. Then the wiring below Metal3 falls into
    pieces joined at their end points: a piece that reaches no kept pin goes
    whole, with its Via2s, and in the rest a dangling stub is trimmed.
    """
    low = [e for e in elements if e.split()[0] in ("Metal1", "Metal2")]
    removed = set()

    def owner(point):
        boxes = [(abs(point[0] - (b[0] + b[2]) / 2) + abs(point[1] - (b[1] + b[3]) / 2), index)
                 for index, b in enumerate(lost_boxes + kept_boxes) if inside(point, b)]
        return min(boxes)[1] if boxes else None

    for index in range(len(lost_boxes)):
        on_pin = [e for e in low if (via_name(e, vias) or "").startswith("Via1") and owner(element_point(e)) == index]
        if len(on_pin) != 1:
            fail(f"{name}: {len(on_pin)} Via1 on a removed pin")
        removed.add(on_pin[0])
    kept_pins = {element_point(e) for e in low if (via_name(e, vias) or "").startswith("Via1") and e not in removed}

    def nodes(e):
        return set(element_points(e))

    changed = True
    while changed:
        changed = False
        live = [e for e in low if e not in removed]
        # pieces of the wiring below Metal3
        parent = {e: e for e in live}
        def find(e):
            while parent[e] != e:
                parent[e] = parent[parent[e]]
                e = parent[e]
            return e
        at = {}
        for e in live:
            for point in nodes(e):
                at.setdefault(point, []).append(e)
        for point, group in at.items():
            for other in group[1:]:
                parent[find(other)] = find(group[0])
        pieces = {}
        for e in live:
            pieces.setdefault(find(e), []).append(e)
        for piece in pieces.values():
            if not any(point in kept_pins for e in piece for point in nodes(e)):
                removed.update(piece)
                changed = True
        # dangling stubs: a Metal2 wire or patch whose end holds nothing else
        live = [e for e in low if e not in removed]
        at = {}
        for e in live:
            for point in nodes(e):
                at.setdefault(point, []).append(e)
        for e in live:
            if via_name(e, vias):
                continue
            for point in nodes(e):
                if len(at[point]) == 1 and point not in kept_pins and len(nodes(e)) == 2:
                    removed.add(e)
                    changed = True
                    break
    return [e for e in elements if e in removed]


def anchor_segment(name, elements, targets, widths, vias, scale):
    """The kept wire of a net that a branch starts from, and its shape.

    A branch starts on the net's own Metal3 wire nearest to the new pins, or
    on Metal2 where the net has no Metal3, not on a pin, because the via that the net already has on each of
    its pins would stand in the way of a second one. That wire and the metal
    of the vias and patches at its ends are left out of the blockages, while
    their cuts stay in. The rest of the net stays blocked, since another
    routed net could cross it.
    """
    centre_x = sum((box[0] + box[2]) / 2 for box in targets) / len(targets)
    centre_y = sum((box[1] + box[3]) / 2 for box in targets) / len(targets)
    best = None
    for element in elements:
        if element.split()[0] not in ("Metal2", "Metal3") or len(element_points(element)) != 2:
            continue
        for shape in element_shapes(element, widths, vias, scale):
            layer, x1, y1, x2, y2 = shape
            distance = abs((x1 + x2) / 2 - centre_x) + abs((y1 + y2) / 2 - centre_y)
            if layer == "Metal2":
                distance += 1e9
            if best is None or distance < best[0]:
                best = (distance, element, shape)
    if best is None:
        fail(f"{name}: no Metal2 or Metal3 wire to start a branch from")
    layer, x1, y1, x2, y2 = best[2]
    # On a long wire the branch lands on its middle third, away from the
    # vias at its ends, and the outer thirds stay blocked.
    if x2 - x1 > 3000:
        x1, x2 = x1 + (x2 - x1) // 3 // 10 * 10, x2 - (x2 - x1) // 3 // 10 * 10
    elif y2 - y1 > 3000:
        y1, y2 = y1 + (y2 - y1) // 3 // 10 * 10, y2 - (y2 - y1) // 3 // 10 * 10
    full = best[2]
    # The outer pieces keep the layer's spacing from the landing, which is
    # too narrow a gap for any wire to pass.
    gap = 210
    outer = [piece for piece in ((layer, full[1], full[2], x1 - gap, full[4]),
                                 (layer, x2 + gap, full[2], full[3], full[4]),
                                 (layer, full[1], full[2], full[3], y1 - gap),
                                 (layer, full[1], y2 + gap, full[3], full[4]))
             if piece[3] > piece[1] and piece[4] > piece[2] and (x1, x2) != (full[1], full[3]) or
             piece[3] > piece[1] and piece[4] > piece[2] and (y1, y2) != (full[2], full[4])]
    return best[1], (layer, x1, y1, x2, y2), outer


def read_pins(pins_file):
    boxes, drivers = {}, {}
    for line in open(pins_file):
        net, inst, pin, x1, y1, x2, y2, direction = line.split()
        inst = inst.strip("{}")
        boxes[(inst, pin)] = (int(x1), int(y1), int(x2), int(y2))
        if direction == "out":
            drivers[net] = (inst, pin)
    return boxes, drivers


# Stage: scratch DEF and plan of the wiring
def prep(patched_def, changes_file, pins_file, tech_lef, scratch_def, record_file):
    widths, vias = read_lef(tech_lef)
    text = open(patched_def).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    head, section, tail = split_def(text)
    nets, order = parse_nets(section)

    gained, lost = {}, {}
    for line in open(changes_file):
        inst, pin, old, new = line.split()
        inst = inst.strip("{}")
        gained.setdefault(new, []).append((inst, pin))
        if old != "-":
            lost.setdefault(old, []).append((inst, pin))
    boxes, drivers = read_pins(pins_file)

    touched = sorted(set(gained) | set(lost))
    record, routed, cut_elements, anchors, blocked_ends = [], {}, {}, {}, []
    for name in touched:
        if name not in nets:
            fail(f"net {name} is not in the patched DEF")
        net_head, route, pins = nets[name]
        elements = route_elements(route) if route else []
        layers = set()
        for element in elements:
            layers |= element_layers(element, vias)
        high = sorted(layers & set(HELD_ABOVE))
        new_pins = [(inst, pin) for inst, pin in gained.get(name, [])]
        old_pins = [pin for pin in pins if pin not in new_pins]
        if not elements:
            kind = "new"
            routed[name] = pins
        elif not high:
            kind = "whole"
            routed[name] = pins
        else:
            kind = "branch" if new_pins else "cut"
            kept_boxes = [boxes[(inst, pin)] for inst, pin in old_pins]
            removed = cut_lost_pins(name, elements, [boxes[key] for key in lost.get(name, [])], kept_boxes, vias)
            cut_elements[name] = removed
            if new_pins:
                kept = [e for e in elements if e not in set(cut_elements[name])]
                element, pin_shape, outer = anchor_segment(name, kept, [boxes[pin] for pin in new_pins],
                                                           widths, vias, scale)
                anchors[name] = (element, pin_shape)
                blocked_ends.extend(outer)
                routed[name] = [("PIN", f"eco2_anchor_{len(anchors)}")] + new_pins
        record.append((name, kind, len(pins), len(new_pins), len(lost.get(name, [])),
                       ",".join(high) or "-", len(cut_elements.get(name, []))))

    # Window of the routed pins
    xs, ys = [], []
    for name, pins in routed.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            box = boxes[(inst, pin)]
            xs += [box[0], box[2]]
            ys += [box[1], box[3]]
    window = (min(xs) - MARGIN, min(ys) - MARGIN, max(xs) + MARGIN, max(ys) + MARGIN)
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)",
                                      text).groups()]

    # Blockages: every held shape in the window, and the die outside it
    blockages = []
    for name in order:
        if name in routed and name not in cut_elements:
            continue
        net_head, route, pins = nets[name]
        if not route:
            continue
        skip = set(cut_elements.get(name, []))
        metal_free = set()
        if name in anchors:
            skip.add(anchors[name][0])
            ends = set(element_points(anchors[name][0]))
            metal_free = {e for e in route_elements(route)
                          if len(element_points(e)) == 1 and element_point(e) in ends}
        for element in route_elements(route):
            if element in skip:
                continue
            for shape in element_shapes(element, widths, vias, scale):
                layer, x1, y1, x2, y2 = shape
                if element in metal_free and layer.startswith("Metal"):
                    continue
                if x2 < window[0] or x1 > window[2] or y2 < window[1] or y1 > window[3]:
                    continue
                blockages.append(shape)
    blockages.extend(blocked_ends)
    for layer in ("Metal1", "Metal2", "Metal3"):
        for box in ((die[0], die[1], window[0], die[3]), (window[2], die[1], die[2], die[3]),
                    (window[0], die[1], window[2], window[1]), (window[0], window[3], window[2], die[3])):
            if box[2] > box[0] and box[3] > box[1]:
                blockages.append((layer,) + box)

    # Scratch DEF: no pins, no held nets
    head_no_pins = re.sub(r"\nPINS \d+ ;.*?\nEND PINS\n", "\n", head, flags=re.S)
    existing = re.search(r"\nBLOCKAGES (\d+) ;(.*?)\nEND BLOCKAGES\n", head_no_pins, flags=re.S)
    lines = [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;" for layer, x1, y1, x2, y2 in blockages]
    if existing:
        count = int(existing.group(1)) + len(lines)
        block = f"\nBLOCKAGES {count} ;{existing.group(2)}\n" + "\n".join(lines) + "\nEND BLOCKAGES\n"
        head_no_pins = head_no_pins[:existing.start()] + block + head_no_pins[existing.end():]
    else:
        block = f"BLOCKAGES {len(lines)} ;\n" + "\n".join(lines) + "\nEND BLOCKAGES\n"
        at = head_no_pins.index("\nSPECIALNETS ") + 1
        head_no_pins = head_no_pins[:at] + block + head_no_pins[at:]
    pin_lines = []
    for index, (name, (element, shape)) in enumerate(anchors.items(), start=1):
        layer, x1, y1, x2, y2 = shape
        pin_lines.append(f"    - eco2_anchor_{index} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                         f"      + PORT + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} ) + FIXED ( 0 0 ) N ;")
    if pin_lines:
        at = head_no_pins.index("\nSPECIALNETS ") + 1
        head_no_pins = (head_no_pins[:at] + f"PINS {len(pin_lines)} ;\n" + "\n".join(pin_lines)
                        + "\nEND PINS\n" + head_no_pins[at:])
    with open(scratch_def, "w") as out:
        out.write(head_no_pins)
        out.write(f"NETS {len(routed)} ;\n")
        for name in sorted(routed):
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in routed[name])
            out.write(f"    - {name} {pins} + USE SIGNAL ;\n")
        out.write(tail)

    with open(record_file, "w") as out:
        for row in record:
            out.write(" ".join(str(v) for v in row) + "\n")
        for name, removed in sorted(cut_elements.items()):
            for element in removed:
                out.write(f"cut {name} {element}\n")
    kinds = [row[1] for row in record]
    print(f"eco2 wiring: {len(touched)} nets, {kinds.count('new')} new, {kinds.count('whole')} routed whole, "
          f"{kinds.count('branch')} kept with a branch, {kinds.count('cut')} cut, {len(blockages)} blockages")


# Stage: splice the router's wiring into the patched DEF
def splice(patched_def, record_file, routed_def, final_def):
    text = open(patched_def).read()
    head, section, tail = split_def(text)
    nets, order = parse_nets(section)
    routed_nets, _ = parse_nets(split_def(open(routed_def).read())[1])

    kinds, cuts = {}, {}
    for line in open(record_file):
        words = line.split()
        if words[0] == "cut":
            cuts.setdefault(words[1], set()).add(line.split(" ", 2)[2].strip())
        else:
            kinds[words[0]] = words[1]

    out = [section.split("\n", 1)[0]]
    for name in order:
        net_head, route, pins = nets[name]
        kind = kinds.get(name)
        if kind is None:
            elements = route_elements(route) if route else []
        elif kind == "cut":
            elements = [e for e in route_elements(route) if e not in cuts.get(name, set())]
        else:
            if name not in routed_nets or not routed_nets[name][1]:
                fail(f"the router left {name} unrouted")
            new_elements = route_elements(routed_nets[name][1])
            if kind in ("new", "whole"):
                elements = new_elements
            else:
                old = [e for e in route_elements(route) if e not in cuts.get(name, set())]
                elements = old + new_elements
        if elements:
            body = "\n      + ROUTED " + "\n      NEW ".join(elements)
        else:
            body = ""
        out.append(f"{net_head}{body} ;")
    with open(final_def, "w") as handle:
        handle.write(head + "\n".join(out) + "\n" + tail)
    print(f"eco2 wiring: spliced {len(kinds)} nets into {final_def}")


# Check: every pin of every touched net on one piece of its wiring
def check(final_def, record_file, pins_file, tech_lef):
    widths, vias = read_lef(tech_lef)
    text = open(final_def).read()
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets, _ = parse_nets(split_def(text)[1])
    boxes, _ = read_pins(pins_file)
    names = [line.split()[0] for line in open(record_file) if line.split()[0] != "cut"]
    if not names:
        fail("the wiring record lists no nets")
    broken = 0
    for name in names:
        net_head, route, pins = nets[name]
        shapes = []
        for element in route_elements(route):
            group = element_shapes(element, widths, vias, scale)
            shapes.append(group)
        parent = list(range(len(shapes) + len(pins)))

        def find(i):
            while parent[i] != i:
                parent[i] = parent[parent[i]]
                i = parent[i]
            return i

        def touch(a, b):
            return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]

        for i, first in enumerate(shapes):
            for j in range(i + 1, len(shapes)):
                if any(touch(a, b) for a in first for b in shapes[j]):
                    parent[find(j)] = find(i)
        for k, pin in enumerate(pins):
            box = ("Metal1",) + boxes[pin]
            for i, group in enumerate(shapes):
                if any(touch(box, shape) for shape in group):
                    parent[find(len(shapes) + k)] = find(i)
        pieces = {find(len(shapes) + k) for k in range(len(pins))}
        if len(pieces) != 1:
            broken += 1
            print(f"eco2 wiring: FAIL: {name} is in {len(pieces)} pieces")
    if broken:
        sys.exit(1)
    print(f"eco2 wiring: every pin of the {len(names)} touched nets is joined")


if __name__ == "__main__":
    if sys.argv[1] == "prep" and len(sys.argv) == 8:
        prep(*sys.argv[2:])
    elif sys.argv[1] == "splice" and len(sys.argv) == 6:
        splice(*sys.argv[2:])
    elif sys.argv[1] == "check" and len(sys.argv) == 6:
        check(*sys.argv[2:])
    else:
        fail("usage: eco2_wiring.py prep PATCHED CHANGES PINS TECH_LEF SCRATCH RECORD | "
             "splice PATCHED RECORD ROUTED FINAL | check FINAL RECORD PINS TECH_LEF")
