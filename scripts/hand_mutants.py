#!/usr/bin/env python3
"""Hand-made mutants of the RTL against a bench at the ports of the top.

Set eco: the revision 2 discard logic against the revision 2 bench. Set stats: the error
statistics against the statistics bench.
"""

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

# Each mutant replaces pieces of text in one file of the RTL. Each piece must occur exactly
# once, so that a change to the RTL shows here as a failure rather than as a pass.
ECO_MUTANTS = [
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

# Faults of the error statistics, each of which the statistics bench must catch
STATS_MUTANTS = [
    ("stats_marks_not_shifted", "eq_stats.sv",
     "      active <= {active[1:0], running};\n", "      ;\n"),
    ("stats_published_once", "eq_stats.sv",
     "publish <= active[2] && last[2];", "publish <= active[2] && last[2] && windows_done == '0;"),
    ("stats_published_every_cycle", "eq_stats.sv",
     "publish <= active[2] && last[2];", "publish <= active[2];"),
    ("stats_window_one_cycle_long", "eq_stats.sv",
     "assign last_cycle = cycles_left == STAT_WINDOW_W'(1);", "assign last_cycle = cycles_left == '0;"),
    ("stats_count_per_lane", "eq_stats.sv",
     "STAT_COUNT_W'(pol_count * LANE_POSITIONS)", "STAT_COUNT_W'(pol_count)"),
    ("stats_x_not_cleared", "eq_stats.sv",
     "assign next_x = (first[2] ? '0 : total_x)", "assign next_x = total_x"),
]

# Each set: mutants; runs as (name, plusargs); the simulator's verdict lines, then the start of
# the passing one; RTL files that must exist, and what to do when one is missing.
SETS = {
    "eco": (ECO_MUTANTS,
            [(run, f"+test={run} +seed=1")
             for run in ["saturation", "train_waits", "axi_corners", "reset_clk", "reset_axi"]],
            ("BENCH ",), "BENCH PASS", ["eq_train.sv"], "apply the revision 2 patches first"),
    "stats": (STATS_MUTANTS, [("seed 1", "+seed=1")],
              ("PASS stats-bench:", "FAIL stats-bench:"), "PASS stats-bench:", ["eq_stats.sv"],
              "the RTL folder is incomplete"),
}

RTL_ORDER = [
    "eq_pkg", "eq_clock_gate", "eq_sram", "eq_lane_position", "eq_slicer", "eq_lane", "eq_train_regs",
    "eq_lms_leak", "eq_lms_round", "eq_lms_field", "eq_train", "eq_reset_sync", "eq_align", "eq_soft_out",
    "eq_stats", "eq_axi_slave", "eq_regs", "bojnice_eq",
]


def file_list(folder, rtl, benches, models):
    lines = list(models)
    lines += [str(rtl / f"{name}.sv") for name in RTL_ORDER]
    lines += [str(bench) for bench in benches]
    path = folder / "files.f"
    path.write_text("\n".join(lines) + "\n")
    return path


def run_bench(command, files, plusargs, verdict_starts, passing, log):
    # A run passes only when its one verdict line is the passing one and the simulator exits 0.
    words = command.split() + [str(files)] + plusargs.split()
    try:
        result = subprocess.run(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        log.write_text("time-out\n")
        return False
    log.write_text(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(verdict_starts)]
    return result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith(passing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--set", required=True, choices=sorted(SETS), help="mutant set")
    parser.add_argument("--rtl", required=True, type=Path, help="RTL folder")
    parser.add_argument("--bench", required=True, action="append", type=Path, help="bench file, in order")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--sim", required=True, help="simulator command, followed by the file list and plusargs")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    args = parser.parse_args()
    start = time.time()
    mutants, runs, verdict_starts, passing, needed, hint = SETS[args.set]
    target = f"{args.set}-mutants"

    for path in [args.rtl / name for name in needed] + args.bench:
        if not path.is_file():
            print(f"FAIL {target}: {path} is missing; {hint}")
            return 1
    benches = [bench.resolve() for bench in args.bench]
    shutil.rmtree(args.out, ignore_errors=True)
    args.out.mkdir(parents=True)

    # check the unchanged design first
    files = file_list(args.out, args.rtl.resolve(), benches, args.model)
    for run, plusargs in runs:
        log = args.out / f"original_{run.replace(' ', '_')}.log"
        ok = run_bench(args.sim, files, plusargs, verdict_starts, passing, log)
        print(f"{target}: original design, run {run}: {'pass' if ok else 'FAIL'}", flush=True)
        if not ok:
            print(f"FAIL {target}: the bench fails on the unchanged design, see {args.out}")
            return 1

    # apply each mutant to a copy and look for a failing run
    survivors = []
    for name, source, *pieces in mutants:
        folder = args.out / name
        shutil.copytree(args.rtl, folder / "rtl")
        changed = folder / "rtl" / source
        text = changed.read_text()
        for old, new in zip(pieces[0::2], pieces[1::2]):
            if text.count(old) != 1:
                print(f"FAIL {target}: mutant {name} found '{old}' {text.count(old)} times in {source}")
                return 1
            text = text.replace(old, new)
        changed.write_text(text)
        files = file_list(folder, (folder / "rtl").resolve(), benches, args.model)
        caught = None
        for run, plusargs in runs:
            log = folder / f"{run.replace(' ', '_')}.log"
            if not run_bench(args.sim, files, plusargs, verdict_starts, passing, log):
                caught = run
                break
        if caught:
            print(f"{target}: {name}: caught by {caught}", flush=True)
        else:
            print(f"{target}: {name}: SURVIVED every run", flush=True)
            survivors.append(name)

    seconds = time.time() - start
    if survivors:
        print(f"FAIL {target}: {len(survivors)} of {len(mutants)} survived ({', '.join(survivors)}), "
              f"{seconds:.0f} s")
        return 1
    print(f"PASS {target}: {len(mutants)} of {len(mutants)} caught, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
