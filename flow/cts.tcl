# Clock trees

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set database $::env(PLACE_DB)
source $::env(FLOW_DIR)/read_scenes.tcl
estimate_parasitics -placement

# Port buffers
# Every port that switches gets a buffer of its own beside its pin. Clock ports are left to the trees, and scan_en
# and test_mode, held by case analysis, already have theirs from placement.
buffer_ports -inputs -outputs
detailed_placement
source $::env(FLOW_DIR)/sram_ties.tcl

# The SRAM clock pins stay on the register trees, which balance them with the flops.
source $::env(FLOW_DIR)/clock_bands.tcl
foreach level $tree_levels {
  clock_tree_synthesis -clk_nets $level -sink_clustering_size $cts_leaf_sinks -max_skew $cts_max_skew
}
report_cts -out_file $out/trees.rpt

write_db $out/trees.odb
