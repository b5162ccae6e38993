# laypnr, after the constraints and the flow's wire values
# Estimates from set_wire_rc gave ring_clk 3.5 ns of insertion at ss where
# extraction gave 4.4. With the kit's extraction rules read here, laypnr's
# estimates come within 0.1 ns of extraction, and the tree is built on them.
set_extraction_rules_file $::rcx_rules
