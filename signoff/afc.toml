# Albiorix-AFC sign-off

include = "signoff/afc.limits.toml"
design = "design.json"

# The final netlist's gate-level run of margin20 took 940 s of the 1,200 s
# that such a run is given (run r13), and ran past it with the kit's extra
# DRC rules beside the sign-off. Double every time-out.
patience = 2

[files]
synth = "build/afc/synth/afc_top.v"
def = "build/afc/final/afc_top.def"
gds = "build/afc/final/afc_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port budgets where the limits give none
# In shift mode the tester drives and strobes every port against clk_scan, so
# the functional ports take the scan ports' budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In functional mode each chain port is timed against its chain's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# Register port bits that carry no field
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
         "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
         "s_axi_wstrb[3]"]
reason = "every register is 32 bits wide and word aligned, so address bits 1:0 select nothing, and no register has a field in byte 3"

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after global placement"

[power]
workload = "test=workload"

# Second bench: band 1's sum of magnitudes with every other lag at 0, and a
# clock loss declared in the core cycle of a stop report
[[extra_bench]]
top = "afc_survivor_tb"
files = ["tb/afc_tb_pkg.sv", "tb/corr_ref.sv", "tb/axi_master.sv", "tb/band_stream.sv",
         "tb/survivor_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=sum_band1", "+test=stop_loss_race"]

# Third bench: the tracking guard
[[extra_bench]]
top = "afc_guard_tb"
files = ["tb/afc_tb_pkg.sv", "tb/corr_ref.sv", "tb/guard_ref.sv", "tb/axi_master.sv",
         "tb/band_stream.sv", "tb/guard_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=guard_track", "+test=guard_step", "+test=guard_removed", "+test=guard_zero"]

# Fourth bench: the one-lag rule
[[extra_bench]]
top = "afc_lag_tb"
files = ["tb/afc_tb_pkg.sv", "tb/corr_ref.sv", "tb/guard_ref.sv", "tb/lag_ref.sv", "tb/axi_master.sv",
         "tb/band_stream.sv", "tb/lag_rule_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=lag_removed", "+test=lag_off_one", "+test=lag_boundary", "+test=lag_step2", "+test=lag_step16",
            "+test=lag_white"]

# Fifth bench: a stop command during initialization, a BAND_CMD arm
# between the captures of a window, and a core reset in mid-access
[[extra_bench]]
top = "afc_stop_arm_reset_tb"
files = ["tb/afc_tb_pkg.sv", "tb/corr_ref.sv", "tb/axi_master.sv", "tb/band_stream.sv",
         "tb/stop_arm_reset_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=stop_in_init", "+test=arm_in_search", "+test=arm_in_tracking",
            "+test=core_reset_access"]

# Sixth bench: every sample after 32 core resets, released at each band cycle
# of a sample period, runs muted or at the manual code and never at the code
# from before the reset. make check-reset-gain runs it again with each band's
# settings synchronizer one band edge late, which needs names inside the
# design and so stays out of the sign-off.
[[extra_bench]]
top = "afc_core_reset_gain_tb"
files = ["tb/afc_tb_pkg.sv", "tb/axi_master.sv", "tb/band_stream.sv", "tb/core_reset_gain_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=core_reset_gain"]

# Seventh bench: search and tracking windows of a silent band, whose every lag
# sums to 0 and whose peak magnitude is therefore 0, must be invalid
[[extra_bench]]
top = "afc_zero_peak_tb"
files = ["tb/afc_tb_pkg.sv", "tb/corr_ref.sv", "tb/axi_master.sv", "tb/band_stream.sv",
         "tb/zero_peak_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=zero_peak"]

# Release 1.2 took at least 20% out of release 1.1's 115.4 mW on the same
# workload and corner, and later releases keep to it
[[goal]]
figure = "power_mw"
max = 92.3

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is released by reset_sync and reset_catch on clk_core. It asserts at once only in u_core_reset, which resets the mutes: a level that each band takes through a two-flop synchronizer, and the fe_mute and fe_gain outputs. Every other core register that the register domain, the band crossings or registers of other resets read takes the copy caught by u_core_catch, which changes only on clk_core edges, asserts on the edge at which reads of core status start to end with SLVERR, and whose registers see the reset between edges only through the mute level"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "reg_rst_n is released by reset_sync on clk_reg and by reset_catch and the divider's reset_sync on clk_core. It asserts at once in the register domain, which the core reads only through three-flop synchronizers of its strobes and capture request, the capture address held with that request, and written bytes that the core commits three core cycles after their strobe unless the caught copy of reg_rst_n has asserted meanwhile. The divider's enable, which it clears at once, stops clk_reg and otherwise reaches only the hold of a detector trip, which the caught copy clears"

