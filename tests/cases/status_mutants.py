#!/usr/bin/env python3
"""Mutants of STATUS bit 11, each made in a scratch copy of the RTL and run through every bench run.

usage: status_mutants.py [--out DIR] [--only NAME,...] [--define MACRO] [--include-equivalent] [-j N]

Ends with MUTANTS STATUS PASSED when every run passes on the RTL as it is and every mutant is killed.
The one listed survivor, argued equivalent at the ports but not proved so, must survive instead;
--include-equivalent counts it as an ordinary mutant, and --define PDA_TB_NO_BIT11 leaves the bench's
compare of the bit out, so that the check fails.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

SET = r"if \(analysing && result_valid && !result_ready\) begin"

# A record is offered only in the analysis state, so without its analysis term the set condition
# acts alike at the ports. No proof of that has ended; the bench checks the rule on every cycle.
EQUIVALENT_ANALYSIS = ("m_axis_tvalid is high only in the analysis state, so the term is implied "
                       "by result_valid (argued, not proved)")
# (name, file, what is changed, pattern, replacement); each pattern must match exactly once
MUTANTS = [
    ("set_analysis_inverted", "rtl/pda_control.sv", "set term: analysis state inverted",
     SET, "if (!analysing && result_valid && !result_ready) begin"),
    ("set_analysis_dropped", "rtl/pda_control.sv", "set term: analysis state dropped",
     SET, "if (result_valid && !result_ready) begin", 1, EQUIVALENT_ANALYSIS),
    ("set_valid_inverted", "rtl/pda_control.sv", "set term: valid inverted",
     SET, "if (analysing && !result_valid && !result_ready) begin"),
    ("set_valid_dropped", "rtl/pda_control.sv", "set term: valid dropped",
     SET, "if (analysing && !result_ready) begin"),
    ("set_ready_inverted", "rtl/pda_control.sv", "set term: ready inverted (tready high)",
     SET, "if (analysing && result_valid && result_ready) begin"),
    ("set_ready_dropped", "rtl/pda_control.sv", "set term: ready dropped",
     SET, "if (analysing && result_valid) begin"),
    ("clear_dropped", "rtl/pda_control.sv", "the ARM's clear dropped",
     r"(if \(arm_accept\) begin(?:(?!end).)*?)\n\s*status_backpressure <= 1'b0;", r"\1"),
    ("clear_inverted", "rtl/pda_control.sv", "the ARM's clear inverted (sets the bit)",
     r"(if \(arm_accept\) begin(?:(?!end).)*?\n\s*status_backpressure <= )1'b0;", r"\g<1>1'b1;"),
    ("stuck_at_0", "rtl/pda_control.sv", "register stuck at 0 (set writes 0)",
     r"status_backpressure <= 1'b1;", "status_backpressure <= 1'b0;"),
    ("stuck_at_1", "rtl/pda_control.sv", "register stuck at 1 (reset, clear and set write 1)",
     r"status_backpressure <= 1'b[01];", "status_backpressure <= 1'b1;", 3),
    ("reset_inverted", "rtl/pda_control.sv", "reset value inverted",
     r"(if \(!rst_n\) begin(?:(?!end).)*?\n\s*status_backpressure <= )1'b0;", r"\g<1>1'b1;"),
    ("read_bit_12", "rtl/pda_regs.sv", "read on bit 12 instead of bit 11",
     r"read_data\[11\] = status_backpressure;", "read_data[12] = status_backpressure;"),
    ("read_left_0", "rtl/pda_regs.sv", "bit 11 of the read left 0",
     r"read_data\[11\] = status_backpressure;", "read_data[11] = 1'b0;"),
]


def cell_models(pdk):
    ref = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    sram = os.path.join(ref, "sg13g2_sram", "verilog")
    return ["+define+FUNCTIONAL",
            os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
            os.path.join(ref, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
            os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
            os.path.join(sram, "RM_IHPSG13_2P_512x32_c2_bm_bist.v")]


def make_copy(work, mutant):
    """The design's files in work/, with the mutant's edit; returns (file, line) of the edit."""
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(os.path.join(work, "rtl"))
    for name in os.listdir(os.path.join(ROOT, "rtl")):
        shutil.copy(os.path.join(ROOT, "rtl", name), os.path.join(work, "rtl", name))
    if mutant is None:
        return None
    path = os.path.join(work, mutant["file"])
    text = open(path).read()
    pattern = re.compile(mutant["pattern"], re.S)
    found = pattern.findall(text)
    if len(found) != mutant["count"]:
        raise SystemExit(f"MUTANTS STATUS FAILED: {mutant['name']}: the pattern matches {len(found)} times "
                         f"in {mutant['file']}, not {mutant['count']}")
    first = pattern.search(text)
    mutated = pattern.sub(mutant["replacement"], text)
    if mutated == text:
        raise SystemExit(f"MUTANTS STATUS FAILED: {mutant['name']}: the edit changes nothing")
    line = text.count("\n", 0, first.end()) + 1
    open(path, "w").write(mutated)
    return f"{mutant['file']}:{line}"


def run_bench(work, design, plusargs, args, log):
    files = [os.path.join(work, f) if f.startswith("rtl/") else os.path.join(ROOT, f) for f in design["files"]]
    bench = [os.path.join(ROOT, f) for f in design["bench"]["files"]]
    period = design["clocks"][0]["period_ns"]
    defines = [f"+define+{name}" for name in args.define]
    command = shlex.split(args.simulator) + [args.cache, os.path.join(work, "cache")] + cell_models(args.pdk) + files + defines + bench + \
        ["--top", design["bench"]["top"]] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=args.timeout)
        output = result.stdout.decode(errors="replace")
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n"
        status = -1
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    passed = status == 0 and bool(lines) and lines[-1].startswith("BENCH PASS") and "BENCH FAIL" not in output
    first_fail = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if not passed and first_fail is None:
        first_fail = "TIMEOUT" if status == -1 else (lines[-1] if lines else "no output")
    return passed, first_fail, time.time() - start


def run_all(name, work, design, args, pool):
    runs = design["bench"]["plusargs"]
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    logs = [os.path.join(work, "logs", re.sub(r"[^A-Za-z0-9=,_.-]", "", p.replace(" ", ","))) + ".log"
            for p in runs]
    # the first run builds the cache that the others use
    results = [run_bench(work, design, runs[0], args, logs[0])]
    results += list(pool.map(lambda index: run_bench(work, design, runs[index], args, logs[index]),
                             range(1, len(runs))))
    return list(zip(runs, results))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutants-status"))
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("--define", action="append", default=[], help="bench macro, e.g. PDA_TB_NO_BIT11")
    parser.add_argument("-j", type=int, default=4, help="runs at a time (at most 4)")
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run may take")
    parser.add_argument("--include-equivalent", action="store_true",
                        help="count the listed survivor as an ordinary mutant (the check must fail)")
    parser.add_argument("--simulator", default=os.environ.get("SIM_RTL_CMD"), help="simulator command (SIM_RTL_CMD)")
    parser.add_argument("--cache", default=os.environ.get("SIM_CACHE"), help="its option for a build folder (SIM_CACHE)")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()
    args.j = max(1, min(args.j, 4))
    if not args.simulator or not args.cache:
        print("MUTANTS STATUS FAILED: no simulator command; set SIM_RTL_CMD and SIM_CACHE")
        return 1

    design = json.load(open(os.path.join(ROOT, "design.json")))
    mutants = [dict(name=m[0], file=m[1], what=m[2], pattern=m[3], replacement=m[4],
                    count=m[5] if len(m) > 5 else 1,
                    equivalent=(m[6] if len(m) > 6 and not args.include_equivalent else None))
               for m in MUTANTS]
    if args.only:
        wanted = args.only.split(",")
        unknown = set(wanted) - {m["name"] for m in mutants}
        if unknown:
            raise SystemExit(f"MUTANTS STATUS FAILED: unknown mutants {sorted(unknown)}")
        mutants = [m for m in mutants if m["name"] in wanted]
    os.makedirs(args.out, exist_ok=True)
    if args.define:
        print(f"bench compiled with {', '.join('+define+' + d for d in args.define)}")

    rows = []
    failed = False
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.j) as pool:
        # the RTL as it is must pass every run, or no kill means anything
        work = os.path.join(args.out, "original")
        make_copy(work, None)
        results = run_all("original", work, design, args, pool)
        bad = [(runs, fail) for runs, (passed, fail, _) in results if not passed]
        seconds = sum(r[1][2] for r in results)
        print(f"original RTL: {len(results) - len(bad)} of {len(results)} runs pass ({seconds:.0f} s of runs)")
        for runs, fail in bad:
            print(f"  {runs}: {fail}")
        if bad:
            print("MUTANTS STATUS FAILED: the bench does not pass on the RTL without a mutant")
            return 1

        for mutant in mutants:
            work = os.path.join(args.out, mutant["name"])
            place = make_copy(work, mutant)
            results = run_all(mutant["name"], work, design, args, pool)
            killers = [(runs, fail) for runs, (passed, fail, _) in results if not passed]
            if mutant["equivalent"]:
                # the listed survivor must survive, or the listing (or the design's rule) is wrong
                verdict = "KILLED, listed as a survivor" if killers else "survives, listed"
                failed |= bool(killers)
            else:
                verdict = "killed" if killers else "SURVIVED"
                failed |= not killers
            rows.append((mutant["name"], place, mutant["what"], verdict, killers))
            print(f"{mutant['name']:24} {place:28} {verdict:10} {len(killers)} of {len(results)} runs fail"
                  + (f"; first: {killers[0][0]}: {killers[0][1]}" if killers else ""), flush=True)

    with open(os.path.join(args.out, "table.txt"), "w") as table:
        for name, place, what, verdict, killers in rows:
            table.write(f"{name}\t{place}\t{what}\t{verdict}\t{';'.join(k[0] for k in killers)}\n")
    killed = sum(1 for row in rows if row[3] == "killed")
    equivalent = [m for m in mutants if m["equivalent"]]
    print(f"{killed} of {len(rows) - len(equivalent)} mutants killed, {len(equivalent)} listed as a survivor that the ports can't tell apart "
          f"({'; '.join(m['name'] + ': ' + m['equivalent'] for m in equivalent) or 'none'}), "
          f"in {time.time() - started:.0f} s")
    if failed:
        survivors = [row[0] for row in rows if row[3] == "SURVIVED"]
        wrong = [row[0] for row in rows if row[3].startswith("KILLED")]
        print("MUTANTS STATUS FAILED: " + "; ".join(
            ([", ".join(survivors) + " survived"] if survivors else []) +
            ([", ".join(wrong) + " killed though listed as a survivor"] if wrong else [])))
        return 1
    print("MUTANTS STATUS PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
