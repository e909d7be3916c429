# Setup margin and moves of the repairs after the tree
# Where REPAIR_SETUP_MARGIN is set, it and REPAIR_SETUP_MOVES take the place of the stock
# variables from the repair after the tree on. The repair before placement keeps the stock ones.
if {[info exists ::env(REPAIR_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(REPAIR_SETUP_MARGIN)
  set ::env(SETUP_MOVE_SEQUENCE) $::env(REPAIR_SETUP_MOVES)
}
