#!/usr/bin/env python3
import argparse
import collections
import decimal
import re
import sys

FAILING_KINDS = ("macro", "pin set", "pin order", "direction", "use", "pin shape", "shape order", "pin statement")
GEOMETRY = ("RECT", "POLYGON", "PATH", "VIA")


class LefError(Exception):
    pass


# READING
class Tokens:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise LefError(f"cannot read {path}: {error}")
        self.path = path
        self.items = []
        for number, line in enumerate(text.splitlines(), 1):
            for match in re.finditer(r'"[^"]*"|#.*|;|[^\s;"]+', line):
                if not match.group(0).startswith("#"):
                    self.items.append((match.group(0), number))
        self.position = 0

    def line(self):
        return self.items[min(self.position, len(self.items) - 1)][1] if self.items else 0

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def next(self, context):
        if self.position >= len(self.items):
            self.fail(f"the file ends inside {context}")
        token = self.items[self.position][0]
        self.position += 1
        return token

    def statement(self, first, context):
        """The tokens after first up to the closing semicolon."""
        words = []
        while True:
            token = self.next(context)
            if token == ";":
                return words
            if token in ("END", "PIN", "PORT", "OBS", "MACRO"):
                self.fail(f"{first} is not closed by ';' in {context}")
            words.append(token)


def numbers(tokens, words, count=None):
    try:
        values = tuple(decimal.Decimal(word) for word in words)
    except decimal.InvalidOperation:
        tokens.fail(f"not a coordinate in {' '.join(words)}")
    if count is not None and len(values) != count:
        tokens.fail(f"{count} coordinates expected, not {' '.join(words)}")
    return values


def geometry(tokens, context):
    """The shapes up to END as (layer, kind, coordinates), and the CLASS of a port."""
    shapes, layer, port_class = [], None, None
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            return shapes, port_class
        words = tokens.statement(keyword, context)
        if keyword == "CLASS":
            port_class = " ".join(words)
        elif keyword == "LAYER":
            layer = " ".join(words)
        elif keyword == "WIDTH":
            layer = f"{layer} WIDTH {' '.join(words)}"
        elif keyword in GEOMETRY:
            mask = ()
            if words[:1] == ["MASK"]:
                mask, words = tuple(words[:2]), words[2:]
            if keyword == "VIA":
                shapes.append(("", keyword, mask + numbers(tokens, words[:2], 2) + tuple(words[2:])))
                continue
            if layer is None:
                tokens.fail(f"{keyword} before any LAYER in {context}")
            if "ITERATE" in words:
                tokens.fail(f"ITERATE is not read, in {context}")
            coordinates = numbers(tokens, words, 4 if keyword == "RECT" else None)
            shapes.append((layer, keyword, mask + coordinates))
        else:
            tokens.fail(f"{keyword} is not read in {context}")


def read_pin(tokens, name):
    pin = {"direction": None, "use": None, "ports": [], "antenna": [], "other": []}
    context = f"PIN {name}"
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            closing = tokens.next(context)
            if closing != name:
                tokens.fail(f"END {closing} closes PIN {name}")
            return pin
        if keyword == "PORT":
            shapes, port_class = geometry(tokens, f"a PORT of {context}")
            pin["ports"].append((port_class, shapes))
            continue
        words = " ".join(tokens.statement(keyword, context))
        if keyword == "DIRECTION":
            pin["direction"] = words
        elif keyword == "USE":
            pin["use"] = words
        elif keyword.startswith("ANTENNA"):
            pin["antenna"].append(f"{keyword} {words}")
        else:
            pin["other"].append(f"{keyword} {words}")


