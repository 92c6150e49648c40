#!/usr/bin/env python3
"""Abstract obstructions"""

import argparse
import re
import sys


def log(message):
    print(f"views_lef: {message}", flush=True)


class Unparsed(Exception):
    pass


def nanometres(word):
    return round(float(word) * 1000)


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def read_facts(path):
    """Outline, layer spacings, pin shapes, supply grid shapes and macros, lengths in nm."""
    facts = {"die": None, "spacing": {}, "pins": [], "grid": [], "macros": []}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.rstrip("\n").split("\t")
            try:
                if words[0] == "die" and len(words) == 5:
                    facts["die"] = tuple(nanometres(word) for word in words[1:])
                elif words[0] == "layer" and len(words) == 4:
                    facts["spacing"][words[1]] = nanometres(words[2])
                elif words[0] == "pin" and len(words) == 8:
                    facts["pins"].append((words[1], words[2], words[3], tuple(nanometres(word) for word in words[4:])))
                elif words[0] == "grid" and len(words) == 7:
                    facts["grid"].append((words[1], words[2], tuple(nanometres(word) for word in words[3:])))
                elif words[0] == "macro" and len(words) == 3:
                    facts["macros"].append((words[1], words[2]))
                else:
                    raise ValueError
            except ValueError:
                raise Unparsed(f"{path}:{number}: unparsed line") from None
    if facts["die"] is None:
        raise Unparsed(f"{path}: no die outline")
    return facts


def subtract(outline, holes):
    """Rectangles that cover outline less the holes, by vertical slabs merged where they match."""
    left, bottom, right, top = outline
    holes = [(max(x0, left), max(y0, bottom), min(x1, right), min(y1, top)) for x0, y0, x1, y1 in holes]
    holes = [hole for hole in holes if hole[0] < hole[2] and hole[1] < hole[3]]
    edges = sorted({left, right} | {x for hole in holes for x in (hole[0], hole[2])})
    rects = []
    open_rects = {}
    for x0, x1 in zip(edges, edges[1:]):
        covered = sorted((y0, y1) for hx0, y0, hx1, y1 in holes if hx0 <= x0 and hx1 >= x1)
        free = []
        y = bottom
        for y0, y1 in covered:
            if y0 > y:
                free.append((y, y0))
            y = max(y, y1)
        if y < top:
            free.append((y, top))
        still_open = {}
        for interval in free:
            still_open[interval] = open_rects.pop(interval, x0)
        for (y0, y1), start in open_rects.items():
            rects.append((start, y0, x0, y1))
        open_rects = still_open
    for (y0, y1), start in open_rects.items():
        rects.append((start, y0, right, y1))
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def split_obstructions(text, top):
    """The macro's text before its OBS, the OBS layers in order as {layer: lines}, and the text after."""
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$.*?^END\s+" + re.escape(top) + r"\s*$", text,
                      flags=re.M | re.S)
    if not macro:
        raise Unparsed(f"no MACRO {top}")
    obs = re.search(r"^  OBS\s*\n(.*?)^  END\s*\n", text[macro.start():macro.end()], flags=re.M | re.S)
    if not obs:
        raise Unparsed(f"MACRO {top} has no OBS")
    layers = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            layers.setdefault(layer, [])
        elif layer and words:
            layers[layer].append(line)
        elif words:
            raise Unparsed(f"OBS line before any LAYER: {line.strip()}")
    start = macro.start() + obs.start()
    end = macro.start() + obs.end()
    return text[:start], layers, text[end:]


def main():
    parser = argparse.ArgumentParser(
        description="Cover the routing layers of an abstract with obstructions, cut back around the signal pins, "
                    "and keep the writer's obstructions on the other layers.")
    parser.add_argument("raw")
    parser.add_argument("facts")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cover", nargs="+", required=True, help="layers obstructed over the whole outline")
    args = parser.parse_args()

    try:
        facts = read_facts(args.facts)
        with open(args.raw, encoding="utf-8") as handle:
            before, layers, after = split_obstructions(handle.read(), args.top)
    except (Unparsed, OSError) as error:
        log(f"FAIL {error}")
        return 1

    # Each signal pin keeps a clearance of its layer's spacing on every side
    missing = [layer for layer in args.cover if layer not in facts["spacing"]]
    if missing:
        log(f"FAIL no spacing of {' '.join(missing)} in {args.facts}")
        return 1
    covers = {}
    for layer in args.cover:
        space = facts["spacing"][layer]
        holes = [(x0 - space, y0 - space, x1 + space, y1 + space)
                 for _, use, pin_layer, (x0, y0, x1, y1) in facts["pins"]
                 if pin_layer == layer and use == "SIGNAL"]
        covers[layer] = subtract(facts["die"], holes)
        log(f"{layer}: {len(covers[layer])} rectangles, {len(holes)} pin clearances of {microns(space)} um")

    # Writer's layers in order, with the covered ones replaced
    lines = ["  OBS"]
    for layer in list(layers) + [layer for layer in args.cover if layer not in layers]:
        lines.append(f"    LAYER {layer} ;")
        if layer in covers:
            lines += [f"     RECT  {' '.join(microns(value) for value in rect)} ;" for rect in covers[layer]]
        else:
            lines += layers[layer]
    kept = [layer for layer in layers if layer not in covers]
    log(f"kept the writer's obstructions on {' '.join(kept) or 'no layer'}")

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(before + "\n".join(lines) + "\n  END\n" + after)
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
