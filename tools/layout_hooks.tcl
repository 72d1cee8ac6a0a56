# Router options that OpenROAD does not have

# Options of the repair after the tree. Where the cells may not be placed again, the
# router's repair keeps every cell where it stands and places only the new ones.
proc repair_options_after_tree {place_again} {
  if {$place_again eq "no"} {
    return {-skip_placing_again}
  }
  return {}
}
