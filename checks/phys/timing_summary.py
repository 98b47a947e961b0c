#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

SLACK = re.compile(r"^slack: (flat|tile) (\w+) (\w+) (setup|hold) WNS (\S+) TNS (\S+) ps$")
CROSSING = re.compile(r"^crossing: (\w+) (\w+) (setup|hold) (\S+) ps from (\S+) to (\S+)$")
HOLD_INSIDE = re.compile(r"^hold inside: (flat|tile) (\w+) (\w+) (\S+) (\S+) ps at (\S+)$")
INPUT_HOLD = re.compile(r"^input hold: (flat|tile) (\w+) (\w+) (\S+) ps at (\S+)$")


def read_session(path):
    if not path.is_file():
        raise SystemExit(f"FAIL: no session log {path}")
    text = path.read_text()
    if not re.search(r"^flat timing: .* done$", text, re.M):
        raise SystemExit(f"FAIL: session did not finish, see {path}")
    session = {"slack": {}, "crossing": {}, "hold_inside": {}, "input_hold": {}}
    for line in text.splitlines():
        if match := SLACK.match(line):
            session["slack"][match[4]] = (float(match[5]), float(match[6]))
        elif match := CROSSING.match(line):
            session["crossing"].setdefault(match[3], (float(match[4]), match[5], match[6]))
        elif match := HOLD_INSIDE.match(line):
            session["hold_inside"][match[4]] = (float(match[5]), match[6])
        elif match := INPUT_HOLD.match(line):
            session["input_hold"][match[5]] = float(match[4])
    if set(session["slack"]) != {"setup", "hold"} or not session["hold_inside"] or not session["input_hold"]:
        raise SystemExit(f"FAIL: unparsed session log {path}")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--report-only", action="store_true",
                        help="show negative slack without failing on it")
    args = parser.parse_args()

    negative = []
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>9} {'hold TNS':>10}"
          f" {'cross setup':>11} {'cross hold':>10} {'hold in tiles':>13} {'tile alone':>10}")
    for mode in MODES:
        for corner in CORNERS:
            flat = read_session(args.folder / f"flat_{mode}-{corner}.log")
            alone = read_session(args.folder / f"tile_{mode}-{corner}.log")
            if set(flat["crossing"]) != {"setup", "hold"} or len(flat["hold_inside"]) != 8:
                raise SystemExit(f"FAIL: unparsed flat session {mode} {corner}")
            setup_wns, setup_tns = flat["slack"]["setup"]
            hold_wns, hold_tns = flat["slack"]["hold"]
            inside = min(flat["hold_inside"].items(), key=lambda item: item[1][0])
            alone_hold = alone["hold_inside"]["rast_tile"][0]
            print(f"{mode:6} {corner:6} {setup_wns:10.1f} {setup_tns:12.1f} {hold_wns:9.1f} {hold_tns:10.1f}"
                  f" {flat['crossing']['setup'][0]:11.1f} {flat['crossing']['hold'][0]:10.1f}"
                  f" {inside[1][0]:13.1f} {alone_hold:10.1f}")
            for label, (slack, start, end) in sorted(flat["crossing"].items()):
                print(f"  worst {label} across a tile port: {slack:.1f} ps, {start} to {end}")
            print(f"  worst hold inside a tile: {inside[0]} {inside[1][0]:.1f} ps at {inside[1][1]},"
                  f" {inside[1][0] - alone_hold:+.1f} ps against the tile alone")

            # Each register behind a tile input, flat against the tile alone
            paired = []
            for endpoint, slack in flat["input_hold"].items():
                register = endpoint.split("/", 1)[1]
                if register in alone["input_hold"]:
                    paired.append((slack, alone["input_hold"][register], endpoint))
            if not paired:
                raise SystemExit(f"FAIL: no register behind a tile input in both sessions, {mode} {corner}")
            worst = min(paired)
            short = max(paired, key=lambda item: item[1] - item[0])
            print(f"  worst hold behind a tile input: {worst[0]:.1f} ps at {worst[2]}, {worst[1]:.1f} ps alone")
            print(f"  flat reads up to {short[1] - short[0]:.1f} ps below the tile alone ({short[2]},"
                  f" {short[0]:.1f} against {short[1]:.1f} ps), over {len(paired)} of"
                  f" {len(flat['input_hold'])} registers")
            for label, wns in (("setup", setup_wns), ("hold", hold_wns)):
                if wns < 0:
                    negative.append(f"{label} {wns:.1f} ps in {mode} at {corner}")

    for item in negative:
        print(("note: " if args.report_only else "FAIL: ") + "negative slack, " + item)
    if negative and not args.report_only:
        sys.exit(1)
    print("flat timing: summary done" if args.report_only else "flat timing: all slack positive")


if __name__ == "__main__":
    main()
