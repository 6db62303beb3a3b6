"""Gate-level simulation support"""

import itertools
import collections
import os
import re
import subprocess
import sys
import time

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_LIBERTY = [
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
SRAM_MODEL = "tests/cases/sram_macro_model.v"
SRAM_CELL = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def log(tag, message):
    print(f"{tag}: {message}", flush=True)


# Liberty reader

def _tokens(text):
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("/*"):
            continue
        yield token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _parse(tokens, group):
    while True:
        token = next(tokens, None)
        if token is None or token == "}":
            return
        if token in ("\n", ";"):
            continue
        after = next(tokens)
        while after == "\n":
            after = next(tokens)
        if after == ":":
            value = []
            for item in tokens:
                if item in (";", "\n"):
                    break
                value.append(item)
            group.attributes[token] = " ".join(value).strip('"')
        elif after == "(":
            args = []
            for item in tokens:
                if item == ")":
                    break
                if item not in (",", "\n"):
                    args.append(item.strip('"'))
            following = next(tokens, None)
            while following == "\n":
                following = next(tokens, None)
            if following == "{":
                child = Group(token, args)
                group.groups.append(child)
                _parse(tokens, child)


def read_liberty(path):
    root = Group("root", [])
    with open(path) as stream:
        _parse(_tokens(stream.read()), root)
    cells = {}
    for library in root.children("library"):
        for cell in library.children("cell"):
            cells[cell.args[0]] = cell
    return cells


# Liberty boolean functions in Verilog

VERILOG = {"or": " | ", "and": " & ", "xor": " ^ ", "not": "~", "false": "1'b0", "true": "1'b1"}
PYTHON = {"or": " or ", "and": " and ", "xor": " != ", "not": "not ", "false": "False", "true": "True"}


class Expression:
    def __init__(self, text, names, operators=VERILOG):
        self.items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
        self.position = 0
        self.names = names
        self.operators = operators
        self.inputs = []

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"cannot read {' '.join(self.items)}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + self.operators["or"].join(terms) + ")"

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + self.operators["and"].join(factors) + ")"

    def exclusive(self):
        factors = [self.negation()]
        while self.peek() == "^":
            self.take()
            factors.append(self.negation())
        return factors[0] if len(factors) == 1 else "(" + self.operators["xor"].join(factors) + ")"

    def negation(self):
        if self.peek() == "!":
            self.take()
            return f"({self.operators['not']}{self.negation()})"
        result = self.primary()
        while self.peek() == "'":
            self.take()
            result = f"({self.operators['not']}{result})"
        return result

    def primary(self):
        item = self.take()
        if item == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError(f"unbalanced {' '.join(self.items)}")
            return result
        if item in ("0", "1"):
            return self.operators["true" if item == "1" else "false"]
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise ValueError(f"cannot read {' '.join(self.items)}")
        if item not in self.inputs:
            self.inputs.append(item)
        return self.names.get(item, item)


def verilog_expression(text, names=None):
    return Expression(text, names or {}).parse()


def truth_table(name, output, inputs, function):
    """A primitive whose rows cover every input pattern, unknowns included, that fixes the output."""
    expression = Expression(function, {pin: f"values[{index}]" for index, pin in enumerate(inputs)}, PYTHON)
    evaluate = eval("lambda values: " + expression.parse())
    rows = []
    for pattern in itertools.product("01x", repeat=len(inputs)):
        choices = [(False, True) if level == "x" else (level == "1",) for level in pattern]
        results = {evaluate(values) for values in itertools.product(*choices)}
        if len(results) == 1:
            rows.append(f"    {' '.join(pattern)} : {int(results.pop())};")
    lines = [f"primitive {name} ({output}, {', '.join(inputs)});", f"  output {output};",
             f"  input {', '.join(inputs)};", "  table"] + rows + ["  endtable", "endprimitive"]
    return "\n".join(lines) + "\n"


# Cell models

