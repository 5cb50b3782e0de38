#!/usr/bin/env python3
# Scan shift simulation helpers

import argparse
import gzip
import os
import re
import subprocess
import sys


def read_masters(path):
    """Masters of the netlist: {name: kind}, kind 'cell' or 'block'"""
    masters = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                masters[fields[0]] = fields[1]
    return masters


# Hand model of the ASAP7 clock gate (clock_gating_integrated_cell latch_posedge_precontrol):
# a latch open while CLK is low holds ENA | SE, and GCLK is CLK and that latch
ICG_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg IQ;
  always @*
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""


def split_modules(text):
    """{module name: module text} of a Verilog file written by Yosys"""
    modules = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
    return modules


def command_models(args):
    masters = read_masters(args.masters)
    cells = sorted(name for name, kind in masters.items() if kind == "cell")
    gates = [name for name in cells if name.startswith("ICG")]
    wanted = [name for name in cells if name not in gates]

    # Liberty files of the threshold voltages in use, at one corner; .lib.gz unpacked
    suffixes = {re.sub(r"^.*_ASAP7_75t_", "", name) for name in cells}
    vt_names = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
    unknown = [suffix for suffix in suffixes if suffix not in vt_names]
    if unknown:
        sys.exit(f"models: cells of unknown threshold voltage: {', '.join(unknown)}")
    libraries = []
    for entry in sorted(os.listdir(args.lib_dir)):
        found = re.match(r"asap7sc7p5t_(AO|OA|INVBUF|SIMPLE|SEQ)_(\w+?)_(\w\w)_nldm_(\d+)\.lib(\.gz)?$", entry)
        if found and found.group(2) in {vt_names[s] for s in suffixes} and found.group(3) == args.corner:
            libraries.append(entry)
    # Keep one file per family and voltage: the oldest date, the one that the platform reads
    chosen = {}
    for entry in libraries:
        found = re.match(r"asap7sc7p5t_(\w+?)_(\w+?)_", entry)
        key = (found.group(1), found.group(2))
        chosen.setdefault(key, entry)
    os.makedirs(args.work, exist_ok=True)
    script = []
    for entry in sorted(chosen.values()):
        source = os.path.join(args.lib_dir, entry)
        if entry.endswith(".gz"):
            target = os.path.join(args.work, entry[:-3])
            if not os.path.exists(target):
                with gzip.open(source, "rb") as packed, open(target + ".part", "wb") as plain:
                    plain.write(packed.read())
                os.replace(target + ".part", target)
            source = target
        script.append(f"read_liberty -ignore_miss_func {source}")
    raw = os.path.join(args.work, "liberty_cells.v")
    script.append(f"write_verilog -noattr {raw}")
    with open(os.path.join(args.work, "models.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(args.work, "models_yosys.log"),
                             os.path.join(args.work, "models.ys")])
    if result.returncode != 0:
        sys.exit(f"models: yosys failed, log in {args.work}/models_yosys.log")
    with open(raw) as handle:
        modules = split_modules(handle.read())

    missing = [name for name in wanted if name not in modules]
    if missing:
        sys.exit(f"models: no Liberty function for {', '.join(missing)}")
    # A model must drive each of its outputs
    empty = []
    for name in wanted:
        text = modules[name]
        for output in re.findall(r"^\s*output\s+(\w+);", text, re.M):
            if not re.search(rf"^\s*assign\s+{output}\s*=", text, re.M):
                empty.append(f"{name}.{output}")
    if empty:
        sys.exit(f"models: outputs without a function: {', '.join(empty)}")

    with open(args.out, "w") as handle:
        handle.write("// Cell models from Liberty by Yosys read_liberty, clock gates by hand\n`timescale 1ns/1ps\n")
        for name in wanted:
            handle.write(modules[name] + "\n")
        for name in gates:
            handle.write(ICG_MODEL.format(name=name))
    print(f"models: {len(wanted)} cells from {len(chosen)} Liberty files ({args.corner}), "
          f"{len(gates)} clock gate(s) by hand")


