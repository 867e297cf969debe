# Sign-off report without its leakage figure

import json
import sys

# Copy the report and drop the power check's leakage figure
report = json.load(open(sys.argv[1]))
del report["checks"]["power"]["figures"]["leakage_power_mw"]
json.dump(report, open(sys.argv[2], "w"))
print(f"fault: {sys.argv[2]} has no leakage figure")
