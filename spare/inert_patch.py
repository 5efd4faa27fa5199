"""The tie-break patch without the hunk that sets its status bit."""
import sys

text = sys.stdin.read()
files = text.split("\n--- ")
out = []
dropped = 0
for index, part in enumerate(files):
    head, *hunks = part.split("\n@@ ")
    kept = [hunk for hunk in hunks if "status" not in hunk]
    dropped += len(hunks) - len(kept)
    out.append("\n@@ ".join([head] + kept))
if dropped != 1:
    sys.exit(f"inert patch: {dropped} hunks name the status, not one")
sys.stdout.write("\n--- ".join(out))
