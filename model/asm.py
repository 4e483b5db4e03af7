"""Cluster assembler"""

import re

OPS = {
    "NOP": 0, "MOV": 1, "AND": 2, "OR": 3, "XOR": 4, "NOT": 5, "SHL": 6, "SHR": 7,
    "SRA": 8, "ROL": 9, "CEQ": 10, "CLT": 11, "CLTU": 12, "MINU": 13, "MAXU": 14, "ST": 15,
}
OP_NAMES = {value: name for name, value in OPS.items()}

SOURCES = {f"R{i}": i for i in range(8)}
SOURCES.update({f"E{i}": 8 + i for i in range(4)})
SOURCES.update({"ADD": 12, "BYTE": 13, "ALU": 14, "BMU": 15})
SOURCES.update({f"D{i}": 16 + i for i in range(4)})
SOURCES.update({"WORD": 20, "ZERO": 21, "ONE": 22, "ONES": 23})
SOURCE_NAMES = {value: name for name, value in SOURCES.items()}

ALU_OPS = {
    "NONE": 0, "ADD8": 1, "SUB8": 2, "ADDS8": 3, "SUBS8": 4, "ADD16": 5, "SUB16": 6,
    "ADDS16": 7, "SUBS16": 8, "MUL16": 9, "MAC": 10, "MACZ": 11, "NAR16": 12,
    "NAR8": 13, "MAXS8": 14,
}
BMU_OPS = {"NONE": 0, "SHL": 1, "SHR": 2, "SRA": 3, "ROL": 4, "EXT": 5, "EXTS": 6, "INS": 7}
ADDER_OPS = {"none": 0, "add": 1, "sub": 2}
DMEM_OPS = {"none": 0, "read": 1, "write": 2, "ptr": 3}

# shift and rotate take the b field as a count, the others as a register
COUNT_OPS = {"SHL", "SHR", "SRA", "ROL"}
SINGLE_OPS = {"MOV", "NOT"}


class AsmError(ValueError):
    pass


def element_word(op, a=0, b=0, x=0):
    return (op << 12) | (a << 7) | (b << 4) | x


def parse_element(text):
    tokens = text.replace(",", " ").split()
    if not tokens:
        raise AsmError("empty element field")
    name = tokens[0].upper()
    if name not in OPS:
        raise AsmError(f"unknown operation {tokens[0]}")
    if name == "NOP":
        if len(tokens) != 1:
            raise AsmError("NOP takes no operand")
        return OPS[name], 0, 0
    if len(tokens) < 2:
        raise AsmError(f"{name} needs a source")
    source = tokens[1].upper()
    if source in SOURCES:
        a = SOURCES[source]
    elif re.fullmatch(r"S\d+", source):
        a = int(source[1:])
        if a > 31:
            raise AsmError(f"source {source} out of range")
    else:
        raise AsmError(f"unknown source {tokens[1]}")
    b = 0
    if name in SINGLE_OPS:
        if len(tokens) != 2:
            raise AsmError(f"{name} takes one operand")
    else:
        if len(tokens) != 3:
            raise AsmError(f"{name} takes two operands")
        operand = tokens[2].upper()
        if name in COUNT_OPS:
            b = int(operand, 0)
        elif re.fullmatch(r"R[0-7]", operand):
            b = int(operand[1])
        else:
            raise AsmError(f"{name} needs a register, got {tokens[2]}")
        if not 0 <= b <= 7:
            raise AsmError(f"count {b} out of range")
    return OPS[name], a, b


