# Sign-off's inputs against the build that the hand-off reads

import argparse
import hashlib
import json
import os
import sys


# Return a file's SHA-256
def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the build folder that holds the levels and signoff/")
    parser.add_argument("levels", nargs="+")
    options = parser.parse_args()
    failures = []

    # Compare every built file that each level's sign-off read
    for level in options.levels:
        report_path = os.path.join(options.build, "signoff", level, "report.json")
        try:
            with open(report_path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as problem:
            sys.exit(f"Error: cannot read {report_path}: {problem}")
        print(f"{level}: sign-off verdict {report.get('verdict', 'missing')} in {report_path}")
        checked = 0
        for name, expected in sorted(report.get("inputs", {}).items()):
            if not name.startswith("build/"):
                continue
            path = os.path.join(options.build, name[len("build/"):])
            if not os.path.isfile(path):
                failures.append(f"{path} is missing")
            elif digest(path) != expected:
                failures.append(f"{path} is not the file that {level}'s sign-off read")
            else:
                checked += 1
        if checked == 0 and not failures:
            failures.append(f"{report_path} lists no built input")
        print(f"{level}: {checked} built inputs are the files that sign-off read")

    for failure in failures:
        print(f"Error: {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
