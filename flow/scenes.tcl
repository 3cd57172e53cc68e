# CORNERS AND MODES
# One scene for each mode at the slow and the fast corner, so that repair sees setup and hold
# in every mode the sign-off judges. Once the tree is built, every mode reads its constraints
# with ::clock_tree_built set and times propagated clocks.
foreach lib $fast_libs {
  read_liberty $platform_dir/lib/$lib.lib
}

proc read_modes {} {
  global modes
  foreach scene_mode $modes {
    read_sdc -mode $scene_mode constraints/$scene_mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $scene_mode
      set_propagated_clock [all_clocks]
    }
  }
}

read_modes
foreach scene_mode $modes {
  define_scene ${scene_mode}_slow -mode $scene_mode -liberty [lmap lib $slow_libs {set lib $platform_dir/lib/$lib.lib}]
  define_scene ${scene_mode}_fast -mode $scene_mode -liberty [lmap lib $fast_libs {set lib $platform_dir/lib/$lib.lib}]
}
set_mode $mode
