# Outline revision A, the settings that the released and changed layouts share

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# Run-time copy of the kit's abstract with a gate area on each input, which the layout was made with
lef = "build/flow_a/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# Own model, which counts each selected port edge and any that no further edge of the port follows in time
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[mode]]
name = "func"
sdc = ["constraints/roa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/roa_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/roa_capture.sdc"]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 25

# Scan ports in the functional mode, timed against the clock of their chain
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

# Scan ports in shift mode
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Capture: the tester applies inputs after the last shift edge, holds them past the capture pulse and strobes
# outputs before the next shift edge, with 40% of its 40 ns cycle each way
[[timing.port]]
name = "link_data*"
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "m_axis_*"
modes = ["capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "reg_*"
modes = ["capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "core_rst_n"
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "link_rst_n"
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 16.0]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the SRAM view limits these pins to 0.04 ns of slew, which no kit cell can drive; the SDC holds them to the design's 0.75 ns limit instead"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis, so the RTL ties scan_out low and leaves scan_in unread"

# Register write data above bit 15
[[allow]]
what = "unread_input"
names = [
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]",
]
reason = "no register has writable bits above bit 15, so the upper half of the write data is never stored"

# Supply feeds at both ends of every met5 strap, where the chip grid continues past the block edges
[power]
sources.VDD = [
  ["met5", 1.00, 38.08], ["met5", 2781.54, 38.08], ["met5", 1.00, 65.28], ["met5", 2781.54, 65.28],
  ["met5", 1.00, 92.48], ["met5", 2781.54, 92.48], ["met5", 1.00, 119.68], ["met5", 2781.54, 119.68],
  ["met5", 1.00, 146.88], ["met5", 2781.54, 146.88], ["met5", 1.00, 174.08], ["met5", 2781.54, 174.08],
  ["met5", 1.00, 201.28], ["met5", 2781.54, 201.28], ["met5", 1.00, 228.48], ["met5", 2781.54, 228.48],
  ["met5", 1.00, 255.68], ["met5", 2781.54, 255.68], ["met5", 1.00, 282.88], ["met5", 2781.54, 282.88],
  ["met5", 1.00, 310.08], ["met5", 2781.54, 310.08], ["met5", 1.00, 337.28], ["met5", 2781.54, 337.28],
  ["met5", 1.00, 364.48], ["met5", 2781.54, 364.48], ["met5", 1.00, 391.68], ["met5", 2781.54, 391.68],
  ["met5", 1.00, 418.88], ["met5", 2781.54, 418.88], ["met5", 1.00, 446.08], ["met5", 2781.54, 446.08],
  ["met5", 1.00, 473.28], ["met5", 2781.54, 473.28], ["met5", 1.00, 500.48], ["met5", 2781.54, 500.48],
  ["met5", 1.00, 527.68], ["met5", 2781.54, 527.68], ["met5", 1.00, 554.88], ["met5", 2781.54, 554.88],
  ["met5", 1.00, 582.08], ["met5", 2781.54, 582.08], ["met5", 1.00, 609.28], ["met5", 2781.54, 609.28],
  ["met5", 1.00, 636.48], ["met5", 2781.54, 636.48], ["met5", 1.00, 663.68], ["met5", 2781.54, 663.68],
  ["met5", 1.00, 690.88], ["met5", 2781.54, 690.88], ["met5", 1.00, 718.08], ["met5", 2781.54, 718.08],
  ["met5", 1.00, 745.28], ["met5", 2781.54, 745.28], ["met5", 1.00, 772.48], ["met5", 2781.54, 772.48],
  ["met5", 1.00, 799.68], ["met5", 2781.54, 799.68], ["met5", 1.00, 826.88], ["met5", 2781.54, 826.88],
  ["met5", 1.00, 854.08], ["met5", 2781.54, 854.08], ["met5", 1.00, 881.28], ["met5", 2781.54, 881.28],
  ["met5", 1.00, 908.48], ["met5", 2781.54, 908.48], ["met5", 1.00, 935.68], ["met5", 2781.54, 935.68],
  ["met5", 1.00, 962.88], ["met5", 2781.54, 962.88], ["met5", 1.00, 990.08], ["met5", 2781.54, 990.08],
  ["met5", 1.00, 1017.28], ["met5", 2781.54, 1017.28], ["met5", 1.00, 1044.48], ["met5", 2781.54, 1044.48],
  ["met5", 1.00, 1071.68], ["met5", 2781.54, 1071.68], ["met5", 1.00, 1098.88], ["met5", 2781.54, 1098.88],
  ["met5", 1.00, 1126.08], ["met5", 2781.54, 1126.08], ["met5", 1.00, 1153.28], ["met5", 2781.54, 1153.28],
  ["met5", 1.00, 1180.48], ["met5", 2781.54, 1180.48], ["met5", 1.00, 1207.68], ["met5", 2781.54, 1207.68],
  ["met5", 1.00, 1234.88], ["met5", 2781.54, 1234.88], ["met5", 1.00, 1262.08], ["met5", 2781.54, 1262.08],
  ["met5", 1.00, 1289.28], ["met5", 2781.54, 1289.28], ["met5", 1.00, 1316.48], ["met5", 2781.54, 1316.48],
  ["met5", 1.00, 1343.68], ["met5", 2781.54, 1343.68], ["met5", 1.00, 1370.88], ["met5", 2781.54, 1370.88],
  ["met5", 1.00, 1398.08], ["met5", 2781.54, 1398.08], ["met5", 1.00, 1425.28], ["met5", 2781.54, 1425.28],
  ["met5", 1.00, 1452.48], ["met5", 2781.54, 1452.48], ["met5", 1.00, 1479.68], ["met5", 2781.54, 1479.68],
  ["met5", 1.00, 1506.88], ["met5", 2781.54, 1506.88], ["met5", 1.00, 1534.08], ["met5", 1806.12, 1534.08],
  ["met5", 1.00, 1561.28], ["met5", 1806.12, 1561.28], ["met5", 1.00, 1588.48], ["met5", 1806.12, 1588.48],
  ["met5", 1.00, 1615.68], ["met5", 1806.12, 1615.68], ["met5", 1.00, 1642.88], ["met5", 1806.12, 1642.88],
  ["met5", 1.00, 1670.08], ["met5", 1806.12, 1670.08], ["met5", 1.00, 1697.28], ["met5", 1806.12, 1697.28],
  ["met5", 1.00, 1724.48], ["met5", 1806.12, 1724.48], ["met5", 1.00, 1751.68], ["met5", 1806.12, 1751.68],
  ["met5", 1.00, 1778.88], ["met5", 1806.12, 1778.88], ["met5", 1.00, 1806.08], ["met5", 1806.12, 1806.08],
  ["met5", 1.00, 1833.28], ["met5", 1806.12, 1833.28], ["met5", 1.00, 1860.48], ["met5", 1806.12, 1860.48],
  ["met5", 1.00, 1887.68], ["met5", 1806.12, 1887.68], ["met5", 1.00, 1914.88], ["met5", 1806.12, 1914.88],
  ["met5", 1.00, 1942.08], ["met5", 1806.12, 1942.08], ["met5", 1.00, 1969.28], ["met5", 1806.12, 1969.28],
  ["met5", 1.00, 1996.48], ["met5", 1806.12, 1996.48], ["met5", 1.00, 2023.68], ["met5", 1806.12, 2023.68],
  ["met5", 1.00, 2050.88], ["met5", 1806.12, 2050.88], ["met5", 1.00, 2078.08], ["met5", 1806.12, 2078.08],
  ["met5", 1.00, 2105.28], ["met5", 1806.12, 2105.28], ["met5", 1.00, 2132.48], ["met5", 1806.12, 2132.48],
  ["met5", 1.00, 2159.68], ["met5", 1806.12, 2159.68], ["met5", 1.00, 2186.88], ["met5", 1806.12, 2186.88],
  ["met5", 1.00, 2214.08], ["met5", 1806.12, 2214.08], ["met5", 1.00, 2241.28], ["met5", 1806.12, 2241.28],
  ["met5", 1.00, 2268.48], ["met5", 1806.12, 2268.48], ["met5", 1.00, 2295.68], ["met5", 1806.12, 2295.68],
  ["met5", 1.00, 2322.88], ["met5", 1806.12, 2322.88], ["met5", 1.00, 2350.08], ["met5", 1806.12, 2350.08],
  ["met5", 1.00, 2377.28], ["met5", 1806.12, 2377.28], ["met5", 1.00, 2404.48], ["met5", 1806.12, 2404.48],
  ["met5", 1.00, 2431.68], ["met5", 1806.12, 2431.68], ["met5", 1.00, 2458.88], ["met5", 1806.12, 2458.88],
  ["met5", 1.00, 2486.08], ["met5", 1806.12, 2486.08], ["met5", 1.00, 2513.28], ["met5", 1806.12, 2513.28],
]
sources.VSS = [
  ["met5", 1.00, 24.48], ["met5", 2781.54, 24.48], ["met5", 1.00, 51.68], ["met5", 2781.54, 51.68],
  ["met5", 1.00, 78.88], ["met5", 2781.54, 78.88], ["met5", 1.00, 106.08], ["met5", 2781.54, 106.08],
  ["met5", 1.00, 133.28], ["met5", 2781.54, 133.28], ["met5", 1.00, 160.48], ["met5", 2781.54, 160.48],
  ["met5", 1.00, 187.68], ["met5", 2781.54, 187.68], ["met5", 1.00, 214.88], ["met5", 2781.54, 214.88],
  ["met5", 1.00, 242.08], ["met5", 2781.54, 242.08], ["met5", 1.00, 269.28], ["met5", 2781.54, 269.28],
  ["met5", 1.00, 296.48], ["met5", 2781.54, 296.48], ["met5", 1.00, 323.68], ["met5", 2781.54, 323.68],
  ["met5", 1.00, 350.88], ["met5", 2781.54, 350.88], ["met5", 1.00, 378.08], ["met5", 2781.54, 378.08],
  ["met5", 1.00, 405.28], ["met5", 2781.54, 405.28], ["met5", 1.00, 432.48], ["met5", 2781.54, 432.48],
  ["met5", 1.00, 459.68], ["met5", 2781.54, 459.68], ["met5", 1.00, 486.88], ["met5", 2781.54, 486.88],
  ["met5", 1.00, 514.08], ["met5", 2781.54, 514.08], ["met5", 1.00, 541.28], ["met5", 2781.54, 541.28],
  ["met5", 1.00, 568.48], ["met5", 2781.54, 568.48], ["met5", 1.00, 595.68], ["met5", 2781.54, 595.68],
  ["met5", 1.00, 622.88], ["met5", 2781.54, 622.88], ["met5", 1.00, 650.08], ["met5", 2781.54, 650.08],
  ["met5", 1.00, 677.28], ["met5", 2781.54, 677.28], ["met5", 1.00, 704.48], ["met5", 2781.54, 704.48],
  ["met5", 1.00, 731.68], ["met5", 2781.54, 731.68], ["met5", 1.00, 758.88], ["met5", 2781.54, 758.88],
  ["met5", 1.00, 786.08], ["met5", 2781.54, 786.08], ["met5", 1.00, 813.28], ["met5", 2781.54, 813.28],
  ["met5", 1.00, 840.48], ["met5", 2781.54, 840.48], ["met5", 1.00, 867.68], ["met5", 2781.54, 867.68],
  ["met5", 1.00, 894.88], ["met5", 2781.54, 894.88], ["met5", 1.00, 922.08], ["met5", 2781.54, 922.08],
  ["met5", 1.00, 949.28], ["met5", 2781.54, 949.28], ["met5", 1.00, 976.48], ["met5", 2781.54, 976.48],
  ["met5", 1.00, 1003.68], ["met5", 2781.54, 1003.68], ["met5", 1.00, 1030.88], ["met5", 2781.54, 1030.88],
  ["met5", 1.00, 1058.08], ["met5", 2781.54, 1058.08], ["met5", 1.00, 1085.28], ["met5", 2781.54, 1085.28],
  ["met5", 1.00, 1112.48], ["met5", 2781.54, 1112.48], ["met5", 1.00, 1139.68], ["met5", 2781.54, 1139.68],
  ["met5", 1.00, 1166.88], ["met5", 2781.54, 1166.88], ["met5", 1.00, 1194.08], ["met5", 2781.54, 1194.08],
  ["met5", 1.00, 1221.28], ["met5", 2781.54, 1221.28], ["met5", 1.00, 1248.48], ["met5", 2781.54, 1248.48],
  ["met5", 1.00, 1275.68], ["met5", 2781.54, 1275.68], ["met5", 1.00, 1302.88], ["met5", 2781.54, 1302.88],
  ["met5", 1.00, 1330.08], ["met5", 2781.54, 1330.08], ["met5", 1.00, 1357.28], ["met5", 2781.54, 1357.28],
  ["met5", 1.00, 1384.48], ["met5", 2781.54, 1384.48], ["met5", 1.00, 1411.68], ["met5", 2781.54, 1411.68],
  ["met5", 1.00, 1438.88], ["met5", 2781.54, 1438.88], ["met5", 1.00, 1466.08], ["met5", 2781.54, 1466.08],
  ["met5", 1.00, 1493.28], ["met5", 2781.54, 1493.28], ["met5", 1.00, 1520.48], ["met5", 1806.12, 1520.48],
  ["met5", 1.00, 1547.68], ["met5", 1806.12, 1547.68], ["met5", 1.00, 1574.88], ["met5", 1806.12, 1574.88],
  ["met5", 1.00, 1602.08], ["met5", 1806.12, 1602.08], ["met5", 1.00, 1629.28], ["met5", 1806.12, 1629.28],
  ["met5", 1.00, 1656.48], ["met5", 1806.12, 1656.48], ["met5", 1.00, 1683.68], ["met5", 1806.12, 1683.68],
  ["met5", 1.00, 1710.88], ["met5", 1806.12, 1710.88], ["met5", 1.00, 1738.08], ["met5", 1806.12, 1738.08],
  ["met5", 1.00, 1765.28], ["met5", 1806.12, 1765.28], ["met5", 1.00, 1792.48], ["met5", 1806.12, 1792.48],
  ["met5", 1.00, 1819.68], ["met5", 1806.12, 1819.68], ["met5", 1.00, 1846.88], ["met5", 1806.12, 1846.88],
  ["met5", 1.00, 1874.08], ["met5", 1806.12, 1874.08], ["met5", 1.00, 1901.28], ["met5", 1806.12, 1901.28],
  ["met5", 1.00, 1928.48], ["met5", 1806.12, 1928.48], ["met5", 1.00, 1955.68], ["met5", 1806.12, 1955.68],
  ["met5", 1.00, 1982.88], ["met5", 1806.12, 1982.88], ["met5", 1.00, 2010.08], ["met5", 1806.12, 2010.08],
  ["met5", 1.00, 2037.28], ["met5", 1806.12, 2037.28], ["met5", 1.00, 2064.48], ["met5", 1806.12, 2064.48],
  ["met5", 1.00, 2091.68], ["met5", 1806.12, 2091.68], ["met5", 1.00, 2118.88], ["met5", 1806.12, 2118.88],
  ["met5", 1.00, 2146.08], ["met5", 1806.12, 2146.08], ["met5", 1.00, 2173.28], ["met5", 1806.12, 2173.28],
  ["met5", 1.00, 2200.48], ["met5", 1806.12, 2200.48], ["met5", 1.00, 2227.68], ["met5", 1806.12, 2227.68],
  ["met5", 1.00, 2254.88], ["met5", 1806.12, 2254.88], ["met5", 1.00, 2282.08], ["met5", 1806.12, 2282.08],
  ["met5", 1.00, 2309.28], ["met5", 1806.12, 2309.28], ["met5", 1.00, 2336.48], ["met5", 1806.12, 2336.48],
  ["met5", 1.00, 2363.68], ["met5", 1806.12, 2363.68], ["met5", 1.00, 2390.88], ["met5", 1806.12, 2390.88],
  ["met5", 1.00, 2418.08], ["met5", 1806.12, 2418.08], ["met5", 1.00, 2445.28], ["met5", 1806.12, 2445.28],
  ["met5", 1.00, 2472.48], ["met5", 1806.12, 2472.48], ["met5", 1.00, 2499.68], ["met5", 1806.12, 2499.68],
]


# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_aligner.locked_q", "g_link[*].u_fifo.active_q", "g_link[*].u_fifo.flush_ack_q", "g_link[*].u_fifo.flush_cause_q", "g_link[*].u_fifo.flush_req_q", "g_link[*].u_fifo.stopping_q", "g_link[*].u_fifo.rd_gray_q", "g_link[*].u_fifo.wr_gray_q", "u_reg_port.ack_q", "u_reg_port.req_q", "u_regs.link_enable_q", "link_ok_q"]
reason = "lock, link activity, the stopping flag, the flush handshake and its cause, the Gray pointers, the register request and acknowledge, the link enables and the link reset flag each cross through a two-flop synchronizer; the pointers change one bit a step"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "link_rst_n", "reg_rst_n"]
reason = "each reset input is asserted asynchronously and released through the reset synchronizer of its own domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_fifo_read_reset.g_stage.released_q", "link_hold_q"]
reason = "the reset of the FIFO read sides, asserted by the core reset or on a core edge after the link reset flag has crossed, also resets the write sides through a reset synchronizer in the link clock, so both pointers are cleared together and each side leaves reset in its own clock"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["core_rst_n", "link_rst_n"]
reason = "in capture test_mode bypasses the reset synchronizers, so the core and link resets reach both sides of the FIFOs straight from the pin; the tester changes a reset only with the other inputs, and the constraints time its recovery and removal against every clock that it reaches"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_fifo.entry_q"]
reason = "FIFO words are read in the core domain only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.we_q", "u_reg_port.rdata_q"]
reason = "register port fields are held while the four-phase handshake is up and read only after the request or acknowledge has been synchronized"
