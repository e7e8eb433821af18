#!/usr/bin/env python3
# ==============================================================================
#  write_handoff_sdc.py
#  Stand-alone SDC of one mode for hand-off
# ==============================================================================

"""Inlines a mode's SDC and resolves its variables."""

import argparse
import re
import sys
from pathlib import Path

BUDGET_REFERENCE = "# Kingbird-MQT specification, I/O budgets"

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing")

PORT_DELAYS = ("set_input_delay", "set_output_delay")

# Sign-off's helper supplies at_mean_arrival, which the reference file
# resolves, so its source line is dropped.
HELPER = "/opt/signoff/sdc.tcl"

# Commands that may stay in brackets in a stand-alone SDC
QUERIES = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_nets",
           "all_inputs", "all_outputs", "all_clocks", "all_registers"}

# Stands where a variable was set, so that a label left with nothing under it
# can be dropped.
INLINED = "\0"

TREE_BLOCK = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$")


class SdcError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Reading
# ------------------------------------------------------------------------------

def logical_lines(path):
    """Lines of a file with backslash continuations joined."""
    joined = []
    pending = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.rstrip()
        if text.endswith("\\") and not text.lstrip().startswith("#"):
            pending += text[:-1] + " "
            continue
        joined.append((number, pending + text if pending else text))
        pending = ""
    if pending:
        raise SdcError(f"{path}: file ends inside a continued line")
    return joined


def strip_banner(lines):
    """Drops the ruled banner at the top of a file and the blank lines after it."""
    index = 0
    while index < len(lines) and lines[index][1].startswith("#"):
        index += 1
    while index < len(lines) and not lines[index][1].strip():
        index += 1
    return lines[index:]


def strip_sourced_note(lines):
    """Drops an included file's first paragraph when it only says who sources it."""
    if lines and lines[0][1].startswith("# Sourced by"):
        index = 0
        while index < len(lines) and lines[index][1].strip():
            index += 1
        while index < len(lines) and not lines[index][1].strip():
            index += 1
        return lines[index:]
    return lines


# ------------------------------------------------------------------------------
#  Values
# ------------------------------------------------------------------------------

class Resolver:
    def __init__(self, references):
        self.references = references
        self.variables = {}
        self.periods = {}

    def substitute(self, text, where):
        def variable(match):
            name = match.group(2)
            if name not in self.variables:
                raise SdcError(f"{where}: variable {name} is not set")
            return self.variables[name]

        # One pass, so that a '$' inside a resolved object name stays as it is.
        text = re.sub(r"(\{\*\})?\$(\w+)", variable, text)

        def period(match):
            clock = match.group(1)
            if clock not in self.periods:
                raise SdcError(f"{where}: clock {clock} has no period yet")
            return self.periods[clock]

        text = re.sub(r"\[get_property \[get_clocks (\w+)\] period\]", period, text)

        def expression(match):
            body = match.group(1)
            if not re.fullmatch(r"[0-9.+\-*/() ]+", body):
                raise SdcError(f"{where}: cannot evaluate expr {{{body}}}")
            return format_number(eval(body))

        text = re.sub(r"\[expr \{([^{}\[\]]*)\}\]", expression, text)
        # names in braces may hold brackets
        bare = re.sub(r"\{[^{}]*\}", "", text)
        unknown = set(re.findall(r"\[(\w+)", bare)) - QUERIES
        if unknown:
            raise SdcError(f"{where}: cannot resolve [{' '.join(sorted(unknown))}] in: {text}")
        return text

    def assign(self, name, value, where):
        if value.startswith("[get_ports ") or value.startswith("[all_"):
            self.variables[name] = self.substitute(value, where)
        elif name in self.references:
            self.variables[name] = self.references[name]
        elif "[get_cells" in value or "[get_pins" in value or "at_mean_arrival" in value:
            raise SdcError(f"{where}: {name} names layout objects but the reference file lacks it")
        else:
            self.variables[name] = self.substitute(value, where)


def format_number(value):
    text = f"{value:.4f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


# ------------------------------------------------------------------------------
#  Inlining
# ------------------------------------------------------------------------------

