import json
import sys

report_file, exit_status = sys.argv[1], int(sys.argv[2])
try:
    with open(report_file) as handle:
        report = json.load(handle)
    verdict = report["verdict"]
    comparison = report["comparison"]
    differences = comparison["differences"]
    print(f"equiv: verdict {verdict}, report exit {report['exit_code']}, checker exit {exit_status}: {report['why']}")
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"equiv: no verdict read from {report_file} (checker exit {exit_status}): {error!r}")

# Only a refutation with a trace counts: INCONCLUSIVE, a crash or a bare verdict all fail here.
if not (verdict == "NOT-EQUIVALENT" and report["exit_code"] == 1 and exit_status == 1
        and report["end"] == "fail" and comparison.get("difference_kind") == "refuted"
        and isinstance(differences, list) and differences):
    sys.exit("equiv: the proof did not end NOT-EQUIVALENT with a counterexample")

for difference in differences:
    frames = difference.get("frames")
    witness = difference.get("witness")
    if not isinstance(frames, int) or frames < 1 or not isinstance(witness, dict) or not witness:
        sys.exit(f"equiv: the difference at {difference.get('golden')} has no trace")
    partial = "" if difference.get("witness_complete") else ", witness partial"
    print(f"equiv: counterexample at {difference['golden']} (candidate {difference['candidate']}), "
          f"frame {frames}, {len(witness)} input values{partial}")
