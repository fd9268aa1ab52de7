#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

DESIGN = "designs/mimo_detector.json"
BENCH = "tb/xcheck/mimo_detector_xcheck_tb.sv"
BENCH_TOP = "mimo_detector_xcheck_tb"
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.sv", "tb/cells/fakeram_256x128.sv"]
ERROR_LINES = 40


class Stopped(Exception):
    pass


class Report:
    def __init__(self, form):
        self.form = form
        self.failed = 0

    def item(self, name, figure, passed):
        print(f"{'PASS' if passed else 'FAIL'}  xcheck {self.form} {name}: {figure}", flush=True)
        if not passed:
            self.failed += 1


def run(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    with open(log) as handle:
        return result.returncode, handle.read().splitlines()[1:]


def show_errors(lines):
    errors = [line for line in lines if re.search(r"error|sorry|assert|fault|abort", line, re.IGNORECASE)]
    for line in errors[:ERROR_LINES]:
        print(f"      {line}")
    if len(errors) > ERROR_LINES:
        print(f"      ... {len(errors) - ERROR_LINES} more lines")


def design_files():
    with open(DESIGN) as handle:
        design = json.load(handle)
    files = design["files"]
    missing = [path for path in files + CELL_MODELS + [BENCH] if not os.path.isfile(path)]
    if missing:
        raise RuntimeError(f"missing source {' '.join(missing)}")
    return design["top"], files


def elaborate(report, top, files, out, timeout):
    netlist = os.path.join(out, f"{top}_elaborated.v")
    script = (f"read_verilog -sv -lib {' '.join(CELL_MODELS)}; read_slang {' '.join(files)} --top {top}; "
              f"hierarchy -top {top}; proc; bwmuxmap; opt_clean; write_verilog -noattr {netlist}")
    outcome = run(["yosys", "-q", "-p", script], os.path.join(out, "elaborate.log"), timeout)
    if outcome is None or outcome[0] != 0 or not os.path.isfile(netlist):
        report.item("elaboration", "Yosys did not write the elaborated RTL" if outcome else "time-out", False)
        if outcome:
            show_errors(outcome[1])
        return None
    report.item("elaboration", f"{top} written to {netlist}", True)
    return [netlist]


def main():
    parser = argparse.ArgumentParser(description="Icarus run of the four-state bench on the RTL top, "
                                     "or on the RTL as Yosys elaborates it")
    parser.add_argument("--form", choices=("rtl", "elaborated"), default="rtl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool")
    args = parser.parse_args()

    report = Report(args.form)
    os.makedirs(args.out, exist_ok=True)
    try:
        tools = ["iverilog", "vvp"] + (["yosys"] if args.form == "elaborated" else [])
        missing = [tool for tool in tools if shutil.which(tool) is None]
        if missing:
            raise RuntimeError(f"{' '.join(missing)} not found")
        top, files = design_files()
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
        print(f"Four-state check of {top} ({args.form}) with {version}", flush=True)

        # Sources
        sources = files if args.form == "rtl" else elaborate(report, top, files, args.out, args.timeout)
        if sources is None:
            raise Stopped()

        # Compilation
        image = os.path.join(args.out, f"{BENCH_TOP}.vvp")
        if os.path.exists(image):
            os.remove(image)
        outcome = run(["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP] + CELL_MODELS + sources + [BENCH],
                      os.path.join(args.out, "compile.log"), args.timeout)
        if outcome is None or outcome[0] != 0 or not os.path.isfile(image):
            errors = sum(1 for line in outcome[1] if re.search(r"error", line, re.IGNORECASE)) if outcome else 0
            report.item("compilation", f"Icarus rejects the sources with {errors} errors" if outcome
                        else "time-out", False)
            if outcome:
                show_errors(outcome[1])
            raise Stopped()
        report.item("compilation", f"{'the RTL' if args.form == 'rtl' else 'the elaborated RTL'}, "
                    f"{len(CELL_MODELS)} cell models and the bench", True)

        # Simulation
        outcome = run(["vvp", "-n", image] + args.plusarg, os.path.join(args.out, "simulate.log"), args.timeout)
        if outcome is None:
            raise RuntimeError(f"simulation ran past {args.timeout} s")
        code, lines = outcome
        for line in lines:
            match = re.match(r"^(PASS|FAIL)  xcheck (.*?): (.*)$", line)
            if match:
                report.item(match.group(2), match.group(3), match.group(1) == "PASS")
            elif line.startswith("xcheck:"):
                print(f"      {line}")
        assertions = [line for line in lines if line.startswith("ERROR:")]
        report.item("assertions", f"{len(assertions)} failed, limit 0", not assertions)
        verdict = [line for line in lines if re.match(r"^XCHECK (PASS|FAIL)", line)]
        if code != 0 or not verdict:
            raise RuntimeError(f"the bench did not finish (exit {code})")
    except Stopped:
        pass
    except Exception as error:
        report.item("run", str(error), False)
    print(f"FOUR-STATE {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    sys.exit(1 if report.failed else 0)


main()
