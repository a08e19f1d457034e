#!/usr/bin/env python3
"""usage: a1_mutants.py MUTANTS_FILE SOURCE_DIR OUT_DIR"""

import json
import os
import shutil
import subprocess
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    mutants_file, source_dir, out_dir = sys.argv[1:]
    with open("design_a1.json") as stream:
        design = json.load(stream)

    survivors = []
    with open(mutants_file) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines:
        raise SystemExit(f"a1_mutants: no mutant in {mutants_file}")

    for line in lines:
        fields = line.split("\t")
        if len(fields) != 5:
            raise SystemExit(f"a1_mutants: a line of {mutants_file} has {len(fields)} fields, not 5: {line}")
        name, path, old, new, run = fields

        # the mutated copy
        folder = os.path.join(out_dir, name)
        shutil.rmtree(folder, ignore_errors=True)
        for part in ("rtl", "tb"):
            shutil.copytree(os.path.join(source_dir, part), os.path.join(folder, part))
        with open(os.path.join(folder, path)) as stream:
            text = stream.read()
        if text.count(old) != 1:
            raise SystemExit(f"a1_mutants: {name}: '{old}' occurs {text.count(old)} times in {path}, not once")
        with open(os.path.join(folder, path), "w") as stream:
            stream.write(text.replace(old, new))

        # a design and configuration that name the copy and the one run
        mutated = json.loads(json.dumps(design).replace(source_dir.rstrip("/") + "/", folder + "/"))
        mutated["bench"]["plusargs"] = [f"+test={run}"]
        with open(os.path.join(folder, "design.json"), "w") as stream:
            json.dump(mutated, stream, indent=2)
        with open(os.path.join(folder, "wpq.toml"), "w") as stream:
            stream.write(f'include = "signoff/wpq.limits.toml"\ndesign = "{folder}/design.json"\n\n'
                         '[[macro]]\nname = "fakeram_256x128"\n\n[[macro]]\nname = "fakeram7_256x32"\n')

        result = subprocess.run(["signoff", "run", f"{folder}/wpq.toml", "--only", "bench", "--out", f"{folder}/signoff"],
                                capture_output=True, text=True)
        verdicts = [row for row in result.stdout.splitlines() if row.split()[:2] in (["FAIL", "bench"], ["PASS", "bench"], ["ERROR", "bench"])]
        if not verdicts:
            raise SystemExit(f"a1_mutants: {name}: no bench verdict\n{result.stdout[-2000:]}")
        verdict = verdicts[0].split()[0]
        if verdict == "ERROR":
            raise SystemExit(f"a1_mutants: {name}: the bench did not run\n{result.stdout[-2000:]}")
        caught = verdict == "FAIL"
        print(f"a1_mutants: {name} ({path}, run {run}): {'caught' if caught else 'survived'}")
        if not caught:
            survivors.append(name)

    if survivors:
        print(f"a1_mutants: {len(survivors)} of {len(lines)} survived: {', '.join(survivors)}")
        sys.exit(1)
    print(f"a1_mutants: all {len(lines)} caught")


if __name__ == "__main__":
    main()
