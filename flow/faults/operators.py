import re

# each operator returns the faulty line, or None when it does not apply
def invert_equality(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def swap_and_or(line):
    for old, new in (("&&", "||"), ("||", "&&")):
        if old in line:
            return line.replace(old, new, 1)
    match = re.search(r"(?<![&|])&(?![&|=])", line)
    if match and "<=" in line:
        return line[:match.start()] + "|" + line[match.end():]
    return None


def constant_plus_one(line):
    match = re.search(r"(\d+)'d(\d+)|(?<![\w'.])(\d+)(?![\w'.])", line)
    if not match or "[" in line[:match.start()] and "]" in line[match.end():]:
        return None
    if match.group(1):
        value = int(match.group(2)) + 1
        return line[:match.start()] + f"{match.group(1)}'d{value}" + line[match.end():]
    value = int(match.group(3)) + 1
    return line[:match.start()] + str(value) + line[match.end():]


def invert_condition(line):
    match = re.search(r"\bif \(", line)
    if not match:
        return None
    return line[:match.end()] + "!(" + _close_condition(line[match.end():])


def _close_condition(rest):
    depth = 1
    for position, character in enumerate(rest):
        depth += character == "("
        depth -= character == ")"
        if depth == 0:
            return rest[:position] + "))" + rest[position + 1:]
    return rest


def io_type_lvcmos25(line):
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def frequency_halved(line):
    match = re.search(r"FREQUENCY (PORT|NET) \"([^\"]+)\" ([0-9.]+) MHZ", line)
    if not match:
        return None
    value = float(match.group(3)) / 2
    return line[:match.start(3)] + f"{value:g}" + line[match.end(3):]


RTL_OPERATORS = {
    "invert-equality": invert_equality,
    "swap-and-or": swap_and_or,
    "constant-plus-one": constant_plus_one,
    "invert-condition": invert_condition,
}

CONSTRAINT_OPERATORS = {
    "io-type-lvcmos25": io_type_lvcmos25,
    "frequency-halved": frequency_halved,
}

OPERATORS = {**RTL_OPERATORS, **CONSTRAINT_OPERATORS}
