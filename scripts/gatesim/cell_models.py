#!/usr/bin/env python3
"""Zero-delay Verilog models of the standard cells, made from the Liberty functions."""

import re
import sys


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def child(self, kind):
        return [group for group in self.children if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    pattern = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+)')
    position = 0
    while True:
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read Liberty text near {text[position:position + 40]!r}")
            return
        position = match.end()
        yield match.group(1)


def parse(text):
    root = Group("root", [])
    stack = [root]
    pending = []
    for token in tokens(text):
        if token == "{":
            name, args = statement(pending)
            group = Group(name, args)
            stack[-1].children.append(group)
            stack.append(group)
            pending = []
        elif token == "}":
            if pending:
                raise ValueError(f"unterminated statement {pending}")
            stack.pop()
        elif token == ";":
            if pending:
                name, value = attribute(pending)
                stack[-1].attributes.setdefault(name, value)
            pending = []
        else:
            pending.append(token)
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def statement(items):
    name = items[0]
    args = [item.strip('"') for item in items[2:-1] if item != ","] if len(items) > 1 else []
    return name, args


def attribute(items):
    if len(items) >= 3 and items[1] == ":":
        return items[0], " ".join(items[2:]).strip('"')
    return statement(items)


# Liberty boolean expression to Verilog
def expression(text):
    text = text.strip()
    if text in ("0", "1"):
        return "1'b" + text
    if re.search(r"[^A-Za-z0-9_!*+^()\s]", text):
        raise ValueError(f"unsupported function {text!r}")
    text = re.sub(r"\)\s+(?=[A-Za-z(!])", ") & ", text)
    text = re.sub(r"([A-Za-z0-9_])\s+(?=[A-Za-z(!])", r"\1 & ", text)
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def edge(text):
    text = text.strip()
    match = re.fullmatch(r"!\s*([A-Za-z_][A-Za-z0-9_]*)", text)
    if match:
        return "negedge", match.group(1), f"!{match.group(1)}"
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", text):
        return "posedge", text, text
    raise ValueError(f"unsupported clock or reset {text!r}")


def cell_model(cell):
    name = cell.args[0]
    pins = []
    for pin in cell.child("pin"):
        direction = pin.attributes.get("direction", "").strip('"')
        if direction in ("input", "output", "inout"):
            pins.append((pin.args[0], direction, pin))
    lines = [f"module {name} ({', '.join(pin for pin, _, _ in pins)});"]
    for pin, direction, _ in pins:
        lines.append(f"  {direction} {pin};")

    # Clock gate: a latch open while CLK is low, its enable ORed with the test enable
    gating = cell.attributes.get("clock_gating_integrated_cell", "").strip('"')
    if gating:
        if gating == "latch_posedge_precontrol":
            enable = "GATE | SCE"
        elif gating == "latch_posedge":
            enable = "GATE"
        else:
            raise ValueError(f"{name}: clock gate kind {gating}")
        lines += ["  reg int_GATE;",
                  "  always @*",
                  "    if (!CLK)",
                  f"      int_GATE = {enable};",
                  "  assign GCLK = CLK & int_GATE;",
                  "endmodule", ""]
        return "\n".join(lines)

    # Sequential state
    for storage in cell.child("ff") + cell.child("latch"):
        state, state_n = storage.args[0], storage.args[1]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_n} = ~{state};")
        clear = storage.attributes.get("clear")
        preset = storage.attributes.get("preset")
        if storage.kind == "ff":
            kind, clock, _ = edge(storage.attributes["clocked_on"])
            sensitivity = [f"{kind} {clock}"]
            branches = []
            for value, control in (("1'b0", clear), ("1'b1", preset)):
                if control:
                    control_edge, signal, active = edge(control)
                    sensitivity.append(f"{'posedge' if control_edge == 'posedge' else 'negedge'} {signal}")
                    branches.append((active, value))
            lines.append(f"  always @({' or '.join(sensitivity)})")
            keyword = "if"
            for active, value in branches:
                lines.append(f"    {keyword} ({active})")
                lines.append(f"      {state} <= {value};")
                keyword = "else if"
            next_state = expression(storage.attributes["next_state"])
            if branches:
                lines.append("    else")
                lines.append(f"      {state} <= {next_state};")
            else:
                lines.append(f"    {state} <= {next_state};")
        else:
            enable = expression(storage.attributes["enable"])
            data = expression(storage.attributes["data_in"])
            lines.append("  always @*")
            keyword = "if"
            for value, control in (("1'b0", clear), ("1'b1", preset)):
                if control:
                    lines.append(f"    {keyword} ({expression(control)})")
                    lines.append(f"      {state} = {value};")
                    keyword = "else if"
            lines.append(f"    {keyword} ({enable})")
            lines.append(f"      {state} = {data};")

    # Outputs
    for pin, direction, group in pins:
        if direction != "output":
            continue
        function = group.attributes.get("function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        value = expression(function)
        three_state = group.attributes.get("three_state")
        if three_state:
            value = f"({expression(three_state)}) ? 1'bz : ({value})"
        lines.append(f"  assign {pin} = {value};")
    lines += ["endmodule", ""]
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py LIBERTY OUTPUT")
    with open(sys.argv[1]) as handle:
        root = parse(handle.read())
    libraries = root.child("library")
    if len(libraries) != 1:
        sys.exit("cell_models: expected one library group")
    cells = libraries[0].child("cell")
    if not cells:
        sys.exit("cell_models: no cells")
    models = [cell_model(cell) for cell in cells]
    with open(sys.argv[2], "w") as handle:
        handle.write("// Generated from " + sys.argv[1] + "\n")
        handle.write("`timescale 1ns / 1ps\n")
        handle.write("\n".join(models))
    print(f"cell_models: {len(models)} cells")


if __name__ == "__main__":
    main()
