#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# The walker's Liberty views must match its extracted timing within 10 ps on every port path, so the top's slack from
# its views must match the flat slack within the same margin.
MATCH_PS = 10.0
COMPARED = ["top_setup", "top_hold", "into_walkers_setup", "into_walkers_hold"]


def session(scope, mode, corner, out):
    env = dict(os.environ, FLAT_SCOPE=scope, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=out)
    log = os.path.join(out, f"{scope}_{mode}_{corner}.log")
    with open(log, "w") as handle:
        command = ["sta", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")]
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    with open(log) as handle:
        text = handle.read()
    figures = {}
    for name, value in re.findall(r"^figure (\S+) (\S+)", text, re.M):
        figures[name] = None if value == "none" else float(value)
    verdicts = re.findall(r"^(ok  |FAIL) (.*)$", text, re.M)
    finished = re.search(rf"^flat timing {scope} {mode} {corner}: (\d+) failures", text, re.M)
    return scope, mode, corner, code, figures, verdicts, finished is not None, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scopes", default="walker,flat,views")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "flat"))
    options = parser.parse_args()
    out = os.path.abspath(options.out)
    os.makedirs(out, exist_ok=True)

    runs = [(scope, mode, corner) for scope in options.scopes.split(",") for mode in options.modes.split(",")
            for corner in options.corners.split(",")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda run: session(*run, out), runs))

    failures = 0
    figures = {}
    for scope, mode, corner, code, found, verdicts, finished, log in results:
        for verdict, detail in verdicts:
            print(f"{verdict} {detail}")
            failures += verdict == "FAIL"
        if not finished or (code and not any(verdict == "FAIL" for verdict, _ in verdicts)):
            print(f"FAIL {scope} {mode} {corner}: the session did not finish, see {os.path.relpath(log, ROOT)}")
            failures += 1
        figures[scope, mode, corner] = found

    # VIEWS AGAINST FLAT
    for mode in options.modes.split(","):
        for corner in options.corners.split(","):
            flat = figures.get(("flat", mode, corner))
            views = figures.get(("views", mode, corner))
            if flat is None or views is None:
                continue
            if not flat or not views:
                print(f"FAIL {mode} {corner}: views and flat timing not compared, a session gave no figures")
                failures += 1
                continue
            if flat.get("reference") is not None and views.get("reference") is not None:
                print(f"note {mode} {corner} port reference: views {views['reference']:.1f} ps, "
                      f"flat {flat['reference']:.1f} ps, difference {views['reference'] - flat['reference']:+.1f} ps")
            for name in COMPARED:
                if flat.get(name) is None or views.get(name) is None:
                    print(f"FAIL {mode} {corner} {name}: no figure from "
                          f"{'the flat session' if flat.get(name) is None else 'the views session'}")
                    failures += 1
                    continue
                difference = views[name] - flat[name]
                line = (f"{mode} {corner} {name}: views {views[name]:.1f} ps, flat {flat[name]:.1f} ps, "
                        f"difference {difference:+.1f} ps (limit {MATCH_PS:.0f})")
                if abs(difference) > MATCH_PS:
                    print(f"FAIL {line}")
                    failures += 1
                else:
                    print(f"ok   {line}")

    # SUMMARY
    summary = []
    for scope in options.scopes.split(","):
        chosen = {key: value for key, value in figures.items() if key[0] == scope}
        for name, pick in (("setup", min), ("hold", min), ("register_setup", min), ("register_hold", min),
                           ("insertion", max), ("skew", max)):
            values = [(found[name], key) for key, found in chosen.items() if found.get(name) is not None]
            if values:
                value, key = pick(values)
                summary.append(f"{scope} {name} {value:.1f} ps ({key[1]} {key[2]})")
    print(f"flat timing: {', '.join(summary) if summary else 'no figures'}; {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
