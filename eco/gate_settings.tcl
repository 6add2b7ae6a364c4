# SRAM clock gate settings

source [file join [file dirname [info script]] settings.tcl]

# Release 1.2's layout, which the change starts from
set release_dir [env_or RELEASE_DIR $repo_dir/build/eco]
set sram_count 8
set gate_buffer_master BUFx6f_ASAP7_75t_L

# Clock gates read before the change, each at the buffer's input net (tap 0) and one tree level
# higher (tap 1)
set gate_candidates {}
foreach vt {L SL} {
  foreach drive {x2 x3 x4 x5 x4DC x5p33DC x6p67DC x8DC} {
    lappend gate_candidates ICG${drive}_ASAP7_75t_$vt
  }
}
set gate_taps {0 1}

# Clock gate of the change and its tap, chosen from that reading
set gate_master ICGx5_ASAP7_75t_SL
set gate_tap 0

# Fillers that the change places get their own prefix, so that the frozen check can name them
set gate_filler_prefix ECO_FILL_
