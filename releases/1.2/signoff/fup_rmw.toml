# Damavand-FUP release 1.2, the metal-only change on the layout of release 1.1

include = "signoff/fup.limits.toml"
name = "fup_rmw"
# The patched tree's design description, with paths from the project's root
design = "build/rmw/design_rmw.json"

# The patched RTL resynthesized, so that equiv and rtl prove the change
[files]
synth = "build/rmw/tree/build/flow/synth/fup.v"
def = "build/rmw/fup_rmw.def"
gds = "build/rmw/fup_rmw.gds"

# Layout of release 1.1 as start
# The change rewires spares in metal only, on M2 to M5 with the vias up to V4, and moves tie
# wiring off M1. Every layer above is held.
[frozen]
start = "build/flow/fup_routed.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.1 is taped out, so its base layers, pins and outline stay, and the layers that the change does not need are held too"

# Functional mode first, as the main one
[[mode]]
name = "func"
sdc = ["constraints/fup_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fup_shift.sdc"]

# Register files, with the kit's typical view at every corner
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# Supply feeds
# The chip's grid feeds the block from M8 straps that cross every M7 strap of the block at a
# pitch of 21.6 um, with a via array at each crossing, as the integration notes require. Each
# crossing is one feed point here: 17 straps of each net times six M8 rows. The points follow the
# strap positions of the present die (VDD at x = 4.328 + 10.8k um, VSS at 3.240 + 10.8k um).
[power]
sources.VDD = [["M7", 4.328, 10.8], ["M7", 15.128, 10.8], ["M7", 25.928, 10.8], ["M7", 36.728, 10.8], ["M7", 47.528, 10.8], ["M7", 58.328, 10.8], ["M7", 69.128, 10.8], ["M7", 79.928, 10.8], ["M7", 90.728, 10.8], ["M7", 101.528, 10.8], ["M7", 112.328, 10.8], ["M7", 123.128, 10.8], ["M7", 133.928, 10.8], ["M7", 144.728, 10.8], ["M7", 155.528, 10.8], ["M7", 166.328, 10.8], ["M7", 177.128, 10.8], ["M7", 4.328, 32.4], ["M7", 15.128, 32.4], ["M7", 25.928, 32.4], ["M7", 36.728, 32.4], ["M7", 47.528, 32.4], ["M7", 58.328, 32.4], ["M7", 69.128, 32.4], ["M7", 79.928, 32.4], ["M7", 90.728, 32.4], ["M7", 101.528, 32.4], ["M7", 112.328, 32.4], ["M7", 123.128, 32.4], ["M7", 133.928, 32.4], ["M7", 144.728, 32.4], ["M7", 155.528, 32.4], ["M7", 166.328, 32.4], ["M7", 177.128, 32.4], ["M7", 4.328, 54.0], ["M7", 15.128, 54.0], ["M7", 25.928, 54.0], ["M7", 36.728, 54.0], ["M7", 47.528, 54.0], ["M7", 58.328, 54.0], ["M7", 69.128, 54.0], ["M7", 79.928, 54.0], ["M7", 90.728, 54.0], ["M7", 101.528, 54.0], ["M7", 112.328, 54.0], ["M7", 123.128, 54.0], ["M7", 133.928, 54.0], ["M7", 144.728, 54.0], ["M7", 155.528, 54.0], ["M7", 166.328, 54.0], ["M7", 177.128, 54.0], ["M7", 4.328, 75.6], ["M7", 15.128, 75.6], ["M7", 25.928, 75.6], ["M7", 36.728, 75.6], ["M7", 47.528, 75.6], ["M7", 58.328, 75.6], ["M7", 69.128, 75.6], ["M7", 79.928, 75.6], ["M7", 90.728, 75.6], ["M7", 101.528, 75.6], ["M7", 112.328, 75.6], ["M7", 123.128, 75.6], ["M7", 133.928, 75.6], ["M7", 144.728, 75.6], ["M7", 155.528, 75.6], ["M7", 166.328, 75.6], ["M7", 177.128, 75.6], ["M7", 4.328, 97.2], ["M7", 15.128, 97.2], ["M7", 25.928, 97.2], ["M7", 36.728, 97.2], ["M7", 47.528, 97.2], ["M7", 58.328, 97.2], ["M7", 69.128, 97.2], ["M7", 79.928, 97.2], ["M7", 90.728, 97.2], ["M7", 101.528, 97.2], ["M7", 112.328, 97.2], ["M7", 123.128, 97.2], ["M7", 133.928, 97.2], ["M7", 144.728, 97.2], ["M7", 155.528, 97.2], ["M7", 166.328, 97.2], ["M7", 177.128, 97.2], ["M7", 4.328, 118.8], ["M7", 15.128, 118.8], ["M7", 25.928, 118.8], ["M7", 36.728, 118.8], ["M7", 47.528, 118.8], ["M7", 58.328, 118.8], ["M7", 69.128, 118.8], ["M7", 79.928, 118.8], ["M7", 90.728, 118.8], ["M7", 101.528, 118.8], ["M7", 112.328, 118.8], ["M7", 123.128, 118.8], ["M7", 133.928, 118.8], ["M7", 144.728, 118.8], ["M7", 155.528, 118.8], ["M7", 166.328, 118.8], ["M7", 177.128, 118.8]]
sources.VSS = [["M7", 3.240, 10.8], ["M7", 14.040, 10.8], ["M7", 24.840, 10.8], ["M7", 35.640, 10.8], ["M7", 46.440, 10.8], ["M7", 57.240, 10.8], ["M7", 68.040, 10.8], ["M7", 78.840, 10.8], ["M7", 89.640, 10.8], ["M7", 100.440, 10.8], ["M7", 111.240, 10.8], ["M7", 122.040, 10.8], ["M7", 132.840, 10.8], ["M7", 143.640, 10.8], ["M7", 154.440, 10.8], ["M7", 165.240, 10.8], ["M7", 176.040, 10.8], ["M7", 3.240, 32.4], ["M7", 14.040, 32.4], ["M7", 24.840, 32.4], ["M7", 35.640, 32.4], ["M7", 46.440, 32.4], ["M7", 57.240, 32.4], ["M7", 68.040, 32.4], ["M7", 78.840, 32.4], ["M7", 89.640, 32.4], ["M7", 100.440, 32.4], ["M7", 111.240, 32.4], ["M7", 122.040, 32.4], ["M7", 132.840, 32.4], ["M7", 143.640, 32.4], ["M7", 154.440, 32.4], ["M7", 165.240, 32.4], ["M7", 176.040, 32.4], ["M7", 3.240, 54.0], ["M7", 14.040, 54.0], ["M7", 24.840, 54.0], ["M7", 35.640, 54.0], ["M7", 46.440, 54.0], ["M7", 57.240, 54.0], ["M7", 68.040, 54.0], ["M7", 78.840, 54.0], ["M7", 89.640, 54.0], ["M7", 100.440, 54.0], ["M7", 111.240, 54.0], ["M7", 122.040, 54.0], ["M7", 132.840, 54.0], ["M7", 143.640, 54.0], ["M7", 154.440, 54.0], ["M7", 165.240, 54.0], ["M7", 176.040, 54.0], ["M7", 3.240, 75.6], ["M7", 14.040, 75.6], ["M7", 24.840, 75.6], ["M7", 35.640, 75.6], ["M7", 46.440, 75.6], ["M7", 57.240, 75.6], ["M7", 68.040, 75.6], ["M7", 78.840, 75.6], ["M7", 89.640, 75.6], ["M7", 100.440, 75.6], ["M7", 111.240, 75.6], ["M7", 122.040, 75.6], ["M7", 132.840, 75.6], ["M7", 143.640, 75.6], ["M7", 154.440, 75.6], ["M7", 165.240, 75.6], ["M7", 176.040, 75.6], ["M7", 3.240, 97.2], ["M7", 14.040, 97.2], ["M7", 24.840, 97.2], ["M7", 35.640, 97.2], ["M7", 46.440, 97.2], ["M7", 57.240, 97.2], ["M7", 68.040, 97.2], ["M7", 78.840, 97.2], ["M7", 89.640, 97.2], ["M7", 100.440, 97.2], ["M7", 111.240, 97.2], ["M7", 122.040, 97.2], ["M7", 132.840, 97.2], ["M7", 143.640, 97.2], ["M7", 154.440, 97.2], ["M7", 165.240, 97.2], ["M7", 176.040, 97.2], ["M7", 3.240, 118.8], ["M7", 14.040, 118.8], ["M7", 24.840, 118.8], ["M7", 35.640, 118.8], ["M7", 46.440, 118.8], ["M7", 57.240, 118.8], ["M7", 68.040, 118.8], ["M7", 78.840, 118.8], ["M7", 89.640, 118.8], ["M7", 100.440, 118.8], ["M7", 111.240, 118.8], ["M7", 122.040, 118.8], ["M7", 132.840, 118.8], ["M7", 143.640, 118.8], ["M7", 154.440, 118.8], ["M7", 165.240, 118.8], ["M7", 176.040, 118.8]]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flip-flops and stitches the chains after synthesis"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.cmd_wr_gray", "u_cmd_cdc.cmd_rd_gray", "u_cmd_cdc.drain_wr_gray", "u_cmd_cdc.drain_rd_gray"]
reason = "Gray-coded pointers of the command and drain FIFOs, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.snap_req", "u_regs.l_snap_seen", "u_regs.m_snap_seen", "u_regs.ctrl_bc8"]
reason = "toggles and a static control bit of the register handshakes between hclk and the datapath clocks"

