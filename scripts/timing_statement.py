#!/usr/bin/env python3
"""States from a sign-off report whether timing is met under the aging derate with no transition violation.

Run as: python3 scripts/timing_statement.py [REPORT] [--config signoff/magpie_l2.toml]
Exit 0 when setup and hold are met in every mode at every corner and no slew item fails, 1 when one is not,
2 when the report, a section, a figure or a constraint file cannot be read.
"""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

# 5% OCV times 5% aging on late cell delays
AGING_LATE_CELL_DERATE = 1.05 * 1.05
SLACK_KINDS = ("setup", "hold")
SLEW_ITEM = re.compile(r"slew|transition", re.I)
DERATE_LINE = re.compile(r"^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)\s*$", re.M)
NUMBER_NS = re.compile(r"(-?\d+(?:\.\d+)?)\s*ns\b")


class CannotRead(Exception):
    pass


def load_config(path):
    config = tomllib.loads(Path(path).read_text())
    limits = tomllib.loads(Path(config["include"]).read_text())
    modes = [(mode["name"], mode["sdc"]) for mode in config.get("mode", [])]
    corners = [corner["name"] for corner in limits.get("corner", [])]
    if not modes or not corners:
        raise CannotRead(f"{path} names no mode or its limits no corner")
    return modes, corners


def check_section(report, name):
    if name in report.get("not_run", []) or name not in report.get("checks", {}):
        raise CannotRead(f"the report has no '{name}' check")
    section = report["checks"][name]
    # A check whose every failing item stands in signoff/pending ends in "open", and its figures are read as well.
    if section.get("status") not in ("pass", "fail", "open"):
        texts = "; ".join(item.get("text", "") for item in section.get("items", []))
        raise CannotRead(f"the '{name}' check ended in {section.get('status')!r}: {texts}")
    return section


def slack(report, section, kind, mode, corner):
    """Worst slack in ns and the item's status, from the figure or else the item's own text."""
    figure = f"{kind}_slack_{mode}_{corner}_ns"
    items = {item["name"]: item for item in section.get("items", [])}
    item = items.get(f"{kind}/{mode}/{corner}")
    value = section.get("figures", {}).get(figure, report.get("figures", {}).get(figure))
    # A check's own figures are records of the value, with whether it was recorded.
    if isinstance(value, dict):
        value = value.get("value")
    if value is None and item is not None:
        found = NUMBER_NS.search(item.get("text", ""))
        value = float(found.group(1)) if found else None
    if value is None:
        raise CannotRead(f"no {figure} figure and no {kind}/{mode}/{corner} item with a slack")
    return float(value), None if item is None else item.get("status")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", default="build/signoff/magpie_l2/report.json")
    parser.add_argument("--config", default="signoff/magpie_l2.toml")
    args = parser.parse_args()

    modes, corners = load_config(args.config)
    try:
        report = json.loads(Path(args.report).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRead(f"{args.report}: {error}")
    print(f"Timing statement from {args.report} (signoff {report.get('version')}, "
          f"verdict {report.get('verdict')})")
    missed = []

    # Aging derate in the constraints as timed
    inputs = report.get("inputs", {})
    for mode, sdc_files in modes:
        derates = []
        for sdc in sdc_files:
            text = Path(sdc).read_text()
            if inputs.get(sdc) != hashlib.sha256(text.encode()).hexdigest():
                missed.append(f"{sdc} is not the file that the report timed")
            derates += [float(value) for value in DERATE_LINE.findall(text)]
        if not derates:
            raise CannotRead(f"no late cell derate on the whole design in {sdc_files}")
        met = min(derates) >= AGING_LATE_CELL_DERATE - 1e-9
        print(f"  {mode}: late cell derate {min(derates):.4f}, aging with OCV {AGING_LATE_CELL_DERATE:.4f}"
              f" {'included' if met else 'MISSING'}")
        if not met:
            missed.append(f"{mode} times cells late by {min(derates):.4f}, below {AGING_LATE_CELL_DERATE:.4f}")

    # Setup and hold by mode and corner
    section = check_section(report, "slack")
    print(f"  {'mode':6} {'corner':14} {'setup ns':>9} {'hold ns':>9}")
    for mode, _ in modes:
        for corner in corners:
            row = []
            for kind in SLACK_KINDS:
                value, status = slack(report, section, kind, mode, corner)
                row.append(f"{value:9.3f}")
                if value < 0 or status in ("fail", "open"):
                    missed.append(f"{kind}/{mode}/{corner} slack {value:.3f} ns ({status})")
            print(f"  {mode:6} {corner:14} {' '.join(row)}")
    for item in section.get("items", []):
        if item.get("status") in ("fail", "open") and not item["name"].split("/")[0] in SLACK_KINDS:
            missed.append(f"slack item {item['name']}: {item.get('text', '')}")

    # Transition
    section = check_section(report, "electrical")
    slews = [item for item in section.get("items", []) if SLEW_ITEM.search(item["name"])]
    if not slews:
        raise CannotRead("the electrical check has no slew item")
    failing = [item for item in slews if item.get("status") != "pass"]
    print(f"  transition: {len(slews)} slew items, {len(failing)} failing")
    missed += [f"slew item {item['name']}: {item.get('text', '')}" for item in failing]

    for line in missed:
        print(f"NOT MET {line}")
    if missed:
        print("Timing is not met under the aging derate, or a transition limit is violated")
        return 1
    print("Timing is met in every mode at every corner under the aging derate, with no transition violation")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (CannotRead, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL timing_statement could not read: {error}")
        status = 2
    sys.exit(status)