def read_lef(path, macro_name):
    tokens = Tokens(path)
    starts = [index for index, (token, _) in enumerate(tokens.items[:-1])
              if token == "MACRO" and tokens.items[index + 1][0] == macro_name]
    if not starts:
        raise LefError(f"{path}: no MACRO {macro_name}")
    if len(starts) > 1:
        raise LefError(f"{path}: MACRO {macro_name} is written {len(starts)} times")

    tokens.position = starts[0] + 2
    macro = {"statements": collections.defaultdict(list), "pins": {}, "obs": []}
    context = f"MACRO {macro_name}"
    while True:
        keyword = tokens.next(context)
        if keyword == "END":
            closing = tokens.next(context)
            if closing != macro_name:
                tokens.fail(f"END {closing} inside {context}")
            break
        if keyword == "PIN":
            name = tokens.next(context)
            if name in macro["pins"]:
                tokens.fail(f"PIN {name} is written twice")
            macro["pins"][name] = read_pin(tokens, name)
        elif keyword == "OBS":
            macro["obs"].extend(geometry(tokens, f"the OBS of {context}")[0])
        else:
            words = tokens.statement(keyword, context)
            if keyword == "SIZE" and (len(words) != 3 or words[1] != "BY"):
                tokens.fail(f"SIZE {' '.join(words)} is not 'width BY height'")
            if keyword == "SIZE":
                width, height = numbers(tokens, words[::2])
                words = (width, "BY", height)
            elif keyword == "ORIGIN":
                words = numbers(tokens, words, 2)
            elif keyword == "SYMMETRY":
                words = sorted(words)
            macro["statements"][keyword].append(tuple(words))

    if [token for token, _ in tokens.items[-2:]] != ["END", "LIBRARY"]:
        raise LefError(f"{path}: no END LIBRARY at the end, the file is cut short")
    if "SIZE" not in macro["statements"]:
        raise LefError(f"{path}: {context} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: {context} has no pins")
    return macro


# OBSTRUCTION AREA
def union_area(rectangles):
    """Area covered by the rectangles, overlaps counted once."""
    events = sorted({x for x0, _, x1, _ in rectangles for x in (x0, x1)})
    pending = sorted(rectangles)
    active, area, index = [], decimal.Decimal(0), 0
    for left, right in zip(events, events[1:]):
        while index < len(pending) and pending[index][0] <= left:
            active.append(pending[index])
            index += 1
        active = [rectangle for rectangle in active if rectangle[2] > left]
        covered, top = decimal.Decimal(0), None
        for _, y0, _, y1 in sorted(active, key=lambda rectangle: rectangle[1]):
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def obs_by_layer(shapes):
    layers = collections.defaultdict(list)
    for layer, kind, coordinates in shapes:
        layers[layer.split()[0] if layer else kind].append((layer, kind, coordinates))
    return layers


def layer_area(shapes):
    if any(kind != "RECT" for _, kind, _ in shapes):
        return None
    return union_area([coordinates[-4:] for _, _, coordinates in shapes])


# COMPARISON
def statement_text(values):
    if values is None:
        return "(none)"
    return " / ".join(" ".join(str(word) for word in words) for words in values)


def shape_text(port_class, shape):
    layer, kind, coordinates = shape
    parts = (port_class, layer, kind, " ".join(str(value) for value in coordinates))
    return " ".join(part for part in parts if part)


def compare_pins(reference, new, differences, counts):
    for name in reference["pins"]:
        if name not in new["pins"]:
            differences.append(("pin set", f"pin {name} is missing from the new abstract"))
    for name in new["pins"]:
        if name not in reference["pins"]:
            differences.append(("pin set", f"pin {name} is not in the reference"))

    common = set(reference["pins"]) & set(new["pins"])
    reference_order = [name for name in reference["pins"] if name in common]
    new_order = [name for name in new["pins"] if name in common]
    for position, (left, right) in enumerate(zip(reference_order, new_order)):
        if left != right:
            differences.append(("pin order", f"pin {position + 1} of the common pins is {left} in the reference, "
                                              f"{right} in the new abstract"))
            break

    for name in reference_order:
        old_pin, new_pin = reference["pins"][name], new["pins"][name]
        for field in ("direction", "use"):
            if old_pin[field] != new_pin[field]:
                differences.append((field, f"pin {name}: {field.upper()} {old_pin[field]} in the reference, "
                                           f"{new_pin[field]} in the new abstract"))
        if old_pin["other"] != new_pin["other"]:
            differences.append(("pin statement", f"pin {name}: {old_pin['other']} in the reference, "
                                                 f"{new_pin['other']} in the new abstract"))
        if old_pin["antenna"] != new_pin["antenna"]:
            counts["antenna"] += 1

        old_shapes = collections.Counter((port_class, shape) for port_class, shapes in old_pin["ports"]
                                         for shape in shapes)
        new_shapes = collections.Counter((port_class, shape) for port_class, shapes in new_pin["ports"]
                                         for shape in shapes)
        counts["ports"] += len(old_pin["ports"])
        counts["shapes"] += sum(old_shapes.values())
        if old_shapes != new_shapes:
            missing = [shape_text(*item) for item in (old_shapes - new_shapes).elements()]
            added = [shape_text(*item) for item in (new_shapes - old_shapes).elements()]
            differences.append(("pin shape", f"pin {name}: reference only {missing[:2]}"
                                             f"{' ...' if len(missing) > 2 else ''}, new only {added[:2]}"
                                             f"{' ...' if len(added) > 2 else ''}"))
        elif old_pin["ports"] != new_pin["ports"]:
            differences.append(("shape order", f"pin {name}: the same shapes in another order or grouping of ports"))


