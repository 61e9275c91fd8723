"""Gate-level netlists and cell models for simulation"""

import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MACRO_MODELS = {"fakeram_256x128": "tb/fakeram_256x128.sv", "fakeram_256x64": "tb/fakeram_256x64.sv"}


class Failure(Exception):
    pass


def run(command, log_path, timeout):
    """Run a tool with its output in a log, and fail on a bad exit or a time-out."""
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {timeout} s (log {log_path})")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log_path}):\n  " + "\n  ".join(tail))


def write_netlist(database, netlist, work):
    """Write the Verilog netlist of a database without its physical-only cells."""
    if not os.path.isfile(database):
        raise Failure(f"{database} does not exist")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"""read_db {{{database}}}

# drop taps, fill and decap, which have no signal pin
set dropped 0
foreach inst [[ord::get_db_block] getInsts] {{
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      set signal 1
      break
    }}
  }}
  if {{!$signal}} {{
    odb::dbInst_destroy $inst
    incr dropped
  }}
}}
puts "physical-only cells left out: $dropped"
write_verilog {{{netlist}}}
""")
    run(["openroad", "-exit", "-no_init", "-threads", "2", script], os.path.join(work, "write_netlist.log"), 900)


class Netlist:
    """The instances and nets of the top module of a flat netlist."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.modules = 0
        for statement in self.statements(text):
            self.read_statement(statement)
        if self.modules != 1:
            raise Failure(f"{path} holds {self.modules} modules, not one flat top")
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net:
                    self.loads.setdefault(self.net(net), []).append((name, pin))

    @staticmethod
    def statements(text):
        """Split on semicolons outside escaped names."""
        statement = []
        position = 0
        for match in re.finditer(r"\\\S+\s|;", text):
            if match.group(0) == ";":
                statement.append(text[position:match.start()])
                yield "".join(statement).strip()
                statement = []
                position = match.end()
        tail = text[position:].strip()
        if tail and tail != "endmodule":
            yield tail

    def read_statement(self, statement):
        statement = statement.replace("endmodule", "").strip()
        if not statement:
            return
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            self.modules += 1
        elif keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.DOTALL)
            if match is None:
                raise Failure(f"cannot read the port declaration '{statement[:80]}'")
            direction, high, low, names = match.groups()
            for name in re.split(r"\s*,\s*", names.strip()):
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
        elif keyword in ("wire", "supply0", "supply1"):
            return
        elif keyword == "assign":
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.DOTALL)
            if match is None:
                raise Failure(f"cannot read the assignment '{statement[:80]}'")
            self.alias[match.group(1).strip()] = match.group(2).strip()
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.DOTALL)
            if match is None:
                raise Failure(f"cannot read the statement '{statement[:80]}'")
            cell, name, body = match.groups()
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
                pins[pin] = net.strip()
            self.instances[name.strip()] = (cell, pins)

    def net(self, name):
        """Follow assignments to the net that a name stands for."""
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name

    def cells(self):
        return {cell for cell, pins in self.instances.values()}


def clock_gate_model(name):
    return f"""module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def write_cell_models(cells, path, work):
    """Write models of the kit cells used, from the functions in the Liberty."""
    kit = sorted(cell for cell in cells if cell not in MACRO_MODELS)
    flavors = set()
    for cell in kit:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if match is None:
            raise Failure(f"{cell} is neither an ASAP7 cell nor a known macro")
        flavors.add(FLAVORS[match.group(1)])
    commands = []
    for flavor in sorted(flavors):
        for group in LIBERTY_GROUPS:
            found = sorted(name for name in os.listdir(LIBERTY_DIR) if re.match(fr"asap7sc7p5t_{group}_{flavor}_TT_nldm_\d+\.lib(\.gz)?$", name))
            if not found:
                raise Failure(f"no {group} {flavor} Liberty in {LIBERTY_DIR}")
            commands.append(f"read_liberty -ignore_miss_func {os.path.join(LIBERTY_DIR, found[0])}")
    library = os.path.join(work, "liberty_cells.v")
    commands.append(f"write_verilog -noattr {library}")
    if flavors:
        run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cell_models.log"), 600)
        with open(library) as handle:
            text = handle.read()
    else:
        text = ""

    # The Liberty gives the clock gate no function, so it is written here as a
    # latch that is open while CLK is low.
    defined = set(re.findall(r"^module\s+(\w+)", text, re.MULTILINE))
    for cell in kit:
        if cell.startswith("ICG") and cell not in defined:
            text += clock_gate_model(cell)
            defined.add(cell)
    missing = [cell for cell in kit if cell not in defined]
    if missing:
        raise Failure(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")
    with open(path, "w") as handle:
        handle.write(text)
    return sorted(MACRO_MODELS[cell] for cell in cells if cell in MACRO_MODELS)


def output_pins(models):
    """Output pins of every module in a model file."""
    outputs = {}
    with open(models) as handle:
        text = handle.read()
    for name, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
        outputs[name] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)\s*;", body, re.MULTILINE))
        for group in re.findall(r"^\s*output\s+(\w+(?:\s*,\s*\w+)+)\s*;", body, re.MULTILINE):
            outputs[name] |= {pin.strip() for pin in group.split(",")}
    return outputs


def report(message):
    print(message, flush=True)


def stop(message):
    report(f"FAIL {message}")
    sys.exit(1)
