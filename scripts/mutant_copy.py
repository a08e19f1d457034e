#!/usr/bin/env python3
"""usage: mutant_copy.py MUTANTS_FILE NAME SOURCE_DIR OUT_DIR

Copies SOURCE_DIR's rtl and tb to OUT_DIR with the text replacement of mutant NAME (a line of
MUTANTS_FILE in the format of a1_mutants.py) and writes OUT_DIR/files.f, SOURCE_DIR/files.f
with its paths moved to the copy. Prints the mutant's run.
"""

import os
import shutil
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    mutants_file, name, source_dir, out_dir = sys.argv[1:]
    source_dir = source_dir.rstrip("/")
    out_dir = out_dir.rstrip("/")

    with open(mutants_file) as stream:
        rows = [line.rstrip("\n").split("\t") for line in stream if line.strip() and not line.startswith("#")]
    found = [fields for fields in rows if fields[0] == name]
    if len(found) != 1:
        raise SystemExit(f"mutant_copy: {name} is named {len(found)} times in {mutants_file}, not once")
    fields = found[0]
    if len(fields) not in (5, 6):
        raise SystemExit(f"mutant_copy: {name} has {len(fields)} fields in {mutants_file}, not 5 or 6")
    _, path, old, new, run = fields[:5]

    # the mutated copy
    shutil.rmtree(out_dir, ignore_errors=True)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(source_dir, part), os.path.join(out_dir, part))
    with open(os.path.join(out_dir, path)) as stream:
        text = stream.read()
    if text.count(old) != 1:
        raise SystemExit(f"mutant_copy: {name}: '{old}' occurs {text.count(old)} times in {path}, not once")
    with open(os.path.join(out_dir, path), "w") as stream:
        stream.write(text.replace(old, new))

    # file list with the copy's paths
    with open(os.path.join(source_dir, "files.f")) as stream:
        listed = [line.strip() for line in stream if line.strip()]
    moved = []
    for line in listed:
        if not line.startswith(source_dir + "/"):
            raise SystemExit(f"mutant_copy: {line} in {source_dir}/files.f is not under {source_dir}")
        moved.append(out_dir + line[len(source_dir):])
    with open(os.path.join(out_dir, "files.f"), "w") as stream:
        stream.write("\n".join(moved) + "\n")

    print(run)


if __name__ == "__main__":
    main()
