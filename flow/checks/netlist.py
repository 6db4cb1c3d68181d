"""Structural Verilog reader for the netlists that synthesis and the router write."""

import gzip
import re
from pathlib import Path

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
SKIPPED = {"parameter", "localparam", "defparam", "specify", "endspecify", "timescale", "genvar"}
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?({IDENTIFIER})\s*\((.*)\)$", re.DOTALL)
MODULE = re.compile(rf"^(?:module|macromodule)\s+({IDENTIFIER})")
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")
CONSTANT = re.compile(r"^(\d+)?'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)$")


class NetlistError(Exception):
    pass


def plain(name):
    """Drops the escape of an escaped identifier."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def expand(self, text):
        """Bits of an expression, most significant first; constants become '0', '1', 'x' or 'z'."""
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise NetlistError(f"unbalanced concatenation: {text[:60]}")
            inner = text[1:-1].strip()
            repeat = re.match(r"^(\d+)\s*\{(.*)\}$", inner, re.DOTALL)
            if repeat:
                return self.expand("{" + repeat.group(2) + "}") * int(repeat.group(1))
            result = []
            for part in split_top(inner, ","):
                result.extend(self.expand(part))
            return result
        constant = CONSTANT.match(text.replace(" ", ""))
        if constant:
            return constant_bits(constant)
        match = re.match(rf"^({IDENTIFIER})\s*(.*)$", text, re.DOTALL)
        if not match:
            raise NetlistError(f"unparsed expression: {text[:60]}")
        name = plain(match.group(1).strip())
        select = match.group(2).strip()
        if not select:
            return self.bits(name)
        part = RANGE.fullmatch(select)
        if part:
            high, low = int(part.group(1)), int(part.group(2))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        single = re.fullmatch(r"\[\s*(-?\d+)\s*\]", select)
        if single:
            return [f"{name}[{single.group(1)}]"]
        raise NetlistError(f"unparsed select: {text[:60]}")


def split_top(text, separator):
    parts = []
    depth = 0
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
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def constant_bits(match):
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz" else list(format(int(digit, 16), "04b")))
    else:
        bits = list(format(int(digits), "b"))
    bits = ["0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"`[^\n]*", " ", text)


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def statements(text):
    """Splits at semicolons outside escaped names."""
    result = []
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
            result.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    result.append("".join(current))
    return result


def parse(path):
    """Modules of a structural netlist, by name."""
    text = strip_comments(read_text(path))
    text = re.sub(r"\bendmodule\b", ";endmodule;", text)
    modules = {}
    module = None
    for statement in statements(text):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement == "endmodule":
            module = None
            continue
        header = MODULE.match(statement)
        if header:
            module = Module(plain(header.group(1)))
            modules[module.name] = module
            ports = re.search(r"\((.*)\)", statement, re.DOTALL)
            if ports:
                for port in split_top(ports.group(1), ","):
                    words = port.replace("[", " [").split()
                    if words and words[0] in {"input", "output", "inout"}:
                        raise NetlistError(f"ANSI port list in {module.name} is not supported")
                    module.ports.append(plain(words[-1]))
            continue
        if module is None:
            raise NetlistError(f"statement outside a module: {statement[:60]}")
        keyword = re.split(r"[\s\[(]", statement, maxsplit=1)[0]
        if keyword in SKIPPED:
            continue
        if keyword in DECLARATIONS:
            declare(module, keyword, statement[len(keyword):])
            continue
        if keyword == "assign":
            for assignment in split_top(statement[len("assign"):], ","):
                left, right = assignment.split("=", 1)
                module.assigns.append((left.strip(), right.strip()))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement in {module.name}: {statement[:80]}")
        connections = {}
        for part in split_top(match.group(3), ","):
            pin = re.match(rf"^\s*\.({IDENTIFIER})\s*\((.*)\)\s*$", part, re.DOTALL)
            if not pin:
                raise NetlistError(f"positional or unparsed connection on {match.group(2)}: {part[:60]}")
            connections[plain(pin.group(1))] = pin.group(2).strip()
        module.instances.append((plain(match.group(1)), plain(match.group(2)), connections))
    if not modules:
        raise NetlistError(f"no module in {path}")
    return modules


def declare(module, keyword, rest):
    rest = rest.strip()
    rest = re.sub(r"^(wire|reg|logic|signed)\s+", "", rest)
    span = RANGE.match(rest)
    if span:
        rest = rest[span.end():]
    for name in split_top(rest, ","):
        name = plain(name.split("=")[0].strip())
        if span:
            module.ranges[name] = (int(span.group(1)), int(span.group(2)))
        if keyword in {"input", "output", "inout"}:
            module.directions[name] = keyword
