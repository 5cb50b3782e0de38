#!/usr/bin/env python3
# Hand-off view check

import argparse
import fnmatch
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The model is written from ideal edges at the ports, since the board drivers are left out. At the
# top the driver's slew then enters no check arc, and the clock driver sees the model's pin as one
# lumped load where the flat layout has the routed port net. On the base layout these differences
# came to at most 8.5 ps per port at SS and 5.6 ps at FF, so every port must lie within 10 ps.
TOLERANCE_PS = 10.0

CORNERS = ["ss", "ff"]
TIME_LIMIT_S = 1800

# Port groups of the functional SDC
GROUPS = [
    ("cti", ["cti_*"]),
    ("dbru", ["dbru*"]),
    ("alloc", ["alloc*", "frame_*"]),
    ("scan_reset", ["scan_*", "core_rst_n"]),
    ("ahb", ["ahb_*"]),
]

COLUMNS = ["clocked max", "clocked min", "bounded max", "bounded min"]


REPORT = []


def say(text):
    """Prints a line of the report as it comes, and keeps it for the report file"""
    print(text, flush=True)
    REPORT.append(text)


def group_of(port):
    for name, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_table(path):
    """Port slacks of a table: ({port: (direction, {column: ps or None})}, references)"""
    ports = {}
    references = {}
    if not path.exists():
        raise RuntimeError(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields[:1] == ["table"]:
                continue
            if fields[:1] == ["reference"] and len(fields) == 5:
                references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[:1] == ["port"] and len(fields) == 7:
                values = [None if value == "none" else float(value) for value in fields[3:]]
                ports[fields[1]] = (fields[2], dict(zip(COLUMNS, values)))
            else:
                raise RuntimeError(f"{path} line {number} unread: {line.strip()}")
    if not ports:
        raise RuntimeError(f"{path} holds no port")
    return ports, references


def run(command, log, environment):
    """Runs a tool with its output in a log; returns its exit status and the log's lines"""
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=TIME_LIMIT_S).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\nView check: stopped after {TIME_LIMIT_S} s\n")
            status = "a time-out"
        except OSError as error:
            handle.write(f"\nView check: {command[0]} can't be run: {error}\n")
            status = f"{command[0]} missing"
    return status, pathlib.Path(log).read_text().splitlines()


def compare(column, flat, model, ports):
    """Worst slack of a group in the flat layout and in the model, and each port's difference"""
    flat_worst = model_worst = None
    worst_port = None
    worst_difference = 0.0
    one_sided = []
    for port in ports:
        flat_value = flat[port][1][column]
        model_value = model[port][1][column] if port in model else None
        if flat_value is not None:
            flat_worst = flat_value if flat_worst is None else min(flat_worst, flat_value)
        if model_value is not None:
            model_worst = model_value if model_worst is None else min(model_worst, model_value)
        if (flat_value is None) != (model_value is None):
            one_sided.append(port)
        elif flat_value is not None and abs(model_value - flat_value) > abs(worst_difference):
            worst_difference = model_value - flat_value
            worst_port = port
    return flat_worst, model_worst, worst_port, worst_difference, one_sided


def describe(flat_worst, model_worst, worst_port, worst_difference, count):
    if flat_worst is None and model_worst is None:
        return f"no path in either, {count} ports"
    text = ", ".join(f"{label} no path" if value is None else f"{label} {value:.1f} ps"
                     for label, value in [("flat", flat_worst), ("Liberty", model_worst)])
    if flat_worst is not None and model_worst is not None:
        text += f" ({model_worst - flat_worst:+.1f})"
    if worst_port:
        text += f", worst port {worst_port} {worst_difference:+.1f} ps of {count}"
    return text


