# H-TREE WIRE RULE
# The H-tree nets keep double spacing but take the default width here. At
# double width the router stalled at 120 to 166 Rect Only markers on M3 to M5,
# all on H-tree nets where a wide wire meets a via (run stc_core-06, first
# attempt), so the wide rule serves global routing only.
set block [ord::get_db_block]
create_ndr -name htree_2s -spacing {M2:M7 *2}
set count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "htree_2w2s"} {
    assign_ndr -ndr htree_2s -net [$net getName]
    incr count
  }
}
utl::info FLW 909 "H-tree: $count nets routed at default width with double spacing."
