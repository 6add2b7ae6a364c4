# Monitor channel settings

source [file join [file dirname [info script]] .. flow settings.tcl]

# Release 1.1's layout, which the change starts from
set release_dir [env_or RELEASE_DIR $repo_dir/build/pnr]

# Keep-out opened on M1 to M7, and a channel from its north side to the die's north edge on M6
# and M7. The channel's width holds 32 M7 tracks at the spacing that a router keeps from the
# abstract's wide obstructions.
set monitor_keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set monitor_channel_x {189.368 191.528}
set monitor_channel_layers {M6 M7}
set monitor_channel_tracks 32
set monitor_spacing 0.072

# Cuts between the layers that the opening clears, named by their lower metal
set monitor_via_layers {M5 M6 M7}
