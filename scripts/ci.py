#!/usr/bin/env python3
import os
import subprocess
import sys
import time

STEPS = [
    ("signoff qgroup function", "signoff run signoff/qgroup.toml -j 14 --only lock,design,bench,coverage,mutants"),
    ("signoff evsched function", "signoff run signoff/evsched.toml -j 14 --only lock,design,bench,coverage,mutants"),
    ("synthesis qgroup", "make synth-qgroup"),
    ("placement qgroup", "make qgroup-place"),
    ("constraints and placement qgroup", "make -f flow/ci.mk LEVEL=qgroup stage-check"),
    ("floorplan and scan targets qgroup", "make qgroup-check"),
    ("equivalence qgroup placed netlist", "make equiv EQUIV_NETLIST=build/qgroup/place.v"),
    ("signoff qgroup early", "signoff run signoff/qgroup.toml --early build/qgroup/place.def"),
    # The top's constraints name the scan ports' paths, which exist only once the chains are stitched, so its
    # early check reads the placed top.
    ("placement evsched", "make -f flow/flow.mk evsched-report"),
    ("signoff evsched early", "signoff run signoff/evsched.toml --early build/evsched/place.def"),
]


def main():
    os.makedirs("build/ci", exist_ok=True)
    only = sys.argv[1:]
    passed = failed = 0
    for name, command in STEPS:
        if only and not any(word in name for word in only):
            continue
        log = "build/ci/" + name.replace(" ", "_") + ".log"
        start = time.time()
        with open(log, "w") as out:
            result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT)
        seconds = time.time() - start
        with open(log) as out:
            lines = out.read().splitlines()
        verdict = [line for line in lines if line.startswith("SIGNOFF ")]
        ok = result.returncode == 0 and not any(line.startswith(("SIGNOFF FAIL", "SIGNOFF ERROR")) for line in verdict)
        status = "PASS" if ok else "FAIL"
        print(f"{status}  {name}  ({seconds:.0f} s)  {verdict[-1] if verdict else ''}".rstrip(), flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            print("\n".join("    " + line for line in lines[-25:]), flush=True)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
