#!/usr/bin/env python3
# ==============================================================================
#  check_handoff_sdc.py
#  Stand-alone SDCs read back on the final netlist
# ==============================================================================

"""Reads each stand-alone SDC back on the hand-off netlist."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

REFERENCE = "# Kingbird-MQT specification, I/O budgets"

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing")

# The specification's port budgets in ns: ports, modes, input and output delay.
BUDGETS = [
    ("ch0_in_* ch1_in_*", ("func", "shift", "bist"), 3.2, None),
    ("trig_valid trig_event[*]", ("func", "shift", "bist"), None, 4.0),
    ("hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]",
     ("func", "shift", "bist"), 9.0, None),
    ("hrdata[*] hreadyout hresp", ("func", "shift", "bist"), None, 9.0),
    ("ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si", ("func", "bist"), 20.0, None),
    ("ijtag_so", ("func", "bist"), None, 20.0),
    ("test_mode", ("func", "shift", "bist"), 20.0, None),
    ("scan_en scan_in[*]", ("shift",), 20.0, None),
    ("scan_out[*]", ("shift",), None, 20.0),
]


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Text
# ------------------------------------------------------------------------------

def paragraphs(lines):
    block = []
    for line in lines:
        if line.strip():
            block.append(line.strip())
        elif block:
            yield block
            block = []
    if block:
        yield block


def check_text(path, mode):
    lines = path.read_text().splitlines()
    if any(re.match(r"^\s*source\b", line) for line in lines):
        raise CheckError(f"{path.name} sources a file")
    # object names in braces may hold a '$'
    if any(re.search(r"\$[A-Za-z_:]", re.sub(r"\{[^{}]*\}", "", line)) for line in lines
           if not line.startswith("#")):
        raise CheckError(f"{path.name} uses a Tcl variable")

    exceptions = 0
    delays = []
    for block in paragraphs(lines):
        comments = [line for line in block if line.startswith("#")]
        for line in block:
            if line.startswith("#"):
                continue
            command = line.split()[0]
            if command in EXCEPTIONS:
                exceptions += 1
                if not any(len(comment.split()) > 6 for comment in comments):
                    raise CheckError(f"{path.name}: no written reason for: {line}")
            if command in ("set_input_delay", "set_output_delay"):
                if REFERENCE not in comments:
                    raise CheckError(f"{path.name}: port delay without its budget reference: {line}")
                delays.append(line)

    # every budget of the mode stands as its -max delay
    for ports, modes, input_ns, output_ns in BUDGETS:
        if mode not in modes:
            continue
        for command, value in (("set_input_delay", input_ns), ("set_output_delay", output_ns)):
            if value is None:
                continue
            found = [line for line in delays if line.startswith(command) and "-max" in line
                     and re.search(r"\[get_ports \{?" + re.escape(ports) + r"\}?\]", line)]
            if not found:
                raise CheckError(f"{path.name}: no {command} -max for {ports}")
            for line in found:
                number = float(re.search(r"-max\s+([0-9.]+)", line).group(1))
                if abs(number - value) > 1e-6:
                    raise CheckError(f"{path.name}: {ports} has {command} -max {number}, the budget is {value}")
    return exceptions, len(delays)


# ------------------------------------------------------------------------------
#  OpenSTA
# ------------------------------------------------------------------------------

def budgeted_ports(mode):
    names = []
    for ports, modes, input_ns, _ in BUDGETS:
        if mode in modes and input_ns is not None:
            names.extend(ports.split())
    return names


def matches(port, patterns):
    plain = re.sub(r"\[\d+\]$", "[*]", port)
    return any(port == pattern or plain == pattern or
               (pattern.endswith("*") and "[" not in pattern and port.startswith(pattern[:-1]))
               for pattern in patterns)


def check_sta(args, sdc, mode):
    log = args.work / f"sdc_{mode}.log"
    env = f"HANDOFF_NETLIST={shlex.quote(str(args.netlist))} HANDOFF_SDC={shlex.quote(str(sdc))}"
    with open(log, "w") as handle:
        status = subprocess.run(f"{env} {args.sta} flow/handoff_sdc_check.tcl", shell=True,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    if status or "sdc check: setup done" not in text:
        raise CheckError(f"{sdc.name}: OpenSTA exited {status} before the end ({log})")

    reading = text.split("sdc check: reading", 1)[1].split("sdc check: read\n", 1)[0]
    warnings = [line for line in reading.splitlines() if re.match(r"^(Warning|Error)", line)]
    if warnings:
        raise CheckError(f"{sdc.name} reads with {len(warnings)} warnings, first: {warnings[0]}")

    setup = text.split("sdc check: read\n", 1)[1].split("sdc check: setup done", 1)[0]
    unconstrained = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?\.\n((?:  .*\n)*)", setup)
    if unconstrained:
        names = unconstrained.group(2).split()
        raise CheckError(f"{sdc.name} leaves {unconstrained.group(1)} endpoints unconstrained: "
                         f"{' '.join(names[:3])}{' ...' if len(names) > 3 else ''}")

    # inputs without a delay must be ones that the specification gives none
    missing = re.search(r"There (?:is|are) \d+ input ports? missing set_input_delay\.\n((?:  .*\n)*)", setup)
    ports = missing.group(1).split() if missing else []
    budgeted = [port for port in ports if matches(port, budgeted_ports(mode))]
    if budgeted:
        raise CheckError(f"{sdc.name} leaves budgeted inputs without a delay: {budgeted[:5]}")

    notes = [line for line in setup.splitlines() if line.startswith("Warning")]
    return ports, notes


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--sta", default="sta -no_splash -exit")
    args = parser.parse_args()
    args.netlist = args.handoff / "kingbird.v"
    args.work.mkdir(parents=True, exist_ok=True)

    results = []
    failures = []
    if not args.netlist.is_file():
        print(f"sdc check: FAIL, missing {args.netlist}")
        return 1
    for mode in args.modes:
        sdc = args.handoff / f"kingbird_{mode}.sdc"
        try:
            if not sdc.is_file():
                raise CheckError(f"missing {sdc}")
            exceptions, delays = check_text(sdc, mode)
            unbudgeted, notes = check_sta(args, sdc, mode)
        except (CheckError, OSError) as error:
            failures.append(str(error))
            continue
        results.append(f"{sdc.name} reads clean, {delays} port delays, {exceptions} exceptions with "
                       f"reasons, no unconstrained endpoint, {len(unbudgeted)} unbudgeted inputs "
                       f"without delay ({' '.join(unbudgeted[:3])}{' ...' if len(unbudgeted) > 3 else ''})")
        results.extend(f"{sdc.name} note: {note}" for note in notes)
    for line in results + failures:
        print(f"sdc check: {line}")
    if failures:
        print(f"sdc check: FAIL, {len(failures)} of {len(args.modes)} modes, {failures[0]}")
        return 1
    print(f"sdc check: PASS, {len(args.modes)} modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
