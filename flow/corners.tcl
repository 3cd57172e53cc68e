# PARASITICS OF EACH CORNER
# The extraction step gives the typical parasitics, as the sign-off extracts them. Each corner
# reads them with the capacitance scaled as the sign-off's RC corners scale it, maximum RC at
# the slow corner and minimum at the fast one.
proc read_corner_parasitics {typical} {
  global modes rc_corner_scale
  foreach corner {slow fast} {
    set scale [dict get $rc_corner_scale $corner]
    set spef [file rootname $typical]_$corner.spef
    exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" $typical > $spef
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $spef}]} {
      error "no capacitance unit to scale in $spef"
    }
    foreach scene_mode $modes {
      read_spef -corner ${scene_mode}_$corner $spef
    }
  }
}

proc report_slack {file} {
  global modes
  set report [open $file w]
  foreach scene_mode $modes {
    foreach corner {slow fast} {
      set scene ${scene_mode}_$corner
      set line $scene
      foreach side {max min} {
        set worst ""
        foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1 -scenes [sta::find_scene $scene]] {
          set slack [expr {1e9 * [$path slack]}]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
        append line [format "  %s %8.4f ns" [dict get {max setup min hold} $side] $worst]
      }
      puts $report $line
    }
  }
  close $report
}
