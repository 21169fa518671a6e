# Albiorix-AFC release 1.3 sign-off, a functional ECO on release 1.2

include = "signoff/afc.limits.toml"
design = "eco/design.json"

# The final netlist's gate-level run of margin20 took 940 s of the 1,200 s
# that such a run is given (run r13), and ran past it with the kit's extra
# DRC rules beside the sign-off. Double every time-out.
patience = 2

[files]
synth = "build/eco/synth/afc_top.v"
def = "build/eco/final/afc_top.def"
gds = "build/eco/final/afc_top.gds"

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

# Third bench: the tracking guard of release 1.3 on the patched RTL
[[extra_bench]]
top = "afc_guard_tb"
files = ["tb/afc_tb_pkg.sv", "tb/corr_ref.sv", "tb/guard_ref.sv", "tb/axi_master.sv",
         "tb/band_stream.sv", "tb/guard_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=guard_track", "+test=guard_step", "+test=guard_removed", "+test=guard_zero"]

# Release 1.2 takes at least 20% out of release 1.1's 115.4 mW on the same
# workload and corner
[[goal]]
figure = "power_mw"
max = 92.3

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "band0_rst_n", "band1_rst_n"]
modes = ["func"]
reason = "each port reset asserts at once and is released by reset_sync or reset_catch on the clock of every domain that it enters"

[[crossing]]
scheme = "reset"
from = ["u_supervisor0.soft_rst", "u_supervisor1.soft_rst"]
modes = ["func"]
reason = "the supervisor's soft reset joins the band's port reset ahead of the band's reset synchronizers, which release it on the band clock"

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

