# Hand-off views of the final layout at one corner: its Liberty view, and at the typical corner the LEF abstract

source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)
set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)

set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# One corner a session: with several loaded, the fast view would take the slow clock-to-output.
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_$sram_corner($corner).lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$sram_corner($corner).lib

read_db $::env(FINAL_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

write_timing_model -library_name atrium_pm_$cell_corner($corner) $out/atrium_pm_$cell_corner($corner).lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $out/atrium_pm.lef
}