[[crossing]]
scheme = "reset"
from = ["band0_rst_n", "band1_rst_n"]
modes = ["func"]
reason = "a band port reset is released by reset_sync on the band clock and by the supervisor's reset_catch on clk_core. It asserts at once in its band, whose registers the core reads through two-flop synchronizers that the caught port reset holds in reset from the second or third core edge. Until then the Gray-coded state can pass one neighbouring code on its way to initializing, and the trip and capture-done toggles are registered once more so that a toggle that the reset clears is never taken. The write enables of the band's memories take a copy caught on the band clock by u_write_reset and change only on band clock edges"

[[crossing]]
scheme = "reset"
from = ["u_supervisor0.soft_rst", "u_supervisor1.soft_rst"]
modes = ["func"]
reason = "the supervisor's soft reset joins the band's port reset ahead of the band's reset synchronizers, which release it on the band clock. The core edge that raises it also holds the core end of every crossing of that band in reset, and it reaches the band's memory write enables only through the copy caught on the band clock by u_write_reset, so a coefficient write-back in flight lands whole or not at all"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "band0_rst_n", "band1_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so that the tester drives each register's reset from its port while the scan clock is stopped"

# Front-end mute request
[[crossing]]
scheme = "synchroniser"
from = ["fe_mute_req"]
reason = "the front end's mute request is asynchronous and enters a two-flop synchronizer on clk_core"

# Core to band
[[crossing]]
scheme = "synchroniser"
from = ["u_supervisor0.set_req", "u_supervisor0.mute_req", "u_supervisor0.stop_cmd", "u_supervisor0.unmute_cmd", "u_supervisor0.cap_arm",
        "u_supervisor1.set_req", "u_supervisor1.mute_req", "u_supervisor1.stop_cmd", "u_supervisor1.unmute_cmd", "u_supervisor1.cap_arm"]
reason = "the settings request, the stop, unmute and arm toggles and the mute level each pass a two-flop synchronizer on the band clock"

[[crossing]]
scheme = "qualified"
from = ["u_supervisor0.set_delay", "u_supervisor0.set_mu", "u_supervisor0.set_adapt", "u_supervisor0.set_gain",
        "u_supervisor0.set_osc_thresh", "u_supervisor0.set_ckpt_log2", "u_supervisor0.set_det_enable", "u_supervisor0.set_stop_on_osc",
        "u_supervisor1.set_delay", "u_supervisor1.set_mu", "u_supervisor1.set_adapt", "u_supervisor1.set_gain",
        "u_supervisor1.set_osc_thresh", "u_supervisor1.set_ckpt_log2", "u_supervisor1.set_det_enable", "u_supervisor1.set_stop_on_osc"]
reason = "the settings are held in the core from their request toggle until the acknowledge returns, and the band loads them only when the synchronized request differs from its acknowledge"

[[crossing]]
scheme = "static"
from = ["u_supervisor0.start_cold", "u_supervisor0.start_base", "u_supervisor1.start_cold", "u_supervisor1.start_base"]
reason = "the supervisor changes the start type only as it asserts the band's reset and the base bit only after the band has left initialization, so both are steady when the band takes them in its first cycle after the reset ends"

# Band to core
[[crossing]]
scheme = "synchroniser"
from = ["u_band0.u_clkctl.heartbeat", "u_band0.u_clkctl.state", "u_band0.u_seq.set_ack", "u_band0.u_seq.base",
        "u_band0.u_detector.det_muted", "u_band0.u_detector.osc_trip", "u_band0.u_capture.cap_done",
        "u_band1.u_clkctl.heartbeat", "u_band1.u_clkctl.state", "u_band1.u_seq.set_ack", "u_band1.u_seq.base",
        "u_band1.u_detector.det_muted", "u_band1.u_detector.osc_trip", "u_band1.u_capture.cap_done"]
reason = "the heartbeat, acknowledge, trip and capture-done toggles, the Gray-coded state and the status levels each pass a two-flop synchronizer on clk_core"

# Decks
# The kit's extra DRC rules take about 40 minutes on this die. Each release
# runs them once on its final GDS, in a run of its own from a copy of this
# file with extra_rules = true (release 1.0: runs/r10_release.rst, release
# 1.1: runs/r12_release.rst, 862 rules and no violation each; release 1.2:
# runs/r14_release.rst). The sign-off runs leave them out.
[decks]
extra_rules = false