# Functional ECO on release 1.2's final layout
# The ECO keeps release 1.2's ports, pins, outline, the place of each of its
# cells and its clock trees. The grid's rails on Metal1 and its straps on
# Metal5 share their layers with signal wires, which the ECO routes anew,
# so only the grid's own layers above them are held.
[frozen]
start = "build/afc/final/afc_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1", "TopVia1"]
reason = "the new registers and the clock buffers of their new leaves join the clock trees, and the removed cells are the old logic of the changed cones, which drives nothing after the ECO"
# Begin of the lists written by make eco-frozen
# from the patch finder's report and the layout's list of changes
except = [
    "u_correlator.guard_held[0]$_DFFE_PP_", "u_correlator.guard_held[1]$_DFFE_PP_", "u_correlator.guard_held[2]$_DFFE_PP_", "u_correlator.guard_hit$_DFF_P_",
    "u_correlator.guard_primed$_DFF_P_", "u_reg_file.avg_guard_copy[0]$_DFFE_PP_", "u_reg_file.avg_guard_copy[1]$_DFFE_PP_", "u_reg_file.avg_guard_copy[2]$_DFFE_PP_",
    "u_reg_file.avg_guard_copy[3]$_DFFE_PP_", "u_reg_file.avg_guard_copy[4]$_DFFE_PP_", "u_reg_file.avg_guard_copy[5]$_DFFE_PP_", "u_reg_file.shadow_avg_guard[0]$_DFFE_PP0P_",
    "u_reg_file.shadow_avg_guard[1]$_DFFE_PP0P_", "u_reg_file.shadow_avg_guard[2]$_DFFE_PP0P_", "u_reg_file.shadow_avg_guard[3]$_DFFE_PP0P_", "u_reg_file.shadow_avg_guard[4]$_DFFE_PP0P_",
    "u_reg_file.shadow_avg_guard[5]$_DFFE_PP0P_", "eco_clk_leaf1", "eco_clk_leaf2", "eco_clk_leaf3",
    "eco_clk_leaf4", "eco_clk_leaf6", "eco_clk_leaf7", "_039843_",
    "_039848_", "_039877_", "_039878_", "_039996_",
    "_040634_", "_040658_", "_040670_", "_040671_",
    "_040672_", "_040680_", "_040684_", "_040685_",
    "_040687_", "_041043_", "_041052_", "_041053_",
    "_041055_", "_041056_", "_041057_", "_041058_",
    "_041059_", "_041062_", "_041065_", "_041066_",
    "_041068_", "_041069_", "_041076_", "_041077_",
    "_041078_", "_041079_", "_041080_", "_041086_",
    "_041087_", "_041088_", "_041089_", "_041091_",
    "_041092_", "_041093_", "_041101_", "_041102_",
    "_041103_", "_041104_", "_041105_", "_041106_",
    "_041107_", "_041108_", "_041110_", "_041116_",
    "_041117_", "_041118_", "_041119_", "_041122_",
    "_041123_", "_041130_", "_041131_", "_041132_",
    "_041133_", "_041134_", "_041139_", "_041140_",
    "_041141_", "_041142_", "_041143_", "_041146_",
    "_041147_", "_041148_", "_041149_", "_041150_",
    "_041151_", "_041152_", "_041153_", "_041154_",
    "_041155_", "_041156_", "_041157_", "_041158_",
    "_041159_", "_041160_", "_041161_", "_041162_",
    "_041164_", "_041165_", "_041166_", "_041167_",
    "_041168_", "_041169_", "_041170_", "_041171_",
    "_041296_", "_041653_", "_042027_", "_042046_",
    "_042047_", "_042054_", "_042055_", "_042056_",
    "_042411_", "_042581_", "_042589_", "_042590_",
    "_042591_", "_042594_", "_042596_", "_042597_",
    "_042598_", "_042603_", "_042604_", "_042605_",
    "_042606_", "_042607_", "_042608_", "_042609_",
    "_042610_", "_042611_", "_042612_", "_042613_",
    "_042615_", "_042616_", "_042617_", "_042618_",
    "_042625_", "_042626_", "_042627_", "_042628_",
    "_042634_", "_042635_", "_042636_", "_042637_",
    "_042640_", "_042641_", "_042642_", "_042643_",
    "_042644_", "_042645_", "_042646_", "_042653_",
    "_042654_", "_042655_", "_042656_", "_042657_",
    "_042658_", "_042659_", "_042662_", "_042663_",
    "_042664_", "_042665_", "_042666_", "_042667_",
    "_042672_", "_042673_", "_042674_", "_042675_",
    "_042676_", "_042677_", "_042678_", "_042684_",
    "_042685_", "_042686_", "_042687_", "_042688_",
    "_042689_", "_042690_", "_042695_", "_042696_",
    "_042697_", "_042698_", "_042699_", "_042703_",
    "_042704_", "_042705_", "_042707_", "_042710_",
    "_042711_", "_042712_", "_042720_", "_042721_",
    "_042722_", "_042723_", "_042724_", "_042725_",
    "_042731_", "_042732_", "_042733_", "_042734_",
    "_042735_", "_042742_", "_042743_", "_042744_",
    "_042745_", "_042746_", "_042747_", "_042748_",
    "_042749_", "_042750_", "_042765_", "_042766_",
    "_042767_", "_042768_", "_042773_", "_042780_",
    "_042781_", "_042782_", "_042783_", "_042784_",
    "_042785_", "_042786_", "_042789_", "_042790_",
    "_042791_", "_042792_", "_042793_", "_042794_",
    "_042795_", "_042799_", "_042800_", "_042801_",
    "_042802_", "_042803_", "_042804_", "_042805_",
    "_042806_", "_042816_", "_042817_", "_042818_",
    "_042819_", "_042820_", "_042824_", "_042827_",
    "_042830_", "_042831_", "_042832_", "_042833_",
    "_042834_", "_042835_", "_042836_", "_042846_",
    "_042847_", "_042848_", "_042849_", "_042850_",
    "_042852_", "_042853_", "_042854_", "_042855_",
    "_042857_", "_042858_", "_042859_", "_042860_",
    "_042861_", "_042862_", "_042863_", "_042864_",
    "_042865_", "_042866_", "_042867_", "_042871_",
    "_042872_", "_042873_", "_042874_", "_042875_",
    "_042876_", "_042877_", "_042878_", "_042879_",
    "_042880_", "_042881_", "_042883_", "_042884_",
    "_042885_", "_042888_", "_042889_", "_042890_",
    "_042891_", "_042892_", "_042893_", "_042894_",
    "_042895_", "_042896_", "_042897_", "_042898_",
    "_042899_", "_042900_", "_042901_", "_042902_",
    "_042903_", "_042904_", "_042910_", "_042911_",
    "_042912_", "_042913_", "_042914_", "_042923_",
    "_042924_", "_042925_", "_042926_", "_042927_",
    "_042928_", "_042934_", "_042936_", "_042937_",
    "_042938_", "_042939_", "_042940_", "_042943_",
    "_042944_", "_042945_", "_042946_", "_042947_",
    "_042948_", "_042950_", "_042951_", "_042952_",
    "_042954_", "_042955_", "_042956_", "_042957_",
    "_042961_", "_042962_", "_042963_", "_042964_",
    "_042965_", "_042968_", "_042969_", "_042970_",
    "_042971_", "_042972_", "_042973_", "_042974_",
    "_042975_", "_042976_", "_042977_", "_042978_",
    "_042979_", "_042980_", "_042981_", "_042982_",
    "_042983_", "_042984_", "_042985_", "_042986_",
    "_042987_", "_042988_", "_042989_", "_042990_",
    "_042991_", "_042992_", "_042993_", "_042994_",
    "_042995_", "_042996_", "_042997_", "_042998_",
    "_042999_", "_043000_", "_043001_", "_043002_",
    "_043003_", "_043006_", "_043007_", "_043008_",
    "_043009_", "_043010_", "_043011_", "_043012_",
    "_043013_", "_043014_", "_043015_", "_043016_",
    "_043017_", "_043018_", "_043019_", "_043020_",
    "_043021_", "_043022_", "_043023_", "_043024_",
    "_043025_", "_043026_", "_043027_", "_043028_",
    "_043029_", "_043030_", "_043031_", "_043032_",
    "_043033_", "_043034_", "_043035_", "_043038_",
    "_043039_", "_043040_", "_043042_", "_043043_",
    "_043047_", "_043051_", "_043059_", "_043375_",
    "_043376_", "_044529_", "_051356_", "_051357_",
    "_051358_", "_051364_", "_051367_", "_051368_",
    "_051369_", "_051370_", "_051371_", "_051372_",
    "_051373_", "_051374_", "_051375_", "_051376_",
    "_051377_", "_051378_", "_051886_", "_051887_",
    "_051888_", "_051953_", "_051954_", "_051957_",
    "_051958_", "_051959_", "_051960_", "_051961_",
    "_051962_", "_051963_", "_051964_", "_052948_",
    "_052949_", "_052950_", "_052951_", "_052952_",
    "_052953_", "_052954_", "_052957_", "_052958_",
    "_052959_", "_052962_", "_052963_", "_052966_",
    "_052967_", "_052969_", "_052970_", "_052971_",
    "_053579_", "_053581_", "_053582_", "_053583_",
    "_053584_", "_053585_", "_053586_", "_053587_",
    "_073361_", "_073362_", "_073363_", "_073364_",
    "_073366_", "_073367_", "_073368_", "_073369_",
    "_073370_", "_073373_", "_073374_", "_073375_",
    "_073376_", "_073377_", "_073378_", "_073380_",
    "_073381_", "_073382_", "_073383_", "_073384_",
    "_073385_", "_073386_", "_073388_", "_076296_",
    "_076297_", "_076298_", "_076299_", "_076300_",
    "_076301_", "_076302_", "_076303_", "_076304_",
    "_076305_", "_076306_", "_076311_", "_076312_",
    "_076313_", "_076315_", "_076316_", "_076317_",
    "_076318_", "_076319_", "_076320_", "_076321_",
    "_076322_", "_076323_", "_076324_", "_076329_",
    "_076330_", "_076331_", "_076335_", "_076336_",
    "_076337_", "_076339_", "_076340_", "_076341_",
    "_076344_", "_076345_", "_076346_", "_076348_",
    "_076349_", "_076350_", "_076352_", "_076353_",
    "_076354_", "_076356_", "_076357_", "_076358_",
    "_076360_", "_076361_", "_076362_", "_076364_",
    "_076365_", "_076366_", "_076367_", "_076368_",
    "_076370_", "_076371_", "_076373_", "_076374_",
    "_076375_", "_076378_", "_076379_", "_076380_",
    "_076382_", "_076383_", "_076384_", "_076386_",
    "_076387_", "_076388_", "_076390_", "_076391_",
    "_076392_", "_076393_", "_076395_", "_076396_",
    "_076398_", "_076399_", "_076400_", "_076402_",
    "_076403_", "_076404_", "_076406_", "_076407_",
    "_076411_", "_076412_", "_076414_", "_076416_",
    "_076417_", "_076418_", "_076420_", "_076421_",
    "_076423_", "_076424_", "_076425_", "_076427_",
    "_076428_", "_076429_", "_076430_", "_076432_",
    "_076433_", "_076434_", "_076436_", "_076437_",
    "_076438_", "_076440_", "_076441_", "_076442_",
    "_076445_", "_076446_", "_076447_", "_076449_",
    "_076450_", "_076451_", "_076453_", "_076454_",
    "_076455_", "_076456_", "_076457_", "_076459_",
    "_076460_", "_076461_", "_076463_", "_076464_",
    "_076466_", "_076468_", "_076469_", "_076470_",
    "_076471_", "_076472_", "_076474_", "_076475_",
    "_076476_", "_076478_", "_076479_", "_076480_",
    "_076481_", "_076482_", "_076483_", "_076484_",
    "_076485_", "_076486_", "_076487_", "_076488_",
    "_076489_", "_076490_", "_076491_", "_076492_",
    "_076494_", "_076495_", "_076496_", "_076500_",
    "_076501_", "_076502_", "_076503_", "_076504_",
    "_076505_", "_076506_", "_076507_", "_076508_",
    "_076509_", "_076510_", "_076511_", "_076512_",
    "_076513_", "_076514_", "_076515_", "_076516_",
    "_076517_", "_076518_", "_076519_", "_076521_",
    "_076522_", "_076523_", "_076525_", "_076526_",
    "_076527_", "_076528_", "_076529_", "_076530_",
    "_076532_", "_076533_", "_076536_", "_076537_",
    "_076538_", "_076540_", "_076542_", "_076544_",
    "_076545_", "_076547_", "_076548_", "_076550_",
    "_076551_", "_076552_", "_076553_", "_076554_",
    "_076555_", "_076557_", "_076558_", "_076560_",
    "_076561_", "_076562_", "_076563_", "_076564_",
    "_076565_", "_076566_", "_076567_", "_076570_",
    "_076571_", "_076572_", "_076574_", "_076575_",
    "_076577_", "_076578_", "_076582_", "_076583_",
    "_076584_", "_076586_", "_076587_", "_076588_",
    "_076589_", "_076590_", "_076592_", "_076594_",
    "_076595_", "_076596_", "_076597_", "_076598_",
    "_076600_", "_076602_", "_076603_", "_076605_",
    "_076606_", "_076607_", "_076609_", "_076611_",
    "_076613_", "_076615_", "_076616_", "_076617_",
    "_076618_", "_076619_", "_076620_", "_076622_",
    "_076623_", "_076624_", "_076625_", "_076626_",
    "_076627_", "_076628_", "_076629_", "_076631_",
    "_076632_", "_076633_", "_076634_", "_076635_",
    "_076637_", "_076638_", "_076640_", "_076641_",
    "_076642_", "_076643_", "_076644_", "_076645_",
    "_076646_", "_076647_", "_076649_", "_076650_",
    "_076651_", "_076652_", "_076653_", "_076654_",
    "_076656_", "_076657_", "_076659_", "_076660_",
    "_076661_", "_076662_", "_076663_", "_076665_",
    "_076666_", "_076668_", "_076669_", "_076670_",
    "_076672_", "_076673_", "_076674_", "_076676_",
    "_076677_", "_076678_", "_076681_", "_076682_",
    "_076683_", "_076685_", "_076686_", "_076687_",
    "_076689_", "_076691_", "_076693_", "_076694_",
    "_076695_", "_076697_", "_076698_", "_076699_",
    "_076701_", "_076703_", "_076705_", "_076708_",
    "_076710_", "_076712_", "_076713_", "_076714_",
    "_076715_", "_076716_", "_076717_", "_076718_",
    "_076719_", "_076720_", "_076721_", "_076723_",
    "_076724_", "_076725_", "_076726_", "_076727_",
    "_076728_", "_076729_", "_076730_", "_076731_",
    "_076732_", "_076734_", "_076735_", "_076736_",
    "_076737_", "_076738_", "_076739_", "_076740_",
    "_076741_", "_076742_", "_076744_", "_076745_",
    "_076746_", "_076748_", "_076750_", "_076752_",
    "_076753_", "_076755_", "_076756_", "fanout11204",
    "fanout11260", "fanout11292", "fanout11294", "fanout13817",
    "fanout16391", "fanout16396", "fanout16404", "rebuffer3834",
    "rebuffer3835", "rebuffer3836", "rebuffer3837", "rebuffer3841",
    "rebuffer4084", "rebuffer4128", "rebuffer4241", "rebuffer4264",
    "rebuffer4406", "rebuffer4586", "rebuffer4588", "rebuffer4687",
    "rebuffer4740", "rebuffer4741", "rebuffer4746", "rebuffer5340",
    "rebuffer5350", "rebuffer5699", "rebuffer5744", "rebuffer6155",
    "rebuffer6425", "rebuffer6442", "rebuffer6447", "rebuffer6448",
    "rebuffer6449", "rebuffer6453", "rebuffer6566", "rebuffer6567",
    "rebuffer6617",
]

# Frozen figures, from the patch finder's estimate before the layout
[[goal]]
figure = "cells_added"
max = 1704

[[goal]]
figure = "cells_removed"
max = 858

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5219

# End of the lists written by make eco-frozen
