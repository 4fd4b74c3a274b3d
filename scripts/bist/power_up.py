#!/usr/bin/env python3
"""Cell models for the BIST simulation, from the Liberty-derived ones, with a power-up state"""
import re
import sys

PHYSICAL = re.compile(r"^(sg13g2_Filler\d+|sg13g2_Corner|bondpad_\w+)$")

# The clock gate is a statetable in the Liberty, which Yosys leaves out
CLOCK_GATE = """module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  initial enable = $random;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def main():
    netlist_path, cells_path = sys.argv[1:]
    cells = open(cells_path).read()
    netlist = open(netlist_path).read()

    # Power-up state, the same for every register of a cell because they
    # model one storage node (Q and its complement)
    modules = re.split(r"(?m)^(?=module )", cells)
    out = []
    defined = set()
    for text in modules:
        match = re.match(r"module (\w+)", text)
        if not match:
            out.append(text)
            continue
        name = match.group(1)
        if name == "sg13g2_slgcp_1":
            continue
        defined.add(name)
        registers = re.findall(r"^\s*reg (\w+);", text, re.M)
        if registers:
            init = ["  initial begin : power_up", "    reg state;", "    state = $random;"]
            init += [f"    {register} = state;" for register in registers]
            init += ["  end", ""]
            text = text.replace("endmodule", "\n".join(init) + "endmodule", 1)
        out.append(text)
    out.append(CLOCK_GATE)
    defined.add("sg13g2_slgcp_1")

    # Masters of the netlist. Physical-only cells without a model become
    # empty modules, and any other master without one stops the run.
    defined.update(re.findall(r"^module\s+(\w+)", netlist, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", netlist, re.M)) - {"module"}
    missing = sorted(name for name in used - defined if not name.startswith("RM_IHPSG13_"))
    unknown = [name for name in missing if not PHYSICAL.match(name)]
    if unknown:
        sys.exit("no model for " + " ".join(unknown))
    for name in missing:
        ports = "(inout pad)" if name.startswith("bondpad_") else "()"
        out.append(f"module {name} {ports};\nendmodule\n")
    sys.stdout.write("".join(out))


main()
