# longridge_dptx: the part as both of its outlines sign it off

# The flow ends with its timing ECO, whose DEF the GDS is drawn from.
[files]
synth = "build/synth/longridge_dptx.v"
def = "build/pnr/eco.def"
gds = "build/pnr/final.gds"

# The constraints take lclk's period from the environment, as the make's
# speed grade gives it.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { LCLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# AXI4-Lite byte offsets
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte offset within a word is ignored, as the interface states"

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_clkrst.u_l_rst.meta_q", "u_clkrst.u_l_rst.sync_q", "u_clkrst.u_lrst_sync.meta_q", "u_clkrst.u_px_lrst_sync.meta_q"]
reason = "link reset: asserted asynchronously, released through a synchronizer in lclk, and copied on both edges into lclk for the divider and into pxclk for the slot handshake"

[[crossing]]
scheme = "reset"
from = ["pxrst_n"]
to = ["u_clkrst.u_px_rst.meta_q", "u_clkrst.u_px_rst.sync_q", "u_clkrst.u_l_pxrst_sync.meta_q"]
reason = "pixel reset: released through a synchronizer in pxclk, and copied on both edges into lclk for the slot handshake"

[[crossing]]
scheme = "reset"
from = ["frst_n"]
to = ["u_clkrst.u_f_rst.meta_q", "u_clkrst.u_f_rst.sync_q"]
reason = "fabric reset, released through a synchronizer in fclk"

[[crossing]]
scheme = "synchroniser"
from = ["phy_lane_ready", "phy_pll_locked"]
to = ["u_regs.g_status_sync[*].u_sync.meta_q"]
reason = "PHY status levels change at any time and pass a two-flop synchronizer in hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_segbuf.free_tog", "u_segbuf.full_tog"]
reason = "slot owner handshake: one toggle a slot in each direction between pxclk and lclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_segbuf.desc_sof", "u_segbuf.desc_eof", "u_segbuf.desc_crc", "u_segbuf.desc_beats"]
to = ["u_segbuf.full_sof", "u_segbuf.full_eof", "u_segbuf.full_crc", "u_segbuf.full_beats"]
reason = "slot descriptors are written before the full toggle and held while the slot is full; lclk loads them on the synchronized toggle"

# power target of the release, at the typical corner on the workload run
[[goal]]
figure = "power_mw"
max = 85.0

# ERR bit 4 (PHY lost) broken in the register unit

[[fault]]
name = "phy_lost_stuck_0"
build = '''sed -i "s/phy_lost = lvl_line & |(phy_status_last & ~phy_status)/phy_lost = 1'b0/" rtl/dptx_regs.v && grep -qF "phy_lost = 1'b0;" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "phy_lost_without_line"
build = '''sed -i "s/phy_lost = lvl_line & |(/phy_lost = |(/" rtl/dptx_regs.v && grep -qF "phy_lost = |(phy_status_last & ~phy_status);" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "phy_lost_on_rise"
build = '''sed -i "s/|(phy_status_last & ~phy_status)/|(~phy_status_last \& phy_status)/" rtl/dptx_regs.v && grep -qF "|(~phy_status_last & phy_status)" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "phy_lost_pll_only"
build = '''sed -i "s/|(phy_status_last & ~phy_status)/(phy_status_last[0] \& ~phy_status[0])/" rtl/dptx_regs.v && grep -qF "(phy_status_last[0] & ~phy_status[0])" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "phy_lost_in_sendall_only"
build = '''sed -i "s/phy_lost = lvl_line &/phy_lost = lvl_run \&/" rtl/dptx_regs.v && grep -qF "phy_lost = lvl_run &" rtl/dptx_regs.v'''
fails = "bench"

# A reset value of ones alone can't be seen at the ports, because STATUS bit 7 is 0
# in the first cycle after reset. This fault also holds the last value while the
# line is held, so levels low at reset release or at LINK_EN read as a fall.
[[fault]]
name = "phy_last_held_from_reset"
build = '''sed -i -e "s/phy_status_last <= 5'd0;/phy_status_last <= 5'h1F;/" -e "s/      phy_status_last <= phy_status;/      phy_status_last <= lvl_line ? phy_status : phy_status_last;/" rtl/dptx_regs.v && grep -qF "phy_status_last <= 5'h1F;" rtl/dptx_regs.v && grep -qF "phy_status_last <= lvl_line ? phy_status : phy_status_last;" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "phy_lost_clear_wins"
build = '''sed -i "s/err <= (err & ~err_clear) | {phy_lost, hand_err};/err <= ((err | {phy_lost, 4'd0}) \& ~err_clear) | {1'b0, hand_err};/" rtl/dptx_regs.v && grep -qF "err <= ((err | {phy_lost, 4'd0}) & ~err_clear) | {1'b0, hand_err};" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "err_4_cleared_by_bit_3"
build = '''sed -i "s/(w_data\[4:0\] & {5{w_strb\[0\]}})/({w_data[3], w_data[3:0]} \& {5{w_strb[0]}})/" rtl/dptx_regs.v && grep -qF "({w_data[3], w_data[3:0]} & {5{w_strb[0]}})" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "irq_without_enable_4"
build = '''sed -i "s/irq_q <= |(err & irq_en);/irq_q <= |(err[3:0] \& irq_en[3:0]);/" rtl/dptx_regs.v && grep -qF "irq_q <= |(err[3:0] & irq_en[3:0]);" rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "err_4_reads_0"
build = '''sed -i "s/rd_value = {27'd0, err};/rd_value = {27'd0, 1'b0, err[3:0]};/" rtl/dptx_regs.v && grep -qF "rd_value = {27'd0, 1'b0, err[3:0]};" rtl/dptx_regs.v'''
fails = "bench"
