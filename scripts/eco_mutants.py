#!/usr/bin/env python3
"""Hand-made mutants of the revision 2 discard logic against the revision 2 bench."""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Each mutant replaces pieces of text in one file of the patched RTL. Each piece must occur
# exactly once, so that a change to the patch shows here as a failure rather than as a pass.
MUTANTS = [
    ("wrong_comparison", "eq_train.sv",
     "{high, carry} > {error_limit, 1'b0}", "{high, carry} < {error_limit, 1'b0}"),
    ("equal_discarded", "eq_train.sv",
     "{high, carry} > {error_limit, 1'b0}", "{high, carry} >= {error_limit, 1'b0}"),
    ("limit_bits_swapped", "eq_train.sv",
     "{error_limit, 1'b0}", "{error_limit[5:2], error_limit[0], error_limit[1], 1'b0}"),
    ("component_3_ignored", "eq_train.sv",
     "assign sample_discard = |error_over;", "assign sample_discard = |error_over[2:0];"),
    ("negative_not_inverted", "eq_train.sv",
     "? ~component[ERR_W-1:LIMIT_LSB]", "? component[ERR_W-1:LIMIT_LSB]"),
    ("negative_carry_lost", "eq_train.sv",
     "assign carry = component[ERR_W-1] && component[LIMIT_LSB-1:0] == '0;", "assign carry = 1'b0;"),
    ("reset_value_changed", "eq_train_regs.sv",
     "error_limit <= 6'h3F;", "error_limit <= 6'h1F;"),
    ("discard_not_applied", "eq_train.sv",
     "(take_sample && !sample_discard)", "take_sample"),
    ("discard_on_host_operations", "eq_train.sv",
     "take_host || (take_sample && !sample_discard)",
     "(take_host && !sample_discard) || (take_sample && !sample_discard)"),
    ("limit_one_edge_late", "eq_train.sv",
     "{error_limit, 1'b0}", "{error_limit_late, 1'b0}",
     "  assign sample_discard = |error_over;\n",
     "  assign sample_discard = |error_over;\n  logic [5:0] error_limit_late;\n"
     "  always_ff @(posedge clk) error_limit_late <= error_limit;\n"),
]

RUNS = ["saturation", "train_waits", "axi_corners", "reset_clk", "reset_axi"]

RTL_ORDER = [
    "eq_pkg", "eq_clock_gate", "eq_sram", "eq_lane_position", "eq_slicer", "eq_lane", "eq_train_regs",
    "eq_lms_leak", "eq_lms_round", "eq_lms_field", "eq_train", "eq_reset_sync", "eq_align", "eq_soft_out",
    "eq_stats", "eq_axi_slave", "eq_regs", "bojnice_eq",
]


def file_list(folder, rtl, tb, models):
    lines = list(models)
    lines += [str(rtl / f"{name}.sv") for name in RTL_ORDER]
    lines += [str(tb / "eq_model_pkg.sv"), str(tb / "bojnice_eq_tb.sv")]
    path = folder / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_bench(command, files, run, log):
    # A run passes only when its last line is BENCH PASS and the simulator exits 0.
    words = command.split() + [str(files), f"+test={run}", "+seed=1"]
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return False
    log.write_text(result.stdout)
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    return result.returncode == 0 and verdicts == ["BENCH PASS"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", required=True, type=Path, help="patched RTL folder")
    parser.add_argument("--tb", required=True, type=Path, help="patched bench folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--sim", required=True, help="simulator command, followed by the file list and plusargs")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    args = parser.parse_args()
    start = time.time()

    for path in [args.rtl / "eq_train.sv", args.tb / "bojnice_eq_tb.sv"]:
        if not path.is_file():
            print(f"FAIL eco-mutants: {path} is missing; apply the revision 2 patches first")
            return 1
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # check the unchanged design first
    files = file_list(args.out, args.rtl.resolve(), args.tb.resolve(), args.model)
    for run in RUNS:
        ok = run_bench(args.sim, files, run, args.out / f"original_{run}.log")
        print(f"eco-mutants: original design, run {run}: {'pass' if ok else 'FAIL'}", flush=True)
        if not ok:
            print(f"FAIL eco-mutants: the bench fails on the unchanged design, see {args.out}")
            return 1

    # apply each mutant to a copy and look for a failing run
    survivors = []
    for name, source, *pieces in MUTANTS:
        folder = args.out / name
        shutil.copytree(args.rtl, folder / "rtl")
        target = folder / "rtl" / source
        text = target.read_text()
        for old, new in zip(pieces[0::2], pieces[1::2]):
            if text.count(old) != 1:
                print(f"FAIL eco-mutants: mutant {name} found '{old}' {text.count(old)} times in {source}")
                return 1
            text = text.replace(old, new)
        target.write_text(text)
        files = file_list(folder, (folder / "rtl").resolve(), args.tb.resolve(), args.model)
        caught = None
        for run in RUNS:
            if not run_bench(args.sim, files, run, folder / f"{run}.log"):
                caught = run
                break
        if caught:
            print(f"eco-mutants: {name}: caught by {caught}", flush=True)
        else:
            print(f"eco-mutants: {name}: SURVIVED every run", flush=True)
            survivors.append(name)

    seconds = time.time() - start
    if survivors:
        print(f"FAIL eco-mutants: {len(survivors)} of {len(MUTANTS)} survived ({', '.join(survivors)}), "
              f"{seconds:.0f} s")
        return 1
    print(f"PASS eco-mutants: {len(MUTANTS)} of {len(MUTANTS)} caught, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
