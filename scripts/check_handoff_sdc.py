#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")

# Plain SDC: the commands that a hand-off file may hold, and the object
# queries inside them
COMMANDS = {
    "current_design", "set_units", "set_operating_conditions",
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_transition",
    "set_clock_latency", "set_propagated_clock", "set_clock_groups", "set_sense",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_timing_derate",
    "set_driving_cell", "set_load", "set_input_transition", "set_drive", "set_port_fanout_number",
    "set_input_delay", "set_output_delay",
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
    "group_path", "set_data_check",
    "set_max_transition", "set_max_capacitance", "set_min_capacitance", "set_max_fanout", "set_min_pulse_width",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_lib_cells", "get_cells", "get_nets", "list"}
FIELDS = ["direction", "group", "ports", "check", "slack_ps"]


class CheckError(Exception):
    pass


# THE FILE ITSELF
def commands_of(path):
    """(line number, command) with continuation lines joined."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    commands = []
    text, first = "", 0
    for number, line in enumerate(lines, start=1):
        if not text and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not text:
            first = number
        if line.endswith("\\"):
            text += line[:-1] + " "
            continue
        commands.append((first, (text + line).strip()))
        text = ""
    if text:
        commands.append((first, text.strip()))
    return commands


def substitutions(command):
    """What Tcl would substitute outside braces: variables and the command words in brackets."""
    found = []
    depth = 0
    escaped = False
    for index, char in enumerate(command):
        if escaped or char == "\\":
            escaped = not escaped
            continue
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and char == "$":
            found.append("$" + re.match(r"\$\S*", command[index:]).group(0)[1:])
        elif depth == 0 and char == "[":
            found.append(re.match(r"\[\s*(\S*)", command[index:]).group(1))
    return depth, found


def lint(path):
    """Faults of the file as plain SDC, and the reference pin of each clock's port delays."""
    faults = []
    clocks, propagated, references = set(), set(), {}
    commands = commands_of(path)
    if not commands:
        faults.append(f"{path}: no command")
    for number, command in commands:
        where = f"{path}:{number}"
        name = command.split()[0]
        if name not in COMMANDS:
            faults.append(f"{where}: unparsed line, {name} is no SDC command: {command[:120]}")
            continue
        depth, found = substitutions(command)
        if depth != 0:
            faults.append(f"{where}: unbalanced braces: {command[:120]}")
        for word in found:
            if word.startswith("$"):
                faults.append(f"{where}: needs the Tcl variable {word}")
            elif word not in QUERIES:
                faults.append(f"{where}: needs the command {word}, which SDC does not give")
        if name == "create_clock":
            match = re.search(r"-name (\S+)", command)
            if match:
                clocks.add(match.group(1))
        if name == "set_propagated_clock":
            propagated.update(re.findall(r"\[get_clocks \{?([^{}\]]+?)\}?\]", command))
        if name in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^{}\]\s]+)\}?\]", command)
            pin = re.search(r"-reference_pin \[get_pins \{([^{}]+)\}\]", command)
            if not clock:
                faults.append(f"{where}: a port delay without a clock")
            elif not pin:
                faults.append(f"{where}: a port delay without a reference pin")
            elif re.search(r"[*?]", pin.group(1)):
                faults.append(f"{where}: reference pin {pin.group(1)} is a pattern, not a pin name")
            else:
                references.setdefault(clock.group(1), set()).add(pin.group(1))
    for clock in sorted(clocks - propagated):
        faults.append(f"{path}: clock {clock} is not propagated")
    return faults, sorted((clock, pin) for clock, pins in references.items() for pin in pins)


# TIMING SESSIONS
def run_session(args, corner, role, references):
    folder = os.path.join(args.out, corner)
    os.makedirs(folder, exist_ok=True)
    out = os.path.join(folder, f"{role}.tsv")
    log = os.path.join(folder, f"{role}.log")
    if os.path.exists(out):
        os.remove(out)
    env = dict(os.environ, DESIGN=args.level, ROLE=role, LIBS=args.libs[corner], OUT=out,
               SPEF=os.path.join(args.spef_dir, f"{args.level}_{corner}.spef"))
    if role == "signoff":
        tool = "openroad"
        env.update(LEFS=" ".join(args.lef), DEF=args.def_file, MODE_SDC=" ".join(args.sdc),
                   REFERENCE_PINS=" ".join("{%s} {%s}" % pair for pair in references))
    else:
        tool = "sta"
        env.update(NETLIST=args.netlist, HANDOFF_SDC=args.handoff)
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run([tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", SCRIPT],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        text = handle.read()
    failures = re.findall(r"^check_handoff_sdc: FAIL .*$", text, re.M)
    if failures:
        raise CheckError(f"{corner} {role}: {failures[0][len('check_handoff_sdc: FAIL '):]} (see {log})")
    if status != 0 or f"check_handoff_sdc: done {role}" not in text:
        errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
        raise CheckError(f"{corner} {role}: {tool} stopped with status {status}: "
                         f"{errors[0] if errors else text.strip()[-200:]} (see {log})")
    return read_results(out), seconds


def read_results(path):
    slacks, references = {}, {}
    try:
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        raise CheckError(f"can't read {path}: {error}")
    if not rows or rows[0] != FIELDS:
        raise CheckError(f"{path}: header {rows[0] if rows else None} is not {FIELDS}")
    for number, row in enumerate(rows[1:], start=2):
        if row[0] == "reference" and len(row) == 6:
            _, clock, kind, pin, early, late = row
            references.setdefault((clock, kind), []).append((pin, float(early), float(late)))
            continue
        if len(row) != len(FIELDS) or row[0] not in ("input", "output") or row[3] not in ("setup", "hold"):
            raise CheckError(f"{path}:{number}: can't read {row}")
        direction, group, ports, check, slack = row
        try:
            value = None if slack == "none" else float(slack)
        except ValueError:
            raise CheckError(f"{path}:{number}: slack {slack!r} is not a number")
        slacks[(direction, group, check)] = value
    if not slacks:
        raise CheckError(f"{path}: no port group")
    return slacks, references


# COMPARISON
def compare(corner, signoff, handoff, tolerance):
    failures, rows = [], []
    for key in sorted(set(signoff) | set(handoff)):
        if key not in signoff or key not in handoff:
            failures.append(f"{corner} {' '.join(key)}: group only in the {'sign-off' if key in signoff else 'hand-off'} session")
            continue
        first, second = signoff[key], handoff[key]
        if first is None and second is None:
            continue
        if first is None or second is None:
            failures.append(f"{corner} {' '.join(key)}: timed only in the {'hand-off' if first is None else 'sign-off'} session")
            continue
        difference = second - first
        rows.append((key, first, second, difference))
        if abs(difference) > tolerance:
            failures.append(f"{corner} {' '.join(key)}: hand-off slack {second:.3f} ps, sign-off {first:.3f} ps, "
                            f"{difference:+.3f} ps")
    return rows, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--handoff", required=True, help="the self-contained SDC file")
    parser.add_argument("--sdc", action="append", required=True, help="the sign-off mode SDC, in reading order")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef-dir", required=True, help="holds LEVEL_CORNER.spef")
    parser.add_argument("--libs", action="append", required=True, metavar="CORNER=FILES",
                        help="the corner's Liberty files, separated by spaces")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.libs = dict(item.split("=", 1) for item in args.libs)
    label = f"{args.level} {args.mode}"
    try:
        for path in [args.handoff, args.def_file, args.netlist, *args.sdc, *args.lef,
                     *(os.path.join(args.spef_dir, f"{args.level}_{corner}.spef") for corner in args.libs),
                     *(lib for libs in args.libs.values() for lib in libs.split())]:
            if not os.path.isfile(path):
                raise CheckError(f"no file {path}")
        faults, references = lint(args.handoff)
        if faults:
            for fault in faults:
                print(f"check_handoff_sdc: FAIL {fault}")
            print(f"check_handoff_sdc: FAIL {label}: {args.handoff} is not plain SDC")
            return 1

        sessions = [(corner, role) for corner in args.libs for role in ("signoff", "handoff")]
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {session: pool.submit(run_session, args, *session, references) for session in sessions}
            results = {session: future.result() for session, future in futures.items()}
    except CheckError as error:
        print(f"check_handoff_sdc: FAIL {label}: {error}")
        return 1

    failures = []
    print(f"{label}: hand-off slack minus sign-off slack, ps, by port group")
    print(f"{'corner':8} {'direction':9} {'group':12} {'check':5} {'sign-off':>9} {'hand-off':>9} {'diff':>7}")
    for corner in args.libs:
        (signoff, picked), signoff_s = results[(corner, "signoff")]
        (handoff, _), handoff_s = results[(corner, "handoff")]
        rows, corner_failures = compare(corner, signoff, handoff, args.tolerance_ps)
        failures += corner_failures
        if not rows:
            failures.append(f"{corner}: no port group is timed in both sessions")
        for (direction, group, check), first, second, difference in rows:
            print(f"{corner:8} {direction:9} {group:12} {check:5} {first:9.3f} {second:9.3f} {difference:+7.3f}")
        largest = max((abs(row[3]) for row in rows), default=0.0)
        print(f"{corner}: {len(rows)} timed groups, largest difference {largest:.3f} ps; "
              f"sessions {signoff_s:.0f} s sign-off, {handoff_s:.0f} s hand-off")
        for clock in sorted({clock for clock, _ in picked}):
            for own, own_early, own_late in picked.get((clock, "signoff"), []):
                for file_pin, file_early, file_late in picked.get((clock, "handoff"), []):
                    print(f"{corner}: {clock} sign-off picks {own}, the file names {file_pin}, "
                          f"{file_early - own_early:+.3f} ps early and {file_late - own_late:+.3f} ps late")
    for failure in failures:
        print(f"check_handoff_sdc: FAIL {label} {failure}")
    if failures:
        print(f"check_handoff_sdc: FAIL {label}: {len(failures)} group(s) differ by more than "
              f"{args.tolerance_ps:g} ps or are timed in one session only")
        return 1
    print(f"check_handoff_sdc: PASS {label}: every group within {args.tolerance_ps:g} ps at {', '.join(args.libs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
