include = "signoff/pitangor_ocm.limits.toml"
design = "design.json"
patience = 4

# core_clk and dmx_clk come from one PLL, dmx_clk divided by two with rising edges aligned
related_clocks = [["core_clk", "dmx_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps plain flops for scan flops and stitches the 16 chains after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to another"


[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rst_core.release_n"]
modes = ["func"]
reason = "asynchronous reset port, asserted at once and released through two flops in core_clk"

[[crossing]]
scheme = "reset"
from = ["dmx_rst_n"]
to = ["u_rst_dmx.release_n"]
modes = ["func"]
reason = "asynchronous reset port, asserted at once and released through two flops in dmx_clk"

[[crossing]]
scheme = "reset"
from = ["xc_rst_n"]
to = ["u_rst_xc.release_n"]
modes = ["func"]
reason = "asynchronous reset port, asserted at once and released through two flops in xc_clk"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_rst_fab.release_n"]
modes = ["func"]
reason = "asynchronous reset port, asserted at once and released through two flops in fab_clk"

[[crossing]]
scheme = "synchroniser"
from = ["pm_tick"]
to = ["u_counters.u_pm_sync.meta"]
reason = "the once-a-second level from outside, synchronized in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_fab.req", "u_ahb_core.ack"]
reason = "request and acknowledge of the four-phase AHB handshake between fab_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_fab.req_addr", "u_ahb_fab.req_wdata", "u_ahb_fab.req_size", "u_ahb_fab.req_write"]
reason = "transfer fields held from the request until the acknowledge, taken in core_clk when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.ack_rdata", "u_ahb_core.ack_error"]
reason = "response held from the acknowledge until the request falls, taken in fab_clk when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]",
  "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]",
  "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
  "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the widest writable register has 10 bits, and every transfer is taken as single, so NONSEQ and SEQ are alike"
