#!/usr/bin/env python3
"""Run every run of the testbench with the RTL's assertions enabled."""
import json
import subprocess
import sys
from pathlib import Path

binary = Path(sys.argv[1])
design = json.load(open(sys.argv[2] if len(sys.argv) > 2 else "design.json"))
period = design["clocks"][0]["period_ns"]
failures = []
for plusargs in design["bench"]["plusargs"]:
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=300)
        output = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        output = "timed out\n"
        run = None
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (run is not None and run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS"
              and "%Error" not in output and "BENCH FAIL" not in output)
    print(f"{'PASS' if passed else 'FAIL'}  {plusargs}")
    if not passed:
        failures.append(plusargs)
        print("\n".join(lines[-8:]))
print(f"{len(design['bench']['plusargs']) - len(failures)} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
