#!/usr/bin/env python3
"""usage: a1_mutants.py [--design FILE] [--limits FILE] [--label NAME] [--jobs N] MUTANTS_FILE SOURCE_DIR OUT_DIR

Each mutant is a copy of SOURCE_DIR's rtl and tb with one text replaced, run by the bench on one
run alone. A line of MUTANTS_FILE holds, tab-separated: the name, the file under SOURCE_DIR, the
text, its replacement, the run, and optionally what must catch the mutant: "assertion" (an RTL
assertion's $error comes first in the run's log) or "check" (a BENCH FAIL of the bench's own
checks comes first). The design (default design_a1.json) names SOURCE_DIR's files, and each copy
takes its paths; the limits (default signoff/wpq.limits.toml) are those of the level. With --jobs
N, up to N mutants run at once.
"""

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys

CATCHES = ("assertion", "check")


def first_failure(log_path):
    """The first line of a run's log that tells of a failure, and which kind it is."""
    if not os.path.exists(log_path):
        return None, f"no log {log_path}"
    with open(log_path, errors="replace") as stream:
        for row in stream:
            row = row.rstrip("\n")
            if "BENCH FAIL" in row:
                return "check", row
            if "%Error" in row and "Assertion failed" in row:
                return "assertion", row
            if "%Error" in row or "%Fatal" in row:
                return None, row
    return None, "no failure line in the log"


def run_mutant(args, design, fields):
    name, path, old, new, run = fields[:5]
    folder = os.path.join(args.out_dir, name)

    # the mutated copy
    shutil.rmtree(folder, ignore_errors=True)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(args.source_dir, part), os.path.join(folder, part))
    with open(os.path.join(folder, path)) as stream:
        text = stream.read()
    if text.count(old) != 1:
        raise SystemExit(f"{args.label}: {name}: '{old}' occurs {text.count(old)} times in {path}, not once")
    with open(os.path.join(folder, path), "w") as stream:
        stream.write(text.replace(old, new))

    # a design and configuration that name the copy and the one run
    mutated = json.loads(json.dumps(design).replace(args.source_dir.rstrip("/") + "/", folder + "/"))
    mutated["bench"]["plusargs"] = [f"+test={run}"]
    with open(os.path.join(folder, "design.json"), "w") as stream:
        json.dump(mutated, stream, indent=2)
    with open(os.path.join(folder, "wpq.toml"), "w") as stream:
        stream.write(f'include = "{args.limits}"\ndesign = "{folder}/design.json"\n\n'
                     '[[macro]]\nname = "fakeram_256x128"\n\n[[macro]]\nname = "fakeram7_256x32"\n')

    result = subprocess.run(["signoff", "run", f"{folder}/wpq.toml", "--only", "bench", "--out", f"{folder}/signoff"],
                            capture_output=True, text=True)
    with open(os.path.join(folder, "signoff.log"), "w") as stream:
        stream.write(result.stdout + result.stderr)
    return result.stdout


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("mutants_file")
    parser.add_argument("source_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--design", default="design_a1.json")
    parser.add_argument("--limits", default="signoff/wpq.limits.toml")
    parser.add_argument("--label", default="a1_mutants")
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    if args.jobs < 1:
        raise SystemExit(f"{args.label}: --jobs {args.jobs} is not a number of runs")
    with open(args.design) as stream:
        design = json.load(stream)
    if not os.path.exists(args.limits):
        raise SystemExit(f"{args.label}: no limits file {args.limits}")

    with open(args.mutants_file) as stream:
        lines = [line.rstrip("\n") for line in stream if line.strip() and not line.startswith("#")]
    if not lines:
        raise SystemExit(f"{args.label}: no mutant in {args.mutants_file}")
    mutants = []
    for line in lines:
        fields = line.split("\t")
        if len(fields) not in (5, 6):
            raise SystemExit(f"{args.label}: a line of {args.mutants_file} has {len(fields)} fields, not 5 or 6: {line}")
        if len(fields) == 6 and fields[5] not in CATCHES:
            raise SystemExit(f"{args.label}: {fields[0]}: '{fields[5]}' is not one of {', '.join(CATCHES)}")
        if fields[0] in [mutant[0] for mutant in mutants]:
            raise SystemExit(f"{args.label}: {fields[0]} is named twice in {args.mutants_file}")
        mutants.append(fields)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outputs = list(pool.map(lambda fields: run_mutant(args, design, fields), mutants))

    survivors = []
    wrong = []
    for fields, stdout in zip(mutants, outputs):
        name, path, _, _, run = fields[:5]
        verdicts = [row for row in stdout.splitlines() if row.split()[:2] in (["FAIL", "bench"], ["PASS", "bench"], ["ERROR", "bench"])]
        if not verdicts:
            raise SystemExit(f"{args.label}: {name}: no bench verdict\n{stdout[-2000:]}")
        verdict = verdicts[0].split()[0]
        if verdict == "ERROR":
            raise SystemExit(f"{args.label}: {name}: the bench did not run\n{stdout[-2000:]}")
        caught = verdict == "FAIL"
        print(f"{args.label}: {name} ({path}, run {run}): {'caught' if caught else 'survived'}")
        if not caught:
            survivors.append(name)
            continue

        # what caught it: the first failure in the run's log
        kind, row = first_failure(os.path.join(args.out_dir, name, "signoff", "bench", f"run.test={run}.log"))
        print(f"  {kind or 'unknown'}: {row[:300]}")
        if len(fields) == 6 and kind != fields[5]:
            print(f"{args.label}: {name}: caught by {kind or 'an unknown failure'}, not by {'an' if fields[5] == 'assertion' else 'a'} {fields[5]}")
            wrong.append(name)

    if survivors:
        print(f"{args.label}: {len(survivors)} of {len(mutants)} survived: {', '.join(survivors)}")
    if wrong:
        print(f"{args.label}: {len(wrong)} of {len(mutants)} caught by another failure than stated: {', '.join(wrong)}")
    if survivors or wrong:
        sys.exit(1)
    print(f"{args.label}: all {len(mutants)} caught")


if __name__ == "__main__":
    main()