def compare(reference, new):
    differences = []
    counts = collections.Counter()

    # Macro statements
    for keyword in dict.fromkeys([*reference["statements"], *new["statements"]]):
        old_value, new_value = reference["statements"].get(keyword), new["statements"].get(keyword)
        if old_value != new_value:
            differences.append(("macro", f"{keyword} {statement_text(old_value)} in the reference, "
                                         f"{statement_text(new_value)} in the new abstract"))

    compare_pins(reference, new, differences, counts)

    # Obstructions
    obstructions = []
    old_layers, new_layers = obs_by_layer(reference["obs"]), obs_by_layer(new["obs"])
    counts["obs shapes"] = len(reference["obs"])
    for layer in dict.fromkeys([*old_layers, *new_layers]):
        old_shapes, new_shapes = old_layers.get(layer, []), new_layers.get(layer, [])
        old_count, new_count = collections.Counter(old_shapes), collections.Counter(new_shapes)
        if old_count == new_count:
            continue
        removed, added = (old_count - new_count).total(), (new_count - old_count).total()
        old_area, new_area = layer_area(old_shapes), layer_area(new_shapes)
        if old_area is None or new_area is None:
            area = "area not summed, the layer holds shapes other than RECT"
        else:
            area = f"area {old_area:.3f} -> {new_area:.3f} um2 ({new_area - old_area:+.3f})"
        obstructions.append(f"OBS {layer}: {removed} removed and {added} added shapes, {area}")
    return differences, obstructions, counts


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Compare what the chip sees of a macro in two LEF abstracts.")
    parser.add_argument("reference", help="the released abstract")
    parser.add_argument("new", help="the new abstract")
    parser.add_argument("--macro", default="goby_olu")
    parser.add_argument("--strict-obs", action="store_true", help="fail on a change of the obstructions too")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference, args.macro)
        new = read_lef(args.new, args.macro)
    except LefError as error:
        print(f"lef compare: {error}")
        print("LEF COMPARE ERROR")
        return 2

    differences, obstructions, counts = compare(reference, new)
    for label, lef in (("reference", reference), ("new", new)):
        size = statement_text(lef["statements"]["SIZE"])
        print(f"{label:<10} MACRO {args.macro} SIZE {size}, {len(lef['pins'])} pins, {len(lef['obs'])} OBS shapes")
    print(f"compared   {counts['shapes']} pin shapes in {counts['ports']} ports, {counts['obs shapes']} OBS shapes")

    by_kind = collections.Counter(kind for kind, _ in differences)
    for kind in FAILING_KINDS:
        print(f"  {kind:<14} {by_kind[kind]}")
    obs_note = "failing" if args.strict_obs else "reported, not failing"
    print(f"  {'OBS layers':<14} {len(obstructions)} ({obs_note})")
    antenna = f"changed on {counts['antenna']} pins" if counts["antenna"] else "unchanged"
    print(f"  {'antenna':<14} {antenna} (reported, not failing)")

    for kind, text in differences[:10]:
        print(f"DIFF {kind}: {text}")
    if len(differences) > 10:
        print(f"DIFF ... {len(differences) - 10} more")
    for text in obstructions:
        print(text)

    failed = bool(differences) or (args.strict_obs and bool(obstructions))
    print("LEF COMPARE FAIL" if failed else "LEF COMPARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