HAND_MODELS = {
    # The clock gate's latch is open while CLK is low, so GATE and SCE
    # settle before the rising edge and never glitch GCLK.
    "sg13g2_slgcp_1": """\
module sg13g2_slgcp_1 (GCLK, CLK, GATE, SCE, VDD, VSS);
  inout VDD, VSS;
  output GCLK;
  input CLK, GATE, SCE;
  reg enabled;
  wire request = GATE | SCE;
  always @(CLK or request) begin
    if (CLK === 1'b0) enabled <= request;
    else if (CLK !== 1'b1 && enabled !== request) enabled <= 1'bx;
  end
  assign GCLK = CLK & enabled;
endmodule
""",
    "sg13g2_lgcp_1": """\
module sg13g2_lgcp_1 (GCLK, CLK, GATE, VDD, VSS);
  inout VDD, VSS;
  output GCLK;
  input CLK, GATE;
  reg enabled;
  always @(CLK or GATE) begin
    if (CLK === 1'b0) enabled <= GATE;
    else if (CLK !== 1'b1 && enabled !== GATE) enabled <= 1'bx;
  end
  assign GCLK = CLK & enabled;
endmodule
""",
    # The lockup latch is open while GATE_N is low. It closes on the same
    # edge that launches the upstream flop, whose new Q arrives in the
    # nonblocking region and so is held off.
    "sg13g2_dllrq_1": """\
module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B, VDD, VSS);
  inout VDD, VSS;
  output Q;
  input D, GATE_N, RESET_B;
  reg state;
  always @(D or GATE_N or RESET_B) begin
    if (RESET_B === 1'b0) state <= 1'b0;
    else if (RESET_B !== 1'b1) state <= (state === 1'b0) ? 1'b0 : 1'bx;
    else if (GATE_N === 1'b0) state <= D;
    else if (GATE_N !== 1'b1 && state !== D) state <= 1'bx;
  end
  assign Q = state;
endmodule
""",
}

SEQUENTIAL_FLOP = """\
  reg {state};
  reg clock_before;
  wire clock = {clock};
  wire data = {data};
  wire clear = {clear};
  wire preset = {preset};
  always @(clock or clear or preset) begin
    if (clear === 1'b1 && preset === 1'b1) {state} <= {both};
    else if (clear === 1'b1) {state} <= 1'b0;
    else if (preset === 1'b1) {state} <= 1'b1;
    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= {keep} ? {state} : 1'bx;
    else if (clock_before === 1'b0 && clock === 1'b1) {state} <= data;
    else if (clock_before !== clock && clock_before !== 1'b1 && clock !== 1'b0 && {state} !== data) {state} <= 1'bx;
    clock_before = clock;
  end
"""

SEQUENTIAL_LATCH = """\
  reg {state};
  wire enable = {enable};
  wire data = {data};
  wire clear = {clear};
  wire preset = {preset};
  always @(enable or data or clear or preset) begin
    if (clear === 1'b1 && preset === 1'b1) {state} <= {both};
    else if (clear === 1'b1) {state} <= 1'b0;
    else if (preset === 1'b1) {state} <= 1'b1;
    else if (clear !== 1'b0 || preset !== 1'b0) {state} <= {keep} ? {state} : 1'bx;
    else if (enable === 1'b1) {state} <= data;
    else if (enable !== 1'b0 && {state} !== data) {state} <= 1'bx;
  end
"""

LEVEL = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": "1'bx", "T": "1'bx"}


