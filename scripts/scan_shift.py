"""Scan shift simulation of ppmd"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models as gates  # noqa: E402

TESTBENCH = "tests/scan_shift_tb.sv"
BUFFER = r"(BUF|HB|INV|CKINV)"
INVERTER = r"(INV|CKINV)"
CHAIN_CLOCKS = ["core_clk"] * 8 + ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "hk_clk"]
MAX_CYCLES = 65536

parser = argparse.ArgumentParser(description="shift a pattern through every scan chain of ppmd")
parser.add_argument("design", help="database (.odb) or netlist (.v) with the chains stitched")
parser.add_argument("--work", default="build/ppmd/scan_shift")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)
failures = []


def check(ok, item, detail):
    gates.report(f"{'pass' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


class Chains:
    """The scan paths of a netlist, traced through buffers and inverters."""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.port_nets = {netlist.net(name): name for name, direction in netlist.ports.items()}
        self.drivers = {}
        for name, (cell, pins) in netlist.instances.items():
            for pin, net in pins.items():
                if net and pin in outputs.get(cell, ()):
                    self.drivers[netlist.net(net)] = (name, pin)

    def stages(self, net, inverted, seen):
        """Scan inputs and ports reached from a net, each with its inversion."""
        net = self.netlist.net(net)
        found = []
        if net in self.port_nets and self.port_nets[net].startswith("scan_out"):
            found.append(("port", self.port_nets[net], inverted))
        for name, pin in self.netlist.loads.get(net, []):
            cell, pins = self.netlist.instances[name]
            if pin == "SI" and cell.startswith("SDF"):
                found.append(("flop", name, inverted))
            elif pin == "A" and re.match(BUFFER, cell) and name not in seen and pins.get("Y"):
                seen.add(name)
                found += self.stages(pins["Y"], inverted ^ bool(re.match(INVERTER, cell)), seen)
            elif self.scan_mode_gate(cell, pins, pin) and name not in seen:
                seen.add(name)
                found += self.stages(pins["Y"], inverted, seen)
        return found

    def scan_mode_gate(self, cell, pins, pin):
        """True for a two-input AND, entered on one input, whose other input comes from the
        scan_mode port through buffers only. Every scan_out is gated so in the scan stage, and
        the shift runs with scan_mode high, so the gate passes the chain unchanged."""
        if not re.match(r"AND2x", cell) or pin not in ("A", "B") or not pins.get("Y"):
            return False
        net = self.netlist.net(pins.get("B" if pin == "A" else "A", ""))
        for _ in range(50):
            if self.port_nets.get(net) == "scan_mode":
                return True
            if net not in self.drivers:
                return False
            driver, _pin = self.drivers[net]
            driver_cell, driver_pins = self.netlist.instances[driver]
            if not re.match(BUFFER, driver_cell) or re.match(INVERTER, driver_cell):
                return False
            net = self.netlist.net(driver_pins.get("A", ""))
        return False

    def trace(self, index):
        """Follow chain index from its scan_in port to its scan_out port."""
        flops = []
        inversions = 0
        on_chain = set()
        port = f"scan_in[{index}]"
        stages = self.stages(port, 0, set())
        while True:
            if not stages:
                return flops, inversions, f"the path stops at {flops[-1] if flops else port}"
            if len(stages) > 1:
                return flops, inversions, f"{len(stages)} scan stages follow {flops[-1] if flops else port}"
            kind, name, inverted = stages[0]
            inversions += inverted
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return flops, inversions, f"ends on {name}"
                return flops, inversions, None
            if name in on_chain:
                return flops, inversions, f"meets {name} twice"
            flops.append(name)
            on_chain.add(name)
            inversions += 1
            stages = self.stages(self.netlist.instances[name][1].get("QN", ""), 0, set())

    def clock_port(self, name):
        """Walk a clock pin back through buffers and clock gates to its port."""
        net = self.netlist.net(self.netlist.instances[name][1].get("CLK", ""))
        for _ in range(200):
            if net in self.port_nets:
                return self.port_nets[net]
            if net not in self.drivers:
                return None
            driver, pin = self.drivers[net]
            cell, pins = self.netlist.instances[driver]
            following = pins.get("CLK") if cell.startswith("ICG") else pins.get("A")
            if following is None or not re.match(BUFFER + "|ICG", cell):
                return None
            net = self.netlist.net(following)
        return None


def pattern_bits(index, count):
    """Pseudo-random bits for one chain, with both values present."""
    generator = random.Random(1000 + index)
    bits = [generator.getrandbits(1) for _ in range(count)]
    bits[0], bits[1] = 0, 1
    return bits


def matching_delay(seen, sent, cycles):
    """The shortest delay and polarity under which scan_out repeats the pattern."""
    for delay in range(1, cycles - 32):
        for flip in (0, 1):
            if all(seen[cycle] == str(sent[cycle - delay] ^ flip) for cycle in range(delay, cycles)):
                return delay, flip
    return None


try:
    # netlist
    netlist_path = arguments.design
    if arguments.design.endswith(".odb"):
        netlist_path = os.path.join(arguments.work, "ppmd.v")
        gates.report(f"writing the netlist of {arguments.design}")
        gates.write_netlist(arguments.design, netlist_path, arguments.work)
    elif not os.path.isfile(arguments.design):
        raise gates.Failure(f"{arguments.design} does not exist")
    gates.report(f"reading {netlist_path}")
    netlist = gates.Netlist(netlist_path)
    missing_ports = [f"{kind}[{index}]" for kind in ("scan_in", "scan_out") for index in range(13)
                     if f"{kind}[{index}]" not in netlist.ports]
    if missing_ports:
        raise gates.Failure(f"the netlist has no port {' '.join(missing_ports)}")
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if cell.startswith("SDF")}
    gates.report(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flip-flops")

    # models
    models = os.path.join(arguments.work, "cells.v")
    macros = gates.write_cell_models(netlist.cells(), models, arguments.work)
    chains = Chains(netlist, gates.output_pins(models))

    # trace the chains
    lengths = {}
    inversions = {}
    on_chains = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        flops, inverted, problem = chains.trace(index)
        on_chains |= set(flops)
        domains = sorted({str(chains.clock_port(name)) for name in flops})
        if problem:
            check(False, f"chain {index} path", f"{problem}, after {len(flops)} flip-flops")
            continue
        lengths[index] = len(flops)
        inversions[index] = inverted
        check(domains == [clock], f"chain {index} path",
              f"{len(flops)} flip-flops on {' '.join(domains)}, {inverted} inversions to scan_out[{index}]")
    check(on_chains == scan_flops, "scan flip-flops on chains",
          f"{len(on_chains)} of {len(scan_flops)}" + (f", {' '.join(sorted(scan_flops - on_chains)[:3])} left off"
                                                      if scan_flops - on_chains else ""))

    # patterns
    longest = max(lengths.values(), default=0) or len(scan_flops) // 8
    cycles = 2 * longest + 64
    if cycles > MAX_CYCLES:
        raise gates.Failure(f"{cycles} shift cycles do not fit the testbench ({MAX_CYCLES})")
    patterns = {index: pattern_bits(index, cycles) for index in range(13)}
    pattern_path = os.path.join(arguments.work, "patterns.txt")
    with open(pattern_path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(13))) + "\n")

    # compile and shift
    program = os.path.join(arguments.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", netlist_path, models] + macros + [TESTBENCH]
    gates.report(f"compiling {len(netlist.instances)} instances with iverilog")
    gates.run(command, os.path.join(arguments.work, "iverilog.log"), 1800)
    trace_path = os.path.join(arguments.work, "scan_out.txt")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    gates.report(f"shifting {cycles} cycles at 100 MHz, scan_en and scan_mode high")
    start = time.time()
    done = False
    with open(os.path.join(arguments.work, "scan_shift.log"), "w") as log:
        process = subprocess.Popen(["vvp", "-n", program, f"+patterns={pattern_path}", f"+trace={trace_path}",
                                    f"+cycles={cycles}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            gates.report(f"  {line.rstrip()}")
            done = done or line.startswith("SHIFT DONE")
            if time.time() - start > arguments.timeout:
                process.kill()
                raise gates.Failure(f"simulation ran past {arguments.timeout} s")
        process.wait()
    gates.report(f"simulation took {time.time() - start:.0f} s")
    if process.returncode != 0 or not done:
        raise gates.Failure(f"the shift did not finish (vvp exit {process.returncode})")
    with open(trace_path) as handle:
        trace = [line.strip() for line in handle if line.strip()]
    if len(trace) != cycles or any(len(line) != 13 for line in trace):
        raise gates.Failure(f"{trace_path} holds {len(trace)} lines, {cycles} expected")

    # compare each scan_out with its pattern
    for index in range(13):
        seen = [line[12 - index] for line in trace]
        sent = patterns[index]
        if index in lengths:
            length = lengths[index]
            flip = inversions[index] % 2
            expected = [str(sent[cycle - length] ^ flip) for cycle in range(length, cycles)]
            wrong = sum(1 for cycle, bit in zip(range(length, cycles), expected) if seen[cycle] != bit)
            unknown = sum(1 for cycle in range(length, cycles) if seen[cycle] not in "01")
            if wrong == 0:
                check(True, f"chain {index} flush", f"pattern {'inverted' if flip else 'unchanged'} at scan_out[{index}] "
                      f"after {length} cycles, {cycles - length} bits compared")
                continue
            detail = f"{wrong} of {cycles - length} bits wrong, {unknown} unknown"
        else:
            unknown = sum(1 for bit in seen if bit not in "01")
            detail = f"chain not traced, {unknown} of {cycles} bits unknown"
        found = matching_delay(seen, sent, cycles)
        if found:
            detail += f"; scan_out[{index}] repeats the pattern {'inverted' if found[1] else 'unchanged'} after {found[0]} cycles"
        else:
            detail += f"; scan_out[{index}] never repeats the pattern"
        check(False, f"chain {index} flush", detail)
except gates.Failure as failure:
    gates.stop(str(failure))

if failures:
    gates.stop(f"{len(failures)} scan checks: {', '.join(failures)}")
gates.report(f"every chain flushed, {len(lengths)} chains and {sum(lengths.values())} flip-flops")
