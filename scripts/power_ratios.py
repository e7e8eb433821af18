#!/usr/bin/env python3
# ==============================================================================
#  power_ratios.py
#  Idle and partial-load power against full load
# ==============================================================================
"""Runs the sign-off power check three times, side by side, on the final
layout, with the bench's workload, idle and partial runs as the activity
(same corner, same tool), and holds the results to the specification's
limits: idle power at most 15% and partial-load power at most 55% of
full-load power, and no SRAM enabled in idle. An SRAM counts as enabled when
its internal power in the idle run is above 1 uW, since a macro whose clock
gate stays closed has leakage alone.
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


def fail(message):
    print(f"power ratios: FAIL, {message}")
    sys.exit(1)


def find_figure(report, name):
    if name in report.get("figures", {}):
        return report["figures"][name]
    power = report.get("checks", {}).get("power", {})
    return power.get("figures", {}).get(name)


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
    report = json.loads(report_path.read_text())
    status = report.get("checks", {}).get("power", {}).get("status", "missing")
    power  = find_figure(report, "power_mw")
    if power is None:
        fail(f"the {name} run ({workload}) gives no power_mw; power check {status}")
    return float(power), status, out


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
        internal_mw = float(row[internal]) * unit
        srams.append(row[name])
        if internal_mw > ENABLED_MW:
            enabled.append((row[name], internal_mw))
    if not srams:
        fail(f"{table} lists no SRAM")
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

    full = results["full"][0]
    if full <= 0.0:
        fail(f"full-load power is {full} mW")
    idle_ratio    = results["idle"][0] / full
    partial_ratio = results["partial"][0] / full
    srams, enabled = enabled_srams(results["idle"][2])

    print(f"{'run':<8} {'workload':<14} {'power mW':>9} {'of full':>8} {'limit':>6}  power check")
    print(f"{'full':<8} {RUNS['full']:<14} {full:9.3f} {1.0:8.1%} {'':>6}  {results['full'][1]}")
    print(f"{'idle':<8} {RUNS['idle']:<14} {results['idle'][0]:9.3f} {idle_ratio:8.1%} "
          f"{IDLE_LIMIT:6.0%}  {results['idle'][1]}")
    print(f"{'partial':<8} {RUNS['partial']:<14} {results['partial'][0]:9.3f} {partial_ratio:8.1%} "
          f"{PARTIAL_LIMIT:6.0%}  {results['partial'][1]}")
    print(f"idle SRAMs enabled: {len(enabled)} of {len(srams)} (limit 0)")
    for name, internal_mw in enabled:
        print(f"  {name}: internal {internal_mw:.4f} mW")

    faults = []
    if idle_ratio > IDLE_LIMIT:
        faults.append(f"idle {idle_ratio:.1%} of full load")
    if partial_ratio > PARTIAL_LIMIT:
        faults.append(f"partial {partial_ratio:.1%} of full load")
    if enabled:
        faults.append(f"{len(enabled)} SRAMs enabled in idle")
    for name, (_, status, _) in results.items():
        if status != "pass":
            faults.append(f"the {name} run's power check is {status}")
    if faults:
        fail("; ".join(faults))
    print("power ratios: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
