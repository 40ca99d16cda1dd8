#!/usr/bin/env python3
"""Margined setup WNS of each pre-route stage against the routed, extracted WNS."""

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ("3_place", "4_cts", "5_1_groute")

# the specification's limit on pessimism
PESSIMISM_LIMIT_PS = 50.0


def fail(message):
    print("correlate_margins: FAIL: %s" % message)
    sys.exit(1)


def read_metrics(path, stage):
    if not os.path.isfile(path):
        fail("%s is missing" % os.path.relpath(path, ROOT))
    try:
        with open(path) as handle:
            metrics = json.load(handle)
        wns = float(metrics["setup_wns_ps"])
        margin = float(metrics["margin_ps"])
    except (ValueError, KeyError, TypeError) as error:
        fail("cannot read %s (%s)" % (os.path.relpath(path, ROOT), error))
    if metrics.get("stage") != stage:
        fail("%s is for stage %r, not %s" % (os.path.relpath(path, ROOT), metrics.get("stage"), stage))
    return wns, margin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/anomaly_slice/reports", help="folder of the stages' metrics files")
    parser.add_argument("--routed", help="metrics of the routed, extracted database, REPORTS/6_final_metrics.json by default")
    parser.add_argument("--routed-stage", default="6_final")
    args = parser.parse_args()
    reports = os.path.join(ROOT, args.reports)
    routed_path = os.path.join(ROOT, args.routed) if args.routed else os.path.join(reports, "6_final_metrics.json")

    routed, routed_margin = read_metrics(routed_path, args.routed_stage)
    if routed_margin != 0:
        fail("%s carries a margin of %g ps" % (os.path.relpath(routed_path, ROOT), routed_margin))

    print("correlate_margins: %s against %s" % (args.reports, os.path.relpath(routed_path, ROOT)))
    print("%-12s %10s %10s %12s %12s %12s" % ("stage", "WNS ps", "margin ps", "margined ps", "routed ps", "difference"))
    failures = []
    for stage in STAGES:
        wns, margin = read_metrics(os.path.join(reports, "%s_metrics.json" % stage), stage)
        margined = wns - margin
        difference = margined - routed
        print("%-12s %10.1f %10.1f %12.1f %12.1f %+12.1f" % (stage, wns, margin, margined, routed, difference))
        if difference > 0:
            failures.append("%s is %.1f ps more optimistic than routed" % (stage, difference))
        elif difference < -PESSIMISM_LIMIT_PS:
            failures.append("%s is %.1f ps more pessimistic than routed, over %g ps" % (stage, -difference, PESSIMISM_LIMIT_PS))

    if failures:
        fail("; ".join(failures))
    print("correlate_margins: PASS")


if __name__ == "__main__":
    main()