def main():
    parser = argparse.ArgumentParser(description="Checks the LEF abstract and the timing models against the routed database")
    parser.add_argument("--database", required=True)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--flat", required=True, help="folder of the flat port tables")
    parser.add_argument("--work", required=True, help="folder for the model tables and logs")
    parser.add_argument("--report", help="file that gets a copy of the report")
    args = parser.parse_args()
    views = pathlib.Path(args.views)
    flat_folder = pathlib.Path(args.flat)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    passed, failed, unjudged = 0, 0, 0

    # Check the abstract against the database
    lef = views / "dba_engine.lef"
    say(f"View check: LEF abstract {lef} against {args.database}")
    status, lines = run(["openroad", "-exit", "-no_splash", "scripts/view_lef_check.tcl"], work / "lef_check.log",
                        dict(environment, DBA_DB=args.database, DBA_LEF=str(lef)))
    items = [line for line in lines if line.startswith("lef ") or line.startswith("  ")]
    for line in items:
        say(line)
    results = [line.split()[2] for line in items if line.startswith("lef ")]
    passed += results.count("PASS")
    failed += results.count("FAIL")
    if (status != 0 and "FAIL" not in results) or len(results) != 2:
        say(f"{'lef':27s} FAIL  the check ended with {status} after {len(results)} of 2 items, log in {work}/lef_check.log")
        failed += 1

    for corner in CORNERS:
        liberty = views / f"dba_engine_{corner}.lib"
        say(f"View check: corner {corner}, timing model {liberty}")
        tables = {}
        try:
            # Time the model with and without derates
            for derates in ["none", "sdc"]:
                flat_table = flat_folder / f"flat_{corner}_{derates}.txt"
                status, lines = run(["sta", "-exit", "-no_splash", "scripts/view_model.tcl"],
                                    work / f"model_{corner}_{derates}.log",
                                    dict(environment, DBA_CORNER=corner, DBA_DERATES=derates, DBA_LIBERTY=str(liberty),
                                         DBA_FLAT_TABLE=str(flat_table), DBA_TABLE_DIR=str(work)))
                if status != 0:
                    raise RuntimeError(f"the model timing ended with {status}, log in {work}/model_{corner}_{derates}.log")
                tables[derates] = (read_table(flat_table)[0], read_table(work / f"model_{corner}_{derates}.txt")[0])
        except (RuntimeError, ValueError) as error:
            say(f"{'timing ' + corner:27s} FAIL  {error}")
            failed += 1
            continue

        flat, model = tables["none"]
        grouped = {name: [] for name, _ in GROUPS}
        for port in sorted(flat):
            name = group_of(port)
            if name is None:
                say(f"{'ports ' + corner:27s} FAIL  {port} belongs to no port group")
                failed += 1
            else:
                grouped[name].append(port)
        missing = sorted(set(flat) - set(model))
        if missing:
            say(f"{'ports ' + corner:27s} FAIL  the model lacks {len(missing)} ports: {' '.join(missing[:10])}")
            failed += 1
        extra = sorted(set(model) - set(flat))
        timed = [port for port in extra if any(value is not None for value in model[port][1].values())]
        if timed:
            say(f"{'ports ' + corner:27s} FAIL  the model times {len(timed)} ports that the layout lacks: {' '.join(timed[:10])}")
            failed += 1

        # Judge each group without derates. write_timing_model sets the SDC's derates aside while it
        # writes, and a check arc holds one value, so the model's input checks carry no derate at all.
        for name, _ in GROUPS:
            for direction, column, check in [("input", "clocked max", "setup"), ("input", "clocked min", "hold"),
                                             ("output", "clocked max", "setup")]:
                ports = [port for port in grouped[name] if flat[port][0] == direction]
                item = f"{name} {corner} {direction} {check}"
                flat_worst, model_worst, worst_port, worst_difference, one_sided = \
                    compare(column, flat, model, ports)
                text = describe(flat_worst, model_worst, worst_port, worst_difference, len(ports))
                if one_sided:
                    say(f"{item:27s} FAIL  {text}, {len(one_sided)} ports timed on one side only: {' '.join(one_sided[:5])}")
                    failed += 1
                elif abs(worst_difference) > TOLERANCE_PS or (flat_worst is None) != (model_worst is None):
                    say(f"{item:27s} FAIL  {text}, over {TOLERANCE_PS:.0f} ps")
                    failed += 1
                else:
                    say(f"{item:27s} PASS  {text}")
                    passed += 1

        # List what the model can't carry
        say(f"Not judged at {corner}: output hold, since write_timing_model gives the clock-to-output arc the late "
              "arrival only, and ports bounded by set_max_delay -ignore_clock_latency, whose setup arcs count the "
              "capture clock's latency that the bound leaves out")
        for name, _ in GROUPS:
            for direction, column, check in [("output", "clocked min", "hold"), ("input", "bounded max", "bounded"),
                                             ("output", "bounded max", "bounded")]:
                ports = [port for port in grouped[name] if flat[port][0] == direction]
                result = compare(column, flat, model, ports)
                if result[0] is None and result[1] is None:
                    continue
                say(f"{name + ' ' + corner + ' ' + direction + ' ' + check:27s} NOT JUDGED  {describe(*result[:4], len(ports))}")
                unjudged += 1

        # Show the same groups with the SDC's derates
        flat_derated, model_derated = tables["sdc"]
        for name, _ in GROUPS:
            for direction, column, check in [("input", "clocked max", "setup"), ("input", "clocked min", "hold"),
                                             ("output", "clocked max", "setup")]:
                ports = [port for port in grouped[name] if flat_derated[port][0] == direction]
                result = compare(column, flat_derated, model_derated, ports)
                if result[0] is None and result[1] is None:
                    continue
                say(f"note: {name} {corner} {direction} {check} with the SDC's derates: {describe(*result[:4], len(ports))}")
        supplies = sorted(port for port in extra if port not in timed)
        if supplies:
            say(f"note: the model has {', '.join(supplies)} as inputs with no arc")

    say(f"View check: {passed} passed, {failed} failed, {unjudged} not judged (tolerance {TOLERANCE_PS:.0f} ps)")
    say("VIEW CHECK " + ("FAIL" if failed else "PASS"))
    if args.report:
        pathlib.Path(args.report).write_text("\n".join(REPORT) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
