"""Four-state reset simulation of ppmd"""

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models as gates  # noqa: E402

TESTBENCH = "tests/four_state_tb.sv"

parser = argparse.ArgumentParser(description="Icarus run of ppmd from unknown state through every reset")
parser.add_argument("--database", help="simulate the netlist of this database instead of the RTL")
parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
parser.add_argument("--define", action="append", default=[], help="testbench define, such as NO_CORE_RESET")
parser.add_argument("--work", default="build/ppmd/four_state")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

try:
    # design sources
    if arguments.database or arguments.netlist:
        netlist = arguments.netlist
        if arguments.database:
            netlist = os.path.join(arguments.work, "ppmd.v")
            gates.report(f"writing the netlist of {arguments.database}")
            gates.write_netlist(arguments.database, netlist, arguments.work)
        gates.report(f"reading {netlist}")
        design = gates.Netlist(netlist)
        sources = [netlist]
        cells = design.cells()
        gates.report(f"{len(design.instances)} instances of {len(cells)} cells")
    else:
        if not os.path.isfile("design.json"):
            raise gates.Failure("design.json is missing")
        with open("design.json") as handle:
            sources = json.load(handle)["files"]
        missing = [path for path in sources if not os.path.isfile(path)]
        if missing:
            raise gates.Failure(f"RTL files missing: {' '.join(missing)}")
        cells = set()
        for path in sources:
            with open(path) as handle:
                cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", handle.read()))
        cells |= set(gates.MACRO_MODELS)
        gates.report(f"RTL: {len(sources)} files from design.json, kit cells {' '.join(sorted(cells - set(gates.MACRO_MODELS)))}")

    # cell and macro models
    models = os.path.join(arguments.work, "cells.v")
    macros = gates.write_cell_models(cells, models, arguments.work)

    # compile
    program = os.path.join(arguments.work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "four_state_tb"]
    command += [f"-D{name}" for name in arguments.define]
    command += sources + macros + [models, TESTBENCH]
    gates.report("compiling with " + " ".join(command[:6]) + " ...")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    except FileNotFoundError:
        raise gates.Failure("iverilog is not installed")
    messages = (result.stdout + result.stderr).splitlines()
    with open(os.path.join(arguments.work, "iverilog.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")

    # The notes on constant selects only widen the sensitivity of a process,
    # which changes no result, so they are counted, and everything else is shown.
    approximations = [line for line in messages if "sorry: constant selects in always_*" in line]
    for line in sorted(set(messages) - set(approximations), key=messages.index):
        gates.report(f"  iverilog: {line}")
    if approximations:
        files = sorted({line.split(":")[0] for line in approximations})
        gates.report(f"note: {len(approximations)} 'sorry' notes on constant selects widen the sensitivity of "
                     f"always_* processes in {' '.join(files)}")
    if result.returncode != 0:
        # elaborate each RTL module alone, to list every construct rejected
        if not (arguments.database or arguments.netlist):
            rejected = set()
            for path in sources:
                with open(path) as handle:
                    names = re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE)
                for name in names:
                    alone = subprocess.run(["iverilog", "-g2012", "-o", os.devnull, "-s", name] + sources + macros + [models],
                                           capture_output=True, text=True, timeout=600)
                    for line in (alone.stdout + alone.stderr).splitlines():
                        if re.search(r": (error|assert|internal error):|^Aborted", line) and line not in rejected:
                            rejected.add(line)
                            gates.report(f"  rejected with {name} as top: {line}")
            gates.report(f"iverilog rejects {len(rejected)} distinct lines of the RTL")
        raise gates.Failure(f"iverilog exited with {result.returncode}, so the sources cannot be simulated")

    # simulate
    log_path = os.path.join(arguments.work, "four_state.log")
    gates.report(f"running vvp, log in {log_path}")
    start = time.time()
    verdict = None
    faults = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(["vvp", "-n", program], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            gates.report(f"  {line}")
            if line in ("FOUR-STATE PASS", "FOUR-STATE FAIL"):
                verdict = line
            elif re.search(r"\b(ERROR|FAIL|Assertion|assert)\b", line):
                faults.append(line)
            if time.time() - start > arguments.timeout:
                process.kill()
                raise gates.Failure(f"simulation ran past {arguments.timeout} s")
        process.wait()
    gates.report(f"simulation took {time.time() - start:.0f} s")
    if process.returncode != 0:
        raise gates.Failure(f"vvp exited with {process.returncode}")
    if verdict is None:
        raise gates.Failure("the testbench printed no verdict")
    if verdict != "FOUR-STATE PASS" or faults:
        raise gates.Failure(f"{verdict}, {len(faults)} failure lines")
except gates.Failure as failure:
    gates.stop(str(failure))

gates.report("four-state check passed")
