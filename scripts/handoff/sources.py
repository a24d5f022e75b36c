#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def relative(path):
    return os.path.relpath(os.path.abspath(path), ROOT)


def signed_off_text(path, expected):
    """The file's contents as sign-off read them: the working copy, or the newest commit that held them."""
    with open(os.path.join(ROOT, path), "rb") as stream:
        data = stream.read()
    if hashlib.sha256(data).hexdigest() == expected:
        return data, "the working copy"
    revisions = subprocess.run(["git", "-C", ROOT, "log", "--format=%H", "--", path],
                               capture_output=True, text=True, check=True).stdout.split()
    for revision in revisions:
        shown = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{path}"], capture_output=True)
        if shown.returncode == 0 and hashlib.sha256(shown.stdout).hexdigest() == expected:
            return shown.stdout, f"commit {revision[:7]}"
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="mode SDCs, from the project's root")
    parser.add_argument("--sdc-out", required=True, help="folder for the mode SDCs as signed off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The views come from the database that sign-off judged, so the run that
    # extracted the SPEF must name this variant's files with the same contents.
    run = os.path.dirname(os.path.abspath(args.spef.rstrip("/")))
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        sys.exit(f"sources: no sign-off report beside {args.spef}: {error}")
    inputs = {relative(os.path.join(ROOT, path)): value for path, value in report.get("inputs", {}).items()}

    files = {}
    problems = []
    unread = []
    for name in ("6_final.odb", "6_final.gds"):
        path = os.path.join(args.results, name)
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        key = relative(path)
        files[key] = digest(path)
        if key not in inputs:
            # a run of the parasitics alone reads the database but not the GDS
            if name == "6_final.odb":
                problems.append(f"sign-off run {os.path.basename(run)} did not read {key}")
            else:
                unread.append(key)
        elif inputs[key] != files[key]:
            problems.append(f"{key} changed after sign-off run {os.path.basename(run)} read it")
    for corner in args.corners:
        path = os.path.join(args.spef, corner + ".spef")
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
            continue
        with open(path) as stream:
            head = [stream.readline() for _ in range(3)]
        if '*DESIGN "usrx"' not in "".join(head):
            problems.append(f"{path} is not a SPEF of usrx")
        files[relative(path)] = digest(path)

    # the mode SDCs as sign-off read them, since the working copies may have moved on
    constraints = {}
    os.makedirs(args.sdc_out, exist_ok=True)
    for path in args.sdc:
        if path not in inputs:
            problems.append(f"sign-off run {os.path.basename(run)} did not read {path}")
            continue
        data, origin = signed_off_text(path, inputs[path])
        if data is None:
            problems.append(f"neither the working copy nor any commit of {path} is the one that "
                            f"sign-off run {os.path.basename(run)} read")
            continue
        # rewritten only when it changes, so that the views built from it stay current
        target = os.path.join(args.sdc_out, os.path.basename(path))
        if not os.path.exists(target) or open(target, "rb").read() != data:
            with open(target, "wb") as stream:
                stream.write(data)
        constraints[path] = origin
        files[path] = inputs[path]
    if problems:
        sys.exit("sources: " + "\n  ".join(problems))

    manifest = {
        "variant": os.path.basename(os.path.abspath(args.results)),
        "signoff_run": os.path.basename(run),
        "signoff_folder": relative(run),
        "signoff_verdict": report.get("verdict"),
        "files": files,
        "constraints": constraints,
        "not_read_by_signoff": unread,
    }
    with open(args.out, "w") as stream:
        json.dump(manifest, stream, indent=1)
        stream.write("\n")
    print(f"sources: variant {manifest['variant']}, sign-off run {manifest['signoff_run']} "
          f"({manifest['signoff_verdict']}), {len(files)} files")
    for path in unread:
        print(f"sources: sign-off run {manifest['signoff_run']} did not read {path}, which is copied as it stands")
    for path, origin in constraints.items():
        print(f"sources: {path} as signed off, from {origin}")


main()
