# longridge_dptx release 1.3: CTRL bit 2 (FULL_UPDATE), wired in metal from
# the spare cells of release 1.2's routed layout
include = "signoff/longridge_dptx.limits.toml"
design = "eco/design.json"

# The netlist of the patched RTL is the reference of the equivalence check.
[files]
synth = "build/eco13/synth/longridge_dptx.v"
def = "build/eco13/pnr/eco13.def"
gds = "build/eco13/pnr/eco13.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# The change is routed on M2 to M5, and its V1 cuts' pads are on M1, so the
# masks from V5 up are those of release 1.2.
[frozen]
start = "build/pnr/eco.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.3 is a metal-only change of release 1.2: the base layers, the clock tree, the ports and the masks from V5 up, the supply grid on M8 and M9 among them, are reused"

# FULL_UPDATE (CTRL bit 2) broken in the patched register unit

[[fault]]
name = "full_update_reset_1"
build = '''sed -i "s/full_update <= l_rst_n & (full_load/full_update <= ~l_rst_n | (full_load/" build/eco13/src/rtl/dptx_regs.v && grep -qF "full_update <= ~l_rst_n | (full_load ? w_data[2] : full_update);" build/eco13/src/rtl/dptx_regs.v'''
fails = "bench"

# Verilator starts the flop at 0, so only a link reset while the bit is set shows this one.
[[fault]]
name = "full_update_without_reset"
build = '''sed -i "s/full_update <= l_rst_n & (full_load/full_update <= (full_load/" build/eco13/src/rtl/dptx_regs.v && grep -qF "full_update <= (full_load ? w_data[2] : full_update);" build/eco13/src/rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "full_update_without_strobe"
build = '''sed -i "s/full_load = hclk_phase & b_valid & (aw_word == ADDR_CTRL) & w_strb\[0\];/full_load = hclk_phase \& b_valid \& (aw_word == ADDR_CTRL);/" build/eco13/src/rtl/dptx_regs.v && grep -qF "full_load = hclk_phase & b_valid & (aw_word == ADDR_CTRL);" build/eco13/src/rtl/dptx_regs.v'''
fails = "bench"

# loaded as soon as the address and data are held, one hclk cycle before BVALID rises
[[fault]]
name = "full_update_without_bvalid"
build = '''sed -i "s/full_load = hclk_phase & b_valid & /full_load = hclk_phase \& /" build/eco13/src/rtl/dptx_regs.v && grep -qF "full_load = hclk_phase & (aw_word == ADDR_CTRL) & w_strb[0];" build/eco13/src/rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "full_update_reads_0"
build = '''sed -i "s/rd_value = {29'd0, full_update, 1'b0, link_en};/rd_value = {31'd0, link_en};/" build/eco13/src/rtl/dptx_regs.v && grep -qF "ADDR_CTRL:      rd_value = {31'd0, link_en};" build/eco13/src/rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "full_update_link_up_ungated"
build = '''sed -i "s/assign link_up        = link_up_q & ~full_update;/assign link_up        = link_up_q;/" build/eco13/src/rtl/dptx_regs.v && grep -qF "assign link_up        = link_up_q;" build/eco13/src/rtl/dptx_regs.v'''
fails = "bench"

[[fault]]
name = "full_update_in_status"
build = '''sed -i "s/rd_value = {24'd0, lvl_line, lvl_run, lvl_armed, phy_status};/rd_value = {24'd0, lvl_line, lvl_run, lvl_armed, phy_status \& {5{~full_update}}};/" build/eco13/src/rtl/dptx_regs.v && grep -qF "rd_value = {24'd0, lvl_line, lvl_run, lvl_armed, phy_status & {5{~full_update}}};" build/eco13/src/rtl/dptx_regs.v'''
fails = "bench"

# Loading at the lclk edge that is a rising hclk edge (hclk_phase inverted) is
# not listed. In a zero-delay simulation the hclk flops take the new value at
# that edge, and the tracker absorbs a cause one lclk cycle late, so all twelve
# runs pass with it in both simulators.
