"""Runs one of the checks in this folder in a fresh openroad session."""

import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))


def tcl_quote(value):
    return "{" + str(value) + "}"


def run(name, arguments, threads=1):
    """Source NAME.tcl with ::arg(KEY) set from arguments; exit 0 only if the script printed its PASS line."""
    body = os.path.join(HERE, name + ".tcl")
    if not os.path.isfile(body):
        sys.exit(f"{name}: FAIL, {body} is missing")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        for key, value in arguments.items():
            script.write(f"set ::arg({key}) {tcl_quote(value)}\n")
        script.write(f"source {tcl_quote(body)}\n")
        path = script.name
    try:
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", path]
        return read_verdict(name, command)
    finally:
        os.unlink(path)


def run_python(name, script, arguments, threads=1):
    """Run SCRIPT in openroad's Python with ARGUMENTS as its command line; exit 0 only if it printed its PASS line."""
    command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", str(threads), script, *arguments]
    return read_verdict(name, command)


def read_verdict(name, command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
    verdict = f"{name}: PASS"
    # openroad can exit 0 after a Tcl error, so only the script's own last line counts
    if result.returncode == 0 and lines and lines[-1] == verdict:
        return 0
    if not lines or not lines[-1].startswith(f"{name}: FAIL"):
        print(f"{name}: FAIL, the script did not finish (openroad exit {result.returncode})")
    return 1


def need_file(name, path):
    if not os.path.isfile(path):
        print(f"{name}: FAIL, {path} does not exist")
        sys.exit(1)
    return os.path.abspath(path)