def command_celltest(args):
    """Self-checking testbench for each scan flop, latch and clock gate in use"""
    masters = read_masters(args.masters)
    lines = ["`timescale 1ns/1ps", "module scan_cell_test;", "  integer errors = 0;", "  integer checks = 0;",
             "  task automatic expect_bit(input string what, input logic got, input logic want);",
             "    checks = checks + 1;",
             "    if (got !== want) begin",
             "      errors = errors + 1;",
             "      $display(\"cell test: %s is %b, expected %b\", what, got, want);",
             "    end",
             "  endtask"]
    body = []
    tested = []
    for index, name in enumerate(sorted(masters)):
        if masters[name] != "cell":
            continue
        prefix = f"c{index}"
        flop = re.match(r"SDF([HL])x", name)
        if flop:
            edge = flop.group(1)
            active, idle = ("1'b1", "1'b0") if edge == "H" else ("1'b0", "1'b1")
            lines += [f"  logic {prefix}_clk = {idle}, {prefix}_d, {prefix}_se, {prefix}_si;",
                      f"  wire {prefix}_qn;",
                      f"  {name} u_{prefix} (.CLK({prefix}_clk), .D({prefix}_d), .SE({prefix}_se), "
                      f".SI({prefix}_si), .QN({prefix}_qn));"]
            body += [f"    // {name}: QN takes the inverse of SE ? SI : D at the {'rising' if edge == 'H' else 'falling'} edge",
                     "    for (int v = 0; v < 8; v++) begin",
                     f"      {{{prefix}_se, {prefix}_d, {prefix}_si}} = v[2:0];",
                     "      #1;",
                     f"      {prefix}_clk = {active};",
                     "      #1;",
                     f"      expect_bit($sformatf(\"{name} QN after SE=%0b D=%0b SI=%0b\", v[2], v[1], v[0]), "
                     f"{prefix}_qn, !(v[2] ? v[0] : v[1]));",
                     f"      {{{prefix}_d, {prefix}_si}} = ~v[1:0];",
                     "      #1;",
                     f"      {prefix}_clk = {idle};",
                     "      #1;",
                     f"      expect_bit($sformatf(\"{name} QN held through the other edge, v=%0d\", v), "
                     f"{prefix}_qn, !(v[2] ? v[0] : v[1]));",
                     "    end"]
            tested.append(name)
        elif name.startswith(("DLL", "DHL")):
            open_level = "1'b0" if name.startswith("DLL") else "1'b1"
            closed = "1'b1" if name.startswith("DLL") else "1'b0"
            lines += [f"  logic {prefix}_clk = {closed}, {prefix}_d = 1'b0;", f"  wire {prefix}_q;",
                      f"  {name} u_{prefix} (.CLK({prefix}_clk), .D({prefix}_d), .Q({prefix}_q));"]
            body += [f"    // {name}: Q follows D while CLK is {'low' if name.startswith('DLL') else 'high'}, holds otherwise",
                     "    for (int v = 0; v < 2; v++) begin",
                     f"      {prefix}_clk = {open_level};",
                     f"      {prefix}_d = v[0];",
                     "      #1;",
                     f"      expect_bit(\"{name} Q open\", {prefix}_q, v[0]);",
                     f"      {prefix}_d = !v[0];",
                     "      #1;",
                     f"      expect_bit(\"{name} Q open, D changed\", {prefix}_q, !v[0]);",
                     f"      {prefix}_clk = {closed};",
                     "      #1;",
                     f"      {prefix}_d = v[0];",
                     "      #1;",
                     f"      expect_bit(\"{name} Q closed, D changed\", {prefix}_q, !v[0]);",
                     "    end"]
            tested.append(name)
        elif name.startswith("ICG"):
            # CLK starts high so that its first fall opens the latch
            lines += [f"  logic {prefix}_clk = 1'b1, {prefix}_ena = 1'b0, {prefix}_se = 1'b0;", f"  wire {prefix}_gclk;",
                      f"  {name} u_{prefix} (.CLK({prefix}_clk), .ENA({prefix}_ena), .SE({prefix}_se), "
                      f".GCLK({prefix}_gclk));"]
            body += [f"    // {name}: GCLK pulses with CLK when ENA or SE was set while CLK was low",
                     "    for (int v = 0; v < 4; v++) begin",
                     f"      {prefix}_clk = 1'b0;",
                     f"      {{{prefix}_ena, {prefix}_se}} = v[1:0];",
                     "      #1;",
                     f"      expect_bit(\"{name} GCLK low phase\", {prefix}_gclk, 1'b0);",
                     f"      {prefix}_clk = 1'b1;",
                     "      #1;",
                     f"      expect_bit($sformatf(\"{name} GCLK with ENA=%0b SE=%0b\", v[1], v[0]), {prefix}_gclk, |v[1:0]);",
                     f"      {{{prefix}_ena, {prefix}_se}} = ~v[1:0];",
                     "      #1;",
                     f"      expect_bit(\"{name} GCLK, enable changed while CLK high\", {prefix}_gclk, |v[1:0]);",
                     "    end"]
            tested.append(name)
    kinds = {"SDF": 0, "DLL": 0, "ICG": 0}
    for name in tested:
        for kind in kinds:
            if name.startswith(kind):
                kinds[kind] += 1
    lines += ["  initial begin", "    #1;"] + body + [
        "    if (errors == 0 && checks > 0)",
        f"      $display(\"cell test: PASS, %0d checks on {len(tested)} cells ({', '.join(tested)})\", checks);",
        "    else",
        "      $display(\"cell test: FAIL, %0d of %0d checks\", errors, checks);",
        "    $finish;", "  end", "endmodule"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if not kinds["SDF"]:
        sys.exit("celltest: the netlist has no scan flop")


def command_ports(args):
    """Declarations and instance of the top module for the testbench: clocks, resets, scan pins driven
    by the testbench, every other input held low, outputs left on wires"""
    with open(args.netlist) as handle:
        text = handle.read(2_000_000)
    match = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"ports: no module {args.top} in {args.netlist}")
    header_end = match.end()
    body = text[header_end:]
    ports = []
    for found in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", body, re.M):
        ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
        if len(ports) > 100000:
            break
    driven = {"core_clk", "ahb_hclk", "core_rst_n", "ahb_hreset_n", "scan_en", "scan_in", "scan_out"}
    names = {name for _, _, name in ports}
    lacking = {"core_clk", "ahb_hclk", "scan_en", "scan_in", "scan_out"} - names
    if lacking:
        sys.exit(f"ports: {args.top} has no {', '.join(sorted(lacking))}")
    lines = []
    connections = []
    for direction, width, name in ports:
        if name in driven:
            connections.append(f"    .{name}({name})")
            continue
        if direction == "input":
            lines.append(f"  logic {width} tie_{name} = '0;")
        else:
            lines.append(f"  wire {width} tie_{name};")
        connections.append(f"    .{name}(tie_{name})")
    lines.append(f"  {args.top} dut (\n" + ",\n".join(connections) + "\n  );")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_trace_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "chain":
                continue
            entry = dict(zip(fields[2::2], fields[3::2]))
            chains[int(fields[1])] = {
                "flops": int(entry["flops"]),
                "inversions": int(entry["inversions"]),
                "end": entry["end"],
                "clocks": entry["clocks"],
                "latches": [] if entry["latches"] == "-" else entry["latches"].split(","),
            }
    return chains


