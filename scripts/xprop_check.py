#!/usr/bin/env python3
"""Runs a design from unknown state through reset in the four-state simulator and checks its control outputs."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CONTROL_NAMES = r"(^|_)(valid|ready|ack|done|return|req|busy|full|empty|grant)$"


def read_ports(paths, top):
    """Ports of the module named top, with their direction and width."""
    for path in paths:
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
        if not match:
            continue
        body = match.group(1)
        header = body[:body.index(";")]
        names = set(re.findall(r"[A-Za-z_]\w*", header))
        ports = {}
        declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[([^\]]+)\]\s*)?"
                                 r"([A-Za-z_]\w*(?:\s*,\s*(?!input|output|inout)[A-Za-z_]\w*)*)")
        for direction, width, group in declaration.findall(body):
            if width:
                msb, lsb = (int(value) for value in width.split(":"))
                bits = abs(msb - lsb) + 1
            else:
                bits = 1
            for name in re.split(r"\s*,\s*", group.strip()):
                if name in names:
                    ports[name] = (direction, bits)
        return ports
    return None


def write_testbench(path, top, ports, args, controls):
    clocks = dict(clock.split("=", 1) for clock in args.clock)
    holds = dict(hold.split("=", 1) for hold in args.hold)
    lines = [f"module xprop_tb;", ""]

    # STIMULUS
    # Data inputs stay unknown the whole run, so that only the control
    # inputs given here and the resets can make the outputs known.
    connections = []
    for name, (direction, width) in ports.items():
        if direction != "input":
            connections.append(f".{name}({name})")
            lines.append(f"  wire [{width - 1}:0] {name};")
        elif name in clocks:
            connections.append(f".{name}({name})")
            lines.append(f"  reg {name} = 1'b0;")
        elif name in args.reset:
            connections.append(f".{name}({name})")
            lines.append(f"  reg {name} = 1'b0;")
        elif name in holds:
            connections.append(f".{name}({holds[name]})")
        else:
            connections.append(f".{name}({{{width}{{1'bx}}}})")
    lines += [
        "  integer unknown_count = 0;",
        "  reg checking = 1'b0;",
        "",
        f"  {top} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]
    for clock, period_ns in clocks.items():
        period = round(float(period_ns) * 1000)
        lines.append(f"  always begin #{period // 2} {clock} = 1'b1; #{period - period // 2} {clock} = 1'b0; end")
    lines.append("")

    # CHECKS
    # Every control output is sampled at each falling edge of every clock
    # from the moment the reset has acted.
    for control in controls:
        lines += [
            f"  integer {control}_unknown = 0;",
            f"  time {control}_first = 0;",
        ]
    for clock in clocks:
        lines.append(f"  always @(negedge {clock}) if (checking) begin")
        for control in controls:
            lines += [
                f"    if ({control} !== 1'b0 && {control} !== 1'b1) begin",
                f"      if ({control}_unknown == 0) {control}_first = $time;",
                f"      {control}_unknown = {control}_unknown + 1;",
                "    end",
            ]
        lines.append("  end")
    lines.append("")

    settle = round(args.settle_ns * 1000)
    release = round(args.reset_ns * 1000)
    end = release + round(args.run_ns * 1000)
    lines += [
        "  initial begin",
        f"    #{settle} checking = 1'b1;",
        f"    #{release - settle};",
    ]
    lines += [f"    {reset} = 1'b1;" for reset in args.reset]
    lines += [
        f"    #{end - release};",
    ]
    for control in controls:
        lines += [
            f"    if ({control}_unknown == 0)",
            f'      $display("xprop_check: {control} known, %b at the end", {control});',
            "    else",
            f'      $display("xprop_check: {control} UNKNOWN at %0d samples, first at %0t ps", '
            f"{control}_unknown, {control}_first);",
        ]
    lines += [
        '    $display("xprop_check: end of run");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--file", action="append", required=True, help="design and model sources")
    parser.add_argument("--incdir", action="append", default=[])
    parser.add_argument("--sim", required=True, help="compile-and-run command of the simulator")
    parser.add_argument("--out", required=True, help="work folder for the testbench and its log")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", required=True, help="active-low reset port")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for a control input")
    parser.add_argument("--control", action="append", default=[], help="a control output; by name if none")
    parser.add_argument("--reset-ns", type=float, default=100.0, help="resets held low from time 0")
    parser.add_argument("--settle-ns", type=float, default=50.0, help="checks start here")
    parser.add_argument("--run-ns", type=float, default=500.0, help="run on after the resets rise")
    args = parser.parse_args()
    start = time.time()

    ports = read_ports(args.file, args.top)
    if ports is None:
        print(f"xprop_check: FAIL no module {args.top} in the files")
        return 1
    controls = args.control or sorted(name for name, (direction, width) in ports.items()
                                      if direction == "output" and width == 1
                                      and re.search(CONTROL_NAMES, name))
    missing = [name for name in controls if ports.get(name, ("", 0))[0] != "output"]
    if not controls or missing:
        print(f"xprop_check: FAIL control outputs not found: {missing or 'none'}")
        return 1
    print(f"xprop_check: {args.top} control outputs {' '.join(controls)}")

    os.makedirs(args.out, exist_ok=True)
    write_testbench(os.path.join(args.out, "xprop_tb.v"), args.top, ports, args, controls)
    with open(os.path.join(args.out, "files.f"), "w") as file:
        for folder in args.incdir:
            file.write(f"+incdir+{os.path.abspath(folder)}\n")
        for path in args.file:
            file.write(os.path.abspath(path) + "\n")
        file.write("xprop_tb.v\n")
    command = shlex.split(args.sim) + ["-f", "files.f", "--top", "xprop_tb"]
    with open(os.path.join(args.out, "sim.log"), "w") as log:
        status = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(args.out, "sim.log")) as log:
        output = log.read()

    # VERDICT
    reports = re.findall(r"^xprop_check: (\w+) (known.*|UNKNOWN.*)$", output, flags=re.M)
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status} (see {args.out}/sim.log)")
    if "xprop_check: end of run" not in output or len(reports) != len(controls):
        failures.append(f"the testbench reported {len(reports)} of {len(controls)} outputs")
    for name, report in reports:
        print(f"xprop_check: {name} {report}")
        if report.startswith("UNKNOWN"):
            failures.append(f"{name} is unknown after reset")
    seconds = time.time() - start
    if failures:
        for failure in failures:
            print(f"xprop_check: FAIL {failure}")
        print(f"xprop_check: FAIL in {seconds:.0f} s")
        return 1
    print(f"xprop_check: PASS {len(controls)} control outputs of {args.top} known from "
          f"{args.settle_ns:g} ns, resets released at {args.reset_ns:g} ns, in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
