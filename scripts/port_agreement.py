#!/usr/bin/env python3
# Port paths in the layout, sign-off and the flat timing
import argparse
import os
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


def progress(text):
    print("port agreement: " + text, flush=True)


def signoff_ends(path):
    """Worst slack of each end whose worst path starts or ends at a port, by side."""
    ends = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 7 or fields[2] not in ("setup", "hold", "output setup",
                                                                             "output hold"):
                continue
            side, end, start = fields[1], fields[5], fields[6]
            if "/" in start and "/" in end:
                continue
            ends[(side, end)] = float(fields[4])
    return ends


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            side, end, value = line.rstrip("\n").split("\t")
            slacks[(side, end)] = value
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="acamar_dls", help="the top level, acamar_dls or acamar_dls_2k")
    parser.add_argument("--layout-dls_ring", required=True)
    parser.add_argument("--layout-top", "--layout-acamar_dls", dest="layout_top", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--limit", type=float, default=0.020)
    parser.add_argument("--suffix", default="", help="suffix of the grade's sign-off run folders, such as _150")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = False
    rows = []
    skipped = {}
    for level in ("dls_ring", args.top):
        for corner, name in CORNERS.items():
            tsv = os.path.join(args.signoff, level + args.suffix, "timing", "func", name, "sta.tsv")
            if not os.path.exists(tsv):
                print("FAIL missing input: %s" % tsv)
                failed = True
                continue
            ends = signoff_ends(tsv)
            if not ends:
                print("FAIL %s %s: no port ends in %s" % (level, corner, tsv))
                failed = True
                continue
            listing = os.path.join(args.out, "%s_%s_ends.tsv" % (level, corner))
            with open(listing, "w") as handle:
                for side, end in sorted(ends):
                    handle.write("%s\t%s\n" % (side, end))
            sessions = [("layout", args.layout_top if level == args.top else getattr(args, "layout_" + level))]
            if level == args.top:
                sessions.append(("flat", args.flat))
            for session, command in sessions:
                result = os.path.join(args.out, "%s_%s_%s.tsv" % (level, corner, session))
                log = result.replace(".tsv", ".log")
                progress("%s %s in the %s session, %d ends" % (level, corner, session, len(ends)))
                env = dict(os.environ, PORT_SESSION=session, PORT_CORNER=corner, PORT_ENDS=listing,
                           PORT_OUT=result, LEVEL=level)
                run = subprocess.run(command.replace("{log}", log).replace("{corner}", name), shell=True, env=env)
                if run.returncode != 0 or not os.path.exists(result):
                    print("FAIL %s %s %s: the session stopped (%s)" % (level, corner, session, log))
                    failed = True
                    continue
                slacks = read_slacks(result)
                for key in ("max", "min"):
                    differences = []
                    for (side, end), value in ends.items():
                        if side != key:
                            continue
                        other = slacks.get((side, end), "missing")
                        # A partition's pin is no end in the flat session, where its path goes on inside
                        if session == "flat" and other in ("missing", "unread") and "/" in end:
                            skipped[session] = skipped.get(session, 0) + 1
                            continue
                        try:
                            differences.append((abs(float(other) - value), float(other) - value, end))
                        except ValueError:
                            print("FAIL %s %s %s: end %s %s" % (level, corner, session, end, other))
                            failed = True
                    if not differences:
                        continue
                    worst = max(differences)
                    check = "setup" if key == "max" else "hold"
                    # Setup binds at the slow corner and hold at the fast one; the layout counts the
                    # other two from the other corner's reference register, so they are shown only
                    judged = (corner, check) in (("slow", "setup"), ("fast", "hold"))
                    rows.append((level, corner, check, session, len(differences), worst[1], worst[2], judged))
                    if judged and worst[0] > args.limit:
                        failed = True
    print("%-10s %-5s %-5s %-7s %5s %12s %-6s %s" % ("level", "corner", "check", "session", "ends",
                                                    "worst diff", "judged", "end"))
    for level, corner, check, session, count, diff, end, judged in rows:
        print("%-10s %-5s %-5s %-7s %5d %+11.4f %-6s %s" % (level, corner, check, session, count, diff,
                                                         "yes" if judged else "shown", end))
    for session, count in sorted(skipped.items()):
        print("%d ends at partition pins left out of the %s session, where the path goes on inside the partition"
              % (count, session))
    print("port agreement: %s (limit %.3f ns)" % ("FAIL" if failed else "PASS", args.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
