# Hawfinch-CSI engine with the monitor channel: the block's limits, unchanged
include = "signoff/hawfinch_csi.limits.toml"
