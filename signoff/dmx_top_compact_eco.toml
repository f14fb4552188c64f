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
from = ["u_ahb_regs.settings_request", "u_ahb_regs.commit_request", "u_ahb_regs.read_request", "u_ahb_regs.fabric_running"]
reason = "the fabric's settings, commit and read requests and its reset state, each a level held for the whole four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["settings_acknowledge", "u_coef_ctrl.acknowledge", "read_acknowledge", "main_running", "u_snapshot.busy", "u_snapshot.done", "u_frame_timing.sync_error", "u_frame_timing.sync_missed"]
reason = "the main domain's acknowledges, reset state and status flags, each a level that the fabric reads through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.held_command", "u_ahb_regs.held_enable", "u_ahb_regs.held_delay", "u_ahb_regs.read_address", "u_ahb_regs.g_shadow[*].words"]
reason = "held settings, read address and shadow bank, stable while their request is high and loaded only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_result", "read_error"]
reason = "read data, held from the read acknowledge until the request falls, and taken by the fabric only after the synchronized acknowledge"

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
[power]
mode = "func"
sources.VDD = [
]
sources.VSS = [
]
# End of the feed points
