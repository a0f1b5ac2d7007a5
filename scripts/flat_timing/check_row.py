#!/usr/bin/env python3
"""Row timing check"""

import argparse
import math
import re
import sys

# A model arc may differ from flat timing by 0.5 ps or by 1% of the arc,
# whichever is larger
ABSOLUTE_PS = 0.5
RELATIVE = 0.01

failures = []


def fail(message):
    failures.append(message)
    print(f"check-flat-timing: FAIL {message}")


def stop(message):
    print(f"check-flat-timing: FAIL {message}")
    sys.exit(1)


def number(text, where):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    try:
        return float(text)
    except ValueError:
        stop(f"{where}: '{text}' is not a time")


def read_results(path):
    """Latency, slews, path ends and port slacks of one session."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if not lines or lines[-1] != "end_of_results":
        stop(f"{path} is incomplete")
    results = {"latency": {}, "slew": {}, "ends": [], "ports": {}, "unannotated": None}
    for number_, line in enumerate(lines[:-1], 1):
        fields = line.split("\t")
        where = f"{path}:{number_}"
        kind = fields[0]
        if kind == "latency" and len(fields) == 3:
            results["latency"][fields[1]] = number(fields[2], where)
        elif kind == "slew" and len(fields) == 4:
            results["slew"][fields[1]] = (number(fields[2], where), number(fields[3], where))
        elif kind == "unannotated" and len(fields) == 2:
            results["unannotated"] = int(fields[1])
        elif kind == "end" and len(fields) == 10:
            side, role, slack, start, end, arrival, required, margin, bounded = fields[1:]
            results["ends"].append({"side": side, "role": role, "slack": number(slack, where), "from": start,
                                    "to": end, "arrival": number(arrival, where), "margin": number(margin, where),
                                    "bounded": bounded == "1"})
        elif kind == "port" and len(fields) == 5 and fields[3] == "untimed":
            results["ports"][fields[1]] = {"direction": fields[2], "max": None, "min": None}
        elif kind == "port" and len(fields) == 5:
            results["ports"][fields[1]] = {"direction": fields[2], "max": number(fields[3], where),
                                           "min": number(fields[4], where)}
        else:
            stop(f"{where}: cannot parse '{line}'")
    if not results["ends"] or not results["ports"] or len(results["latency"]) != 2:
        stop(f"{path} holds no path ends, ports or clock latency")
    return results


def copy_of(pin):
    match = re.match(r"(u_unit_\d+)/", pin)
    return match.group(1) if match else None


def check_flat(label, results):
    """Every copy meets setup and hold, inside and at its ports."""
    worst = {}
    for end in results["ends"]:
        copy = copy_of(end["to"]) or copy_of(end["from"])
        if copy is None:
            stop(f"{label}: path {end['from']} to {end['to']} belongs to no copy")
        key = (copy, "setup" if end["side"] == "max" else "hold", end["role"])
        if key not in worst or end["slack"] < worst[key]["slack"]:
            worst[key] = end
    for (copy, check, role), end in sorted(worst.items()):
        line = f"{label} {copy} {check} {role} {end['slack']:+.3f} ps, {end['from']} to {end['to']}"
        if end["slack"] < 0:
            fail(line)
        else:
            print(f"check-flat-timing: {line}")
    copies = {copy for copy, _, _ in worst}
    if not copies:
        stop(f"{label}: no copy timed")
    return worst


def check_models(label, flat, model):
    """Each port's slack through the models against flat timing."""
    arcs = {}
    for end in model["ends"]:
        if end["role"] == "input":
            port, figure = end["from"], abs(end["margin"])
        elif end["role"] == "output":
            port, figure = end["to"], abs(end["arrival"])
        else:
            stop(f"{label}: the model session has an inner path {end['from']} to {end['to']}")
        key = (port, end["side"])
        arcs[key] = {"figure": max(figure, arcs.get(key, {}).get("figure", 0.0)),
                     "bounded": end["bounded"] or arcs.get(key, {}).get("bounded", False)}
    if set(flat["ports"]) != set(model["ports"]):
        stop(f"{label}: the flat and model rows have different ports")

    compared = 0
    skipped = []
    worst = (0.0, None)
    for port in sorted(flat["ports"]):
        for side in ("max", "min"):
            flat_slack = flat["ports"][port][side]
            model_slack = model["ports"][port][side]
            # An infinite slack is an untimed check, such as hold from a
            # reset input
            if flat_slack is not None and math.isinf(flat_slack):
                flat_slack = None
            if model_slack is not None and math.isinf(model_slack):
                model_slack = None
            if flat_slack is None or model_slack is None:
                if flat_slack != model_slack:
                    fail(f"{label} {port} {side}: timed in one row only (flat {flat_slack}, model {model_slack})")
                continue
            arc = arcs.get((port, side))
            if arc is None:
                fail(f"{label} {port} {side}: no model path end names the port")
                continue
            if arc["bounded"]:
                skipped.append(f"{port} {side}")
                continue
            compared += 1
            difference = model_slack - flat_slack
            allowed = max(ABSOLUTE_PS, RELATIVE * arc["figure"])
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, side)
            if abs(difference) > allowed:
                fail(f"{label} {port} {'setup' if side == 'max' else 'hold'}: model {model_slack:+.3f} ps, "
                     f"flat {flat_slack:+.3f} ps, differ by {difference:+.3f} ps (allowed {allowed:.3f})")
    if not compared:
        stop(f"{label}: no port compared")
    print(f"check-flat-timing: {label} {compared} port checks compared, largest difference "
          f"{worst[0]:+.3f} ps" + (f" at {worst[1]} {worst[2]}" if worst[1] else ""))
    if skipped:
        print(f"check-flat-timing: {label} {len(skipped)} port checks bounded by set_max_delay or set_min_delay, "
              f"not compared: {', '.join(skipped[:4])}{' ...' if len(skipped) > 4 else ''}")


def main():
    parser = argparse.ArgumentParser(description="Check the row's flat timing and its timing models")
    parser.add_argument("--flat", nargs="+", default=[], metavar="CORNER:MODE=RESULTS")
    parser.add_argument("--model", nargs="*", default=[], metavar="CORNER:MODE=RESULTS")
    args = parser.parse_args()

    flat = {}
    for item in args.flat:
        label, _, path = item.partition("=")
        print(f"check-flat-timing: reading flat {label} from {path}")
        flat[label] = read_results(path)
        check_flat(label, flat[label])
    for item in args.model:
        label, _, path = item.partition("=")
        if label not in flat:
            stop(f"model {label} has no flat results to compare with")
        print(f"check-flat-timing: reading model {label} from {path}")
        check_models(label, flat[label], read_results(path))

    if failures:
        print(f"check-flat-timing: FAIL {len(failures)} checks")
        sys.exit(1)
    print("check-flat-timing: PASS")


if __name__ == "__main__":
    main()
