#!/usr/bin/env python3
# Footprint check

import argparse
import json
import pathlib
import re
import sys
from decimal import Decimal, InvalidOperation

LIMIT = 20
OUTLINE_ITEMS = ["class", "foreign", "origin", "size"]


class Unreadable(Exception):
    pass


def say(text):
    print(text, flush=True)


def number(text, where):
    """A LEF number as a plain decimal string, so that 2.040 and 2.04 compare equal"""
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number") from None
    if not value.is_finite():
        raise Unreadable(f"{where}: '{text}' is not a number")
    return format(value.normalize() + 0, "f")


def statement(words, where, counts):
    """The words of a statement without its closing semicolon"""
    if words[-1] != ";" or len(words) - 1 not in counts:
        raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
    return words[1:-1]


def port_shape(words, layer, where):
    """One shape of a pin port as text: LAYER RECT x1 y1 x2 y2, LAYER POLYGON x y ..., or VIA name x y"""
    body = statement(words, where, range(2, 1000))
    if body[:1] == ["MASK"]:
        body = body[2:]
    if words[0] == "VIA":
        if len(body) != 3:
            raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
        return f"VIA {body[2]} {number(body[0], where)} {number(body[1], where)}"
    if layer is None:
        raise Unreadable(f"{where}: {words[0]} before any LAYER")
    values = [Decimal(number(value, where)) for value in body]
    if words[0] == "RECT":
        if len(values) != 4:
            raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
        x1, x2 = sorted(values[0::2])
        y1, y2 = sorted(values[1::2])
        values = [x1, y1, x2, y2]
    elif len(values) < 6 or len(values) % 2:
        raise Unreadable(f"{where}: unparsed line: {' '.join(words)}")
    return " ".join([layer, words[0]] + [format(value, "f") for value in values])


def natural(name):
    """Sort key that puts data[2] ahead of data[10]"""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape_order(shape):
    """Sort key of a shape text: layer and kind, then its numbers as numbers"""
    key = []
    for word in shape.split():
        try:
            key.append((0, Decimal(word), ""))
        except InvalidOperation:
            key.append((1, 0, word))
    return key


def read_lef(path):
    """The macro of a LEF abstract: name, outline items and pins with direction, use and shapes"""
    # A statement that is not known here fails the read rather than being skipped, since a skipped
    # line could hold a pin shape. OBS and PROPERTYDEFINITIONS are not compared and only need their END.
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} can't be read: {error}") from None
    macro = None
    pin = None
    layer = None
    state = "top"
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        keyword = words[0]

        # Skip sections to their end
        if state == "properties":
            if words == ["END", "PROPERTYDEFINITIONS"]:
                state = "top"
            continue
        if state == "obs":
            if words == ["END"]:
                state = "macro"
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA"):
                raise Unreadable(f"{where}: unparsed line in OBS: {line.strip()}")
            continue

        # Read the library statements
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                statement(words, where, [2])
            elif words == ["UNITS"]:
                state = "units"
            elif words == ["PROPERTYDEFINITIONS"]:
                state = "properties"
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise Unreadable(f"{where}: a second MACRO {words[1]}, the abstract must hold one")
                macro = {"name": words[1], "class": None, "foreign": None, "origin": None, "size": None, "pins": {}}
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "end"
            else:
                raise Unreadable(f"{where}: unparsed line: {line.strip()}")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
            elif words[:2] == ["DATABASE", "MICRONS"]:
                statement(words, where, [3])
            else:
                raise Unreadable(f"{where}: unparsed line in UNITS: {line.strip()}")
        elif state == "end":
            raise Unreadable(f"{where}: text after END LIBRARY: {line.strip()}")

        # Read the macro, its pins and their ports
        elif state == "macro":
            if keyword == "CLASS":
                macro["class"] = " ".join(statement(words, where, [2, 3]))
            elif keyword == "FOREIGN":
                body = statement(words, where, [2, 4, 5])
                body[1:3] = [number(value, where) for value in body[1:3]]
                macro["foreign"] = " ".join(body)
            elif keyword == "ORIGIN":
                macro["origin"] = " ".join(number(value, where) for value in statement(words, where, [3]))
            elif keyword == "SIZE":
                body = statement(words, where, [4])
                if body[1] != "BY":
                    raise Unreadable(f"{where}: unparsed line: {line.strip()}")
                macro["size"] = f"{number(body[0], where)} BY {number(body[2], where)}"
            elif keyword in ("SYMMETRY", "SITE"):
                statement(words, where, range(2, 6))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise Unreadable(f"{where}: pin {words[1]} appears twice")
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                raise Unreadable(f"{where}: unparsed line in MACRO {macro['name']}: {line.strip()}")
        elif state == "pin":
            if keyword in ("DIRECTION", "USE"):
                pin[keyword.lower()] = statement(words, where, [2])[0]
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                raise Unreadable(f"{where}: unparsed line in PIN {pin_name}: {line.strip()}")
        elif state == "port":
            if keyword == "LAYER":
                layer = statement(words, where, [2])[0]
            elif keyword in ("RECT", "POLYGON", "VIA"):
                pin["shapes"].append(port_shape(words, layer, where))
            elif words == ["END"]:
                state = "pin"
            else:
                raise Unreadable(f"{where}: unparsed line in a PORT of PIN {pin_name}: {line.strip()}")

    # Reject a cut or empty abstract
    if state not in ("top", "end"):
        raise Unreadable(f"{path} ends inside {'MACRO' if state == 'macro' else state.upper()}, it is cut short")
    if macro is None:
        raise Unreadable(f"{path} holds no MACRO")
    if macro["size"] is None:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"{path}: MACRO {macro['name']} has no PIN section")
    for pin in macro["pins"].values():
        pin["shapes"].sort(key=shape_order)
    return macro, len(lines)


