#!/usr/bin/env python3
# ==============================================================================
#  power_ratios.py
#  Idle and partial-load power against full load
# ==============================================================================
"""Runs the sign-off power check three times, side by side, on the final
layout, with the bench's workload, idle and partial runs as the activity
(same corner, same tool), and holds the results to the specification's
limits: idle standard-cell power at most 15% and partial-load standard-cell
power at most 55% of full-load standard-cell power, and no SRAM enabled in
idle. Standard-cell power is the power check's total less its macro power,
in all three runs, so the SRAMs' read and write power in full load does not
enlarge the denominator. An SRAM counts as enabled when its internal power in
the idle run is above 1 uW, since a macro whose clock gate stays closed has
leakage alone.
"""

import argparse
import csv
import json
import subprocess
import sys
import tomllib
from pathlib import Path

RUNS          = {"full": "test=workload", "idle": "test=idle", "partial": "test=partial"}
IDLE_LIMIT    = 0.15
PARTIAL_LIMIT = 0.55
ENABLED_MW    = 0.001
SRAM_PREFIX   = "RM_IHPSG13_"
SRAM_COUNT    = 15


def fail(message):
    print(f"power ratios: FAIL, {message}")
    sys.exit(1)


def find_figure(report, name):
    if name in report.get("figures", {}):
        return report["figures"][name]
    power  = report.get("checks", {}).get("power", {})
    figure = power.get("figures", {}).get(name)
    if isinstance(figure, dict):
        return figure.get("value")
    return figure


def start_power(config, out_dir, name, workload, results, jobs):
    """Starts one sign-off power run; the three run side by side."""
    command = ["signoff", "run", str(config), "--only", "power", "-j", str(jobs),
               "-D", f"workload={workload}", "-D", f"results={results}", "--out", str(out_dir / name)]
    print("power ratios: " + " ".join(command), flush=True)
    log = open(out_dir / f"{name}.log", "w")
    return subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT)


def read_power(out_dir, name, workload):
    out = out_dir / name
    report_path = out / "report.json"
    if not report_path.exists():
        fail(f"the {name} run wrote no {report_path}; see {out_dir / (name + '.log')}")
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        fail(f"{report_path} is not JSON: {error}")
    status = report.get("checks", {}).get("power", {}).get("status", "missing")

    figures = {}
    for figure in ("power_mw", "macro_power_mw"):
        value = find_figure(report, figure)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            fail(f"the {name} run ({workload}) gives no {figure}; power check {status}")
        figures[figure] = float(value)
    power = figures["power_mw"]
    macro = figures["macro_power_mw"]

    # Standard cells only
    if macro < 0.0 or macro > power:
        fail(f"the {name} run gives macro_power_mw {macro} outside 0 to power_mw {power}")
    return power, macro, power - macro, status, out


def column(header, *words):
    for index, title in enumerate(header):
        if any(word in title.lower() for word in words):
            return index
    return None


def enabled_srams(power_dir):
    table = power_dir / "power" / "instances.tsv"
    if not table.exists():
        fail(f"no {table} in the idle run")
    rows = list(csv.reader(open(table), delimiter="\t"))
    if not rows:
        fail(f"{table} is empty")
    header   = rows[0]
    name     = column(header, "instance", "name")
    master   = column(header, "master", "cell")
    internal = column(header, "internal")
    if name is None or master is None or internal is None:
        fail(f"{table} has no instance, cell and internal power columns: {header}")
    unit = 1000.0 if "(w)" in header[internal].lower() or header[internal].lower().endswith("_w") else 1.0

    srams   = []
    enabled = []
    for row in rows[1:]:
        if len(row) <= max(name, master, internal) or not row[master].startswith(SRAM_PREFIX):
            continue
        try:
            internal_mw = float(row[internal]) * unit
        except ValueError:
            fail(f"{table} gives {row[name]} an internal power of {row[internal]!r}")
        srams.append(row[name])
        if internal_mw > ENABLED_MW:
            enabled.append((row[name], internal_mw))
    if len(srams) != SRAM_COUNT:
        fail(f"{table} lists {len(srams)} SRAMs, not the design's {SRAM_COUNT}")
    return srams, enabled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, default=Path("signoff/kingbird.toml"))
    parser.add_argument("--out", type=Path, default=Path("build/power_ratios"))
    parser.add_argument("--reuse", action="store_true", help="read the last three runs again")
    parser.add_argument("--results", default="build/kingbird", help="the flow's results folder")
    parser.add_argument("--jobs", type=int, default=4, help="jobs of each of the three runs")
    args = parser.parse_args()

    config = tomllib.loads(args.config.read_text())
    layout = config.get("files", {}).get("def", "").replace("$results", args.results)
    if not layout or not Path(layout).exists():
        fail(f"no final layout yet: {layout or 'files.def'} does not exist")
    if config.get("power", {}).get("workload") != "$workload" or "workload" not in config.get("vars", {}):
        fail(f"{args.config} does not choose [power] workload by the [vars] entry workload")

    args.out.mkdir(parents=True, exist_ok=True)
    if not args.reuse:
        for name in RUNS:
            (args.out / name / "report.json").unlink(missing_ok=True)
        runs = [start_power(args.config, args.out, name, workload, args.results, args.jobs)
                for name, workload in RUNS.items()]
        for run in runs:
            run.wait()
    results = {name: read_power(args.out, name, workload) for name, workload in RUNS.items()}

    full = results["full"][2]
    if full <= 0.0:
        fail(f"full-load standard-cell power is {full} mW")
    ratios = {"full": 1.0, "idle": results["idle"][2] / full, "partial": results["partial"][2] / full}
    limits = {"full": "", "idle": f"{IDLE_LIMIT:.0%}", "partial": f"{PARTIAL_LIMIT:.0%}"}
    srams, enabled = enabled_srams(results["idle"][4])

    # Totals and ratios
    print(f"{'run':<8} {'workload':<14} {'power mW':>9} {'macro mW':>9} {'cells mW':>9} "
          f"{'of full':>8} {'limit':>6}  power check")
    for name, (power, macro, cells, status, _) in results.items():
        print(f"{name:<8} {RUNS[name]:<14} {power:9.3f} {macro:9.3f} {cells:9.3f} "
              f"{ratios[name]:8.1%} {limits[name]:>6}  {status}")
    print("of full is cells mW over the full run's cells mW")
    print(f"idle SRAMs enabled: {len(enabled)} of {len(srams)} (limit 0)")
    for name, internal_mw in enabled:
        print(f"  {name}: internal {internal_mw:.4f} mW")

    faults = []
    if ratios["idle"] > IDLE_LIMIT:
        faults.append(f"idle standard-cell power {ratios['idle']:.1%} of full load (limit {IDLE_LIMIT:.0%})")
    if ratios["partial"] > PARTIAL_LIMIT:
        faults.append(f"partial standard-cell power {ratios['partial']:.1%} of full load "
                      f"(limit {PARTIAL_LIMIT:.0%})")
    if enabled:
        faults.append(f"{len(enabled)} SRAMs enabled in idle")
    for name, (_, _, _, status, _) in results.items():
        if status != "pass":
            faults.append(f"the {name} run's power check is {status}")
    if faults:
        fail("; ".join(faults))
    print("power ratios: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
