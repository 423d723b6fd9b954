# Generated testbench vector tests

import os
import subprocess
import sys

import pytest

import streams

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RUNS = ["workload", "sizes", "mods", "limits", "mixed", "small", "twopass", "interleave", "stalls", "reset", "extremes"]


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


@pytest.mark.parametrize("run", RUNS)
def test_run_files_are_consistent(run):
    print(f"cases: {run} beat counts against its descriptors")
    folder = os.path.join(CASES, run)
    assert os.path.exists(os.path.join(folder, "README"))
    descs = [streams.parse_descriptor(int(line, 16)) for line in read_lines(os.path.join(folder, "desc.hex"))]
    tones = sum(d["size"] for d in descs)
    prior_tones = sum(d["size"] for d in descs if d["prior"])

    expected = {"tone.hex": (tones, 64), "gram.hex": (4 * tones, 64), "llr_out.hex": (4 * tones, 32)}
    if prior_tones:
        expected["llr_in.hex"] = (4 * prior_tones, 32)
    else:
        assert not os.path.exists(os.path.join(folder, "llr_in.hex"))

    for name, (count, digits) in expected.items():
        lines = read_lines(os.path.join(folder, name))
        assert len(lines) == count, name
        assert all(len(line) == digits for line in lines), name
    for line in read_lines(os.path.join(folder, "gram.hex")):
        assert line[:16] == "0" * 16


def test_generator_matches_committed_files():
    print("cases: tools/gen_cases.py --check")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tools", "gen_cases.py"), "--check"],
                            capture_output=True, text=True, timeout=120)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr
