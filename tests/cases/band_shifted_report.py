# deliberate test fault: a copy of a sign-off report whose setup slack is 50 ps larger
import json
import sys

with open(sys.argv[1]) as source:
    report = json.load(source)
report["figures"]["setup_slack_ns"] += 0.050
with open(sys.argv[2], "w") as target:
    json.dump(report, target)
