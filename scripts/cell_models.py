# Cell models from the kit's Liberty

import glob
import gzip
import os
import re
from dataclasses import dataclass, field

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIB_DIR = os.path.join(KIT, "lib", "NLDM")
FAMILIES = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(L|R|SL|SRAM)$")
MEMORY_NAME = re.compile(r"^fakeram_(\d+)x(\d+)$")
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'*&+|^()])")


@dataclass
class Cell:
    name: str
    area: float = 0.0
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)
    state: dict = field(default_factory=dict)
    kind: str = "logic"
    gate_pins: dict = field(default_factory=dict)

    def buffer_input(self):
        """Input pin and inversion when the cell is a buffer or an inverter."""
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        pin = self.inputs[0]
        expression = next(iter(self.outputs.values()))
        values = [evaluate(expression, {pin: value}) for value in (0, 1)]
        if values == [0, 1]:
            return pin, 0
        if values == [1, 0]:
            return pin, 1
        return None


def liberty_files(corner, flavours=("LVT", "RVT", "SLVT")):
    """The kit's standard-cell Liberty for one corner (SS, TT or FF), oldest release first."""
    paths = []
    for flavour in flavours:
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {family} {flavour} Liberty at {corner} in {LIB_DIR}")
            paths.append(found[0])
    return paths


def memory_liberty(names):
    return [os.path.join(LIB_DIR, f"{name}.lib") for name in sorted(names)]


def to_verilog(expression):
    """Translate a Liberty function into a Verilog expression."""
    position = 0
    out = []
    previous_operand = False
    expression = expression.strip().strip('"')
    while position < len(expression):
        match = TOKEN.match(expression, position)
        if not match:
            if expression[position:].strip() == "":
                break
            raise ValueError(f"cannot read Liberty function {expression!r}")
        token = match.group(1)
        position = match.end()
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token in "*&":
            out.append("&")
        elif token in "+|":
            out.append("|")
        elif token == "'":
            raise ValueError(f"postfix negation in {expression!r} is not handled")
        elif token in ("0", "1"):
            out.append(f"1'b{token}")
        else:
            out.append(token)
        previous_operand = token == ")" or bool(re.match(r"\w", token))
    return " ".join(out)


def evaluate(expression, values):
    """Value of a Liberty function for 0/1 inputs, missing pins at 0."""
    text = to_verilog(expression).replace("1'b", "")
    names = {name: values.get(name, 0) for name in re.findall(r"[A-Za-z_]\w*", text)}
    return eval(text, {"__builtins__": {}}, names) & 1


def read_text(path):
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as file:
            return file.read()
    with open(path) as file:
        return file.read()


def parse_cell(name, block):
    cell = Cell(name)
    stack = []
    current_pin = None
    for line in block.splitlines():
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), group.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == "pin" and len(stack) == 2:
                current_pin = {"name": argument}
                cell.state.setdefault("pins", []).append(current_pin)
            elif kind in ("ff", "latch", "statetable") and len(stack) == 2:
                cell.state[kind] = {"variables": [part.strip().strip('"') for part in argument.split(",")]}
            closes = line.count("}")
            for _ in range(closes):
                stack.pop()
            continue
        attribute = ATTRIBUTE.match(line)
        if attribute and "}" not in line:
            key, value = attribute.group(1), attribute.group(2).strip().strip('"')
            if len(stack) == 1 and key == "area":
                cell.area = float(value)
            elif len(stack) == 1 and key == "clock_gating_integrated_cell":
                cell.state["gate"] = value
            elif len(stack) == 2 and stack[-1][0] == "pin":
                current_pin[key] = value
            elif len(stack) == 2 and stack[-1][0] in ("ff", "latch"):
                cell.state[stack[-1][0]][key] = value
        for _ in range(line.count("}")):
            if stack:
                stack.pop()

    for pin in cell.state.pop("pins", []):
        direction = pin.get("direction")
        if direction == "input":
            cell.inputs.append(pin["name"])
        elif direction == "output":
            cell.outputs[pin["name"]] = pin.get("function") or pin.get("state_function")
        for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
            if pin.get(role) == "true":
                cell.gate_pins[role] = pin["name"]
    if "gate" in cell.state:
        cell.kind = "gate"
    elif "ff" in cell.state:
        cell.kind = "flop"
    elif "latch" in cell.state:
        cell.kind = "latch"
    elif not cell.outputs:
        cell.kind = "none"
    return cell


