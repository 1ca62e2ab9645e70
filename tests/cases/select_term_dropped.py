#!/usr/bin/env python3
"""Metal patch with one select term dropped."""

import json
import sys

# Tie the first existing-net input of the first select gate high, so that
# the select loses that term. For reg_rdata the first term is the old D
# decode, which carries the reset, the read and the address terms.
patch = json.load(open(sys.argv[1]))
gates = [entry for entry in patch["spares"] if entry["function"] != "xor2"]
if not gates:
    sys.exit("case: the patch has no select gate")
for entry in patch["connect"]:
    if any(entry["instance"] == gate["instance"] for gate in gates) and entry["net"] not in patch["new_nets"] \
            and entry["pin"] != "Y":
        print(f"case: {entry['instance']}/{entry['pin']} taken off {entry['net']} and tied high", file=sys.stderr)
        entry["net"] = "1'b1"
        break
else:
    sys.exit("case: no select gate reads an existing net")
json.dump(patch, sys.stdout, indent=1)
