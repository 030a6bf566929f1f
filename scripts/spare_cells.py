#!/usr/bin/env python3
"""Add a bank of spare cells to a synthesized netlist, as an ECO's preparation does.

    spare_cells.py NETLIST COUNT

Adds COUNT spare flops on the core clock (data tied low, reset tied high,
output open) and COUNT spare NAND2 gates (inputs tied low, output open) to
the top module of NETLIST, in place. The robustness builds of the clock tree
use it to give the same flow a netlist with new clock sinks; the release
netlist never passes through it. Fails on a netlist without the core clock
mux or without one top module.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, count = sys.argv[1], int(sys.argv[2])
    if count <= 0:
        sys.exit("FAIL spare_cells: the count must be positive")
    text = open(path).read()
    found = re.search(r"\\u_clock_reset\.u_scan_mux\.u_gate_out\s+\(\s*\.Y\(([^)]+)\)", text)
    if not found:
        sys.exit("FAIL spare_cells: no output net of the core clock mux in " + path)
    clock = found.group(1).strip()
    if text.count("endmodule") != 1:
        sys.exit("FAIL spare_cells: %s holds %d modules, not one" % (path, text.count("endmodule")))
    wires, cells = [], []
    for index in range(count):
        low, high, out, gate_out = (f"spare_low_{index}", f"spare_high_{index}",
                                    f"spare_q_{index}", f"spare_y_{index}")
        wires += [low, high, out, gate_out]
        cells.append(f"  sg13g2_tielo spare_tielo_{index} (\n    .L_LO({low})\n  );\n")
        cells.append(f"  sg13g2_tiehi spare_tiehi_{index} (\n    .L_HI({high})\n  );\n")
        cells.append(f"  sg13g2_dfrbpq_1 spare_flop_{index} (\n    .Q({out}),\n    .CLK({clock}),\n"
                     f"    .D({low}),\n    .RESET_B({high})\n  );\n")
        cells.append(f"  sg13g2_nand2_1 spare_nand_{index} (\n    .Y({gate_out}),\n    .A({low}),\n"
                     f"    .B({low})\n  );\n")
    block = "".join(f"  wire {wire};\n" for wire in wires) + "".join(cells)
    text = text.replace("endmodule", block + "endmodule")
    open(path, "w").write(text)
    print(f"spare_cells: {count} spare flops on {clock} and {count} spare NAND2 gates added to {path}")


if __name__ == "__main__":
    main()
