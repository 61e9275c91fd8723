# Hand-off view check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

MODES = ["func", "shift"]
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
SIGNAL_LAYERS = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
CLOCKS = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "hk_clk"]
CHAIN_CLOCKS = ["core_clk"] * 8 + ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "hk_clk"]

# pin sides of the plan, first match wins
SIDES = [("lane*_data*", "west"), ("lane*_valid", "west"), ("sm_*", "east"), ("*", "south")]

# The register map has no field in bits 31 to 24, so those inputs reach no register and have no arc.
UNREAD = {f"reg_wdata[{bit}]" for bit in range(24, 32)}

failures = 0


def report(passed, text):
    global failures
    if not passed:
        failures += 1
    print(("PASS " if passed else "FAIL ") + text)


# abstract

def read_lef(path):
    size, pins, obstructions = None, {}, {}
    pin, section, layer = None, None, None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": "SIGNAL", "shapes": []})
            section = "pin"
        elif words[0] == "OBS":
            section = "obstructions"
        elif words[0] == "END" and section == "pin" and len(words) > 1:
            section = None
        elif words[0] == "END" and section == "obstructions":
            section = None
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section in ("pin", "obstructions"):
            rect = tuple(float(word) for word in words[-4:])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            else:
                obstructions.setdefault(layer, []).append(rect)
    return size, pins, obstructions


def side_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    touching = []
    if abs(x1) < 1e-3:
        touching.append("west")
    if abs(x2 - width) < 1e-3:
        touching.append("east")
    if abs(y1) < 1e-3:
        touching.append("south")
    if abs(y2 - height) < 1e-3:
        touching.append("north")
    return touching


def check_abstract(path):
    print(f"checking {path}")
    first = path.read_text().split("\n", 1)[0]
    report(first.startswith("# ppmd abstract") and "flow key" in first, f"first line names the generator and run: {first}")
    size, pins, obstructions = read_lef(path)
    report(size is not None, f"abstract size {size}")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # signal pins on their sides and layers
    wrong = 0
    for name, pin in sorted(signals.items()):
        expected = next(side for pattern, side in SIDES if fnmatch.fnmatchcase(name, pattern))
        sides = {side for _, rect in pin["shapes"] for side in side_of(rect, size)}
        layers = {layer for layer, _ in pin["shapes"]}
        if sides != {expected} or not layers or not layers <= set(SIGNAL_LAYERS):
            wrong += 1
            report(False, f"pin side {name} is on {sorted(sides)} in {sorted(layers)}, {expected} on M1 to M7 expected")
    report(wrong == 0, f"{len(signals) - wrong} of {len(signals)} signal pins on their sides of the plan, on M1 to M7")

    # supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if pin is None:
            report(False, f"supply {name} has no pin")
            continue
        layers = [layer for layer, _ in pin["shapes"]]
        report(pin["use"] == use, f"supply {name} is USE {pin['use']}")
        for layer in SUPPLY_LAYERS:
            report(layer in layers, f"supply {name} has {layers.count(layer)} {layer} shapes")

    # obstructions
    for layer in SIGNAL_LAYERS:
        covered = any(x1 <= 0 and y1 <= 0 and x2 >= size[0] and y2 >= size[1]
                      for x1, y1, x2, y2 in obstructions.get(layer, []))
        report(covered, f"obstruction {layer} covers the whole block")
    for layer in SUPPLY_LAYERS:
        report(layer not in obstructions, f"obstruction {layer} is absent, so the supply straps stay reachable")
    return signals


# timing models

TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"\\\s*\n", " ", path.read_text())
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*")]
    root = Group("file", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        word = tokens[at]
        if word in (";", ","):
            at += 1
        elif word == "}":
            stack.pop()
            at += 1
        elif tokens[at + 1] == ":":
            end = tokens.index(";", at)
            stack[-1].attributes[word] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
        elif tokens[at + 1] == "(":
            end = tokens.index(")", at)
            names = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(word, names)
                stack[-1].groups.append(group)
                stack.append(group)
                at = end + 2
            else:
                stack[-1].attributes[word] = names
                at = end + 1
        else:
            raise ValueError(f"{path}: cannot read the Liberty near '{' '.join(tokens[at:at + 6])}'")
    return root.groups[0]


def model_pins(cell):
    pins = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
        elif group.kind == "bus":
            for member in group.all("pin"):
                pins[member.names[0]] = member
    return pins


def arcs_of(pin):
    return {(timing.attributes.get("timing_type"), timing.attributes.get("related_pin", "-"))
            for timing in pin.all("timing")}


def expected_arcs(name, mode):
    """The arcs that the plan gives a port in a mode, or None for a port without a rule."""
    if match := re.fullmatch(r"lane(\d)_(data\[\d+\]|valid)", name):
        return {("setup_rising", f"lane{match[1]}_clk"), ("hold_rising", f"lane{match[1]}_clk")}
    if name == "sm_ready":
        return {("setup_rising", "core_clk"), ("hold_rising", "core_clk")}
    if name == "sm_valid" or name.startswith("sm_data["):
        return {("rising_edge", "core_clk")}
    if name in UNREAD:
        return set()
    if name in ("reg_req", "reg_write") or re.fullmatch(r"reg_(addr|wdata)\[\d+\]", name):
        return {("setup_rising", "hk_clk"), ("hold_rising", "hk_clk")}
    if name == "reg_ack" or name.startswith("reg_rdata["):
        return {("rising_edge", "hk_clk")}
    # A scan output passes an AND gate with scan_mode, which the functional mode holds at 0, so it
    # is constant there and has no arc.
    if match := re.fullmatch(r"scan_(in|out)\[(\d+)\]", name):
        if match[1] == "out" and mode == "func":
            return set()
        kinds = ["setup_rising", "hold_rising"] if match[1] == "in" else ["rising_edge"]
        return {(kind, CHAIN_CLOCKS[int(match[2])]) for kind in kinds}

    # A reset has no hold arc, because it is asynchronous. In the functional mode it reaches only its
    # own synchronizer. In shift mode the synchronizers pass it straight through, so it reaches every
    # register that it holds: the core reset holds the write side of all four lanes, and a lane or
    # hk reset holds its half of a crossing on the core side.
    if match := re.fullmatch(r"(core|hk|lane\d)_rst_n", name):
        clocks = {f"{match[1]}_clk"}
        if mode == "shift":
            clocks |= {"core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"} if match[1] == "core" else {"core_clk"}
        return {("setup_rising", clock) for clock in clocks}
    return None


def check_model(path, mode, corner, lef_pins):
    print(f"checking {path}")
    first = path.read_text().split("\n", 1)[0]
    report(first.startswith(f"/* ppmd_{mode}_{corner}:") and "flow key" in first,
           f"first line names the generator and run: {first}")
    library = read_liberty(path)
    voltage, temperature = CORNERS[corner]
    report(abs(float(library.attributes.get("nom_voltage", "nan")) - voltage) < 1e-6
           and abs(float(library.attributes.get("nom_temperature", "nan")) - temperature) < 1e-6,
           f"corner {corner.upper()} at {library.attributes.get('nom_voltage')} V and {library.attributes.get('nom_temperature')} C")
    cell = next((group for group in library.all("cell") if group.names == ["ppmd"]), None)
    if cell is None:
        report(False, "the model has no cell ppmd")
        return
    pins = model_pins(cell)
    supplies = {group.names[0]: group.attributes.get("pg_type") for group in cell.all("pg_pin")}
    report(supplies == {"VDD": "primary_power", "VSS": "primary_ground"}, f"supply pins {supplies}")

    # the abstract's signal pins, with their directions
    directions = {name: pin.attributes.get("direction", "").upper() for name, pin in pins.items()}
    lef_directions = {name: pin["direction"] for name, pin in lef_pins.items()}
    differ = sorted(name for name in directions.keys() | lef_directions.keys()
                    if directions.get(name) != lef_directions.get(name))
    report(not differ, f"{len(directions)} pins agree with the abstract in name and direction"
           + (f", not {', '.join(differ[:5])}" if differ else ""))

    # clock insertion
    for clock in CLOCKS:
        pin = pins.get(clock)
        kinds = {kind for kind, _ in arcs_of(pin)} if pin else set()
        report(pin is not None and pin.attributes.get("clock") == "true"
               and {"min_clock_tree_path", "max_clock_tree_path"} <= kinds,
               f"clock {clock} carries its insertion delay ({', '.join(sorted(kinds)) or 'no arc'})")

    # port arcs against the plan
    wrong = 0
    checked = 0
    for name, pin in sorted(pins.items()):
        expected = expected_arcs(name, mode)
        if expected is None:
            continue
        checked += 1
        found = arcs_of(pin)
        if found != expected:
            wrong += 1
            report(False, f"arcs {name} has {sorted(found)}, {sorted(expected)} expected")
    report(wrong == 0, f"{checked - wrong} of {checked} ports have exactly the arcs of their interface")


def read_back(folder, models):
    """Reads the abstract and every model into OpenROAD, as an integrator's tools would."""
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    lines = [f"read_lef {platform}/lef/asap7_tech_1x_201209.lef", f"read_lef {folder}/ppmd.lef"]
    lines += [f"read_liberty {model}" for model in models]
    lines += ["puts \"read back [llength [get_libs ppmd_*]] models\""]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write("\n".join(lines) + "\n")
        script.flush()
        run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script.name],
                             capture_output=True, text=True)
    output = run.stdout + run.stderr
    errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
    report(run.returncode == 0 and not errors and f"read back {len(models)} models" in output,
           f"OpenROAD reads the abstract and {len(models)} models" + (f": {errors[0]}" if errors else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path, nargs="?", default=Path("build/ppmd/views"))
    args = parser.parse_args()

    lef_pins = {}
    lef = args.views / "ppmd.lef"
    if lef.is_file():
        lef_pins = check_abstract(lef)
    else:
        report(False, f"{lef} is missing")

    models = []
    for mode in MODES:
        for corner in CORNERS:
            path = args.views / f"ppmd_{mode}_{corner}.lib"
            if not path.is_file():
                report(False, f"{path} is missing")
                continue
            models.append(path)
            check_model(path, mode, corner, lef_pins)

    if lef.is_file() and models:
        read_back(args.views, models)

    if failures:
        print(f"check_views: {failures} FAIL")
        return 1
    print("check_views: all PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
