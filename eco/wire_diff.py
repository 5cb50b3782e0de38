# Wire comparison of two routed databases

import argparse
import os
import sys

import odb


def read_block(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise RuntimeError(f"cannot read {path}")

    # Check the header first, since the reader aborts the process on a file that is not a database
    with open(path, "rb") as file:
        if file.read(8) != b"EHTABDAN":
            raise RuntimeError(f"{path} is not an OpenDB database")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return chip.getBlock()


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), item.point.getX(), item.point.getY()))
            else:
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(),
                               shape.xMax(), shape.yMax()))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                shapes.append(("special via", via.getName(), x, y))
            else:
                shapes.append(("special " + box.getTechLayer().getName(), box.xMin(), box.yMin(),
                               box.xMax(), box.yMax()))
    return shapes


# Collect every shape and via of a net in a fixed order, with its special flag
# With the encoding, the wire's opcodes and data must match entry for entry too. That holds only between
# databases of one lineage, whose vias have the same numbers.
def net_wiring(net, encoding):
    wire = net.getWire()
    shapes = wire_shapes(wire) if wire is not None else []
    shapes += special_shapes(net)
    entries = []
    if encoding and wire is not None:
        entries = [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]
    return (net.isSpecial(), sorted(shapes), entries)


# Nets of the clock network, traced as eco_clock_nets in eco/common.tcl does: from the clock ports
# through buffers, inverters and the clock gates' CLK to GCLK, down to the registers' and macros' clock pins
def clock_nets(block, ports):
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            raise RuntimeError(f"clock port {port} not found")
        queue.append(bterm.getNet())
    names = set()
    while queue:
        net = queue.pop()
        if net.getName() in names:
            continue
        names.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if master.startswith("ICG"):
                through = iterm.getMTerm().getName() == "CLK"
            else:
                through = master.startswith(("BUF", "INV", "CKINV", "HB"))
            if through:
                queue += [pin.getNet() for pin in inst.getITerms()
                          if pin.isOutputSignal() and pin.getNet() is not None]
    return names


def clock_check(arguments):
    try:
        base_block = read_block(arguments.base)
        result_block = read_block(arguments.result)
        names = clock_nets(base_block, arguments.clock_ports)
    except (OSError, RuntimeError) as failure:
        print(f"clock wires: {failure}")
        return 2
    base = signal_nets(base_block)
    result = signal_nets(result_block)
    print(f"clock wires: {len(names)} clock nets traced from {', '.join(arguments.clock_ports)} in {arguments.base}, "
          f"shapes and encodings compared with {arguments.result}")
    # A net whose pins touch needs no wire; it must stay without one
    faults = []
    unwired = 0
    for name in sorted(names):
        if name not in result:
            faults.append(f"missing in the result: {name}")
            continue
        unwired += base[name].getWire() is None
        if net_wiring(base[name], True) != net_wiring(result[name], True):
            faults.append(f"differs: {name}")
    for fault in faults[:arguments.limit]:
        print(f"  {fault}")
    if len(faults) > arguments.limit:
        print(f"  {len(faults) - arguments.limit} more not printed")
    verdict = "FAIL" if faults or not names else "PASS"
    print(f"clock wires: {len(names)} clock nets, {unwired} of them without a wire in the base, {len(faults)} faults: {verdict}")
    return 1 if verdict == "FAIL" else 0


def signal_nets(block):
    return {net.getName(): net for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND")}


def main():
    parser = argparse.ArgumentParser(description="Count the signal nets whose wires differ between two databases, or check the clock nets' wires.")
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--allowed", help="file of net names, one a line, that may differ; any other difference fails")
    parser.add_argument("--limit", type=int, default=20, help="differing nets to print (default 20)")
    parser.add_argument("--encoding", action="store_true", help="compare the wire encodings as well as the shapes")
    parser.add_argument("--clock", action="store_true",
                        help="compare only the clock network's nets, traced in the base, shapes and encodings; "
                             "any difference or missing net fails")
    parser.add_argument("--clock-ports", nargs="+", default=["core_clk", "ahb_hclk"], help="clock ports to trace from")
    arguments = parser.parse_args()
    if arguments.clock:
        return clock_check(arguments)

    try:
        allowed = None
        if arguments.allowed is not None:
            with open(arguments.allowed) as names:
                allowed = {line.strip() for line in names if line.strip()}
        base = signal_nets(read_block(arguments.base))
        result = signal_nets(read_block(arguments.result))
    except (OSError, RuntimeError) as failure:
        print(f"wire diff: {failure}")
        return 2
    scope = "shapes and encodings" if arguments.encoding else "shapes"
    print(f"wire diff: {arguments.base} ({len(base)} signal nets) against {arguments.result} ({len(result)}), "
          f"{scope} compared")

    # Compare the nets that both databases hold
    differing = []
    compared = 0
    for name in sorted(base.keys() & result.keys()):
        compared += 1
        if net_wiring(base[name], arguments.encoding) != net_wiring(result[name], arguments.encoding):
            differing.append(name)
    only_base = sorted(base.keys() - result.keys())
    only_result = sorted(result.keys() - base.keys())

    # Print the nets outside the allowed list first
    outside = []
    for label, names in (("differs", differing), ("only in the base", only_base),
                         ("only in the result", only_result)):
        shown = 0
        for name in sorted(names, key=lambda name: allowed is not None and name in allowed):
            listed = allowed is not None and name in allowed
            if allowed is not None and not listed:
                outside.append(name)
            if shown < arguments.limit:
                note = " (allowed)" if listed else ""
                print(f"  {label}{note}: {name}")
                shown += 1
        if len(names) > shown:
            print(f"  {label}: {len(names) - shown} more not printed")

    summary = (f"wire diff: {compared} nets compared, {len(differing)} differ, {len(only_base)} only in the base, "
               f"{len(only_result)} only in the result")
    if allowed is None:
        print(summary)
        return 0
    verdict = "FAIL" if outside else "PASS"
    print(f"{summary}; {len(outside)} outside the {len(allowed)} allowed nets: {verdict}")
    return 1 if outside else 0


sys.exit(main())