def cell_module(name, cell):
    pins = {pin.args[0]: pin for pin in cell.children("pin")
            if pin.attributes.get("direction") in ("input", "output", "inout")}
    # Supply pins stay open, so that a netlist written with them still binds
    supplies = [pin.args[0] for pin in cell.children("pg_pin")] or ["VDD", "VSS"]
    ports = list(pins) + supplies
    lines = [f"module {name} ({', '.join(ports)});"]
    for port, pin in pins.items():
        lines.append(f"  {pin.attributes['direction']} {port};")
    lines.append(f"  inout {', '.join(supplies)};")

    names = {}
    storage = (cell.children("ff") or cell.children("latch"))
    if cell.children("statetable"):
        raise ValueError(f"{name} has a state table and needs a hand model")
    if storage:
        group = storage[0]
        state, inverse = group.args[0], group.args[1]
        names = {state: state, inverse: f"{state}_inverse"}
        clear = group.attributes.get("clear")
        preset = group.attributes.get("preset")
        fields = {
            "state": state,
            "data": verilog_expression(group.attributes.get("next_state") or group.attributes["data_in"]),
            "clear": verilog_expression(clear) if clear else "1'b0",
            "preset": verilog_expression(preset) if preset else "1'b0",
            "both": LEVEL.get(group.attributes.get("clear_preset_var1", "X"), "1'bx"),
        }
        # An unknown clear or preset keeps only a state that it would give anyway
        fields["keep"] = (f"((preset === 1'b0 && {state} === 1'b0) || (clear === 1'b0 && {state} === 1'b1))")
        if group.kind == "ff":
            fields["clock"] = verilog_expression(group.attributes["clocked_on"])
            lines.append(SEQUENTIAL_FLOP.format(**fields).rstrip("\n"))
        else:
            fields["enable"] = verilog_expression(group.attributes["enable"])
            lines.append(SEQUENTIAL_LATCH.format(**fields).rstrip("\n"))
        both_inverse = LEVEL.get(group.attributes.get("clear_preset_var2", "X"), "1'bx")
        lines.append(f"  wire {state}_inverse = (clear === 1'b1 && preset === 1'b1) ? {both_inverse} : ~{state};")

    inputs = [port for port, pin in pins.items() if pin.attributes["direction"] == "input"]
    tables = []
    for port, pin in pins.items():
        function = pin.attributes.get("function")
        if pin.attributes["direction"] == "input" or not function:
            continue
        enable = pin.attributes.get("three_state")
        used = Expression(function, {})
        used.parse()
        # Plain gates get a primitive table, so that a known input that
        # decides the output (a mux with equal data) masks an unknown one.
        if not enable and not storage and used.inputs and set(used.inputs) <= set(inputs):
            table = f"{name}_{port}_table"
            tables.append(truth_table(table, port, used.inputs, function))
            lines.append(f"  {table} u_{port}_table ({port}, {', '.join(used.inputs)});")
            continue
        value = verilog_expression(function, names)
        if enable:
            off = verilog_expression(enable, names)
            value = f"({off} === 1'b0) ? {value} : ({off} === 1'b1) ? 1'bz : 1'bx"
        lines.append(f"  assign {port} = {value};")
    lines.append("endmodule")
    return "".join(tables) + "\n".join(lines) + "\n"


def write_cell_models(path, liberty=KIT_LIBERTY):
    modules = dict(HAND_MODELS)
    for library in liberty:
        for name, cell in read_liberty(library).items():
            if name not in modules:
                modules[name] = cell_module(name, cell)
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as stream:
        stream.write("// Four-state cell models from the kit's Liberty\n")
        stream.write("`timescale 1ns/1ps\n")
        for name in sorted(modules):
            stream.write(modules[name])
    return set(modules)


# Netlist structure

PHYSICAL = re.compile(r"bondpad_\w+|sg13g2_Filler\w*|sg13g2_Corner\w*")
STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)


def physical_models(path, known):
    """Empty models of the pad ring's bond pads, corners and fillers, which carry no logic."""
    pins = collections.defaultdict(set)
    with open(path) as stream:
        for match in STATEMENT.finditer(stream.read()):
            if PHYSICAL.fullmatch(match.group(1)) and match.group(1) not in known:
                pins[match.group(1)].update(re.findall(r"\.(\w+)\s*\(", match.group(3)))
    text = ""
    for cell, names in sorted(pins.items()):
        ports = sorted(names)
        text += f"module {cell} ({', '.join(ports)});\n" + "".join(f"  inout {port};\n" for port in ports) + "endmodule\n"
    return text, set(pins)


MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)\s*[(;]")
# The port list may start on the instance's line (OpenROAD) or on the next one (Yosys).
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((?:\s*$|\s*\.)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.modules = {}
        current = None
        with open(path) as stream:
            for line in stream:
                match = MODULE.match(line)
                if match:
                    current = match.group(1)
                    self.modules[current] = []
                    continue
                match = INSTANCE.match(line)
                if match and current is not None and match.group(1) not in KEYWORDS:
                    self.modules[current].append((match.group(1), match.group(2)))
        used = {kind for instances in self.modules.values() for kind, _ in instances}
        tops = [name for name in self.modules if name not in used]
        if len(tops) != 1:
            raise ValueError(f"{path}: expected one top module, found {tops}")
        self.top = tops[0]

    def cell_types(self):
        return {kind for instances in self.modules.values() for kind, _ in instances if kind not in self.modules}

    def paths(self, cell, module=None, prefix=()):
        module = module or self.top
        found = []
        for kind, name in self.modules[module]:
            if kind == cell:
                found.append(prefix + (name,))
            elif kind in self.modules:
                found.extend(self.paths(cell, kind, prefix + (name,)))
        return found


def reference(root, path):
    """A hierarchical reference; escaped names need their closing space."""
    return root + "".join("." + (name + " " if name.startswith("\\") else name) for name in path)


def plain(path):
    return ".".join(name.lstrip("\\") for name in path)


def tie_reset(source, target, pattern):
    """Copy a netlist with the reset pin of one matching flop tied inactive."""
    with open(source) as stream:
        text = stream.read()
    statement = re.compile(r"^(\s*)(sg13g2_\w*df\w*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    hits = [match for match in statement.finditer(text) if re.search(pattern, match.group(3))]
    if len(hits) != 1:
        names = ", ".join(match.group(3) for match in hits[:5])
        raise ValueError(f"--inject {pattern!r} matches {len(hits)} flops ({names})")
    hit = hits[0]
    body, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", hit.group(4))
    if count != 1:
        raise ValueError(f"{hit.group(3)} has no RESET_B pin")
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write(text[:hit.start(4)] + body + text[hit.end(4):])
    return hit.group(3).strip()


# Testbench tasks for the TAP

TAP_TASKS = r"""
  // JTAG: drive on the falling edge, sample TDO on the rising edge
  task tap_step(input tms_value, input tdi_value, output tdo_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    end
  endtask

  task tap_shift(input instruction, input integer length, input [63:0] data_in, output [63:0] data_out);
    integer index;
    reg out;
    begin
      tap_step(1'b1, 1'b0, out);
      if (instruction)
        tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      for (index = 0; index < length; index = index + 1) begin
        tap_step(index == length - 1, data_in[index], out);
        data_out[index] = out;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end
  endtask
"""


def bank_of(name):
    match = re.search(r"g_bank\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def tie_macro_pin(source, target, cell, bank, pin, value):
    """Copy a netlist with one pin of the macro of one bank tied to a constant."""
    with open(source) as stream:
        text = stream.read()
    pieces = []
    done = []
    position = 0
    for block in re.finditer(r"^module\s+(\\\S+|[\w$]+).*?^endmodule", text, re.S | re.M):
        for statement in re.finditer(rf"^\s*{cell}\s+(\\\S+|[\w$]+)\s*\((.*?)\);", block.group(0), re.S | re.M):
            if bank_of(block.group(1) + "." + statement.group(1)) != bank:
                continue
            body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}({value})", statement.group(2))
            if count != 1:
                raise ValueError(f"{statement.group(1)} has no pin {pin}")
            start = block.start() + statement.start(2)
            pieces.append(text[position:start] + body)
            position = block.start() + statement.end(2)
            done.append(statement.group(1).strip())
    if len(done) != 1:
        raise ValueError(f"bank {bank}: found {len(done)} macro instances")
    pieces.append(text[position:])
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write("".join(pieces))
    return done[0]


# Icarus

def icarus(tag, sources, binary, log_path, defines=()):
    command = ["iverilog", "-g2012", "-o", binary, "-s", "testbench"]
    command += [f"-D{item}" for item in defines] + list(sources)
    log(tag, "compiling " + " ".join(os.path.basename(item) for item in sources))
    started = time.time()
    with open(log_path, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log_path) as stream:
            sys.stdout.write("".join(stream.readlines()[-20:]))
        raise RuntimeError(f"iverilog failed ({log_path})")
    log(tag, f"compiled in {time.time() - started:.0f} s")


def vvp(tag, binary, log_path, plusargs=(), timeout=1800, label=""):
    command = ["vvp", "-n", binary] + list(plusargs)
    log(tag, f"{label}running " + " ".join(command[2:]))
    started = time.time()
    lines = []
    with open(log_path, "w") as stream:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip("\n"))
                if line.startswith(tag):
                    print(f"{tag}: {label}{line[len(tag) + 2:]}", end="", flush=True)
            process.wait(timeout=max(1, timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            raise RuntimeError(f"vvp timed out after {timeout} s ({log_path})")
    log(tag, f"{label}simulated in {time.time() - started:.0f} s")
    if process.returncode != 0:
        raise RuntimeError(f"vvp exited with {process.returncode} ({log_path})")
    return lines
