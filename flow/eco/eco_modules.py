#!/usr/bin/env python3
import re
import sys

# Instance paths of the modules whose netlists differ. Synthesis keeps every
# module, and names each after its instance (ct_config$skara_ct.u_config).


def modules(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.M | re.S):
        # attributes carry the source paths, which differ between the copies
        found[match.group(1).lstrip("\\")] = re.sub(r"\(\*.*?\*\)", "", match.group(2), flags=re.S)
    if not found:
        sys.exit(f"eco_modules: no module in {path}")
    return found


released = modules(sys.argv[1])
resynthesized = modules(sys.argv[2])
top = sys.argv[3]
if set(released) != set(resynthesized):
    sys.exit(f"eco_modules: the netlists hold different modules: {sorted(set(released) ^ set(resynthesized))[:10]}")
for name in sorted(released):
    if released[name] == resynthesized[name]:
        continue
    if name == top:
        print("")
    elif "$" in name:
        print("/".join(name.split("$", 1)[1].split(".")[1:]))
    else:
        sys.exit(f"eco_modules: module {name} differs and carries no instance path")
