#!/usr/bin/env python3
import sys
from pathlib import Path

# One register on the clock port and one behind eight buffers, about 1.8 ns
# later at the slow corner, far over both skew limits of the sample clock
STAGES = 8
TIE_HIGH = "1'b1"
out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)

cells = [
    ("sg13g2_dfrbpq_1", "u_early", {"CLK": "smp_clk", "D": "data_in", "RESET_B": None, "Q": "early_q"}),
    ("sg13g2_dfrbpq_1", "u_late", {"CLK": f"clock{STAGES}", "D": "early_q", "RESET_B": None, "Q": "data_out"}),
]
for stage in range(STAGES):
    cells.append(("sg13g2_buf_1", f"u_delay{stage}", {"A": "smp_clk" if stage == 0 else f"clock{stage}",
                                                      "X": f"clock{stage + 1}"}))

outputs = {"Q", "X"}
verilog = ["module clock_case (smp_clk, data_in, data_out);", "  input smp_clk;", "  input data_in;",
           "  output data_out;"]
verilog += [f"  wire clock{stage + 1};" for stage in range(STAGES)] + ["  wire early_q;"]
for cell, name, pins in cells:
    connections = ", ".join(f".{pin}({net or TIE_HIGH})" for pin, net in pins.items())
    verilog.append(f"  {cell} {name} ({connections});")
verilog.append("endmodule")
(out / "clock_case.v").write_text("\n".join(verilog) + "\n")

# Each net: its driver first, a lumped load at every sink
nets = {}
ports = {"smp_clk": "I", "data_in": "I", "data_out": "O"}
for port, direction in ports.items():
    nets.setdefault(port, []).append((f"*P {port} {direction}", port, direction == "I"))
for cell, name, pins in cells:
    for pin, net in pins.items():
        if net is not None:
            driver = pin in outputs
            nets.setdefault(net, []).append((f"*I {name}:{pin} {'O' if driver else 'I'}", f"{name}:{pin}", driver))

spef = ['*SPEF "ieee 1481-1999"', '*DESIGN "clock_case"', '*DATE "0"', '*VENDOR "none"', '*PROGRAM "generate.py"',
        '*VERSION "1.0"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
        "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
spef += [f"{port} {direction}" for port, direction in ports.items()] + [""]
for net, members in nets.items():
    driver = next(node for _, node, is_driver in members if is_driver)
    loads = [node for _, node, is_driver in members if not is_driver]
    spef += [f"*D_NET {net} {0.02 * len(loads):.3f}", "*CONN"] + [line for line, _, _ in members] + ["*CAP"]
    spef += [f"{index + 1} {load} 0.020" for index, load in enumerate(loads)] + ["*RES"]
    spef += [f"{index + 1} {driver} {load} 0.050" for index, load in enumerate(loads)] + ["*END", ""]
(out / "clock_case.spef").write_text("\n".join(spef) + "\n")
