# Cut one routed SRAM clock net out of a routed DEF

# Usage: cut_net.py ROUTED_DEF CASE_DEF. Keeps the die area, the net clknet_leaf_333_core_clk, its driver,
# its two diodes and the two SRAMs it clocks; the case in this folder came from revision A, closure run 6.
import re, sys
src, dst = sys.argv[1], sys.argv[2]
keep_comps = {"clkbuf_leaf_333_core_clk", "clock_diode_1", "clock_diode_5",
              r"g_bank\[0\].u_bank.u_sram.u_macro", r"g_bank\[2\].u_bank.u_sram.u_macro"}
net = "clknet_leaf_333_core_clk"
out = []
section = None
comps, netlines = [], []
in_net = False
with open(src) as f:
    for line in f:
        s = line.strip()
        if section is None:
            if s.startswith("COMPONENTS"):
                section = "comp"; continue
            if s.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA")):
                out.append(line)
            continue
        if section == "comp":
            if s.startswith("END COMPONENTS"):
                section = "skip"; continue
            parts = s.split()
            if len(parts) > 1 and parts[1] in keep_comps:
                comps.append(line)
            continue
        if s.startswith("NETS"):
            section = "nets"; continue
        if section == "nets":
            if s.startswith("- " + net + " "):
                in_net = True
            if in_net:
                netlines.append(line)
                if s.endswith(";"):
                    break
with open(dst, "w") as f:
    f.writelines(out)
    f.write("COMPONENTS %d ;\n" % len(comps)); f.writelines(comps); f.write("END COMPONENTS\n")
    f.write("NETS 1 ;\n"); f.writelines(netlines); f.write("END NETS\nEND DESIGN\n")
