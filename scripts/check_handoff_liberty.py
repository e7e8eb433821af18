#!/usr/bin/env python3
# ==============================================================================
#  check_handoff_liberty.py
#  Liberty models against the routed block's port timing
# ==============================================================================

"""Compares each Liberty model with the routed block, port by port."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

ABSOLUTE_NS = 0.005
RELATIVE = 0.02


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Model harness
# ------------------------------------------------------------------------------

def port_declarations(netlist):
    """The top module's port declarations, read from the netlist's head."""
    declarations = []
    with open(netlist) as handle:
        in_module = False
        for line in handle:
            text = line.strip()
            if text.startswith("module kingbird "):
                in_module = True
                continue
            if not in_module:
                continue
            match = re.match(r"^(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);$", text)
            if match:
                declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif text.startswith("wire ") or text.startswith("sg13g2") or text.startswith("endmodule"):
                break
    if not declarations:
        raise CheckError(f"no port declarations in {netlist}")
    return declarations


def write_wrapper(netlist, path):
    declarations = port_declarations(netlist)
    names = [name for _, _, name in declarations]
    lines = [f"module kingbird_top ({', '.join(names)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines.append(f"  kingbird u_block (\n    {connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def port_bound(line):
    return line.startswith("set_max_delay") and "-from [get_ports" in line


def write_run_sdcs(model_sdc, block_path, model_path):
    """The models' constraints for the two runs.

    A port bounded by set_max_delay -ignore_clock_latency (the resets) can
    only be held in Liberty as a recovery check against the clock pin, with
    the insertion delay counted in. Both runs time such a port as a clocked
    check for that reason. The model's run also drops the lines that name
    objects inside the block."""
    lines = [line for line in model_sdc.read_text().splitlines() if not port_bound(line)]
    block_path.write_text("\n".join(lines) + "\n")
    kept = [line for line in lines if "get_pins" not in line and "get_cells" not in line]
    model_path.write_text("\n".join(kept) + "\n")


# ------------------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------------------

def run(command, env, log):
    full = " ".join(f"{key}={shlex.quote(str(value))}" for key, value in env.items()) + " " + command
    with open(log, "w") as handle:
        status = subprocess.run(full, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status:
        tail = Path(log).read_text().strip().splitlines()[-1:] or ["no output"]
        raise CheckError(f"{command.split()[0]} exited {status} ({log}: {tail[0]})")


def read_arcs(path):
    arcs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        words = line.split()
        if len(words) != 5 or words[0] not in ("input", "output"):
            raise CheckError(f"{path}:{number}: unreadable line")
        arcs[tuple(words[:4])] = float(words[4])
    if not arcs:
        raise CheckError(f"{path}: no checks")
    return arcs


def model_warnings(log):
    text = Path(log).read_text()
    reading = text.split("model arcs: reading", 1)[-1].split("model arcs: read\n", 1)[0]
    return [line for line in reading.splitlines() if re.match(r"^(Warning|Error)", line)]


def periods(sdc):
    found = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"create_clock -name (\w+)\s+-period ([0-9.]+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def compare(block, model, clock_periods):
    faults = []
    for key in sorted(set(block) | set(model)):
        if key not in model:
            faults.append(f"{' '.join(key)}: no arc in the model (block slack {block[key]:.3f})")
            continue
        if key not in block:
            faults.append(f"{' '.join(key)}: the model has an arc the block lacks (slack {model[key]:.3f})")
            continue
        kind, port, clock, delay = key
        # the arc is the period less the slack for setup and output delay,
        # the negated slack for hold and the slack for minimum output delay
        period = clock_periods.get(clock, 0.0)
        size = abs(period - block[key]) if delay == "max" else abs(block[key])
        gap = abs(block[key] - model[key])
        if gap > max(ABSOLUTE_NS, RELATIVE * size):
            faults.append(f"{kind} {port} {clock} {delay}: block {block[key]:.4f} ns, model {model[key]:.4f} ns")
    return faults


# ------------------------------------------------------------------------------
#  Main
# ------------------------------------------------------------------------------

def check_corner(args, corner):
    name = CORNERS[corner]
    lib = args.handoff / f"kingbird_{name}.lib"
    if corner not in args.spef:
        raise CheckError(f"no SPEF named for the {corner} corner")
    spef = args.handoff / args.spef[corner]
    for path in (lib, spef, args.def_file, args.sdc, args.handoff / "kingbird.v"):
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")

    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "kingbird_top.v"
    block_sdc = work / "kingbird_block_run.sdc"
    model_sdc = work / "kingbird_model_run.sdc"
    write_wrapper(args.handoff / "kingbird.v", wrapper)
    write_run_sdcs(args.sdc, block_sdc, model_sdc)

    supplies = sorted(set(re.findall(r'pg_pin\("?(\w+)"?\)', lib.read_text())))
    if supplies != ["VDD", "VSS"]:
        raise CheckError(f"{lib.name} has supply pins {supplies[:4]}, not VDD and VSS")

    block_arcs = work / f"arcs_block_{corner}.txt"
    model_arcs = work / f"arcs_model_{corner}.txt"
    run(args.layout_run + " flow/handoff_block_arcs.tcl",
        {"HANDOFF_CORNER": corner, "HANDOFF_DEF": args.def_file, "HANDOFF_SPEF": spef,
         "HANDOFF_SDC": block_sdc, "HANDOFF_ARCS_OUT": block_arcs},
        work / f"arcs_block_{corner}.log")
    model_log = work / f"arcs_model_{corner}.log"
    run(args.sta + " flow/handoff_model_arcs.tcl",
        {"HANDOFF_LIB": lib, "HANDOFF_WRAPPER": wrapper, "HANDOFF_SDC": model_sdc,
         "HANDOFF_ARCS_OUT": model_arcs},
        model_log)

    warnings = model_warnings(model_log)
    if warnings:
        raise CheckError(f"{lib.name} reads with {len(warnings)} warnings in OpenSTA: {warnings[0]}")
    block = read_arcs(block_arcs)
    model = read_arcs(model_arcs)
    faults = compare(block, model, periods(args.sdc))
    if faults:
        raise CheckError(f"{lib.name}: {len(faults)} of {len(block)} checks disagree, first {faults[0]}")
    worst = max(abs(block[key] - model[key]) for key in block)
    return f"{lib.name} with {spef.name}, {len(block)} checks agree, largest gap {worst * 1000:.1f} ps"


def corner_spef(text):
    corner, _, name = text.partition(":")
    if corner not in CORNERS or not name.endswith(".spef"):
        raise argparse.ArgumentTypeError(f"{text} is not CORNER:FILE.spef with a corner of {', '.join(CORNERS)}")
    return corner, name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--spef", required=True, nargs="+", type=corner_spef,
                        help="CORNER:FILE, the SPEF in the hand-off folder that each corner's model was written with")
    parser.add_argument("--sdc", required=True, type=Path, help="the models' constraints")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--layout-run", required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    args = parser.parse_args()
    args.spef = dict(args.spef)

    results = []
    failures = []
    for corner in args.corners:
        try:
            results.append(check_corner(args, corner))
        except (CheckError, OSError) as error:
            failures.append(str(error))
    for line in results + failures:
        print(f"liberty check: {line}")
    if failures:
        print(f"liberty check: FAIL, {len(failures)} of {len(args.corners)} models, {failures[0]}")
        return 1
    print(f"liberty check: PASS, {len(results)} models")
    return 0


if __name__ == "__main__":
    sys.exit(main())
