#!/usr/bin/env python3
"""Constant flop check"""

import argparse
import gzip
import re
import sys

TIE_FUNCTIONS = {'"0"': "0", '"1"': "1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    """Collect pin directions, constant outputs and flop data pins by cell."""
    group = re.compile(r"^\s*(cell|pin|bus|ff)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|next_state)\s*:\s*(\"[^\"]*\"|\w+)\s*;")
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            match = group.match(line)
            if match:
                kind, name = match.groups()
                if kind == "cell":
                    cell = {"outputs": set(), "inputs": set(), "ties": {}, "data_pins": None}
                    cells[name] = cell
                stack.append((kind, name))
                opened = line.count("{") - 1
            else:
                opened = line.count("{")
                match = attribute.match(line)
                if match and cell is not None and stack:
                    key, value = match.groups()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and key == "direction":
                        cell["outputs" if value == "output" else "inputs"].add(name)
                    elif kind in ("pin", "bus") and key == "function" and value in TIE_FUNCTIONS:
                        cell["ties"][name] = TIE_FUNCTIONS[value]
                    elif kind == "ff" and key == "next_state":
                        cell["data_pins"] = set(re.findall(r"[A-Za-z_]\w*", value.strip('"')))
            stack.extend([("other", "")] * opened)
            closing = line.count("}")
            for _ in range(closing):
                if stack:
                    kind, _name = stack.pop()
                    if kind == "cell":
                        cell = None


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(text):
    """Split a flat module body at semicolons outside escaped names."""
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        statements.append("".join(current).strip())
    return statements


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*)"
LITERAL = re.compile(r"^(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)$")


def literal_bits(width, base, digits):
    digits = digits.replace("_", "").lower()
    if "x" in digits or "z" in digits:
        return ["x"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base.lower()])
    return [str((value >> bit) & 1) for bit in reversed(range(width))]


def expand(expression, widths):
    """Return an expression's bits, most significant first, as net names or '0'/'1'/'x'."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ValueError(f"unparsed concatenation: {expression}")
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    match = LITERAL.match(expression)
    if match:
        return literal_bits(int(match.group(1)), match.group(2), match.group(3))
    match = re.match(rf"^({IDENT})\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
    if not match:
        raise ValueError(f"unparsed net expression: {expression}")
    name, high, low = match.groups()
    if high is not None and low is None:
        return [f"{name}[{high}]"]
    if high is not None:
        high, low = int(high), int(low)
    elif name in widths:
        high, low = widths[name]
    else:
        return [name]
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def split_top_level(text):
    parts = []
    depth = 0
    current = []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_netlist(path, top, cells):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, flags=re.S)
    bodies = {name: body for name, body in modules}
    if top not in bodies:
        raise ValueError(f"module {top} not found in {path}")
    body = bodies[top]

    widths = {}
    drivers = {}
    aliases = []
    flops = []
    statements = split_statements(body)[1:]
    declaration = re.compile(rf"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
    instance = re.compile(rf"^({IDENT})\s+({IDENT})\s*\((.*)\)$", re.S)
    for statement in statements:
        match = declaration.match(statement)
        if match:
            kind, high, low, names = match.groups()
            for name in split_top_level(names):
                name = name.strip()
                if high is not None:
                    widths[name] = (int(high), int(low))
                if kind == "input":
                    for bit in expand(name, widths):
                        drivers[bit] = ("port", name)
            continue
        if statement.startswith("assign "):
            left, right = statement[len("assign "):].split("=", 1)
            aliases.append((expand(left, widths), expand(right, widths)))
            continue
        match = instance.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        if master not in cells:
            raise ValueError(f"cell {master} ({name}) has no Liberty view")
        cell = cells[master]
        pins = {}
        for connection in split_top_level(connections):
            pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin:
                raise ValueError(f"unparsed connection of {name}: {connection.strip()}")
            pins[pin.group(1)] = expand(pin.group(2), widths)
        for pin, bits in pins.items():
            if pin in cell["outputs"]:
                for bit in bits:
                    if pin in cell["ties"]:
                        drivers[bit] = ("tie", f"{master} {name}", cell["ties"][pin])
                    else:
                        drivers[bit] = ("cell", f"{master} {name}")
        if cell["data_pins"]:
            for pin in sorted(cell["data_pins"] & cell["inputs"]):
                bits = pins.get(pin, [])
                flops.append((name, master, pin, bits))

    # Resolve assign aliases until nothing changes
    changed = True
    while changed:
        changed = False
        for left, right in aliases:
            for target, source in zip(left, right):
                if target in drivers:
                    continue
                if source in ("0", "1"):
                    drivers[target] = ("literal", source)
                    changed = True
                elif source in drivers:
                    drivers[target] = drivers[source]
                    changed = True
    return flops, drivers


def main():
    parser = argparse.ArgumentParser(description="List flops whose data input is a constant or undriven.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.liberty:
        print(f"check-constant-flops: reading {path}", flush=True)
        read_liberty(path, cells)
    if not any(cell["data_pins"] for cell in cells.values()):
        print("check-constant-flops: FAIL, no flop cell in the Liberty files")
        return 1

    print(f"check-constant-flops: reading {args.netlist}", flush=True)
    try:
        flops, drivers = read_netlist(args.netlist, args.top, cells)
    except (OSError, ValueError) as error:
        print(f"check-constant-flops: FAIL, {error}")
        return 1
    if not flops:
        print("check-constant-flops: FAIL, no flop in the netlist")
        return 1

    bad = 0
    for name, master, pin, bits in flops:
        if len(bits) != 1:
            reason = "unconnected" if not bits else f"{len(bits)} bits on one pin"
        else:
            bit = bits[0]
            driver = drivers.get(bit) if bit not in ("0", "1", "x") else ("literal", bit)
            if driver is None:
                reason = f"undriven net {bit}"
            elif driver[0] == "literal":
                reason = f"literal {driver[1]}"
            elif driver[0] == "tie":
                reason = f"tied to {driver[2]} by {driver[1]}"
            else:
                continue
        bad += 1
        print(f"CONSTANT  {name.lstrip(chr(92))}  {master} {pin}: {reason}")

    print(f"check-constant-flops: {len(flops)} flops, {bad} with a constant or undriven data input")
    if bad:
        print("check-constant-flops: FAIL")
        return 1
    print("check-constant-flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
