#!/usr/bin/env python3
"""Tell whether a level's last whole sign-off run still stands for its present inputs.

Usage:
    signoff_current.py check OUT STAMP CONFIG...   exit 0 when the run in OUT may be kept, 1 when it must
                                                   run again (with the reason), 2 on an unreadable input
    signoff_current.py stamp OUT STAMP CONFIG...   after a whole run, write STAMP for the report in OUT

A run stands when its report.json is the one the stamp was written for, its verdict is that of a whole
run (PASS, OPEN or FAIL, never PARTIAL), it was made by the installed signoff version, the configuration
files (CONFIG, such as the level's .toml and its limits) have the content they had, and every input that
the report lists has the SHA-256 that the report gives. This only decides whether the make target runs
the command again; it judges nothing of the design.
"""

import hashlib
import json
import os
import subprocess
import sys

WHOLE_VERDICTS = ("PASS", "OPEN", "FAIL")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def installed_version():
    result = subprocess.run(["signoff", "--version"], capture_output=True, text=True, check=False)
    words = result.stdout.split()
    if result.returncode != 0 or len(words) < 2:
        raise OSError(f"'signoff --version' gave no version (exit {result.returncode})")
    return words[1]


def stamp_text(out, configs):
    report_path = os.path.join(out, "report.json")
    lines = [f"report {sha256(report_path)}", f"version {installed_version()}"]
    lines += [f"config {path} {sha256(path)}" for path in configs]
    return "\n".join(lines) + "\n"


def check(out, stamp, configs):
    report_path = os.path.join(out, "report.json")
    if not os.path.exists(report_path):
        return f"no report at {report_path}"
    if not os.path.exists(stamp):
        return f"no stamp at {stamp}"
    with open(report_path) as handle:
        report = json.load(handle)
    for key in ("verdict", "version", "inputs"):
        if key not in report:
            raise ValueError(f"{report_path} has no '{key}'")
    if report["verdict"] not in WHOLE_VERDICTS:
        return f"the last run's verdict is {report['verdict']}, not that of a whole run"
    if report["version"] != installed_version():
        return f"the report is of signoff {report['version']}, {installed_version()} is installed"
    with open(stamp) as handle:
        written = handle.read()
    if written != stamp_text(out, configs):
        return f"the report, the tool's version or a configuration file differs from {stamp}"
    for path, recorded in sorted(report["inputs"].items()):
        if not os.path.exists(path):
            return f"input {path} is gone"
        if sha256(path) != recorded:
            return f"input {path} has changed"
    return None


def main(argv):
    if len(argv) < 4 or argv[1] not in ("check", "stamp"):
        print(__doc__.strip().splitlines()[0])
        print("usage: signoff_current.py check|stamp OUT STAMP CONFIG...")
        return 2
    action, out, stamp, configs = argv[1], argv[2], argv[3], argv[4:]
    try:
        if action == "stamp":
            text = stamp_text(out, configs)
            with open(stamp, "w") as handle:
                handle.write(text)
            print(f"signoff_current: stamped {out} in {stamp}")
            return 0
        reason = check(out, stamp, configs)
    except (OSError, ValueError) as error:
        print(f"signoff_current: ERROR {error}")
        return 2
    if reason:
        print(f"signoff_current: run again: {reason}")
        return 1
    print(f"signoff_current: the run in {out} stands for the present inputs, kept")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
