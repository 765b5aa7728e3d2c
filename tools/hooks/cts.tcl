# ----------------------------------------------------------------------------
# cts.tcl
# Tree evened out by laypnr once the macros hang on it
# ----------------------------------------------------------------------------

# The macro buffers join the tree after it was balanced, so the tree is
# evened out again with them as sinks.
repair_clock_tree -no_timing -judge_by skew -max_skew 40 -rounds 3

# Port buffers stay through the repair behind the tree.
set_opt_config -keep_port_buffers 1
