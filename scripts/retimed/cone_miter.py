# =============================================================================
# cone_miter.py             Both cones of one register over shared inputs
# =============================================================================

import os
import re
import sys

# RETIMED_MIRROR="u_lanes.s2_valid:N", N being the lane count, pairs element k
# of that RTL array with element N-1-k of the netlist, as a compare by bit
# position would.
mirror = {}
for item in os.environ.get("RETIMED_MIRROR", "").split():
    base, size = item.rsplit(":", 1)
    mirror[base] = int(size)


def partner(name):
    match = re.match(r"^\\q:(.*)\[(\d+)\]$", name)
    if match and match.group(1) in mirror:
        return f"\\q:{match.group(1)}[{mirror[match.group(1)] - 1 - int(match.group(2))}]"
    return name


def ports(path):
    return re.findall(r"^\s*input (\\\S+|\w+) ;", open(path).read(), re.M)


def renamed(path, name):
    return open(path).read().replace("module cone(", f"module {name}(", 1)


rtl_inputs = ports("cone_rtl.v")
net_inputs = ports("cone_net.v")
inputs = list(dict.fromkeys([partner(name) for name in rtl_inputs] + net_inputs))

with open("cone_miter.v", "w") as out:
    out.write(renamed("cone_rtl.v", "cone_rtl"))
    out.write(renamed("cone_net.v", "cone_net"))
    out.write("module cone_miter(\n")
    out.write("".join(f"  input {name} ,\n" for name in inputs))
    out.write("  output d_rtl,\n  output d_net\n);\n")
    for module, own, output, pair in (("cone_rtl", rtl_inputs, "d_rtl", partner),
                                      ("cone_net", net_inputs, "d_net", lambda name: name)):
        pins = ",\n".join(f"    .{name} ({pair(name)} )" for name in own)
        out.write(f"  {module} u_{module} (\n{pins},\n    .d ({output})\n  );\n")
    out.write("endmodule\n")
print(len(inputs), "inputs", file=sys.stderr)
