include = "signoff/bcp.toml"
name = "bcp"

# CLOCK TREE
# The clock-tree script reads the routed database, which CI never builds, so this fault has a configuration of its
# own that adds it to those of bcp.toml. scripts/signoff_checks.sh runs it in the full sign-off run alone.
# The tree misses our 50 ps of skew (a pending row), so the command judges it against 450 ps of insertion and 200 ps
# of skew, which the clean tree meets. The planted hold buffer on a core_clk branch adds about 200 ps to every
# register below it.
[[fault]]
name = "weak_clock_branch"
needs = ["build/flow/final.odb", "build/flow/final.spef", "build/flow/lib/*"]
build = "openroad -no_init -no_splash -exit -threads 4 tests/faults/weak_clock_buffer.tcl"
command = "env BUILD=build/flow FLOW=flow THREADS=4 SDC=constraints/func.sdc INPUT=build/flow/final.odb SPEF_SS=build/flow/final.spef SPEF_FF=build/flow/final.spef INSERTION_LIMIT_PS=450 SKEW_LIMIT_PS=200 openroad -no_init -no_splash -exit scripts/clock_tree.tcl"
says = "MISS core_clk ss skew"
