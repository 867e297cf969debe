# Sign-off report without its drop check

import json
import sys

# Copy the report and drop the IR-drop check
report = json.load(open(sys.argv[1]))
del report["checks"]["ir"]
json.dump(report, open(sys.argv[2], "w"))
print(f"fault: {sys.argv[2]} has no ir check")
