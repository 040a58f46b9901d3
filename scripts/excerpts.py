#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner from a signoff run's timing reports."""
import pathlib
import re
import sys

timing = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)
reports = sorted(timing.glob("*/*/setup.rpt")) + sorted(timing.glob("*/*/hold.rpt"))
if not reports:
    sys.exit(f"excerpts: no timing reports under {timing}")
for report in reports:
    mode, corner = report.parent.parent.name, report.parent.name
    paths = re.split(r"\n(?=Startpoint: )", report.read_text())
    worst = None
    for path in paths:
        match = re.search(r"^\s+(-?[0-9.]+)\s+slack", path, re.M)
        if match and (worst is None or float(match.group(1)) < worst[0]):
            worst = (float(match.group(1)), path)
    if worst is None:
        sys.exit(f"excerpts: no slack line in {report}")
    name = out / f"{mode}_{corner}_{report.stem}.txt"
    name.write_text(f"Worst {report.stem} path of mode {mode} at {corner}, from the sign-off run's "
                    f"{report.name}; extracted by scripts/excerpts.py\n\n" + worst[1].strip() + "\n")
    print(f"{mode} {corner} {report.stem}: {worst[0]:.4f} ns")
