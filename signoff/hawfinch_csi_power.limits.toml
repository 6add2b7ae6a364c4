# SRAM clock gates: a change on the monitor channel release, held to the block's limits
include = "signoff/hawfinch_csi.limits.toml"
