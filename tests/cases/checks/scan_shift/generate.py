import sys
from pathlib import Path

# Two chains of scan flops behind clock buffers of different depth, one with
# an inverter in the chain. Each chain starts in its own instance of a block
# whose two flops take the inverted clock, as a partition's capture flops
# do, and are named after their RTL path. With "broken", one flop of chain 0
# has its scan enable tied low, so it takes its functional input while the
# chain shifts.
out = Path(sys.argv[1])
broken = len(sys.argv) > 2 and sys.argv[2] == "broken"
out.mkdir(parents=True, exist_ok=True)

# BLOCK
lines = ["module scan_case_block (clock, scan_en, reset_n, scan_in, scan_out);",
         "  input clock;", "  input scan_en;", "  input reset_n;",
         "  input [0:0] scan_in;", "  output [0:0] scan_out;",
         "  wire clock_n;", "  wire head;",
         "  sg13g2_inv_1 u_clock_n (.A(clock), .Y(clock_n));",
         "  sg13g2_sdfrbpq_1 \\u_capture.data[0]$_DFF_N_  (.CLK(clock_n), .D(1'b0), .RESET_B(reset_n),"
         " .SCD(scan_in[0]), .SCE(scan_en), .Q(head));",
         "  sg13g2_sdfrbpq_1 \\u_capture.data[1]$_DFF_N_  (.CLK(clock_n), .D(1'b0), .RESET_B(reset_n),"
         " .SCD(head), .SCE(scan_en), .Q(scan_out[0]));",
         "endmodule", ""]

# LEVEL
lines += ["module scan_case (scan_clk, scan_en, reset_n, scan_in, scan_out);",
          "  input scan_clk;", "  input scan_en;", "  input reset_n;",
          "  input [1:0] scan_in;", "  output [1:0] scan_out;"]
lines += [f"  wire clock{stage};" for stage in range(1, 4)]
lines += ["  sg13g2_buf_1 u_clock1 (.A(scan_clk), .X(clock1));",
          "  sg13g2_buf_1 u_clock2 (.A(clock1), .X(clock2));",
          "  sg13g2_buf_1 u_clock3 (.A(clock2), .X(clock3));"]
for chain, length in ((0, 5), (1, 3)):
    previous = f"chain{chain}_head"
    lines += [f"  wire {previous};",
              f"  scan_case_block u_block{chain} (.clock(clock1), .scan_en(scan_en), .reset_n(reset_n),"
              f" .scan_in(scan_in[{chain}]), .scan_out({{{previous}}}));"]
    for position in range(length):
        q = f"chain{chain}_q{position}"
        lines.append(f"  wire {q};")
        clock = ["scan_clk", "clock3", "clock1"][position % 3]
        enable = "1'b0" if broken and chain == 0 and position == 2 else "scan_en"
        lines.append(f"  sg13g2_sdfrbpq_1 u_chain{chain}_{position} (.CLK({clock}), .D(1'b0), .RESET_B(reset_n),"
                     f" .SCD({previous}), .SCE({enable}), .Q({q}));")
        previous = q
        if chain == 0 and position == 1:
            lines += [f"  wire {q}_n;", f"  sg13g2_inv_1 u_invert (.A({q}), .Y({q}_n));"]
            previous = f"{q}_n"
    lines.append(f"  assign scan_out[{chain}] = {previous};")
lines.append("endmodule")
(out / "scan_case.v").write_text("\n".join(lines) + "\n")
