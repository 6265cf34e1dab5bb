# Damavand-FUP sign-off configuration

include = "signoff/fup.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/fup.v"
def = "build/flow/fup_routed.def"
gds = "build/flow/fup.gds"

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
# The block has no bumps of its own. It is assumed to be fed from the chip's grid above at points
# about 50 um apart, VDD and VSS alternating, three rows (y = 20, 70 and 120 um) of two or
# three points each. Each point lands on the nearest M7 strap of its net on the routed die
# (187.0 x 133.65 um): VSS at x = 3.24 + 10.8k um and VDD at x = 4.328 + 10.8k um. A new
# outline or strap pitch moves them.
[power]
sources.VDD = [["M7", 25.928, 20.0], ["M7", 25.928, 120.0], ["M7", 79.928, 70.0], ["M7", 123.128, 20.0], ["M7", 123.128, 120.0], ["M7", 177.128, 70.0]]
sources.VSS = [["M7", 24.840, 70.0], ["M7", 78.840, 20.0], ["M7", 78.840, 120.0], ["M7", 122.040, 70.0], ["M7", 176.040, 20.0], ["M7", 176.040, 120.0]]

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

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.l_stretch", "u_reset.m_stretch", "u_reset.l_dp_rst_q", "u_reset.m_dp_rst_q"]
reason = "stretched and datapath resets passed between domains as levels that last at least eight cycles"

[[crossing]]
scheme = "reset"
from = ["lrst_n", "mrst_n"]
to = ["u_reset.u_lrst_sync.sync1", "u_reset.u_mrst_sync.sync1"]
reason = "asynchronous pin resets, each into its own domain's two-flop synchronizer"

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
