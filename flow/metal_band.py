import hashlib
import json
import sys

# The clk figures that the metal ECO may move by at most the band, from sign-off's reports of the
# two releases.
FIGURES = [
    ("setup_slack_ns", "setup slack"),
    ("hold_slack_ns", "hold slack"),
    ("clock_latency_ns", "clk latency"),
    ("clock_skew_ns", "clk skew"),
]


def figures(path):
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit("FAIL band: %s can't be read: %s" % (path, error))
    if report.get("verdict") is None:
        sys.exit("FAIL band: %s has no verdict" % path)
    return report["figures"]


old_path, new_path, band = sys.argv[1], sys.argv[2], float(sys.argv[3])
old = figures(old_path)
new = figures(new_path)
failures = 0

# Each report must have judged the final DEF that stands now: sign-off records the digest of every
# input it read.
for report_path, def_path in zip((old_path, new_path), sys.argv[4:6]):
    with open(report_path) as source:
        judged = json.load(source).get("inputs", {}).get(def_path)
    try:
        with open(def_path, "rb") as source:
            digest = hashlib.sha256(source.read()).hexdigest()
    except OSError:
        digest = None
    if judged is None or judged != digest:
        print("FAIL band: %s did not judge the %s that stands now" % (report_path, def_path))
        failures += 1

for key, label in FIGURES:
    if key not in old or key not in new:
        print("FAIL band: %s is missing from %s" % (key, old_path if key not in old else new_path))
        failures += 1
        continue
    change = new[key] - old[key]
    verdict = "PASS" if abs(change) <= band else "FAIL"
    failures += verdict == "FAIL"
    print("%s band %s: %.3f -> %.3f ns, %+.1f ps within %.0f ps" % (verdict, label, old[key], new[key], 1000 * change, 1000 * band))
sys.exit(1 if failures else 0)
