#!/usr/bin/env python3
# ============================================================================
# abstract_pins.py
# Opens the abstract's obstructions around its signal pins
# ============================================================================
"""Cut each signal pin out of the obstruction of its layer in an abstract.

write_abstract_lef -bloat_occupied_layers covers every routing layer that
the block uses with one obstruction, its signal pins included, so the top's
router finds no access point on them (DRT-0073). Each signal pin shape is
cut out of the obstructions of its own layer, widened by the margin on
every side (0.072 um in the flow, the M5 spacing to a wide shape), so that a wire on the pin's own
track reaches it from outside the block with the spacing that the wide
obstruction beside it asks for. Supply pins stay
under the obstruction: the top's grid joins them by vias from above.

Usage: abstract_pins.py ABSTRACT.lef MARGIN_UM [DETAILED.lef LAYER ...]

With a detailed abstract (write_abstract_lef without bloat) and layers
named after it, the obstructions of those layers are taken from the
detailed abstract instead, shape by shape, so that the top may route on
them between the block's own wires. The file is rewritten in place. The
script fails when a file cannot be read, or has no obstruction section or
no signal pin, or when a named layer has no obstruction in either file.
"""

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    print(f"abstract_pins.py: {message}", file=sys.stderr)
    sys.exit(1)


def subtract(rect, holes):
    """Parts of rect outside every hole, as rectangles (vertical strips)."""
    x0, y0, x1, y1 = rect
    cut = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in holes]
    cut = [h for h in cut if h[0] < h[2] and h[1] < h[3]]
    if not cut:
        return [rect], False
    xs = sorted({x0, x1} | {h[0] for h in cut} | {h[2] for h in cut})
    pieces = []
    for left, right in zip(xs, xs[1:]):
        if right <= left:
            continue
        spans = sorted((h[1], h[3]) for h in cut if h[0] <= left and h[2] >= right)
        y = y0
        for low, high in spans:
            if low > y:
                pieces.append((left, y, right, low))
            y = max(y, high)
        if y < y1:
            pieces.append((left, y, right, y1))
    # Merge equal spans of neighbouring strips
    merged = []
    for piece in sorted(pieces, key=lambda p: (p[1], p[3], p[0])):
        if merged and merged[-1][1] == piece[1] and merged[-1][3] == piece[3] \
                and abs(merged[-1][2] - piece[0]) < 1e-9:
            last = merged.pop()
            piece = (last[0], piece[1], piece[2], piece[3])
        merged.append(piece)
    return merged, True


def obstruction_rects(lines):
    """Obstruction rectangles of an abstract, by layer, as text lines."""
    rects, in_obs, layer, seen = {}, False, None, False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs, seen = True, True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif in_obs and RECT.match(line):
            rects.setdefault(layer, []).append(line)
    return rects, seen


def detailed_layers(lines, detail_path, layers):
    """Replace the obstructions of the named layers by the detailed ones."""
    try:
        detail = open(detail_path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {detail_path}: {error}")
    detail_rects, seen = obstruction_rects(detail)
    if not seen:
        fail(f"no obstruction section in {detail_path}")
    own_rects, _ = obstruction_rects(lines)
    for layer in layers:
        if layer not in own_rects and layer not in detail_rects:
            fail(f"no obstruction on {layer} in either abstract")
    out, in_obs, layer = [], False, None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            for name in layers:
                if detail_rects.get(name):
                    out.append(f"    LAYER {name} ;")
                    out.extend(detail_rects[name])
            in_obs = False
        elif in_obs and LAYER.match(line):
            layer = LAYER.match(line).group(1)
            if layer in layers:
                continue
        elif in_obs and layer in layers:
            continue
        out.append(line)
    print(f"abstract_pins.py: obstructions of {layers} taken from {detail_path}: "
          + ", ".join(f"{name} {len(detail_rects.get(name, []))} shapes" for name in layers))
    return out


def main():
    if len(sys.argv) < 3 or len(sys.argv) == 4:
        fail("usage: abstract_pins.py ABSTRACT.lef MARGIN_UM [DETAILED.lef LAYER ...]")
    path, margin = sys.argv[1], float(sys.argv[2])
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(sys.argv) > 4:
        lines = detailed_layers(lines, sys.argv[3], sys.argv[4:])

    # Signal pin shapes by layer
    pins = {}
    pin, use, layer = None, "SIGNAL", None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], "SIGNAL", None
        elif pin and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif pin and use not in ("POWER", "GROUND") and RECT.match(line):
            _, a, b, c, d = RECT.match(line).groups()
            pins.setdefault(layer, []).append((pin, float(a), float(b), float(c), float(d)))
    if not pins:
        fail(f"no signal pin in {path}")

    holes = {name: [(a - margin, b - margin, c + margin, d + margin) for _, a, b, c, d in shapes]
             for name, shapes in pins.items()}

    # Obstructions, rewritten rectangle by rectangle
    out, in_obs, layer, seen_obs = [], False, None, False
    opened = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs, seen_obs = True, True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif in_obs and RECT.match(line) and layer in holes:
            indent, a, b, c, d = RECT.match(line).groups()
            rect = (float(a), float(b), float(c), float(d))
            pieces, changed = subtract(rect, holes[layer])
            if changed:
                for hole_index, hole in enumerate(holes[layer]):
                    if hole[0] < rect[2] and hole[2] > rect[0] and hole[1] < rect[3] and hole[3] > rect[1]:
                        opened.add((layer, hole_index))
                for x0, y0, x1, y1 in pieces:
                    out.append(f"{indent}RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;")
                continue
        out.append(line)
    if not seen_obs:
        fail(f"no obstruction section in {path}")

    count = sum(len(shapes) for shapes in pins.values())
    print(f"abstract_pins.py: {count} signal pin shapes on {sorted(pins)}, "
          f"{len(opened)} cut out of an obstruction, margin {margin} um")
    open(path, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
