#!/usr/bin/env python3
# ============================================================================
# def_wires.py : regular wiring of DEF nets, trimmed and compared
# ============================================================================
"""Regular wiring of the nets of a DEF file.

    def_wires.py trim IN.def CUT_PINS.txt OUT.def
        Cuts off the stubs to pins that a net has lost: the V1 via on each
        listed pin box ("NET XMIN YMIN XMAX YMAX" a line) goes, and then
        every wire on M2 to M4 and via up to V3 left open at one end, until
        none is.

    def_wires.py held FIRST.def SECOND.def NETS.txt LAYER...
        Fails unless each named net has the same wires and vias on the
        named layers in both files.
"""

import re
import sys

POINT = re.compile(r"\s*\(\s*([-*\d]+)\s+([-*\d]+)(?:\s+(-?\d+))?\s*\)")


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body_start = text.index("\n", start + 1) + 1
    return body_start, end + 1


def split_entries(body):
    return [chunk for chunk in re.split(r"(?m)^(?=\s*- )", body) if chunk.strip()]


def via_layers(text):
    """Bottom and top metal of each via that the DEF defines, and of the
    technology's VIAmn names."""
    layers = {}
    if "\nVIAS " in text:
        section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
        for chunk in re.split(r"(?m)^(?=\s*- )", section)[1:]:
            name = chunk.split()[1]
            metals = sorted(set(re.findall(r"\bM(\d)\b", chunk)), key=int)
            found = re.search(r"\+ LAYERS\s+M(\d)\s+\S+\s+M(\d)", chunk)
            if found:
                layers[name] = (int(found.group(1)), int(found.group(2)))
            elif len(metals) >= 2:
                layers[name] = (int(metals[0]), int(metals[-1]))
    return layers


def via_span(name, defined):
    if name in defined:
        return defined[name]
    found = re.match(r"VIA(\d)(\d)", name)
    if not found:
        raise ValueError(f"via {name} of unknown layers")
    return int(found.group(1)), int(found.group(2))


