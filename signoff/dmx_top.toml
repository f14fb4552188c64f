# dmx_top sign-off

include = "signoff/dmx_top.limits.toml"
design = "design.json"

[files]
synth = "build/syn/dmx_top.synth.v"
def = "build/pnr/dmx_top.final.def"
gds = "build/pnr/dmx_top.final.gds"

# Fault runs of the memory self-test, which reach the kit's memory models by bind.
# tests/mbist/run_faults.py --plusargs writes these entries from the model and checks them.
[[extra_bench]]
top = "mbist_faults_tb"
files = ["tests/mbist/mbist_faults_tb.sv"]
plusargs = [
  "+case=stuck_snap +fault0=1,8,200,41,1,0,0,0 +expect_fail=100 +expect_first=181c8",
  "+case=coupling_snap +fault0=2,7,12,30,1,12,31,1 +expect_fail=80 +expect_first=17a0c",
  "+case=alias_fb +fault0=3,5,33,161,0,0,0,0 +expect_fail=20 +expect_first=151a1",
  "+case=same_operation +fault0=1,2,64,0,1,0,0,0 +fault1=1,6,64,47,1,0,0,0 +expect_fail=44 +expect_first=12140",
  "+case=later_macro_first +fault0=1,1,10,3,0,0,0,0 +fault1=1,9,250,3,1,0,0,0 +expect_fail=202 +expect_first=191fa",
  "+case=final_read +fault0=2,4,12,30,0,251,7,1 +expect_fail=10 +expect_first=145fb",
  "+mode=shift",
]

# Write latency, which revision B must repeat exactly
[[goal]]
figure = "bench_latency_cycles"
min = 10
max = 10

# Committed hand-off views, equal to those that make handoff writes
[[rebuilt]]
committed = "views/A/dmx_top.lef"
built = "build/handoff/A/dmx_top.lef"

[[rebuilt]]
committed = "views/A/*.lib"
built = "build/handoff/A/*.lib"

[[rebuilt]]
committed = "views/A/sdc/*.sdc"
built = "build/handoff/A/sdc/*.sdc"

