#!/usr/bin/env python3
"""The kit's TopMetal2 rules with the recommended ones, on a GDS.

    check_kit_rules.py GDS RUN_DIR [--topcell NAME] [--table NAME ...] [--expect RULE=COUNT ...]

Runs the kit's run_drc.py (KLayout) with its table topmetal2 (TM2.a, TM2.b and the recommended
TM2.bR), recommended rules on, and then TM2.bR once more with the project's own deck
(scripts/tm2_wide_space.drc), since the kit's deck shields the edges of two wide lines side by side
and misses them. The sign-off command's DRC does not report TM2.bR. --table runs other tables of the
kit instead (pad, mim, npnsubstratetie hold its other recommended rules); each table's recommended
rule must show in the logs as executed. The check reads the result database and prints each rule that has markers as

    rule/NAME: COUNT of 'DESCRIPTION' at (X, Y), ...

with the centre of each marker's box in um. It passes when the result database has no marker. With
--expect, it passes only when the markers are exactly those counts, which is how the project's
bad input (scripts/kit_rules_bad_input.py) shows that the check finds a fault.

A missing kit, a run that fails or writes no result database, or a database that does not parse
fails the check.
"""
import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

RECOMMENDED = {"topmetal2": "TM2.bR", "pad": "Pad.fR", "mim": "MIM.gR", "npnsubstratetie": "npn13G2.bR"}


def fail(message):
    print(f"KIT RULES FAIL: {message}")
    sys.exit(1)


def marker_centre(value):
    """Centre of the box of a marker value: 'edge-pair: (x,y;x,y)|(x,y;x,y)', 'polygon: (x,y;...)',
    'box: (x,y;x,y)' or 'edge: (x,y;x,y)'."""
    kind, _, text = value.partition(":")
    numbers = []
    for part in text.replace("(", " ").replace(")", " ").replace("|", " ").replace("/", " ").split():
        for point in part.split(";"):
            if point:
                x, y = point.split(",")
                numbers.append((float(x), float(y)))
    if not numbers:
        raise ValueError(f"no point in marker value '{value}'")
    xs = [x for x, _ in numbers]
    ys = [y for _, y in numbers]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_markers(report):
    root = ElementTree.parse(report).getroot()
    descriptions = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            descriptions[name.strip("'")] = " ".join((category.findtext("description") or "").split())
    markers = {}
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        if not name:
            raise ValueError("an item without a category")
        values = item.find("values")
        if values is None or not values.findall("value"):
            raise ValueError(f"an item of {name} without a value")
        markers.setdefault(name, []).append(marker_centre(values.findall("value")[0].text or ""))
    return descriptions, markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("run_dir")
    parser.add_argument("--topcell", default="pteropod_fes")
    parser.add_argument("--mp", type=int, default=4)
    parser.add_argument("--expect", action="append", default=[], help="RULE=COUNT")
    parser.add_argument("--table", action="append", default=[], choices=sorted(RECOMMENDED))
    args = parser.parse_args()
    tables = args.table or ["topmetal2"]

    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    run_drc = Path(pdk_root) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not run_drc.is_file():
        fail(f"the kit's run_drc.py is missing: {run_drc}")
    if not Path(args.gds).is_file():
        fail(f"no GDS: {args.gds}")
    expected = {}
    for pair in args.expect:
        rule, _, count = pair.partition("=")
        if not rule or not count.isdigit():
            fail(f"--expect takes RULE=COUNT, not '{pair}'")
        expected[rule] = int(count)

    run_dir = Path(args.run_dir).resolve()
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True, exist_ok=True)
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, str(run_drc), f"--path={Path(args.gds).resolve()}", f"--topcell={args.topcell}",
               f"--run_dir={run_dir}", f"--mp={args.mp}"] + [f"--table={table}" for table in tables]
    print("kit rules:", " ".join(command))
    with open(run_dir / "run_drc.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    reports = sorted(run_dir.glob("*.lyrdb"))
    if len(reports) != 1:
        fail(f"run_drc.py exited {status} and left {len(reports)} result databases, not 1 "
             f"(log {run_dir / 'run_drc.log'})")
    # run_drc.py exits 1 on violations, so its status is judged with the markers below
    try:
        descriptions, markers = read_markers(reports[0])
    except (ElementTree.ParseError, ValueError) as error:
        fail(f"{reports[0]} does not parse: {error}")
    if status not in (0, 1) or (status == 1) != bool(markers):
        fail(f"run_drc.py exited {status} with {sum(len(m) for m in markers.values())} markers")

    # TM2.bR once more with transparent edges (scripts/tm2_wide_space.drc); its markers join the
    # kit deck's, one per place
    own_log = run_dir / "tm2_transparent.log"
    if "topmetal2" in tables:
        run_own(args, run_dir, own_log, descriptions, markers)

    log_text = "".join(log.read_text(errors="replace") for log in sorted(run_dir.glob("*.log"))
                       if log != own_log)
    if "Traceback" in log_text or "generated an exception" in log_text:
        fail(f"run_drc.py raised an error (logs in {run_dir})")
    for table in tables:
        if f"Executing rule {RECOMMENDED[table]}" not in log_text:
            fail(f"the kit's logs in {run_dir} do not show the recommended rule {RECOMMENDED[table]} executed")

    for name in sorted(markers):
        places = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in markers[name][:10])
        more = f" and {len(markers[name]) - 10} more" if len(markers[name]) > 10 else ""
        print(f"{args.topcell}:drc:rule/{name}: {len(markers[name])} of '{descriptions.get(name, '')}' "
              f"at {places}{more}")
    counts = {name: len(places) for name, places in markers.items()}
    print(f"kit rules: tables {', '.join(tables)} on {args.gds}: "
          f"{sum(counts.values())} markers in {len(counts)} rules")
    if expected:
        if counts != expected:
            fail(f"expected {expected}, found {counts}")
        print(f"KIT RULES PASS: the markers are the expected {expected}")
        return
    if counts:
        fail(f"{sum(counts.values())} markers")
    print("KIT RULES PASS: no marker")


def run_own(args, run_dir, own_log, descriptions, markers):
    deck = Path(__file__).resolve().parent / "tm2_wide_space.drc"
    own_report = run_dir / "tm2_transparent.rdb"
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={own_report}"]
    print("kit rules:", " ".join(command))
    with open(own_log, "w") as log:
        own_status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if own_status != 0 or not own_report.is_file():
        fail(f"{deck.name} exited {own_status} (log {own_log})")
    try:
        own_descriptions, own_markers = read_markers(own_report)
    except (ElementTree.ParseError, ValueError) as error:
        fail(f"{own_report} does not parse: {error}")
    for name, places in own_markers.items():
        descriptions[name] = own_descriptions.get(name, "")
        known = {(round(x, 2), round(y, 2)) for x, y in markers.get(name, [])}
        for x, y in places:
            if (round(x, 2), round(y, 2)) not in known:
                known.add((round(x, 2), round(y, 2)))
                markers.setdefault(name, []).append((x, y))
    if "Executing rule TM2.bR (transparent)" not in own_log.read_text(errors="replace"):
        fail(f"{own_log} does not show the transparent TM2.bR executed")


if __name__ == "__main__":
    main()
