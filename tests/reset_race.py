"""Core reset race at the register port"""

import argparse
import json
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from gate_models import Failure, run as run_tool  # noqa: E402

SOURCES = ["rtl/ppmd_sync.sv", "rtl/ppmd_clock_gate.sv", "rtl/ppmd_reg_port.sv"]
TESTBENCH = "tests/reset_race_tb.sv"
TOP = "ppmd_reg_port"

# generic gates that pass the reset on, anything else ends the cone
COMBINATIONAL = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
                 "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_"}

# netlists to split, one close to the RTL and one optimized by ABC
# Enable extraction is left out of the first, because it turns the unreachable
# feedback of a register into an unknown, and a split branch then reaches it.
MAPPINGS = {
    "techmap": "proc; flatten; opt -nodffe -nosdff -keepdc; techmap; opt -nodffe -nosdff -keepdc -purge",
    "abc": "synth -flatten -top " + TOP + "; opt -purge",
}

parser = argparse.ArgumentParser(description="Icarus runs of the register port with one core reset branch late")
parser.add_argument("--work", default="build/ppmd/reset_race")
parser.add_argument("--delay", type=int, default=100, help="delay of the late branch in ps")
parser.add_argument("--lead", type=int, default=50, help="core reset assertion ahead of the core edge in ps")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)


def report(message):
    print(message, flush=True)


def run(command, log_path, timeout=600):
    run_tool(command, log_path, timeout)
    with open(log_path) as log:
        return log.read()


def input_loads(module):
    loads = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            raise Failure(f"cell {name} of type {cell['type']} has no port directions")
        for port, bits in cell["connections"].items():
            if directions[port] != "input":
                continue
            for index, bit in enumerate(bits):
                loads.setdefault(bit, []).append((name, port, index))
    return loads


def reset_cone(module):
    """Every cell input in the combinational fanout of core_reset, up to the first register, latch or clock gate."""
    loads = input_loads(module)
    start = module["ports"]["core_reset"]["bits"][0]
    cone = {start}
    frontier = [start]
    pins = []
    while frontier:
        bit = frontier.pop(0)
        for name, port, index in sorted(loads.get(bit, [])):
            pins.append((name, port, index, bit))
            cell = module["cells"][name]
            if cell["type"] not in COMBINATIONAL:
                continue
            for out_port, direction in cell["port_directions"].items():
                if direction != "output":
                    continue
                for out_bit in cell["connections"][out_port]:
                    if out_bit not in cone:
                        cone.add(out_bit)
                        frontier.append(out_bit)

    endpoints = sorted({name for name, port, index, bit in pins if module["cells"][name]["type"] not in COMBINATIONAL})
    outputs = [port for port, entry in module["ports"].items()
               if entry["direction"] == "output" and cone & set(entry["bits"])]
    return pins, endpoints, cone, outputs


def net_name(module, bit):
    names = [name for name, entry in module["netnames"].items() if bit in entry["bits"]]
    plain = [name for name in names if not name.startswith("$")]
    return (plain or names or ["?"])[0]


def cell_label(module, name):
    cell = module["cells"][name]
    if not name.startswith("$"):
        return name
    outputs = [bit for port, direction in cell["port_directions"].items() if direction == "output"
               for bit in cell["connections"][port]]
    return f"{cell['type']} of {net_name(module, outputs[0])}" if outputs else cell["type"]


def fresh_bit(module):
    return 1 + max(bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int))


def add_branch_ports(module, early, late):
    module["ports"]["branch_early"] = {"direction": "output", "bits": early}
    module["ports"]["branch_late"] = {"direction": "input", "bits": late}
    module["netnames"]["branch_early"] = {"hide_name": 0, "bits": early, "attributes": {}}
    module["netnames"]["branch_late"] = {"hide_name": 0, "bits": late, "attributes": {}}


def split_pins(module, pins):
    """Feed every cone pin from its own input, which the testbench drives from an output copy of its net."""
    next_bit = fresh_bit(module)
    early = []
    late = []
    for name, port, index, bit in pins:
        module["cells"][name]["connections"][port][index] = next_bit
        early.append(bit)
        late.append(next_bit)
        next_bit += 1
    add_branch_ports(module, early, late)


def split_cone(module, endpoint, cone):
    """Feed one register or clock gate from its own copy of the cone, driven by a late copy of core_reset."""
    start = module["ports"]["core_reset"]["bits"][0]
    next_bit = fresh_bit(module)
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] in COMBINATIONAL:
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        drivers[bit] = name
    copies = {start: next_bit}
    next_bit += 1

    def copy_bit(bit):
        nonlocal next_bit
        if bit in copies:
            return copies[bit]
        if bit not in cone or bit not in drivers:
            return bit
        original = module["cells"][drivers[bit]]
        clone = json.loads(json.dumps(original))
        for port, direction in original["port_directions"].items():
            if direction == "output":
                clone["connections"][port] = []
                for out_bit in original["connections"][port]:
                    copies[out_bit] = next_bit
                    clone["connections"][port].append(next_bit)
                    next_bit += 1
        for port, direction in original["port_directions"].items():
            if direction == "input":
                clone["connections"][port] = [copy_bit(in_bit) for in_bit in original["connections"][port]]
        module["cells"][f"{drivers[bit]}_late"] = clone
        return copies[bit]

    cell = module["cells"][endpoint]
    for port, direction in cell["port_directions"].items():
        if direction == "input":
            cell["connections"][port] = [copy_bit(bit) for bit in cell["connections"][port]]
    add_branch_ports(module, [start], [copies[start]])


