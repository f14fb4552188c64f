# dmx_top compact derivative, revision B sign-off: a metal-only change on
# the compact base

include = "signoff/dmx_top_compact.limits.toml"
design = "designs/dmx_top_eco.json"

[files]
synth = "build/rev_b/syn/dmx_top.synth.v"
def = "build/compact/eco/dmx_top.final.def"
gds = "build/compact/eco/dmx_top.final.gds"

# Revision B is a metal-only change on the signed-off compact base: the same
# cells in the same places, fill included, with new wires to spare cells
[frozen]
start = "build/compact/pnr/dmx_top.final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "revision B connects spare cells and ties off the cells that only revision A used, by metal and vias alone"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Committed hand-off views, equal to those that make handoff writes
[[rebuilt]]
committed = "views/compact_B/dmx_top.lef"
built = "build/handoff/compact_B/dmx_top.lef"

[[rebuilt]]
committed = "views/compact_B/*.lib"
built = "build/handoff/compact_B/*.lib"

[[rebuilt]]
committed = "views/compact_B/sdc/*.sdc"
built = "build/handoff/compact_B/sdc/*.sdc"

[[rebuilt]]
committed = "views/compact_B/views.sha256"
built = "build/handoff/compact_B/views.sha256"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dmx_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmx_top.shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
reason = "each reset is asserted at once and released through the two flops of its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.settings_request", "u_ahb_regs.commit_request", "u_ahb_regs.read_request", "u_ahb_regs.mbist_request", "u_ahb_regs.fabric_running", "u_ahb_regs.epoch_seen"]
reason = "the fabric's settings, commit, read and self-test requests, its reset state and the epoch bit it shows back, each a level held for the whole four-phase handshake or until the main domain turns the epoch again"

[[crossing]]
scheme = "synchroniser"
from = ["settings_acknowledge", "u_coef_ctrl.acknowledge", "read_acknowledge", "main_running", "u_snapshot.busy", "u_snapshot.done", "u_frame_timing.sync_error", "u_frame_timing.sync_missed", "u_mbist.acknowledge", "u_mbist.hold", "u_mbist.done", "u_mbist.first_failure[16]", "epoch"]
reason = "the main domain's acknowledges, reset state, epoch bit, status flags and self-test state, each a level that the fabric reads through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_command", "u_ahb_regs.held_enable", "u_ahb_regs.held_delay", "u_ahb_regs.read_address", "u_ahb_regs.g_shadow[*].words"]
reason = "held settings, read address and shadow bank, stable while their request is high and loaded only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_result", "read_error"]
reason = "read data, kept out of the main reset and written only when a taken read is answered, so it holds from the read acknowledge until the request falls, through a main reset too; the fabric takes it only after the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, so only the functional mode is compared with the RTL"

# Inputs that the RTL does not read
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave answers IDLE like BUSY and NONSEQ like SEQ, so only htrans[1] matters"

[[allow]]
what = "unread_input"
names = ["hsize"]
reason = "only word transfers are supported, and every write writes the whole word"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]"]
reason = "registers are word aligned, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a writable bit above bit 23, so the top byte of write data is ignored"

