# longridge_dptx in release 1.2's outline, synthesized and laid out anew
# from rtl/. It signs off only at the commits of releases 1.2 (ce4962e) and
# 1.3 (a5f9f4b), and is not run on the main line, whose make builds the
# part in the outline of release 1.4 (longridge_dptx_compact).
include = ["signoff/longridge_dptx.limits.toml", "signoff/longridge_dptx.part.toml"]
design = "design.json"

# The block is laid out anew while the SoC's routing to it stays, so the
# ports and their order along each edge are those of release 1.1.
[frozen]
start = "build/release-1.1/build/pnr/floorplan.def"
keep = ["ports", "pin_order"]
reason = "the SoC's routing to the block keeps the pin order of release 1.1"