def build(design, work, name, branches):
    """Write a split netlist and compile it with the testbench."""
    split_json = os.path.join(work, f"{name}.json")
    with open(split_json, "w") as handle:
        json.dump(design, handle)
    netlist = os.path.join(work, f"{name}.v")
    run(["yosys", "-q", "-p", f"read_json {split_json}; write_verilog -noattr {netlist}"],
        os.path.join(work, f"{name}_write.log"))
    program = os.path.join(work, f"{name}.vvp")
    messages = run(["iverilog", "-g2012", "-o", program, "-s", "reset_race_tb", f"-DBRANCHES={branches}",
                    netlist, TESTBENCH], os.path.join(work, f"{name}_iverilog.log")).strip()
    for line in messages.splitlines():
        report(f"  iverilog: {line}")
    return program


def simulate(program, branch, log_path):
    """Run one case and return its failure, or None when it passes."""
    output = run(["vvp", "-n", program, f"+branch={branch}", f"+delay={arguments.delay}",
                  f"+lead={arguments.lead}"], log_path, timeout=300)
    lines = output.splitlines()
    reads = [line.split(":", 1)[1].strip() for line in lines if line.startswith("read of 20:")]
    results = [line for line in lines if line.startswith("RESULT ")]
    if len(results) != 1 or results[0].split()[1] not in ("PASS", "FAIL"):
        return f"no result line (log {log_path})", reads
    if results[0].split()[1] == "FAIL":
        return (results[0].split(None, 2) + ["without a reason"])[2], reads
    return None, reads


try:
    started = time.time()
    missing = [path for path in SOURCES + [TESTBENCH] if not os.path.isfile(path)]
    if missing:
        raise Failure(f"files missing: {' '.join(missing)}")

    # Declare the kit clock gate as a black box for synthesis. The testbench models it.
    stub = os.path.join(arguments.work, "icg_stub.sv")
    with open(stub, "w") as handle:
        handle.write("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n"
                     "endmodule\n")

    failures = []
    runs = 0
    for mapping, steps in MAPPINGS.items():
        work = os.path.join(arguments.work, mapping)
        os.makedirs(work, exist_ok=True)

        # synthesize to generic gates
        netlist_json = os.path.join(work, "netlist.json")
        script = (f"read_slang {' '.join(SOURCES)} {stub} --top {TOP}; hierarchy -top {TOP}; {steps}; "
                  f"write_json {netlist_json}")
        report(f"[{mapping}] synthesizing {TOP} with yosys")
        run(["yosys", "-q", "-l", os.path.join(work, "yosys.log"), "-p", script],
            os.path.join(work, "yosys.out"))
        with open(netlist_json) as handle:
            design = json.load(handle)
        module = design["modules"][TOP]
        sequential = sum(1 for cell in module["cells"].values() if cell["type"] not in COMBINATIONAL)
        report(f"[{mapping}] {len(module['cells'])} cells, {sequential} of them registers and clock gates")

        # find the core reset branches
        pins, endpoints, cone, outputs = reset_cone(module)
        if not endpoints:
            raise Failure(f"[{mapping}] core_reset reaches no register or clock gate")
        report(f"[{mapping}] core_reset reaches {len(pins)} cell inputs, {len(endpoints)} registers and clock gates, "
               f"and the outputs {' '.join(outputs) or 'none'}")

        # list the cases
        cases = []
        pin_design = json.loads(json.dumps(design))
        split_pins(pin_design["modules"][TOP], pins)
        program = build(pin_design, work, "pins", len(pins))
        cases.append(("every branch on time", program, -1, "on_time"))
        for number, (name, port, index, bit) in enumerate(pins):
            cell = module["cells"][name]
            pin = port if len(cell["connections"][port]) == 1 else f"{port}[{index}]"
            cases.append((f"pin {pin} of {cell_label(module, name)} (net {net_name(module, bit)}) late", program,
                          number, f"pin_{number}"))
        for number, name in enumerate(endpoints):
            cone_design = json.loads(json.dumps(design))
            split_cone(cone_design["modules"][TOP], name, cone)
            program = build(cone_design, work, f"cone_{number}", 1)
            cases.append((f"cone of {cell_label(module, name)} late", program, 0, f"cone_{number}"))
        report(f"[{mapping}] compiled {1 + len(endpoints)} netlists for {len(cases)} cases")

        # run each case
        for label, program, branch, log_name in cases:
            failure, reads = simulate(program, branch, os.path.join(work, f"{log_name}.log"))
            runs += 1
            seen = f"read of 20 gave {reads[0]}" if reads else "read of 20 gave nothing"
            if failure:
                failures.append(f"[{mapping}] {label}: {failure}")
                report(f"[{mapping}] {label}: {seen}, FAIL")
            else:
                report(f"[{mapping}] {label}: {seen}, pass")

    # verdict
    elapsed = time.time() - started
    if failures:
        for line in failures:
            report(f"FAIL {line}")
        report(f"FAIL reset race: {len(failures)} of {runs} runs failed ({elapsed:.1f} s)")
        sys.exit(1)
    report(f"PASS reset race: {runs} runs, every read returned the value of the register read ({elapsed:.1f} s)")

except Failure as error:
    report(f"FAIL reset race: {error}")
    sys.exit(1)