def parse_wiring(entry, defined):
    """Head of the entry, and its wiring as elements: ('wire', metal, x1,
    y1, x2, y2, text), ('via', bottom, top, x, y, text) or ('rect', metal,
    text)."""
    marker = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", entry)
    if not marker:
        return entry, None, []
    head = entry[:marker.start()]
    wiring = entry[marker.end():]
    tail = ""
    rest = re.search(r"\s\+\s*(?!ROUTED|FIXED|COVER|NEW)[A-Z]", wiring)
    if rest:
        tail = wiring[rest.start():]
        wiring = wiring[:rest.start()]
    wiring = wiring.rstrip().rstrip(";")
    elements = []
    for path in re.split(r"\bNEW\b", wiring):
        tokens = path.split()
        if not tokens:
            continue
        metal = int(tokens[0][1:])
        text = " ".join(tokens)
        rest_text = " ".join(tokens[1:])
        points = []
        x = y = None
        position = 0
        body = rest_text
        while position < len(body):
            found = POINT.match(body, position)
            if found:
                x = x if found.group(1) == "*" else int(found.group(1))
                y = y if found.group(2) == "*" else int(found.group(2))
                points.append((x, y))
                position = found.end()
                continue
            word = re.match(r"\s*(\S+)", body[position:])
            if not word:
                break
            name = word.group(1)
            position += word.end()
            if name == "RECT":
                box = re.match(r"\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body[position:])
                if not box:
                    raise ValueError("RECT without its box")
                position += box.end()
                if len(points) >= 2:
                    for (x1, y1), (x2, y2) in zip(points, points[1:]):
                        elements.append(("wire", metal, x1, y1, x2, y2, f"M{metal} ( {x1} {y1} ) ( {x2} {y2} )"))
                offsets = tuple(int(value) for value in box.groups())
                elements.append(("rect", metal, x, y, offsets,
                                 f"M{metal} ( {x} {y} ) RECT ( {' '.join(str(value) for value in offsets)} )"))
                points = [(x, y)]
                continue
            if name in ("MASK", "STYLE", "TAPER", "TAPERRULE", "VIRTUAL"):
                raise ValueError(f"wiring keyword {name} not handled")
            if len(points) >= 2:
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    elements.append(("wire", metal, x1, y1, x2, y2, f"M{metal} ( {x1} {y1} ) ( {x2} {y2} )"))
            bottom, top = via_span(name, defined)
            elements.append(("via", bottom, top, x, y, f"M{metal} ( {x} {y} ) {name}"))
            metal = top if metal == bottom else bottom
            points = [(x, y)]
        if len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                elements.append(("wire", metal, x1, y1, x2, y2, f"M{metal} ( {x1} {y1} ) ( {x2} {y2} )"))
    return head, tail, elements


def on_wire(element, metal, x, y):
    _, wire_metal, x1, y1, x2, y2, _ = element
    return wire_metal == metal and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def terminals(element):
    if element[0] == "rect":
        _, metal, x, y, _, _ = element
        return [(metal, x, y)]
    if element[0] == "wire":
        _, metal, x1, y1, x2, y2, _ = element
        return [(metal, x1, y1), (metal, x2, y2)]
    if element[0] == "via":
        _, bottom, top, x, y, _ = element
        # The bottom of a V1 via is a cell pin.
        return [(top, x, y)] if bottom == 1 else [(bottom, x, y), (top, x, y)]
    return []


def attached(element, terminal, elements):
    metal, x, y = terminal
    for other in elements:
        if other is element:
            continue
        if other[0] == "wire" and on_wire(other, metal, x, y):
            return True
        if other[0] == "via" and other[3] == x and other[4] == y and metal in (other[1], other[2]):
            return True
        if other[0] == "rect" and other[1] == metal:
            _, _, rect_x, rect_y, (dx1, dy1, dx2, dy2), _ = other
            if rect_x + dx1 <= x <= rect_x + dx2 and rect_y + dy1 <= y <= rect_y + dy2:
                return True
    return False


def trim(elements, boxes):
    kept = [element for element in elements
            if not (element[0] == "via" and element[1] == 1
                    and any(box[0] <= element[3] <= box[2] and box[1] <= element[4] <= box[3] for box in boxes))]
    removed = len(elements) - len(kept)
    if removed == 0:
        raise ValueError("no V1 via on the lost pin")
    # Only wires on M2 to M4 and vias up to V3 may go.
    changed = True
    while changed:
        changed = False
        for element in list(kept):
            free = (element[0] in ("wire", "rect") and 2 <= element[1] <= 4) or (element[0] == "via" and element[1] <= 3)
            if free and any(not attached(element, terminal, kept) for terminal in terminals(element)):
                kept.remove(element)
                changed = True
    return kept, len(elements) - len(kept)


def render(head, tail, elements):
    text = head.rstrip()
    if elements:
        text += "\n      + ROUTED " + "\n      NEW ".join(element[-1] for element in elements)
    if tail:
        text += " " + tail.strip().rstrip(";").strip()
    return text + " ;\n"


def command_trim(in_path, cut_path, out_path):
    text = open(in_path).read()
    defined = via_layers(text)
    cuts = {}
    for line in open(cut_path):
        fields = line.split()
        if fields:
            cuts.setdefault(fields[0], []).append(tuple(int(value) for value in fields[1:5]))
    start, end = nets_section(text)
    entries = split_entries(text[start:end])
    done = 0
    for index, entry in enumerate(entries):
        name = entry.split()[1]
        if name not in cuts:
            continue
        head, tail, elements = parse_wiring(entry, defined)
        if not elements:
            sys.exit(f"def_wires: net {name} has no wiring to trim")
        try:
            kept, removed = trim(elements, cuts[name])
        except ValueError as error:
            sys.exit(f"def_wires: net {name}: {error}")
        entries[index] = render(head, tail, kept)
        print(f"def_wires: {name} trimmed, {removed} of {len(elements)} wires and vias removed")
        done += 1
    if done != len(cuts):
        sys.exit(f"def_wires: {len(cuts) - done} nets to trim not found")
    open(out_path, "w").write(text[:start] + "".join(entries) + text[end:])


def held_shapes(path, names, metals, cuts):
    text = open(path).read()
    defined = via_layers(text)
    start, end = nets_section(text)
    shapes = {}
    for entry in split_entries(text[start:end]):
        name = entry.split()[1]
        if name not in names:
            continue
        _, _, elements = parse_wiring(entry, defined)
        held = set()
        for element in elements:
            if element[0] == "wire" and element[1] in metals["wire"]:
                held.add(element[:6])
            elif element[0] == "via" and (element[1], element[2]) in metals["via"]:
                held.add(element[:5])
            elif element[0] == "rect" and element[1] in metals["wire"]:
                held.add(element[:5])
        shapes[name] = held
    return shapes


def command_held(first_path, second_path, names_path, layers):
    names = {line.strip() for line in open(names_path) if line.strip()}
    metals = {"wire": set(), "via": set()}
    for layer in layers:
        if layer.startswith("M"):
            metals["wire"].add(int(layer[1:]))
        elif layer.startswith("V"):
            metals["via"].add((int(layer[1:]), int(layer[1:]) + 1))
    first = held_shapes(first_path, names, metals, None)
    second = held_shapes(second_path, names, metals, None)
    failed = 0
    for name in sorted(names):
        if first.get(name) != second.get(name):
            lost = len(first.get(name, set()) - second.get(name, set()))
            gained = len(second.get(name, set()) - first.get(name, set()))
            print(f"FAIL def_wires: {name} changed on {' '.join(layers)}: {lost} shapes lost, {gained} gained")
            failed += 1
    print(f"def_wires: {len(names) - failed} of {len(names)} nets unchanged on {' '.join(layers)}")
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) >= 5 and sys.argv[1] == "trim":
        command_trim(*sys.argv[2:5])
    elif len(sys.argv) >= 6 and sys.argv[1] == "held":
        command_held(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
