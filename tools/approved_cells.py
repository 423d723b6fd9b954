#!/usr/bin/env python3
"""Approved cell list"""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def liberty_files(lib_dir, corner):
    files = []
    for group in GROUPS:
        for flavour in FLAVOURS:
            found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}VT_{corner}_nldm_*.lib*"))
            if not found:
                sys.exit(f"approved_cells: no {group} {flavour}VT {corner} Liberty in {lib_dir}")
            # Take the oldest release of a group: the kit ships a second SIMPLE FF file that the flow does not read
            files.append(found[0])
    return files


def read_cells(path):
    """Yield (name, body) for every cell group of a Liberty file."""
    text = open_text(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position]


def output_functions(body):
    functions = []
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
        direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
        if direction and direction.group(1) == "output" and function:
            functions.append((pin.group(1), function.group(1)))
    return functions


def sum_of_products(function):
    terms = []
    for term in re.split(r"\+", function):
        literals = re.findall(r"!?\s*\w+", term)
        terms.append(frozenset(literal.replace(" ", "") for literal in literals))
    return terms


def minimal_hitting_sets(terms):
    """Minimal sets of literals that meet every term: the paths of the dual network."""
    literals = sorted(set().union(*terms))
    found = []
    for size in range(1, len(literals) + 1):
        for candidate in itertools.combinations(literals, size):
            chosen = set(candidate)
            if all(chosen & term for term in terms) and not any(set(small) <= chosen for small in found):
                found.append(candidate)
    return found


def stack_depths(function):
    """Series devices in the pull-up and pull-down networks of one CMOS stage."""
    terms = sum_of_products(function)
    pull_up = max(len(term) for term in terms)
    pull_down = max(len(cut) for cut in minimal_hitting_sets(terms))
    return pull_up, pull_down


def is_inverting_complex(function):
    terms = sum_of_products(function)
    inverting = "!" in function
    simple = len(terms) == 1 or all(len(term) == 1 for term in terms)
    return inverting and not simple


def judge(name, body):
    """Return the rule that removes a cell, or None to keep it."""
    if "clock_gating_integrated_cell" in body:
        return None
    if re.search(r"\blatch\s*\(", body):
        return "latch: no standalone latch"
    drive = re.search(r"x(\w*?)_ASAP7", name)
    is_logic = not name.startswith(("TAPCELL", "FILLER", "DECAP"))
    if is_logic and drive and drive.group(1).startswith("p"):
        return f"below unit drive: x{drive.group(1)}"
    for pin, function in output_functions(body):
        if not is_inverting_complex(function):
            continue
        pull_up, pull_down = stack_depths(function)
        if max(pull_up, pull_down) >= 3:
            return (f"three-high stack: inverting complex gate, {pin} = {function}, "
                    f"{pull_up} in series in the pull-up and {pull_down} in the pull-down")
    return None


def main():
    parser = argparse.ArgumentParser(description="Derive the approved ASAP7 cell list from the installed Liberty.")
    parser.add_argument("--lib-dir", type=Path, required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", type=Path, required=True, help="folder for approved.txt and dont_use.txt")
    args = parser.parse_args()

    approved = []
    removed = []
    for path in liberty_files(args.lib_dir, args.corner):
        print(f"approved_cells: reading {path.name}")
        for name, body in read_cells(path):
            rule = judge(name, body)
            if rule:
                removed.append((name, rule))
            else:
                approved.append(name)

    if not approved:
        sys.exit("approved_cells: no cell read")
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "approved.txt").write_text("".join(f"{name}\n" for name in sorted(approved)))
    (args.out / "dont_use.txt").write_text("".join(f"{name}\t{rule}\n" for name, rule in sorted(removed)))

    # Summarize the rules
    by_rule = {}
    for name, rule in removed:
        by_rule.setdefault(rule.split(":")[0], []).append(name)
    print(f"approved_cells: {len(approved)} approved, {len(removed)} removed")
    for rule, names in sorted(by_rule.items()):
        print(f"approved_cells:   {len(names):4d} removed as {rule}")


if __name__ == "__main__":
    main()
