#!/usr/bin/env python3
"""Shifts patterns through every scan chain of a gate-level netlist in the four-state simulator."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

from gate_netlist import Netlist

FLOP_PREFIX = "SDF"
PERIOD = 5000                           # ps, shift and capture
INPUT_SETUP = 500                       # ps, from a change of scan_in to the first clock edge
REPEATERS = {"BUF": 0, "HB": 0, "INV": 1}


def repeater_inversion(master):
    for prefix, inversion in REPEATERS.items():
        if master.startswith(prefix):
            return inversion
    return None


def verilog_name(name):
    return name + " " if name.startswith("\\") else name


# CHAIN TRACING
# A chain runs from a scan input through repair's buffers and inverters to
# the SI pin of its first flop, from each flop's QN to the next SI, and from
# the last QN to its scan output. Each flop inverts, and so does every
# inverter on the way, so the parity of every stretch is kept. A chain that
# enters a partition follows that partition's own chain of the same bit and
# comes out on its scan output.
def trace_chains(netlist, scan_in, scan_out, blocks):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            if len(bits) == 1 and master not in blocks:
                loads.setdefault(bits[0], []).append((name, pin))
            elif master in blocks and pin == scan_in:
                for index, bit in enumerate(reversed(bits)):
                    loads.setdefault(bit, []).append((name, index))
    for target, bits in netlist.assigns:
        if len(bits) == 1:
            loads.setdefault(bits[0], []).append(("assign", target))
    output_of = {}
    for name, (master, pins) in netlist.instances.items():
        if repeater_inversion(master) is not None and "Y" in pins:
            output_of[name] = pins["Y"][0]

    def next_stops(net):
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            # A chain may end on a cell that drives its scan output directly.
            if current.startswith(scan_out + "["):
                stops.append((current, None, parity))
                continue
            for name, pin in loads.get(current, []):
                if name == "assign":
                    if pin.startswith(scan_out + "["):
                        stops.append((pin, None, parity))
                    else:
                        pending.append((pin, parity))
                    continue
                master = netlist.instances[name][0]
                if master in blocks:
                    stops.append((name, pin, parity))
                elif master.startswith(FLOP_PREFIX) and pin == "SI":
                    stops.append((name, None, parity))
                elif pin == "A" and name in output_of:
                    pending.append((output_of[name], parity ^ repeater_inversion(master)))
        return stops

    flops = {name for name, (master, pins) in netlist.instances.items() if master.startswith(FLOP_PREFIX)}
    chains = []
    problems = []
    used = set()
    width = len([bit for bit in netlist.port_bits("input") if bit.startswith(scan_in + "[")])
    for chain in range(width):
        order = []
        stretches = []
        carried = 0
        stops = next_stops(f"{scan_in}[{chain}]")
        while True:
            if len(stops) != 1:
                problems.append(f"chain {chain} has {len(stops)} ways on after {len(order)} flops")
                break
            stop, bit, parity = stops[0]
            if stop in netlist.instances and netlist.instances[stop][0] in blocks:
                master, pins = netlist.instances[stop]
                if (stop, bit) in used:
                    problems.append(f"chain {chain} meets {stop} chain {bit} a second time")
                    break
                used.add((stop, bit))
                block_order, block_stretches = blocks[master][bit]
                carried ^= parity
                for flop, stretch in zip(block_order, block_stretches):
                    stretches.append(carried ^ stretch)
                    carried = 0
                    order.append(f"{verilog_name(stop)}.{flop}")
                carried ^= block_stretches[-1]
                stops = next_stops(list(reversed(pins[scan_out]))[bit])
                continue
            stretches.append(carried ^ parity)
            carried = 0
            if stop not in flops:
                if stop != f"{scan_out}[{chain}]":
                    problems.append(f"chain {chain} ends at {stop}")
                break
            if stop in used:
                problems.append(f"chain {chain} meets {stop} a second time")
                break
            used.add(stop)
            order.append(verilog_name(stop))
            stops = next_stops(netlist.instances[stop][1]["QN"][0])
        chains.append((order, stretches))
    left_out = flops - used
    if left_out:
        problems.append(f"{len(left_out)} scan flops lie in no chain, such as {sorted(left_out)[0]}")
    for name, (master, pins) in netlist.instances.items():
        if master in blocks:
            missed = [bit for bit in range(len(blocks[master])) if (name, bit) not in used]
            if missed:
                problems.append(f"{len(missed)} chains of {name} are on no chain of {netlist.module}")
    return chains, problems


def downstream_parity(order, stretches):
    """Parity from each flop's QN to the scan output, and from the scan input to the scan output."""
    parities = [0] * len(order)
    parity = stretches[-1]
    for index in range(len(order) - 1, -1, -1):
        parities[index] = parity
        parity ^= 1 ^ stretches[index]
    return parities, parity


