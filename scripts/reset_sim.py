#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "agu_top_reset_tb.sv"
RUNS = ("idle", "traffic")


def stop(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=Path, help="sed script applied to a copy of the rtl")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    folder = arguments.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    rtl = [ROOT / name for name in json.loads((ROOT / "designs" / "agu_top.json").read_text())["files"]]
    models = sorted((ROOT / "sim").glob("*.v")) + sorted((ROOT / "sim").glob("*.sv"))

    # a patched copy of the rtl, never the rtl itself
    if arguments.patch:
        copy = folder / "rtl"
        shutil.rmtree(copy, ignore_errors=True)
        copy.mkdir()
        changed = []
        patched = []
        for source in rtl:
            target = copy / source.name
            with open(target, "w") as output:
                subprocess.run(["sed", "-f", str(arguments.patch.resolve()), str(source)], stdout=output, check=True)
            if target.read_text() != source.read_text():
                changed.append(source.name)
            patched.append(target)
        if not changed:
            stop(f"{arguments.patch} changes no rtl file")
        rtl = patched
        print(f"rtl patched by {arguments.patch}: {', '.join(changed)}")

    program = folder / "reset.vvp"
    compiled = subprocess.run(["iverilog", "-g2012", "-o", str(program), "-s", "agu_top_reset_tb",
                               *map(str, rtl), *map(str, models), str(BENCH)],
                              capture_output=True, text=True)
    (folder / "iverilog.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode:
        print(compiled.stderr[-2000:], end="")
        stop(f"iverilog exited with {compiled.returncode}")

    failed = 0
    for run in RUNS:
        log = folder / f"{run}.log"
        try:
            simulated = subprocess.run(["vvp", "-n", str(program), f"+run={run}"], capture_output=True, text=True, timeout=600)
            output = simulated.stdout + simulated.stderr
        except subprocess.TimeoutExpired:
            output = "RESET FAIL vvp ran for 600 s"
        log.write_text(output)
        lines = output.splitlines()
        verdicts = [line for line in lines if line.startswith("RESET ")]
        verdict = " then ".join(verdicts) or "no verdict"
        details = [line for line in lines if line.startswith("X at") or "requests" in line]
        for line in details:
            print(f"      {line}")
        if verdict == "RESET PASS":
            print(f"pass  {run} run: no unknown control output after both resets")
        else:
            print(f"FAIL  {run} run: {verdict}, see {log}")
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
