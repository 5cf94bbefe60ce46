# Synthesis hook, read by the flow's canonicalize step (SYNTH_CANONICALIZE_TCL).
#
# Map each register array to flip-flops here, one word at a time. Left to the synthesis script,
# an array whose words load together is first widened into a single word, and its flip-flops
# are then named array[0][k] over all the array's bits, so that the sign-off comparison with
# the RTL (which names them array[word][bit]) finds no partner for them. Mapped here, each
# flip-flop keeps the RTL's array[word][bit] name. The logic is the same either way.
#
# Only the modules that hold an array are touched, and their write ports are first merged
# and their read registers folded in as the synthesis script would do. Mapped without those
# two passes, the netlist grew by 2,750 cells (101,159 against 98,409); with them it has
# 98,396. (proc goes through the yosys command, since Tcl has a proc of its own.)
set array_modules {}
foreach path [split [string trim [tee -q -s result.string select -list m:*]] "\n"] {
  if {$path eq ""} continue
  set module [string range $path 0 [expr {[string first "/" $path] - 1}]]
  if {$module ni $array_modules} { lappend array_modules $module }
}
puts "register arrays mapped word by word in: $array_modules"
foreach module $array_modules {
  yosys proc $module
  memory_dff $module
  opt_clean $module
  memory_share $module
  memory_collect $module
  memory_map $module
  opt_clean $module
}
