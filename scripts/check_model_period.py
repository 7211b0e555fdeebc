#!/usr/bin/env python3
# Minimum period of the clock pin in the timing models against sign-off's worst register path
import argparse
import csv
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from liberty_arcs import Failure, parse  # noqa: E402

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


# Model side
def model_period(path, clock):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    top = parse(text, path)
    if len(top) != 1 or top[0].kind != "group" or top[0].name != "library":
        raise Failure(f"{path}: the file must hold exactly one library group")
    library = top[0]
    units = [statement.values[0] for statement in library.body if statement.name == "time_unit"]
    if len(units) != 1 or units[0] not in TIME_UNITS:
        raise Failure(f"{path}: unknown time_unit {units}")
    scale = TIME_UNITS[units[0]]
    cells = [statement for statement in library.body if statement.kind == "group" and statement.name == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected the block's one")

    periods = []
    for pin in cells[0].body:
        if pin.kind != "group" or pin.name != "pin" or clock not in pin.values:
            continue
        for timing in pin.body:
            if timing.kind != "group" or timing.name != "timing":
                continue
            kinds = [statement.values[0] for statement in timing.body if statement.name == "timing_type"]
            if kinds != ["minimum_period"]:
                continue
            for table in timing.body:
                if table.kind == "group" and table.name in ("rise_constraint", "fall_constraint"):
                    for values in table.body:
                        if values.name == "values":
                            for row in values.values:
                                periods += [float(field) * scale for field in row.split(",")]
    if not periods:
        raise Failure(f"{path}: pin {clock} has no minimum_period")
    return max(periods)


# Sign-off side
def rows(path):
    try:
        with open(path, newline="") as stream:
            return list(csv.reader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def instance(pin):
    return pin.rsplit("/", 1)[0]


# Endpoints by launching and capturing clock, from the audit of the mode's
# constraints. The audit runs at one corner, and the pairs hold at all.
def clock_pairs(signoff, mode):
    audits = sorted(glob.glob(os.path.join(signoff, "timing", mode, "*", "audit.tsv")))
    if not audits:
        raise Failure(f"no audit.tsv under {signoff}/timing/{mode}")
    pairs = {}
    for row in rows(audits[0]):
        if row and row[0] == "after-pair":
            if len(row) < 3:
                raise Failure(f"{audits[0]}: unreadable pair {row}")
            pairs[(row[1], row[2])] = set(row[3:])
    if not pairs:
        raise Failure(f"{audits[0]}: no endpoints by clock pair")
    return pairs


def signoff_worst(signoff, mode, corner, clock, pairs):
    path = os.path.join(signoff, "timing", mode, corner, "sta.tsv")
    table = rows(path)
    period = None
    sinks = {}
    ports = set()
    for row in table:
        if row[:2] == ["clock", clock] and len(row) > 2:
            period = float(row[2]) * 1000.0
        elif row[:1] == ["sink"] and len(row) > 2:
            sinks[instance(row[2])] = row[1]
        elif row[:1] == ["port"] and len(row) > 1:
            ports.add(row[1])
    if period is None:
        raise Failure(f"{path}: no period of clock {clock}")
    if clock not in sinks.values():
        raise Failure(f"{path}: no register clocked by {clock}")
    if (clock, clock) not in pairs:
        raise Failure(f"the audit has no endpoint of {clock} to {clock}")
    own = pairs[(clock, clock)]
    crossing = set().union(*(ends for (launch, capture), ends in pairs.items() if launch != capture))

    # Each endpoint has sign-off's worst path alone. One that a port or another
    # clock may launch counts only where its worst path starts at a register of
    # this clock; otherwise its register paths are hidden behind that path.
    worst = None
    hidden = []
    setup_rows = 0
    for row in table:
        if row[:3] != ["slack", "max", "setup"]:
            continue
        if len(row) != 7:
            raise Failure(f"{path}: unreadable slack row {row}")
        setup_rows += 1
        at_port, slack, end, start = row[3], float(row[4]) * 1000.0, row[5], row[6]
        if at_port == "1" or end not in own:
            continue
        launch = sinks.get(instance(start))
        if start in ports or (end in crossing and launch != clock):
            hidden.append((slack, start, end))
            continue
        if launch is not None and launch != clock:
            raise Failure(f"{path}: {start} is clocked by {launch}, yet every path to {end} starts on {clock}")
        if worst is None or slack < worst[0]:
            worst = (slack, start, end)
    if not setup_rows or worst is None:
        raise Failure(f"{path}: no setup path from a register to a register of {clock}")
    hidden = sorted(entry for entry in hidden if entry[0] < worst[0])
    return period, worst, hidden


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="a sign-off run's folder, build/signoff/NAME")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("MODEL", "SIGNOFF", "LIB"),
                        help="a model's corner, sign-off's name for it and the model's file")
    args = parser.parse_args()

    failures = 0
    name = os.path.basename(os.path.normpath(args.signoff))
    try:
        pairs = clock_pairs(args.signoff, args.mode)
    except Failure as failure:
        print(f"PERIOD FAIL {failure}")
        return 1
    for model_corner, signoff_corner, lib in args.corner:
        try:
            model = model_period(lib, args.clock)
            period, (slack, start, end), hidden = signoff_worst(args.signoff, args.mode, signoff_corner,
                                                                args.clock, pairs)
        except (Failure, ValueError) as failure:
            print(f"PERIOD {model_corner}: FAIL {failure}")
            failures += 1
            continue
        expected = period - slack
        difference = round(model - expected, 1) + 0.0
        verdict = "pass" if abs(difference) <= args.tolerance_ps else "FAIL"
        failures += verdict == "FAIL"
        print(f"PERIOD {model_corner}: {args.clock} minimum_period {model:.1f} ps in {os.path.basename(lib)}, "
              f"sign-off {signoff_corner} {period:.1f} ps less {slack:.1f} ps = {expected:.1f} ps "
              f"({start} to {end}), {difference:+.1f} ps, {verdict}")
        if hidden:
            first = hidden[0]
            print(f"PERIOD note: at {signoff_corner} {len(hidden)} endpoints have a worse path from a port or "
                  f"another clock (first {first[1]} to {first[2]}, {first[0]:.1f} ps), and sign-off's outputs "
                  f"hold no register path to them")

    if failures:
        print(f"PERIOD FAIL: {failures} of {len(args.corner)} corners unread or not within {args.tolerance_ps:g} ps "
              f"of sign-off ({name})")
        return 1
    print(f"PERIOD PASS: {len(args.corner)} corners within {args.tolerance_ps:g} ps of sign-off ({name})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
