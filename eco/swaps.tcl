# Vt swap procedures

# Unit of an instance name, as the plan names the units
proc unit_of {name} {
  foreach {pattern unit} {
    u_sweep/u_beam_xform/* "beam transform"
    u_sweep/u_beam_terms/* "term window"
    u_sweep/u_cand_net/* "candidate network"
    u_sweep/u_sweep_ctrl/* "sweep control"
    u_front/u_cov_accum/* accumulator
    u_front/u_cov_store/* "covariance store"
    u_front/u_ingress/* ingress
    u_evaluation/r2* "rank-2 evaluators"
    u_evaluation/r1* "rank-1 evaluators"
    u_evaluation/u_argmax* argmax
    u_evaluation/u_log2* "log2 table"
    u_evaluation/u_wideband/* wideband
    u_evaluation/u_cqi/* CQI
    u_evaluation/u_report/* report
    u_regs/* registers
  } {
    if {[string match $pattern $name]} {
      return $unit
    }
  }
  if {[string first / $name] < 0} {
    return "top level"
  }
  return other
}

# Unit of an endpoint: its instance's, or the ports
proc endpoint_unit {pin_name} {
  if {![regsub {/[^/]*$} $pin_name {} inst_name]} {
    return ports
  }
  return [unit_of $inst_name]
}

# Cell kind without drive and Vt: FAx1_ASAP7_75t_L gives FAx1
proc cell_kind {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
  return $kind
}

# Worst setup path of each endpoint below a slack at SS
proc failing_paths {target} {
  return [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $target -sort_by_slack]
}

# Endpoints, worst slack, total negative slack and endpoints by unit of a list of paths
proc path_figures {paths} {
  set worst 0.0
  set total 0.0
  set units {}
  set below_20 0
  set above_10 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      dict incr units [endpoint_unit [get_full_name [get_property $path endpoint]]]
      if {$slack < -20.0} {
        incr below_20
      } elseif {$slack > -10.0} {
        incr above_10
      }
    }
  }
  set failing 0
  dict for {unit count} $units {
    incr failing $count
  }
  return [dict create failing $failing wns $worst tns $total below_20 $below_20 above_10 $above_10 units $units]
}

# Instance of a timing pin in the database
proc pin_inst {pin} {
  return [sta::sta_to_db_inst [$pin instance]]
}

# Output pins of the instance of a timing pin
proc output_pins {pin} {
  set outputs {}
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] eq "output"} {
      lappend outputs $other
    }
  }
  return $outputs
}

# Worst hold slack through a cell, over both corners
proc cell_hold_slack {outputs} {
  set worst 1e9
  foreach pin $outputs {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLVT twin of an LVT master, or nothing if the cell keeps its Vt
proc slvt_twin {master} {
  set name [$master getName]
  if {![string match *$::lvt_suffix $name]} {
    return ""
  }
  foreach pattern $::swap_excluded {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set twin [[ord::get_db] findMaster [string range $name 0 end-[string length $::lvt_suffix]]$::slvt_suffix]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells and their share of SLVT, fillers and taps left out
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *$::slvt_suffix [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}
