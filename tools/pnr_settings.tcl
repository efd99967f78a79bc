# laypnr settings of the ssw flow

# Leave out laypnr's noise cures, which buffer nets against crosstalk that no
# limit of the block asks for
set_signoff_parts -noise_cures 0

# laypnr's limits of a clock tree: the skew limit, and the slew that the
# leaves aim at on register clock pins where one is given (ns)
proc tree_limits {max_skew leaf_slew} {
  set options [list -max_skew $max_skew]
  if {$leaf_slew ne ""} {
    lappend options -max_slew $leaf_slew
  }
  return $options
}
