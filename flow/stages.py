#!/usr/bin/env python3
import argparse
import datetime
import glob
import hashlib
import json
import os
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

FLOW = os.path.dirname(os.path.abspath(__file__))
TABLE = os.path.join(FLOW, "stages.toml")

# The stamp machinery is left out of every key, so that changing it does not start the flow again.
MACHINERY = {"flow/stages.py", "flow/stages.toml"}


def fail(message):
    print(message, file=sys.stderr, flush=True)
    sys.exit(1)


def say(message):
    print(message, flush=True)


def digest_file(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def files_below(folder):
    found = []
    for base, folders, names in os.walk(folder):
        folders[:] = sorted(name for name in folders if not name.startswith(".") and name != "__pycache__")
        found += [os.path.join(base, name) for name in names if not name.startswith(".") and not name.endswith(".pyc")]
    return sorted(found)


class Stages:
    def __init__(self, root, stamps, settings):
        with open(TABLE, "rb") as handle:
            table = tomllib.load(handle)
        self.root = root
        self.stamps = stamps
        self.names = dict(table["paths"])
        self.names.update(settings)
        self.tool_commands = table["tools"]
        self.sets = table["sets"]
        self.environment = table["environment"]
        self.table = {}
        for stage in table["stage"]:
            self.table[stage["name"]] = stage
        for stage in self.table.values():
            after = stage.get("after")
            if after and after not in self.table:
                fail(f"stages: {stage['name']} comes after {after}, which is not a stage")
        self.keys = {}
        self.versions = {}
        self.trees = {}
        self.hashes = {}

    def expand(self, text):
        try:
            return text.format_map(self.names)
        except KeyError as missing:
            fail(f"stages: {text} names {missing}, which is neither a path nor a setting")

    def stage(self, name):
        if name not in self.table:
            fail(f"stages: no stage {name} (flow/stages.toml)")
        return self.table[name]

    def outputs(self, stage):
        return [self.expand(path) for path in stage.get("outputs", [])]

    def held(self, stage):
        return [self.expand(path) for path in stage.get("held", [])]

    def command(self, stage):
        return self.expand(stage["command"])

    # KEY
    def version(self, tool):
        if tool not in self.versions:
            try:
                result = subprocess.run(shlex.split(self.tool_commands[tool]), capture_output=True, text=True,
                                        timeout=60)
                lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
                self.versions[tool] = lines[0] if lines else "no version printed"
            except (OSError, subprocess.TimeoutExpired) as error:
                self.versions[tool] = f"not run ({error.__class__.__name__})"
        return self.versions[tool]

    def file_hash(self, path):
        if path not in self.hashes:
            self.hashes[path] = digest_file(path)
        return self.hashes[path]

    def outside(self, entry):
        variable, _, rest = entry[1:].partition("/")
        base = os.environ.get(variable)
        if not base:
            fail(f"stages: {variable} is not set, and {entry} is read from it")
        path = os.path.join(base, rest)
        if entry not in self.trees:
            files = files_below(path) if os.path.isdir(path) else [path] if os.path.isfile(path) else []
            sha = hashlib.sha256()
            for file in files:
                sha.update(f"{os.path.relpath(file, path)} {self.file_hash(file)}\n".encode())
            self.trees[entry] = f"tree {entry} {len(files)} {sha.hexdigest()}"
        return [self.trees[entry]]

    def inside(self, entry):
        path = os.path.join(self.root, entry)
        if any(character in entry for character in "*?["):
            matches = sorted(glob.glob(path))
        else:
            matches = [path] if os.path.exists(path) else []
        files = []
        for match in matches:
            files += files_below(match) if os.path.isdir(match) else [match]
        lines = []
        for file in files:
            relative = os.path.relpath(file, self.root)
            if relative not in MACHINERY:
                lines.append(f"file {relative} {self.file_hash(file)}")
        return lines or [f"missing {entry}"]

    def input_lines(self, stage):
        entries = []
        for entry in stage.get("inputs", []):
            if entry.startswith("@"):
                entries += self.sets[entry[1:]]
            else:
                entries.append(entry)
        lines = set()
        for entry in entries:
            lines.update(self.outside(entry) if entry.startswith("$") else self.inside(entry))
        return sorted(lines)

    def key_lines(self, name):
        stage = self.stage(name)
        after = stage.get("after")
        lines = [f"stage {name}", f"after {after} {self.key(after)}" if after else "after -"]
        lines.append("command " + self.command(stage).replace(self.root + "/", ""))
        lines += [f"environment {variable}={os.environ.get(variable, '')}" for variable in self.environment]
        lines += [f"tool {tool} {self.version(tool)}" for tool in stage.get("tools", [])]
        return lines + self.input_lines(stage)

    def key(self, name):
        if name not in self.keys:
            lines = self.key_lines(name)
            self.keys[name] = (hashlib.sha256("\n".join(lines).encode()).hexdigest(), lines)
        return self.keys[name][0]

    # STAMPS
    def stamp_path(self, name):
        return os.path.join(self.stamps, name)

    def read_stamp(self, name):
        try:
            with open(self.stamp_path(name)) as handle:
                return json.load(handle)
        except (OSError, ValueError):
            return None

    def write_stamp(self, name, how):
        stage = self.stage(name)
        record = {
            "key": self.key(name),
            "how": how,
            "written": now(),
            "held": {path: digest_file(os.path.join(self.root, path)) for path in self.held(stage)},
            "inputs": self.keys[name][1],
        }
        os.makedirs(self.stamps, exist_ok=True)
        partial = self.stamp_path(name) + ".part"
        with open(partial, "w") as handle:
            json.dump(record, handle, indent=1)
        os.replace(partial, self.stamp_path(name))

    def record(self, name, event, detail=""):
        os.makedirs(self.stamps, exist_ok=True)
        line = f"{now()} {name} {event} {self.key(name)[:12]}" + (f" {detail}" if detail else "")
        with open(os.path.join(self.stamps, "record.log"), "a") as handle:
            handle.write(line + "\n")

    def later(self, name):
        found = []
        for stage in self.table.values():
            after = stage.get("after")
            if after == name:
                found += [stage["name"]] + self.later(stage["name"])
        return found

    # DECISION
    def changes(self, old, new):
        def label(line):
            words = line.split(" ")
            if words[0] in ("file", "tree", "tool", "missing"):
                return " ".join(words[:2])
            return line.split("=")[0] if words[0] == "environment" else words[0]

        def text(label):
            kind, _, rest = label.partition(" ")
            names = {"after": "the stage before", "command": "the command", "stage": "the stage's name"}
            return names.get(kind, f"{rest} version" if kind == "tool" else rest)

        before = {label(line): line for line in old}
        after = {label(line): line for line in new}
        named = list(dict.fromkeys(text(name) for name in sorted(set(before) | set(after))
                                   if before.get(name) != after.get(name)))
        return ", ".join(named[:3]) + (f" and {len(named) - 3} more" if len(named) > 3 else "")

    def decide(self, name):
        stage = self.stage(name)
        stamp = self.read_stamp(name)
        if stamp is None:
            return False, "no stamp"
        if stamp.get("key") != self.key(name):
            changed = self.changes(stamp.get("inputs", []), self.keys[name][1])
            return False, f"inputs changed ({changed})" if changed else "its stamp's key does not match the inputs it lists"
        missing = [path for path in self.outputs(stage) if not os.path.isfile(os.path.join(self.root, path))]
        if missing:
            shown = ", ".join(missing[:2]) + (f" and {len(missing) - 2} more" if len(missing) > 2 else "")
            return False, f"outputs missing ({shown})"
        for path, sha in stamp.get("held", {}).items():
            full = os.path.join(self.root, path)
            if not os.path.isfile(full) or digest_file(full) != sha:
                return False, f"{path} changed since the stamp"
        return True, "inputs unchanged"

    def ancestors_current(self, name):
        after = self.stage(name).get("after")
        while after:
            current, reason = self.decide(after)
            if not current:
                return after, reason
            after = self.stage(after).get("after")
        return None, None

    # ACTIONS
    def keep(self, name):
        stamp_time = time.time()
        for path in self.outputs(self.stage(name)):
            os.utime(os.path.join(self.root, path), (stamp_time, stamp_time))
        say(f"stage {name}: inputs unchanged (key {self.key(name)[:12]}), kept")
        self.record(name, "kept")

    def run(self, name):
        stage = self.stage(name)
        current, reason = self.decide(name)
        before, before_reason = self.ancestors_current(name)
        if before:
            say(f"stage {name}: stage {before} before it is not done ({before_reason})")
            self.record(name, "refused", f"{before} not done")
            return 1
        if current:
            self.keep(name)
            return 0

        say(f"stage {name}: {reason}, running")
        for later in [name] + self.later(name):
            if os.path.exists(self.stamp_path(later)):
                os.remove(self.stamp_path(later))
                if later != name:
                    self.record(later, "cleared", f"{name} runs again")
        for path in self.outputs(stage):
            full = os.path.join(self.root, path)
            if os.path.isfile(full):
                os.remove(full)
        for source, target in stage.get("restore", []):
            source, target = self.expand(source), self.expand(target)
            if not os.path.isfile(os.path.join(self.root, source)):
                say(f"stage {name}: {source} is missing, so {target} cannot be put back")
                self.record(name, "failed", f"{source} missing")
                return 1
            shutil.copyfile(os.path.join(self.root, source), os.path.join(self.root, target))
        self.record(name, "started", reason)

        command = self.command(stage)
        say(command)
        status = subprocess.call(shlex.split(command), cwd=self.root)
        if status != 0:
            say(f"stage {name}: failed (exit {status}), not stamped")
            self.record(name, "failed", f"exit {status}")
            return status
        missing = [path for path in self.outputs(stage) if not os.path.isfile(os.path.join(self.root, path))]
        if missing:
            say(f"stage {name}: ended without {', '.join(missing)}, not stamped")
            self.record(name, "failed", "outputs missing")
            return 1
        self.write_stamp(name, "ran")
        say(f"stage {name}: done (key {self.key(name)[:12]}), stamped")
        self.record(name, "ran")
        return 0

    def adopt(self, names):
        missing = []
        for name in names:
            missing += [f"{name}: {path}" for path in self.outputs(self.stage(name)) + self.held(self.stage(name))
                        if not os.path.isfile(os.path.join(self.root, path))]
            after = self.stage(name).get("after")
            if after and after not in names and not self.decide(after)[0]:
                missing.append(f"{name}: stage {after} before it has no current stamp")
        if missing:
            for line in missing:
                say(f"adopt: missing {line}")
            fail(f"adopt: {len(missing)} missing, no stamp written")
        for name in names:
            self.write_stamp(name, "adopted")
            self.record(name, "adopted")
            say(f"stage {name}: adopted (key {self.key(name)[:12]})")


def now():
    return datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def keep_going():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "k" in flags[0]


def main():
    parser = argparse.ArgumentParser(prog="stages.py")
    parser.add_argument("--root", default=os.path.dirname(FLOW))
    parser.add_argument("--stamps", help="stamp folder (default: build/stamps under the root)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--current", action="store_true", help="status: fail when a stage would run")
    parser.add_argument("action", choices=["run", "status", "adopt", "keys"])
    parser.add_argument("names", nargs="*")
    options = parser.parse_args()

    root = os.path.abspath(options.root)
    settings = dict(setting.split("=", 1) for setting in options.set)
    stages = Stages(root, os.path.abspath(options.stamps or os.path.join(root, "build", "stamps")), settings)
    names = options.names or list(stages.table)
    for name in names:
        stages.stage(name)

    if options.action == "keys":
        for name in names:
            say(f"{name} {stages.key(name)}")

    elif options.action == "status":
        stale = set()
        for name in names:
            after = stages.stage(name).get("after")
            current, reason = stages.decide(name)
            if after in stale:
                current, reason = False, f"stage {after} before it will run"
            if not current:
                stale.add(name)
            state = f"kept (key {stages.key(name)[:12]})" if current else f"will run: {reason}"
            say(f"stage {name}: {state}")
        if options.current and stale:
            fail(f"stages: {len(stale)} of {len(names)} would run")

    elif options.action == "adopt":
        stages.adopt(names)

    else:
        failures = 0
        for name in names:
            status = stages.run(name)
            if status:
                failures += 1
                if not keep_going():
                    sys.exit(status)
        if failures:
            sys.exit(1)


if __name__ == "__main__":
    main()
