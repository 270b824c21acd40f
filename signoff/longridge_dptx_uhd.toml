# longridge_dptx_uhd, the UHD derivative: the RTL with DPTX_UHD, laid out anew
# at 1.25 GHz. It signs off only at release 2.0's commit (1d11b8f) and is not
# run on the main line, whose derivative is the 1.5 GHz grade.
include = "signoff/longridge_dptx_uhd.limits.toml"
design = "design_uhd.json"

# make test-frozen-start gives the frozen check a bad start here
[vars]
frozen_start = "build/release-1.1/start_longridge_dptx_uhd.def"

# The flow ends with its timing ECO, whose DEF the GDS is drawn from.
[files]
synth = "build/synth/longridge_dptx_uhd.v"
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
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.v"]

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

# The SoC's routing to the block keeps the ports and their order along each
# edge of release 1.1, whose floorplan is rebuilt from its commit, since the
# outline differs. The check reads that floorplan under the derivative's
# name and store master (make release-1.1-ports), since it links the start
# under the derivative's top and the base part's SRAMs are not among its
# masters.
[frozen]
start = "$frozen_start"
keep = ["ports", "pin_order"]
reason = "the SoC's routing to the block keeps the pin order of release 1.1"

# the derivative's store mapping, oversize boundary, row merge and ID
[[fault]]
name = "uhd_sram_select_one_bit_low"
build = '''sed -i "s/\[INDEX_BITS-1 -: 2\]/[INDEX_BITS-2 -: 2]/g" rtl/dptx_tracker.v && grep -qF "s1_seg[INDEX_BITS-2 -: 2]" rtl/dptx_tracker.v && ! grep -qF "[INDEX_BITS-1 -: 2]" rtl/dptx_tracker.v'''
fails = "bench"

[[fault]]
name = "uhd_lane_from_low_bits"
build = '''sed -i "s/(s1_seg\[LANE_BITS-1:0\])/(s1_seg[2:0])/" rtl/dptx_tracker.v && grep -qF "(s1_seg[2:0])" rtl/dptx_tracker.v'''
fails = "bench"

[[fault]]
name = "uhd_oversize_one_bit_low"
build = '''sed -i "s/seg_count\[15:INDEX_BITS\] != 0/seg_count[15:INDEX_BITS-1] != 0/" rtl/dptx_tracker.v && grep -qF "seg_count[15:INDEX_BITS-1] != 0" rtl/dptx_tracker.v'''
fails = "bench"

[[fault]]
name = "uhd_oversize_one_bit_high"
build = '''sed -i "s/seg_count\[15:INDEX_BITS\] != 0/seg_count[15:INDEX_BITS+1] != 0/" rtl/dptx_tracker.v && grep -qF "seg_count[15:INDEX_BITS+1] != 0" rtl/dptx_tracker.v'''
fails = "bench"

[[fault]]
name = "uhd_merge_lower_half_only"
build = '''sed -i "s/row_merged\[16\*lane +: 16\] = s3_crc;/if (lane < 8) row_merged[16*lane +: 16] = s3_crc;/" rtl/dptx_sigstore.v && grep -qF "if (lane < 8) row_merged[16*lane +: 16] = s3_crc;" rtl/dptx_sigstore.v'''
fails = "bench"

# Two slots reach the tracker one cycle apart only when pxclk is faster than
# lclk, so only the oversize run's row pairs at its fast pxclk catch this one.
[[fault]]
name = "uhd_row_forward_at_s3_stuck_0"
build = '''sed -i "s/fwd_at_s3 *<= fwd_at_s3_next;/fwd_at_s3 <= 1'b0;/" rtl/dptx_sigstore.v && grep -qF "fwd_at_s3 <= 1'b0;" rtl/dptx_sigstore.v'''
fails = "bench"

[[fault]]
name = "uhd_row_forward_into_s2_stuck_0"
build = '''sed -i "s/(s3_rmw & (s3_sram == s1_sram)/(1'b0 \& s3_rmw \& (s3_sram == s1_sram)/" rtl/dptx_tracker.v && grep -qF "(1'b0 & s3_rmw & (s3_sram == s1_sram)" rtl/dptx_tracker.v'''
fails = "bench"

[[fault]]
name = "uhd_reads_base_id"
build = '''sed -i "s/ID_VALUE = 32'h4450_5455/ID_VALUE = 32'h4450_5458/" rtl/longridge_dptx.v && ! grep -qF "32'h4450_5455" rtl/longridge_dptx.v'''
fails = "bench"