# RMW_EN of release 1.2, built from spares: the hclk bit in spare_01_sdff0, and the two stages
# in spare_36_sdff0 and spare_36_sdff1 of one cluster
[[crossing]]
scheme = "synchroniser"
from = ["spare_01_sdff0"]
reason = "static control bit RMW_EN, which software writes before traffic and which follows the hclk bit as a level"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.l_stretch", "u_reset.m_stretch", "u_reset.l_dp_rst_q", "u_reset.m_dp_rst_q"]
reason = "stretched and datapath resets passed between domains as levels that last at least eight cycles"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "mrst_n"]
to = ["u_reset.u_lrst_sync.sync1", "u_reset.u_lrst_sync.sync2", "u_reset.u_mrst_sync.sync1", "u_reset.u_mrst_sync.sync2"]
reason = "asynchronous pin resets, each setting both stages of its own domain's reset synchronizer, which releases the reset through them"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.h_ahb_rst"]
reason = "the AHB reset, registered on hclk and copied into lclk and mclk as a level through synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.g_cmd_word[*].word", "u_cmd_cdc.g_drain_word[*].word"]
reason = "FIFO words, read only behind the synchronized write pointer of their FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_regs.l_hold", "u_regs.m_hold"]
reason = "counter snapshots, held still until the synchronized acknowledge lets hclk copy them"

# Inputs that the register map does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ differ only in htrans[0], and both start a transfer; CTRL has two writable bits and a SNAP write takes any value, so write data bits 31 to 2 carry nothing"

# Targets of the change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Faults of the change, each planted in the patched tree's copy of the RTL
[[fault]]
name = "rmw_cleared_by_reset"
build = "sed -i -f tests/faults/rmw_cleared_by_reset.sed build/rmw/tree/rtl/fup_regs.v"
fails = "bench"

[[fault]]
name = "rmw_not_cleared"
build = "sed -i -f tests/faults/rmw_not_cleared.sed build/rmw/tree/rtl/fup_regs.v"
fails = "bench"

[[fault]]
name = "rmw_not_counted"
build = "sed -i -f tests/faults/rmw_not_counted.sed build/rmw/tree/rtl/fup_burst.v"
fails = "bench"
