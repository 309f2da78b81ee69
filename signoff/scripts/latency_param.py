#!/usr/bin/env python3
"""The update latency that the RTL states as a localparam is at most 11 cycles."""

import argparse
import glob
import re
import sys

LIMIT = 11

# The one localparam that states L, in whichever module
NAME = "UPDATE_LATENCY"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("sources", nargs="*", help="RTL files (default: rtl/*.v rtl/*.sv)")
options = parser.parse_args()
sources = options.sources or sorted(glob.glob("rtl/*.v") + glob.glob("rtl/*.sv"))
if not sources:
    sys.exit("latency_param: FAIL, no RTL files found")


def fail(message):
    print(f"latency_param: FAIL, {message}")
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def literal(match):
    size, base, digits = match.group(1), match.group(2).lower(), match.group(3).replace("_", "")
    return str(int(digits, {"d": 10, "h": 16, "b": 2, "o": 8}[base]))


def evaluate(expression, known):
    """Integer value of a constant expression of literals, operators and earlier parameters."""
    expression = re.sub(r"(\d*)\s*'[sS]?([dDhHbBoO])\s*([0-9a-fA-F_]+)", literal, expression)
    expression = re.sub(r"\$clog2\s*\(", "clog2(", expression)
    for name in re.findall(r"\b[A-Za-z_]\w*\b", expression):
        if name != "clog2" and name not in known:
            raise ValueError(f"unknown name {name}")
    if not re.fullmatch(r"[\w\s()+\-*/%<>]*", expression):
        raise ValueError(f"unsupported operator in '{expression}'")
    expression = expression.replace("/", "//")
    scope = {"clog2": lambda value: max(0, (value - 1).bit_length()), "__builtins__": {}}
    scope.update(known)
    return int(eval(expression, scope))


# Parameters of each module, in order
statement = re.compile(r"\b(?:localparam|parameter)\b\s*(?:integer|int|signed|unsigned|\[[^\]]*\])?\s*(\w+)\s*=\s*([^;]+)")


def first_expression(text):
    """The text up to the first comma or unbalanced parenthesis, as in a parameter port list."""
    depth = 0
    for index, character in enumerate(text):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
            if depth < 0:
                return text[:index]
        elif character == "," and depth == 0:
            return text[:index]
    return text

found = []
for path in sources:
    try:
        text = strip_comments(open(path).read())
    except OSError as error:
        fail(str(error))
    for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        known = {}
        for name, expression in statement.findall(module.group(2)):
            expression = first_expression(expression)
            try:
                known[name] = evaluate(expression.strip(), known)
            except (ValueError, SyntaxError, ZeroDivisionError) as error:
                if name == NAME:
                    fail(f"{path}: cannot evaluate {NAME} = {expression.strip()} ({error})")
                continue
            if name == NAME:
                found.append((path, known[name]))

if not found:
    fail(f"no localparam {NAME} in {len(sources)} files")
if len(found) > 1:
    fail(f"{NAME} is stated {len(found)} times: {found}")
path, value = found[0]
if value > LIMIT:
    fail(f"{path}: {NAME} = {value} cycles, over {LIMIT}")
print(f"latency_param: PASS, {path}: {NAME} = {value} cycles, at most {LIMIT}")
