#!/usr/bin/env python3
# Hand-off manifest and sign-off inputs
"""Check that a sign-off run read the hand-off layout, or write a level's MANIFEST."""

import argparse
import datetime
import fnmatch
import hashlib
import json
import pathlib
import subprocess
import sys

# what each file is and the make target that makes it, by level and name pattern
KINDS = {
    "mpa_slice": [
        ("mpa_slice.gds", "GDS of the routed slice, every cell and SRAM layout merged", "gds-slice"),
        ("mpa_slice.lef", "LEF abstract: outline, pins on their edges and layers, obstructions, VDD and VSS on M6", "views-slice"),
        ("mpa_slice.def", "final database as DEF, with fill, tap and decap cells and every wire", "gds-slice"),
        ("mpa_slice.odb", "final database as the router wrote it (OpenROAD cannot read it; use the DEF)", "gds-slice"),
        ("mpa_slice.v", "final netlist without physical-only cells (no fill, tap or decap; tie cells kept)", "gds-slice"),
        ("mpa_slice_physical.v", "final netlist with every cell of the layout, fill, tap and decap included", "handoff"),
        ("mpa_slice_*.spef", "parasitics of the sign-off run's extraction at the named corner", "signoff-slice"),
        ("mpa_slice_*_*.sdc", "stand-alone constraints of the mode, port delays fixed to the register nearest the mean clock arrival at the corner", "handoff"),
        ("mpa_slice_*_*.lib", "timing model of the mode at the corner, written in a session of its own from the constraints without driving cells, with the delay of arcs from output pins (adder CON to SN) that the writer leaves out added; compared by make handoff with the level's own timing at the same corner, within 2% or 1 ps below 50 ps", "handoff"),
        ("mpa_slice_??.lib", "sign-off view at the named corner for both modes: a timing model written as the models of each mode are, on the sign-off run's parasitics, from the flow's final constraints without driving cells (scan_en free); the top's sign-off run read it, and the top's constraints, models and read-backs in this hand-off use it", "signoff-views-slice"),
        ("mpa_slice_budgets.sdc", "partition budgets as SDC: clock, port delays, drivers and loads of the functional mode at the slow corner", "handoff"),
        ("budgets.rst", "partition budgets, the document", "flow/mpa_slice/budgets.rst"),
    ],
    "mpa_top": [
        ("mpa_top.gds", "GDS of the top with the eight slices' GDS merged in; the PLL is its LEF abstract only (no layout of its own)", "final-top"),
        ("mpa_top.lef", "LEF abstract: outline, signal pins on their edges and layers, obstructions on M1 to M7 over the whole block, VDD and VSS pins on M8 and M9 at the bumps, AVDD and AVSS pins on M9 and on the PLL's M8 straps, the rest of the M8 and M9 grid as obstructions", "handoff"),
        ("mpa_top.def", "final database as DEF, with fill, tap and decap cells and every wire", "final-top"),
        ("mpa_top.odb", "final database as the router wrote it (OpenROAD cannot read it; use the DEF)", "final-top"),
        ("mpa_top.v", "final netlist without physical-only cells (no fill, tap or decap; tie cells kept)", "final-top"),
        ("mpa_top_physical.v", "final netlist with every cell of the layout, fill, tap and decap included", "handoff"),
        ("mpa_top_*.spef", "parasitics of the sign-off run's extraction at the named corner", "signoff-top"),
        ("mpa_top_*_*.sdc", "stand-alone constraints of the mode, port delays fixed to the register nearest the mean clock arrival at the corner", "handoff"),
        ("mpa_top_*_*.lib", "timing model of the mode at the corner, written in a session of its own from the constraints without driving cells, with the delay of arcs from output pins (adder CON to SN) that the writer leaves out added; compared by make handoff with the level's own timing at the same corner, within 2% or 1 ps below 50 ps", "handoff"),
        ("flat_timing/flat_timing_*.log", "flat timing of both levels, report of the mode at the corner", "flat-timing-top"),
        ("flat_timing/inputs.txt", "netlists and parasitics that the flat timing read, with their checksums", "flat-timing-top"),
    ],
    "core_pll": [
        ("core_pll.lef", "LEF abstract of the PLL as committed, which the top's sign-off run compares with a fresh run of its generator (make pll-views)",
         "views/gen_core_pll_views.py"),
        ("core_pll_*.lib", "timing view of the PLL at the corner as committed, compared in the same way", "views/gen_core_pll_views.py"),
    ],
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(arguments):
    # The sign-off run must have read exactly these files.
    report_path = pathlib.Path(arguments.report)
    if not report_path.is_file():
        sys.exit(f"handoff: no sign-off report {report_path}: run make signoff first")
    report = json.loads(report_path.read_text())
    if report.get("verdict") != "PASS":
        sys.exit(f"handoff: the sign-off run in {report_path.parent} did not pass ({report.get('verdict')})")
    inputs = report.get("inputs", {})
    for name in arguments.files:
        if name not in inputs:
            sys.exit(f"handoff: {name} is not among the inputs of {report_path}")
        if inputs[name] != sha256(name):
            sys.exit(f"handoff: {name} changed since the sign-off run in {report_path.parent}")
        print(f"handoff: {name} is the file that the sign-off run read")


def write_manifest(arguments):
    folder = pathlib.Path(arguments.folder)
    kinds = KINDS[arguments.level]
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    source = commit + (" with uncommitted changes" if dirty else "")
    rows = []
    for path in sorted(item for item in folder.rglob("*") if item.is_file() and item.name != "MANIFEST"):
        name = path.relative_to(folder).as_posix()
        kind = next((entry for entry in kinds if fnmatch.fnmatch(name, entry[0])), None)
        if kind is None:
            sys.exit(f"handoff: {folder / name} is not a known hand-off file")
        made = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
        rows.append((name, kind[1], kind[2], made.strftime("%Y-%m-%d %H:%M UTC"), sha256(path)[:16]))
    missing = [pattern for pattern, _, _ in kinds if not any(fnmatch.fnmatch(row[0], pattern) for row in rows)]
    if missing:
        sys.exit(f"handoff: {arguments.level} has no file for {', '.join(missing)}")
    lines = [
        f"Hand-off views of {arguments.level}",
        f"Source commit: {source}",
        "Each file was made by the make target or file named, from that commit's sources,",
        "and dated by its last write; the layout files are those that make found up to date.",
        "",
    ]
    for name, what, target, made, digest in rows:
        lines += [name, f"  what: {what}", f"  made by: {target}", f"  written: {made}", f"  sha256: {digest}", ""]
    (folder / "MANIFEST").write_text("\n".join(lines))
    print(f"handoff: {folder / 'MANIFEST'} lists {len(rows)} files")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("check-inputs", help="check the layout files against a sign-off report")
    inputs.add_argument("report")
    inputs.add_argument("files", nargs="+")
    manifest = commands.add_parser("manifest", help="write a level's MANIFEST")
    manifest.add_argument("level", choices=sorted(KINDS))
    manifest.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "check-inputs":
        check_inputs(arguments)
    else:
        write_manifest(arguments)


if __name__ == "__main__":
    main()
