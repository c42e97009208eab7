#!/usr/bin/env python3
# ============================================================================
# guide_cuts.py  Nets on each vertical layer across a horizontal cut
# ============================================================================
"""Usage: guide_cuts.py GUIDES Y [Y ...]

GUIDES is a global-route stage's 5_1_grt.guide. For each cut at height Y um,
counts the nets that have a guide box on M3, M5 or M7 crossing the cut, by
layer and by stretch of the top's floorplan (west tiles near the column, the
logic column, the SRAM stack and east tiles near it), each net once per
layer and stretch, a box counting in the stretch that holds its centre. The
stretch edges are those of the spine floorplan of runs S9 to S12. This is an
estimate from the guides, not the global router's own count.
"""
import collections
import sys

STRETCHES = [("west tiles, x = 140 to 190.89", 140.0, 190.89),
             ("column, x = 190.89 to 223.466", 190.89, 223.466),
             ("stack, x = 223.466 to 256.716", 223.466, 256.716),
             ("east tiles, x = 256.716 to 300", 256.716, 300.0)]
LAYERS = ("M3", "M5", "M7")


def fail(message):
    print(f"FAIL guide_cuts: {message}")
    sys.exit(1)


def read_guides(path):
    """Yield (net, x0, y0, x1, y1, layer) in um for every guide box."""
    net = None
    inside = False
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            words = line.split()
            if not words:
                continue
            if words == ["("]:
                if net is None or inside:
                    fail(f"{path}:{number}: '(' without a net")
                inside = True
            elif words == [")"]:
                if not inside:
                    fail(f"{path}:{number}: ')' without '('")
                inside, net = False, None
            elif len(words) == 1 and not inside:
                net = words[0]
            elif len(words) == 5 and inside:
                try:
                    x0, y0, x1, y1 = (int(word) / 1000.0 for word in words[:4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed box: {line.strip()}")
                yield net, x0, y0, x1, y1, words[4]
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if inside:
        fail(f"{path}: ends inside a net's guides")


def main():
    if len(sys.argv) < 3:
        fail(__doc__.strip())
    try:
        cuts = [float(word) for word in sys.argv[2:]]
    except ValueError:
        fail("each cut must be a height in um")
    nets = collections.defaultdict(set)
    boxes = 0
    for net, x0, y0, x1, y1, layer in read_guides(sys.argv[1]):
        boxes += 1
        if layer not in LAYERS:
            continue
        centre = (x0 + x1) / 2.0
        for cut in cuts:
            if not y0 < cut < y1:
                continue
            for name, low, high in STRETCHES:
                if low <= centre < high:
                    nets[(cut, name, layer)].add(net)
    if not boxes:
        fail(f"{sys.argv[1]} holds no guide box")
    for cut in cuts:
        print(f"cut y = {cut:g} um")
        for name, _, _ in STRETCHES:
            counts = "  ".join(f"{layer} {len(nets[(cut, name, layer)]):5d}" for layer in LAYERS)
            print(f"  {name:32s} {counts}")


if __name__ == "__main__":
    main()