def read_record(path):
    try:
        record = json.loads(pathlib.Path(path).read_text())
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise Unreadable(f"record {path} can't be read: {error}") from None
    try:
        macro = record["macro"]
        outline = record["outline"]
        pins = record["pins"]
        if not isinstance(record["release"], str) or not isinstance(macro, str):
            raise ValueError("release or macro")
        if set(outline) != set(OUTLINE_ITEMS) or not outline["size"]:
            raise ValueError("outline")
        if not isinstance(pins, dict) or not pins:
            raise ValueError("no pin")
        width, by, height = outline["size"].split()
        if by != "BY" or Decimal(width) <= 0 or Decimal(height) <= 0:
            raise ValueError(f"size {outline['size']}")
        for name, pin in pins.items():
            if set(pin) != {"direction", "use", "shapes"} or not isinstance(pin["shapes"], list):
                raise ValueError(f"pin {name}")
            for shape in pin["shapes"]:
                words = shape.split()
                if words[0] == "VIA":
                    port_shape(["VIA"] + words[2:] + [words[1], ";"], None, f"pin {name}")
                elif port_shape(words[1:] + [";"], words[0], f"pin {name}") != shape:
                    raise ValueError(f"pin {name} shape {shape}")
            pin["shapes"].sort(key=shape_order)
    except (KeyError, TypeError, ValueError, IndexError, AttributeError, InvalidOperation, Unreadable) as error:
        raise Unreadable(f"record {path} is not a footprint record ({error})") from None
    return record


