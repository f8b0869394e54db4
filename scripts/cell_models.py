#!/usr/bin/env python3
"""Writes simulation models of the standard cells from their Liberty and LEF."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

# The Liberty describes the clock gate by a state table, which the reader
# skips, so its model is written here: a latch open while CLK is low.
CLOCK_GATE = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;
endmodule
"""

EMPTY_CELL = """
module {name} ();
endmodule
"""


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


def clock_gates(paths):
    names = []
    for path in paths:
        cell = None
        for line in read_text(path).splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
            elif cell and "clock_gating_integrated_cell" in line:
                names.append(cell)
                cell = None
    return names


def physical_cells(paths):
    """LEF macros without signal pins: taps, fillers and decaps."""
    names = []
    for path in paths:
        macro = None
        pins = 0
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pins = words[1], 0
            elif words[:1] == ["PIN"] and macro and words[1] not in ("VDD", "VSS"):
                pins += 1
            elif words[:1] == ["END"] and macro and words[1:2] == [macro]:
                if pins == 0:
                    names.append(macro)
                macro = None
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)

    # LIBERTY MODELS
    with tempfile.TemporaryDirectory(dir=folder) as work:
        models = os.path.join(work, "models.v")
        script = os.path.join(work, "models.ys")
        with open(script, "w") as file:
            for lib in args.lib:
                file.write(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {lib}\n")
            file.write(f"write_verilog -noattr {models}\n")
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True,
                                env={**os.environ, "TMPDIR": "/tmp"})
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print("cell_models: FAIL the Liberty reader stopped")
            return 1
        with open(models) as file:
            text = file.read()
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", text, flags=re.M))

    # CELLS THE READER LEAVES OUT
    extra = {}
    for name in clock_gates(args.lib):
        if name not in modelled:
            extra[name] = CLOCK_GATE.format(name=name)
    for name in physical_cells(args.lef):
        if name not in modelled:
            extra[name] = EMPTY_CELL.format(name=name)
    if not modelled or not extra:
        print("cell_models: FAIL found no cells")
        return 1

    with open(args.out, "w") as file:
        file.write(text)
        file.writelines(extra.values())
    print(f"cell_models: {len(modelled)} cells from Liberty and {len(extra)} written here, in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
