import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_models import write_models
from scan_netlist import NetlistError, read_modules
from scan_trace import Design, trace_chains

RESULT = re.compile(r"SCAN chain=(\d+) flushed=(-?\d+) parity=([01]) compared=(\d+) errors=(\d+) first=(-?\d+)")


def stop(message):
    print(f"scan: {message}")
    sys.exit(1)


# Verilator runs again only when an input or the command changes.
def build(command, inputs, out):
    stamp = hashlib.sha256(" ".join(command).encode())
    for path in inputs:
        stamp.update(Path(path).read_bytes())
    stamp_file = out / "build.stamp"
    binary = out / "obj" / "scan_tb"
    if binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp.hexdigest():
        print("scan: bench is up to date")
        return binary
    stamp_file.unlink(missing_ok=True)
    started = time.time()
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        stop(f"Verilator failed, see {out / 'build.log'}")
    stamp_file.write_text(stamp.hexdigest())
    print(f"scan: bench built in {time.time() - started:.0f} s")
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--pattern", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.netlist + args.bench:
        if not Path(path).is_file():
            stop(f"missing {path}")

    # NETLISTS, CELL MODELS AND CHAINS
    modules = {}
    try:
        for path in args.netlist:
            for name, module in read_modules(path).items():
                if name in modules:
                    stop(f"module {name} is defined twice")
                modules[name] = module
        if args.top not in modules:
            stop(f"no module {args.top} in {' '.join(args.netlist)}")
        models = write_models(args.liberty, args.lef, modules, args.model, out / "cells")
        cells = {}
        for path in models:
            cells.update(read_modules(path, headers_only=True))
        design = Design(modules, cells)
        chains, unowned = trace_chains(design, args.top, args.chains)
    except NetlistError as error:
        stop(str(error))
    scan_flops = len(design.flops(modules[args.top]))
    print(f"scan: {args.top} has {scan_flops} scan flops, {sum(chain.length for chain in chains)} on the chains")

    # BENCH
    bench_top = Path(args.bench[-1]).stem
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench_top,
               "-Mdir", str(out / "obj"), "-o", "scan_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
    command += models + [str(Path(path).resolve()) for path in args.bench + args.netlist]
    binary = build(command, models + args.bench + args.netlist, out)

    # SHIFT
    traced = [chain for chain in chains if not chain.segment.error]
    longest = max([chain.length for chain in traced], default=scan_flops)
    plusargs = [f"+depth={longest + 64}", f"+pattern={args.pattern}", f"+seed={args.seed}"]
    for chain in traced:
        plusargs += [f"+length{chain.index}={chain.length}", f"+inversions{chain.index}={chain.segment.inversions}"]
    started = time.time()
    try:
        run = subprocess.run([str(binary)] + plusargs, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"the shift simulation did not end within {args.timeout} s")
    (out / "sim.log").write_text(run.stdout + run.stderr)
    results = {}
    for line in run.stdout.splitlines():
        if not line.startswith("SCAN"):
            continue
        match = RESULT.fullmatch(line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif line.strip() != "SCAN done":
            stop(f"unparsed bench line '{line.strip()}'")
    if run.returncode != 0 or "SCAN done" not in run.stdout or sorted(results) != list(range(args.chains)):
        stop(f"the shift simulation did not finish, see {out / 'sim.log'}")
    print(f"scan: {longest + 64} cycles of flush each way and {longest + args.pattern} of pattern "
          f"in {time.time() - started:.1f} s")

    # VERDICT
    passed = 0
    for chain in chains:
        flushed, parity, compared, errors, first = results[chain.index]
        reasons = list(chain.errors)
        if flushed < 0:
            reasons.append("no response to the flush")
        elif not chain.segment.error and flushed != chain.length:
            reasons.append(f"length differs from the {chain.length} flops traced")
        if not chain.segment.error and flushed >= 0 and parity != chain.parity:
            reasons.append("polarity differs from the traced inversions")
        if errors:
            reasons.append(f"{errors} pattern errors from bit {first}")
        elif not chain.segment.error and compared < args.pattern:
            reasons.append(f"only {compared} pattern bits compared")
        latches = chain.segment.latches
        latches = f", {latches} lockup latch{'es' if latches > 1 else ''}" if latches else ""
        length = flushed if flushed >= 0 else "unmeasured"
        print(f"chain {chain.index}: length {length}, {chain.length} flops traced{latches}, "
              f"{chain.segment.inversions} inversions, {compared} pattern bits, "
              + (f"FAIL ({'; '.join(reasons)})" if reasons else "PASS"))
        passed += not reasons
    failed = args.chains - passed
    stray = f", {unowned} scan flops on no chain" if unowned else ""
    print(f"scan: {passed} chains passed, {failed} failed{stray}")
    sys.exit(1 if failed or unowned else 0)


if __name__ == "__main__":
    main()