def parse_controls(text, quad):
    """Return the four x fields for one row of quad `quad`."""
    x = [0, 0, 0, 0]
    for token in text.split():
        key, _, value = token.partition("=")
        key = key.lower()
        if key in ("add0", "add1"):
            if value.lower() not in ADDER_OPS:
                raise AsmError(f"unknown adder operation {value}")
            x[0 if key == "add0" else 1] |= ADDER_OPS[value.lower()]
        elif key == "dmem":
            if value.lower() not in DMEM_OPS:
                raise AsmError(f"unknown data memory operation {value}")
            x[0] |= DMEM_OPS[value.lower()] << 2
        elif key == "send":
            x[1] |= 4
        elif key == "sleep":
            x[1] |= 8
        elif key == "bsend":
            match = re.fullmatch(r"E([0-3])", value.upper())
            if not match:
                raise AsmError(f"byte send needs E0 to E3, got {value}")
            x[2] = 4 + int(match.group(1))
        elif key == "alu":
            if quad % 2:
                raise AsmError(f"quad {quad} drives a BMU, not an ALU")
            if value.upper() not in ALU_OPS:
                raise AsmError(f"unknown ALU operation {value}")
            x[3] = ALU_OPS[value.upper()]
        elif key == "bmu":
            if quad % 2 == 0:
                raise AsmError(f"quad {quad} drives an ALU, not a BMU")
            if value.upper() not in BMU_OPS:
                raise AsmError(f"unknown BMU operation {value}")
            x[3] = BMU_OPS[value.upper()]
        elif key == "unit":
            x[3] = int(value, 0) & 15
        elif re.fullmatch(r"x[0-3]", key):
            x[int(key[1])] = int(value, 0) & 15
        else:
            raise AsmError(f"unknown control {token}")
    return x


def assemble_row(line, quad):
    """One row: four element fields separated by '|', then ';' and the controls."""
    fields, _, controls = line.partition(";")
    elements = fields.split("|")
    if len(elements) != 4:
        raise AsmError(f"a row needs four element fields: {line!r}")
    x = parse_controls(controls, quad)
    row = 0
    for e, text in enumerate(elements):
        op, a, b = parse_element(text)
        row |= element_word(op, a, b, x[e]) << (16 * e)
    return row


def assemble(text):
    """Return {quad: [row, ...]} from a listing with 'quad N' headers."""
    programs = {}
    quad = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        header = re.fullmatch(r"quad\s+([0-3])", line, re.IGNORECASE)
        if header:
            quad = int(header.group(1))
            programs.setdefault(quad, [])
            continue
        if quad is None:
            raise AsmError(f"line {number}: row before a quad header")
        repeat = 1
        match = re.match(r"(\d+)\s*\*\s*(.*)", line)
        if match:
            repeat, line = int(match.group(1)), match.group(2)
        try:
            row = assemble_row(line, quad)
        except AsmError as error:
            raise AsmError(f"line {number}: {error}") from None
        programs[quad].extend([row] * repeat)
    for quad, rows in programs.items():
        if len(rows) > 256:
            raise AsmError(f"quad {quad} has {len(rows)} rows, more than 256")
    return programs


def disassemble_element(word, element, quad):
    op, a, b, x = word >> 12, (word >> 7) & 31, (word >> 4) & 7, word & 15
    name = OP_NAMES[op]
    if name == "NOP":
        text = "NOP"
    elif name in SINGLE_OPS:
        text = f"{name} {SOURCE_NAMES.get(a, f'S{a}')}"
    elif name in COUNT_OPS:
        text = f"{name} {SOURCE_NAMES.get(a, f'S{a}')} {b}"
    else:
        text = f"{name} {SOURCE_NAMES.get(a, f'S{a}')} R{b}"
    controls = []
    if element == 0:
        adder, dmem = x & 3, x >> 2
        if adder:
            controls.append(f"add0={['none', 'add', 'sub', 'x3'][adder]}")
        if dmem:
            controls.append(f"dmem={['none', 'read', 'write', 'ptr'][dmem]}")
    elif element == 1:
        if x & 3:
            controls.append(f"add1={['none', 'add', 'sub', 'x3'][x & 3]}")
        if x & 4:
            controls.append("send")
        if x & 8:
            controls.append("sleep")
    elif element == 2:
        if x & 4:
            controls.append(f"bsend=E{x & 3}")
        if x & 8:
            controls.append("x2=8")
    elif x:
        names = ALU_OPS if quad % 2 == 0 else BMU_OPS
        reverse = {value: key for key, value in names.items()}
        controls.append(f"{'alu' if quad % 2 == 0 else 'bmu'}={reverse.get(x, x)}")
    return text, controls


def disassemble_row(row, quad):
    fields, controls = [], []
    for element in range(4):
        text, more = disassemble_element((row >> (16 * element)) & 0xFFFF, element, quad)
        fields.append(text)
        controls.extend(more)
    line = " | ".join(fields)
    if controls:
        line += " ; " + " ".join(controls)
    return line
