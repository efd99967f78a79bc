# Synthesis with equivalence hints

# Read the arguments
lassign $argv out_dir

# Keep the stages and hints of the same run as the netlist. The synthesis
# script is sourced as it stands, so its netlist comes out byte for byte.
rename synthesize synthesize_netlist
proc synthesize {args} {
  global out_dir
  synthesize_netlist {*}$args -stages $out_dir/stages
  write_hints $out_dir/hints
  puts "equiv: stages and hints written to $out_dir"
}

# Hold synthesis to four threads, which leaves its netlist unchanged
rename set_thread_count set_thread_count_any
proc set_thread_count {count} {
  set_thread_count_any [expr {min($count, 4)}]
}

source tools/synth.tcl