def edge(shape, size):
    """The die edge that a pin rectangle touches, or where it lies"""
    words = shape.split()
    if words[1] != "RECT":
        return "interior"
    x1, y1, x2, y2 = (Decimal(value) for value in words[2:6])
    width, height = (Decimal(value) for value in size.split(" BY "))
    for name, touches in [("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0), ("north", y2 >= height)]:
        if touches:
            return name
    return "interior"


def place(side):
    return "in the interior" if side == "interior" else f"at the {side} edge"


def layers(shapes):
    return sorted({shape.split()[0] for shape in shapes})


def describe_move(name, old, new, size):
    """Kind and text of a pin whose shapes changed on the same layers"""
    if len(old) == 1 and len(new) == 1 and old[0].split()[1] == new[0].split()[1] == "RECT":
        before = [Decimal(value) for value in old[0].split()[2:6]]
        after = [Decimal(value) for value in new[0].split()[2:6]]
        dx = after[0] - before[0]
        dy = after[1] - before[1]
        old_edge, new_edge = edge(old[0], size), edge(new[0], size)
        where = place(new_edge) if old_edge == new_edge else f"from {place(old_edge)} to {place(new_edge)}"
        return "moved", (f"pin {name} moved by ({format(dx, 'f')}, {format(dy, 'f')}) um {where}: {new[0]}, "
                         f"the release has {old[0]}")
    extra = [shape for shape in new if shape not in old]
    lacking = [shape for shape in old if shape not in new]
    return "shapes", (f"pin {name} shapes differ, {len(extra)} not in the release: {'; '.join(extra) or 'none'}, "
                      f"{len(lacking)} of the release missing: {'; '.join(lacking) or 'none'}")


def compare(record, macro):
    """Differences as (kind, text)"""
    differences = []
    size = record["outline"]["size"]

    # Compare the outline
    if macro["name"] != record["macro"]:
        differences.append(("outline", f"MACRO {macro['name']}, the release has {record['macro']}"))
    for item in OUTLINE_ITEMS:
        if macro[item] != record["outline"][item]:
            differences.append(("outline", f"{item.upper()} {macro[item] or 'absent'}, "
                                           f"the release has {record['outline'][item] or 'absent'}"))

    # Compare the pins
    expected = record["pins"]
    found = macro["pins"]
    for name in sorted(set(expected) - set(found), key=natural):
        pin = expected[name]
        differences.append(("missing", f"pin {name} missing, the release has it on {' '.join(layers(pin['shapes']))} "
                                       f"{place(edge(pin['shapes'][0], size)) if pin['shapes'] else 'without shapes'}"))
    for name in sorted(set(found) - set(expected), key=natural):
        pin = found[name]
        differences.append(("added", f"pin {name} added, not in the release: {'; '.join(pin['shapes']) or 'no shape'}"))
    for name in sorted(set(expected) & set(found), key=natural):
        old, new = expected[name], found[name]
        for item in ["direction", "use"]:
            if old[item] != new[item]:
                differences.append((item, f"pin {name} {item.upper()} {new[item]}, the release has {old[item]}"))
        if old["shapes"] == new["shapes"]:
            continue
        if layers(old["shapes"]) != layers(new["shapes"]):
            differences.append(("layer", f"pin {name} on {' '.join(layers(new['shapes'])) or 'no layer'}, "
                                         f"the release has {' '.join(layers(old['shapes']))}: {'; '.join(new['shapes'])}"))
        else:
            differences.append(describe_move(name, old["shapes"], new["shapes"], size))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Compares a LEF abstract's outline and pins with a footprint record")
    parser.add_argument("record", help="footprint record (JSON) of the release")
    parser.add_argument("lef", help="LEF abstract to check")
    parser.add_argument("--limit", type=int, default=LIMIT, help="differences listed before a count")
    args = parser.parse_args()

    try:
        say(f"Footprint check: reading the record {args.record}")
        record = read_record(args.record)
        release = record["release"]
        edges = {}
        for pin in record["pins"].values():
            side = edge(pin["shapes"][0], record["outline"]["size"]) if pin["shapes"] else "without shapes"
            edges[side] = edges.get(side, 0) + 1
        say(f"Footprint check: release {release}, MACRO {record['macro']} SIZE {record['outline']['size']}, "
            f"{len(record['pins'])} pins ({', '.join(f'{count} {name}' for name, count in sorted(edges.items()))})")
        say(f"Footprint check: reading the abstract {args.lef}")
        macro, line_count = read_lef(args.lef)
        shape_count = sum(len(pin["shapes"]) for pin in macro["pins"].values())
        say(f"Footprint check: {line_count} lines read, MACRO {macro['name']} SIZE {macro['size']}, "
            f"{len(macro['pins'])} pins with {shape_count} shapes")
    except Unreadable as error:
        say(f"Footprint check: {error}")
        say("FOOTPRINT CHECK FAIL: unreadable input, nothing compared")
        return 2

    say("Footprint check: comparing the outline and every pin's direction, use, layers and shapes")
    differences = compare(record, macro)
    for kind, text in differences[:args.limit]:
        say(f"  {kind:9s} {text}")
    if len(differences) > args.limit:
        say(f"  ... and {len(differences) - args.limit} more differences")
    if differences:
        kinds = {}
        for kind, _ in differences:
            kinds[kind] = kinds.get(kind, 0) + 1
        say(f"FOOTPRINT CHECK FAIL: {len(differences)} {'difference' if len(differences) == 1 else 'differences'} "
            f"from release {release} "
            f"({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})")
        return 1
    say(f"FOOTPRINT CHECK PASS: outline and {len(record['pins'])} pins as in release {release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
