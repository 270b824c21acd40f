# longridge_dptx in the smaller outline of release 1.4, laid out anew from
# rtl/ on the main line
include = ["signoff/longridge_dptx_compact.limits.toml", "signoff/longridge_dptx.part.toml"]
design = "design.json"

# the frozen check's start, which its test replaces with a bad one
[vars]
frozen_start = "build/release-1.1/build/pnr/floorplan.def"

# The outline and pin coordinates change by design, while the SoC's routing
# keeps the ports and their order along each edge of release 1.1.
[frozen]
start = "$frozen_start"
keep = ["ports", "pin_order"]
reason = "the SoC's routing to the block keeps the ports and pin order of release 1.1"