# TESTBENCH
def write_testbench(path, netlist, args, chains, steps, seed):
    width = len(chains)
    generator = random.Random(seed)
    load = [[generator.randint(0, 1) for _ in range(steps)] for _ in range(width)]
    unload = [[generator.randint(0, 1) for _ in range(steps)] for _ in range(width)]
    folder = os.path.dirname(path)

    def vector_file(name, rows):
        with open(os.path.join(folder, name), "w") as file:
            for row in rows:
                file.write("".join(reversed(row)) + "\n")

    # Expected output of the load phase: X until the first bit has crossed
    # the chain, because every flop starts unknown.
    throughs = [downstream_parity(order, stretches)[1] for order, stretches in chains]
    load_expected = []
    unload_expected = []
    for step in range(steps):
        load_row = []
        unload_row = []
        for chain, (order, stretches) in enumerate(chains):
            through = throughs[chain]
            first = step + 1 - len(order)
            load_row.append(str(load[chain][first] ^ through) if first >= 0 else "x")
            unload_row.append(str(unload[chain][first] ^ through) if first >= 0 else "z")
        load_expected.append(load_row)
        unload_expected.append(unload_row)
    vector_file("load_in.mem", [[str(bit) for bit in column] for column in zip(*load)])
    vector_file("unload_in.mem", [[str(bit) for bit in column] for column in zip(*unload)])
    vector_file("load_out.mem", load_expected)
    vector_file("unload_out.mem", unload_expected)

    clock = args.clock
    clock_width = len([bit for bit in netlist.port_bits("input") if bit == clock or bit.startswith(clock + "[")])
    offsets = [int(value) for value in args.clock_offsets.split(",")] if args.clock_offsets else [0] * clock_width
    if len(offsets) != clock_width:
        raise SystemExit(f"scan_shift_sim: FAIL {clock_width} clock bits and {len(offsets)} offsets")
    holds = dict(hold.split("=", 1) for hold in args.hold)
    connections = []
    for port, (direction, port_width) in netlist.ports.items():
        if port == clock:
            connections.append(f".{port}(clk)")
        elif port == args.scan_enable:
            connections.append(f".{port}(scan_en)")
        elif port == args.scan_in:
            connections.append(f".{port}(scan_in)")
        elif port == args.scan_out:
            connections.append(f".{port}(scan_out)")
        elif direction == "input":
            connections.append(f".{port}({holds.get(port, '0')})")

    lines = [
        "module scan_shift_tb;",
        "",
        f"  localparam STEPS = {steps};",
        f"  localparam CHAINS = {width};",
        "",
        f"  reg [{clock_width - 1}:0] clk = {clock_width}'b0;",
        "  reg scan_en = 1'b1;",
        "  reg [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  reg [CHAINS-1:0] load_in [0:STEPS-1];",
        "  reg [CHAINS-1:0] unload_in [0:STEPS-1];",
        "  reg [CHAINS-1:0] load_out [0:STEPS-1];",
        "  reg [CHAINS-1:0] unload_out [0:STEPS-1];",
        "  integer errors [0:CHAINS-1];",
        "  integer first_error [0:CHAINS-1];",
        "  integer step;",
        "  integer chain;",
        "  integer capture_errors;",
        "  integer changed;",
        "  reg expected;",
        "",
        f"  {netlist.module} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
    ]

    # FLOP STATE OF EACH CHAIN
    for chain, (order, stretches) in enumerate(chains):
        length = len(order)
        parities, through = downstream_parity(order, stretches)
        qn = ", ".join(f"dut.{path}.QN" for path in reversed(order))
        d = ", ".join(f"dut.{path}.D" for path in reversed(order))
        parity_bits = "".join(str(bit) for bit in reversed(parities))
        lines += [
            f"  wire [{length - 1}:0] chain{chain}_qn = {{{qn}}};",
            f"  wire [{length - 1}:0] chain{chain}_d = {{{d}}};",
            f"  localparam [{length - 1}:0] CHAIN{chain}_PARITY = {length}'b{parity_bits};",
            f"  reg [{length - 1}:0] chain{chain}_loaded;",
            f"  reg [{length - 1}:0] chain{chain}_d_before;",
            f"  reg [{length - 1}:0] chain{chain}_captured;",
            "",
        ]

    def per_chain(template):
        out = []
        for chain, (order, stretches) in enumerate(chains):
            out.append("    " + template.format(chain=chain, length=len(order), last=len(order) - 1,
                                                 before_last=len(order) - 2))
        return out

    # Shift follows each clock bit's offset within the period, so a chain
    # that crossed from an earlier group into a later one would lose a bit.
    # Capture clocks every bit at once.
    lines += [
        "  task shift_step;",
        "    begin",
        f"      #{INPUT_SETUP};",
        "      fork",
    ]
    lines += [f"        begin #{offset} clk[{bit}] = 1'b1; #{PERIOD // 2} clk[{bit}] = 1'b0; end"
              for bit, offset in enumerate(offsets)]
    rest = max(0, PERIOD - INPUT_SETUP - max(offsets) - PERIOD // 2)
    lines += [
        "      join",
        f"      #{rest};",
        "    end",
        "  endtask",
        "",
        "  task capture_step;",
        "    begin",
        f"      #{INPUT_SETUP} clk = {{{clock_width}{{1'b1}}}};",
        f"      #{PERIOD // 2} clk = {clock_width}'b0;",
        f"      #{PERIOD // 2};",
        "    end",
        "  endtask",
        "",
        "  task compare(input integer index, input expected_bit, input integer at);",
        "    begin",
        "      if (scan_out[index] !== expected_bit) begin",
        "        if (errors[index] == 0)",
        "          first_error[index] = at;",
        "        errors[index] = errors[index] + 1;",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        '    $readmemb("load_in.mem", load_in);',
        '    $readmemb("unload_in.mem", unload_in);',
        '    $readmemb("load_out.mem", load_out);',
        '    $readmemb("unload_out.mem", unload_out);',
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      errors[chain] = 0;",
        "      first_error[chain] = -1;",
        "    end",
        "",
        "    // LOAD FROM UNKNOWN STATE",
        "    for (step = 0; step < STEPS; step = step + 1) begin",
        "      scan_in = load_in[step];",
        "      shift_step;",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "        compare(chain, load_out[step][chain], step);",
        "    end",
        "",
        "    // CAPTURE",
        "    // Every scan clock stays low for one period on each side of the",
        "    // change of scan_en, as the test protocol asks.",
    ]
    lines += per_chain("chain{chain}_loaded = chain{chain}_qn;")
    lines += [
        f"    #{PERIOD} scan_en = 1'b0;",
        f"    #{PERIOD};",
    ]
    lines += per_chain("chain{chain}_d_before = chain{chain}_d;")
    lines += [
        "    capture_step;",
    ]
    lines += per_chain("chain{chain}_captured = chain{chain}_qn;")
    lines += [
        f"    #{PERIOD} scan_en = 1'b1;",
        f"    #{PERIOD};",
        "    capture_errors = 0;",
        "    changed = 0;",
    ]
    for chain, (order, stretches) in enumerate(chains):
        lines += [
            f"    for (step = 0; step < {len(order)}; step = step + 1) begin",
            f"      if (chain{chain}_captured[step] !== chain{chain}_loaded[step])",
            "        changed = changed + 1;",
            f"      if (chain{chain}_captured[step] !== ~chain{chain}_d_before[step] &&",
            f"          chain{chain}_captured[step] !== chain{chain}_loaded[step]) begin",
            "        if (capture_errors < 5)",
            f'          $display("scan_shift_sim: capture of chain {chain} flop %0d took neither D nor its old state", step);',
            "        capture_errors = capture_errors + 1;",
            "      end",
            "    end",
        ]
    lines += [
        "",
        "    // UNLOAD",
        "    // The last flop's captured bit is at the output before the first",
        "    // shift, and each shift brings the next one.",
    ]
    lines += per_chain("compare({chain}, chain{chain}_captured[{last}] ^ CHAIN{chain}_PARITY[{last}], -1);")
    lines += [
        "    for (step = 0; step < STEPS; step = step + 1) begin",
        "      scan_in = unload_in[step];",
        "      shift_step;",
    ]
    for chain, (order, stretches) in enumerate(chains):
        length = len(order)
        lines += [
            f"      if (step <= {length - 2})",
            f"        expected = chain{chain}_captured[{length - 2} - step] ^ CHAIN{chain}_PARITY[{length - 2} - step];",
            "      else",
            f"        expected = unload_out[step][{chain}];",
            f"      compare({chain}, expected, STEPS + step);",
        ]
    lines += [
        "    end",
        "",
        "    // REPORT",
        '    $display("scan_shift_sim: capture changed %0d flops, %0d took neither D nor their old state",',
        "             changed, capture_errors);",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "      if (errors[chain] == 0)",
        '        $display("scan_shift_sim: chain %0d pass", chain);',
        "      else",
        '        $display("scan_shift_sim: chain %0d FAIL %0d bits wrong, first at step %0d", chain, errors[chain],',
        "                 first_error[chain]);",
        "    end",
        '    $display("scan_shift_sim: end of run");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell and macro models")
    parser.add_argument("--sim", required=True, help="compile-and-run command of the simulator")
    parser.add_argument("--out", required=True, help="work folder for the testbench and its log")
    parser.add_argument("--clock", default="clk", help="scan clock port, one bit or several")
    parser.add_argument("--clock-offsets", help="ps, rising edge of each clock bit in the shift period")
    parser.add_argument("--block", action="append", default=[], help="netlist of a partition that the design holds")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input, 0 otherwise")
    parser.add_argument("--max-length", type=int, default=250)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    start = time.time()

    blocks = {}
    problems = []
    for path in args.block:
        block = Netlist(path)
        blocks[block.module], block_problems = trace_chains(block, args.scan_in, args.scan_out, {})
        problems += [f"{block.module}: {problem}" for problem in block_problems]
    netlist = Netlist(args.netlist)
    chains, top_problems = trace_chains(netlist, args.scan_in, args.scan_out, blocks)
    problems += top_problems
    if not chains:
        problems.append(f"no {args.scan_in} port")
    for chain, (order, stretches) in enumerate(chains):
        if len(order) > args.max_length:
            problems.append(f"chain {chain} holds {len(order)} flops, more than {args.max_length}")
    if problems:
        for problem in problems:
            print(f"scan_shift_sim: FAIL {problem}")
        return 1

    os.makedirs(args.out, exist_ok=True)
    steps = max(len(order) for order, stretches in chains) + 16
    write_testbench(os.path.join(args.out, "scan_shift_tb.v"), netlist, args, chains, steps, args.seed)
    with open(os.path.join(args.out, "files.f"), "w") as file:
        for path in args.models + args.block + [args.netlist]:
            file.write(os.path.abspath(path) + "\n")
        file.write("scan_shift_tb.v\n")
    command = shlex.split(args.sim) + ["-f", "files.f", "--top", "scan_shift_tb"]
    with open(os.path.join(args.out, "sim.log"), "w") as log:
        status = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(args.out, "sim.log")) as log:
        output = log.read()

    # VERDICT
    # The run passes only on a report from the testbench that covers every
    # chain, since a simulator that stops early prints none.
    results = dict(re.findall(r"scan_shift_sim: chain (\d+) (pass|FAIL.*)", output))
    capture = re.search(r"capture changed (\d+) flops, (\d+) took neither", output)
    for line in output.splitlines():
        if line.startswith("scan_shift_sim:") and " chain " not in line:
            print(line)
    failures = []
    if status != 0:
        failures.append(f"the simulator exited with {status} (see {args.out}/sim.log)")
    if "scan_shift_sim: end of run" not in output or len(results) != len(chains):
        failures.append(f"the testbench reported {len(results)} of {len(chains)} chains")
    for chain, (order, stretches) in enumerate(chains):
        result = results.get(str(chain), "not run")
        parities, through = downstream_parity(order, stretches)
        print(f"scan_shift_sim: chain {chain} length {len(order)}, {sum(stretches)} inverters between flops, "
              f"{'inverting' if through else 'not inverting'}: {result}")
        if result == "not run":
            failures.append(f"chain {chain} was not reported")
        elif result != "pass":
            failures.append(f"chain {chain} has {result[len('FAIL '):]}")
    if capture is None or int(capture.group(1)) == 0:
        failures.append("capture changed no flop")
    elif int(capture.group(2)) > 0:
        failures.append(f"{capture.group(2)} flops went wrong in capture")
    seconds = time.time() - start
    if failures:
        for failure in failures[:20]:
            print(f"scan_shift_sim: FAIL {failure}")
        print(f"scan_shift_sim: FAIL in {seconds:.0f} s")
        return 1
    flops = sum(len(order) for order, stretches in chains)
    print(f"scan_shift_sim: PASS {len(chains)} chains, {flops} flops, "
          f"{min(len(order) for order, s in chains)} to {max(len(order) for order, s in chains)} long, "
          f"in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
