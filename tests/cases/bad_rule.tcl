read_db $::env(PROBE_INPUT)
set block [ord::get_db_block]

# CLK WITHOUT THE TREE'S RULE
# The port net is the root of the clk tree, which the tree builder always
# gives its non-default rule. Its wires stay as they are.
set net [$block findNet clk]
if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
  error "clk carries no non-default rule in $::env(PROBE_INPUT)"
}
set rule [[$net getNonDefaultRule] getName]
$net setNonDefaultRule NULL
puts "clk lost its rule $rule"
write_db $::env(PROBE_OUTPUT)
