# Speed grade settings

source [file join [file dirname [info script]] settings.tcl]

# Release 1.3's layout, which the grade starts from
set release_dir [env_or RELEASE_DIR $repo_dir/build/power/pnr]

# A cell is swapped to the twin whose name ends in the SLVT suffix instead of the LVT one
set lvt_suffix _ASAP7_75t_L
set slvt_suffix _ASAP7_75t_SL

# Registers, latches, clock gates and tie cells keep their Vt
set swap_excluded {DFF* SDF* DHL* DLL* ICG* TIE* FILLER* TAPCELL* DECAP*}

# Setup is closed on the flow's own extraction to this slack at SS
set swap_setup_target 0.0

# A swap must leave every hold path through the cell at least this slack at either corner:
# release 1.3's worst hold at FF (+8.06 ps) and a guard for the flow's timing, which reads hold
# at FF about 1 ps better than sign-off does
set swap_hold_floor [expr {8.06 + 1.5}]

# The share of the SS stage delay that a swap is expected to save
set swap_gain 0.18

# Cells swapped in one batch, as a share of the candidates, and the number of batches
set swap_batch_share 0.3
set swap_batch_min 40
set swap_batches 40
