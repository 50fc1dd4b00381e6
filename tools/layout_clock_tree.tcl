# Limits of the tree builder beyond OpenROAD's options. Without a skew bound
# it spends skew on the data paths, which the port-register window of the
# partitions does not allow.
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew
}
