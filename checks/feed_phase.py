import argparse
import hashlib
import json
import re
import sys

# The top's sign-off configuration takes the feed points of the chip grid's worst phase, the one
# whose worse rail drops most. This reads the IR check's drop per rail from each phase's sign-off
# report (the whole run for the sign-off phase, the IR check alone for the others) and fails if
# another phase drops more on either rail, if a report or its drop is missing, or if a report was
# made from another layout than the one given.
parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True)
parser.add_argument("--signoff", nargs=2, metavar=("PHASE", "REPORT"), required=True)
parser.add_argument("--phase", nargs=2, metavar=("PHASE", "REPORT"), action="append", default=[])
args = parser.parse_args()


with open(args.layout, "rb") as stream:
    layout_hash = hashlib.sha256(stream.read()).hexdigest()


def drops(path):
    try:
        with open(path) as stream:
            report = json.load(stream)
        items = report["checks"]["ir"]["items"]
        made_from = report["inputs"][args.layout]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL feed phase: no IR result of {args.layout} in {path} ({error})")
    if made_from != layout_hash:
        sys.exit(f"FAIL feed phase: {path} was made from another {args.layout}")
    found = {}
    for item in items:
        match = re.fullmatch(r"drop/(VDD|VSS)", item.get("name", ""))
        value = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if set(found) != {"VDD", "VSS"}:
        sys.exit(f"FAIL feed phase: {path} gives no drop for {sorted({'VDD', 'VSS'} - set(found))}")
    return found


signoff_phase, signoff_report = args.signoff
reference = drops(signoff_report)
print(f"sign-off phase, M8 from y = {signoff_phase} um: VDD {reference['VDD']:.4f}%, VSS {reference['VSS']:.4f}%")
status = 0
for phase, report in args.phase:
    other = drops(report)
    print(f"M8 from y = {phase} um: VDD {other['VDD']:.4f}%, VSS {other['VSS']:.4f}%")
    for rail in ("VDD", "VSS"):
        if other[rail] > max(reference.values()):
            print(f"FAIL feed phase: {rail} drops {other[rail]:.4f}% with M8 from y = {phase} um, more than "
                  f"the sign-off phase's worst rail ({max(reference.values()):.4f}%)")
            status = 1
if not args.phase:
    print("FAIL feed phase: no other phase given")
    status = 1
if not status:
    print("PASS feed phase: the sign-off phase drops the most")
sys.exit(status)
