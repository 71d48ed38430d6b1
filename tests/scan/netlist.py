# Verilog netlist and header reading

import re

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "always", "initial",
    "primitive", "endprimitive", "specify", "endspecify", "function", "task",
}

MODULE_PATTERN = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
END_PATTERN = re.compile(r"^\s*endmodule\b", re.M)
INSTANCE_PATTERN = re.compile(
    r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DECLARATION_PATTERN = re.compile(
    r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
    re.M)


class NetlistError(Exception):
    pass


def plain_name(name):
    """Drop Verilog escapes so that netlist and database names compare."""
    return name.strip().lstrip("\\").replace("\\", "")


def read_modules(paths):
    """Return {module: (path, body)} for every module of the given files."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = list(MODULE_PATTERN.finditer(text))
        for index, start in enumerate(starts):
            end = END_PATTERN.search(text, start.end())
            if end is None:
                raise NetlistError(f"{path}: module {start.group(1)} has no endmodule")
            name = plain_name(start.group(1))
            if name in modules:
                raise NetlistError(
                    f"module {name} is defined in both {modules[name][0]} and {path}")
            modules[name] = (path, text[start.start():end.end()])
    return modules


def instances(body):
    """Yield (cell, instance) for every instance in a module body."""
    header_end = body.find(";")
    for match in INSTANCE_PATTERN.finditer(body, header_end + 1):
        cell = match.group(1)
        if cell in KEYWORDS:
            continue
        yield cell, plain_name(match.group(2))


def ports(body):
    """Return [(name, direction, width)] from non-ANSI declarations."""
    found = []
    for match in DECLARATION_PATTERN.finditer(body):
        direction, high, low, names = match.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        for name in names.split(","):
            name = plain_name(name)
            if name:
                found.append((name, direction, width))
    if not found:
        raise NetlistError("no port declarations found")
    return found


ANSI_HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:import[^;]*;\s*)?(#\s*\((.*?)\)\s*)?\((.*?)\);",
                         re.M | re.S)
ANSI_PARAMETER = re.compile(
    r"(?:parameter|localparam)\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,]+)")
ANSI_PORT = re.compile(
    r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[([^\]]+):([^\]]+)\])?\s*(\w+)\s*,?\s*$")


def evaluate(expression, values):
    """Evaluate a width expression made of integers, parameters and + - * /."""
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        raise NetlistError(f"can't evaluate width expression '{expression}'")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b",
                        lambda match: str(values[match.group(1)]), expression)
    return int(eval(expression.replace("/", "//"), {"__builtins__": {}}))


def ansi_ports(paths, top, overrides=None):
    """Return [(name, direction, width)] of an ANSI SystemVerilog module header."""
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for header in ANSI_HEADER.finditer(text):
            if header.group(1) != top:
                continue
            values = {}
            for parameter in ANSI_PARAMETER.finditer(header.group(3) or ""):
                name = parameter.group(1)
                if overrides and name in overrides:
                    values[name] = overrides[name]
                else:
                    values[name] = evaluate(parameter.group(2).strip(), values)
            found = []
            for line in header.group(4).splitlines():
                line = line.split("//")[0]
                if not line.strip():
                    continue
                match = ANSI_PORT.match(line)
                if match is None:
                    raise NetlistError(f"{path}: unparsed port line '{line.strip()}'")
                direction, high, low, name = match.groups()
                width = 1
                if high is not None:
                    width = abs(evaluate(high, values) - evaluate(low, values)) + 1
                found.append((name, direction, width))
            return found
    raise NetlistError(f"no header of module {top} found")
