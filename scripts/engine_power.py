#!/usr/bin/env python3
"""Write the engine's power for its cluster's sign-off from the engine's own sign-off run."""

import argparse
import json
import math
import sys


def engine_power(report_path):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("cannot read %s: %s" % (report_path, error))
    if report.get("verdict") not in ("SIGNOFF PASS", "PASS"):
        sys.exit("%s: the engine's run did not pass (%s)" % (report_path, report.get("verdict")))
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        sys.exit("%s: no power figure" % report_path)
    return report, power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the engine's sign-off run")
    parser.add_argument("output", help="the configuration part that the cluster includes")
    parser.add_argument("--run", required=True, help="the run's name, for the comment")
    parser.add_argument("--check", action="store_true", help="fail if the file differs instead of writing it")
    arguments = parser.parse_args()

    report, power = engine_power(arguments.report)
    rounded = math.ceil(power * 10 - 1e-9) / 10
    text = (
        "# written by scripts/engine_power.py from the engine's sign-off run %s:\n"
        "# %.2f mW at %s on the workload, rounded up to 0.1 mW\n"
        "[power.macro_mw]\n"
        "sequencer_engine = %.1f\n" % (arguments.run, power, "TT", rounded)
    )
    if arguments.check:
        try:
            committed = open(arguments.output).read()
        except OSError as error:
            sys.exit("cannot read %s: %s" % (arguments.output, error))
        value = None
        for line in committed.splitlines():
            if line.startswith("sequencer_engine ="):
                value = float(line.split("=")[1])
        if value is None:
            sys.exit("%s: no engine power" % arguments.output)
        if abs(value - rounded) > 1e-9:
            print("FAIL engine power: %s gives %.1f mW, the engine's run %.1f mW" % (arguments.output, value, rounded))
            sys.exit(1)
        print("PASS engine power: %.1f mW in %s, as the engine's run gives" % (value, arguments.output))
        return
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("wrote %s: %.1f mW" % (arguments.output, rounded))


if __name__ == "__main__":
    main()