def expand(path, resolver, root, included, out):
    lines = strip_banner(logical_lines(path))
    if included:
        lines = strip_sourced_note(lines)
    index = 0
    while index < len(lines):
        number, text = lines[index]
        where = f"{path}:{number}"
        stripped = text.strip()
        index += 1

        if not stripped or stripped.startswith("#"):
            out.append(stripped)
            continue

        words = stripped.split(None, 2)
        command = words[0]

        if command == "source":
            target = words[1]
            if target == HELPER:
                continue
            source = (root / target).resolve() if not target.startswith("/") else Path(target)
            if not source.is_file():
                raise SdcError(f"{where}: cannot inline {target}")
            out.append("")
            expand(source, resolver, root, True, out)
            out.append("")
            continue

        if TREE_BLOCK.match(stripped):
            # The hand-off is written from the routed layout, so the tree is
            # built and the block applies.
            while index < len(lines) and lines[index][1].strip() != "}":
                inner_number, inner = lines[index]
                out.append(resolver.substitute(inner.strip(), f"{path}:{inner_number}"))
                index += 1
            if index == len(lines):
                raise SdcError(f"{where}: unterminated if block")
            index += 1
            continue

        if command in ("if", "foreach", "proc", "while", "for", "switch"):
            raise SdcError(f"{where}: {command} is not supported in a stand-alone SDC")

        if command == "set":
            if len(words) < 3:
                raise SdcError(f"{where}: set without a value")
            resolver.assign(words[1], words[2], where)
            out.append(INLINED)
            continue

        resolved = resolver.substitute(stripped, where)
        if command == "create_clock":
            name = re.search(r"-name (\w+)", resolved)
            period = re.search(r"-period ([0-9.]+)", resolved)
            if not name or not period:
                raise SdcError(f"{where}: create_clock without -name and -period")
            resolver.periods[name.group(1)] = period.group(1)
        out.append(resolved)


# ------------------------------------------------------------------------------
#  Paragraph rules
# ------------------------------------------------------------------------------

def paragraphs(lines):
    block = []
    for line in lines:
        if line:
            block.append(line)
        elif block:
            yield block
            block = []
    if block:
        yield block


def annotate(lines):
    """Puts the budget reference above every group of port delays, and checks
    that every exception has its reason in its paragraph."""
    result = []
    for block in paragraphs(lines):
        if INLINED in block:
            block = [line for line in block if line != INLINED]
            if all(line.startswith("#") for line in block):
                continue
        commands = [line.split()[0] for line in block if not line.startswith("#")]
        comments = [line for line in block if line.startswith("#")]
        if any(command in PORT_DELAYS for command in commands) and BUDGET_REFERENCE not in comments:
            first = next(i for i, line in enumerate(block) if not line.startswith("#"))
            block = block[:first] + [BUDGET_REFERENCE] + block[first:]
        for line in block:
            if line.startswith("#"):
                continue
            if line.split()[0] in EXCEPTIONS and not any(len(c.split()) > 6 for c in comments):
                raise SdcError(f"exception without a written reason: {line}")
        result.extend(block)
        result.append("")
    return result


def model_variant(lines):
    """Drops what the timing model must not count into its arcs."""
    dropped = ("set_driving_cell", "set_clock_uncertainty", "set_timing_derate") + PORT_DELAYS
    return [line for line in lines if not line or line.startswith("#") or line.split()[0] not in dropped]


# ------------------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------------------

HEADER = """\
# ==============================================================================
#  {name}
#  {title}
# ==============================================================================

# Written from constraints/{mode}.sdc and the files it sources, with every
# value resolved. Port budgets count from the clock's mean arrival at the
# block's registers, which -reference_pin names as the register clock pin
# nearest that mean on the final layout.
"""

MODEL_NOTE = """
# For the timing models only. The driving cells, port delays, uncertainties
# and derates are left out, since the model would count them into its arcs
# and the chip's own constraints add them again.
"""

TITLES = {
    "func": "Functional mode constraints, stand-alone",
    "shift": "Scan shift mode constraints, stand-alone",
    "bist": "At-speed memory BIST constraints, stand-alone",
}


def read_references(path):
    references = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if "\t" not in line:
            raise SdcError(f"{path}:{number}: unreadable line")
        name, value = line.split("\t", 1)
        references[name] = value
    return references


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True, choices=sorted(TITLES))
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--root", default=".", type=Path)
    parser.add_argument("--model", action="store_true")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        resolver = Resolver(read_references(args.reference))
        body = []
        expand(args.root / "constraints" / f"{args.mode}.sdc", resolver, args.root.resolve(), False, body)
        body = annotate(body)
        if args.model:
            body = model_variant(body)
    except (SdcError, OSError) as error:
        print(f"write_handoff_sdc: FAIL, {error}")
        return 1

    # collapse runs of blank lines
    text = "\n".join(body)
    text = re.sub(r"\n{3,}", "\n\n", text).strip() + "\n"
    header = HEADER.format(name=args.out.name, title=TITLES[args.mode], mode=args.mode)
    if args.model:
        header += MODEL_NOTE
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(header + "\n" + text)
    print(f"write_handoff_sdc: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
