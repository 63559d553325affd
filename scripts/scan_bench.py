#!/usr/bin/env python3
"""Scan shift testbench for a stitched netlist."""

import argparse
import re
import sys
from pathlib import Path

EXTRA_SHIFTS = 64
SHIFT_PERIOD_NS = 10


def fail(reason):
    print(f"FAIL scan-sim: {reason}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path).read_text()


def read_chains(path):
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) (\S+) (\d+) (.*)", line.strip())
        if not match:
            fail(f"{path}:{number} is not a chain line")
        bit, clock, length, rest = match.groups()
        flops = [name.strip("{}").replace("\\", "") for name in re.findall(r"\{[^}]*\}|\S+", rest)]
        if len(flops) != int(length):
            fail(f"{path}:{number} gives {length} flops but names {len(flops)}")
        chains.append((int(bit), clock, flops))
    if not chains:
        fail(f"no chains in {path}")
    return chains


def read_netlist(paths, design):
    inputs = {}
    instances = {}
    for path in paths:
        text = read_text(path)
        match = re.search(rf"^module {design}\b(.*?)^endmodule", text, re.M | re.S)
        if not match:
            continue
        body = match.group(1)
        for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:0\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                if kind == "input":
                    inputs[name.strip()] = width
        for master, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", body, re.M):
            instances[name] = master
        return inputs, instances
    fail(f"no module {design} in {' '.join(paths)}")


parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--partition", action="append", default=[], metavar="DESIGN:CHAINS:OFFSETS",
                    help="chains of a partition, on the top's scan bits from each offset (commas between them)")
parser.add_argument("netlists", nargs="+")
arguments = parser.parse_args()

chains = read_chains(arguments.chains)
inputs, instances = read_netlist(arguments.netlists, arguments.design)
print(f"scan-sim: {arguments.design} with {len(inputs)} inputs and {len(instances)} instances")

# Match the chain list to the netlist
for port in ("scan_en", "scan_in"):
    if port not in inputs:
        fail(f"{arguments.design} has no input {port}")
clocks = sorted({clock for _, clock, _ in chains})
for bit, clock, flops in chains:
    missing = [flop for flop in flops if not instances.get(flop, "").startswith("SDF")]
    if clock not in inputs or missing:
        fail(f"chain {bit}: clock {clock} or {len(missing)} scan flops (first {missing[:1]}) not in the netlist")

# Add the chains of each partition on the bits that the top gives it
for item in arguments.partition:
    design, path, offsets = item.split(":")
    _, partition_instances = read_netlist(arguments.netlists, design)
    for offset in offsets.split(","):
        for bit, clock, flops in read_chains(path):
            missing = [flop for flop in flops if not partition_instances.get(flop, "").startswith("SDF")]
            if clock not in inputs or missing:
                fail(f"{design} chain {bit}: clock {clock} or {len(missing)} scan flops "
                     f"(first {missing[:1]}) not in the netlist")
            chains.append((bit + int(offset), clock, flops))
    print(f"scan-sim: {design} chains from {path} at offsets {offsets}")
used = [bit for bit, _, _ in chains]
if len(set(used)) != len(used):
    fail(f"scan bits used twice: {sorted(bit for bit in set(used) if used.count(bit) > 1)}")
for bit, clock, flops in sorted(chains):
    polarity = "inverting" if len(flops) % 2 else "true"
    print(f"scan-sim: chain {bit} on {clock}, {len(flops)} flops, {polarity}")

# Write the bench
# Every clock gets the same shift clock and every other input is held at 0.
connections = [f".{port}(shift_clock)" for port in clocks]
connections += [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
connections += [f".{port}('0)" for port in inputs if port not in clocks and not port.startswith("scan_")]
scan_width = inputs["scan_in"]
longest = max(len(flops) for _, _, flops in chains)
bench = f"""// Scan shift test of {arguments.design}

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {len(chains)};
  localparam int SHIFTS = {longest + EXTRA_SHIFTS};
  localparam int BITS [CHAINS] = '{{{", ".join(str(bit) for bit, _, _ in chains)}}};
  localparam int LENGTHS [CHAINS] = '{{{", ".join(str(len(flops)) for _, _, flops in chains)}}};

  logic shift_clock = 0;
  logic {scan_width} scan_in = '0;
  wire {scan_width} scan_out;
  bit [SHIFTS-1:0] pattern [CHAINS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int failed = 0;
  int total = 0;

  {arguments.design} dut (
    {(","+chr(10)+"    ").join(connections)}
  );

  always #{SHIFT_PERIOD_NS / 2} shift_clock = !shift_clock;

  initial begin
    foreach (pattern[chain]) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        pattern[chain][shift] = $urandom_range(1);
      end
    end
    $display("scan-sim: shifting %0d bits into %0d chains", SHIFTS, CHAINS);

    // Shift, and compare each output with the bit that entered a chain length earlier
    for (int shift = 0; shift < SHIFTS; shift++) begin
      foreach (BITS[chain]) begin
        scan_in[BITS[chain]] = pattern[chain][shift];
      end
      @(negedge shift_clock);
      foreach (BITS[chain]) begin
        int first;
        first = shift - LENGTHS[chain] + 1;
        if (first >= 0) begin
          checked[chain]++;
          if (scan_out[BITS[chain]] !== (pattern[chain][first] ^ LENGTHS[chain][0])) begin
            wrong[chain]++;
          end
        end
      end
    end

    foreach (BITS[chain]) begin
      $display("scan-sim: chain %0d, %0d of %0d bits wrong", BITS[chain], wrong[chain], checked[chain]);
      total += checked[chain];
      if (wrong[chain] > 0) begin
        $error("chain %0d shifts wrongly", BITS[chain]);
        failed++;
      end
    end
    if (failed > 0) begin
      $display("FAIL scan-sim: %0d of %0d chains of {arguments.design} shift wrongly", failed, CHAINS);
    end else begin
      $display("PASS scan-sim: %0d chains of {arguments.design}, %0d bits shifted through in order and polarity", CHAINS, total);
    end
    $finish;
  end

endmodule
"""
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
(out / "scan_tb.sv").write_text(bench)
print(f"scan-sim: bench written to {out / 'scan_tb.sv'}")
