# Sign-off report excerpt
# Run as: python3 scripts/signoff_excerpt.py REPORT_JSON "TITLE" > runs/NAME_signoff.txt
import json
import sys

report_path, title = sys.argv[1], sys.argv[2]
report = json.load(open(report_path))

# Name the source and the generator
print(title)
print(f"Written by scripts/signoff_excerpt.py from {report_path}")

# List each check with its items
for name, check in report["checks"].items():
    items = check.get("items", [])
    passed = sum(1 for item in items if item["status"] == "pass")
    print(f"{check['status'].upper():5} {name:12} {passed} of {len(items)} items passed")

print(f"verdict {report['verdict']}, release bars {'on' if report['release'] else 'off'}")