def load_cells(names, corner="SS"):
    """Cell descriptions for every kit cell among names, and the names not found."""
    wanted = {}
    for name in names:
        match = CELL_NAME.match(name)
        if match:
            wanted.setdefault(FLAVOURS[match.group(1)], set()).add(name)
    cells = {}
    for flavour, cell_names in sorted(wanted.items()):
        for path in liberty_files(corner, (flavour,)):
            remaining = cell_names - set(cells)
            if not remaining:
                break
            text = read_text(path)
            starts = [(match.start(), match.group(1)) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
            for index, (start, cell_name) in enumerate(starts):
                if cell_name in remaining:
                    end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                    cells[cell_name] = parse_cell(cell_name, text[start:end])
    missing = sorted(set(names) - set(cells))
    return cells, missing


def port_list(cell):
    return cell.inputs + list(cell.outputs)


def model(cell):
    """Verilog model of one cell, with registers that start at X."""
    lines = [f"module {cell.name} ({', '.join(port_list(cell))});"]
    for pin in cell.inputs:
        lines.append(f"  input {pin};")
    for pin in cell.outputs:
        lines.append(f"  output {pin};")

    if cell.kind == "flop":
        flop = cell.state["ff"]
        state, inverse = flop["variables"]
        clock = flop["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        clock = clock.lstrip("!").strip()
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [f"{edge} {clock}"]
        body = []
        if "clear" in flop:
            lines.append(f"  wire clear = {to_verilog(flop['clear'])};")
            events.append("posedge clear")
        if "preset" in flop:
            lines.append(f"  wire preset = {to_verilog(flop['preset'])};")
            events.append("posedge preset")
        clear_first = flop.get("clear_preset_var1", "L") == "L"
        order = [("clear", "1'b0"), ("preset", "1'b1")]
        for signal, value in (order if clear_first else order[::-1]):
            if signal in flop:
                body.append(f"if ({signal}) {state} <= {value};")
        body.append(f"{state} <= {to_verilog(flop['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + " else ".join(body))
    elif cell.kind == "latch":
        latch = cell.state["latch"]
        state, inverse = latch["variables"]
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({to_verilog(latch['enable'])}) {state} <= {to_verilog(latch['data_in'])};"]
    elif cell.kind == "gate":
        if cell.state["gate"] != "latch_posedge_precontrol":
            raise ValueError(f"{cell.name}: clock gate style {cell.state['gate']} is not modelled")
        clock = cell.gate_pins["clock_gate_clock_pin"]
        enable = cell.gate_pins["clock_gate_enable_pin"]
        test = cell.gate_pins.get("clock_gate_test_pin")
        output = cell.gate_pins["clock_gate_out_pin"]
        condition = f"{enable} | {test}" if test else enable
        lines += ["  reg IQ;", f"  always @* if (!{clock}) IQ <= {condition};"]
        lines.append(f"  assign {output} = {clock} & IQ;")
        return "\n".join(lines + ["endmodule", ""])

    for pin, function in cell.outputs.items():
        if function is None:
            raise ValueError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    return "\n".join(lines + ["endmodule", ""])


def memory_model(name):
    """Model of a kit fakeram: registered read, plain write, unknown read data while disabled."""
    match = MEMORY_NAME.match(name)
    words, bits = int(match.group(1)), int(match.group(2))
    address_bits = max(1, (words - 1).bit_length())
    return "\n".join([
        f"module {name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);",
        f"  output reg [{bits - 1}:0] rd_out;",
        f"  input [{address_bits - 1}:0] addr_in;",
        "  input we_in;",
        f"  input [{bits - 1}:0] wd_in;",
        "  input clk;",
        "  input ce_in;",
        f"  reg [{bits - 1}:0] mem [0:{words - 1}];",
        "  always @(posedge clk)",
        "    if (ce_in) begin",
        "      if (we_in)",
        "        mem[addr_in] <= wd_in;",
        "      rd_out <= mem[addr_in];",
        "    end else begin",
        "      rd_out <= {" + str(bits) + "{1'bx}};",
        "    end",
        "endmodule",
        "",
    ])


def write_if_changed(path, text):
    """Write a file only when its text changes, so that builds that depend on it stay current."""
    if os.path.exists(path):
        with open(path) as file:
            if file.read() == text:
                return
    with open(path, "w") as file:
        file.write(text)


def write_models(names, path, physical=()):
    """Write models for every cell and memory named, with empty modules for physical-only cells."""
    cell_names = [name for name in names if not MEMORY_NAME.match(name)]
    memories = sorted(name for name in names if MEMORY_NAME.match(name))
    cells, missing = load_cells(cell_names)
    unknown = [name for name in missing if name not in physical]
    if unknown:
        raise ValueError(f"no Liberty model for {' '.join(unknown)}")
    text = "// Cell models written from the kit's Liberty\n\n"
    text += "".join(model(cells[name]) + "\n" for name in sorted(cells))
    text += "".join(memory_model(name) + "\n" for name in memories)
    text += "".join(f"module {name} ();\nendmodule\n\n" for name in sorted(set(physical) & set(missing)))
    write_if_changed(path, text)
    return cells
