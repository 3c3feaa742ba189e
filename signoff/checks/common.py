# Shared parts of the project's own checks

import os
import re
import shlex
import subprocess
import sys

# Each design's checks build in a folder of their own, named after its flow build folder: the block and
# the derivative share netlist names (7_eco), and a folder left by one design's check broke the other's
# in signoff's partial copy of the project.
BUILD = os.path.join("build", "checks", os.path.basename(os.path.normpath(os.environ.get("FLOW_BUILD") or "build/tsurugi_pss")))
THREADS = int(os.environ.get("CHECK_THREADS", "4"))
CHECK_LINE = re.compile(r"^CHECK (\S+) (\S+) (\S+) (PASS|FAIL)$")


class CannotRun(Exception):
    pass


class Report:
    def __init__(self, script):
        self.script = script
        self.failed = False

    def check(self, name, value, limit, passed):
        print(f"CHECK {name} {value} {limit} {'PASS' if passed else 'FAIL'}", flush=True)
        if not passed:
            self.failed = True

    def note(self, text):
        print(f"note: {text}", flush=True)

    def cannot_run(self, reason):
        print(f"CHECK {self.script}_run error ran FAIL", flush=True)
        print(f"error: {reason}", file=sys.stderr, flush=True)
        self.failed = True

    def exit(self):
        sys.exit(1 if self.failed else 0)


def project_root():
    if not os.path.isfile("design.json"):
        raise CannotRun("run from the project's root (design.json not found)")


def build_folder(*parts):
    path = os.path.join(BUILD, *parts)
    os.makedirs(path, exist_ok=True)
    return path


def run(command, log, timeout, cwd=None, env=None):
    # A tool that times out, crashes or exits non-zero stops the check.
    with open(log, "w") as handle:
        handle.write("$ " + " ".join(shlex.quote(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd, env=env)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error}")
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}")
    with open(log) as handle:
        return handle.read()


def require_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"{what} {path} does not exist")
    return path


def main(script, body):
    report = Report(script)
    try:
        project_root()
        body(report)
    except CannotRun as error:
        report.cannot_run(str(error))
    except Exception as error:
        report.cannot_run(f"{type(error).__name__}: {error}")
    report.exit()


# Seen to fail
def self_test(report, script, cases, timeout):
    # Each case runs the script on a bad input and must end non-zero with the named checks reported
    # FAIL; a case that expects PASS is a good input, which must pass whole.
    for case in cases:
        label, arguments, expected = case[:3]
        verdict_wanted = case[3] if len(case) > 3 else "FAIL"
        log = os.path.join(build_folder("self_test"), f"{os.path.basename(script)}_{label}.log")
        command = [sys.executable, script] + arguments
        try:
            output = run(command, log, timeout)
            code = 0
        except CannotRun:
            with open(log) as handle:
                output = handle.read()
            code = 1
        seen = {}
        for line in output.splitlines():
            match = CHECK_LINE.match(line)
            if match:
                seen[match.group(1)] = (match.group(2), match.group(4))
        for name in expected:
            value, verdict = seen.get(name, ("missing", "missing"))
            if verdict_wanted == "FAIL":
                caught = code != 0 and verdict == "FAIL" and value != "error"
                report.check(f"seen_to_fail.{label}.{name}", verdict, "FAIL", caught)
            else:
                report.check(f"seen_to_pass.{label}.{name}", verdict, "PASS", code == 0 and verdict == "PASS")