def read_report(path):
    """Chain report of the stitch: {chain: (flops, lockup latches)}"""
    chains = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"chain\s+(\d+):\s+(\d+) flops, (\d+) lockup", line)
            if found:
                chains[int(found.group(1))] = (int(found.group(2)), int(found.group(3)))
    return chains


def command_expect(args):
    """Expected cycles and polarity per chain. Each SDFH/SDFL stage inverts (QN only) and adds a cycle;
    buffers add neither; an inverter inverts. A lockup latch open while its clock is low, clocked by the
    domain of the flop before it, passes that flop's value in the low phase before the next rising edge,
    so it adds no cycle when both clocks rise together."""
    trace = read_trace_chains(args.chains)
    report = read_report(args.report) if args.report else {}
    rows = []
    for chain in sorted(trace):
        entry = trace[chain]
        notes = []
        complete = entry["end"] == f"port:scan_in[{chain}]"
        if not complete:
            notes.append(f"netlist trace from scan_out[{chain}] ends at {entry['end']}")
        if any(clock.endswith("/L") for clock in entry["clocks"].split(",")):
            notes.append("negative-edge scan flops on the chain: one cycle per flop assumed")
        for latch in entry["latches"]:
            name, level, clock, _ = latch.split("/")
            if level != "low":
                notes.append(f"lockup latch {name} is open while its clock is {level}: cycle count assumed unchanged")
        if args.report:
            if chain not in report:
                notes.append("missing from the chain report")
                expected = None
            else:
                expected = report[chain][0]
                if complete and expected != entry["flops"]:
                    notes.append(f"report says {expected} flops, netlist trace {entry['flops']}")
                if complete and report[chain][1] != len(entry["latches"]):
                    notes.append(f"report says {report[chain][1]} lockup latches, netlist trace {len(entry['latches'])}")
            source = "report"
        else:
            expected = entry["flops"] if complete else None
            source = "netlist"
        # Polarity: inversions counted on a whole trace, else one per flop of the report
        if complete:
            polarity = entry["inversions"] % 2
        elif expected is not None:
            polarity = expected % 2
        else:
            polarity = None
        agree = complete and (not args.report or (chain in report
                                                  and report[chain] == (entry["flops"], len(entry["latches"]))))
        rows.append(f"chain {chain} expected {expected if expected is not None else '-'} "
                    f"polarity {polarity if polarity is not None else '-'} source {source} "
                    f"trace_flops {entry['flops'] if complete else '-'} latches {len(entry['latches'])} "
                    f"agree {int(agree)} note {'; '.join(notes) or '-'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    extra = [chain for chain in report if chain not in trace]
    if extra:
        sys.exit(f"expect: chain report names chains {extra} that the netlist does not have")
    lengths = [int(row.split()[3]) for row in rows if row.split()[3] != "-"]
    print(max(lengths) if lengths else 0)


def command_check(args):
    """Finds each chain's delay and polarity in the simulation trace and judges it"""
    expectations = {}
    with open(args.expect) as handle:
        for line in handle:
            # The note is free text and comes last
            head, _, note = line.rstrip("\n").partition(" note ")
            fields = head.split()
            entry = dict(zip(fields[2::2], fields[3::2]))
            entry["note"] = note
            expectations[int(fields[1])] = entry
    inputs = []
    outputs = []
    with open(args.trace) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                continue
            if int(fields[0]) != len(inputs) + 1:
                sys.exit(f"check: trace out of order at edge {fields[0]}")
            # Bit strings are MSB first: chain i is character -1-i
            inputs.append(fields[1])
            outputs.append(fields[2])
    edges = len(inputs)
    chains = len(expectations)
    if edges == 0:
        sys.exit("check: the simulation trace is empty")
    if any(len(value) != chains for value in inputs + outputs):
        sys.exit(f"check: trace lines do not hold {chains} chains")

    failures = 0
    print(f"{'chain':>5} {'expected':>8} {'found':>6} {'polarity':>17} {'latches':>7}  result")
    for chain in sorted(expectations):
        entry = expectations[chain]
        want = None if entry["expected"] == "-" else int(entry["expected"])
        want_polarity = None if entry["polarity"] == "-" else int(entry["polarity"])
        sent = [value[-1 - chain] for value in inputs]
        seen = [value[-1 - chain] for value in outputs]
        # out after edge n equals in at edge n - d + 1, inverted or not: try every delay with at least
        # 64 bits to compare, shortest first
        found = None
        found_polarity = None
        for delay in range(1, edges - 64 + 2):
            window = seen[delay - 1:]
            source = sent[:edges - delay + 1]
            if any(bit not in "01" for bit in window):
                continue
            for polarity in (0, 1):
                if all((int(a) ^ polarity) == int(b) for a, b in zip(source, window)):
                    found, found_polarity = delay, polarity
                    break
            if found:
                break
        notes = []
        if want is not None and want <= edges:
            after = seen[want - 1:]
            unknown = sum(bit not in "01" for bit in after)
            if unknown:
                notes.append(f"{unknown} unknown (X/Z) bits at scan_out after the flush")
        if found is None:
            after = seen[(want or 1) - 1:]
            values = sorted(set(after))
            if len(values) == 1:
                notes.append(f"scan_out stuck at {values[0]} after the flush")
            else:
                notes.append("the pattern never appears at scan_out")
        elif want is not None and found != want:
            notes.append(f"the pattern arrives after {found} edges instead of {want}")
        elif want_polarity is not None and found_polarity != want_polarity:
            notes.append("the pattern arrives with the wrong polarity")
        if entry["agree"] != "1" and entry["note"] == "-":
            notes.append("netlist and report do not agree")
        if entry["note"] != "-":
            notes.append(entry["note"])
        ok = (want is not None and found == want and found_polarity == want_polarity
              and entry["agree"] == "1" and not any("unknown" in note for note in notes))
        if not ok:
            failures += 1
        polarity_text = (f"{'-' if want_polarity is None else ('inverted' if want_polarity else 'true')}/"
                         f"{'-' if found_polarity is None else ('inverted' if found_polarity else 'true')}")
        print(f"{chain:>5} {entry['expected']:>8} {found if found is not None else '-':>6} {polarity_text:>17} "
              f"{entry['latches']:>7}  {'PASS' if ok else 'FAIL'}" + (f"  ({'; '.join(notes)})" if notes else ""))
    print(f"scan sim: {chains - failures} chains passed, {failures} failed, {edges} shift edges")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--masters", required=True)
    models.add_argument("--lib-dir", required=True)
    models.add_argument("--corner", default="TT")
    models.add_argument("--work", required=True)
    models.add_argument("--out", required=True)
    celltest = commands.add_parser("celltest")
    celltest.add_argument("--masters", required=True)
    celltest.add_argument("--out", required=True)
    ports = commands.add_parser("ports")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--top", default="dba_engine")
    ports.add_argument("--out", required=True)
    expect = commands.add_parser("expect")
    expect.add_argument("--chains", required=True)
    expect.add_argument("--report")
    expect.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--expect", required=True)
    check.add_argument("--trace", required=True)
    args = parser.parse_args()
    {"models": command_models, "celltest": command_celltest, "ports": command_ports,
     "expect": command_expect, "check": command_check}[args.command](args)


if __name__ == "__main__":
    main()