[[rebuilt]]
committed = "views/A/views.sha256"
built = "build/handoff/A/views.sha256"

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
  ["TopMetal1", 55.440, 60.000], ["TopMetal1", 115.920, 60.000], ["TopMetal1", 176.400, 60.000], ["TopMetal1", 236.880, 60.000], ["TopMetal1", 297.360, 60.000], ["TopMetal1", 357.840, 60.000], ["TopMetal1", 418.320, 60.000], ["TopMetal1", 478.800, 60.000], ["TopMetal1", 539.280, 60.000], ["TopMetal1", 599.760, 60.000], ["TopMetal1", 660.240, 60.000], ["TopMetal1", 720.720, 60.000], ["TopMetal1", 781.200, 60.000], ["TopMetal1", 841.680, 60.000], ["TopMetal1", 902.160, 60.000], ["TopMetal1", 962.640, 60.000], ["TopMetal1", 1023.120, 60.000], ["TopMetal1", 1083.600, 60.000], ["TopMetal1", 1144.080, 60.000], ["TopMetal1", 1204.560, 60.000], ["TopMetal1", 1265.040, 60.000], ["TopMetal1", 1325.520, 60.000], ["TopMetal1", 1386.000, 60.000], ["TopMetal1", 1446.480, 60.000], ["TopMetal1", 1506.960, 60.000], ["TopMetal1", 1567.440, 60.000], ["TopMetal1", 1627.920, 60.000], ["TopMetal1", 1688.400, 60.000], ["TopMetal1", 1748.880, 60.000],
  ["TopMetal1", 55.440, 180.000], ["TopMetal1", 115.920, 180.000], ["TopMetal1", 176.400, 180.000], ["TopMetal1", 236.880, 180.000], ["TopMetal1", 297.360, 180.000], ["TopMetal1", 357.840, 180.000], ["TopMetal1", 418.320, 180.000], ["TopMetal1", 478.800, 180.000], ["TopMetal1", 539.280, 180.000], ["TopMetal1", 599.760, 180.000], ["TopMetal1", 660.240, 180.000], ["TopMetal1", 720.720, 180.000], ["TopMetal1", 781.200, 180.000], ["TopMetal1", 841.680, 180.000], ["TopMetal1", 902.160, 180.000], ["TopMetal1", 962.640, 180.000], ["TopMetal1", 1023.120, 180.000], ["TopMetal1", 1083.600, 180.000], ["TopMetal1", 1144.080, 180.000], ["TopMetal1", 1204.560, 180.000], ["TopMetal1", 1265.040, 180.000], ["TopMetal1", 1325.520, 180.000], ["TopMetal1", 1386.000, 180.000], ["TopMetal1", 1446.480, 180.000], ["TopMetal1", 1506.960, 180.000], ["TopMetal1", 1567.440, 180.000], ["TopMetal1", 1627.920, 180.000], ["TopMetal1", 1688.400, 180.000], ["TopMetal1", 1748.880, 180.000],
  ["TopMetal1", 55.440, 300.000], ["TopMetal1", 115.920, 300.000], ["TopMetal1", 176.400, 300.000], ["TopMetal1", 236.880, 300.000], ["TopMetal1", 297.360, 300.000], ["TopMetal1", 357.840, 300.000], ["TopMetal1", 418.320, 300.000], ["TopMetal1", 478.800, 300.000], ["TopMetal1", 539.280, 300.000], ["TopMetal1", 599.760, 300.000], ["TopMetal1", 660.240, 300.000], ["TopMetal1", 720.720, 300.000], ["TopMetal1", 781.200, 300.000], ["TopMetal1", 841.680, 300.000], ["TopMetal1", 902.160, 300.000], ["TopMetal1", 962.640, 300.000], ["TopMetal1", 1023.120, 300.000], ["TopMetal1", 1083.600, 300.000], ["TopMetal1", 1144.080, 300.000], ["TopMetal1", 1204.560, 300.000], ["TopMetal1", 1265.040, 300.000], ["TopMetal1", 1325.520, 300.000], ["TopMetal1", 1386.000, 300.000], ["TopMetal1", 1446.480, 300.000], ["TopMetal1", 1506.960, 300.000], ["TopMetal1", 1567.440, 300.000], ["TopMetal1", 1627.920, 300.000], ["TopMetal1", 1688.400, 300.000], ["TopMetal1", 1748.880, 300.000],
  ["TopMetal1", 55.440, 420.000], ["TopMetal1", 115.920, 420.000], ["TopMetal1", 176.400, 420.000], ["TopMetal1", 236.880, 420.000], ["TopMetal1", 297.360, 420.000], ["TopMetal1", 357.840, 420.000], ["TopMetal1", 418.320, 420.000], ["TopMetal1", 478.800, 420.000], ["TopMetal1", 539.280, 420.000], ["TopMetal1", 599.760, 420.000], ["TopMetal1", 660.240, 420.000], ["TopMetal1", 720.720, 420.000], ["TopMetal1", 781.200, 420.000], ["TopMetal1", 841.680, 420.000], ["TopMetal1", 902.160, 420.000], ["TopMetal1", 962.640, 420.000], ["TopMetal1", 1023.120, 420.000], ["TopMetal1", 1083.600, 420.000], ["TopMetal1", 1144.080, 420.000], ["TopMetal1", 1204.560, 420.000], ["TopMetal1", 1265.040, 420.000], ["TopMetal1", 1325.520, 420.000], ["TopMetal1", 1386.000, 420.000], ["TopMetal1", 1446.480, 420.000], ["TopMetal1", 1506.960, 420.000], ["TopMetal1", 1567.440, 420.000], ["TopMetal1", 1627.920, 420.000], ["TopMetal1", 1688.400, 420.000], ["TopMetal1", 1748.880, 420.000],
  ["TopMetal1", 55.440, 540.000], ["TopMetal1", 115.920, 540.000], ["TopMetal1", 176.400, 540.000], ["TopMetal1", 236.880, 540.000], ["TopMetal1", 297.360, 540.000], ["TopMetal1", 357.840, 540.000], ["TopMetal1", 418.320, 540.000], ["TopMetal1", 478.800, 540.000], ["TopMetal1", 539.280, 540.000], ["TopMetal1", 599.760, 540.000], ["TopMetal1", 660.240, 540.000], ["TopMetal1", 720.720, 540.000], ["TopMetal1", 781.200, 540.000], ["TopMetal1", 841.680, 540.000], ["TopMetal1", 902.160, 540.000], ["TopMetal1", 962.640, 540.000], ["TopMetal1", 1023.120, 540.000], ["TopMetal1", 1083.600, 540.000], ["TopMetal1", 1144.080, 540.000], ["TopMetal1", 1204.560, 540.000], ["TopMetal1", 1265.040, 540.000], ["TopMetal1", 1325.520, 540.000], ["TopMetal1", 1386.000, 540.000], ["TopMetal1", 1446.480, 540.000], ["TopMetal1", 1506.960, 540.000], ["TopMetal1", 1567.440, 540.000], ["TopMetal1", 1627.920, 540.000], ["TopMetal1", 1688.400, 540.000], ["TopMetal1", 1748.880, 540.000],
  ["TopMetal1", 55.440, 660.000], ["TopMetal1", 115.920, 660.000], ["TopMetal1", 176.400, 660.000], ["TopMetal1", 236.880, 660.000], ["TopMetal1", 297.360, 660.000], ["TopMetal1", 357.840, 660.000], ["TopMetal1", 418.320, 660.000], ["TopMetal1", 478.800, 660.000], ["TopMetal1", 539.280, 660.000], ["TopMetal1", 599.760, 660.000], ["TopMetal1", 660.240, 660.000], ["TopMetal1", 720.720, 660.000], ["TopMetal1", 781.200, 660.000], ["TopMetal1", 841.680, 660.000], ["TopMetal1", 902.160, 660.000], ["TopMetal1", 962.640, 660.000], ["TopMetal1", 1023.120, 660.000], ["TopMetal1", 1083.600, 660.000], ["TopMetal1", 1144.080, 660.000], ["TopMetal1", 1204.560, 660.000], ["TopMetal1", 1265.040, 660.000], ["TopMetal1", 1325.520, 660.000], ["TopMetal1", 1386.000, 660.000], ["TopMetal1", 1446.480, 660.000], ["TopMetal1", 1506.960, 660.000], ["TopMetal1", 1567.440, 660.000], ["TopMetal1", 1627.920, 660.000], ["TopMetal1", 1688.400, 660.000], ["TopMetal1", 1748.880, 660.000],
  ["TopMetal1", 55.440, 780.000], ["TopMetal1", 115.920, 780.000], ["TopMetal1", 176.400, 780.000], ["TopMetal1", 236.880, 780.000], ["TopMetal1", 297.360, 780.000], ["TopMetal1", 357.840, 780.000], ["TopMetal1", 418.320, 780.000], ["TopMetal1", 478.800, 780.000], ["TopMetal1", 539.280, 780.000], ["TopMetal1", 599.760, 780.000], ["TopMetal1", 660.240, 780.000], ["TopMetal1", 720.720, 780.000], ["TopMetal1", 781.200, 780.000], ["TopMetal1", 841.680, 780.000], ["TopMetal1", 902.160, 780.000], ["TopMetal1", 962.640, 780.000], ["TopMetal1", 1023.120, 780.000], ["TopMetal1", 1083.600, 780.000], ["TopMetal1", 1144.080, 780.000], ["TopMetal1", 1204.560, 780.000], ["TopMetal1", 1265.040, 780.000], ["TopMetal1", 1325.520, 780.000], ["TopMetal1", 1386.000, 780.000], ["TopMetal1", 1446.480, 780.000], ["TopMetal1", 1506.960, 780.000], ["TopMetal1", 1567.440, 780.000], ["TopMetal1", 1627.920, 780.000], ["TopMetal1", 1688.400, 780.000], ["TopMetal1", 1748.880, 780.000],
  ["TopMetal1", 55.440, 900.000], ["TopMetal1", 115.920, 900.000], ["TopMetal1", 176.400, 900.000], ["TopMetal1", 236.880, 900.000], ["TopMetal1", 297.360, 900.000], ["TopMetal1", 357.840, 900.000], ["TopMetal1", 418.320, 900.000], ["TopMetal1", 478.800, 900.000], ["TopMetal1", 539.280, 900.000], ["TopMetal1", 599.760, 900.000], ["TopMetal1", 660.240, 900.000], ["TopMetal1", 720.720, 900.000], ["TopMetal1", 781.200, 900.000], ["TopMetal1", 841.680, 900.000], ["TopMetal1", 902.160, 900.000], ["TopMetal1", 962.640, 900.000], ["TopMetal1", 1023.120, 900.000], ["TopMetal1", 1083.600, 900.000], ["TopMetal1", 1144.080, 900.000], ["TopMetal1", 1204.560, 900.000], ["TopMetal1", 1265.040, 900.000], ["TopMetal1", 1325.520, 900.000], ["TopMetal1", 1386.000, 900.000], ["TopMetal1", 1446.480, 900.000], ["TopMetal1", 1506.960, 900.000], ["TopMetal1", 1567.440, 900.000], ["TopMetal1", 1627.920, 900.000], ["TopMetal1", 1688.400, 900.000], ["TopMetal1", 1748.880, 900.000],
  ["TopMetal1", 55.440, 1020.000], ["TopMetal1", 115.920, 1020.000], ["TopMetal1", 176.400, 1020.000], ["TopMetal1", 236.880, 1020.000], ["TopMetal1", 297.360, 1020.000], ["TopMetal1", 357.840, 1020.000], ["TopMetal1", 418.320, 1020.000], ["TopMetal1", 478.800, 1020.000], ["TopMetal1", 539.280, 1020.000], ["TopMetal1", 599.760, 1020.000], ["TopMetal1", 660.240, 1020.000], ["TopMetal1", 720.720, 1020.000], ["TopMetal1", 781.200, 1020.000], ["TopMetal1", 841.680, 1020.000], ["TopMetal1", 902.160, 1020.000], ["TopMetal1", 962.640, 1020.000], ["TopMetal1", 1023.120, 1020.000], ["TopMetal1", 1083.600, 1020.000], ["TopMetal1", 1144.080, 1020.000], ["TopMetal1", 1204.560, 1020.000], ["TopMetal1", 1265.040, 1020.000], ["TopMetal1", 1325.520, 1020.000], ["TopMetal1", 1386.000, 1020.000], ["TopMetal1", 1446.480, 1020.000], ["TopMetal1", 1506.960, 1020.000], ["TopMetal1", 1567.440, 1020.000], ["TopMetal1", 1627.920, 1020.000], ["TopMetal1", 1688.400, 1020.000], ["TopMetal1", 1748.880, 1020.000],
  ["TopMetal1", 55.440, 1140.000], ["TopMetal1", 115.920, 1140.000], ["TopMetal1", 176.400, 1140.000], ["TopMetal1", 236.880, 1140.000], ["TopMetal1", 297.360, 1140.000], ["TopMetal1", 357.840, 1140.000], ["TopMetal1", 418.320, 1140.000], ["TopMetal1", 478.800, 1140.000], ["TopMetal1", 539.280, 1140.000], ["TopMetal1", 599.760, 1140.000], ["TopMetal1", 660.240, 1140.000], ["TopMetal1", 720.720, 1140.000], ["TopMetal1", 781.200, 1140.000], ["TopMetal1", 841.680, 1140.000], ["TopMetal1", 902.160, 1140.000], ["TopMetal1", 962.640, 1140.000], ["TopMetal1", 1023.120, 1140.000], ["TopMetal1", 1083.600, 1140.000], ["TopMetal1", 1144.080, 1140.000], ["TopMetal1", 1204.560, 1140.000], ["TopMetal1", 1265.040, 1140.000], ["TopMetal1", 1325.520, 1140.000], ["TopMetal1", 1386.000, 1140.000], ["TopMetal1", 1446.480, 1140.000], ["TopMetal1", 1506.960, 1140.000], ["TopMetal1", 1567.440, 1140.000], ["TopMetal1", 1627.920, 1140.000], ["TopMetal1", 1688.400, 1140.000], ["TopMetal1", 1748.880, 1140.000],
]
sources.VSS = [
  ["TopMetal1", 25.200, 120.000], ["TopMetal1", 85.680, 120.000], ["TopMetal1", 146.160, 120.000], ["TopMetal1", 206.640, 120.000], ["TopMetal1", 267.120, 120.000], ["TopMetal1", 327.600, 120.000], ["TopMetal1", 388.080, 120.000], ["TopMetal1", 448.560, 120.000], ["TopMetal1", 509.040, 120.000], ["TopMetal1", 569.520, 120.000], ["TopMetal1", 630.000, 120.000], ["TopMetal1", 690.480, 120.000], ["TopMetal1", 750.960, 120.000], ["TopMetal1", 811.440, 120.000], ["TopMetal1", 871.920, 120.000], ["TopMetal1", 932.400, 120.000], ["TopMetal1", 992.880, 120.000], ["TopMetal1", 1053.360, 120.000], ["TopMetal1", 1113.840, 120.000], ["TopMetal1", 1174.320, 120.000], ["TopMetal1", 1234.800, 120.000], ["TopMetal1", 1295.280, 120.000], ["TopMetal1", 1355.760, 120.000], ["TopMetal1", 1416.240, 120.000], ["TopMetal1", 1476.720, 120.000], ["TopMetal1", 1537.200, 120.000], ["TopMetal1", 1597.680, 120.000], ["TopMetal1", 1658.160, 120.000], ["TopMetal1", 1718.640, 120.000], ["TopMetal1", 1779.120, 120.000],
  ["TopMetal1", 25.200, 240.000], ["TopMetal1", 85.680, 240.000], ["TopMetal1", 146.160, 240.000], ["TopMetal1", 206.640, 240.000], ["TopMetal1", 267.120, 240.000], ["TopMetal1", 327.600, 240.000], ["TopMetal1", 388.080, 240.000], ["TopMetal1", 448.560, 240.000], ["TopMetal1", 509.040, 240.000], ["TopMetal1", 569.520, 240.000], ["TopMetal1", 630.000, 240.000], ["TopMetal1", 690.480, 240.000], ["TopMetal1", 750.960, 240.000], ["TopMetal1", 811.440, 240.000], ["TopMetal1", 871.920, 240.000], ["TopMetal1", 932.400, 240.000], ["TopMetal1", 992.880, 240.000], ["TopMetal1", 1053.360, 240.000], ["TopMetal1", 1113.840, 240.000], ["TopMetal1", 1174.320, 240.000], ["TopMetal1", 1234.800, 240.000], ["TopMetal1", 1295.280, 240.000], ["TopMetal1", 1355.760, 240.000], ["TopMetal1", 1416.240, 240.000], ["TopMetal1", 1476.720, 240.000], ["TopMetal1", 1537.200, 240.000], ["TopMetal1", 1597.680, 240.000], ["TopMetal1", 1658.160, 240.000], ["TopMetal1", 1718.640, 240.000], ["TopMetal1", 1779.120, 240.000],
  ["TopMetal1", 25.200, 360.000], ["TopMetal1", 85.680, 360.000], ["TopMetal1", 146.160, 360.000], ["TopMetal1", 206.640, 360.000], ["TopMetal1", 267.120, 360.000], ["TopMetal1", 327.600, 360.000], ["TopMetal1", 388.080, 360.000], ["TopMetal1", 448.560, 360.000], ["TopMetal1", 509.040, 360.000], ["TopMetal1", 569.520, 360.000], ["TopMetal1", 630.000, 360.000], ["TopMetal1", 690.480, 360.000], ["TopMetal1", 750.960, 360.000], ["TopMetal1", 811.440, 360.000], ["TopMetal1", 871.920, 360.000], ["TopMetal1", 932.400, 360.000], ["TopMetal1", 992.880, 360.000], ["TopMetal1", 1053.360, 360.000], ["TopMetal1", 1113.840, 360.000], ["TopMetal1", 1174.320, 360.000], ["TopMetal1", 1234.800, 360.000], ["TopMetal1", 1295.280, 360.000], ["TopMetal1", 1355.760, 360.000], ["TopMetal1", 1416.240, 360.000], ["TopMetal1", 1476.720, 360.000], ["TopMetal1", 1537.200, 360.000], ["TopMetal1", 1597.680, 360.000], ["TopMetal1", 1658.160, 360.000], ["TopMetal1", 1718.640, 360.000], ["TopMetal1", 1779.120, 360.000],
  ["TopMetal1", 25.200, 480.000], ["TopMetal1", 85.680, 480.000], ["TopMetal1", 146.160, 480.000], ["TopMetal1", 206.640, 480.000], ["TopMetal1", 267.120, 480.000], ["TopMetal1", 327.600, 480.000], ["TopMetal1", 388.080, 480.000], ["TopMetal1", 448.560, 480.000], ["TopMetal1", 509.040, 480.000], ["TopMetal1", 569.520, 480.000], ["TopMetal1", 630.000, 480.000], ["TopMetal1", 690.480, 480.000], ["TopMetal1", 750.960, 480.000], ["TopMetal1", 811.440, 480.000], ["TopMetal1", 871.920, 480.000], ["TopMetal1", 932.400, 480.000], ["TopMetal1", 992.880, 480.000], ["TopMetal1", 1053.360, 480.000], ["TopMetal1", 1113.840, 480.000], ["TopMetal1", 1174.320, 480.000], ["TopMetal1", 1234.800, 480.000], ["TopMetal1", 1295.280, 480.000], ["TopMetal1", 1355.760, 480.000], ["TopMetal1", 1416.240, 480.000], ["TopMetal1", 1476.720, 480.000], ["TopMetal1", 1537.200, 480.000], ["TopMetal1", 1597.680, 480.000], ["TopMetal1", 1658.160, 480.000], ["TopMetal1", 1718.640, 480.000], ["TopMetal1", 1779.120, 480.000],
  ["TopMetal1", 25.200, 600.000], ["TopMetal1", 85.680, 600.000], ["TopMetal1", 146.160, 600.000], ["TopMetal1", 206.640, 600.000], ["TopMetal1", 267.120, 600.000], ["TopMetal1", 327.600, 600.000], ["TopMetal1", 388.080, 600.000], ["TopMetal1", 448.560, 600.000], ["TopMetal1", 509.040, 600.000], ["TopMetal1", 569.520, 600.000], ["TopMetal1", 630.000, 600.000], ["TopMetal1", 690.480, 600.000], ["TopMetal1", 750.960, 600.000], ["TopMetal1", 811.440, 600.000], ["TopMetal1", 871.920, 600.000], ["TopMetal1", 932.400, 600.000], ["TopMetal1", 992.880, 600.000], ["TopMetal1", 1053.360, 600.000], ["TopMetal1", 1113.840, 600.000], ["TopMetal1", 1174.320, 600.000], ["TopMetal1", 1234.800, 600.000], ["TopMetal1", 1295.280, 600.000], ["TopMetal1", 1355.760, 600.000], ["TopMetal1", 1416.240, 600.000], ["TopMetal1", 1476.720, 600.000], ["TopMetal1", 1537.200, 600.000], ["TopMetal1", 1597.680, 600.000], ["TopMetal1", 1658.160, 600.000], ["TopMetal1", 1718.640, 600.000], ["TopMetal1", 1779.120, 600.000],
  ["TopMetal1", 25.200, 720.000], ["TopMetal1", 85.680, 720.000], ["TopMetal1", 146.160, 720.000], ["TopMetal1", 206.640, 720.000], ["TopMetal1", 267.120, 720.000], ["TopMetal1", 327.600, 720.000], ["TopMetal1", 388.080, 720.000], ["TopMetal1", 448.560, 720.000], ["TopMetal1", 509.040, 720.000], ["TopMetal1", 569.520, 720.000], ["TopMetal1", 630.000, 720.000], ["TopMetal1", 690.480, 720.000], ["TopMetal1", 750.960, 720.000], ["TopMetal1", 811.440, 720.000], ["TopMetal1", 871.920, 720.000], ["TopMetal1", 932.400, 720.000], ["TopMetal1", 992.880, 720.000], ["TopMetal1", 1053.360, 720.000], ["TopMetal1", 1113.840, 720.000], ["TopMetal1", 1174.320, 720.000], ["TopMetal1", 1234.800, 720.000], ["TopMetal1", 1295.280, 720.000], ["TopMetal1", 1355.760, 720.000], ["TopMetal1", 1416.240, 720.000], ["TopMetal1", 1476.720, 720.000], ["TopMetal1", 1537.200, 720.000], ["TopMetal1", 1597.680, 720.000], ["TopMetal1", 1658.160, 720.000], ["TopMetal1", 1718.640, 720.000], ["TopMetal1", 1779.120, 720.000],
  ["TopMetal1", 25.200, 840.000], ["TopMetal1", 85.680, 840.000], ["TopMetal1", 146.160, 840.000], ["TopMetal1", 206.640, 840.000], ["TopMetal1", 267.120, 840.000], ["TopMetal1", 327.600, 840.000], ["TopMetal1", 388.080, 840.000], ["TopMetal1", 448.560, 840.000], ["TopMetal1", 509.040, 840.000], ["TopMetal1", 569.520, 840.000], ["TopMetal1", 630.000, 840.000], ["TopMetal1", 690.480, 840.000], ["TopMetal1", 750.960, 840.000], ["TopMetal1", 811.440, 840.000], ["TopMetal1", 871.920, 840.000], ["TopMetal1", 932.400, 840.000], ["TopMetal1", 992.880, 840.000], ["TopMetal1", 1053.360, 840.000], ["TopMetal1", 1113.840, 840.000], ["TopMetal1", 1174.320, 840.000], ["TopMetal1", 1234.800, 840.000], ["TopMetal1", 1295.280, 840.000], ["TopMetal1", 1355.760, 840.000], ["TopMetal1", 1416.240, 840.000], ["TopMetal1", 1476.720, 840.000], ["TopMetal1", 1537.200, 840.000], ["TopMetal1", 1597.680, 840.000], ["TopMetal1", 1658.160, 840.000], ["TopMetal1", 1718.640, 840.000], ["TopMetal1", 1779.120, 840.000],
  ["TopMetal1", 25.200, 960.000], ["TopMetal1", 85.680, 960.000], ["TopMetal1", 146.160, 960.000], ["TopMetal1", 206.640, 960.000], ["TopMetal1", 267.120, 960.000], ["TopMetal1", 327.600, 960.000], ["TopMetal1", 388.080, 960.000], ["TopMetal1", 448.560, 960.000], ["TopMetal1", 509.040, 960.000], ["TopMetal1", 569.520, 960.000], ["TopMetal1", 630.000, 960.000], ["TopMetal1", 690.480, 960.000], ["TopMetal1", 750.960, 960.000], ["TopMetal1", 811.440, 960.000], ["TopMetal1", 871.920, 960.000], ["TopMetal1", 932.400, 960.000], ["TopMetal1", 992.880, 960.000], ["TopMetal1", 1053.360, 960.000], ["TopMetal1", 1113.840, 960.000], ["TopMetal1", 1174.320, 960.000], ["TopMetal1", 1234.800, 960.000], ["TopMetal1", 1295.280, 960.000], ["TopMetal1", 1355.760, 960.000], ["TopMetal1", 1416.240, 960.000], ["TopMetal1", 1476.720, 960.000], ["TopMetal1", 1537.200, 960.000], ["TopMetal1", 1597.680, 960.000], ["TopMetal1", 1658.160, 960.000], ["TopMetal1", 1718.640, 960.000], ["TopMetal1", 1779.120, 960.000],
  ["TopMetal1", 25.200, 1080.000], ["TopMetal1", 85.680, 1080.000], ["TopMetal1", 146.160, 1080.000], ["TopMetal1", 206.640, 1080.000], ["TopMetal1", 267.120, 1080.000], ["TopMetal1", 327.600, 1080.000], ["TopMetal1", 388.080, 1080.000], ["TopMetal1", 448.560, 1080.000], ["TopMetal1", 509.040, 1080.000], ["TopMetal1", 569.520, 1080.000], ["TopMetal1", 630.000, 1080.000], ["TopMetal1", 690.480, 1080.000], ["TopMetal1", 750.960, 1080.000], ["TopMetal1", 811.440, 1080.000], ["TopMetal1", 871.920, 1080.000], ["TopMetal1", 932.400, 1080.000], ["TopMetal1", 992.880, 1080.000], ["TopMetal1", 1053.360, 1080.000], ["TopMetal1", 1113.840, 1080.000], ["TopMetal1", 1174.320, 1080.000], ["TopMetal1", 1234.800, 1080.000], ["TopMetal1", 1295.280, 1080.000], ["TopMetal1", 1355.760, 1080.000], ["TopMetal1", 1416.240, 1080.000], ["TopMetal1", 1476.720, 1080.000], ["TopMetal1", 1537.200, 1080.000], ["TopMetal1", 1597.680, 1080.000], ["TopMetal1", 1658.160, 1080.000], ["TopMetal1", 1718.640, 1080.000], ["TopMetal1", 1779.120, 1080.000],
]
# End of the feed points
