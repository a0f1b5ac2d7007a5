"""Judge the build order of make signoff from test-signoff-order's log.

The log holds one "NAME start|end SECONDS" line for each stub step. It
passes when release 2.0's route ran beside release 1.0's flow, ECO 1's
stage started after release 2.0's route ended, and the dispatch of the
sign-offs started after every build step ended. A missing step, a step
without an end or an unparsed line fails.
"""

import sys

STEPS = ("v2_route", "v2_finish", "r1_build", "eco1_build", "dispatch")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_order.py ORDER_LOG")
    times = {}
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in STEPS or fields[1] not in ("start", "end"):
                sys.exit(f"test-signoff-order: FAIL: line {number} not understood: {line.rstrip()}")
            key = (fields[0], fields[1])
            if key in times:
                sys.exit(f"test-signoff-order: FAIL: {fields[0]} {fields[1]} twice")
            times[key] = float(fields[2])
    for step in STEPS:
        for edge in ("start", "end"):
            if (step, edge) not in times:
                sys.exit(f"test-signoff-order: FAIL: no {edge} of {step}")
    failures = []
    if times[("eco1_build", "start")] < times[("v2_route", "end")]:
        failures.append("ECO 1's stage started before release 2.0's route ended")
    if times[("v2_route", "start")] > times[("r1_build", "end")]:
        failures.append("release 2.0's route did not run beside release 1.0's flow")
    last_build = max(times[(step, "end")] for step in STEPS if step != "dispatch")
    if times[("dispatch", "start")] < last_build:
        failures.append("the sign-offs started before every build ended")
    for failure in failures:
        print(f"test-signoff-order: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("test-signoff-order: PASS, ECO 1's stage started after release 2.0's route, "
          "which ran beside release 1.0's flow, and the sign-offs after every build")


if __name__ == "__main__":
    main()
