import hashlib
import os
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path


class CheckError(Exception):
    pass


def finish(name, passed, figure, details=()):
    for line in details:
        print(f"  {line}")
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def guard(name, body):
    """Runs the check; an error of any kind, a missing file or a crash of the check itself is a failure."""
    try:
        return body()
    except CheckError as error:
        return finish(name, False, str(error))
    except Exception as error:
        return finish(name, False, f"crashed: {type(error).__name__}: {error}")


def run(command, log, timeout, cwd=None):
    """Runs a command given as one string, with its output in log; a non-zero exit or a time-out raises. The
    command runs in a process group of its own, so a time-out also ends the compilers that a build starts."""
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=output, stderr=subprocess.STDOUT, cwd=cwd,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f"can't run {command}: {error}")
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"timed out after {timeout} s: {shlex.split(command)[0]} (log {log})")
    if process.returncode != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        for line in tail:
            print(f"  | {line}", file=sys.stderr)
        raise CheckError(f"exit {process.returncode} from {shlex.split(command)[0]} (log {log})")
    return time.monotonic() - start


def digest(paths, extra=""):
    hashed = hashlib.sha256(extra.encode())
    for path in paths:
        hashed.update(str(path).encode())
        hashed.update(Path(path).read_bytes())
    return hashed.hexdigest()