# Power analysis feed points, written by scripts/power_sources.py; edit that script, not this table
# Chip TopMetal2 straps 10 um wide, each net every 120 um, VDD from y = 60 um and VSS from y = 120 um;
# One point where each crosses a TopMetal1 strap of its net in the final layout.
[power]
mode = "func"
sources.VDD = [
  ["TopMetal1", 47.880, 60.000], ["TopMetal1", 108.360, 60.000], ["TopMetal1", 168.840, 60.000], ["TopMetal1", 229.320, 60.000], ["TopMetal1", 289.800, 60.000], ["TopMetal1", 350.280, 60.000], ["TopMetal1", 410.760, 60.000], ["TopMetal1", 471.240, 60.000], ["TopMetal1", 531.720, 60.000], ["TopMetal1", 592.200, 60.000], ["TopMetal1", 652.680, 60.000], ["TopMetal1", 713.160, 60.000], ["TopMetal1", 773.640, 60.000], ["TopMetal1", 834.120, 60.000], ["TopMetal1", 894.600, 60.000], ["TopMetal1", 955.080, 60.000], ["TopMetal1", 1015.560, 60.000], ["TopMetal1", 1076.040, 60.000], ["TopMetal1", 1136.520, 60.000], ["TopMetal1", 1197.000, 60.000], ["TopMetal1", 1257.480, 60.000], ["TopMetal1", 1317.960, 60.000], ["TopMetal1", 1378.440, 60.000], ["TopMetal1", 1438.920, 60.000], ["TopMetal1", 1499.400, 60.000], ["TopMetal1", 1559.880, 60.000], ["TopMetal1", 1620.360, 60.000],
  ["TopMetal1", 47.880, 180.000], ["TopMetal1", 108.360, 180.000], ["TopMetal1", 168.840, 180.000], ["TopMetal1", 229.320, 180.000], ["TopMetal1", 289.800, 180.000], ["TopMetal1", 350.280, 180.000], ["TopMetal1", 410.760, 180.000], ["TopMetal1", 471.240, 180.000], ["TopMetal1", 531.720, 180.000], ["TopMetal1", 592.200, 180.000], ["TopMetal1", 652.680, 180.000], ["TopMetal1", 713.160, 180.000], ["TopMetal1", 773.640, 180.000], ["TopMetal1", 834.120, 180.000], ["TopMetal1", 894.600, 180.000], ["TopMetal1", 955.080, 180.000], ["TopMetal1", 1015.560, 180.000], ["TopMetal1", 1076.040, 180.000], ["TopMetal1", 1136.520, 180.000], ["TopMetal1", 1197.000, 180.000], ["TopMetal1", 1257.480, 180.000], ["TopMetal1", 1317.960, 180.000], ["TopMetal1", 1378.440, 180.000], ["TopMetal1", 1438.920, 180.000], ["TopMetal1", 1499.400, 180.000], ["TopMetal1", 1559.880, 180.000], ["TopMetal1", 1620.360, 180.000],
  ["TopMetal1", 47.880, 300.000], ["TopMetal1", 108.360, 300.000], ["TopMetal1", 168.840, 300.000], ["TopMetal1", 229.320, 300.000], ["TopMetal1", 289.800, 300.000], ["TopMetal1", 350.280, 300.000], ["TopMetal1", 410.760, 300.000], ["TopMetal1", 471.240, 300.000], ["TopMetal1", 531.720, 300.000], ["TopMetal1", 592.200, 300.000], ["TopMetal1", 652.680, 300.000], ["TopMetal1", 713.160, 300.000], ["TopMetal1", 773.640, 300.000], ["TopMetal1", 834.120, 300.000], ["TopMetal1", 894.600, 300.000], ["TopMetal1", 955.080, 300.000], ["TopMetal1", 1015.560, 300.000], ["TopMetal1", 1076.040, 300.000], ["TopMetal1", 1136.520, 300.000], ["TopMetal1", 1197.000, 300.000], ["TopMetal1", 1257.480, 300.000], ["TopMetal1", 1317.960, 300.000], ["TopMetal1", 1378.440, 300.000], ["TopMetal1", 1438.920, 300.000], ["TopMetal1", 1499.400, 300.000], ["TopMetal1", 1559.880, 300.000], ["TopMetal1", 1620.360, 300.000],
  ["TopMetal1", 47.880, 420.000], ["TopMetal1", 108.360, 420.000], ["TopMetal1", 168.840, 420.000], ["TopMetal1", 229.320, 420.000], ["TopMetal1", 289.800, 420.000], ["TopMetal1", 350.280, 420.000], ["TopMetal1", 410.760, 420.000], ["TopMetal1", 471.240, 420.000], ["TopMetal1", 531.720, 420.000], ["TopMetal1", 592.200, 420.000], ["TopMetal1", 652.680, 420.000], ["TopMetal1", 713.160, 420.000], ["TopMetal1", 773.640, 420.000], ["TopMetal1", 834.120, 420.000], ["TopMetal1", 894.600, 420.000], ["TopMetal1", 955.080, 420.000], ["TopMetal1", 1015.560, 420.000], ["TopMetal1", 1076.040, 420.000], ["TopMetal1", 1136.520, 420.000], ["TopMetal1", 1197.000, 420.000], ["TopMetal1", 1257.480, 420.000], ["TopMetal1", 1317.960, 420.000], ["TopMetal1", 1378.440, 420.000], ["TopMetal1", 1438.920, 420.000], ["TopMetal1", 1499.400, 420.000], ["TopMetal1", 1559.880, 420.000], ["TopMetal1", 1620.360, 420.000],
  ["TopMetal1", 47.880, 540.000], ["TopMetal1", 108.360, 540.000], ["TopMetal1", 168.840, 540.000], ["TopMetal1", 229.320, 540.000], ["TopMetal1", 289.800, 540.000], ["TopMetal1", 350.280, 540.000], ["TopMetal1", 410.760, 540.000], ["TopMetal1", 471.240, 540.000], ["TopMetal1", 531.720, 540.000], ["TopMetal1", 592.200, 540.000], ["TopMetal1", 652.680, 540.000], ["TopMetal1", 713.160, 540.000], ["TopMetal1", 773.640, 540.000], ["TopMetal1", 834.120, 540.000], ["TopMetal1", 894.600, 540.000], ["TopMetal1", 955.080, 540.000], ["TopMetal1", 1015.560, 540.000], ["TopMetal1", 1076.040, 540.000], ["TopMetal1", 1136.520, 540.000], ["TopMetal1", 1197.000, 540.000], ["TopMetal1", 1257.480, 540.000], ["TopMetal1", 1317.960, 540.000], ["TopMetal1", 1378.440, 540.000], ["TopMetal1", 1438.920, 540.000], ["TopMetal1", 1499.400, 540.000], ["TopMetal1", 1559.880, 540.000], ["TopMetal1", 1620.360, 540.000],
  ["TopMetal1", 47.880, 660.000], ["TopMetal1", 108.360, 660.000], ["TopMetal1", 168.840, 660.000], ["TopMetal1", 229.320, 660.000], ["TopMetal1", 289.800, 660.000], ["TopMetal1", 350.280, 660.000], ["TopMetal1", 410.760, 660.000], ["TopMetal1", 471.240, 660.000], ["TopMetal1", 531.720, 660.000], ["TopMetal1", 592.200, 660.000], ["TopMetal1", 652.680, 660.000], ["TopMetal1", 713.160, 660.000], ["TopMetal1", 773.640, 660.000], ["TopMetal1", 834.120, 660.000], ["TopMetal1", 894.600, 660.000], ["TopMetal1", 955.080, 660.000], ["TopMetal1", 1015.560, 660.000], ["TopMetal1", 1076.040, 660.000], ["TopMetal1", 1136.520, 660.000], ["TopMetal1", 1197.000, 660.000], ["TopMetal1", 1257.480, 660.000], ["TopMetal1", 1317.960, 660.000], ["TopMetal1", 1378.440, 660.000], ["TopMetal1", 1438.920, 660.000], ["TopMetal1", 1499.400, 660.000], ["TopMetal1", 1559.880, 660.000], ["TopMetal1", 1620.360, 660.000],
  ["TopMetal1", 47.880, 780.000], ["TopMetal1", 108.360, 780.000], ["TopMetal1", 168.840, 780.000], ["TopMetal1", 229.320, 780.000], ["TopMetal1", 289.800, 780.000], ["TopMetal1", 350.280, 780.000], ["TopMetal1", 410.760, 780.000], ["TopMetal1", 471.240, 780.000], ["TopMetal1", 531.720, 780.000], ["TopMetal1", 592.200, 780.000], ["TopMetal1", 652.680, 780.000], ["TopMetal1", 713.160, 780.000], ["TopMetal1", 773.640, 780.000], ["TopMetal1", 834.120, 780.000], ["TopMetal1", 894.600, 780.000], ["TopMetal1", 955.080, 780.000], ["TopMetal1", 1015.560, 780.000], ["TopMetal1", 1076.040, 780.000], ["TopMetal1", 1136.520, 780.000], ["TopMetal1", 1197.000, 780.000], ["TopMetal1", 1257.480, 780.000], ["TopMetal1", 1317.960, 780.000], ["TopMetal1", 1378.440, 780.000], ["TopMetal1", 1438.920, 780.000], ["TopMetal1", 1499.400, 780.000], ["TopMetal1", 1559.880, 780.000], ["TopMetal1", 1620.360, 780.000],
  ["TopMetal1", 47.880, 900.000], ["TopMetal1", 108.360, 900.000], ["TopMetal1", 168.840, 900.000], ["TopMetal1", 229.320, 900.000], ["TopMetal1", 289.800, 900.000], ["TopMetal1", 350.280, 900.000], ["TopMetal1", 410.760, 900.000], ["TopMetal1", 471.240, 900.000], ["TopMetal1", 531.720, 900.000], ["TopMetal1", 592.200, 900.000], ["TopMetal1", 652.680, 900.000], ["TopMetal1", 713.160, 900.000], ["TopMetal1", 773.640, 900.000], ["TopMetal1", 834.120, 900.000], ["TopMetal1", 894.600, 900.000], ["TopMetal1", 955.080, 900.000], ["TopMetal1", 1015.560, 900.000], ["TopMetal1", 1076.040, 900.000], ["TopMetal1", 1136.520, 900.000], ["TopMetal1", 1197.000, 900.000], ["TopMetal1", 1257.480, 900.000], ["TopMetal1", 1317.960, 900.000], ["TopMetal1", 1378.440, 900.000], ["TopMetal1", 1438.920, 900.000], ["TopMetal1", 1499.400, 900.000], ["TopMetal1", 1559.880, 900.000], ["TopMetal1", 1620.360, 900.000],
  ["TopMetal1", 47.880, 1020.000], ["TopMetal1", 108.360, 1020.000], ["TopMetal1", 168.840, 1020.000], ["TopMetal1", 229.320, 1020.000], ["TopMetal1", 289.800, 1020.000], ["TopMetal1", 350.280, 1020.000], ["TopMetal1", 410.760, 1020.000], ["TopMetal1", 471.240, 1020.000], ["TopMetal1", 531.720, 1020.000], ["TopMetal1", 592.200, 1020.000], ["TopMetal1", 652.680, 1020.000], ["TopMetal1", 713.160, 1020.000], ["TopMetal1", 773.640, 1020.000], ["TopMetal1", 834.120, 1020.000], ["TopMetal1", 894.600, 1020.000], ["TopMetal1", 955.080, 1020.000], ["TopMetal1", 1015.560, 1020.000], ["TopMetal1", 1076.040, 1020.000], ["TopMetal1", 1136.520, 1020.000], ["TopMetal1", 1197.000, 1020.000], ["TopMetal1", 1257.480, 1020.000], ["TopMetal1", 1317.960, 1020.000], ["TopMetal1", 1378.440, 1020.000], ["TopMetal1", 1438.920, 1020.000], ["TopMetal1", 1499.400, 1020.000], ["TopMetal1", 1559.880, 1020.000], ["TopMetal1", 1620.360, 1020.000],
]
sources.VSS = [
  ["TopMetal1", 17.640, 120.000], ["TopMetal1", 78.120, 120.000], ["TopMetal1", 138.600, 120.000], ["TopMetal1", 199.080, 120.000], ["TopMetal1", 259.560, 120.000], ["TopMetal1", 320.040, 120.000], ["TopMetal1", 380.520, 120.000], ["TopMetal1", 441.000, 120.000], ["TopMetal1", 501.480, 120.000], ["TopMetal1", 561.960, 120.000], ["TopMetal1", 622.440, 120.000], ["TopMetal1", 682.920, 120.000], ["TopMetal1", 743.400, 120.000], ["TopMetal1", 803.880, 120.000], ["TopMetal1", 864.360, 120.000], ["TopMetal1", 924.840, 120.000], ["TopMetal1", 985.320, 120.000], ["TopMetal1", 1045.800, 120.000], ["TopMetal1", 1106.280, 120.000], ["TopMetal1", 1166.760, 120.000], ["TopMetal1", 1227.240, 120.000], ["TopMetal1", 1287.720, 120.000], ["TopMetal1", 1348.200, 120.000], ["TopMetal1", 1408.680, 120.000], ["TopMetal1", 1469.160, 120.000], ["TopMetal1", 1529.640, 120.000], ["TopMetal1", 1590.120, 120.000], ["TopMetal1", 1650.600, 120.000],
  ["TopMetal1", 17.640, 240.000], ["TopMetal1", 78.120, 240.000], ["TopMetal1", 138.600, 240.000], ["TopMetal1", 199.080, 240.000], ["TopMetal1", 259.560, 240.000], ["TopMetal1", 320.040, 240.000], ["TopMetal1", 380.520, 240.000], ["TopMetal1", 441.000, 240.000], ["TopMetal1", 501.480, 240.000], ["TopMetal1", 561.960, 240.000], ["TopMetal1", 622.440, 240.000], ["TopMetal1", 682.920, 240.000], ["TopMetal1", 743.400, 240.000], ["TopMetal1", 803.880, 240.000], ["TopMetal1", 864.360, 240.000], ["TopMetal1", 924.840, 240.000], ["TopMetal1", 985.320, 240.000], ["TopMetal1", 1045.800, 240.000], ["TopMetal1", 1106.280, 240.000], ["TopMetal1", 1166.760, 240.000], ["TopMetal1", 1227.240, 240.000], ["TopMetal1", 1287.720, 240.000], ["TopMetal1", 1348.200, 240.000], ["TopMetal1", 1408.680, 240.000], ["TopMetal1", 1469.160, 240.000], ["TopMetal1", 1529.640, 240.000], ["TopMetal1", 1590.120, 240.000], ["TopMetal1", 1650.600, 240.000],
  ["TopMetal1", 17.640, 360.000], ["TopMetal1", 78.120, 360.000], ["TopMetal1", 138.600, 360.000], ["TopMetal1", 199.080, 360.000], ["TopMetal1", 259.560, 360.000], ["TopMetal1", 320.040, 360.000], ["TopMetal1", 380.520, 360.000], ["TopMetal1", 441.000, 360.000], ["TopMetal1", 501.480, 360.000], ["TopMetal1", 561.960, 360.000], ["TopMetal1", 622.440, 360.000], ["TopMetal1", 682.920, 360.000], ["TopMetal1", 743.400, 360.000], ["TopMetal1", 803.880, 360.000], ["TopMetal1", 864.360, 360.000], ["TopMetal1", 924.840, 360.000], ["TopMetal1", 985.320, 360.000], ["TopMetal1", 1045.800, 360.000], ["TopMetal1", 1106.280, 360.000], ["TopMetal1", 1166.760, 360.000], ["TopMetal1", 1227.240, 360.000], ["TopMetal1", 1287.720, 360.000], ["TopMetal1", 1348.200, 360.000], ["TopMetal1", 1408.680, 360.000], ["TopMetal1", 1469.160, 360.000], ["TopMetal1", 1529.640, 360.000], ["TopMetal1", 1590.120, 360.000], ["TopMetal1", 1650.600, 360.000],
  ["TopMetal1", 17.640, 480.000], ["TopMetal1", 78.120, 480.000], ["TopMetal1", 138.600, 480.000], ["TopMetal1", 199.080, 480.000], ["TopMetal1", 259.560, 480.000], ["TopMetal1", 320.040, 480.000], ["TopMetal1", 380.520, 480.000], ["TopMetal1", 441.000, 480.000], ["TopMetal1", 501.480, 480.000], ["TopMetal1", 561.960, 480.000], ["TopMetal1", 622.440, 480.000], ["TopMetal1", 682.920, 480.000], ["TopMetal1", 743.400, 480.000], ["TopMetal1", 803.880, 480.000], ["TopMetal1", 864.360, 480.000], ["TopMetal1", 924.840, 480.000], ["TopMetal1", 985.320, 480.000], ["TopMetal1", 1045.800, 480.000], ["TopMetal1", 1106.280, 480.000], ["TopMetal1", 1166.760, 480.000], ["TopMetal1", 1227.240, 480.000], ["TopMetal1", 1287.720, 480.000], ["TopMetal1", 1348.200, 480.000], ["TopMetal1", 1408.680, 480.000], ["TopMetal1", 1469.160, 480.000], ["TopMetal1", 1529.640, 480.000], ["TopMetal1", 1590.120, 480.000], ["TopMetal1", 1650.600, 480.000],
  ["TopMetal1", 17.640, 600.000], ["TopMetal1", 78.120, 600.000], ["TopMetal1", 138.600, 600.000], ["TopMetal1", 199.080, 600.000], ["TopMetal1", 259.560, 600.000], ["TopMetal1", 320.040, 600.000], ["TopMetal1", 380.520, 600.000], ["TopMetal1", 441.000, 600.000], ["TopMetal1", 501.480, 600.000], ["TopMetal1", 561.960, 600.000], ["TopMetal1", 622.440, 600.000], ["TopMetal1", 682.920, 600.000], ["TopMetal1", 743.400, 600.000], ["TopMetal1", 803.880, 600.000], ["TopMetal1", 864.360, 600.000], ["TopMetal1", 924.840, 600.000], ["TopMetal1", 985.320, 600.000], ["TopMetal1", 1045.800, 600.000], ["TopMetal1", 1106.280, 600.000], ["TopMetal1", 1166.760, 600.000], ["TopMetal1", 1227.240, 600.000], ["TopMetal1", 1287.720, 600.000], ["TopMetal1", 1348.200, 600.000], ["TopMetal1", 1408.680, 600.000], ["TopMetal1", 1469.160, 600.000], ["TopMetal1", 1529.640, 600.000], ["TopMetal1", 1590.120, 600.000], ["TopMetal1", 1650.600, 600.000],
  ["TopMetal1", 17.640, 720.000], ["TopMetal1", 78.120, 720.000], ["TopMetal1", 138.600, 720.000], ["TopMetal1", 199.080, 720.000], ["TopMetal1", 259.560, 720.000], ["TopMetal1", 320.040, 720.000], ["TopMetal1", 380.520, 720.000], ["TopMetal1", 441.000, 720.000], ["TopMetal1", 501.480, 720.000], ["TopMetal1", 561.960, 720.000], ["TopMetal1", 622.440, 720.000], ["TopMetal1", 682.920, 720.000], ["TopMetal1", 743.400, 720.000], ["TopMetal1", 803.880, 720.000], ["TopMetal1", 864.360, 720.000], ["TopMetal1", 924.840, 720.000], ["TopMetal1", 985.320, 720.000], ["TopMetal1", 1045.800, 720.000], ["TopMetal1", 1106.280, 720.000], ["TopMetal1", 1166.760, 720.000], ["TopMetal1", 1227.240, 720.000], ["TopMetal1", 1287.720, 720.000], ["TopMetal1", 1348.200, 720.000], ["TopMetal1", 1408.680, 720.000], ["TopMetal1", 1469.160, 720.000], ["TopMetal1", 1529.640, 720.000], ["TopMetal1", 1590.120, 720.000], ["TopMetal1", 1650.600, 720.000],
  ["TopMetal1", 17.640, 840.000], ["TopMetal1", 78.120, 840.000], ["TopMetal1", 138.600, 840.000], ["TopMetal1", 199.080, 840.000], ["TopMetal1", 259.560, 840.000], ["TopMetal1", 320.040, 840.000], ["TopMetal1", 380.520, 840.000], ["TopMetal1", 441.000, 840.000], ["TopMetal1", 501.480, 840.000], ["TopMetal1", 561.960, 840.000], ["TopMetal1", 622.440, 840.000], ["TopMetal1", 682.920, 840.000], ["TopMetal1", 743.400, 840.000], ["TopMetal1", 803.880, 840.000], ["TopMetal1", 864.360, 840.000], ["TopMetal1", 924.840, 840.000], ["TopMetal1", 985.320, 840.000], ["TopMetal1", 1045.800, 840.000], ["TopMetal1", 1106.280, 840.000], ["TopMetal1", 1166.760, 840.000], ["TopMetal1", 1227.240, 840.000], ["TopMetal1", 1287.720, 840.000], ["TopMetal1", 1348.200, 840.000], ["TopMetal1", 1408.680, 840.000], ["TopMetal1", 1469.160, 840.000], ["TopMetal1", 1529.640, 840.000], ["TopMetal1", 1590.120, 840.000], ["TopMetal1", 1650.600, 840.000],
  ["TopMetal1", 17.640, 960.000], ["TopMetal1", 78.120, 960.000], ["TopMetal1", 138.600, 960.000], ["TopMetal1", 199.080, 960.000], ["TopMetal1", 259.560, 960.000], ["TopMetal1", 320.040, 960.000], ["TopMetal1", 380.520, 960.000], ["TopMetal1", 441.000, 960.000], ["TopMetal1", 501.480, 960.000], ["TopMetal1", 561.960, 960.000], ["TopMetal1", 622.440, 960.000], ["TopMetal1", 682.920, 960.000], ["TopMetal1", 743.400, 960.000], ["TopMetal1", 803.880, 960.000], ["TopMetal1", 864.360, 960.000], ["TopMetal1", 924.840, 960.000], ["TopMetal1", 985.320, 960.000], ["TopMetal1", 1045.800, 960.000], ["TopMetal1", 1106.280, 960.000], ["TopMetal1", 1166.760, 960.000], ["TopMetal1", 1227.240, 960.000], ["TopMetal1", 1287.720, 960.000], ["TopMetal1", 1348.200, 960.000], ["TopMetal1", 1408.680, 960.000], ["TopMetal1", 1469.160, 960.000], ["TopMetal1", 1529.640, 960.000], ["TopMetal1", 1590.120, 960.000], ["TopMetal1", 1650.600, 960.000],
  ["TopMetal1", 17.640, 1080.000], ["TopMetal1", 78.120, 1080.000], ["TopMetal1", 138.600, 1080.000], ["TopMetal1", 199.080, 1080.000], ["TopMetal1", 259.560, 1080.000], ["TopMetal1", 320.040, 1080.000], ["TopMetal1", 380.520, 1080.000], ["TopMetal1", 441.000, 1080.000], ["TopMetal1", 501.480, 1080.000], ["TopMetal1", 561.960, 1080.000], ["TopMetal1", 622.440, 1080.000], ["TopMetal1", 682.920, 1080.000], ["TopMetal1", 743.400, 1080.000], ["TopMetal1", 803.880, 1080.000], ["TopMetal1", 864.360, 1080.000], ["TopMetal1", 924.840, 1080.000], ["TopMetal1", 985.320, 1080.000], ["TopMetal1", 1045.800, 1080.000], ["TopMetal1", 1106.280, 1080.000], ["TopMetal1", 1166.760, 1080.000], ["TopMetal1", 1227.240, 1080.000], ["TopMetal1", 1287.720, 1080.000], ["TopMetal1", 1348.200, 1080.000], ["TopMetal1", 1408.680, 1080.000], ["TopMetal1", 1469.160, 1080.000], ["TopMetal1", 1529.640, 1080.000], ["TopMetal1", 1590.120, 1080.000], ["TopMetal1", 1650.600, 1080.000],
]
# End of the feed points
