# both modes at both corners, so that repairs see the shift paths and enables beside the functional paths; the
# port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIBS)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIBS)
foreach mode {shift func} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
