#!/usr/bin/env python3
import argparse
import csv
import io
import shutil
import subprocess
import sys
from pathlib import Path

PORTS = {
    "u_event.u_write_rules": "event_sram port 0 (write_select)",
    "u_event.u_read_rules": "event_sram port 1 (read_select)",
    "u_coef.u_port0_rules": "coef_sram port 0 (port0_select)",
    "u_coef.u_port1_rules": "coef_sram port 1 (port1_select)",
}

RULES = {
    "selected_cycle": "enabled in every selected cycle",
    "closing_cycle": "enabled in the cycle after each selected cycle",
    "reset_cycle": "enabled in every cycle of reset",
    "idle_cycle": "enabled in no other cycle but the first after reset",
}

# Property-directed reachability proves each assertion for every reachable state or gives a trace, and keeps
# going after the first failure so that every rule gets a result.
PROOF = """[options]
mode prove
timeout {timeout}

[engines]
abc --keep-going pdr

[script]
read_slang --top sram_gates {sources}
prep -top sram_gates

[files]
{files}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("sources", nargs="+", type=Path)
    args = parser.parse_args()

    # PROOF SETUP
    if shutil.which("sby") is None:
        print("FAIL: sby is not installed")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    missing = [str(source) for source in args.sources if not source.is_file()]
    if missing:
        print(f"FAIL: missing source {' '.join(missing)}")
        return 1
    config = args.work / "sram_gates.sby"
    config.write_text(PROOF.format(
        timeout=args.timeout,
        sources=" ".join(source.name for source in args.sources),
        files="\n".join(str(source.resolve()) for source in args.sources)))

    # PROOF
    proof_dir = args.work / "proof"
    proof_log = args.work / "sby.log"
    with proof_log.open("w") as log:
        run = subprocess.run(["sby", "-f", "-j", "1", "-d", str(proof_dir), str(config)],
                             stdout=log, stderr=subprocess.STDOUT)
    print(f"proof log {proof_log}, sby exit {run.returncode}")

    # RESULTS
    status = subprocess.run(["sby", "--status", "--statusfmt", "csv", str(proof_dir)],
                            capture_output=True, text=True)
    # The status command prints a summary before the table.
    table = status.stdout[status.stdout.find("time,task_name,"):] if "time,task_name," in status.stdout else ""
    results = {}
    for row in csv.DictReader(io.StringIO(table)):
        name = row["name"].replace("\\", "")
        results[name] = row

    failed = 0
    for port, port_text in PORTS.items():
        for rule, rule_text in RULES.items():
            row = results.get(f"sram_gates.{port}.{rule}")
            if row is None:
                print(f"FAIL: {port_text} {rule}: no result from the prover, {rule_text}")
                failed += 1
            elif row["status"] == "PASS":
                print(f"PASS: {port_text} {rule}: proved, {rule_text}")
            else:
                if row["status"] == "FAIL":
                    outcome = f"fails at step {row['depth']}"
                else:
                    outcome = row["status"].lower()
                trace = f", trace {row['trace']}" if row["trace"] else ""
                print(f"FAIL: {port_text} {rule}: {outcome}, {rule_text}{trace}")
                failed += 1

    if run.returncode != 0 and not failed:
        print(f"FAIL: proof ended with sby exit {run.returncode}, see {proof_log}")
        failed += 1
    if failed:
        print(f"FAIL: {failed} of {len(PORTS) * len(RULES)} clock gate rules not proved")
        return 1
    print(f"PASS: all {len(PORTS) * len(RULES)} clock gate rules proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
