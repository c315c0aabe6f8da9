# Even out the tree after the SRAM leaf buffers are added, under the same skew bound.
repair_clock_tree -max_skew 30
