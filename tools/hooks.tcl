# Router settings beyond OpenROAD's commands, called by the flow's hook points (flow/lib/setup.tcl).

# Port buffers stay through repair, and the block's timing view holds unbuffered outputs to their drivers.
proc hook_port_buffers {} {
    set_opt_config -keep_port_buffers 1 -limit_ports 1
}

# Repair goes by the worst end and stops early when that one is out of reach; this has it go on with
# every end that can still meet.
proc hook_repair {} {
    set_opt_config -close_reachable 1
}

# The tree builder spends skew on timing unless it is bounded. Its own slew aim of about 40 ps at the
# registers took one or two levels more than 70 ps does, for about 15 ps more insertion. At 70 ps the
# slice's routed tree left five register clock pins at 63 ps at the typical corner, over sign-off's
# 60, once repair had sized their flops up; 60 ps keeps that margin.
proc hook_clock_tree_options {} {
    return {-max_skew 30 -max_slew 60}
}

# Failing paths by register, with the shares of logic, buffers and wire, for the run records.
proc hook_placement_reports {dir stage} {
    report_failing_paths -format tsv -max_count 200 -file $dir/reports/${stage}_failing.tsv
}
