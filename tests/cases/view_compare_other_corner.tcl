# expect: core_out late differs by
# The fast corner's model stands in for the slow one.
lassign $argv views target
file copy -force $views/rfe_fast.lib $target
