"""Restart of a database script under OpenROAD's Python, where the odb module lives."""

import subprocess
import sys


def rerun_in_openroad(name, script):
    """Run the script again under openroad -python, and turn a crash into a FAIL line."""
    command = ["openroad", "-python", "-exit", "-no_splash", script, *sys.argv[1:]]
    try:
        child = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        sys.exit(f"{name}: FAIL, can't start openroad ({error})")
    verdict = None
    for line in child.stdout:
        if "ORD-0039" in line:
            continue
        print(line, end="", flush=True)
        if line.startswith(f"{name}: "):
            verdict = line
    code = child.wait()
    if code == 0 and verdict and verdict.startswith(f"{name}: PASS"):
        sys.exit(0)
    if verdict is None or code not in (0, 1):
        print(f"{name}: FAIL, openroad stopped with code {code} before a result")
    sys.exit(1)
