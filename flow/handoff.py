#!/usr/bin/env python3
"""Hand-off package of every level, from the results of make signoff."""

import argparse
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys

LEVELS = ("lane_slice", "memory_port", "segment_lsu")
CORNERS = ("slow", "typical", "fast")
FLAT_SESSIONS = ("func.slow", "func.fast", "shift.slow", "shift.fast")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--reports", help="folder of the whole sign-off runs; default BUILD/signoff")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--top-layout", help="results folder of the top's layout; default BUILD/segment_lsu")
    parser.add_argument("--top-run", default="segment_lsu", help="name of the top's whole sign-off run")
    arguments = parser.parse_args()
    build = pathlib.Path(arguments.build)
    reports = pathlib.Path(arguments.reports or build / "signoff")
    out = pathlib.Path(arguments.out)

    # Each level's layout folder and sign-off run; an ECO'd top has its own of both.
    layouts = {level: build / level for level in LEVELS}
    runs = {level: level for level in LEVELS}
    if arguments.top_layout:
        layouts["segment_lsu"] = pathlib.Path(arguments.top_layout)
    runs["segment_lsu"] = arguments.top_run

    # SIGN-OFF RUNS
    # Each level's reports must come from the run that read the GDS handed off.
    summary = []
    for level in LEVELS:
        report_path = reports / f"{runs[level]}.full" / "report.json"
        if not report_path.is_file():
            print(f"FAIL handoff: {report_path} is missing", file=sys.stderr)
            return 1
        report = json.loads(report_path.read_text())
        gds = f"build/{layouts[level].relative_to(build)}/final/{level}.gds"
        recorded = report.get("inputs", {}).get(gds)
        if recorded != sha256(layouts[level] / "final" / f"{level}.gds"):
            print(f"FAIL handoff: the sign-off run of {level} did not read this {gds}", file=sys.stderr)
            return 1
        summary.append(f"{level}: sign-off verdict {report['verdict']} (signoff {report['version']}, run {runs[level]}, "
                       f"layout {layouts[level].relative_to(build)})")
        for item in report["checks"]["ir"]["items"]:
            summary.append(f"  ir {item['name']}: {item['status']}, {item['text']}")
        for note in report["checks"]["ir"].get("notes", []):
            summary.append(f"  ir note: {note}")

    # FILES
    copies = []
    for level in LEVELS:
        final = layouts[level] / "final"
        views = layouts[level] / "views"
        copies += [
            (final / f"{level}.gds", f"gds/{level}.gds"),
            (final / f"{level}.v", f"netlist/{level}.v"),
            (final / f"{level}.spef", f"spef/{level}.spef"),
            (views / f"{level}.lef", f"lef/{level}.lef"),
        ]
        copies += [(views / f"{level}_{corner}.lib", f"lib/{level}_{corner}.lib") for corner in CORNERS]
        copies += [(pathlib.Path("constraints") / f"{level}.{mode}.sdc", f"sdc/{level}.{mode}.sdc")
                   for mode in ("func", "shift")]
        ir = reports / f"{runs[level]}.full" / "ir"
        copies += [(ir / f"{net}.voltage.csv", f"ir/{level}.{net}.voltage.csv") for net in ("VDD", "VSS")]
    copies.append((pathlib.Path("doc") / "budgets.rst", "budgets/budgets.rst"))
    copies += [(build / "checks" / "spares" / f"{level}.tsv", f"spares/{level}.tsv") for level in LEVELS]
    flat = build / "checks" / "flat"
    for session in FLAT_SESSIONS:
        copies += [(flat / session / f"{kind}.rpt", f"flat_timing/{session}.{kind}.rpt") for kind in ("setup", "hold")]
    copies.append((flat / "func.slow" / "slice_budgets.tsv", "flat_timing/slice_budgets.tsv"))
    copies += [(flat / f"{session}" / "clock_arrivals.tsv", f"flat_timing/{session}.clock_arrivals.tsv")
               for session in ("func.slow", "func.fast")]

    missing = [str(source) for source, _ in copies if not source.is_file()]
    if missing:
        for path in missing:
            print(f"FAIL handoff: {path} is missing", file=sys.stderr)
        return 1

    # The flat timing sessions read the final netlists and parasitics, so
    # their reports must be younger than these.
    newest = max((layouts[level] / "final" / f"{level}.{kind}").stat().st_mtime
                 for level in LEVELS for kind in ("v", "spef"))
    stale = [str(source) for source, _ in copies if source.is_relative_to(flat) and source.stat().st_mtime < newest]
    if stale:
        for path in stale:
            print(f"FAIL handoff: {path} is older than the final netlists", file=sys.stderr)
        return 1

    if out.exists():
        shutil.rmtree(out)
    for source, target in copies:
        (out / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / target)

    # PIN ORDERS
    for level in LEVELS:
        (out / "pins").mkdir(exist_ok=True)
        subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("pin_order.py")),
                        str(out / "lef" / f"{level}.lef"), str(out / "pins" / f"{level}.pins.csv")], check=True)

    (out / "ir" / "summary.txt").write_text("\n".join(summary) + "\n")

    # MANIFEST
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if commit.returncode != 0:
        print("FAIL handoff: no commit to name", file=sys.stderr)
        return 1
    source = commit.stdout.strip() + (" with uncommitted changes" if status.stdout.strip() else "")
    files = [path for path in sorted(out.rglob("*")) if path.is_file()]
    lines = [f"source commit {source}"] + summary + [""]
    lines += [f"{sha256(path)}  {path.relative_to(out)}" for path in files]
    (out / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(files)} files and MANIFEST in {out}, from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
