#!/usr/bin/env python3
# Clock-gate enable duty from the workload

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DUT_SCOPE = "dba_engine_tb.dut"

# Hand model of the ASAP7 clock gate (latch_posedge_precontrol). The latch is open while CLK is low
# and holds ENA | SE, and GCLK is CLK and that latch. The bench's own build needs no such model.
ICG_MODEL = """module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic open_latch;
  always_latch if (!CLK) open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule
"""

# Dump call for the bench, which has none of its own
DUMP_MODULE = """module activity_dump;
  initial begin
    $dumpfile("{vcd}");
    $dumpvars(0, {scope});
  end
endmodule
"""

TRACE_CONFIG = """`verilator_config
tracing_off -scope "*"
tracing_on -scope "dba_engine_tb.core_clk"
tracing_on -scope "dba_engine_tb.ahb_hclk"
tracing_on -scope "{scope}.*"
"""


def fail(text):
    print(f"gate_activity: {text}", flush=True)
    print("GATE ACTIVITY FAIL", flush=True)
    sys.exit(1)


def note(text):
    print(f"gate_activity: {text}", flush=True)


def run(command, log, timeout, cwd=ROOT):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(word) for word in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    note(f"  {Path(command[0]).name} took {time.time() - start:.0f} s, log {log}")
    return result.returncode


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Clock gates {instance: {CLK, ENA, GCLK}} and register names of a Yosys netlist"""
    gates = {}
    registers = []
    text = path.read_text()
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    for match in cell.finditer(text):
        master, instance, body = match.groups()
        if master.startswith("ICG"):
            pins = {pin: unescape(net.strip()) for pin, net in connection.findall(body)}
            gates[unescape(instance)] = pins
        elif re.match(r"(DFF|SDF|ASYNC_DFF)", master):
            registers.append(unescape(instance).split("$")[0])
    return gates, registers


def read_header(handle):
    """Variables of a VCD header as {full name: (code, width, msb, lsb)}, names relative to the root"""
    variables = {}
    scope = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], words[4]
            msb, lsb = width - 1, 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            variables[".".join(scope + [name])] = (code, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            return variables
    fail("the VCD header has no $enddefinitions")


def main():
    parser = argparse.ArgumentParser(description="Clock-gate enable duty of the bench's workload run")
    parser.add_argument("--work", default="/var/cache/kyushu/activity", help="build folder, outside the repository")
    parser.add_argument("--netlist", default="build/flow/results/asap7/dba_engine/base/1_synth.v",
                        help="synthesized flat netlist that names the clock gates")
    parser.add_argument("--output", default="signoff/gate_activity.csv")
    parser.add_argument("--run", default="+test=workload", help="plusargs of the bench run")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    if work == ROOT or ROOT in work.parents:
        fail(f"build folder {work} is inside the repository")
    netlist = ROOT / args.netlist
    output = ROOT / args.output

    # Check the tools and inputs
    for tool in ("verilator", "make", "git"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    design_file = ROOT / "design.json"
    if not design_file.exists():
        fail("design.json not found")
    design = json.loads(design_file.read_text())
    bench = design.get("bench") or fail("design.json has no bench")
    if args.run not in bench.get("plusargs", []):
        fail(f"design.json's bench has no run {args.run}")
    period_ns = design["clocks"][0]["period_ns"]
    clock_ports = [clock["port"] for clock in design["clocks"]]
    macros = [f"macros/{name}.sv" for name in design.get("macros") or []]
    sources = design["files"] + macros + bench["files"]
    for source in sources + [args.netlist]:
        if not (ROOT / source).exists():
            fail(f"{source} not found")

    # Read the synthesized clock gates and registers
    gates, registers = read_netlist(netlist)
    if not gates:
        fail(f"no clock gate in {netlist}")
    note(f"{len(gates)} clock gates and {len(registers)} registers in {netlist}")

    # Write the cell model, dump module and trace filter
    work.mkdir(parents=True, exist_ok=True)
    vcd = work / "workload.vcd"
    (work / "icg_model.sv").write_text(ICG_MODEL)
    (work / "activity_dump.sv").write_text(DUMP_MODULE.format(vcd=vcd, scope=DUT_SCOPE))
    (work / "trace.vlt").write_text(TRACE_CONFIG.format(scope=DUT_SCOPE))

    # Build the bench with tracing
    includes = [f"-I{ROOT / folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-MULTITOP",
               "--timescale", bench.get("timescale", "1ns/1ps"), "-j", "2", "-Mdir", str(objects),
               "-o", "dba_engine_tb", *includes, str(work / "trace.vlt"), str(work / "icg_model.sv"),
               *[str(ROOT / source) for source in sources], str(work / "activity_dump.sv")]
    note("building the bench with tracing")
    if run(command, work / "build.log", 1800) != 0:
        fail(f"Verilator failed, see {work / 'build.log'}")

    # Run the workload from the project's root
    plusargs = args.run.split() + [f"+period_ns={period_ns}"]
    note(f"running {' '.join(plusargs)}")
    if vcd.exists():
        vcd.unlink()
    log = work / "run.log"
    code = run([str(objects / "dba_engine_tb"), *plusargs], log, args.timeout)
    lines = [line.rstrip() for line in log.read_text().splitlines()[1:]]
    printed = [line for line in lines if line and not line.startswith("- ")]
    if code != 0 or not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"the bench run did not pass (exit {code}, see {log})")
    if not vcd.exists():
        fail(f"the run wrote no {vcd}")
    programmed = None
    for line in printed:
        found = re.match(r"progress: workload programmed at cycle (\d+)", line)
        if found:
            programmed = int(found.group(1))
    note(f"bench passed, {vcd.stat().st_size / 1e6:.0f} MB of trace")

    with open(vcd) as handle:
        variables = read_header(handle)

        # Find the clock gates in the trace and name them as the netlist does
        prefix = DUT_SCOPE + "."
        traced = {}
        for name in variables:
            if name.startswith(prefix) and name.endswith(".u_icg.ENA"):
                instance = name[len(prefix):-len(".ENA")]
                pins = {pin: variables[f"{prefix}{instance}.{pin}"][0] for pin in ("CLK", "ENA", "SE")}
                traced[instance] = pins
        missing = sorted(set(gates) - set(traced))
        extra = sorted(set(traced) - set(gates))
        if missing or extra:
            for instance in missing[:5]:
                note(f"  netlist gate {instance} not in the trace")
            for instance in extra[:5]:
                note(f"  traced gate {instance} not in the netlist")
            fail(f"{len(missing)} netlist gates not traced, {len(extra)} traced gates not in the netlist")

        # Check each gate's clock against the netlist's
        clock_codes = {}
        for port in clock_ports:
            entry = variables.get(f"dba_engine_tb.{port}")
            if entry is None:
                fail(f"clock {port} not in the trace")
            clock_codes[port] = entry[0]
        for instance, pins in traced.items():
            port = gates[instance].get("CLK")
            if port not in clock_codes:
                fail(f"{instance} is clocked by {port}, not a clock port")
            if pins["CLK"] != clock_codes[port]:
                fail(f"{instance} is clocked by {port} in the netlist but by another signal in the RTL")

        # Match registers to traced signals by name without indices. The netlist and the trace split
        # unpacked arrays differently, so each signal's rate is taken over all its traced bits.
        signals = {}
        for register in registers:
            name = re.sub(r"(\[\d+\])+$", "", register)
            signals[name] = signals.get(name, 0) + 1
        signal_codes = {}
        for name, (code, width, msb, lsb) in variables.items():
            if name.startswith(prefix):
                base = re.sub(r"(\[\d+\])+$", "", name[len(prefix):])
                if base in signals:
                    signal_codes.setdefault(base, []).append((code, width))
        matched = sum(count for name, count in signals.items() if name in signal_codes)
        note(f"{matched} of {len(registers)} registers matched to {len(signal_codes)} traced signals")
        if matched < 0.95 * len(registers):
            for name in sorted(set(signals) - set(signal_codes))[:5]:
                note(f"  register {name} not traced")
            fail("fewer than 95% of the registers were matched in the trace")
        register_codes = {code for entries in signal_codes.values() for code, width in entries}
        code_toggles = {code: 0 for code in register_codes}

        # Walk the value changes. A gate passes an edge when ENA | SE was 1 just before it, which is
        # the value that its latch holds through the high phase.
        watched = set(clock_codes.values())
        for pins in traced.values():
            watched.update((pins["ENA"], pins["SE"]))
        values = {}
        edges = {code: 0 for code in clock_codes.values()}
        edges_after = {code: 0 for code in clock_codes.values()}
        passed = {instance: 0 for instance in traced}
        passed_after = {instance: 0 for instance in traced}
        by_clock = {}
        for instance, pins in traced.items():
            by_clock.setdefault(pins["CLK"], []).append((instance, pins["ENA"], pins["SE"]))
        core_code = clock_codes[clock_ports[0]]
        pending = []

        def settle():
            for code, value in pending:
                old = values.get(code)
                if code in by_clock and value == 1 and old == 0:
                    edges[code] += 1
                    late = programmed is not None and edges[core_code] > programmed
                    if late:
                        edges_after[code] += 1
                    for instance, enable, test in by_clock[code]:
                        if values.get(enable, 0) or values.get(test, 0):
                            passed[instance] += 1
                            if late:
                                passed_after[instance] += 1
            for code, value in pending:
                old = values.get(code)
                if old is not None and code in code_toggles:
                    code_toggles[code] += (old ^ value).bit_count()
                values[code] = value
            pending.clear()

        for line in handle:
            head = line[0]
            if head == "#":
                settle()
            elif head == "b":
                value, code = line[1:].split()
                if code in watched or code in register_codes:
                    pending.append((code, int(value, 2)))
            elif head in "01":
                code = line[1:].strip()
                if code in watched or code in register_codes:
                    pending.append((code, int(head)))
            elif head not in "$\n":
                fail(f"trace line not understood: {line.strip()}")
        settle()

    # Work out duty and register activity
    rows = []
    for instance in sorted(traced):
        pins = traced[instance]
        count = edges[pins["CLK"]]
        if count == 0:
            fail(f"no edge of {gates[instance]['CLK']} in the trace")
        rows.append((instance, gates[instance]["CLK"], passed[instance] / count, gates[instance].get("ENA", ""),
                     gates[instance].get("GCLK", "")))
    core_edges = edges[core_code]
    weighted = 0.0
    for name, entries in signal_codes.items():
        bits = sum(width for code, width in entries)
        weighted += signals[name] * sum(code_toggles[code] for code, width in entries) / bits
    register_activity = weighted / (matched * core_edges)
    duties = [row[2] for row in rows]
    note(f"{core_edges} {clock_ports[0]} edges, {len(rows)} gates, duty {min(duties):.4f} to {max(duties):.4f}, "
         f"mean {sum(duties) / len(duties):.4f}")
    if programmed is not None and edges_after[core_code]:
        late_duties = [passed_after[row[0]] / edges_after[traced[row[0]]["CLK"]] for row in rows]
        note(f"after the workload was programmed (cycle {programmed}), mean duty "
             f"{sum(late_duties) / len(late_duties):.4f} over {edges_after[core_code]} edges")
    note(f"register outputs toggle {register_activity:.4f} times per {clock_ports[0]} cycle, "
         f"mean over {matched} registers")

    # Write the table
    paths = [*design["files"], *macros, *bench["files"]]
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *paths], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", *paths], cwd=ROOT, capture_output=True,
                             text=True).stdout.strip()
    if not commit:
        fail("git gives no commit for the RTL")
    source = f"the RTL and bench of commit {commit}" + (" with uncommitted changes" if changed else "")
    with open(output, "w") as handle:
        handle.write(f"# Generated by scripts/gate_activity.py from the bench run {' '.join(plusargs)} with tracing, "
                     f"on {source}, over the whole run as sign-off's power check takes it ({core_edges} "
                     f"{clock_ports[0]} edges). Gate and net names from {args.netlist}.\n")
        handle.write(f"# register_activity {register_activity:.5f} toggles per {clock_ports[0]} cycle, "
                     f"mean over {matched} of {len(registers)} registers\n")
        handle.write("instance,clock,duty,enable_net,gclk_net\n")
        for instance, clock, duty, enable, gclk in rows:
            handle.write(f"{instance},{clock},{duty:.5f},{enable},{gclk}\n")
    note(f"wrote {output} ({len(rows)} gates)")

    # Drop the trace, which is large
    vcd.unlink()
    print("GATE ACTIVITY DONE", flush=True)


if __name__ == "__main__":
    main()
