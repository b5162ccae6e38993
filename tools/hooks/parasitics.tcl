# laypnr, after the constraints and the flow's wire values
# Estimates from set_wire_rc gave ring_clk 3.5 ns of insertion at ss where
# extraction gave 4.4. With the kit's extraction rules read here, laypnr's
# estimates follow extraction within 0.1 ns, and the tree and the repairs
# work on them. The max rules are the ones that sign-off uses at ss, where
# setup, slew and insertion bind.
set_extraction_rules_file $::rcx_rules_max
